=====================================================
Run 20: release 1.1, the lane status ECO on release 1.0
=====================================================

Run 20 is ``make eco-layout`` on release 1.0's final database (run 18's
layout, rebuilt unchanged by run 19), 8 threads, followed by the whole
sign-off of the patch with ``--record``, its power variants and the own
checks on the patch's layout. The patch adds ``LANE_STATUS`` and changes
``ID`` to 0xB011. The layout step took 30 min 41 s (patch session 7 min 13
s, antenna and repair session 13 min 42 s, finish session, final report,
GDS merge and fill), and the sign-off 22 min 39 s.

Patch
-----

The plan (``eco/eco_plan.py``) found 28 changed registers, the 16
``spi_read_data`` flip-flops and the 12 new ``lane_status`` flip-flops, and
two merged FIFO registers that synthesis named apart, which feed no cone::

    registers changed 28, of which new 12
    cone cells 583, leaves 340
    old cone cells swept 340, antenna diodes on their nets 3

Before routing, the cell density in the box of the control registers and
the SPI target (370 x 941 um at 1034, 1349 um) rose from 30.5 % to 32.2 %,
and the worst path into a changed register had 3.64 ns of setup slack on
placement estimates (``read_address[6]`` to ``spi_read_data[11]``). The
new cone sits where the old one stood, as the picture shows (kept cells
grey, added red, removed blue).

.. image:: images/eco1-cells-run20.png
   :width: 300

The new flip-flops went three to each group. The longest added scan wire
is 528 um (``lane_status[5]`` in chain 5), and the farthest clock leaf of
the core branch with room is 320 um away (group 2, whose region lies south
of the control registers).

Repair
------

Timing of the routed patch against its own extraction, in the flow's
constraints, before and after repair:

==============================  ===============  ===============
Flow view, extracted            Patch routed     Repaired
==============================  ===============  ===============
Setup WNS, slow                 0.085 ns         0.089 ns
Hold WNS, fast                  0.025 ns         0.056 ns
Nets routed again               1,039            155
Antenna diodes added            8                0
==============================  ===============  ===============

Repair added 30 buffers on new nets over the fanout limit of 8, resized one
new gate, and put one hold buffer in front of
``u_core.g_lane[3].u_lane_capture.frame_q``, whose hold from ``lane3_frame``
in capture fell to 0.025 ns once its neighbourhood was routed again. The
release's fillers stand again under their own names where no new cell needs
the room (82,258 kept, 706 dropped), and 838 new fillers close the gaps.

Sign-off
--------

The whole sign-off of ``signoff/bologna-eco1.toml`` ended in SIGNOFF OPEN
with only the top-layer item of the routing check open, the same fault of
the check as in release 1.0 (49 nets, each at its bond pad)::

    PASS  frozen       6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  electrical   37 of 37 items passed
    PASS  slack        78 of 78 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          25 of 25 items passed
    SIGNOFF OPEN bologna-eco1 (not signed off): 29 passed; open: routing

The frozen check compares the layout with release 1.0's final database:
ports, pins, pin order, outline and placement are unchanged apart from the
340 listed gates of the old cone. Its figures and the goals of the patch:

=======================  ========  ===================================================
Figure                   Run 20    Origin
=======================  ========  ===================================================
cells_added              626       583 copied cone gates, 12 flip-flops, 31 repair buffers
cells_removed            340       gates of the old cone
cells_resized            0
cells_moved              0
nets_rerouted            1,658     1,072 nets whose pins changed, and neighbours that the router moved
=======================  ========  ===================================================

The main figures against release 1.0 (run 18), slow corner unless named:

======================================  ==============  ==============
Figure                                  Release 1.0     Release 1.1
======================================  ==============  ==============
Setup WNS, func and bist                0.089 ns        0.089 ns
Setup WNS, shift                        0.894 ns        0.842 ns
Setup WNS, capture                      0.782 ns        0.665 ns
Hold WNS, every mode (capture, fast)    0.074 ns        0.057 ns
Power and drop, func                    42.18 mW,       42.30 mW,
                                        0.41 / 0.38 %   0.41 / 0.38 %
