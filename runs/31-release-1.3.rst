==========================================================
Runs 26 to 31: release 1.3, scan enable and clock sinks
==========================================================

Release 1.3 is a new layout of the whole chip from the RTL of release 1.1
(``LANE_STATUS``, ``ID`` 0xB011), with two faults of the earlier layouts
mended. Every scan flip-flop's scan enable came straight from the
``scan_enable`` pad, so in functional mode with the pin high every
flip-flop loaded its scan input, and the skew figures left out the SRAM
clock pins. Run 26 shows both faults on releases 1.0 and 1.1, rebuilt at
commit aa56368. Runs 27 to 31 are the new layout, 8 threads each, the last three by
``make signoff`` from a clean checkout.

Run 26: the faults on releases 1.0 and 1.1
==========================================

Releases 1.0 and 1.1 were rebuilt from a clean clone of commit aa56368
(``make eco-layout``, 6 threads), and the new checks of this release were
run on them.

The testbench run ``scan_enable_func`` (functional traffic and register
reads with ``scan_enable`` high, then toggling, while ``test_mode`` is 0)
passes on the RTL and on release 1.1's synthesised netlist, and fails on
its final netlist from every start::

    FAIL  gatesim      23 of 24 items passed, 766 s
          fail final/test=scan_enable_func,slots=8: fails from seed1, seed2,
          seed3, ones: BENCH FAIL 606948 spi: miso is 1 at edge 2 outside
          the read data

Equivalence with ``test_mode`` held at 0 and ``scan_enable`` free fails on
release 1.0's final netlist::

    FAIL  equiv        5 of 6 items passed, 19 s
          fail registers: 3254 of 3275 registers' next states differ from
          the synthesised netlist

The chain check, which now requires every scan enable to be the AND of the
two pads through ``u_scan_enable_gate``, fails on both layouts (3,269 and
3,281 scan enable pins on ``scan_enable`` alone), and passes its other 18
checks. The clock check with every sink counted fails on both:

===========  ======  ==================  ==================  ================
Release      Corner  Core skew           Board skew          SRAM pins
===========  ======  ==================  ==================  ================
1.0          slow    1.112 ns            0.816 ns            core -0.792 ns,
                                                             port B +0.660 ns
1.0          typ     0.790 ns            0.527 ns
1.1          slow    1.112 ns            0.817 ns            core -0.794 ns,
                                                             port B +0.659 ns
===========  ======  ==================  ==================  ================

The SRAM columns give the mean of the pins against that of the rising-edge
flip-flops of the same clock.

Run 27: first layout
====================

Run 27 is ``make gds`` of commit 4d54c1f, then the whole sign-off with
``--record`` and every own check. The scan enable gate stands ahead of the
delay chain that holds scan enable past the clock tree, and the balance
step gives the SRAM clock pins 0.2 ns of lead in place of 0.8 ns. Its
first attempts stopped in the balance step: the read clock gate was looked
up under its unescaped name (FLW-0957), and buffers removed by
``odb::dbInst_destroy`` left the parasitics estimate inconsistent for the
next ``insert_buffer`` (EST-0104) until it was estimated again. A first
board balance put its delay in front of the host multiplexer, which feeds
the read clock multiplexers too, so port B moved with the flip-flops and
stayed 0.8 ns after them. The read clock gates now stand beside their
multiplexers on the multiplexers' output, four tree buffers fewer, and the
host port and read data flip-flops are delayed in front of their own
sub-trees.

The balance step reported, at the slow corner on placement estimates:

======================  =========  =========  ========
Branch (func)           Before ns  After ns   Target
======================  =========  =========  ========
Core groups             2.24-2.39  3.33-3.38  3.348
Core SRAM clock pins    2.151      3.155      3.148
Lanes 0 and 1           2.106      2.603      2.646
Lanes 2 and 3           2.152      2.651      2.646
Host port               2.236      2.683      2.646
Read data               2.48-2.49  2.63-2.64  2.646
Port B clock pins       2.781      2.781      2.796
======================  =========  =========  ========

The host port's own delay also delays it in test mode, which raised the
core target from 2.90 to 3.35 ns. Hold repair at the tree stage added 822
buffers against release 1.0's 445, most of them at the SRAM inputs, which
lost 0.6 ns of lead. The clock check then passed in func, shift and
capture (core 0.550 ns, board 0.457 ns at the slow corner) and failed in
bist, where the read clock multiplexers take the group 0 clock from its
root and the read data flip-flops arrived 0.7 ns early (core skew 1.083 ns).

The sign-off ended SIGNOFF FAIL, with crossings, slack and goals failed::

    fail unlisted/func: u_core.g_lane[2].u_lane_fifo.read_binary[2] (core_clk)
         to ...g_read_pointer_sync[2].u_sync.stage1 (board_clk)
    fail setup/capture/slow_1p08V_125C: -1.8867 ns, scan_enable to
         u_core.u_spi_target.spi_miso$_DFF_NN0_/SCE
    fail die_area_um2: 5.196e+06 (at most 5.1907e+06)

Synthesis had merged lane 2's top read pointer bit with its Gray bit, as
it does for the write pointers, and the crossing list now names it. The
falling-edge ``spi_miso`` flip-flop captures 5 ns after ``scan_enable``
changes in capture, and its scan enable passed the six cells of the delay
chain, the gate and seven buffers. The floorplan had grown the core by
four sites for release 1.1's cells, past the locked die area. The reset
simulation still expected release 1.0's ``ID``. Everything else passed,
among it the new bench run on the final netlist (gatesim 24 of 24). The
strict antenna deck found two markers at ratio 206.9.

