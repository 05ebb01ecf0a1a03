# =============================================================================
# place_check.tcl
# Global placement gate and slow-corner timing
# =============================================================================

set block    [ord::get_db_block]
set tech     [[ord::get_db] getTech]
set failures {}
set report   [open $::env(REPORTS_DIR)/3_place_check.txt w]

# -----------------------------------------------------------------------------
# Constraints that match nothing
# -----------------------------------------------------------------------------

# Each stage reads the SDC again and logs every object that a query missed.
# The logs of the stages up to this one are read, this one's from its
# unfinished log, as its finished one is still the last run's.
set logs [glob -nocomplain $::env(LOG_DIR)/1_*.log $::env(LOG_DIR)/2_*.log \
  $::env(LOG_DIR)/3_1_*.log $::env(LOG_DIR)/3_2_*.log $::env(LOG_DIR)/3_3_*.tmp.log]
if {[llength $logs] == 0} {
  lappend failures "no stage logs in $::env(LOG_DIR)"
}
set unmatched 0
foreach log [lsort $logs] {
  set file [open $log]
  foreach line [split [read $file] \n] {
    if {[regexp {\[WARNING STA-\d+\] .* not found} $line]} {
      puts $report "[file tail $log]: $line"
      incr unmatched
    }
  }
  close $file
}
if {$unmatched > 0} {
  lappend failures "$unmatched constraint queries match nothing"
}

# -----------------------------------------------------------------------------
# Unconstrained endpoints
# -----------------------------------------------------------------------------

# Scan data pins stay open until the chains are stitched. As many SCD
# endpoints as there are open SCD pins are left out, and no other.
set open_scan 0
foreach inst [$block getInsts] {
  set scan_data [$inst findITerm SCD]
  if {$scan_data != "NULL" && [$scan_data getNet] == "NULL"} {
    incr open_scan
  }
}

set listing $::env(REPORTS_DIR)/3_unconstrained.txt
check_setup -verbose -unconstrained_endpoints > $listing
set scan_endpoints 0
set other_endpoints {}
set file [open $listing]
foreach line [split [read $file] \n] {
  if {![regexp {^\s+(\S+)$} $line -> pin]} {
    continue
  }
  if {[string match */SCD $pin]} {
    incr scan_endpoints
  } else {
    lappend other_endpoints $pin
  }
}
close $file
set unconstrained [expr {[llength $other_endpoints] + max(0, $scan_endpoints - $open_scan)}]
if {$unconstrained > 0} {
  lappend failures "$unconstrained unconstrained endpoints, first [lrange $other_endpoints 0 4]"
}
puts $report [format "%-34s %8d" "open scan data pins" $open_scan]
puts $report [format "%-34s %8d" "unconstrained endpoints" $unconstrained]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

set grid   [$tech getManufacturingGrid]
set core   [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box  [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend failures "macro $name is not placed"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    lappend failures "macro $name is in [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name leaves the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
puts $report [format "%-34s %8d" "macros" [llength $macros]]

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

# Buffers from timing-driven placement come without supply connections
global_connect

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] != $type} {
      if {$open_supplies < 5} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr open_supplies
    }
  }
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net == "NULL" || [llength [$net getBTerms]] == 0} {
    lappend failures "supply $name has no pad terminal"
  }
}
puts $report [format "%-34s %8d" "open supply pins" $open_supplies]

# -----------------------------------------------------------------------------
# Timing at the slow corner
# -----------------------------------------------------------------------------

set wns [sta::worst_slack -max -scene slow]
set tns [sta::total_negative_slack -max -scene slow]
puts $report [format "%-34s %8.3f ns" "setup WNS, slow corner" $wns]
puts $report [format "%-34s %8.3f ns" "setup TNS, slow corner" $tns]
flush $report
report_checks -path_delay max -scenes slow -format end -group_path_count 5 \
  >> $::env(REPORTS_DIR)/3_place_check.txt

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

foreach failure $failures {
  puts $report "FAIL $failure"
}
close $report

set file [open $::env(REPORTS_DIR)/3_place_check.txt]
puts [read $file]
close $file

if {[llength $failures] > 0} {
  utl::error FLW 930 "placement check failed: [join $failures {; }]"
}
