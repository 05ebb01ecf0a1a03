==========================
Run 19: release 1.0 build
==========================

Run 19 was ``make signoff`` from a clean checkout of commit 5a13d68 (release
1.0), with an empty ``build/`` folder, an empty HOME and 8 threads: the
flow from synthesis to the filled GDS, every own check with its bad inputs,
the whole ``signoff run``, the power variants of shift, capture and bist,
and ``make handoff`` with the check of its views. It took 84 min 14 s, of
which the flow took 48 min 36 s (synthesis 0:21, floorplan 0:20, placement
2:31, clock tree 8:46, global route 3:21, detailed route 11:21, post-route
repair in two rounds 12:47, final report 1:30, seal ring and fill 7:39).

The routed netlist, DEF and parasitics equal those of run 18 apart from
their date lines, so run 18's figures are the release figures.

The own checks passed, and each of their 45 bad inputs failed with its own
message::

    FLOORPLAN CHECK PASS (49 checks)
    CHAIN CHECK PASS (19 checks)
    SHIFT SIMULATION PASS
    BIST SIMULATION PASS
    RESET SIMULATION PASS
    HOLD SHARE PASS (2.24 % of standard cell area, limit 8.0 %)
    CLOCK CHECK PASS (skew under 0.6 ns for every clock, board insertion under 3.5 ns)
    PASS no signal wire above Metal5

The whole sign-off ended in SIGNOFF OPEN with the record item passed (26
of 26 figures within 2 % of ``runs/signoff.csv``), and the power variants
gave the figures of run 18 (shift 18.39 mW, 0.14 %; capture 7.35 mW,
0.09 %; bist 47.61 mW, 0.49 %)::

    SIGNOFF OPEN bologna (not signed off): 28 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults
    make signoff: every step passed

The lock item is not applicable in a checkout outside the project's
workspace, as in run 14.

The hand-off views were built into ``build/handoff`` and passed their
check, and each of its six bad views failed::

    HANDOFF CHECK PASS (49 checks)

CI's remaining targets ran in the same checkout after its placement
(``make chains-compare shift-sim-place early floorplan-check-cases
chain-check-cases``, 1 min 27 s) and passed; the committed chain file
equals the placed design's.
