set usage "tclsh scripts/pin_table.tcl FINAL.def OUT.rst"
if {[llength $argv] != 2} {
  puts stderr "usage: $usage"
  exit 1
}
lassign $argv def_file out_file

proc stop {message} {
  puts stderr "pin_table: $message"
  exit 1
}

if {![file readable $def_file]} {
  stop "missing input $def_file"
}

# header and PINS section, up to END PINS
set design ""
set units 0
set die {}
set pin_lines {}
set in_pins 0
set handle [open $def_file]
while {[gets $handle line] >= 0} {
  if {[regexp {^DESIGN\s+(\S+)\s*;} $line -> design]} {
  } elseif {[regexp {^UNITS DISTANCE MICRONS\s+([0-9]+)\s*;} $line -> units]} {
  } elseif {[regexp {^DIEAREA\s+\(\s*(-?[0-9]+)\s+(-?[0-9]+)\s*\)\s+\(\s*(-?[0-9]+)\s+(-?[0-9]+)\s*\)\s*;} $line -> x0 y0 x1 y1]} {
    set die [list $x0 $y0 $x1 $y1]
  } elseif {[regexp {^PINS\s+([0-9]+)\s*;} $line -> pin_count]} {
    set in_pins 1
  } elseif {[regexp {^END PINS} $line]} {
    set in_pins 0
    break
  } elseif {$in_pins} {
    lappend pin_lines $line
  }
}
close $handle
if {$design eq "" || $units == 0 || [llength $die] != 4 || ![info exists pin_count]} {
  stop "no DESIGN, UNITS, DIEAREA or PINS in $def_file"
}
lassign $die die_x0 die_y0 die_x1 die_y1

# pins: name, special, direction, layer shapes, placement
set pins {}
set pin ""
foreach line $pin_lines {
  set line [string trim $line]
  if {$line eq ""} {
    continue
  }
  if {[regexp {^- (\S+) \+ NET (\S+)(.*)$} $line -> name net rest]} {
    set pin [dict create name $name special [string match "*SPECIAL*" $rest] direction "" shapes {} place {}]
    regexp {DIRECTION (\S+)} $rest -> direction
    dict set pin direction $direction
  } elseif {$pin eq ""} {
    stop "unparsed line before the first pin: $line"
  } elseif {[regexp {^\+ PORT$} $line]} {
  } elseif {[regexp {^\+ LAYER (\S+) \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)$} $line -> layer a b c d]} {
    dict lappend pin shapes [list $layer $a $b $c $d]
  } elseif {[regexp {^\+ (?:FIXED|PLACED) \( (-?[0-9]+) (-?[0-9]+) \) (N|S|E|W)( ;)?$} $line -> x y orientation -]} {
    dict lappend pin place [list $x $y $orientation [llength [dict get $pin shapes]]]
    if {[string index $line end] eq ";"} {
      lappend pins $pin
      set pin ""
    }
  } elseif {[regexp {^\+ USE (\S+)\s*;?$} $line]} {
  } else {
    stop "unparsed line in pin [dict get $pin name]: $line"
  }
}
if {[llength $pins] != $pin_count} {
  stop "read [llength $pins] pins, the DEF declares $pin_count"
}

# shapes in die coordinates, in um
proc placed_box {shape x y orientation} {
  lassign $shape layer a b c d
  switch $orientation {
    N { set box [list [expr {$x + $a}] [expr {$y + $b}] [expr {$x + $c}] [expr {$y + $d}]] }
    S { set box [list [expr {$x - $c}] [expr {$y - $d}] [expr {$x - $a}] [expr {$y - $b}]] }
    W { set box [list [expr {$x - $d}] [expr {$y + $a}] [expr {$x - $b}] [expr {$y + $c}]] }
    E { set box [list [expr {$x + $b}] [expr {$y - $c}] [expr {$x + $d}] [expr {$y - $a}]] }
  }
  return [concat [list $layer] [lmap value $box {expr {double($value) / $::units}}]]
}

