====================================================
Run 08: synthesis to GDS with margins and metal fill
====================================================

The flow was run from synthesis to the final GDS in one pass (``make gds``,
8 threads) with the fitted wire parasitics of run 07, repair margins of
0.4 ns for setup and 0.15 ns for hold at the tree and global route, and the
layout fill described below. It took 36 minutes: detailed routing 12 min 52 s,
global routing with repair 6 min 06 s, the tree with its hooks 3 min 57 s,
the seal ring and fill 8 min.

Timing
------

The routed database was timed with the flow's extraction, one corner a
session, with each mode's own constraints (ns).

=========  ==============  ==============  ==============  ==============
Mode       Setup, slow     Hold, slow      Setup, fast     Hold, fast
=========  ==============  ==============  ==============  ==============
func       -0.020          0.241           4.081           0.035
capture    0.853           0.420           2.876           0.035
shift      0.753           0.420           3.782           0.132
bist       -0.020          0.241           4.081           0.035
=========  ==============  ==============  ==============  ==============

Four endpoints in the slot tracker's length table miss setup by up to
20 ps (TNS -0.063 ns). Repair reached only +0.09 ns of its 0.4 ns margin on
those paths, which run 20 cell levels from a lane checker's verdict. The
extraction uses the flow's single set of rules, not sign-off's slow and
fast RC corners, so the slow corner will read somewhat worse at sign-off.

Clock tree
----------

The arrivals from each clock's pin at the slow corner, extracted, are
listed below (ns).

=================================  =======  =======  =======  =======
Branch                             Min      Mean     Max      Skew
=================================  =======  =======  =======  =======
Core group 0                       2.514    2.679    2.891    0.377
Core group 1                       2.588    2.742    2.852    0.264
Core group 2                       2.542    2.711    2.848    0.306
Core group 3                       2.610    2.872    3.109    0.498
Core, all flip-flops               2.514    2.741    3.109    0.595
SRAM clock pins                    1.911    1.996    2.086    0.175
Board, lanes 0 and 1               2.062    2.220    2.441    0.379
Board, lanes 2 and 3               2.126    2.231    2.315    0.189
Board, host port                   2.136    2.171    2.244    0.108
Board, output buffer read data     2.553    2.557    2.564    0.011
Board, all flip-flops              2.062    2.236    2.564    0.502
Output buffer port B clock         2.931    2.934    2.937    0.006
SPI                                1.277    1.284    1.290    0.014
=================================  =======  =======  =======  =======

The SRAM clock pins lead the core flip-flops by 0.74 ns on the mean. At
the fast corner the core skew is 0.39 ns and the board skew 0.25 ns. The
core skew of 0.595 ns leaves almost nothing under the 0.6 ns limit. Group
3 was the widest branch in this placement.

Layout
------

Global routing ended with no overflow (13 % of the resources used) and
detailed routing with no violation. Global routing placed 189 antenna
diodes and detailed routing 2 more, after which no net and no pin broke an
antenna rule. Hold buffers and the delay chains come to 11,100 um2, 2.5 %
of the 441,988 um2 of standard cells.

The first layouts of runs 06 and 07 failed the kit's density deck:

==========  ==============  ==============  =====================
Layer       Run 06          Run 07          Run 08 fill, on run 07
==========  ==============  ==============  =====================
Activ       34.88 %         35.82 %         35.82 %
GatPoly     15.14 %         15.33 %         15.33 %
Metal2      30.31 %         32.54 %         42.99 %
Windows     14              5               0
==========  ==============  ==============  =====================

Activ and GatPoly fill are now laid in three passes (a pair of tiles, then
each layer alone in what the pair leaves), because the SRAM views carry no
bit-cell array and GatPoly falls short of 15 % without it. Metal fill now
enters the I/O cells and the standard cell rows where a layer is free, as
the kit's own filler does, but stays off the bond pads and, below Metal5,
off the SRAMs. It takes the densest pattern that keeps each layer under
52 % of the die, then 1 um squares where a layer is still short (Metal2,
crowded by pin access). Metal5 above the SRAMs carries only the grid and
is filled too, which cleared the last 800 um windows.

The GDS pins are on the kit's pin datatype (2) with their labels on 25,
over drawn metal of the bond pads, so no copy of pin shapes is needed for
IHP's decks.
