lassign $argv source target top
set ports [lrange $argv 3 end]

set handle [open $source]
set text [read $handle]
close $handle

set start [string first "module $top (" $text]
if {$start < 0} {
  puts stderr "no module $top in $source"
  exit 1
}
set header_end [string first ");" $text $start]
set body_end [string first "endmodule" $text $header_end]

set header [string range $text $start $header_end-1]
set names [split [string range $header [string first ( $header]+1 end] ,]
set kept {}
foreach name $names {
  if {[string trim $name] ni $ports} {
    lappend kept [string trim $name]
  }
}
if {[llength $kept] != [llength $names] - [llength $ports]} {
  puts stderr "ports of $top not found: $ports"
  exit 1
}
# port list without the named ports
set header "module $top ([join $kept ",\n    "]"

# The outputs become plain wires, so that their drivers stay in place but
# nothing compares them.
set body [string range $text $header_end $body_end-1]
foreach port $ports {
  set count [regsub -line "^(\\s*)output(\\s+\\\[\[^\]\]+\\\])?\\s+$port;" $body "\\1wire\\2 $port;" body]
  if {$count != 1} {
    puts stderr "no output declaration of $port in $top"
    exit 1
  }
}

set handle [open $target w]
puts -nonewline $handle [string range $text 0 $start-1]$header$body[string range $text $body_end end]
close $handle
