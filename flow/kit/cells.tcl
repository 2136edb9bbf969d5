set out_dir [lindex $argv 0]
set kit $env(PDK_ROOT)/ihp-sg13g2
set liberty $kit/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set exclusions [list \
  $kit/libs.tech/librelane/sg13g2_stdcell/synth_exclude.cells \
  $kit/libs.tech/librelane/sg13g2_stdcell/pnr_exclude.cells]

foreach path [concat [list $liberty] $exclusions] {
  if {![file readable $path]} {
    puts stderr "kit file missing: $path"
    exit 1
  }
}

# cells, their input pins, functions and the library's own dont_use
set cells {}
set cell ""
set pin ""
set handle [open $liberty]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> cell]} {
    lappend cells $cell
    set inputs($cell) {}
    set function($cell) ""
    set marked($cell) 0
  } elseif {$cell eq ""} {
    continue
  } elseif {[regexp {^\s*pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> pin]} {
  } elseif {[regexp {^\s*direction\s*:\s*"?input"?} $line]} {
    lappend inputs($cell) $pin
  } elseif {[regexp {^\s*function\s*:\s*"([^"]*)"} $line -> text]} {
    set function($cell) [string map {" " ""} $text]
  } elseif {[regexp {^\s*dont_use\s*:\s*true} $line]} {
    set marked($cell) 1
  }
}
close $handle
if {[llength $cells] < 50} {
  puts stderr "only [llength $cells] cells read from $liberty"
  exit 1
}

set excluded {}
foreach path $exclusions {
  set handle [open $path]
  foreach name [split [read $handle] \n] {
    set name [string trim $name]
    if {$name ne "" && [lsearch -exact $cells $name] >= 0} {
      lappend excluded $name
    }
  }
  close $handle
}

proc drive {name} {
  regexp {_([0-9]+)$} $name -> strength
  return $strength
}

# don't-use list
# Scan flops come in only by the swap after the floorplan, and delay cells
# only by name, as the delay cell at the ports. Latches and three-state
# drivers have no use in this design.
set rules {
  {^sg13g2_sdf}        "scan flop, placed by the scan swap"
  {^sg13g2_dlygate}    "delay cell, placed only by name at the ports"
  {^sg13g2_dl[hl]}     "latch"
  {^sg13g2_e(buf|inv)n} "three-state driver"
  {^sg13g2_(fill|decap|antenna)} "physical cell"
}
set dont_use {}
foreach name $cells {
  set reason ""
  if {$marked($name)} {
    set reason "dont_use in the kit's Liberty"
  } elseif {[lsearch -exact $excluded $name] >= 0} {
    set reason "on the kit's exclusion list"
  } else {
    foreach {pattern why} $rules {
      if {[regexp $pattern $name]} {
        set reason $why
        break
      }
    }
  }
  if {$reason ne ""} {
    lappend dont_use [list $name $reason]
  }
}

# clock cells: usable buffers and inverters of drive 2 and up, largest first
set buffers {}
set inverters {}
foreach name $cells {
  if {[lsearch -index 0 $dont_use $name] >= 0 || [llength $inputs($name)] != 1} {
    continue
  }
  set input [lindex $inputs($name) 0]
  if {[drive $name] < 2} {
    continue
  }
  if {$function($name) eq $input} {
    lappend buffers $name
  } elseif {$function($name) in [list "!$input" "!($input)" "($input)'"]} {
    lappend inverters $name
  }
}
set buffers [lsort -command {apply {{a b} {expr {[drive $b] - [drive $a]}}}} $buffers]
set inverters [lsort -command {apply {{a b} {expr {[drive $b] - [drive $a]}}}} $inverters]

# hold cells: the buffers of drive 4 and less, among which hold repair
# chooses, since the delay cells are on the don't-use list
set hold {}
foreach name {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4} {
  if {[lsearch -exact $cells $name] >= 0} {
    lappend hold $name
  }
}

if {[llength $buffers] == 0 || [llength $hold] == 0} {
  puts stderr "no clock buffer or hold cell found in $liberty"
  exit 1
}

file mkdir $out_dir
set handle [open $out_dir/dont_use.txt w]
foreach entry $dont_use {
  puts $handle [format "%-22s # %s" {*}$entry]
}
close $handle

set handle [open $out_dir/clock_cells.txt w]
puts $handle "root [lindex $buffers 0]"
puts $handle "buffers $buffers"
puts $handle "inverters $inverters"
close $handle

set handle [open $out_dir/hold_cells.txt w]
puts $handle [join $hold \n]
close $handle

puts "kit cells: [llength $cells], don't use [llength $dont_use], clock buffers [llength $buffers], hold cells [llength $hold]"
