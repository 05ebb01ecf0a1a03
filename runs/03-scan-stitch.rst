===================================
Run 03: placement with scan chains
===================================

The placement of run 02 was repeated with the scan stitching hook after
global placement (``make place chain-check chain-check-cases shift-sim``, 4
threads). The hook assigns every scan flip-flop to a shift group, moves
core flip-flops between group gates until each group holds a quarter, and
stitches 16 chains through groups 3, 2, 1 and 0.

The groups before and after stitching are listed below, from the hook's
report ``3_scan_stitch.txt``.

=======  ====================  ===============
Group    Flip-flops in RTL     After stitching
=======  ====================  ===============
0        484                   818
1        1,201                 817
2        792                   817
3        792                   817
=======  ====================  ===============

All 384 moved flip-flops came out of group 1, which held the slot tracker,
the register file and BIST. Chains 0 to 4 hold 205 flip-flops and chains 5
to 15 hold 204, with 51 or 52 in each group.

The chain check passed (19 checks) and failed as intended on each of its
seven bad inputs. The shift simulation on the netlist written from the
placed database shifted 615 cycles, checked 6,587 bits at ``host_data`` and
the phase on ``host_sof``, with no error. It is a zero-delay simulation.

Repair inserted 146 buffers, against 12 without stitching, most of them to
split Q nets that gained a ninth load. Timing with the func SDC at the slow
corner, ideal clocks, after detailed placement::

    u_core.u_slot_tracker.length_q[165]$_DFFE_PN0P_/D   7.82   7.91   -0.09 (VIOLATED)
    host_data[9] (output)                              12.80   6.56    6.24 (MET)
    spi_miso (output)                                  57.00  55.01    1.99 (MET)

The figures against run 02 are given below.

==========================  ========  ========
Figure                      Run 02    Run 03
==========================  ========  ========
func WNS ns                 -0.02     -0.09
Flow SDC TNS ns             -0.05     -0.59
Design area um2             1,289,884 1,286,427
Scan chains                 none      16
==========================  ========  ========

Not checked: shift timing after a clock tree, and hold between the board
branches and the group clocks in shift, which need the tree.
