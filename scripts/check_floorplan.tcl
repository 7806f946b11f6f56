set level $::env(LEVEL)
set def_file $::env(CHECK_DEF)
set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/lib/platform.tcl
source $root/flow/$level/setup.tcl
source $root/flow/lib/die_plan.tcl
# B0 gives up 18.624 um, 4% of A0's height rounded up to the track grid
set south_band 18.624
if {![info exists revision]} {
  set revision A0
}

# targets of the specification and the plan
# The outlines are sized to 62% of the frozen netlist. The placed design is
# held to that within 2 points, the growth that placement's repair brings.
set utilization_target 0.62
set utilization_tolerance 0.02
# B0 partitions are held to the specification's bar alone
set utilization_limit(B0) 0.66
set chain_limit 2000
set top_layer(cru_slice) M6
set top_layer(cru_order) M6
set top_layer(cru) M7
set chain_clocks(cru_slice) {0 clk 1 clk 2 clk 3 clk 4 clk}
set chain_clocks(cru_order) {0 clk 1 clk 2 clk 3 clk 4 clk 5 clk}
set chain_clocks(cru) {0 clk 1 clk 2 pclk}
# cells keep this far from a macro, across its east and west edges and
# across its north and south edges; the top's margin rows come nearer
set macro_keepout(cru_slice) {1.0 1.0}
set macro_keepout(cru_order) {1.0 1.0}
set macro_keepout(cru) {0.5 0.25}
# The slice's south edge is left to the AXI4 logic. B0's slice is 7.3 um
# shorter with its SRAMs still under the north edge, so its band is narrower.
set slice_axi_band [expr {$revision eq "B0" ? 22.5 : 30.0}]
set max_channel 10.0

set failures 0
set checks 0

proc fail {rule message} {
  global failures
  incr failures
  puts "FAIL $rule: $message"
}

proc pass {rule message} {
  puts "pass $rule: $message"
}

proc checked {} {
  global checks
  incr checks
}

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $sram_masters {
  read_lef $platform_dir/lef/$master.lef
}
if {[info exists block_views]} {
  foreach {block view} [array get block_views] {
    read_lef $root/$view.lef
  }
}
read_def $def_file

set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
proc um {dbu} {
  global unit
  return [expr {$dbu / $unit}]
}
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# outline
checked
# B0 is A0's outline without its southern band, so only A0 keeps the ratio
if {$design eq "cru"} {
  lassign $die_size width height
  set ratio [expr {$die_height / $die_width}]
  set ratio_missed [expr {$revision eq "A0" && abs($ratio - 1.6) > 0.001}]
  if {abs($die_width - $width) > 0.01 || abs($die_height - $height) > 0.01 || $ratio_missed} {
    fail outline "die $die_width x $die_height um, height over width $ratio; the target is 1.6 in A0 and the die plan's size"
  } else {
    pass outline "die $die_width x $die_height um, height over width [format %.3f $ratio]"
  }
} else {
  lassign $partition_size($design) width height
  if {abs($die_width - $width) > 0.01 || abs($die_height - $height) > 0.01} {
    fail outline "partition $die_width x $die_height um, the plan has $width x $height"
  } else {
    pass outline "partition $die_width x $die_height um"
  }
}

# utilization
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    lappend cells $inst
    if {[$master getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
}
checked
if {$design ne "cru"} {
  set utilization [expr {($cell_area + $macro_area) / ($die_width * $die_height)}]
  set text [format "%.1f%% (cells %.0f um2, macros %.0f um2, outline %.0f um2)" \
    [expr {100 * $utilization}] $cell_area $macro_area [expr {$die_width * $die_height}]]
  if {[info exists utilization_limit($revision)]} {
    set bar [format %.0f%% [expr {100 * $utilization_limit($revision)}]]
    append text "; $revision allows at most $bar"
    set missed [expr {$utilization > $utilization_limit($revision)}]
  } else {
    append text [format "; the target is %.0f%%" [expr {100 * $utilization_target}]]
    set missed [expr {abs($utilization - $utilization_target) > $utilization_tolerance}]
  }
  if {$missed} {
    fail utilization $text
  } else {
    pass utilization $text
  }
}

# routing layers
checked
set limit $top_layer($design)
set limit_level [[[ord::get_db_tech] findLayer $limit] getRoutingLevel]
regexp {\-(M\d+)$} $signal_layers -> flow_top
if {$flow_top ne $limit} {
  fail layers "the flow routes signals to $flow_top, the target is $limit"
} else {
  pass layers "the flow routes signals to $flow_top"
}
checked
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $limit_level} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
if {[llength $high_pins]} {
  fail layers "[llength $high_pins] pins above $limit, such as [lrange $high_pins 0 4]"
} else {
  pass layers "every signal pin is on $limit or below"
}

