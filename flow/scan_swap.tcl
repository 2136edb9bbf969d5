# scan flop swap
# Every flop of the netlist has an asynchronous reset, and the kit has a scan
# twin for each. A new instance replaces the old one under the same name, since
# the twins differ in pins. SCE goes to scan_en, and SCD holds the flop's own
# output until the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net in $level"
}

set flops {}
foreach inst [$block getInsts] {
  if {[dict exists $scan_twins [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

set plain_left 0
foreach inst $flops {
  set name [$inst getName]
  set twin [$db findMaster [dict get $scan_twins [[$inst getMaster] getName]]]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  if {![dict exists $connections Q]} {
    set net [odb::dbNet_create $block ${name}_scan_q]
    [$scan_flop findITerm Q] connect $net
    dict set connections Q $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  [$scan_flop findITerm SCD] connect [dict get $connections Q]
}

foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_df} [[$inst getMaster] getName]]} {
    incr plain_left
  }
}
puts "scan swap: [llength $flops] flops replaced, $plain_left plain flops left"
if {$plain_left > 0} {
  error "flops without a scan twin remain"
}
