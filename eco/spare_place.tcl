# =============================================================================
# spare_place.tcl
# Release 1.2 spare cells placed on release 1.1
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set ::eco_dir  [file dirname [file normalize [info script]]]
set ::flow_dir [file normalize $::eco_dir/../flow]
set results $::env(RESULTS_DIR)
set block   [ord::get_db_block]
source $::eco_dir/eco_common.tcl

# Every release cell is locked while the edits run, and the spares go on
# the free sites that the plan chose, so nothing is legalised
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {LOCKED FIRM}} {
    lappend locked [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
set before [net_pins $block]
source $::env(SPARE_EDITS)
connect_supplies $block
foreach {name status} $locked {
  set inst [$block findInst $name]
  if {$inst != "NULL"} {
    $inst setPlacementStatus $status
  }
}
check_placement -verbose

# Nets whose pins changed lose their wires and are routed again
set changed [lsort [dict keys [changed_nets $block $before]]]
set file [open $results/5_5_spares_changed.txt w]
foreach name $changed {
  set net [$block findNet $name]
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $file $name
}
close $file
puts "spares: [llength $changed] nets with changed pins"

orfs_write_db $results/5_5_spares_placed.odb
write_def $results/5_5_spares_placed.def
puts "spares: place done"
