==============================================================
Run 18: Metal5 grid, capture timed in the flow, west lane pads
==============================================================

Run 18 is the flow from synthesis to the filled GDS (``make gds``, 8
threads) with the changes of commits bbc77de and e4dc28b, followed by the
whole sign-off, its power variants and the own checks. It took several
attempts, each stopped at the stage that failed and restarted from it. The
layout that they ended in is the final one.

Changes
-------

* Power grid: 2 um Metal5 stripes over the standard cells, one VDD and one
  VSS stripe every 60.48 um (16 rows), each midway between two rails and
  joined to TopMetal1 at every crossing. The SRAM grid's halo went from 4 to
  2 um, so that the rail next to each SRAM keeps its via stacks.
* Flow constraints: capture's selects from ``scan_enable`` to ``host_data``
  and ``host_sof`` timed pad to pad on a virtual clock with capture's
  budgets (8.5 ns), and ``scan_enable`` to the flip-flops with capture's
  28 ns.
* West pads from south to north: IOVDD, IOVSS, VDD, VSS, lane 1, lane 0.
* Tree stage: leaves with a dummy load of the tree builder also get a buffer
  beside far flip-flops, at most 8 flip-flops a buffer.
* Post-route repair: fillers removed before any estimate, and a second round
  on the stage's own output where the first leaves a violation.
* The chain file is written beside the flow's results.

Grid experiments at the floorplan
---------------------------------

The grid was judged by its via stacks before any placement, on the
floorplan database of run 13 (``pdngen`` alone, 1 s a try). Counting the
Metal1 to Metal2 cuts of each rail showed what pdngen does with Metal5
stripes in the core grid:

=============================================================  =========================  ==============
Metal5 stripes                                                 Rail stacks, VDD / VSS     pdngen
=============================================================  =========================  ==============
none (run 13 grid, 2 um halo)                                  2,472 / 2,624 sites        clean
2 um over rails, extended to the ring                          not built                  PDN-0178, 0179
2 um, one stripe over a rail of its own net                    2,227 / 2,369              clean
2 um, midway between rails                                     2,472 / 2,624              clean
=============================================================  =========================  ==============

A stripe over a rail of its own net removed that rail's stacks (8 down to
2) and got no TopMetal1 vias, so the stripes lie between the rails, where
they take no stack and join TopMetal1 at every crossing.

Attempts
--------

The first attempt reached the tree stage with 1,979 hold misses left
(-2.14 ns, ``scan_enable`` to the SPI target). The tree stage's delay chain
behind the ``scan_enable`` pad had taken no cell::

    pin           cells    hold ns   setup ns  before ns
    scan_enable       0     -2.136      0.226     -2.136

The chain stops when the setup slack from the pin falls under 0.7 ns. That
slack now included the capture selects (timed for the first time) and the
8.474 ns crossing bound from ``scan_enable`` to lane 1's board registers,
which had moved 700 um further from the north pads with the new pad order.
The chain is now judged on its own loads' paths, and ``scan_enable`` to the
flip-flops has capture's budget. The chain then took 5 cells::

    scan_enable       5      0.187     14.643     -2.224

With that budget the placement changed, and resizing stopped on a chain
end whose net needed a buffer in front of a kept scan-out buffer::

    [ERROR RSZ-3006] Failed to insert buffer before loads for net u_core.u_slot_tracker.seq_q\[36\]

The scan-out buffers are now free from the stitching to the tree stage,
which holds them again and counts them.

The post-route repair's first round left one slew and one capacitance pin
just over their limits, and the whole sign-off on that layout failed its
electrical check on them::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core.g_lane[0].u_lane_buffer.u_macro/A_ADDR[4] 0.5954 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core.g_output[1].u_output_buffer.u_sram/B_DOUT[6] 65.04 fF (at most 64)

A second round on the stage's own output stopped in the resizer in each
form tried: with the guides that the first round left, on a net whose
resized driver stood outside them (RSZ-0074); with all guides cleared,
because a routed net without guides is not routed again (EST-0005); and
with the resizer's ``insert_buffer`` (EST-0104). The second round therefore
mends the last slew and capacitance violators by edits alone: the driver of
the address pin went from ``sdfrbpq_1`` to ``sdfrbpq_2``, and a buffer made
in the database beside the SRAM output drives its one far load. Fourteen
nets were routed again in 196 s::

    eco: round 2, extracted
    eco: slow  setup WNS   0.089 ns  hold WNS   0.359 ns
    eco: fast  setup WNS   3.228 ns  hold WNS   0.074 ns
    eco: violations setup 0, hold 0, slew 0, capacitance 0, fanout 3

The three fanout counts are antenna diodes, which sign-off counts as
capacitance and not as fanout.

Global route
------------

Global routing of the final attempt had no overflow. The Metal5 stripes
took 3.8 % of that layer's capacity:

=========  ==================  ==================
Layer      Run 13 resource     Run 18 resource
=========  ==================  ==================
Metal2     244,705             244,539
Metal3     559,902             559,842
Metal4     596,716             596,370
Metal5     822,903             792,038
Overflow   0                   0
=========  ==================  ==================

Static IR per rail
------------------

Sign-off's IR check fed each supply from its five pads, at the typical
corner and the workload's own power; ``scripts/ir_map.py`` read its pin
voltages for the worst place and the worst rails. Run 13 is the layout
before these changes (its sign-off runs 15 and 16).

