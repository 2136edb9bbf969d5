set usage "tclsh scripts/cell_tables.tcl KIT_DIR LEVELS OUT.rst"
if {[llength $argv] != 3} {
  puts stderr "usage: $usage"
  exit 1
}
lassign $argv kit_dir levels out_file
set pdk_root [expr {[info exists env(PDK_ROOT)] ? $env(PDK_ROOT) : "/opt/pdk"}]
set liberty $pdk_root/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

proc stop {message} {
  puts stderr "cell_tables: $message"
  exit 1
}

proc read_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    stop "missing or empty input $path"
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# kit set-up
set dont_use [dict create]
foreach line [split [read_file $kit_dir/dont_use.txt] \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {![regexp {^(sg13g2_\w+)\s+#\s+(.+)$} $line -> cell reason]} {
    stop "unparsed line in dont_use.txt: $line"
  }
  dict set dont_use $cell $reason
}

set clock_lists [dict create]
foreach line [split [read_file $kit_dir/clock_cells.txt] \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  set key [lindex $line 0]
  if {$key ni {root buffers inverters} || [llength $line] < 2} {
    stop "unparsed line in clock_cells.txt: $line"
  }
  dict set clock_lists $key [lrange $line 1 end]
}
foreach key {root buffers inverters} {
  if {![dict exists $clock_lists $key]} {
    stop "clock_cells.txt has no $key line"
  }
}

set hold_cells {}
foreach line [split [read_file $kit_dir/hold_cells.txt] \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {![regexp {^sg13g2_\w+$} [string trim $line]]} {
    stop "unparsed line in hold_cells.txt: $line"
  }
  lappend hold_cells [string trim $line]
}

# cell names of the kit's slow Liberty, which the set-up reads too
set kit_cells {}
foreach line [split [read_file $liberty] \n] {
  if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> cell]} {
    lappend kit_cells $cell
  }
}
if {[llength $kit_cells] < 50} {
  stop "only [llength $kit_cells] cells read from $liberty"
}
foreach cell [concat [dict keys $dont_use] [dict get $clock_lists buffers] [dict get $clock_lists inverters] $hold_cells] {
  if {$cell ni $kit_cells} {
    stop "$cell is not a cell of $liberty"
  }
}

# settings of each level
set settings_text [read_file flow/settings.tcl]
foreach level $levels {
  set interp_of($level) [interp create]
  $interp_of($level) eval [list set level $level]
  if {[catch {$interp_of($level) eval [list source flow/settings.tcl]} message]} {
    stop "flow/settings.tcl does not load for $level: $message"
  }
}

proc setting {name} {
  set values {}
  foreach level $::levels {
    if {![$::interp_of($level) eval [list info exists $name]]} {
      stop "flow/settings.tcl sets no $name"
    }
    lappend values [$::interp_of($level) eval [list set $name]]
  }
  if {[llength [lsort -unique $values]] == 1} {
    return [lindex $values 0]
  }
  stop "$name differs between the levels, and the tables give one value"
}

# the comment right above a setting, without its bare label
proc reason_of {name} {
  set lines [split $::settings_text \n]
  set index [lsearch -regexp $lines "^set $name\\M"]
  if {$index < 0} {
    stop "no line sets $name in flow/settings.tcl"
  }
  set comment {}
  for {set row [expr {$index - 1}]} {$row >= 0 && [string match "#*" [lindex $lines $row]]} {incr row -1} {
    set comment [linsert $comment 0 [string trim [string range [lindex $lines $row] 1 end]]]
  }
  if {[llength $comment] > 0 && ![string match "*.*" [lindex $comment 0]] && [llength [lindex $comment 0]] <= 5} {
    set comment [lrange $comment 1 end]
  }
  if {[llength $comment] == 0} {
    stop "no comment gives the reason for $name"
  }
  return [join $comment " "]
}