# pin sides
proc pin_side {bterm} {
  global die_width die_height
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
  set distances [list \
    north [expr {$die_height - $y}] south $y west $x east [expr {$die_width - $x}]]
  set side north
  set best 1e9
  foreach {name distance} $distances {
    if {$distance < $best} {
      set best $distance
      set side $name
    }
  }
  return [list $side $x $y [um [$box yMin]] [[$box getTechLayer] getName]]
}

# each port pattern and its side; the first match binds
set side_rules(cru_slice) {
  axi_* south
  * north
}
set side_rules(cru_order) {
  chk* west
  free_* north
  whz* south
  * east
}
set side_rules(cru) {
  chk* west
  free_* north
  apb_* north
  axi* south
  whz* south
  * east
}
checked
set misplaced {}
set unplaced {}
set band_pins {}
set counted 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced $name
    continue
  }
  incr counted
  lassign [pin_side $bterm] side x y bottom layer
  foreach {pattern want} $side_rules($design) {
    if {[string match $pattern $name]} {
      break
    }
  }
  if {$side ne $want} {
    lappend misplaced "$name on the $side edge"
  }
  set pin($name) [list $side $x $y $bottom $layer]
  if {$design eq "cru" && $revision eq "A0" && $side ne "south" && $bottom < $south_band} {
    lappend band_pins "$name at y [format %.2f $bottom]"
  }
}
if {[llength $unplaced]} {
  fail pins "[llength $unplaced] ports without a pin, such as [lrange $unplaced 0 4]"
}
if {[llength $misplaced]} {
  fail pins "[llength $misplaced] pins on the wrong edge, such as [lrange $misplaced 0 4]"
} else {
  pass pins "$counted pins, each on its edge"
}
if {$design eq "cru" && $revision eq "A0"} {
  checked
  if {[llength $band_pins]} {
    fail band "[llength $band_pins] north, west or east pins in the southern [format %.2f $south_band] um, such as [lrange $band_pins 0 4]"
  } else {
    pass band "no north, west or east pin in the southern [format %.2f $south_band] um"
  }
}

# pins kept from A0
# B0 cuts the south of the outline, so north, west and east pins keep their
# layer and their place measured from the north edge, and south pins keep
# their layer and x, which also keeps their order.
proc def_pins {file} {
  set input [open $file]
  set text [read $input]
  close $input
  if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units]
      || ![regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $text -> width height]} {
    error "$file has no units or die area"
  }
  set start [string first "\nPINS " $text]
  set end [string first "\nEND PINS" $text]
  if {$start < 0 || $end < 0} {
    error "$file has no pins"
  }
  set pins [dict create]
  foreach statement [lrange [split [string range $text $start $end] ";"] 1 end-1] {
    if {[regexp {USE (POWER|GROUND)} $statement]} {
      continue
    }
    if {![regexp {^\s*- (\S+) .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N\s*$} \
        $statement -> name layer x0 y0 x1 y1 x y]} {
      error "unread pin in $file: [string trim $statement]"
    }
    dict set pins $name [list [expr {($x + ($x0 + $x1) / 2.0) / $units}] [expr {($y + ($y0 + $y1) / 2.0) / $units}] $layer]
  }
  return [list [expr {double($width) / $units}] [expr {double($height) / $units}] $pins]
}

if {$revision ne "A0"} {
  checked
  set reference_def build/$design/2_floorplan.def
  if {[catch {def_pins $reference_def} reference]} {
    fail revision "the A0 pins cannot be read: $reference"
  } else {
    lassign $reference reference_width reference_height reference_pins
    set moved {}
    foreach name [lsort [array names pin]] {
      lassign $pin($name) side x y bottom layer
      if {![dict exists $reference_pins $name]} {
        lappend moved "$name is not in A0"
        continue
      }
      lassign [dict get $reference_pins $name] a0_x a0_y a0_layer
      if {$side eq "south"} {
        set shift [expr {max(abs($x - $a0_x), abs($y - $a0_y))}]
      } else {
        set shift [expr {max(abs($x - $a0_x), abs(($die_height - $y) - ($reference_height - $a0_y)))}]
      }
      if {$layer ne $a0_layer || $shift > 0.0005} {
        lappend moved "$name on $layer at [format {%.3f %.3f} $x $y], in A0 on $a0_layer at [format {%.3f %.3f} $a0_x $a0_y]"
      }
    }
    foreach name [dict keys $reference_pins] {
      if {![info exists pin($name)]} {
        lappend moved "$name of A0 is missing"
      }
    }
    if {[llength $moved]} {
      fail revision "[llength $moved] pins not where A0 has them, such as [lrange $moved 0 2]"
    } else {
      pass revision "[array size pin] pins on A0's layers, north, west and east pins at A0's distance from the north edge, south pins at A0's x"
    }
  }
}

