lassign $argv input output

set file [open $input]
set text [read $file]
close $file

# the first two-input AND of the netlist becomes an OR on the same pins
if {![regexp -indices {\n AND2x2_ASAP7_75t_(L|SL) ([^ ]+) } $text match]} {
  error "no AND2x2 in $input"
}
lassign $match first last
set line [string range $text $first $last]
set text [string replace $text $first $last [string map {AND2x2 OR2x2} $line]]
puts "changed [string trim $line] to OR2x2"

set file [open $output w]
puts -nonewline $file $text
close $file
