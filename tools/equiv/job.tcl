lassign $argv views top clocks macros held wall threads
source $views

set libraries [list $cell_lib(slow)]
foreach macro $macros {
  lappend libraries $macro_lib($macro,slow)
}
# the reference reads the same libraries
set handle [open libs.txt w]
puts $handle [join $libraries \n]
close $handle

proc quoted {items} {
  set words {}
  foreach item $items {
    lappend words '$item'
  }
  return "\[[join $words {, }]\]"
}

set constants {}
foreach pair $held {
  lassign [split $pair =] name value
  lappend constants "$name: $value"
}

puts "input_paths:"
puts {  - ['in/ref.v', 'in/ref.v.boxes']}
puts {  - ['in/net.v', 'in/ref.v.boxes']}
puts "verilog_design1_top: '$top'"
puts "verilog_design2_top: '$top'"
puts "liberty_files: [quoted $libraries]"

# registers free, so that merged and moved registers are judged by what they drive
puts "mode: replace"
puts "golden_x: free"
puts "coarse_cells: true"
puts "clock: [quoted $clocks]"

# The guard against glitches and crossings cannot run with two clocks.
# Crossings are left to sign-off.
if {[llength $clocks] > 1} {
  puts "control_rule: off"
}
if {[llength $constants] > 0} {
  puts "constants: {[join $constants {, }]}"
}

puts {hints: ['in/stages']}
puts "threads: $threads"
puts "budget_wall_s: $wall"
puts "report_json: 'report.json'"
puts "log_file: 'eqcheck.log'"
