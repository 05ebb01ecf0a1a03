===================================================
Run 05: hold after the clock tree, and test modes
===================================================

The first runs of the flow's clock tree stage (``make cts``, 8 threads, on
the stitched placement) built the tree of run 04 and then stopped in hold
repair. Repair moved nothing for hundreds of passes::

    Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS     | Endpoint
         1300 |       0 |       0 |            0 |    +0.3% |  -2.564 | -2017.337 | u_core.g_lane[1].u_lane_capture.data_q[1]$_DFF_P_/D
          270 |       0 |       0 |            0 |    +0.1% |  -2.078 | -1602.677 | u_core.u_spi_target.receive_shift[21]$_DFF_PN0_/SCE

Both runs were stopped. The balanced database before repair was timed one
corner at a time with the flow constraints, and the misses were grouped by
start and end pin. Six causes were found.

Causes and fixes
----------------

``scan_enable`` reached 3,087 scan enable pins, and in test mode ``rst_n``
reached every reset pin, both with no input delay against a tree of 3 ns::

    scan_enable->SCE core_clk     2080   -2.006
    rst_n->RESET_B spi_test_clk     80   -1.961

Hold repair would need a delay cell at each pin. A chain of delay cells now
stands beside each pad, grown until the hold from the pin meets the margin
at both corners or one more cell would break its setup (3 cells on
``scan_enable``, 4 on ``rst_n``), and repair takes the rest.

The flow constraints gave ``scan_enable`` 3.4 ns of the 8.474 ns core
period, which left 0.75 ns for that chain. Capture, the only mode in which
it switches, gives it 30 ns. The flow constraints now give it the whole
core period.

In a session with both corners, the generated test clocks at the branch
multiplexers took the slow corner's latency up to the multiplexer at the
fast corner too. The same removal path read::

    one corner loaded      -0.07 ns
    both corners loaded    -1.17 ns

so repair chased misses that no corner has. The flow constraints now
propagate ``core_clk`` itself through the multiplexers after the tree, and
keep the ports that are timed against a pad clock from it with three false
paths, as the exclusive clock groups did before.

``test_mode`` and ``bist_mode`` drew hold misses on 110 paths
(-1.20 ns). Both are constant in every sign-off mode, so the flow
constraints now cut their hold checks.

The chain on ``scan_enable`` put 2.7 ns into the capture path from
``scan_enable`` to the scan-out multiplexers and ``host_data``, which has
10 ns from pad to pad and already missed by 1.1 ns on unit-drive cells::

    host_data[15] (output)   28.50   32.85   -4.35 (VIOLATED)

The loads of ``scan_enable`` whose logic reaches a pad are now taken
straight from the pad, ahead of the chain, and the cells on those paths get
the strongest drive of their kind.

In shift, ``host_data`` and ``host_valid`` are read against the group 0
clock forwarded on ``host_sof``, through the same pads. They missed hold by
0.27 ns at the fast corner. Two delay cells now stand behind each scan-out
buffer and in front of the ``host_valid`` pad.

Results
-------

The figures below are from the stage's database, timed one corner at a time
with each mode's own constraints and placement parasitics (ns).

=========================  ===============  ===============
Figure                     First run        After
=========================  ===============  ===============
Flow SDC, hold WNS         -2.42            0.02
Flow SDC, hold TNS         -1,705           0.00
Hold buffers from repair   not reached      93
Repair run time            stopped          8 s
func setup, slow           not reached      0.039
func hold, slow / fast     not reached      0.055 / 0.041
capture setup, slow        -4.35            0.401
capture hold, fast         not reached      0.020
shift hold, fast           -0.273           0.056
bist setup / hold, slow    not reached      0.039 / 0.055
=========================  ===============  ===============

The fixed delay behind the scan-out buffers and ``host_valid`` is sized
from the shift report and is not measured by the flow, which has no shift
constraints. The parasitics are estimates from placement.
