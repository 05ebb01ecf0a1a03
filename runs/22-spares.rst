================================================
Run 22: release 1.2, spare cells on release 1.1
================================================

Run 22 is the layout of release 1.2's spare cells on release 1.1's final
database (``make eco2-layout``, 8 threads), after ``make eco-layout`` had
rebuilt releases 1.0 and 1.1 from an empty ``build/`` folder on a new
machine, with the strict antenna check and the kit's extra DRC rules on
release 1.1's GDS and the release 1.2 bench. Release 1.2 adds spare cells
for later metal-only changes and runs the kit's extra DRC rules and strict
antenna deck. Its function is release 1.1's. The layout's scripts are
those of commit bc1c534. Release 1.2 is not closed by this run: the layout ends and routes clean, but sign-off finds
its supply pins loose, two long scan links over their limits and spare
resets that cross clock domains, and its margins fall below release 1.1's
(sections below).

Plan
----

``eco/spare_plan.py`` read release 1.1's final database and its chain
file::

    cluster area 185.1 um2, 2 % of 453355 um2 allows 48 clusters
    free sites 532723, of which 96510 under signal wires on Metal1 or Metal2
    cover of 3283 flip-flops at 140 um: 47 clusters from 2124 candidate centres
    cover and one cluster for each of 4 units: 51 clusters, 2.08 % of 453355 um2
    antenna diodes 1: antenna_eco2_0 on net11987 beside place10192/A
    clusters 51, farthest flip-flop 141.2 um from a cluster centre
    leaves kept from spares 8
    spare flip-flops on group leaves within 302 um
    fillers removed 1062, added 1353
    chains 209 209 209 209 208 208 208 208 208 208 208 208 208 208 208 208
    groups 833 833 833 833

The picture shows release 1.1's cells grey and the 791 cells that run 22
added red (spares, tie cells, diodes and repair buffers), over the core
(300 to 1,650 um by 300 to 2,370 um; the white blocks are the SRAMs).

.. image:: images/spares-cells-run22.png
   :width: 300

The 51 clusters hold 765 cells (612 spare gates and flip-flops, 153 tie
cells), 9,438.5 um2. Eight clock leaves of release 1.1's worst paths (the
lanes' input registers) take no spare, and no spare follows one of those
flip-flops or the SPI output register in a chain. The spare table is
``eco/bologna-eco2.spares`` and the chain file ``eco/bologna-eco2.chains``.

Bench
-----

``make eco2-mutants`` ran the bench of release 1.2 (release 1.1's patches
and the release 1.2 bench patch: the same-cycle clear of ``LANE_STATUS``
swept for all twelve flags of the four lanes, address 0x06 tested as
``LANE_STATUS``) under ``signoff/bologna-eco2.toml``::

    PASS  bench        16 of 16 items passed, 348 s
    PASS  mutants      2 of 2 items passed, 508 s

(26 of 30 mutants caught, 86.7 %, and 20 of 20 in the control logic.)

Release 1.1's GDS under the two decks
-------------------------------------

The strict antenna check (``make antenna-strict`` on release 1.1's GDS with
``eco/release-1.1-antennas.toml``, 4 threads, 22.8 min) found 20 markers,
all of rule Ant.b from Metal3 to TopMetal2 on one net, net11987, at two
gates: ``place10192/A`` (ratio 211.3) and the lane 1 buffer memory's
``B_ADDR[0]`` (211.5), against the limit of 200. The kit's own antenna
deck, which counts a diode that only a higher metal joins, passes them.
Both stand as allow rows for release 1.1, and release 1.2's plan puts the
diode ``antenna_eco2_0`` beside ``place10192/A`` on that net::

    ANTENNA STRICT PASS (20 markers, 20 of them allowed)

The kit's extra rules ran on release 1.1's GDS as sign-off's ``drc`` check
(a configuration in ``build/`` that includes ``signoff/bologna-eco1.toml``
and sets ``decks.extra_rules = true``, ``--only drc``, 36 min)::

    PASS  drc          3 of 3 items passed, 2156 s
        note: not counted: 872 markers inside black boxes, where a bond pad
        meets its I/O cell (Pad.fR_M2 to Pad.fR_TM2)

