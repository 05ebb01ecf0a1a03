# =============================================================================
# timing_report.tcl
# Functional timing and clock arrivals of one stage
# =============================================================================

# One corner a session, as sign-off times it. Parasitics by stage: placement
# estimate before routing, global route guides after it, extraction once
# routed (the flow's single set of rules, so not the sign-off corners).

set corner  $::env(REPORT_CORNER)
set stage   $::env(REPORT_STAGE)
set results $::env(RESULTS_DIR)
set mode    $::env(REPORT_MODE)
set out     $::env(REPORTS_DIR)/timing_${stage}_${mode}_$corner

read_db $results/$stage.odb
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}

set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

if {[string match 5_1_grt* $stage]} {
  set parasitics "global route"
  read_guides $results/route.guide
  estimate_parasitics -global_routing
} elseif {[string match 5_* $stage] || [string match 6_* $stage]} {
  set parasitics "extracted"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
} else {
  set parasitics "placement estimate"
  estimate_parasitics -placement
}

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

set summary [open $out.txt w]
puts $summary [format "%-28s %s" stage $stage]
puts $summary [format "%-28s %s" corner $corner]
puts $summary [format "%-28s %s" parasitics $parasitics]
puts $summary [format "%-28s %s" constraints [file tail $::env(REPORT_SDC)]]
puts $summary [format "%-28s %10.3f ns" "setup WNS" [sta::worst_slack -max]]
puts $summary [format "%-28s %10.3f ns" "setup TNS" [sta::total_negative_slack -max]]
puts $summary [format "%-28s %10.3f ns" "hold WNS" [sta::worst_slack -min]]
puts $summary [format "%-28s %10.3f ns" "hold TNS" [sta::total_negative_slack -min]]

set violators 0
foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
  incr violators
}
puts $summary [format "%-28s %10d" "hold endpoints below 0" $violators]

set violators 0
foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
  incr violators
}
puts $summary [format "%-28s %10d" "setup endpoints below 0" $violators]
close $summary

report_checks -path_delay max -group_path_count 3 -format end >> $out.txt
report_checks -path_delay min -group_path_count 3 -format end >> $out.txt
report_checks -path_delay max -fields {slew cap fanout} -digits 3 > ${out}_setup_path.txt
report_checks -path_delay min -fields {slew cap fanout} -digits 3 > ${out}_hold_path.txt

# -----------------------------------------------------------------------------
# Clock arrivals
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] clock_report.tcl]
clock_report ${out}_clocks.txt

set file [open $out.txt]
puts [read $file]
close $file
