=====================================================================
Runs 32 to 34: release 1.3, clock balance and antennas after routing
=====================================================================

Run 31 (``runs/31-release-1.3.rst``) left release 1.3 with three failed
steps: the core skew over every clock sink read 0.655 ns at the slow corner
against 0.6, the strict antenna deck found markers at ratios up to 233.8,
and the sign-off's record item still held release 1.0's figures. Runs 32 to
34 mend the first two in the post-route repair stage (``flow/eco.tcl`` and
``flow/clock_eco.tcl``) and record the figures. The stages up to detailed
routing take no new input, so runs 32 and 33 start from the routed
database of run 29 (a clean checkout of commit 867eaf2 with equal inputs);
run 34 builds everything from a clean checkout. Each ran on 8 threads.

Why the skew moved after the tree stage
=======================================

The balance step of the tree stage works on placement estimates. Read from
run 31's extraction, the core domain's sinks per group clock were, at the
slow corner in func:

=================  =====  =========  =========  =========
Branch             Sinks  Min ns     Mean ns    Max ns
=================  =====  =========  =========  =========
Group 2            364    3.186      3.307      3.406
Group 0            592    3.306      3.392      3.533
SRAM clock pins    20     3.333      3.474      3.623
Group 1            739    3.446      3.489      3.603
Group 3            364    3.540      3.671      3.841
=================  =====  =========  =========  =========

