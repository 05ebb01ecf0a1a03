============================================
Run 02: placement on the designed floorplan
============================================

The chip was taken through synthesis, floorplan, global placement, repair
and detailed placement (``make place``, 8 threads) on the die of 1,947 by
2,666 um with a core of 1,226.4 by 1,942.92 um, at commit 3643e96. Timing
below is at the slow corner (1.08 V, 125 C) with ideal clocks, 5 % derates
and the specification's uncertainty, from the database after detailed
placement.

Three faults were found on the way, each in the constraints.

Recovery of the SPI transfer reset
----------------------------------

The first placement reported the falling-edge ``spi_miso`` register as the
worst endpoint::

    spi_cs_n -> u_core.u_spi_target.spi_miso/RESET_B   recovery   -4.78 ns

``spi_cs_n`` was timed 50 ns after the rising edge of ``spi_sck``, which is
exactly when the falling-edge register is clocked. Timing it from the
falling edge instead moved the failure to the enable of the ``spi_miso``
pad, a path that then had to arrive 40 ns after a falling edge and leave
40 ns before the next rising edge::

    spi_miso (output)   required 57.00   arrival 95.73   slack -38.73

A mode 0 host changes ``spi_cs_n`` within a period after a rising edge, and
40 % of the period is the budget of every SPI pin. With ``spi_cs_n`` at most
40 ns after the rising edge both paths meet: ``spi_miso`` has 2.13 ns.

Mode pins in the flow constraints
---------------------------------

The flow's own SDC leaves ``test_mode``, ``scan_enable`` and ``bist_mode``
free so that scan paths are repaired too, and gave all three an arrival of
3.4 ns (40 % of the core period). ``test_mode`` selects every reset bypass
and feeds the tracker's flush term, so repair worked on paths that never
toggle in use, and the flow reported::

    detailed place report_wns   wns max -0.85
    detailed place report_tns   tns max -202.93

``test_mode`` and ``bist_mode`` change only while ``rst_n`` is low, so they
now arrive at the clock edge. ``scan_enable`` keeps 3.4 ns, which covers its
timing in capture.

Results
-------

The figures before and after are listed below.

=============================  ==========  =========
Figure                         Before      After
=============================  ==========  =========
Flow SDC, WNS ns               -0.85       -0.02
Flow SDC, TNS ns               -202.93     -0.05
func SDC, WNS ns               not run     -0.02
func SDC, worst endpoint       not run     slot tracker ``length_q``
Starting utilization           52.98 %     52.98 %
=============================  ==========  =========

The worst func path, from the report of the database after detailed
placement, is shown below with its middle cut::

    Startpoint: u_core.u_control_regs.control[2]$_DFFE_PN1P_
    Endpoint: u_core.u_slot_tracker.length_q[164]$_DFFE_PN0P_
         0.47    0.47 ^ u_core.u_control_regs.control[2]$_DFFE_PN1P_/Q
         ...
         1.51    5.17 ^ _18437_/Y (sg13g2_nor4_1)
         ...
         0.10    7.84 v _28898_/Y (sg13g2_o21ai_1)
                 7.81   data required time
                -7.84   data arrival time
                -0.02   slack (VIOLATED)

It runs from a lane enable through the tracker's close condition into its
length table, and its largest step is an unsized four-input NOR with a
1.71 ns slew, which timing repair after the tree is expected to size.

The func figure is within 5 % of the 8.474 ns period. The worst func paths
run from the tracker's verdict compare into its length table. The host
outputs have 6.33 ns of slack before any clock tree exists.

Not checked in this run: clocks (ideal), hold, routing, and the scan chains,
which are not stitched.
