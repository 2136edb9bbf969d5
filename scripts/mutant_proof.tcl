set name $::env(PROOF_NAME)
set patch [file normalize $::env(PROOF_PATCH)]
set top $::env(PROOF_TOP)
set work [file normalize $::env(PROOF_DIR)]
set files $::env(PROOF_FILES)
set limit $::env(PROOF_LIMIT_S)
set depth $::env(PROOF_DEPTH)
set wrappers [list [file normalize tests/cases/azi_part_port_rules.sv] [file normalize tests/cases/azi_part_function_mode.sv]]
set models [file normalize tests/cases/azi_part_proof_models.sv]
set start [clock seconds]

# copies of the rtl, one with the mutant
file delete -force $work
foreach side {rtl mutant} {
  file mkdir $work/$side/rtl
  foreach source $files {
    file copy $source $work/$side/rtl/
  }
}
if {[catch {exec patch --no-backup-if-mismatch -s -p1 -d $work/mutant < $patch} message]} {
  puts "$name: the mutant does not apply: $message"
  exit 1
}

proc exec_yosys {folder script log} {
  cd $folder
  if {[catch {exec yosys -q -l $log -p [join $script {; }] >& /dev/null}]} {
    puts "yosys failed in $folder, see $log"
    exit 1
  }
}

# Each gated register becomes a register with an enable on core_clk, and the
# check after it fails if a clock gate was not recognized, since every
# register would then load at every edge in the proof.
foreach side {rtl mutant} {
  set script [list "read_slang --ignore-assertions --top $top $files $wrappers $models" "hierarchy -top $top" proc flatten \
    opt_clean "formalff -declockgate" "opt_expr -mux_undef" opt_clean "select -assert-none t:\$dlatch t:\$_DLATCH_*"]

  # bank pins become ports, so that both sides share their read data and compare their pins
  lappend script "expose -evert t:azi_proof_bank_pins" "rename $top $side" "write_rtlil $work/$side.il"
  exec_yosys $work/$side $script $work/$side.log
}

# The two sides are compared at every signal that they share by name. The
# pairs are proved together by induction over PROOF_DEPTH cycles and checked
# over as many cycles from zeros. A pair that fails either is left out and
# the rest tried again, and the proof stands when every pair that is left
# holds and every output is among them. The multipliers become one
# uninterpreted function of their operands, so that the solver needs no
# multiplication and a proof holds for any function in their place.
package require json

