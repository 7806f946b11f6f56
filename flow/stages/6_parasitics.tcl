source [file dirname [info script]]/../lib/common.tcl

read_db $build_dir/6_final.odb

# netlist
# Taps, end caps and fill carry no signal pin, so they are left out, as in
# the netlist that the equivalence check reads.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build_dir/6_final.v

# parasitics
# The platform's rules hold a single model, so the three corners get the
# same extraction. Each corner still has its own file, which the flat timing
# run of that corner reads.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {slow typical fast} {
  write_spef $build_dir/6_final.$corner.spef
}