# pins by interface within their edge
if {$design eq "cru_slice"} {
  checked
  set west_bank_pin $die_width
  foreach name [array names pin] {
    if {![string match axi_* $name]} {
      set west_bank_pin [expr {min($west_bank_pin, [lindex $pin($name) 1])}]
    }
  }
  if {$west_bank_pin < $die_width / 2} {
    fail pins "north pins reach x [format %.2f $west_bank_pin], west of the middle of the north edge"
  } else {
    pass pins "bank ports in the east half of the north edge, from x [format %.2f $west_bank_pin]"
  }
}
if {$design eq "cru_order"} {
  checked
  set wrong {}
  foreach name [array names pin] {
    lassign $pin($name) side x y bottom layer
    if {[string match chk* $name] && $layer ni {M4 M6}} {
      lappend wrong "$name on $layer"
    }
    if {[string match whz* $name] && $x < $die_width / 2} {
      lappend wrong "$name at x [format %.2f $x], away from the central channel"
    }
  }
  if {[llength $wrong]} {
    fail pins "[llength $wrong] check or write-hazard pins out of place, such as [lrange $wrong 0 4]"
  } else {
    pass pins "check pins on M4 and M6, write-hazard pins towards the central channel"
  }
}

# macros
proc box_of {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
if {$design eq "cru_slice"} {
  checked
  set problems {}
  set placed_macros 0
  foreach inst $macros {
    set orient [$inst getOrient]
    if {$orient ni {R0 MY}} {
      lappend problems "[$inst getName] is $orient, not upright with its pins east or west"
    }
    lassign [box_of $inst] x0 y0 x1 y1
    if {$y0 < $slice_axi_band} {
      lappend problems "[$inst getName] reaches y [format %.2f $y0], into the south band kept for the AXI4 logic"
    }
    incr placed_macros
  }
  foreach bank {0 1} {
    set ways {}
    foreach inst $macros {
      set name [string map {\\ {}} [$inst getName]]
      if {[string match "g_bank\\\[$bank\\\].*" $name] && [[$inst getMaster] getName] eq "fakeram_256x128"} {
        lappend ways $inst
      }
    }
    if {[llength $ways] != 2} {
      lappend problems "bank $bank has [llength $ways] data SRAMs"
      continue
    }
    lassign $ways first second
    if {[lindex [box_of $first] 0] > [lindex [box_of $second] 0]} {
      lassign $ways second first
    }
    if {[$first getOrient] ne "MY" || [$second getOrient] ne "R0"} {
      lappend problems "the data SRAMs of bank $bank do not face each other"
    }
    set channel [expr {[lindex [box_of $second] 0] - [lindex [box_of $first] 2]}]
    if {$channel < 14.0} {
      lappend problems "the channel between the data SRAMs of bank $bank is [format %.2f $channel] um, under the 14 um that taps need"
    }
  }
  if {$placed_macros != 6} {
    lappend problems "$placed_macros macros, the slice has 6"
  }
  if {[llength $problems]} {
    foreach problem $problems {
      fail macros $problem
    }
  } else {
    pass macros "6 SRAMs upright, each bank's data SRAMs facing across its channel, the south [format %g $slice_axi_band] um free"
  }
}

# partitions at the top
if {$design eq "cru"} {
  checked
  set problems {}
  set boxes {}
  foreach inst $macros {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    lassign [box_of $inst] x0 y0 x1 y1
    lassign $partition_size($master) width height
    if {abs(($x1 - $x0) - $width) > 0.01 || abs(($y1 - $y0) - $height) > 0.01} {
      lappend problems "$name is [format %.2f [expr {$x1 - $x0}]] x [format %.2f [expr {$y1 - $y0}]] um, the plan has $width x $height"
    }
    set west_half [expr {($x0 + $x1) / 2 < $die_width / 2}]
    set want [expr {$west_half ? "R0" : "MY"}]
    if {[$inst getOrient] ne $want} {
      lappend problems "$name is [$inst getOrient]; a partition in the [expr {$west_half ? "west" : "east"}] column is $want"
    }
    lassign [lindex [partition_placements $master] 0] planned_name planned_x planned_y
    if {$master eq "cru_order" && (abs($x0 - $planned_x) > 0.01 || abs($y0 - $planned_y) > 0.01)} {
      lappend problems "cru_order is not at its planned place, $planned_x $planned_y"
    }
    lappend boxes [list $name $x0 $y0 $x1 $y1]
  }
  lappend boxes [concat {top_region} $top_region]
  set channels 0
  foreach a $boxes {
    lassign $a name ax0 ay0 ax1 ay1
    set east_gap 1e9
    set north_gap 1e9
    foreach b $boxes {
      lassign $b other bx0 by0 bx1 by1
      if {$other eq $name} {
        continue
      }
      if {min($ay1, $by1) - max($ay0, $by0) > 1.0 && $bx0 >= $ax1 - 0.01} {
        set east_gap [expr {min($east_gap, $bx0 - $ax1)}]
      }
      if {min($ax1, $bx1) - max($ax0, $bx0) > 1.0 && $by0 >= $ay1 - 0.01} {
        set north_gap [expr {min($north_gap, $by0 - $ay1)}]
      }
    }
    foreach gap [list $east_gap $north_gap] {
      if {$gap < 1e8} {
        incr channels
        if {$gap > $max_channel + 0.01} {
          lappend problems "a channel next to $name is [format %.2f $gap] um, over $max_channel"
        }
      }
    }
  }
  if {[llength $macros] != 5} {
    lappend problems "[llength $macros] partitions, the plan has 5"
  }
  if {[llength $problems]} {
    foreach problem $problems {
      fail partitions $problem
    }
  } else {
    pass partitions "5 partitions at their size, west column R0 and east column MY, $channels channels of at most $max_channel um"
  }
}

# keep-outs: no cell over a macro or in its margin
checked
set intruders {}
foreach macro $macros {
  lassign [box_of $macro] x0 y0 x1 y1
  lassign $macro_keepout($design) keepout_x keepout_y
  set x0 [expr {$x0 - $keepout_x}]
  set y0 [expr {$y0 - $keepout_y}]
  set x1 [expr {$x1 + $keepout_x}]
  set y1 [expr {$y1 + $keepout_y}]
  foreach inst $cells {
    if {![$inst isPlaced]} {
      continue
    }
    lassign [box_of $inst] a0 b0 a1 b1
    if {$a0 < $x1 && $a1 > $x0 && $b0 < $y1 && $b1 > $y0} {
      lappend intruders "[$inst getName] at [format %.2f $a0] [format %.2f $b0]"
    }
  }
}
if {[llength $intruders]} {
  fail keepout "[llength $intruders] cells within $macro_keepout($design) um of a macro, such as [lrange $intruders 0 2]"
} else {
  pass keepout "no cell within $macro_keepout($design) um of a macro (across east and west, north and south edges)"
}
set unplaced_cells 0
foreach inst $cells {
  if {![$inst isPlaced]} {
    incr unplaced_cells
  }
}
checked
if {$unplaced_cells} {
  fail placement "$unplaced_cells cells are not placed"
} else {
  pass placement "[llength $cells] cells placed"
}

# supplies
checked
set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_supplies]} {
  fail supplies "[llength $open_supplies] supply pins are open, such as [lrange $open_supplies 0 2]"
} else {
  pass supplies "every cell and macro supply pin is on VDD or VSS"
}

