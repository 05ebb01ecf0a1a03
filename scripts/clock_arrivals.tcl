# =============================================================================
# clock_arrivals.tcl
# Clock arrivals at register and SRAM pins, one corner
# =============================================================================

# One mode and corner a session, with inputs from the environment as
# check_clocks.py sets them

source [file join [file dirname [file normalize [info script]]] .. flow clock_report.tcl]

# -----------------------------------------------------------------------------
# Design, libraries and parasitics
# -----------------------------------------------------------------------------

read_db $::env(CLOCK_DATABASE)
foreach lib $::env(CLOCK_LIBERTY) {
  read_liberty $lib
}

if {[info exists ::env(CLOCK_EDIT)] && $::env(CLOCK_EDIT) != ""} {
  source $::env(CLOCK_EDIT)
}

set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
read_spef $::env(CLOCK_SPEF)

# -----------------------------------------------------------------------------
# Sinks
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set out   [open $::env(CLOCK_OUTPUT) w]

proc clock_names {pin} {
  set names {}
  foreach clock [get_property $pin clocks] {
    lappend names [get_full_name $clock]
  }
  return $names
}

# One line a clock at a sink, with the rising arrival at the pin, late and
# early, in ns. A flip-flop that an inverted clock drives takes that rise
# from the source's falling edge, so its edge is given as fall.
proc write_sink {out kind edge pin} {
  set iterm [sta::sta_to_db_pin $pin]
  set head  [clock_branch_head $iterm]
  set name  [get_full_name $pin]
  set names [clock_names $pin]
  if {[llength $names] == 0} {
    puts $out [join [list sink $kind $edge - - - $head $name] \t]
    return
  }
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  foreach clock $names {
    puts $out [join [list sink $kind $edge $clock $late $early $head $name] \t]
  }
}

# Flip-flops: edge-triggered registers other than clock gates and SRAMs
set falling {}
foreach pin [all_registers -edge_triggered -clock_pins -fall_clock [all_clocks]] {
  dict set falling [get_full_name $pin] 1
}
set flops 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
  if {[$master isBlock] || [string match *lgcp* [$master getName]]} {
    continue
  }
  write_sink $out flop [expr {[dict exists $falling [get_full_name $pin]] ? "fall" : "rise"}] $pin
  incr flops
}

# SRAM clock pins: each macro's connected clock pins on one line, then a
# sink line for each, so that the check can tell a missing row from a pin
# without a clock
set macro_pins 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [[$iterm getMTerm] getName]
    if {[string match *CLK $mterm] && [$iterm getNet] != "NULL"} {
      lappend pins [get_pins "[$inst getName]/$mterm"]
    }
  }
  set names {}
  foreach pin $pins {
    lappend names [get_full_name $pin]
  }
  puts $out [join [list macro [[$inst getMaster] getName] [join $names " "]] \t]
  foreach pin $pins {
    write_sink $out macro rise $pin
    incr macro_pins
  }
}

# -----------------------------------------------------------------------------
# Clock edges and pad outputs
# -----------------------------------------------------------------------------

# A generated clock's waveform is known only once arrivals are computed
foreach clock [all_clocks] {
  lassign [$clock waveform] rise fall
  puts $out [join [list clock [get_full_name $clock] [expr {$rise * 1e9}] [expr {$fall * 1e9}]] \t]
}

# Arrival at the core side of each clock pad, where a clock runs in this mode
foreach port {core_clk board_clk spi_sck} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isPad]} {
      continue
    }
    set pin [get_pins "[$inst getName]/p2c"]
    if {[llength [clock_names $pin]] > 0} {
      puts $out [join [list pad $port [get_property $pin arrival_max_rise] [get_full_name $pin]] \t]
    }
  }
}

puts $out [join [list end $flops $macro_pins] \t]
close $out
