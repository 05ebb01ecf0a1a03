# =============================================================================
# timing_report.tcl
# Timing and clock arrivals of one stage and mode
# =============================================================================

# One corner a session, as sign-off times it. Parasitics by stage: placement
# estimate before routing, a fresh global route after it, extraction once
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
source $::env(LAYER_PARASITICS_FILE)

if {[string match 5_1_* $stage]} {
  # Guides read back give no parasitics (GRT-0008), so the global route is
  # run again with the stage's layer settings. It differs from the stage's
  # own route, which also saw repair in between.
  set parasitics "global route, run again"
  source $::env(FASTROUTE_TCL)
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  global_route
  estimate_parasitics -global_routing
} elseif {[string match 6_* $stage]} {
  set parasitics "extracted by the flow (6_final.spef)"
  read_spef $results/6_final.spef
} elseif {[string match 5_* $stage]} {
  # Extraction annotates nothing until its SPEF is read back
  set parasitics "extracted"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $out.spef
  read_spef $out.spef
} else {
  set parasitics "placement estimate"
  estimate_parasitics -placement
}

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

# Standard cell area, fill cells left out
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isPad] || [$master isBlock] || [$master isFiller] || [$master getType] == "COVER"} {
    continue
  }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

set summary [open $out.txt w]
puts $summary [format "%-28s %s" stage $stage]
puts $summary [format "%-28s %s" corner $corner]
puts $summary [format "%-28s %s" parasitics $parasitics]
puts $summary [format "%-28s %s" constraints [file tail $::env(REPORT_SDC)]]
puts $summary [format "%-28s %10.0f um2" "standard cell area" $cell_area]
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

# The SPI target's asynchronous reset from spi_cs_n, timed as recovery and
# removal against spi_sck, by name
report_checks -from [get_ports spi_cs_n] -to [get_pins -of_objects [get_cells u_core.u_spi_target.*] -filter "name == RESET_B"] \
  -path_delay max -format end >> $out.txt
report_checks -from [get_ports spi_cs_n] -to [get_pins -of_objects [get_cells u_core.u_spi_target.*] -filter "name == RESET_B"] \
  -path_delay min -format end >> $out.txt
report_checks -from [get_ports spi_cs_n] -to [get_pins -of_objects [get_cells u_core.u_spi_target.*] -filter "name == RESET_B"] \
  -path_delay max -digits 3 > ${out}_spi_recovery_path.txt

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
