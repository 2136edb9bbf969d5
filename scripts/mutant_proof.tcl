set name $::env(PROOF_NAME)
set patch [file normalize $::env(PROOF_PATCH)]
set top $::env(PROOF_TOP)
set frames $::env(PROOF_FRAMES)
set work [file normalize $::env(PROOF_DIR)]
set files $::env(PROOF_FILES)
set libraries $::env(PROOF_LIBS)
set rules [file normalize tests/cases/azi_part_port_rules.sv]
set harness [file normalize tests/cases/azi_part_reset_case.sv]
set last [expr {$frames - 1}]
set limit $::env(PROOF_LIMIT_S)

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

# one miter for each case of the last reset in the window, -1 for none
set verdicts {}
set start [clock seconds]
for {set case -1} {$case <= $last} {incr case} {
  foreach side {rtl mutant} {
    set script {}
    foreach library $libraries {
      lappend script "read_liberty -lib $library"
    }
    lappend script "read_slang --ignore-assertions --top $top $files $rules" "hierarchy -top $top" proc flatten \
      "rename $top azi_part_under_proof" "read_slang --top azi_part_reset_case -G LAST_RESET=$case [lindex $files 0] $harness" \
      "hierarchy -top azi_part_reset_case" proc flatten opt_clean

    # macros become ports, so that both sides share their read data and compare their pins
    lappend script "expose -evert t:RM_IHPSG13_*" "rename azi_part_reset_case $side" "write_rtlil $work/$side.il"
    exec_yosys $work/$side $script $work/$side.log
  }

  # registers without an initial value start free
  set script [list "read_rtlil rtl.il" "read_rtlil mutant.il" "miter -equiv -flatten rtl mutant miter" "hierarchy -top miter" \
    flatten async2sync dffunmap opt_clean wreduce opt_clean techmap aigmap opt_clean "write_aiger -zinit case$case.aig"]
  exec_yosys $work $script $work/miter.log

  set log $work/case$case.log
  catch {exec timeout $limit yosys-abc -c "read_aiger $work/case$case.aig; frames -F $frames -i; strash; cone -O $last; strash; print_stats; iprove" > $log 2>@1}
  set handle [open $log]
  set text [read $handle]
  close $handle
  if {[regexp {\mUNSATISFIABLE\M} $text]} {
    set verdict proved
  } elseif {[regexp {\mSATISFIABLE\M} $text]} {
    set verdict differs
  } else {
    set verdict undecided
  }
  lappend verdicts $verdict
  puts "$name: last reset in cycle $case of 0 to $last: $verdict"
}

set seconds [expr {[clock seconds] - $start}]
set handle [open $work/result.txt w]
if {[lsearch -exact $verdicts undecided] >= 0} {
  set result "$name: undecided after $seconds s"
} elseif {[lsearch -exact $verdicts differs] >= 0} {
  set result "$name: differs at the ports in [llength [lsearch -all -exact $verdicts differs]] of [llength $verdicts] cases, $seconds s"
} else {
  set result "$name: proved in all [llength $verdicts] cases, $seconds s"
}
puts $handle $result
close $handle
puts $result
if {![string match "*proved in all*" $result]} {
  exit 1
}