Within group 3, the latest leaves (lane 0's checker) had 0.24 ns between
their leaf buffer's input and their flip-flops against 0.13 ns elsewhere,
and their leaf buffers' inputs arrived 0.17 ns after the group's earliest.
Nothing can make those leaves earlier without a new tree, so the mend delays
the early sub-trees instead.

Run 32: clock balance on the extraction (commit 5c11c6b)
========================================================

The first round of post-route repair now reads every sink's arrival at the
slow corner from the extraction, in func, capture and bist, and puts buf_2
cells in front of the highest tree buffers whose sub-trees arrive more than
0.42 ns before their domain's latest sink (``flow/clock_eco.tcl``). A
buffer whose output also reaches a clock gate or a multiplexer takes
none. Two first attempts stopped: the resizer's ``insert_buffer`` crashed
in the detailed placer (signal 8), so the buffers are made in the
database, and the repair after them stopped with EST-0104, and an estimate
from global routing with EST-0005, since the new nets have no global
route; ending and restarting the incremental route left guides that miss
pins (RSZ-0074). Parasitics are therefore estimated from placement after
the edits and the extraction is read again over them. The step added 22
buffers:

=================================  =====  =======
In front of                        Sinks  Buffers
=================================  =====  =======
lane 2 and 3 board branch head     456    2
SRAM clock pins' head              20     2
read data 0 and 1 sub-trees        32+32  2+2
phase counter, on the pad branch   2      2
group 0                            592    2
group 2                            364    3
host port branch and six leaves    165    1+6
=================================  =====  =======

Skew at the slow corner, late, from the repair stage's own reading and from
the clock check (``scripts/check_clocks.py``) of the final layout:

===============  =============  ==============  =============
Domain           Before (ns)    After, stage    Clock check
===============  =============  ==============  =============
func core_clk    0.669          0.393           0.391
bist core_clk    0.669          0.396           0.400
capture core     0.669          0.431           0.425
func board_clk   0.267          0.332           0.331
===============  =============  ==============  =============

The clock check passed in every mode and corner (core skew 0.306 ns fast,
0.344 ns typical; board insertion 3.18 ns). ``make signoff`` took 64 min
40 s and failed two steps:

- ``signoff run``: the electrical check found 2 nets over the slew limit at
  the slow corner, ``_20048_/Y`` (an o21ai_1) driving a 310 um wire to
  ``_20049_/C`` at 3.065 ns against 2.507, and ``_19299_/Y`` (a nand3_1) at
  2.92 ns. With the parasitics estimated from placement, the first round's
  ``repair_design`` left them, and the second round's mend had no stronger
  drive of either cell. Setup WNS 0.022 ns (a lane 2 checker flip-flop on
  the delayed group 2 clock into the slot tracker), hold WNS 0.058 ns,
  power 42.32 mW.
- Strict antenna deck: one gate at ratios 227.7 (Metal3) and 228.5 (Metal4
  to TopMetal2). The diodes that this commit put beside the three pins
  listed from run 31 mended two of them; the third listed pin was the
  wrong one.

Which pin the deck meant
========================

The deck's markers sit on gate poly inside the SRAM, 50 um from its pins,
so the pin is not found by position. Comparing the deck's ratios with
``check_antennas -verbose`` on the same layout gave the rule: the deck's
ratio is the router check's cumulative ratio at the layers where no
diffusion joins the gate yet, plus, for an SRAM input, the cumulative ratio
of the SRAM's own wiring that its LEF gives (``ANTENNAMAXAREACAR``), which
the router's check leaves out. On run 31's layout the rule gives 233.5 for
lane buffer 1's ``A_ADDR[6]``, 228.1 for its ``A_ADDR[8]`` and 199.6 for
``_28754_/A2``; the deck read 233.8, 228.5 and 200.1. The marker next to
``A_ADDR[2]`` belonged to ``A_ADDR[6]``, and the one next to ``A_ADDR[6]``
to ``A_ADDR[8]``. The rule's next pin on run 31 stood at 199.0 (lane
buffer 3's ``A_ADDR[0]``).

Run 33: the rule in the repair stage (commit 8638717)
=====================================================

The repair stage now counts each gate pin's ratio by that rule at the start
of each round and puts a diode beside every pin at 195 or more; a round's
routing is counted again at its end, and what reaches 195 there goes to the
next round. The second round also buffers a gate that has no stronger drive.
``make gds`` in the same checkout as run 32:

- Round 1: 7 diodes (lane buffer 1 ``A_ADDR[6]`` 233.5 and ``A_ADDR[8]``
  228.1, lane buffer 3 ``A_ADDR[0]`` 199.0 and four logic gates at 195.0 to
  196.7), 22 clock buffers as in run 32, 348 nets routed again; setup WNS
  0.033 ns, hold WNS 0.056 ns (fast), 7 slew violations, no pin at the
  strict ratio.
- Round 2: buffers beside ``_20048_`` and ``_19299_`` and beside three SRAM
  input groups, 39 nets routed again; no violation left, no pin at the
  strict ratio, setup WNS 0.022 ns.

``signoff run signoff/bologna.toml --record -j 7`` on this layout took 29
minutes beside run 34's sign-off lines. Every check passed but two: the
top-layer row of the routing check (the ``tool:`` row, the same 49 pad
nets) and the record item, which wrote the 24 figures to
``runs/signoff.csv`` and then failed only because its pending row had
nothing left to excuse::

    FAIL  record       0 of 1 items passed, 0 s
          fail pending/cell_area_um2: nothing fails under the pending row
          bologna:record:cell_area_um2: remove the row

The row was removed with the recorded figures (commit d10bb4d).

==================  ============  ============
Figure              Run 18        Run 33
==================  ============  ============
Cell area           450,490 um2   459,691 um2
Setup slack         0.089 ns      0.022 ns
Hold slack          0.074 ns      0.056 ns
Power, func         42.18 mW      42.32 mW
Wire length         2.039 m       2.019 m
Synthesised cells   19,282        19,460
==================  ============  ============

Run 34: release run from a clean checkout (commit 8638717)
==========================================================

``make signoff`` from a clean clone of commit 8638717 with an empty HOME
took 107 min 51 s, for 29 minutes beside run 33's record run. The repair
stage's log matched run 33's line for line but for the round times, and the
final netlists are equal. Every step passed:

======================================  ==================================
Step                                    Result
======================================  ==================================
Clock check, core skew slow             0.390 func, 0.400 bist,
                                        0.428 ns capture
Clock check, typical and fast           0.364 and 0.304 ns worst
Clock check, board and SPI              0.332 and 0.010 ns
Board clock insertion                   3.18 ns
Strict antenna deck                     no marker (11.3 min, 4 threads)
Chain, floorplan, hold share, reset,    pass, hold share 3.87 %
shift and BIST simulation
Power, func, shift, capture, bist       42.32, 18.41, 7.29, 47.65 mW,
                                        ir passed
Hand-off views and check                pass
Bad inputs of the own checks            52 and 12, each failed as expected
======================================  ==================================

Its ``signoff run`` ended SIGNOFF OPEN on the top-layer row and on the
record item, since run 34's checkout still held release 1.0's figures
(cell area 459,691 against 450,490 um2). ``make signoff-run`` in the same
checkout, updated to commit d10bb4d with run 33's figures, took 20
minutes::

    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF OPEN bologna (not signed off): 29 passed; open: routing; not
    applicable: frozen, rebuilt, levels, faults

Setup WNS is 0.022 ns at the slow corner in func and bist, from a lane 2
checker flip-flop on the group 2 clock, which the repair stage delays by
three buffers, into the slot tracker. Hold WNS is 0.056 ns at the fast
corner. The worst paths are in ``runs/34-worst-paths.txt``.

Not done: the top-layer row of the routing check stays a ``tool:`` row (the
same 49 pad nets, each at its bond pad), so the release is not signed off.
The repair stage's strict ratio is a rule matched to the deck on run 31's
layout, and the deck itself remains the check.