set fill_cells [setting fill_cells]
set antenna_diode [setting antenna_diode]
set antenna_ratio_margin [setting antenna_ratio_margin]
set port_delay_cell [setting port_delay_cell]
set spare_cells [dict create]
foreach {kind cell count} [setting spare_group] {
  dict set spare_cells $cell $count
}
foreach cell [list [setting spare_tie_low] [setting spare_tie_high]] {
  dict set spare_cells $cell ""
}
set hold_margin [setting hold_margin]
set sram_hold_margin [setting sram_hold_margin]

# kit cells that the RTL instantiates
set instantiated [dict create]
foreach path [lsort [glob -nocomplain rtl/*.sv]] {
  foreach {- cell} [regexp -all -inline -line {^\s*(sg13g2_\w+)\s+\w+\s*\(} [read_file $path]] {
    dict lappend instantiated $cell [file rootname [file tail $path]]
  }
}

# files of the flow that read a list
proc readers {list_file} {
  set names {}
  foreach path [lsort [concat [glob -nocomplain flow/*.tcl] [glob -nocomplain tools/*.tcl] [glob -nocomplain tools/hooks/*.tcl]]] {
    if {[string first $list_file [read_file $path]] >= 0} {
      lappend names "``$path``"
    }
  }
  return $names
}

proc drive {cell} {
  if {[regexp {_([0-9]+)$} $cell -> strength]} {
    return $strength
  }
  return 0
}

# rst
source [file join [file dirname [info script]] rst.tcl]

line ".. Generated by scripts/cell_tables.tcl (make cell-tables) from the kit"
line "   set-up in build/kit, the kit's slow Liberty, flow/settings.tcl and rtl/."
line "   Edit the generator or its inputs, not this file."
line
line "Cell lists"
line "=========="
line
line "The kit set-up (\`\`make kit\`\`) writes these lists from the installed kit,"
line "and the settings name the fill, antenna and port delay cells. The lists only"
line "take cells away from the kit. A cell on the don't-use list is never chosen"
line "by synthesis or repair, but a stage may still place it by name, as the last"
line "column shows."
line

line "Don't-use list"
line "--------------"
line
set rows {}
foreach cell [lsort [dict keys $dont_use]] {
  set placed {}
  if {$cell in $fill_cells} {
    lappend placed "fill, after global route and after an ECO"
  }
  if {$cell eq $antenna_diode} {
    lappend placed "antenna repair"
  }
  if {$cell eq $port_delay_cell} {
    lappend placed "before each input under case analysis, in the clock tree stage; before each scan chain's output buffer, in placement"
  }
  if {[string match sg13g2_sdf* $cell] && [string match "*scan swap*" [dict get $dont_use $cell]]} {
    lappend placed "scan swap after the floorplan"
  }
  if {[dict exists $instantiated $cell]} {
    lappend placed "instantiated in [join [lsort -unique [dict get $instantiated $cell]] {, }]"
  }
  if {[dict exists $spare_cells $cell]} {
    lappend placed "[dict get $spare_cells $cell] in every spare group"
  }
  lappend rows [list "``$cell``" [dict get $dont_use $cell] [expr {[llength $placed] ? [join $placed "; "] : "never"}]]
}
table {Cell Reason {Placed by name}} $rows
line "[dict size $dont_use] of the kit's [llength $kit_cells] cells are on the list."
line

line "Clock-tree cells"
line "----------------"
line
line "The list holds the usable buffers and inverters of drive 2 and up, largest"
line "first, and the largest buffer as the root. It is read by"
line "[join [readers clock_cells.txt] {, }], which builds the tree of the root and"
line "the buffers."
line
set rows {}
set root [lindex [dict get $clock_lists root] 0]
foreach cell [lsort -dictionary [lsearch -all -inline -regexp $kit_cells {^sg13g2_(buf|inv)_[0-9]+$}]] {
  set role ""
  if {$cell eq $root} {
    set role "root and tree buffer"
  } elseif {$cell in [dict get $clock_lists buffers]} {
    set role "tree buffer"
  } elseif {$cell in [dict get $clock_lists inverters]} {
    set role "listed inverter, not passed to the tree builder"
  }
  if {$role ne ""} {
    set reason ""
  } elseif {[dict exists $dont_use $cell]} {
    set reason "on the don't-use list"
  } elseif {[drive $cell] < 2} {
    set reason "drive 1"
  } else {
    stop "$cell is neither a clock cell nor removed for a known reason"
  }
  lappend rows [list "``$cell``" [expr {$role eq "" ? "removed" : $role}] [expr {$reason eq "" ? "" : $reason}]]
}
table {Cell Role {Reason for removal}} $rows

line "Hold and delay cells"
line "--------------------"
line
set hold_readers [readers hold_cells.txt]
line "The buffers of drive 4 and less, among which hold repair chooses, since"
line "the kit's delay cells are on the don't-use list and are placed only by"
line "name at the ports. Hold repair keeps $sram_hold_margin ns of slack at the"
line "SRAM inputs and $hold_margin ns at every other endpoint. The list itself"
line "is read by"
line "[expr {[llength $hold_readers] ? [join $hold_readers {, }] : {no stage of the flow}}]."
line
set rows {}
foreach cell $hold_cells {
  set kind [expr {[string match sg13g2_dlygate* $cell] ? "delay cell" : "buffer"}]
  set listed [expr {[dict exists $dont_use $cell] ? "yes" : "no"}]
  if {$cell eq $port_delay_cell} {
    set use "placed by name before each input under case analysis and before each scan chain's output buffer"
  } elseif {$listed eq "yes"} {
    set use "none, since the don't-use list keeps it from repair"
  } else {
    set use "hold repair"
  }
  lappend rows [list "``$cell``" $kind $listed $use]
}
table {Cell Kind {On the don't-use list} Use} $rows

line "Fill cells"
line "----------"
line
line "[reason_of fill_cells]"
line
set rows {}
foreach cell [lsort -dictionary [lsearch -all -inline -regexp $kit_cells {^sg13g2_(fill|decap)_[0-9]+$}]] {
  if {$cell in $fill_cells} {
    lappend rows [list "``$cell``" "fill" ""]
  } else {
    lappend rows [list "``$cell``" "removed" "decap cell, left out of \`\`fill_cells\`\`"]
  }
}
table {Cell Role {Reason for removal}} $rows

line "Tie cells"
line "---------"
line
line "The flow keeps no list of tie cells. Synthesis ties constants, the SRAM"
line "wrappers' tie-offs among them, to the kit's tie cells, and the electrical"
line "repair after placement gives each group of nearby loads its own tie cell."
line
set rows {}
foreach cell [lsort [lsearch -all -inline -regexp $kit_cells {^sg13g2_tie}]] {
  set value [dict get {sg13g2_tiehi 1 sg13g2_tielo 0} $cell]
  lappend rows [list "``$cell``" "constant $value" [expr {[dict exists $dont_use $cell] ? "yes" : "no"}]]
}
table {Cell Drives {On the don't-use list}} $rows

line "Antenna cells"
line "-------------"
line
set rows {}
foreach cell [lsort [lsearch -all -inline -regexp $kit_cells {^sg13g2_antenna}]] {
  if {$cell eq $antenna_diode} {
    lappend rows [list "``$cell``" "antenna repair after global route with a ratio margin of $antenna_ratio_margin%, and [dict get $spare_cells $cell] in every spare group"]
  } else {
    lappend rows [list "``$cell``" "not used"]
  }
}
table {Cell Use} $rows

write_rst $out_file
puts "cell_tables: [dict size $dont_use] don't-use, [llength [dict get $clock_lists buffers]] clock buffers, [llength $hold_cells] hold cells written to $out_file"
