===================================================
Run 24: release 1.2 build from a clean checkout
===================================================

Run 24 was ``make signoff`` from a clean checkout of commit e35bbe6, with
an empty ``build/`` folder, an empty HOME, the locked limits beside the
checkout and 8 threads, on a machine that held no build of any earlier
run. It rebuilt release 1.0 from synthesis to the filled GDS, then ran
release 1.0's line of steps beside release 1.1's, and release 1.2's line
once release 1.1's had ended. CI (``.ci/run``) ran on a second clean
checkout of the same commit during the first twelve minutes, and passed.
From 18:22 an experimental layout of release 1.2 (8 threads, its own
checkout and build folder) ran beside release 1.2's checks and sign-off,
which slowed them.

==================================  ============  ==============
Step                                Ended         Took
==================================  ============  ==============
Start                               15:16:50
Synthesis                           15:17:08      0:18
Floorplan                           15:17:28      0:20
Placement                           15:19:36      2:08
Clock tree                          15:27:01      7:25
Global route                        15:29:40      2:39
Detailed route and fill cells       15:40:09      10:29
Post-route repair and final report  15:52:17      12:08
Seal ring and fill                  16:00:50      8:33
Release 1.0 line of steps           16:39:04      38:14
Release 1.1 patch layout            16:27:42      26:52
Release 1.1 line of steps           17:22:46      81:56
Release 1.2 spare layout            18:08:39      45:53
Release 1.2 line of steps           19:21:43      118:57
Whole run                                         244:53
==================================  ============  ==============

The whole run took 4 h 05 min, within the five hours that release 1.2
allows for it.

Release 1.0 and 1.1
-------------------

Both lines passed every step, with the figures of runs 18, 20 and 21:
the record item, which compares each recorded figure with
``runs/signoff.csv``, passed on both (26 of 26), and the release 1.1 plan
gave the committed chain file and frozen list again. Release 1.0 (29
passed) and release 1.1 (30 passed) end in SIGNOFF OPEN with only the
top-layer tool row open; setup 0.08875 and 0.08869 ns, hold 0.07356 and
0.05649 ns, func power 42.18 and 42.30 mW. The strict antenna deck found
release 1.1's 20 allowed markers again, and both releases' hand-off
views passed their check (49 checks). Release 1.0's line ran 45 bad
inputs and release 1.1's 41, each failing with its own message.

Release 1.2
-----------

The spare plan gave the committed chain file, spare table and frozen
list again, and the held-wire routing took the path of run 23: 25,453
nets held, 397 to route, 15 neighbours released after the probe pass and
5 after the first final pass, 0 violations in the second, 417 wires
copied. The layout took 46 minutes here, against about 80 in run 23 on
another machine.

The own checks passed, and their 56 bad inputs failed::

    CHAIN COMPARE PASS
    CHAIN CHECK PASS (19 checks)
    SHIFT SIMULATION PASS
    BIST SIMULATION PASS
    RESET SIMULATION PASS
    HOLD SHARE PASS (2.19 % of standard cell area, limit 8.0 %)
    CLOCK CHECK PASS (skew under 0.6 ns for every clock, board insertion under 3.5 ns)
    PASS no signal wire above Metal5
    PASS spare check: 51 clusters as planned, every flip-flop within 150 um
    ANTENNA STRICT PASS (0 markers, 0 of them allowed)
    HANDOFF CHECK PASS (53 checks)

The whole sign-off of ``signoff/bologna-eco2.toml``, with the kit's extra
DRC rules, ended open on the two listed rows only::

    PASS  drc          3 of 3 items passed, 1339 s
    OPEN  routing      5 of 6 items passed (the top-layer tool row)
    OPEN  goals        5 of 6 items passed: nets_rerouted 421 (at most 402), listed
    PASS  record       26 of 26 items passed
    SIGNOFF OPEN bologna-eco2 (not signed off): 29 passed; open: routing, goals; not applicable: rebuilt, levels, faults