The 872 Pad.fR markers are the recommended rule that release 1.0 already
listed (``doc/integration.rst``, section 11.2); the extra rules add no
marker.

Layout
------

The layout ran in this order (logs in ``build/eco2/flow/logs``):

==========================================  ==========================================
Session                                     Result
==========================================  ==========================================
Place (5_5)                                 765 spares, 1 diode; 390 nets with changed
                                            pins, their wires destroyed
Probe route around the held wires           13 violations; 12 held nets in the way
Final route 1                               2 violations; 2 more held nets in the way
Final route 2                               0 violations; 404 wires copied
Finish 5_5                                  19 antenna violators
Diodes (5_6) and route                      19 diodes; 0 violations; 19 wires copied
Finish 5_6                                  0 antenna violators; repair: 6 buffers,
                                            2 resizes given back
Repair cells (5_7) and route                6 buffers placed, 10 nets; 0 violations
Finish 5_7                                  nothing more to add; final report, GDS,
                                            seal ring and fill
==========================================  ==========================================

Every one of the 25,448 held signal nets kept its wires but the 14 that the
router moved: ``_02039_``, ``macro_dout[7]`` and ``read_data[21]`` of lane
0's buffer, ``macro_dout[22]`` of lane 1's, ``net8544``, ``net9694``,
``net9082``, ``_03153_``, ``_08638_``, ``_15154_``, ``_06119_``,
``u_core.board_soft_reset``, ``net12017`` and ``net10078``. Each blocked
every way into a release cell's pin on a changed net. The clock tree's
wires kept their rule's spacing on Metal3 to Metal5 (319 obstructions).

Timing of the routed patch in the flow's constraints, its own extraction:

==============================  ==============  ==============  ==============
Flow view, extracted            Release 1.1     Spares routed   Repaired (5_7)
                                (eco1 run 20)   (5_6)
==============================  ==============  ==============  ==============
Setup WNS, slow                 0.089 ns        -2.497 ns       -1.351 ns
Setup violations                0               72              42
Hold WNS, fast                  0.056 ns        0.049 ns        0.048 ns
==============================  ==============  ==============  ==============

The setup misses are recovery checks of reset branches that the spares
joined. Where a cluster's spare flip-flop found no clock leaf of its group
with room nearby, it hangs on a leaf up to 302 um away, and its reset
comes from that leaf's flip-flops' reset tree, so the reset branch is
stretched by as much: before repair, the branch of ``place9275`` to
``spare_01_flop_0`` and eight lane 1 FIFO flip-flops had a slew of 1.46 ns
and the ``o21ai`` ahead of it 5.9 ns. Repair's six buffers took 1.1 ns off
the worst; the rest it could not mend without resizing release cells,
which the session gives back.

The hold of ``lane3_frame`` into its capture register, release 1.1's worst
hold path, read 0.033 ns in the flow's view on an earlier layout of this
run, 23 ps under release 1.1: new wires beside the held clock trunks had
raised its capture clock's arrival (the net ``u_core.g_lane[2].u_lane_buffer.clk``
went from 0.122 to 0.139 pF). With the trunks fenced to their rule's
spacing it reads 0.05 ns before repair.

Sign-off
--------

