# =============================================================================
# pdn.tcl
# Core ring, mesh and SRAM grids of the core supply
# =============================================================================

# First power estimate, full-load traffic at 118 MHz, typical corner:
#   5,000 flip-flops at about 45 fJ a cycle (clock pin, internal, data)   27 mW
#   clock tree buffers and wires                                            5 mW
#   25,000 logic cells at 15 % activity                                     7 mW
#   SRAM accesses, about 50 M a second at 36 to 42 pJ                      2 mW
# About 45 mW with margin, so 47 mA at 1.25 times that power. Shift with
# random fill clocks each flip-flop at 25 MHz and stays near 13 mW. The
# limit is 1.6 % of 1.2 V (19 mV) a rail at the workload's own power, fed
# from five pads.
#
# At 15 mA/mm2 over the 1.6 by 1.9 mm core, a TopMetal1/TopMetal2 mesh of
# 5 um stripes every 100 um (0.42 ohm a square) drops about 2 mV across the
# core, the rings about 3 mV between pads, and the Metal1 rails tapped every
# 100 um under 0.1 mV even at five times the mean current density. That
# leaves most of the budget to the pad bus and to a denser workload: with
# every SRAM enabled on 15 % of the cycles (48 mW more) the sum stays near
# 9 mV.
#
# Over the standard cells, Metal5 stripes lie midway between a VSS and a
# VDD rail and join TopMetal1 at every crossing. pdngen leaves out every
# Metal1 stack that meets a Metal5 stripe, of either net: a stripe laid over
# its own net's rail kept 2 of that rail's 8 stacks and got no TopMetal1
# vias, and stripes run out to the ring left rails open (PDN-0178). Between
# the rails, 1.9 um from each, a 2 um stripe is clear of both rails' stacks.
# At 0.103 ohm a square it adds 0.05 ohm/um of horizontal path between the
# TopMetal1 stripes, beside 0.003 ohm/um for a TopMetal2 stripe, and takes
# 12 of the 144 Metal5 tracks in each 60.48 um.

# -----------------------------------------------------------------------------
# Global connections
# -----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
add_global_connection -net VDD -pin_pattern {^vdd$}       -power
add_global_connection -net VSS -pin_pattern {^vss$}       -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$}   -power
add_global_connection -net IOVSS -pin_pattern {^iovss$}   -ground

# global_connect passes over do-not-touch cells, which leaves the supplies
# of the kept scan-out buffers open, so they are released around it.
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend kept $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core ring and mesh
# -----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE

# The ring fills the 40 um between core and pads: 4 um offset, two 12 um
# rings 5 um apart, 7 um clear of the pads, joined to every pad's vdd and
# vss bus. TopMetal2 lines wider than 5 um that run side by side for more
# than 50 um must stand 5 um apart (the kit's rule TM2.bR), which the north
# and south sides of the two rings do over the full core width.
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 12.0 \
  -spacings 5.0 -core_offsets 4.0 -connect_to_pads

add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins \
  -extend_to_core_ring

# Each net's stripe every 16 rows, the VSS stripe 8.5 rows and the VDD
# stripe 15.5 rows above the core's edge, where the rows' VSS rails stand
# at whole pairs of rows and the VDD rails half a pair up
add_pdn_stripe -grid core -layer Metal5 -width 2.0 -pitch 60.48 -offset 32.13 \
  -spacing 24.46

add_pdn_stripe -grid core -layer TopMetal1 -width 5.0 -pitch 100.0 \
  -offset 20.0 -spacing 5.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -pitch 100.0 \
  -offset 20.0 -spacing 5.0 -extend_to_core_ring

# A full-width stack under each 5 um stripe would take ten Metal2 to Metal4
# tracks at every rail. Four columns of cuts carry a rail's few tens of uA
# with well under 1 mV and leave the rest of the tracks free.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# -----------------------------------------------------------------------------
# SRAM grids
# -----------------------------------------------------------------------------

# The SRAM supplies (VDD!, VDDARRAY!, VSS!) are upright Metal4 bars over the
# full macro height. Metal5 stripes cross them every 20 um and reach up to
# the TopMetal1 mesh above the macro.
# The halo keeps the core grid's stacks off the macro grid. At 4 um it also
# took every stack from the rail nearest each SRAM, whose upper enclosures
# reach into the halo, and those rails drew their current along Metal1 to
# the SRAM's corners (17.3 mV of VSS drop beside lane buffers 1 and 2, run 13).
define_pdn_grid -macro -name sram -cells RM_IHPSG13_2P_512x32_c2_bm_bist \
  -voltage_domains CORE -halo 2.0

add_pdn_stripe -grid sram -layer Metal5 -width 2.5 -pitch 20.0 -offset 5.0 \
  -spacing 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