Power and drop, shift                   18.39 mW,       18.49 mW,
                                        0.14 / 0.14 %   0.14 / 0.14 %
Power and drop, capture                 7.35 mW,        7.38 mW,
                                        0.09 / 0.07 %   0.09 / 0.07 %
Power and drop, bist                    47.61 mW,       47.73 mW,
                                        0.49 / 0.43 %   0.50 / 0.44 %
Standard cell area                      450,490 um2     453,355 um2
Skew, core, board, SPI                  0.47, 0.44,     0.467, 0.438,
                                        0.01 ns         0.007 ns
Hold buffer share                       2.24 %          2.23 %
Scan flip-flops, chain lengths          3,269, 204-205  3,281, 205-206
Mutants, all and control                26/30, 20/20    26/30, 20/20
Coverage, lines and branches            99.8, 99.4 %    99.8, 99.4 %
======================================  ==============  ==============

The worst path of each mode and corner is in ``runs/20-worst-paths.txt``,
beside release 1.0's in ``runs/18-worst-paths.txt``. The worst setup path
is still the ``spi_miso`` output. The worst hold path is still
``lane3_frame`` into its capture register, now behind the repair's hold
buffer.

Own checks on the patch's layout, each with its bad inputs
(``tests/cases``, 35 cases, each failed with its own message)::

    CHAIN CHECK PASS (19 checks)
    SHIFT SIMULATION PASS        (7,965 bits in three windows, chains of 205 to 206)
    BIST SIMULATION PASS         (two marches, 5,169 core cycles each, six SRAMs)
    RESET SIMULATION PASS        (ID 0xB011)
    HOLD SHARE PASS (2.23 % of standard cell area, limit 8.0 %)
    CLOCK CHECK PASS (skew under 0.6 ns for every clock, board insertion under 3.5 ns)
    PASS no signal wire above Metal5
    CHAIN COMPARE PASS

What failed on the way
----------------------

* The first patch session crashed at the end of the incremental global
  route (a segfault in ``updateDirtyRoutes``): cells and nets of the old
  cone had been destroyed while it ran. They are now destroyed before it
  starts.
* ``repair_antennas`` crashed while placing a diode (a segfault in
  ``setDiodeLoc``), in the routing session and again in a fresh session on
  the saved database. The script now puts an antenna diode beside each
  violating pin and routes its net again.
* On release 1.0's database the resizer stopped with RSZ-0074 after hold
  repair when it estimated changed nets from global routes. Changed nets
  are now estimated from placement, with the release's nets on their
  extracted SPEF.
* The first plan hung new flip-flops of groups 2 and 3 on leaves of the
  board clock branches, which carry ``board_clk`` in func. The path report
  before routing showed them clocked by ``board_clk``. Leaves are now taken
  only where they reach their group gate through buffers.
* The new flip-flops' reset and scan enable first took the nets of their
  nearest neighbours, which raised three release nets to 11 loads. They now
  take the nearest branch with room.
* ``repair_design`` buffered a release net whose fanout the flow counts
  with its antenna diodes, and a merge engine path lost 0.08 ns (-0.077 ns
  at the slow corner). The release's unchanged nets are now held during
  ``repair_design``.
* ``filler_placement`` ignored the release fillers that had been put back,
  and the legality check failed on 82,252 overlaps (DPL-0005). The script
  now fills the freed room itself.
* A trial sign-off of the patch failed electrical on one counter output,
  301.9 fF against 300 fF, repaired to its limit in the flow's extraction.
  Changed nets now keep 5 % of slew and capacitance in hand.
* The plan placed cells in an order that followed Python's string hashing,
  so two runs differed. Cells are now taken in name order.

What went unchecked
-------------------

* The kit's stricter antenna deck and its extra DRC rules were not run on
  the patch, as on release 1.0. IOVDD is not analysed.
* The testbench sweeps the clear of a flag against its event for one flag
  (the lane 2 error) only. A flag set before bist mode cannot be shown to
  survive it, since the mode pins change only while ``rst_n`` is low, which
  clears the flags; the bench shows that no flag is set in bist mode.
