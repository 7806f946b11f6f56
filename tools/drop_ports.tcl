lassign $argv input output
set ports [lrange $argv 2 end]

set file [open $input]
set text [read $file]
close $file

# port list of the first module
if {![regexp -indices {\(([^;]*?)\);} $text -> list_range]} {
  error "no port list in $input"
}
lassign $list_range first last
set kept {}
set dropped {}
foreach name [split [string range $text $first $last] ,] {
  if {[string trim $name] in $ports} {
    lappend dropped [string trim $name]
  } else {
    lappend kept $name
  }
}
foreach port $ports {
  if {$port ni $dropped} {
    error "$input has no port $port"
  }
}
set text [string replace $text $first $last [join $kept ,]]

# each dropped output stays on as an internal wire
foreach port $ports {
  set pattern "\n( *)output( +\\\[\[0-9:\]+\\\])? +$port;"
  if {[regsub $pattern $text "\n\\1wire\\2 $port;" text] != 1} {
    error "no single output declaration of $port in $input"
  }
}

set file [open $output w]
puts -nonewline $file $text
close $file