proc boxes_of {pin} {
  set boxes {}
  set shapes [dict get $pin shapes]
  set first 0
  foreach place [dict get $pin place] {
    lassign $place x y orientation last
    foreach shape [lrange $shapes $first [expr {$last - 1}]] {
      lappend boxes [placed_box $shape $x $y $orientation]
    }
    set first $last
  }
  return $boxes
}

set die_width [expr {double($die_x1 - $die_x0) / $units}]
set die_height [expr {double($die_y1 - $die_y0) / $units}]
proc edges_of {box} {
  lassign $box layer x0 y0 x1 y1
  set edges {}
  if {$y1 >= $::die_height - 1e-6} { lappend edges north }
  if {$x1 >= $::die_width - 1e-6} { lappend edges east }
  if {$y0 <= 1e-6} { lappend edges south }
  if {$x0 <= 1e-6} { lappend edges west }
  return $edges
}

proc um {value} {
  return [string trimright [string trimright [format %.3f $value] 0] .]
}

# signal pins grouped by bus, edge and layer
set groups [dict create]
foreach pin $pins {
  if {[dict get $pin special]} {
    continue
  }
  set boxes [boxes_of $pin]
  if {[llength $boxes] != 1} {
    stop "pin [dict get $pin name] has [llength $boxes] shapes, the table takes one"
  }
  set box [lindex $boxes 0]
  set edges [edges_of $box]
  if {[llength $edges] != 1} {
    stop "pin [dict get $pin name] touches [llength $edges] die edges"
  }
  set edge [lindex $edges 0]
  lassign $box layer x0 y0 x1 y1
  set along [expr {$edge in {north south} ? ($x0 + $x1) / 2.0 : ($y0 + $y1) / 2.0}]
  set name [dict get $pin name]
  set base $name
  set index ""
  regexp {^(.*)\[([0-9]+)\]$} $name -> base index
  dict lappend groups [list $base $edge $layer] [list $index $along [dict get $pin direction] [um [expr {$x1 - $x0}]] [um [expr {$y1 - $y0}]]]
}

proc ranges {indices} {
  set indices [lsort -integer -decreasing $indices]
  set parts {}
  set high [lindex $indices 0]
  set low $high
  foreach index [lrange $indices 1 end] {
    if {$index == $low - 1} {
      set low $index
      continue
    }
    lappend parts [expr {$high == $low ? "\[$high\]" : "\[$high:$low\]"}]
    set high $index
    set low $index
  }
  lappend parts [expr {$high == $low ? "\[$high\]" : "\[$high:$low\]"}]
  return $parts
}

proc least_pitch {positions} {
  set positions [lsort -real $positions]
  set least ""
  foreach a [lrange $positions 0 end-1] b [lrange $positions 1 end] {
    set step [expr {$b - $a}]
    if {$least eq "" || $step < $least} {
      set least $step
    }
  }
  return $least
}

set edge_order {north east south west}
set rows {}
dict for {key members} $groups {
  lassign $key base edge layer
  set indices {}
  set positions {}
  set directions {}
  set shapes {}
  foreach member $members {
    lassign $member index along direction width height
    if {$index ne ""} {
      lappend indices $index
    }
    lappend positions $along
    lappend directions [string tolower $direction]
    lappend shapes "$width x $height"
  }
  if {[llength $indices] > 0 && [llength $indices] != [llength $members]} {
    stop "$base mixes bus bits and a plain pin"
  }
  set label [expr {[llength $indices] ? "``$base[join [ranges $indices] {, }]``" : "``$base``"}]
  set pitch [least_pitch $positions]
  set from [tcl::mathfunc::min {*}$positions]
  set to [tcl::mathfunc::max {*}$positions]
  lappend rows [list [lsearch $edge_order $edge] $from $label [llength $members] [join [lsort -unique $directions] ", "] \
    $edge $layer [expr {$from == $to ? [um $from] : "[um $from] to [um $to]"}] \
    [expr {$pitch eq "" ? "" : [um $pitch]}] [join [lsort -unique $shapes] ", "]]
}
set rows [lsort -real -index 1 $rows]
set rows [lsort -integer -index 0 $rows]

