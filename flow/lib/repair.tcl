# Repair cannot put a buffer on a net where it runs above a partition, and
# it leaves some of these nets behind weak drivers. The driver of every net
# that still breaks a slew limit is made the strongest buffer or inverter of
# its threshold voltage.
proc upsize_slew_drivers {} {
  array set strongest {BUF BUFx12f INV INVx8}
  tee -variable text -quiet {report_check_types -max_slew -violators}
  set upsized 0
  set left {}
  foreach line [split $text \n] {
    if {![string match *VIOLATED* $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)$} $line -> pin_name]} {
      error "unread line of the slew report: $line"
    }
    set net [get_nets -of_objects [get_pins $pin_name]]
    set driver ""
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] eq "output"} {
        set driver [get_property $pin instance]
      }
    }
    if {$driver eq ""} {
      lappend left $pin_name
      continue
    }
    set cell [get_property [get_property $driver liberty_cell] name]
    if {![regexp {^(BUF|INV)[^_]*(_ASAP7_75t_\w+)$} $cell -> kind suffix]} {
      lappend left $pin_name
      continue
    }
    set target $strongest($kind)$suffix
    if {$cell ne $target && [replace_cell [get_full_name $driver] $target]} {
      incr upsized
    }
  }
  puts "repair: $upsized drivers of nets over their slew limit upsized, [llength $left] left as they are: [lrange $left 0 4]"
  return $upsized
}
