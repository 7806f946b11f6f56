set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/platform.tcl

set level $::env(LEVEL)
set build_dir build/$level
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
file mkdir $build_dir/reports
source $flow_dir/$level/setup.tcl
if {[info exists ::env(NETLIST)]} {
  set netlist_file $::env(NETLIST)
}

proc read_cell_lefs {} {
  global tech_lef cell_lefs sram_masters platform_dir block_views
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach master $sram_masters {
    read_lef $platform_dir/lef/$master.lef
  }
  foreach {block view} [array get block_views] {
    read_lef $view.lef
  }
}

proc read_libraries {corner} {
  global corner_libraries block_views
  read_cell_lefs
  foreach lib $corner_libraries($corner) {
    read_liberty $lib
  }
  foreach {block view} [array get block_views] {
    read_liberty $view.$corner.lib
  }
}

# From the clock tree on, setup is repaired at the slow corner and hold at
# both, so each corner's libraries are read under its own name.
proc read_corner_libraries {corners} {
  global corner_libraries block_views
  define_corners {*}$corners
  read_cell_lefs
  foreach corner $corners {
    foreach lib $corner_libraries($corner) {
      read_liberty -corner $corner $lib
    }
    foreach {block view} [array get block_views] {
      read_liberty -corner $corner $view.$corner.lib
    }
  }
}

proc read_constraints {} {
  global sdc_file
  read_sdc $sdc_file
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
}

# The SDC measures the port budgets from the register nearest the mean clock
# arrival, which it looks up as it is read. A stage that loads a database
# reads it before any wire is estimated or extracted, and then picks the
# register by bare pin latencies (3.5 ps early on cru_order's routed tree at
# the slow corner), so the routed stages read the SDC again on their wires.
proc read_port_budgets {} {
  global sdc_file
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
}

proc load_netlist {} {
  global netlist_file design
  read_libraries slow
  read_verilog $netlist_file
  link_design $design
  read_constraints
}

proc load_stage {name {corners slow}} {
  global build_dir
  if {[llength $corners] > 1} {
    read_corner_libraries $corners
  } else {
    read_libraries $corners
  }
  read_db $build_dir/$name.odb
  read_constraints
}

# Cells that a step made or replaced get their supply pins here, and a
# stage never saves a cell with an open supply pin.
proc connect_new_cells {} {
  global_connect
  set open {}
  foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins are open, such as [lrange $open 0 4]"
  }
}

proc save_stage {name {with_def 0}} {
  global build_dir
  connect_new_cells
  write_db $build_dir/$name.odb
  if {$with_def} {
    write_def $build_dir/$name.def
  }
}

proc block {} {
  return [ord::get_db_block]
}

proc micron {dbu} {
  return [expr {$dbu / double([[block] getDbUnitsPerMicron])}]
}

proc dbu {micron} {
  return [expr {round($micron * [[block] getDbUnitsPerMicron])}]
}

proc insts_of_master {master} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command compare_inst_names $found]
}

# instance name as written in the RTL, without the netlist's escapes
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# SRAMs of one bank of a slice, in the order of their names (way 0 first)
proc bank_srams {master bank} {
  set found {}
  foreach inst [insts_of_master $master] {
    if {[string match "g_bank\\\[$bank\\\].*" [plain_name $inst]]} {
      lappend found $inst
    }
  }
  return $found
}

proc compare_inst_names {a b} {
  return [string compare [$a getName] [$b getName]]
}
