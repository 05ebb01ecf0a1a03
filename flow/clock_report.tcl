# =============================================================================
# clock_report.tcl
# Clock arrival by branch, domain and macro pin
# =============================================================================

# Reads the loaded design with its clocks propagated, at one corner, and
# counts rising-edge registers only. The mode pins must be held by the
# mode's constraints, or arrivals through a multiplexer select count as
# clock arrivals. Each register and macro clock pin is assigned to the
# branch whose head drives it through buffers alone: a clock gate, a
# multiplexer or a pad.

proc clock_branch_head {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net == "NULL"} {
      return "open"
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver == "NULL"} {
      return "port"
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      return [string map {\\ {}} [$inst getName]]
    }
    set iterm NULL
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal]} {
        set iterm $candidate
      }
    }
    if {$iterm == "NULL"} {
      return "open"
    }
  }
}

proc clock_report {file} {
  set block [ord::get_db_block]
  set out   [open $file w]

  # Sinks: register clock pins and every macro clock pin
  set sinks {}
  foreach pin [all_registers -edge_triggered -clock_pins -rise_clock [all_clocks]] {
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {![$master isBlock] && ![string match *lgcp* [$master getName]]} {
      lappend sinks [get_full_name $pin] 0
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {[string match *_CLK $name] && [$iterm getNet] != "NULL"} {
        lappend sinks "[string map {\\ {}} [$inst getName]]/$name" 1
      }
    }
  }

  # Arrival of the rising clock edge at each sink
  array unset branch_arrivals
  array unset domain_arrivals
  set macro_lines {}
  foreach {name is_macro} $sinks {
    set pin   [get_pins $name]
    set iterm [sta::sta_to_db_pin $pin]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival == "" || $arrival == "INF" || abs($arrival) > 1e6} {
      continue
    }
    set head [clock_branch_head $iterm]
    foreach clock $clocks {
      set clock_name [get_full_name $clock]
      if {$is_macro} {
        lappend macro_lines [format "%-58s %-10s %8.3f" $name $clock_name $arrival]
        lappend branch_arrivals(macro|$clock_name|$head) $arrival
      } else {
        lappend branch_arrivals(flop|$clock_name|$head) $arrival
        lappend domain_arrivals($clock_name) $arrival
      }
    }
  }

  puts $out "Clock arrival at the sinks, rising edge, late, from the clock's pin (ns)"
  puts $out ""
  puts $out [format "%-6s %-10s %-62s %6s %8s %8s %8s %8s" kind clock "branch head" sinks min mean max skew]
  foreach key [lsort [array names branch_arrivals]] {
    lassign [split $key |] kind clock head
    set values [lsort -real $branch_arrivals($key)]
    set sum 0.0
    foreach value $values {
      set sum [expr {$sum + $value}]
    }
    set count [llength $values]
    puts $out [format "%-6s %-10s %-62s %6d %8.3f %8.3f %8.3f %8.3f" $kind $clock $head $count \
      [lindex $values 0] [expr {$sum / $count}] [lindex $values end] \
      [expr {[lindex $values end] - [lindex $values 0]}]]
  }

  puts $out ""
  puts $out "Flip-flops of each clock"
  puts $out ""
  puts $out [format "%-10s %6s %8s %8s %8s %8s" clock sinks min mean max skew]
  foreach clock [lsort [array names domain_arrivals]] {
    set values [lsort -real $domain_arrivals($clock)]
    set sum 0.0
    foreach value $values {
      set sum [expr {$sum + $value}]
    }
    set count [llength $values]
    puts $out [format "%-10s %6d %8.3f %8.3f %8.3f %8.3f" $clock $count \
      [lindex $values 0] [expr {$sum / $count}] [lindex $values end] \
      [expr {[lindex $values end] - [lindex $values 0]}]]
  }

  puts $out ""
  puts $out "Macro clock pins"
  puts $out ""
  foreach line [lsort $macro_lines] {
    puts $out $line
  }
  close $out
}
