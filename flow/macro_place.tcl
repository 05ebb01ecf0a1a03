# =============================================================================
# macro_place.tcl
# Face-to-face SRAM pairs placed along the data flow
# =============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set core    [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

set site       [[$db findMaster sg13g2_inv_1] getSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

# Least channel between macros or to the core edge, and keep-out around each
# macro for pin access
set channel_min 40.0
lassign $::env(MACRO_PLACE_HALO) keep_out_x keep_out_y

# -----------------------------------------------------------------------------
# Macros by query
# -----------------------------------------------------------------------------

# The wrappers' instance names give each macro's place in the data flow:
# u_lane_buffer[0..3] and u_output_buffer[0..1].
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {u_(lane|output)_buffer\W*(\d+)} $name -> kind index]
      || [regexp {\[(\d+)\]\W*u_(lane|output)_buffer} $name -> index kind]} {
    set macro($kind$index) $inst
    lappend macros $inst
  } else {
    utl::error FLW 920 "macro $name is neither a lane nor an output buffer"
  }
}
foreach key {lane0 lane1 lane2 lane3 output0 output1} {
  if {![info exists macro($key)]} {
    utl::error FLW 921 "no macro found for $key"
  }
}
if {[llength $macros] != 6} {
  utl::error FLW 922 "expected six macros, found [llength $macros]"
}

set master       [$macro(lane0) getMaster]
set macro_width  [ord::dbu_to_microns [$master getWidth]]
set macro_height [ord::dbu_to_microns [$master getHeight]]

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc cells_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

# -----------------------------------------------------------------------------
# Band between the two macros of a pair
# -----------------------------------------------------------------------------

# The band holds the port registers and tie cells of both macros. Its height
# is their area at half density over the macro width, and at least 110 um
# so that the roughly 700 pins of a pair can leave the macro edges.
set band_area 0.0
foreach key {lane0 lane1} {
  set neighbours {}
  foreach iterm [$macro($key) getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] != "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {![[[$other getInst] getMaster] isBlock]} {
        lappend neighbours [$other getInst]
      }
    }
  }
  set band_area [expr {$band_area + [cells_area [lsort -unique $neighbours]]}]
}
set band [expr {max(110.0, $band_area / 0.5 / $macro_width)}]
set band [expr {ceil($band / $row_height) * $row_height}]
set pair_height [expr {2 * $macro_height + $band}]

# -----------------------------------------------------------------------------
# Lane buffer pairs in the west column
# -----------------------------------------------------------------------------

# Lanes 0 and 1 at the top, lanes 2 and 3 at the bottom. Every macro stands
# a channel away from the core edge, so that pad wires run along the edge to
# the logic without crossing a macro. The upper macro of each pair is in R0
# with its pins down, the lower one in MX with its pins up.
set west_x [expr {ceil(($core_x0 + $channel_min) / $site_width) * $site_width}]

set upper_y [expr {$core_y1 - $channel_min - $macro_height}]
set position(lane0) [list $west_x $upper_y R0]
set position(lane1) [list $west_x [expr {$upper_y - $band - $macro_height}] MX]

set lower_y [expr {$core_y0 + $channel_min}]
set position(lane3) [list $west_x $lower_y MX]
set position(lane2) [list $west_x [expr {$lower_y + $macro_height + $band}] R0]

# -----------------------------------------------------------------------------
# Output buffer pair by the host pads
# -----------------------------------------------------------------------------

# A strip between the pair and the east edge holds the host port registers at
# the pads: their area at half density over the pair height, at least one
# channel wide.
set host_cells {}
foreach inst [$block getInsts] {
  if {[string match *u_host_port* [$inst getName]]} {
    lappend host_cells $inst
  }
}
set strip [expr {max($channel_min, [cells_area $host_cells] / 0.5 / $pair_height)}]
set east_x [expr {floor(($core_x1 - $strip - $macro_width) / $site_width) * $site_width}]

# Centre the pair on the host pads
set pad_low  $core_y1
set pad_high $core_y0
foreach bterm [$block getBTerms] {
  if {![string match host_* [$bterm getName]]} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      set box [[$iterm getInst] getBBox]
      set pad_low  [expr {min($pad_low, [ord::dbu_to_microns [$box yMin]])}]
      set pad_high [expr {max($pad_high, [ord::dbu_to_microns [$box yMax]])}]
    }
  }
}
set pair_y [expr {($pad_low + $pad_high - $pair_height) / 2.0}]

# Where the pair reaches into the west column, it must keep a channel from
# the lane buffer pairs above and below.
set lowest  [expr {$core_y0 + $channel_min}]
set highest [expr {$core_y1 - $channel_min - $pair_height}]
if {$east_x < $west_x + $macro_width + $channel_min} {
  set lowest  [expr {$lower_y + $pair_height + $channel_min}]
  set highest [expr {$upper_y - $band - $macro_height - $channel_min - $pair_height}]
}
if {$lowest > $highest} {
  utl::error FLW 923 "the output buffer pair does not fit beside the lane buffer column"
}
set pair_y [snap [expr {min(max($pair_y, $lowest), $highest)}] $row_height]
if {$pair_y < $lowest} {
  set pair_y [expr {$pair_y + $row_height}]
}
if {$pair_y > $highest} {
  set pair_y [expr {$pair_y - $row_height}]
}
set position(output1) [list $east_x $pair_y MX]
set position(output0) [list $east_x [expr {$pair_y + $macro_height + $band}] R0]

# -----------------------------------------------------------------------------
# Placement and keep-outs
# -----------------------------------------------------------------------------

foreach key {lane0 lane1 lane2 lane3 output0 output1} {
  lassign $position($key) x y orientation
  place_macro -macro_name [$macro($key) getName] -location [list $x $y] \
    -orientation $orientation -exact
  $macro($key) setPlacementStatus FIRM
}

# Hard placement blockages over each macro and its keep-out
set grow_x [ord::microns_to_dbu $keep_out_x]
set grow_y [ord::microns_to_dbu $keep_out_y]
foreach key {lane0 lane1 lane2 lane3 output0 output1} {
  set box [$macro($key) getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$core xMin], [$box xMin] - $grow_x)}] \
    [expr {max([$core yMin], [$box yMin] - $grow_y)}] \
    [expr {min([$core xMax], [$box xMax] + $grow_x)}] \
    [expr {min([$core yMax], [$box yMax] + $grow_y)}]
}

puts [format "band %.2f um, host strip %.2f um" $band $strip]