The whole ``signoff run`` of ``signoff/bologna-eco2.toml`` with
``--record`` (``decks.extra_rules = true``) on the layout above::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  structure    6 of 6 items passed, 40 s
    PASS  antenna      1 of 1 items passed, 122 s
    PASS  design       14 of 14 items passed, 130 s
    PASS  placement    3 of 3 items passed, 158 s
    FAIL  crossings    21 of 24 items passed, 169 s
    PASS  frozen       7 of 7 items passed, 245 s
    FAIL  grid         10 of 11 items passed, 503 s
    PASS  equiv        6 of 6 items passed, 504 s
    PASS  parasitics   3 of 3 items passed, 556 s
    FAIL  electrical   21 of 37 items passed, 559 s
    PASS  slack        78 of 78 items passed, 563 s
    PASS  corners      18 of 18 items passed, 564 s
    PASS  macros       7 of 7 items passed, 565 s
    PASS  exceptions   3 of 3 items passed, 673 s
    PASS  constrained  33 of 33 items passed, 674 s
    PASS  clocks       35 of 35 items passed, 674 s
    PASS  sdc          40 of 40 items passed, 674 s
    PASS  bench        16 of 16 items passed, 684 s
    FAIL  routing      5 of 6 items passed, 893 s
    PASS  coverage     3 of 3 items passed, 900 s
    PASS  power        5 of 5 items passed, 1262 s
    ERROR ir           0 of 1 items passed, 1262 s
    PASS  gatesim      22 of 22 items passed, 1357 s
    PASS  rtl          6 of 6 items passed, 1392 s
    PASS  lvs          25 of 25 items passed, 1395 s
    PASS  mutants      2 of 2 items passed, 1418 s

The ``drc`` check, which runs the kit's extra rules on one core, was still
running when this record was written (over 26 minutes into its extra
rules), so its result, the run's verdict line and the ``--record`` figures
are not part of this record. With ``grid``, ``crossings``, ``electrical``
and ``ir`` failed, the verdict can be no better than SIGNOFF FAIL. The
``frozen`` check passed: ports, pins, pin order, outline and the placement
of every release 1.1 cell are kept, and the clock tree with the 51 spare
flip-flops listed. ``equiv`` (with scan_enable at 0), ``lvs``, ``slack``,
``antenna`` and ``gatesim`` passed. The layout added 791 cells (765 spares
and tie cells, 20 diodes, 6 repair buffers) and removed none, as the
goal of ``signoff/bologna-eco2.toml`` allows.

Timing (slack, 78 of 78 items) passes in every mode and corner, but the two
margins of release 1.1 are not kept. The worst path of each mode and
corner is in ``runs/22-worst-paths.txt``, beside release 1.1's in
``runs/20-worst-paths.txt``:

=====================================  ==============  ==============
Figure, sign-off                       Release 1.1     Release 1.2
                                       (run 20)        (run 22)
=====================================  ==============  ==============
Setup WNS, func and bist, slow         0.089 ns        0.085 ns
Setup WNS, shift, slow                 0.842 ns        0.850 ns
Setup WNS, capture, slow               0.665 ns        0.680 ns
Hold WNS, capture, fast                0.057 ns        0.048 ns
Hold WNS, shift, fast                  0.108 ns        0.092 ns
Hold WNS, func and bist, fast          0.110 ns        0.123 ns
=====================================  ==============  ==============

The worst setup path of func and bist is now register to register in the
slot tracker, ``state_q[0]`` to ``length_q[168]`` (0.085 ns), whose launch
clock arrives 0.33 ns after its capture clock; in release 1.1 the
``spi_miso`` output (0.089 ns) was worst, and it still reads 0.089 ns.
The worst hold is still ``lane3_frame`` into its capture register (0.048
ns, 9 ps under release 1.1), though that register's leaf took no spare and
the clock trunks kept their spacing: its clock still arrives later. Which
added loads or wires moved these two clocks was not traced in this run.
The worst shift hold is a spare's own scan link (0.092 ns).

The other checks that failed, each a fault of this layout:

* ``grid``: 1,568 supply pins of the spares and diodes were on no net.
  ``global_connect`` leaves a dont_touch cell's supply pins alone, and the
  plan had set the spares dont_touch before it ran. The sessions now free
  them while it runs, and stop on a loose supply pin (commit 5b30116); the
  layout was not made again in this run.
* ``electrical``: the scan outputs of ``spare_11_flop_0`` and
  ``spare_02_flop_0`` drive 450 and 419 fF at the slow corner (limit 300),
  and six pins on the scan link of ``spare_11_flop_0`` see a slew of 3.09
  ns (limit 2.51). These are long new scan links (up to 603 um in the
  plan) that the flow's repair did not find over its limits.
