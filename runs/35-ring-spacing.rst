==============================================================
Runs 35 and 36: release 1.4, core ring spacing and late repair
==============================================================

The core ring of releases 1.0 to 1.3 is two 12 um rings 3 um apart on
TopMetal1 and TopMetal2. On TopMetal2 its north and south sides run side by
side over the whole core width, and the kit's rule TM2.bR (a recommended
rule) asks for 5 um beside a TopMetal2 line wider than 5 um over a run of
more than 50 um. A run of the kit's rules on a clean checkout of commit
08b6ee5 gave two markers, at (973.20, 345.38) and (973.20, 2323.30), which
``signoff`` did not show. Release 1.4 draws the rings 5 um apart and is
otherwise release 1.3's design. Each run below ran on 8 threads.

Why the kit's deck passed the ring
==================================

The kit's deck measures TM2.bR as the separation between TopMetal2 and its
own part wider than 5 um. KLayout 0.30.8 reports no pair in that
measurement where both lines are in the wide part. ``run_drc.py
--table=topmetal2`` (recommended rules on) gave, on layouts written here:

============================================  ============  ============
Layout                                        Kit's deck    Own check
============================================  ============  ============
TopMetal2 of pdngen's grid, rings 3 um apart  0             2 markers
TopMetal2 of pdngen's grid, rings 5 um apart  0             0
``ring_pair_3um.py`` (two 12 um lines 3 um    0             1 marker
apart with 5 um stripes, 300 um)
``narrow_beside_wide.py`` (2 um line 4 um     1 marker      1 marker
from a 12 um line, 60 um)
============================================  ============  ============

The pdngen layouts are the special wires on TopMetal2 after ``pdngen`` on
the tapcell database of run 35, with ``flow/pdn.tcl`` at 3 um and at 5 um.
The own check, ``scripts/check_tm2_wide_space.py``, reads the rule's three
values from the kit's rule files, takes every TopMetal2 space under 5 um
whose edges project more than 50 um onto each other, and keeps those with
an edge on a line wider than 5 um. On the 3 um grid it marks (973.20,
345.38) and (973.20, 2323.30), the two places of the report. ``make
tm2-wide-space-cases`` runs it on five bad inputs, which fail with their own
messages, and on three layouts that must pass: two 5.0 um lines 3 um apart,
two 12 um lines 3 um apart over exactly 50 um, and the ring pair 5 um apart.

Run 35: the layout with the new ring
====================================

``make gds`` of commit 8c00749 in a checkout whose build folder was empty.
Placement came out as release 1.3's (``make chains-compare``: the committed
chain file equals the placed design's), but the routing and the post-route
repair did not. The repair stage's first round put 46 clock buffers in
(22 in run 33) and ended at -0.191 ns of setup, the second at -0.184 ns.
``signoff run --only timing`` on the result::

    fail setup/func/slow_1p08V_125C: -0.18422 ns (at least 0),
         u_core.u_slot_tracker.state_q[0]$_DFFE_PN0P_/Q to
         u_core.u_slot_tracker.seq_q[105]$_DFFE_PN0P_/D; 14 of 3916
         endpoints miss, by 0.9042 ns in all
    fail output_setup/func/slow_1p08V_125C: -0.001599 ns (at least 0),
         u_core.u_spi_target.spi_miso$_DFF_NN0_/Q to spi_miso