# edge summary
set edge_rows {}
foreach edge $edge_order {
  set positions {}
  set layers {}
  set count 0
  foreach key [dict keys $groups] {
    if {[lindex $key 1] ne $edge} {
      continue
    }
    lappend layers [lindex $key 2]
    foreach member [dict get $groups $key] {
      lappend positions [lindex $member 1]
      incr count
    }
  }
  if {$count == 0} {
    continue
  }
  set pitch [least_pitch $positions]
  lappend edge_rows [list $edge $count [join [lsort -unique $layers] ", "] \
    "[um [tcl::mathfunc::min {*}$positions]] to [um [tcl::mathfunc::max {*}$positions]]" [expr {$pitch eq "" ? "" : [um $pitch]}]]
}

# supply pins: strap ends on the edges
set supply_rows {}
foreach pin $pins {
  if {![dict get $pin special]} {
    continue
  }
  set ends [dict create]
  set inner 0
  foreach box [boxes_of $pin] {
    lassign $box layer x0 y0 x1 y1
    set edges [edges_of $box]
    if {[llength $edges] == 0} {
      incr inner
    }
    foreach edge $edges {
      dict lappend ends [list $edge $layer] [list [expr {($y0 + $y1) / 2.0}] [expr {$y1 - $y0}]]
    }
  }
  dict for {key members} $ends {
    lassign $key edge layer
    if {$edge ni {west east}} {
      stop "supply [dict get $pin name] reaches the $edge edge, the table takes straps that end west and east"
    }
    set centres [lsort -unique -real [lmap member $members {lindex $member 0}]]
    set widths [lsort -unique [lmap member $members {um [lindex $member 1]}]]
    set pitch [least_pitch $centres]
    lappend supply_rows [list "``[dict get $pin name]``" $edge $layer [llength $centres] [join $widths ", "] \
      "[um [tcl::mathfunc::min {*}$centres]] to [um [tcl::mathfunc::max {*}$centres]]" [expr {$pitch eq "" ? "" : [um $pitch]}]]
  }
  set inner_count([dict get $pin name]) $inner
}

# rst
source [file join [file dirname [info script]] rst.tcl]

line ".. Generated by scripts/pin_table.tcl (make pin-table) from the PINS"
line "   section of build/$design/final.def. Edit the generator, not this file."
line
line "Pins of ``$design`` by edge"
line "[string repeat = [string length "Pins of ``$design`` by edge"]]"
line
line ".. The integration notes include what follows this line."
line
line "The die is [um $die_width] x [um $die_height] um with its origin at the south-west"
line "corner. Positions are pin centres along the edge, x on the north and south"
line "edges and y on the east and west edges. Pitch is the least distance between"
line "neighbouring pin centres, on the whole edge in the first table and within"
line "the group in the second."
line
table {Edge Pins Layers {Span (um)} {Least pitch (um)}} $edge_rows
set signal_rows {}
foreach row $rows {
  lappend signal_rows [lrange $row 2 end]
}
table {Pins Count Direction Edge Layer {Position (um)} {Least pitch (um)} {Shape (um)}} $signal_rows
line "Supply pins are the ends of the TopMetal2 straps. Their centres are given"
line "in y along the edge."
line
table {Net Edge Layer {Strap ends} {Width (um)} {Centres (um)} {Pitch (um)}} $supply_rows
foreach name [lsort [array names inner_count]] {
  if {$inner_count($name) > 0} {
    line "``$name`` also has [expr {$inner_count($name) == 1 ? "one pin shape that reaches" : "$inner_count($name) pin shapes that reach"}] no edge of the die."
  }
}
line

write_rst $out_file
puts "pin_table: [llength $pins] pins of $design, [llength $rows] groups written to $out_file"