# scan chains
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set inst [$other getInst]
        foreach pin {CLK A} {
          set input [$inst findITerm $pin]
          if {$input ne "NULL"} {
            set next [$input getNet]
            break
          }
        }
      }
    }
    set net $next
  }
  return ""
}

proc single_input_cell {inst} {
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    }
  }
  return [expr {$inputs == 1 && ![[$inst getMaster] isBlock]}]
}

# what a chain net feeds next, through buffers and inverters: a scan flop's
# SI, a scan output port, or a list of problems
proc chain_successors {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[single_input_cell $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

set scan_flops {}
foreach inst $cells {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
set in_chain [dict create]
set chain_count 0
dict for {index clock} $chain_clocks($design) {
  checked
  set port "scan_in\[$index\]"
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail chains "no net on $port"
    continue
  }
  set length 0
  set clocks {}
  set net [$bterm getNet]
  set end ""
  set last ""
  set broken ""
  while {1} {
    set next [chain_successors $net]
    set flops [lsearch -all -inline -index 0 $next flop]
    set ports [lsearch -all -inline -index 0 $next port]
    if {[llength $flops] == 1 && [llength $ports] == 0} {
      set flop [lindex $flops 0 1]
      if {[dict exists $in_chain [$flop getName]]} {
        set broken "[$flop getName] is reached twice"
        break
      }
      dict set in_chain [$flop getName] $index
      incr length
      dict set clocks [clock_port [$flop findITerm CLK]] 1
      set last $flop
      set net [[$flop findITerm QN] getNet]
      if {$net eq "NULL"} {
        set broken "[$flop getName] drives nothing"
        break
      }
    } elseif {[llength $flops] == 0 && [llength $ports] == 1} {
      set end [lindex $ports 0 1]
      break
    } else {
      set broken "the chain forks or stops after $length flops ([llength $flops] scan inputs, [llength $ports] ports)"
      break
    }
  }
  incr chain_count
  set clock_list [dict keys $clocks]
  set problems {}
  if {$broken ne ""} {
    lappend problems $broken
  } elseif {$end ne "scan_out\[$index\]"} {
    lappend problems "it ends on $end, not on scan_out\[$index\]"
  }
  if {$length > $chain_limit} {
    lappend problems "$length flops, over $chain_limit"
  }
  if {$clock_list ne [list $clock]} {
    lappend problems "it mixes clocks or is not on $clock: $clock_list"
  }
  if {$last ne "" && [regexp {stage1} [$last getName]]} {
    lappend problems "it ends on a synchronizer's first stage, [$last getName]"
  }
  if {[llength $problems]} {
    foreach problem $problems {
      fail chains "chain $index: $problem"
    }
  } else {
    pass chains "chain $index: $length flops on $clock, scan_in\[$index\] to scan_out\[$index\]"
  }
}
checked
set outside [expr {[llength $scan_flops] - [dict size $in_chain]}]
if {$outside != 0} {
  fail chains "$outside of [llength $scan_flops] scan flops are in no chain"
} else {
  pass chains "every one of [llength $scan_flops] scan flops is in a chain"
}
checked
set plain {}
foreach inst $cells {
  set master [$inst getMaster]
  if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL"
      && ![string match SDF* [$master getName]] && ![string match DFFASR* [$master getName]]} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain]} {
  fail chains "[llength $plain] flip-flops without scan, such as [lrange $plain 0 4]"
} else {
  pass chains "every flip-flop but the synchronizers' is a scan flop"
}

