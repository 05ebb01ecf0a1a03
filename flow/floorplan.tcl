# =============================================================================
# floorplan.tcl
# Die and core from pad count and cell area
# =============================================================================

source [file join [file dirname [info script]] pad_order.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]

# -----------------------------------------------------------------------------
# Pad ring depth
# -----------------------------------------------------------------------------

set pad_master    [$db findMaster sg13g2_IOPadIn]
set corner_master [$db findMaster sg13g2_Corner]
set bond_master   [$db findMaster $::env(IO_BONDPAD_NAME)]
set filler_master [$db findMaster sg13g2_Filler200]

set pad_width   [ord::dbu_to_microns [$pad_master getWidth]]
set pad_depth   [ord::dbu_to_microns [$pad_master getHeight]]
set corner_size [ord::dbu_to_microns [$corner_master getHeight]]
set bond_size   [ord::dbu_to_microns [$bond_master getHeight]]
set filler_gap  [ord::dbu_to_microns [$filler_master getWidth]]

# Bond pads and seal ring lie outside the pad row
set io_offset [expr {$bond_size + $::env(IO_SEALRING_OFFSET)}]

# Space between the pads' inner edge and the core for the core supply ring
set ring_space 40.0

set core_margin [expr {$io_offset + $pad_depth + $ring_space}]

# -----------------------------------------------------------------------------
# Die height from the east side
# -----------------------------------------------------------------------------

# Every pad is kept one filler apart from its neighbours and the corners,
# because the VDD and IOVDD pads break contact and TopVia2 spacing where they
# abut another pad.
set east_pads [llength [concat {*}$pad_order(east)]]
set east_row  [expr {$east_pads * $pad_width + ($east_pads + 1) * $filler_gap}]
set die_height [expr {ceil(2 * ($io_offset + $corner_size) + $east_row)}]

# -----------------------------------------------------------------------------
# Kept buffers
# -----------------------------------------------------------------------------

# The chain stitching reconnects the scan-out buffers (keep_buffer in the
# RTL), so the flow's removal of synthesis buffers must leave them.
foreach inst [$block getInsts] {
  if {[string match *u_scan_out* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# -----------------------------------------------------------------------------
# Area of cells and macros
# -----------------------------------------------------------------------------

# Flip-flops are counted at the area of their scan twin, buffers from ABC are
# left out because the flow removes them, and each tie cell is counted once
# for every pin that it drives, as the flow gives each load its own copy.
proc master_area {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

set scan_area [master_area [$db findMaster sg13g2_sdfrbpq_1]]

set cell_area  0.0
set macro_area 0.0
set flops      0
set ties       0
set buffers    0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set area   [master_area $master]
  if {[$master isPad] || [$master getType] == "COVER"} {
    continue
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match sg13g2_dfrbp* $name]} {
    incr flops
    set cell_area [expr {$cell_area + $scan_area}]
  } elseif {[string match sg13g2_tie* $name]} {
    set loads 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
        incr loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
      }
    }
    incr ties [expr {max($loads, 1)}]
    set cell_area [expr {$cell_area + max($loads, 1) * $area}]
  } elseif {[string match sg13g2_buf_* $name] && ![$inst isDoNotTouch]} {
    incr buffers
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# -----------------------------------------------------------------------------
# Core and die
# -----------------------------------------------------------------------------

set site       [[$db findMaster sg13g2_inv_1] getSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

set utilization [expr {$::env(STARTING_UTILIZATION) / 100.0}]
set core_area   [expr {($cell_area + $macro_area) / $utilization}]

# The core starts on the site grid, which is also the track grid of Metal1
# to Metal5 (0.48 um across, nine 0.42 um tracks to a row).
set core_x0 [expr {ceil($core_margin / $site_width) * $site_width}]
set core_y0 [expr {ceil($core_margin / $row_height) * $row_height}]
set rows    [expr {int(floor(($die_height - $core_y0 - $core_margin) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set sites   [expr {int(ceil($core_area / $core_height / $site_width))}]

# The outline is frozen at release 1.0's, whose cells gave 2,555 sites of
# core width at the starting utilization, because the die area is a locked
# goal. Later cells fill the same core a little further.
set frozen_sites 2555
if {abs($sites - $frozen_sites) > 25} {
  utl::error FLW 901 "the cells need $sites sites of core width, far from the frozen $frozen_sites"
}
set sites $frozen_sites
set core_width  [expr {$sites * $site_width}]

set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_width [expr {ceil($core_x1 + $core_margin)}]

# The north and south rows must hold their pads too
foreach side {north south} {
  set count [llength [concat {*}$pad_order($side)]]
  set row   [expr {$count * $pad_width + ($count + 1) * $filler_gap}]
  if {$die_width < 2 * ($io_offset + $corner_size) + $row} {
    utl::error FLW 900 "the $side side needs a wider die than the core gives"
  }
}

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_x0 $core_y0 $core_x1 $core_y1]

# -----------------------------------------------------------------------------
# Derivation report
# -----------------------------------------------------------------------------

set lines [list \
  [format "%-28s %10d" "east pads" $east_pads] \
  [format "%-28s %10.1f um" "east pad row" $east_row] \
  [format "%-28s %10.1f um" "die edge to core" $core_margin] \
  [format "%-28s %10d" "flip-flops (scan area)" $flops] \
  [format "%-28s %10d" "tie cells after fan-out" $ties] \
  [format "%-28s %10d" "ABC buffers left out" $buffers] \
  [format "%-28s %10.0f um2" "cell area" $cell_area] \
  [format "%-28s %10.0f um2" "macro area" $macro_area] \
  [format "%-28s %10.1f %%" "starting utilization" $::env(STARTING_UTILIZATION)] \
  [format "%-28s %10.2f %%" "in the frozen core" \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]] \
  [format "%-28s %10.0f um2" "core area" [expr {$core_width * $core_height}]] \
  [format "%-28s %10.2f x %.2f um" "core" $core_width $core_height] \
  [format "%-28s %10.0f x %.0f um" "die" $die_width $die_height]]

set report [open $::env(REPORTS_DIR)/2_floorplan_derivation.txt w]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report