Run 28: second layout
=====================

Run 28 is ``make gds`` of commit 9762a6c in a clean clone, then the
sign-off with ``--record`` and the own checks. The gate takes
``scan_enable`` straight from its pad, a chain of its own (2 cells) stands
behind it in front of every scan enable pin but the falling-edge
flip-flop's, and the floorplan keeps release 1.0's outline of 1,947 by
2,666 um, where the cells of release 1.1 fill 53.08 % of the core. The
read data flip-flops in bist were brought 0.15 ns ahead of the target.

Its capture setup passed (0.586 ns worst, ``scan_enable`` to
``host_data[12]``), crossings and goals passed, and so did every sign-off
check that ran before it was stopped to free the machine for the next run
(lvs, equiv, grid, placement, macros, crossings, antenna, bench, power,
parasitics, electrical, slack, corners, coverage). Setup was 0.076 ns at
the slow corner in func (slot tracker) and hold 0.107 ns at the fast
corner. Two own checks failed::

    FAIL func slow core_clk skew 0.620 ns not under 0.6 ns on the rising
         edge, from rising flip-flop u_core.u_clock_control.phase[0] at
         3.225 to rising flip-flop u_core.g_lane[0].u_lane_checker.crc[20]
         at 3.845
    FAIL Ant.b_TopMetal2: 2 markers match no allow row, ratio 213.2

Routing spread the core groups further than the placement estimates of
the balance step: group 3 arrived at 3.488 to 3.845 ns against a target of
3.247 ns, the other groups at 3.242 to 3.552 ns, and the phase counter
flip-flops, which the delay had left 0.05 ns short of the target, were the
earliest core sinks. Bist read 0.667 ns, from read data flip-flops 0.15 ns
ahead of the target. The next layout narrows the leaf window from 0.15 to
0.08 ns, sets the phase counter flip-flops 0.06 ns past the target and the
bist read data at it. The antenna marker is a net that the flow's own
check passes, so post-route repair now gives a diode to every net within
10 % of the limit. The hold share check had counted the new chain with the
pad's, so its bad input with the pad chain renamed passed; the gate's
chain is now a kind of its own.

Runs 29 and 30: second repair round
===================================

Run 29 is ``make signoff`` from a clean checkout of commit b99aecb, with
an empty build folder and HOME. Its balance step brought every core group
to within 0.06 ns of the target and the phase counter flip-flops past it.
The first post-route repair round ended with setup met (0.074 ns in the
flow's view) and four SRAM pins over their slew limit, on the two BIST
address nets of lane buffers 2 and 3 that the antenna repair had given
diodes::

    u_core.g_lane[3].u_lane_buffer.u_macro/A_BIST_ADDR[2]  0.60  1.10  -0.50
    u_core.g_lane[3].u_lane_buffer.u_macro/B_BIST_ADDR[2]  0.60  1.10  -0.50
    u_core.g_lane[2].u_lane_buffer.u_macro/B_BIST_ADDR[2]  0.60  1.10  -0.50

The second round, which mends by edits alone, took the nets' driver from
buf_1 to buf_8, which left one pin 0.01 ns over and, with the neighbours
that legalisation moved, 14 ps of setup on the merge engine::

    u_core.u_merge_engine.out_data[6]$_DFF_P_/D  11.217  11.231  -0.014

Run 29 had also given a diode to every net within 10 % of the antenna
limit, which was taken out for run 30, ``make signoff`` of commit 584a856
in the same checkout with the stages up to routing unchanged. Run 30 came
out the same, so the diodes had been the antenna repair's own, and both
runs were stopped after the final report. The second round now puts a
buffer beside the macro for macro inputs over their slew limit.

Run 31: release 1.3
===================

Run 31 is ``make signoff`` of commit 867eaf2 in the checkout of runs 29
and 30, whose stages up to detailed routing had equal inputs and were kept.
The second repair round put one buffer beside each of the two BIST address
nets' macros and ended with no violation (flow view 0.075 ns setup, 0.057
ns hold). The steps took 60 min 27 s. Three failed::

    FAIL func slow core_clk skew 0.655 ns not under 0.6 ns on the rising
         edge, from u_core.g_lane[3].u_lane_buffer.read_data[24] at 3.186
         to u_core.g_lane[0].u_lane_checker.crc[20] at 3.841
    FAIL  record  fail cell_area_um2: 4.5996e+05, recorded as 4.5049e+05
    FAIL Ant.b_Metal3: 4 markers match no allow row, ratio 227.7

The same skew fails in bist and capture. Typical (0.511 ns) and fast
(0.411 ns) corners pass, and board (0.261 ns) and SPI skew pass. Sign-off
passed every other check (SIGNOFF FAIL on record alone, routing open on the
top-layer tool row): setup 0.075 ns, hold 0.057 ns, power and IR of all
four modes, DRC, LVS, equivalence with ``test_mode`` held at 0, and gatesim
with ``scan_enable_func`` on the final netlist. Every own check but the
clock check passed with its bad inputs, and the hand-off views passed
their check.

Not done: a ``--record`` run on this layout (stopped for time), a balance
step that accounts for the spread that routing adds to the core groups,
and a fix of the strict antenna markers.

