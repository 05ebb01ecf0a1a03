==========================================
Run 13: leaf buffers near their flip-flops
==========================================

The flow was run again from the clock tree (commit a9acc9b, ``make gds``, 8
threads, 38 min 44 s) with one change: a leaf net whose flip-flops lie more
than 150 um from its driver gets a buf_16 at their centre. The tree stage
reported::

    cts_balance: 3 leaf nets given a buffer beside their flip-flops
    cts_balance: host_mux, 21 cells in front of early leaves

The three new buffers made those leaves later, so the other leaves of the
host port branch took delay to stay within 0.15 ns of them. The balance
target rose from 2.833 to 2.949 ns, with the SRAM clock pins at 2.149 ns.

The routed chip read -0.31 ns of setup at the sign-off corners, and
+0.03 ns after the post-route repair (275 nets rerouted).

Sign-off
--------

The whole run took 19 min 42 s::

    SIGNOFF FAIL bologna (not signed off): 27 passed; failed: record;
    open: mutants, routing

The clock check passed at all 35 items, so no clock pin is over 150 ps at
the typical corner. The record item needs ``runs/signoff.csv``, which a run
with ``--record`` writes.

=====================================  ==============  ==============
Figure                                 Run 12          Run 13
=====================================  ==============  ==============
Setup WNS, every mode                  0.087 ns        0.031 ns
Hold WNS, every mode and corner        0.101 ns        0.027 ns
Clock pins over 150 ps, typical        9 (156 ps)      0
Power, func traffic window             42.37 mW        42.45 mW
Static IR, func, VDD / VSS             0.37 / 1.39 %   0.38 / 1.44 %
Power, shift window                    18.01 mW        18.08 mW
Static IR, shift, VDD / VSS            0.15 / 0.39 %   0.16 / 0.40 %
Standard cell area                     449,700 um2     450,460 um2
DRC markers, LVS                       0, pass         0, pass
=====================================  ==============  ==============

The worst setup path is in the slot tracker (``state_q[3]``, func, slow
corner), and the worst hold path runs from ``lane3_data[2]`` into a lane
checker in capture mode at the fast corner. Both margins are thin, 31 and
27 ps. The VSS drop along the lane buffer SRAMs, noted in run 12, rose with
the power to 17.3 mV against the limit of 19.2 mV.
