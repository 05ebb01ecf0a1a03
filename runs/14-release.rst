====================================
Runs 14 to 16: release and recording
====================================

Run 14 was ``make signoff`` from a clean checkout of commit 679e78c, with
``build/`` empty and 8 threads: the flow from synthesis to the filled GDS,
every own check with its bad inputs, the whole ``signoff run`` and the
shift-power variant. It took 72 min 53 s, of which the flow took 40 min
40 s. The routed database, netlist and parasitics equal those of run 13
apart from their date lines, so run 13's figures are the release figures.

Every own check and every bad input behaved as expected::

    FLOORPLAN CHECK PASS (49 checks)
    CHAIN CHECK PASS (19 checks)
    SHIFT SIMULATION PASS
    BIST SIMULATION PASS
    RESET SIMULATION PASS
    HOLD SHARE PASS (2.49 % of standard cell area, limit 8.0 %)
    CLOCK CHECK PASS (skew under 0.6 ns for every clock, board insertion under 3.5 ns)
    PASS no signal wire above Metal5

The sign-off failed on one item, so ``make signoff`` failed::

    SIGNOFF FAIL bologna (not signed off): 26 passed; failed: record; open: mutants, routing
    make signoff: failed: signoff-run

The record item compares the main figures with ``runs/signoff.csv``, which
did not exist at that commit. (The lock item reads not applicable in a
checkout outside the project's workspace.)

Run 15 was a whole run with ``--record`` on run 13's layout (20 min 17 s),
which wrote the 20 figures to ``runs/signoff.csv``::

    SIGNOFF OPEN bologna (not signed off): 27 passed; open: mutants, routing

Run 16 was a whole run on the same layout at commit 1ac21ec, which holds
that file, so the record item compared the figures (19 min 19 s)::

    SIGNOFF OPEN bologna (not signed off): 28 passed; open: mutants, routing

=====================================  ==============
Figure                                 Runs 13 to 16
=====================================  ==============
Setup WNS (func and bist, slow)        0.031 ns
Hold WNS (capture, fast)               0.027 ns
Power, func traffic window             42.45 mW
Static IR, func, VDD / VSS             0.38 / 1.44 %
Power, shift window                    18.08 mW
Static IR, shift, VDD / VSS            0.16 / 0.40 %
Standard cell area                     450,459 um2
Signal wire length                     2,001,080 um
make signoff, 8 threads                72 min 53 s
Flow to the filled GDS, 8 threads      40 min 40 s
=====================================  ==============
