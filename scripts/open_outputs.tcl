# drivers of the annotation report whose net has no load
# Such a driver, as the spare gates' outputs are, has no wire to annotate.
# Each line of the report is a pin or a port, and any other stops the check.
proc open_outputs {annotation} {
  set count 0
  foreach line [lrange [split $annotation \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
      set pin [get_ports -quiet $name]
    }
    if {[llength $pin] != 1} {
      stop "unparsed line in the annotation report: $name"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0 || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
      incr count
    }
  }
  return $count
}
