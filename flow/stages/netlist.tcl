set level $::env(LEVEL)
set stage $::env(NETLIST_STAGE)
read_db build/$level/$stage.odb

# Taps, end caps, fill and decaps carry no signal pin, so they leave no
# trace in the logic and are kept out of the netlist.
set physical_only {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[lsearch -exact $physical_only $name] >= 0} {
    continue
  }
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {$signal_pins == 0} {
    lappend physical_only $name
  }
}
puts "netlist: left out [join [lsort $physical_only] {, }]"

write_verilog -remove_cells $physical_only build/$level/$stage.v
