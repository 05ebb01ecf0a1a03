=========================================
Run 07: wire parasitics fitted to routing
=========================================

The routed database of run 06 was timed with the flow's own extraction
(6_final.spef, the platform's RC rules), one corner a session, with each
mode's constraints. The flow had closed setup at global routing, but the
extraction read::

    u_core.u_merge_engine.out_data[16]$_DFF_P_/D   10.66   12.20   -1.54 (VIOLATED)
    func, slow corner: setup WNS -1.537 ns, TNS -139.6 ns, 356 endpoints

The worst paths ran between the lane buffer column and the merge engine on
single nets over 1.2 mm long, for example::

    1    0.464    1.451    0.966    6.370 ^ place9582/X (sg13g2_buf_2)
    1    0.151    1.667    2.534    8.904 v _19384_/Y (sg13g2_a22oi_1)

Cause
-----

The platform's wire values are not those of its extraction rules. A least
squares fit of each routed net's extracted capacitance to its length on
each layer (24,600 nets, median error 12 %) gave the figures below, per um.

==========  ======================  ======================
Layer       Platform estimate       Fitted to extraction
==========  ======================  ======================
Metal2      0.169 fF, 2.54 ohm      0.117 fF, 0.44 ohm
Metal3      0.183 fF, 1.54 ohm      0.177 fF, 0.44 ohm
Metal4      0.166 fF, 0.63 ohm      0.152 fF, 0.44 ohm
Metal5      0.086 fF, 0.68 ohm      0.191 fF, 0.44 ohm
Via1-4      2 ohm                   20 ohm
==========  ======================  ======================

The resistances agree with the technology LEF (0.103 ohm a square at
0.2 um, 20 ohm a via). Over all nets the capacitance was only 5 % above the
estimate, but the long nets, which global routing puts on Metal5, carried
more than twice the estimate there, and repair had left them on small
buffers. The net above was 437 fF extracted against 270 fF estimated.

Fix
---

The fitted values now serve every estimate from the floorplan on
(``LAYER_PARASITICS_FILE``), with placement estimates at the routed mix of
layers. The whole flow was run again.

Results
-------

The routed databases before and after are compared below (extraction,
one corner a session, ns).

================================  ================  ================
Figure                            Run 06            Run 07
================================  ================  ================
func setup WNS, slow              -1.537            -0.358
func setup TNS, slow              -139.6            -14.5
func setup endpoints below 0      356               95
func hold WNS, slow / fast        -0.143 / -0.208   0.120 / -0.040
capture setup / hold fast         0.309 / 0.017     0.841 / -0.087
shift setup slow / hold fast      -0.416 / 0.017    0.271 / -0.087
Clock insertion, core, slow       3.0 (estimate)    2.6
Standard cell area, um2           438,816           435,944
Flow to detailed route            28 min            21 min
================================  ================  ================

The remaining setup misses are the slot tracker's verdict paths (20 cell
levels from a lane checker into the length table), which the global route
estimate still read 0.36 ns better than the extraction. The next run gives
the tree and global route repair a setup margin of 0.4 ns and a hold
margin of 0.15 ns.
