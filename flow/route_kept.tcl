# =============================================================================
# route_kept.tcl
# Kept scan-out buffers held again after a repair
# =============================================================================

set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *u_scan_out* [$inst getName]]} {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      utl::error FLW 960 "scan-out buffer [$inst getName] became [[$inst getMaster] getName]"
    }
    $inst setDoNotTouch 1
    incr kept
  }
}
if {$kept != 16} {
  utl::error FLW 961 "$kept scan-out buffers found, 16 expected"
}
puts "route_kept: $kept scan-out buffers held"