# spare cells
# Every island holds its planned mix, fixed in place, with each input on the
# island's own tie nets and each output open.
checked
set spares {}
set spare_area 0.0
foreach inst $cells {
  if {[string match spare_* [$inst getName]]} {
    lappend spares $inst
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
if {![info exists spare_islands]} {
  if {[llength $spares]} {
    fail spares "[llength $spares] spare cells, such as [[lindex $spares 0] getName], in a level that plans none"
  } else {
    pass spares "none in this level, as planned"
  }
} else {
  source $root/flow/lib/spare.tcl
  set problems {}
  set planned 0
  foreach island $spare_islands {
    lassign $island name rows anchor mix
    lappend mix tiehi 1 tielo 1
    foreach {kind count} $mix {
      incr planned $count
      for {set index 0} {$index < $count} {incr index} {
        set inst_name [expr {$kind in {tiehi tielo} ? "spare_${name}_$kind" : "spare_${name}_${kind}_$index"}]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
          lappend problems "$inst_name is missing"
          continue
        }
        if {[$inst getPlacementStatus] ne "FIRM"} {
          lappend problems "$inst_name is not fixed"
        }
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getSigType] in {POWER GROUND}} {
            continue
          }
          set net [$iterm getNet]
          set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
          if {$kind in {tiehi tielo}} {
            set wanted spare_${name}_[expr {$kind eq "tiehi" ? "high" : "low"}]
          } elseif {[$mterm getIoType] eq "OUTPUT"} {
            set wanted ""
          } else {
            set wanted spare_${name}_[expr {[$mterm getName] in [lindex [spare_kind $kind] 1] ? "high" : "low"}]
          }
          if {$net_name ne $wanted} {
            lappend problems "$inst_name/[$mterm getName] is on [expr {$net_name eq "" ? "no net" : $net_name}]"
          }
        }
      }
    }
  }
  if {[llength $spares] != $planned} {
    lappend problems "[llength $spares] spare cells where the islands plan $planned"
  }
  if {[llength $problems]} {
    fail spares "[llength $problems] problems, such as [join [lrange $problems 0 2] {, }]"
  } else {
    pass spares [format "%d cells in %d islands as planned, %.1f um2, inputs tied and outputs open" \
      [llength $spares] [llength $spare_islands] $spare_area]
  }
}

puts "checked $checks rules on $def_file: $failures failed"
if {$failures} {
  puts "FLOORPLAN CHECK FAIL"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