Its figures equal run 23's: setup 0.08831 ns (func and bist, slow,
``spi_miso``), hold 0.053058 ns (capture, fast, ``lane3_frame``); shift
setup 0.811 and hold 0.087 ns, capture setup 0.665 ns; 770 cells added
as sign-off counts them (the layout's 773 less its 3 antenna diodes), 0
moved, 421 nets rerouted. Power and static IR at the typical corner:
func 42.67 mW with 0.41 % drop, shift 18.58 mW with 0.14 %, capture 7.45
mW with 0.09 %, bist 48.10 mW with 0.50 %.

The tool row, tried again
-------------------------

The sign-off command was version 1.6d in this run. Its routing check was
run alone on release 1.0's rebuilt layout before the lines started, and
then in each line's sign-off: it still flags the same 49 pad nets at
their bond pads on TopMetal2 on all three layouts, so the top-layer rows
of ``signoff/pending`` stay, with ``scripts/check_top_layer.py`` standing
in (PASS on all three).

Where release 1.2 loses its margin
----------------------------------

Run 23 left open where two clock nets gained about 1 fF. On this run's
layouts, ``scripts/net_coupling.py`` compared the flow's final
extraction (``6_final.spef``) of release 1.1 and release 1.2 for the nets
of the two worst paths, and ``scripts/net_neighbours.py`` read the
segments of the changed, released and repair nets beside them from
release 1.2's final DEF:

* ``core_clk_core``, the core clock's trunk from its head buffer: 203.29
  to 205.83 fF. 1.92 fF of it is coupling to ``net12339``, a net of the
  repair step's buffers, routed 29 um on the next Metal2 track beside the
  trunk and 26 um two tracks further (near 1,220 um, 1,700 um). Metal2 is
  not fenced. The capture clock of the worst hold path gains 2.2 ps at
  the next buffer, ``clkbuf_0_core_clk_core``.
* ``lanes23_mux_delay_net_011404`` and ``_111405`` and
  ``u_core.board_clk_lanes23``, on the clock of lanes 2 and 3 beside its
  multiplexer: +0.17, +0.55 and +0.38 fF, from the tie nets of cluster
  ``spare_45`` on the next Metal2 tracks (runs of 2.5 to 5.5 um). The
  path gains 0.8 ps there.
* ``spi_sck_core``, the SPI clock's trunk: 47.69 to 48.82 fF, from the tie
  nets of clusters ``spare_00`` and ``spare_01`` on Metal3 tracks 0.84 and
  1.26 um from it, about 50 um in all: the fence keeps the next track
  free, not the one after. That is the 0.4 ps of setup on ``spi_miso``.

The fix that follows is to fence the trunks of the clock network (the
nets that clock no register themselves) wider on Metal3 to Metal5 and
beside their Metal2 runs too, and it needs a new layout of release 1.2,
its sign-off and another build from a clean checkout. This run did not
change the layout.

Run 25: a wider fence, stopped
------------------------------

Beside run 24, from 18:22, a layout of release 1.2 tried the fix above at
8 threads on a copy of run 24's release 1.1: the 398 trunks of the
clock network fenced two pitches wide on Metal3 to Metal5 and a pitch
wide beside their Metal2 runs of 10 um and more (5,785 obstructions
against 5,304). It routed worse: 52 violations after the probe pass
(23 in run 23), 20 held nets to release, among them a clock leaf
(``clknet_leaf_107`` of output buffer 0), and the first final pass still
held 25 to 30 violations after more than 60 iterations and about an hour, when it was
stopped. Two pitches around every trunk close too many ways into the
spares' pins; the change was not committed. The next layout keeps the
single pitch on Metal3 to Metal5 for most of the network and widens it
only where run 24 found the new wires: the heads and trunks from the clock
pads, beside their Metal2 runs, and around clusters ``spare_00``,
``spare_01`` and ``spare_45``.