The slot tracker and merge engine paths each had gates of unit drive on
long nets that detailed routing had drawn well beyond their span (the half
perimeter of the box of the net's pins):

==================  ===========  ==========  ========  ========  =========
Driver              Cell         Span, um    Wire, um  Load, fF  Slew, ns
==================  ===========  ==========  ========  ========  =========
``_19986_``         o21ai_1      334         612       156       2.33
``_18068_``         nand3_1      360         497       123       1.66
``_19987_``         nand3b_1     409         423       94        1.51
``_19222_``         inv_1        267         497       103       0.65
==================  ===========  ==========  ========  ========  =========

The first round's repair saw these paths met: a net that it makes or changes
is estimated from placement until it is routed, and the extraction after
the round found them short. The round after it only mended slew and
capacitance violators. The spi_miso miss came from the clock balance, which
put a buffer (0.15 ns) in front of the SPI tree to bring the SPI flip-flops
within the window of capture's core clock skew; the output launched from
the falling-edge flip-flop under it then arrived 2 ps late.

Changes (commit ecb7fb0):

- Each round after the first walks the worst path to every endpoint under
  0.05 ns of setup slack at the slow corner and gives each standard cell
  over 0.6 ns of output slew its next drive strength, or a buffer beside it
  where it has none.
- The clock balance takes a buffer out again where it would take an output
  port's setup slack below 0.05 ns and lower than before, and gives that
  sub-tree no more delay.
- The stage counts fanout without antenna diodes, as sign-off does, and the
  flow runs up to three rounds.

Run 35 went on with these changes on its routed database, but for the
fanout count: the repair stage again, then the final report and the GDS.
The clock balance took out the buffer in front of the SPI tree (output
slack 0.093 to 0.012 ns) and those in front of its two sub-trees, and
kept 46 others. The rounds:

=====  ============================  ==========  ==========  ===========
Round  Edits                         Setup WNS   Hold WNS    Left
                                     slow, ns    fast, ns
=====  ============================  ==========  ==========  ===========
1      clock balance, repair,        -0.174      0.012       18
       diodes; 487 nets routed
2      12 drivers on short setup     0.099       0.012       1 (fanout)
       paths, 3 limit violators;
       126 nets routed
3      none; 0 nets routed           0.100       0.011       1 (fanout)
=====  ============================  ==========  ==========  ===========

The fanout left was the buffer with 8 loads and 5 diodes, which the
committed count no longer takes, so the third round does not run on
commit ecb7fb0.

``signoff run -j 6`` on this layout ended SIGNOFF OPEN on the top-layer
row of the routing check alone, with setup 0.100 ns and hold 0.011 ns; its
record item passed against release 1.3's figures.

Run 36: release run from a clean checkout (commit ecb7fb0)
==========================================================

``make signoff`` from a clean clone of commit ecb7fb0 with an empty HOME
took 125 min 42 s, beside the working checkout's rebuild of the repair
stage and its ``signoff run --record`` for most of that time. The repair
stage ran two rounds; the second round's log matched the working
checkout's line for line but for the round time, and the final netlists
are equal. Every step passed:

======================================  ==================================
Step                                    Result
======================================  ==================================
Repair rounds                           round 1: -0.174 ns, 18 left;
                                        round 2: 12 drivers strengthened,
                                        3 limit violators, 126 nets
                                        routed, none left
Clock check, core skew slow             0.363 func, 0.468 bist,
                                        0.510 ns capture
Clock check, typical and fast           0.428 and 0.358 ns worst
Clock check, board and SPI              0.441 and 0.177 ns
Board clock insertion                   3.40 ns
TM2.bR on the GDS                       no marker (191 wide shapes)
Strict antenna deck                     no marker (13.2 min, 4 threads)
Chain, floorplan, hold share, reset,    pass, hold share 3.89 %
shift and BIST simulation
Power, func, shift, capture, bist       42.35, 18.43, 7.30, 47.69 mW,
                                        ir passed
Hand-off views and check                pass
Bad inputs of the own checks            57 and 12, each failed as
                                        expected; 3 good TM2.bR layouts
                                        passed
======================================  ==================================

Its ``signoff run`` passed the record item against release 1.3's figures
and ended::

    SIGNOFF OPEN bologna (not signed off): 29 passed; open: routing; not
    applicable: frozen, rebuilt, levels, faults

The open item is the top-layer row of the routing check, tried again here:
it still flags the same 49 pad nets at their bond pads, so it stays a
``tool:`` row. ``signoff run --record -j 7`` on the working checkout's
equal layout wrote release 1.4's figures to ``runs/signoff.csv`` (commit
ceaeb99) and ended SIGNOFF OPEN on the same row.

Setup WNS is 0.099 ns at the slow corner in func and bist, on the
``spi_miso`` output; the worst core path, from a lane 1 checker flip-flop
into the slot tracker, has 0.168 ns. Hold WNS is 0.012 ns at the fast
corner in shift and capture, on a scan path from a lane 2 capture
flip-flop into a lane 3 checker flip-flop whose clock the balance delays by
five buffers; the flow's own constraints do not time that path with the
test modes' clocks, so its hold repair does not see it. In func and bist
hold WNS is 0.052 ns. The worst paths are in ``runs/36-worst-paths.txt``.

Not done: the top-layer row stays a ``tool:`` row, so release 1.4 is not
signed off. The kit's main deck with all its recommended rules was not run
on release 1.4's GDS; its Pad.fR markers at the bond pads (run 09) are not
counted again here.
