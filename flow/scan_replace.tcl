# =============================================================================
# scan_replace.tcl
# Swap flip-flops for their scan twins
# =============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# The two flip-flops of the shift phase counter, which enable the group
# clock gates, stay plain. Every other flip-flop goes into the chains.
set keep_plain {*u_clock_control*phase*}

set twin(sg13g2_dfrbpq_1) sg13g2_sdfrbpq_1
set twin(sg13g2_dfrbpq_2) sg13g2_sdfrbpq_2

# -----------------------------------------------------------------------------
# Scan enable, gated by test_mode
# -----------------------------------------------------------------------------

proc pad_core_net {block port} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set pad [$iterm getInst]
    if {[[$pad getMaster] isPad]} {
      return [[$pad findITerm p2c] getNet]
    }
  }
  utl::error FLW 910 "no core net behind the $port pad"
}

# scan_enable must have no effect while test_mode is 0 (interface
# specification, section 8.1), and its pad has no pull. The scan enable of
# every scan flip-flop therefore comes from one AND gate of both pads.
set scan_enable_gate [odb::dbInst_create $block [$db findMaster sg13g2_and2_1] u_scan_enable_gate]
set scan_enable_net  [odb::dbNet_create $block scan_enable_shift]
[$scan_enable_gate findITerm A] connect [pad_core_net $block test_mode]
[$scan_enable_gate findITerm B] connect [pad_core_net $block scan_enable]
[$scan_enable_gate findITerm X] connect $scan_enable_net

# -----------------------------------------------------------------------------
# Swap
# -----------------------------------------------------------------------------

# The scan twin has two more pins, which dbInst swapMaster refuses, so each
# flip-flop is rebuilt under its own name with its nets. SCE goes to the
# gated scan enable, and SCD stays open for the chain stitching.
set swapped 0
set plain   {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_*df* $master] || [string match sg13g2_sdf* $master]} {
    continue
  }
  set name [$inst getName]
  if {[string match $keep_plain $name]} {
    lappend plain $name
    continue
  }
  if {![info exists twin($master)]} {
    utl::error FLW 911 "$name is a $master, which has no scan twin here"
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] != "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block [$db findMaster $twin($master)] $name]
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_enable_net
  incr swapped
}

if {[llength $plain] != 2} {
  utl::error FLW 912 "expected the two phase counter flip-flops to stay plain, found [llength $plain]: $plain"
}

set report [open $::env(REPORTS_DIR)/2_scan_replace.txt w]
foreach line [list \
  [format "%-24s %8d" "scan flip-flops" $swapped] \
  [format "%-24s %8d" "plain flip-flops" [llength $plain]]] {
  puts $line
  puts $report $line
}
foreach name $plain {
  puts $report "plain $name"
}
close $report
