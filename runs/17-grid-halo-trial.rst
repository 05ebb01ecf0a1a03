======================================
Run 17: SRAM grid halo of 2 um (trial)
======================================

Run 17 tried the fix for the VSS drop found in runs 12 and 13: the SRAM
macro grid's halo was cut from 4 to 2 um in ``flow/pdn.tcl``, so that the
rail nearest each SRAM keeps its via stacks to TopMetal1. It was ``make
signoff`` from a clean checkout of that change (8 threads), followed by a
whole run with ``--record`` on its layout (20 min 7 s). The change was not
taken into the project.

The flow reached the filled GDS in 40 min 36 s. The routed chip read
-0.19 ns of setup at the sign-off corners and +0.10 ns after the post-route
repair (398 nets rerouted). Every own check passed. The sign-off::

    SIGNOFF FAIL bologna (not signed off): 24 passed; failed: slack, clocks;
    open: mutants, routing

    fail output_setup/capture/slow_1p08V_125C: -0.39536 ns (at least 0), scan_enable to host_data[10]; 4 of 19 endpoints miss
    fail slew/func/typ_1p20V_25C: 155.09 ps (at most 150), u_core.u_host_port.g_full_sync[0].u_full_sync.stage1$_DFF_PN0_/CLK; 4 of 3271 pins over

The drop went where it was meant to go, but the new placement exposed two
faults that runs 13 to 16 had not met. A hold cell (``hold12021``,
dlygate4sd3_1, 1.08 ns) stood between the ``scan_enable`` pad and the loads
that the tree stage takes straight from the pad for the scan-out selects.
The flow's constraints leave that capture path to the pads untimed, so hold
repair was free to put delay on it. Four host port clock pins again read
just over 150 ps, from a leaf net under the 150 um reach that the tree stage
allows.

=====================================  ==============  ==============
Figure                                 Run 13          Run 17
=====================================  ==============  ==============
Static IR, func, VDD / VSS             0.38 / 1.44 %   0.32 / 0.30 %
Power, func traffic window             42.45 mW        41.35 mW
Setup WNS, func, slow                  0.031 ns        0.10 (flow)
Capture output setup, slow             0.748 ns        -0.395 ns
Hold WNS, every mode and corner        0.027 ns        0.037 ns
Clock pins over 150 ps, typical        0               4 (155 ps)
Core skew, func, slow (own check)      0.413 ns        0.413 ns
Hold cells, share of cell area         2.49 %          2.27 %
Standard cell area                     450,459 um2     446,709 um2
=====================================  ==============  ==============

The halo change stands as the fix for the drop. Before it is taken, the
``scan_enable`` branch to the scan-out selects needs to be kept from hold
repair (or timed in the flow against capture's budget), and the tree stage's
leaf reach needs to come down from 150 um.
