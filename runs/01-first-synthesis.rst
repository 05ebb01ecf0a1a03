=====================================
Run 01: first synthesis, SLOTS 4 and 8
=====================================

The complete RTL was synthesized by the flow's synthesis step (``make
synth``) at both accepted slot counts, with the same settings, at commit
2ca152f (RTL of commit 3643e96 apart from the top's default). Logic cells are
counted from ``synth_stat.txt`` with pads, macros, buffers and tie cells left
out.

The counts are given below.

=========  ===========  ================  ===========  ==============
SLOTS      Logic cells  Buffers and ties  Flip-flops   Cell area um2
=========  ===========  ================  ===========  ==============
4          14,803       1,603             2,948        about 319,600
8          17,260       1,973             3,271        358,545
=========  ===========  ================  ===========  ==============

The cell area is the flow's floorplan figure, with flip-flops counted at their
scan size and one tie cell per tied pin.

Neither count is near the planned 30,000 cells. The slot tables are the only
part that grows with SLOTS, and the rest of the chip is about 12,000 cells at
either value. SLOTS 8 is the nearer, so the product is built with SLOTS 8, and
the planned size is corrected to about 17,300 logic cells. Nothing was added
or removed to move the count.

What was not checked: the count after scan insertion and repair, which the
placement run reports.
