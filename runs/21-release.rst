==========================
Run 21: release 1.1 build
==========================

Run 21 was ``make signoff`` from a clean checkout of commit d7a4916
(release 1.1), with an empty ``build/`` folder, an empty HOME, the locked
limits beside the checkout and 8 threads. It rebuilt release 1.0 from
synthesis to the filled GDS, then ran its two lines of steps side by side:
release 1.0's own checks, sign-off, power variants and hand-off views, and
release 1.1's patch layout, own checks, sign-off, power variants and
hand-off views. CI ran on the same machine during the flow, so the flow
took 57 min 13 s against run 19's 48 min 36 s.

==================================  ============  ==============
Step                                Ended         Took
==================================  ============  ==============
Start                               17:14:30
Synthesis                           17:15:01      0:31
Floorplan                           17:15:27      0:26
Placement                           17:18:45      3:18
Clock tree                          17:28:50      10:05
Global route                        17:33:03      4:13
Detailed route and fill cells       17:46:12      13:09
Post-route repair, two rounds       18:01:21      15:09
Final report                        18:03:21      2:00
Seal ring and fill                  18:11:43      8:22
Release 1.0 line of steps           18:55:14      43:31
Release 1.1 patch layout            18:44:46      33:03
Release 1.1 line of steps           19:30:00      78:17
Whole run                                         135:30
==================================  ============  ==============

Release 1.0 rebuilt unchanged: the final netlist, DEF and parasitics equal
those of runs 18 and 19 apart from their date lines. The patch rebuilt
unchanged too: its final netlist, DEF and parasitics equal those of run 20,
so run 20's figures are release 1.1's.

Release 1.0's line passed every step. Its 45 bad inputs each failed with
their own message, and the sign-off, with the lock item now compared,
ended as before::

    PASS  record       26 of 26 items passed
    SIGNOFF OPEN bologna (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults
    HANDOFF CHECK PASS (49 checks)

The power variants gave run 18's figures (shift 18.39 mW, capture 7.35 mW,
bist 47.61 mW).

Release 1.1's line passed every step. The plan equalled the committed chain file
and frozen list, the own checks passed on the patch's layout and their 35
bad inputs failed, and the sign-off ended with only the top-layer item
open::

    CHAIN CHECK PASS (19 checks)
    SHIFT SIMULATION PASS
    BIST SIMULATION PASS
    RESET SIMULATION PASS
    HOLD SHARE PASS (2.23 % of standard cell area, limit 8.0 %)
    CLOCK CHECK PASS (skew under 0.6 ns for every clock, board insertion under 3.5 ns)
    CHAIN COMPARE PASS
    PASS  record       26 of 26 items passed
    SIGNOFF OPEN bologna-eco1 (not signed off): 30 passed; open: routing; not applicable: rebuilt, levels, faults

Its power variants gave run 20's figures (func 42.30 mW, shift 18.49 mW,
capture 7.38 mW with 0.09 % of VDD drop, bist 47.73 mW with 0.50 %), and
``make handoff`` built release 1.1's views, whose check passed with each of
its six bad views failing::

    HANDOFF CHECK PASS (49 checks)
    make signoff: every step passed

The top-layer item failed on both layouts as in runs 18 and 20, 49 nets at
their bond pads, and stays in ``signoff/pending`` with its ``tool:`` reason.