proc pairs_model {work excluded} {
  set script [list "read_rtlil rtl.il" "read_rtlil mutant.il" async2sync "equiv_make -make_assert -blacklist $excluded rtl mutant pairs" \
    "hierarchy -top pairs" flatten dffunmap opt_clean "setundef -zero -init" "write_smt2 -wires pairs.smt2" "write_json pairs.json"]
  exec_yosys $work $script $work/pairs.log

  set handle [open $work/pairs.smt2]
  set lines [split [read $handle] \n]
  close $handle
  set widths {}
  set model {}
  foreach line $lines {
    if {[string first bvmul $line] >= 0} {
      if {![regexp {^\(define-fun \S+ \(\(state \S+\)\) \(_ BitVec (\d+)\) \(bvmul } $line -> width] || [regexp -all bvmul $line] != 1} {
        puts "unexpected multiplier in $work/pairs.smt2"
        exit 1
      }
      dict set widths $width 1
      set line [string map [list "(bvmul " "(|azi_mul_$width| "] $line]
    }
    lappend model $line
  }
  set index [lsearch -regexp $model {^\(declare-sort }]
  foreach width [dict keys $widths] {
    set model [linsert $model [incr index] "(declare-fun |azi_mul_$width| ((_ BitVec $width) (_ BitVec $width)) (_ BitVec $width))"]
  }
  set handle [open $work/pairs_uf.smt2 w]
  puts $handle [join $model \n]
  close $handle
}

# signals of the failed assertions, from the pairs' netlist
proc failed_pairs {work log} {
  set handle [open $log]
  set names [regexp -all -inline -line {Assert failed in pairs: (\S+)$} [read $handle]]
  close $handle
  if {[llength $names] == 0} {
    return {}
  }
  set handle [open $work/pairs.json]
  set module [dict get [json::json2dict [read $handle]] modules pairs]
  close $handle
  set cells [dict get $module cells]
  set compared {}
  dict for {cell body} $cells {
    if {[dict get $body type] eq "\$eqx"} {
      set connections [dict get $body connections]
      dict set compared [dict get $connections Y] [list [dict get $connections A] [dict get $connections B]]
    }
  }
  set nets [dict get $module netnames]
  set signals {}
  foreach {line name} $names {
    set pair [dict get $compared [dict get $cells $name connections A]]
    dict for {net body} $nets {
      if {[string match *_gold $net] && [dict get $body bits] eq [lindex $pair 0]} {
        set signal [string range $net 0 end-5]
        if {[dict exists $nets ${signal}_gate] && [dict get $nets ${signal}_gate bits] eq [lindex $pair 1]} {
          lappend signals $signal
        }
      }
    }
  }
  return [lsort -unique $signals]
}

set search 16
set excluded $work/excluded.txt
close [open $excluded w]
set verdict undecided
while {[clock seconds] - $start < $limit} {
  pairs_model $work $excluded
  set failed {}
  foreach {check options} [list start "-t $depth" induction "-i -t $depth"] {
    set seconds [expr {$limit - ([clock seconds] - $start)}]
    set log $work/$check.log
    catch {exec timeout $seconds yosys-smtbmc -s yices {*}$options $work/pairs_uf.smt2 > $log 2>@1}
    set handle [open $log]
    set text [read $handle]
    close $handle
    if {[regexp {Status: PASSED} $text]} {
      continue
    }
    set failed [failed_pairs $work $log]
    break
  }
  if {![regexp {Status: (PASSED|FAILED)} $text]} {
    break
  }
  if {[llength $failed] == 0} {
    if {[regexp {Status: PASSED} $text]} {
      set verdict proved
    }
    break
  }
  set handle [open $excluded a]
  foreach signal $failed {
    puts $handle "\\$signal"
  }
  close $handle
}

# every output must still be a pair
exec_yosys $work [list "read_rtlil rtl.il" "tee -q -o $work/outputs.txt select -list o:*"] $work/outputs.log
set handle [open $work/outputs.txt]
set outputs [lmap line [split [string trim [read $handle]] \n] {lindex [split $line /] end}]
close $handle
set handle [open $excluded]
set left [lsearch -all -inline -not -exact [split [read $handle] \n] {}]
close $handle
set lost {}
foreach output $outputs {
  if {"\\$output" in $left} {
    lappend lost $output
  }
}

# an output that left the pairs is searched for a difference from zeros
if {[llength $lost] > 0} {
  set verdict undecided
  set script [list "read_rtlil rtl.il" "read_rtlil mutant.il" "miter -equiv -flatten rtl mutant miter" "hierarchy -top miter" \
    async2sync "sat -set-init-zero -seq $search -prove trigger 0 -show-ports"]
  cd $work
  set seconds [expr {max(60, $limit - ([clock seconds] - $start))}]
  catch {exec timeout $seconds yosys -q -l $work/search.log -p [join $script {; }] >& /dev/null}
  if {[file exists $work/search.log]} {
    set handle [open $work/search.log]
    if {[regexp {SAT proof finished - model found} [read $handle]]} {
      set verdict differs
    }
    close $handle
  }
}

set seconds [expr {[clock seconds] - $start}]
switch $verdict {
  proved { set result "$name: proved, [llength $left] of the shared signals left out, $seconds s" }
  differs { set result "$name: differs at the ports within $search cycles from zeros, $seconds s" }
  default { set result "$name: undecided after $seconds s" }
}

set handle [open $work/result.txt w]
puts $handle $result
close $handle
puts $result
if {$verdict ne "proved"} {
  exit 1
}
