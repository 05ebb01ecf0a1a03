============================================
Run 12: repair at the sign-off RC corners
============================================

The flow was run again from the floorplan with the fixes of run 11 (commit
1ff4b4b, ``make gds``, 6 threads to global routing and 8 after), and judged
by a whole sign-off run (22 min 53 s) and the shift-power variant.

Global routing
--------------

The first global route overflowed by seven edges of one track each, in the
same place as in run 06 (x = 980 to 1,080 um, y = 1,620 to 1,713 um, where
the slot tracker meets the output buffer band)::

    Metal3          498406         95626           19.19%             1 /  0 /  5
    Metal5          771285         50577            6.56%             1 /  0 /  2
    [ERROR GRT-0116] Global routing finished with congestion.

The tree now carries its leaf and SRAM buffers and 486 hold buffers. Metal3
and Metal5 give up 0.30 and 0.05 of their tracks at global routing, in
place of 0.40 and 0.10, and the route then had no overflow (12.5 % of the
resources used). The repair after it then stopped on a kept scan-out
buffer::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_core.g_chain\[0\].u_scan_out.u_cell/A' is dont_touch.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net u_core.u_slot_tracker.length_q\[214\]

The scan-out buffers are now released for that stage and held again after
it by ``flow/route_kept.tcl``, which fails unless all 16 are still
buffers.

Post-route repair
-----------------

The routed chip, extracted at the sign-off corners, read -0.23 ns of setup
against -0.68 ns in run 11, so the corner factors and the slew margin in the
estimates did most of the work. The post-route stage rerouted 275 nets::

    eco: routed, extracted                     worst slack max -0.23   tns max -1.85
    eco: repaired and routed, extracted        worst slack max  0.09   tns max  0.00

A second round on the stage's own database stopped in every repair command
with EST-0104 (inconsistent parasitics state), also with placement estimates
and with no SPEF read, so the stage has one round and repairs setup with a
margin of 0.4 ns, the error of the global route estimate on the changed
nets in the first trial.

Sign-off
--------

The verdict was::

    SIGNOFF FAIL bologna (not signed off): 26 passed; failed: clocks, record;
    open: mutants, routing

Setup and hold met in every mode at every corner, and electrical, crossings,
DRC and LVS passed. The clock check failed on nine flip-flop clock pins at
the typical corner::

    fail slew/func/typ_1p20V_25C: 156.4 ps (at most 150), u_core.u_host_port.read_addr[5]$_DFFE_PN0P_/CLK; 9 of 3271 pins over

Their leaf buffer stood at (1,242, 1,285) um and the flip-flops 300 to
370 um below it. The tree stage now gives each leaf net whose flip-flops lie
more than 150 um from its driver a buf_16 at their centre (run 13). The
record item needs ``runs/signoff.csv``, which a recorded run writes.

Figures
-------

The figures before and after the fixes are listed below (slow corner unless
named).

=====================================  ==============  ==============
Figure                                 Run 11          Run 12
=====================================  ==============  ==============
Setup WNS, every mode                  -0.677 ns       0.087 ns
Setup TNS, func                        -29.38 ns       0
Hold WNS, every mode and corner        0.043 ns        0.101 ns
Clock pins over 150 ps, typical        9 (398 ps)      9 (156 ps)
Electrical items failed                36 of 37        0 of 37
Crossings unlisted, func and bist      11,780, 11,892  0, 0
Power, func traffic window             36.46 mW (a)    42.37 mW
Static IR, func, VDD / VSS             0.53 / 1.32 %   0.37 / 1.39 %
Power, shift window                    17.72 mW        18.01 mW
Static IR, shift, VDD / VSS            0.21 / 0.40 %   0.15 / 0.39 %
Standard cell area                     441,990 um2     449,700 um2
Hold cells, share of cell area         2.52 %          2.48 %
Core skew, func (own check)            0.620 ns        0.487 ns
Board insertion, max (own check)       2.62 ns         2.74 ns
DRC markers, LVS                       0, pass         0, pass
=====================================  ==============  ==============

(a) over the whole workload run, not the traffic window.

The VSS drop in func mode concentrates in two bands of rows along the lane
buffer SRAMs (y = 1,600 to 1,800 um and 800 to 1,000 um, x = 400 to
1,000 um), at 11 to 16.6 mV against 2 to 4 mV elsewhere, while VDD in the
same rows stays under 4.4 mV. The drop is within the limit of 1.6 %
(19.2 mV). The cause was found on the layout of run 13: along a row at
y = 1,708 um the drop rises from 3.7 mV at the SRAM's ends to 17.3 mV at
its middle, while one row lower it is 2.0 mV. That row's VSS rail, the one
nearest lane buffer 1, is crossed by seven TopMetal1 stripes and carries no
via stack, while the two rails below it carry seven each. The same holds
for the nearest rail of every SRAM (VSS at lane buffers 1 and 2, VDD at the
output buffers): the grid generator leaves out each stack whose upper
enclosure reaches into the SRAM grid's 4 um halo. No fix was run.