==============================  ==========================  ==========================
Figure                          Run 13                      Run 18
==============================  ==========================  ==========================
func traffic power              42.45 mW                    42.18 mW
func VDD worst                  4.52 mV (0.38 %)            4.88 mV (0.41 %)
func VSS worst                  17.26 mV (1.44 %)           4.51 mV (0.38 %)
func VSS second-worst rail      11.16 mV (y 960.12 um)      4.26 mV (y 1776.60 um)
shift power, random fill        18.08 mW                    18.39 mW
shift VDD worst                 1.92 mV (0.16 %)            1.71 mV (0.14 %)
shift VSS worst                 4.81 mV (0.40 %)            1.62 mV (0.14 %)
Limit at the workload's power   19.2 mV (1.6 %)             19.2 mV (1.6 %)
==============================  ==========================  ==========================

In run 13 the worst VSS drop lay on the rail along the lower edge of lane
buffer 1 (y 1708.17 um, 17.26 mV at x 826.3 um) and the next on the rail
along the upper edge of lane buffer 2 (y 960.12 um, 11.16 mV). Both rails
now have their stacks. The worst VSS rails of run 18 in func are at y
1390.74 um (4.51 mV, slot tracker, between the output buffers and the
west column), 1776.60 um (4.26 mV) and 1073.52 um (4.09 mV). The worst VDD
rails are at y 1704.78 um (4.88 mV, the SRAM clock buffers and port
registers below lane buffer 1), 1288.98 um (4.14 mV) and 1220.49 um
(3.99 mV). The maps give the drop in 10 um tiles, blue none and red the
worst of each map:

* ``runs/images/ir-func-vss-run13.png`` and ``ir-func-vss-run18.png``
* ``runs/images/ir-shift-vss-run13.png`` and ``ir-shift-vss-run18.png``
* ``runs/images/ir-func-vdd-run18.png`` and ``ir-bist-vdd-run18.png``

Power and IR of the other modes were taken from their bench runs
(``make signoff-capture-power``, ``make signoff-bist-power``). BIST with
all six SRAMs running the march draws the most power of any mode, and the
most VDD drop, because every SRAM is accessed on every core cycle:

========  ==========================================  =========  ===============  ===============
Mode      Workload                                    Power      VDD worst        VSS worst
========  ==========================================  =========  ===============  ===============
func      full-load traffic, test=workload            42.18 mW   4.88 mV, 0.41 %  4.51 mV, 0.38 %
shift     random fill, test=shift                     18.39 mW   1.71 mV, 0.14 %  1.62 mV, 0.14 %
capture   two chirps at 20 MHz, test=capture          7.35 mW    1.05 mV, 0.09 %  0.86 mV, 0.07 %
bist      one march, six SRAMs, test=bist marches=1   47.61 mW   5.93 mV, 0.49 %  5.22 mV, 0.43 %
========  ==========================================  =========  ===============  ===============

Timing and the own checks
-------------------------

The whole sign-off of run 18 (``signoff run --record``, on the final
layout) passed every check but the routing top-layer item. Its figures
against run 13 are below (ns, slow corner unless named). The worst path of
every mode and corner is in ``runs/18-worst-paths.txt``.

===========================================  ===============  ===============
Figure                                       Run 13           Run 18
===========================================  ===============  ===============
Setup WNS, func and bist                     0.031            0.088
Setup, register to register, func            0.031            0.169
Setup WNS, shift                             0.883            0.894
Setup WNS, capture                           0.748            0.782
Hold WNS, every mode and corner              0.027            0.074
Clock-pin slew, typical                      under 150 ps     91.6 ps
Board clock insertion, max                   2.80             2.66
Skew core / board / SPI, func                0.41 / 0.49 /    0.47 / 0.44 /
                                             0.01             0.01
Skew, worst group clock, shift               0.42             0.35
Hold cells, share of cell area               2.49 %           2.24 %
Standard cell area                           450,459 um2      450,490 um2
===========================================  ===============  ===============

The capture check of run 17, which failed with the 2 um halo alone, passes:
the flow now times the selects from ``scan_enable`` to the host pins, and
capture's output setup is 0.782 ns (``scan_enable`` to ``host_data[8]``).
The ``spi_cs_n`` paths into the SPI target, reported by name with ``make
timing-report`` on the flow's nominal extraction, keep 6.51 ns of recovery
and 0.65 ns (slow) and 0.19 ns (fast) of removal.

Lanes and their buffers
-----------------------

The distances below are between the centres of each lane's pads, capture
registers and buffer (Manhattan, um), with the worst setup slack into the
lane's FIFO and checker at the slow corner, from a script read on each
final database with the flow's extraction:

=====  ==================  ==================  ====================
Lane   Run 13 pads-buffer  Run 18 pads-buffer  Run 18 setup (ns)
=====  ==================  ==================  ====================
0      1,581               566                 4.59
1      556                 1,193               4.08
2      776                 776                 4.07
3      1,085               1,083               3.91
=====  ==================  ==================  ====================

Lane 0's pads now face its buffer. Lane 1's stand 200 to 800 um south of
lane buffer 1, because the west side is spread evenly and lane 0 takes its
top. In func the lane input pins keep 17.4 ns or more of setup (slow) and
2.4 ns or more of hold (fast), and every path into a lane's FIFO and
checker 3.9 ns or more, so the distance costs no timing.

What was not checked
--------------------

The stricter antenna deck and the kit's extra DRC rules were not run. The
second post-route round mends only slew and capacitance violators, so a
setup or hold miss left by the first round would stand until the flow is
changed.