* ``crossings``: spares whose leaf had no reset of its own clock domain
  took the nearest reset tree of their group, so five (func) and six
  (bist) spares are reset from a board-clock synchronizer while clocked by
  the core clock, and three hang on reset nets that the check reads as
  synchronizer stages that feed nothing.

Own checks
----------

On the layout of this run (``make eco2-...``)::

    eco2-plan-compare: eco/bologna-eco2.chains equals the plan's
    CHAIN COMPARE PASS           (51 new flip-flops, release order kept, 208 to 209, groups 833 each)
    CHAIN CHECK PASS (19 checks)
    SHIFT SIMULATION PASS        (8,052 bits in three windows, no error)
    BIST SIMULATION PASS         (two marches, 5,169 core cycles each)
    HOLD SHARE PASS (2.18 % of standard cell area, limit 8.0 %)
    CLOCK CHECK PASS (skew under 0.6 ns for every clock, board insertion under 3.5 ns)
    PASS no signal wire above Metal5

    RESET SIMULATION PASS        (3,334 flip-flops, ID 0xB011, no control output unknown)

The spare check (``make eco2-spare-check``) failed on this layout, and
each of its eight bad inputs failed with its own message. It holds every
spare flip-flop's links to the plan's table, so it found the reset
branches of seven spares behind the repair's buffers, and nine spare scan
outputs that drive an antenna diode beside the receiving SCD pin (16
problems). Both are changes that the diode and repair
rounds make on purpose; the check does not yet follow a net through a
repair buffer or allow a diode on a link, which is a weakness of the
check, left as it is. Its other items (count, mix, places, tie fanout,
open outputs, reach) passed.

The chain check's bad inputs stopped at the first case in this run: the
target's log folder did not exist (the runner makes it since commit bc1c534;
not run again).

Power of the layout: func traffic 42.61 mW (the sum of sign-off's
per-instance list; release 1.1: 42.30 mW), shift with random fill
18.56 mW (release 1.1: 18.49 mW). Static IR could not be judged in either
mode: sign-off's ``ir`` check stops where a cell's supply pins are on no
net (the spares and diodes, as in ``grid`` above), so release 1.2 has no
drop figure yet.

The strict antenna check on release 1.2's GDS (``make antenna-strict`` on
this layout, no allow rows, 4 threads, 28.0 min) found no marker: the
plan's diode on net11987 cleared release 1.1's two gates, and the 19 diodes
of the routed patch kept every new or rerouted net within the limit::

    ANTENNA STRICT PASS (0 markers, 0 of them allowed)

What failed on the way
----------------------

* The first plan hung spare flip-flops on any leaf with room, and one
  followed the SPI output register in chain 4, which would load and route
  again the Q net of release 1.1's worst setup path. Leaves of the worst
  paths' flip-flops now take no spare, and none of those flip-flops sends
  to a spare.
* A change of hash: ``make eco-layout`` chained release 1.0's
  GDS stamp into its hash without depending on that stage, so building the
  GDS later made it lay release 1.1 out again (45 minutes). It now depends
  on it and stops where the stamp is missing.
* The first finish on the routed spares stopped with RSZ-3006: repair
  could not put a buffer before a load held dont_touch (a release
  flip-flop on a reset branch), then, with release drivers held, before a
  release buffer in a reset chain, then before a spare. Cells now stay free
  during repair and a resized cell gets its own master back.
* Repair cells could not be moved to their sites (ODB-0359, the session
  locks every cell first); they are now unlocked before they move.
* After each of these fixes the layout was continued from the saved
  routed database of stage 5_6 by the recipe's own steps, in its order,
  rather than made again from the plan, and its stamp was written as the
  recipe writes it; a layout made afresh from the committed files has not
  been run.

What went unchecked
-------------------

* No layout of release 1.2 has been made afresh from the committed files.
  The supply pins (commit 5b30116) are fixed in the scripts but not shown
  on a layout, and the chain check's bad inputs were not run again.
* The capture and bist power variants, the own checks' bad inputs other
  than the spare check's, and the hand-off views were not run on this
  layout.
* ``make signoff-1.2``, ``make signoff`` of the three releases from a clean
  checkout, and ``make handoff-1.2`` were not run.
