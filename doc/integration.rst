=========================
Bologna integration notes
=========================

1 Design
========

Bologna is a four-lane imaging-radar capture aggregator in IHP SG13G2. It
takes one packet per chirp from each of four transceiver lanes on the 25 MHz
board clock, checks the packets, lines up those of each chirp across the
lanes, and sends one frame per chirp to the radar processor over a 16-bit
host port. The core runs at 118 MHz and holds six two-port 512x32 SRAMs. The
processor configures the chip and reads its counters over SPI. The chip has
scan with staggered shift clocks and memory BIST.

The chip is one flat level named ``bologna``, with a ring of 67 pads, a seal
ring and metal fill. The die is 1,947 by 2,666 um and the core 1,226.4 by
1,942.92 um. The behaviour at the pins and in the registers is specified in
the Bologna interface specification, and the structure behind it in the
Bologna capture aggregator specification. These notes describe release 1.4,
a layout of the whole chip made by the main flow from the RTL that has
``LANE_STATUS`` at 0x06 and reads ``ID`` as 0xB011 (sections 12 and 13).
Its final layout is run 36, built by ``make signoff`` from a clean checkout
of commit ecb7fb0. It is not signed off, and section 11 gives what is open.

1.1 Hand-off views
------------------

``make handoff`` builds the views listed below into ``build/handoff`` from
the flow's final database, which is the layout of release 1.4. None of them
is committed. The views of earlier releases are not built from this
checkout. The views of run 36 passed the hand-off check (``make
handoff-check``).

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - View
     - Contents
     - File in ``build/handoff``
   * - GDS
     - Layout with seal ring and fill
     - ``gds/bologna.gds``
   * - LEF
     - Abstract of the chip with its pins and obstructions
     - ``lef/bologna.lef``
   * - Liberty
     - Timing model of the chip at the slow, typical and fast corners
     - ``lib/bologna_slow_1p08V_125C.lib``, ``lib/bologna_typ_1p20V_25C.lib``,
       ``lib/bologna_fast_1p32V_m40C.lib``
   * - Netlists
     - Logical netlist, and physical netlist with supply and fill connections
     - ``netlist/bologna.v``, ``netlist/bologna_physical.v``
   * - SPEF
     - Extracted parasitics at each RC corner of sign-off
     - ``spef/bologna_rcmax.spef``, ``spef/bologna_rcnom.spef``,
       ``spef/bologna_rcmin.spef``
   * - SDC
     - Constraints of the modes func, shift, capture and bist
     - ``sdc/func.sdc``, ``sdc/shift.sdc``, ``sdc/capture.sdc``,
       ``sdc/bist.sdc`` and the Tcl files that they read
   * - Pinout
     - CSV with each pad's name, side, order along the side, bond pad
       centre in um, direction and pad cell
     - ``bologna_pinout.csv``
   * - Chain definitions
     - Each scan chain with its scan-in and scan-out pins, length, flip-flops
       per group, and its flip-flops in shift order with group and clock edge
     - ``bologna.chains``

1.2 Corners
-----------

Setup is checked at the slow corner with 5 % on-chip variation, and hold at
the slow and fast corners. The corners are listed below.

====================  ============  ==========  ===========  ======================================
Corner                Core supply   Pad supply  Temperature  Use
====================  ============  ==========  ===========  ======================================
``slow_1p08V_125C``   1.08 V        3.0 V       125 C        setup, hold, insertion delay and skew
``typ_1p20V_25C``     1.20 V        3.3 V       25 C         power, IR drop, clock pin slew
``fast_1p32V_m40C``   1.32 V        3.6 V       -40 C        hold
====================  ============  ==========  ===========  ======================================

The slow and fast corners take the nominal extraction with 1.12 and 0.88
times its capacitance. The SRAM's fast Liberty view is characterized at
-55 C rather than -40 C.


2 Pinout
========

2.1 Pad ring
------------

There are 49 signal pads and 18 supply pads. Lanes 0 and 1 are on the west
side, lanes 2 and 3 on the south side, the host port on the east side, and
the clocks, reset, SPI and test pins on the north side. Each pad is kept at
least 1 um from its neighbours and from the corner cells. The pads of a side
stand in one or two groups, each spread evenly over its stretch of the side,
so the pitch differs from side to side.

The order counts from 1 along each side, from south to north on the west
and east sides and from west to east on the south and north sides. The
pinout CSV of the hand-off carries the centre of every bond pad, written
from the final layout, and is the reference for bonding and package design.

2.2 Pad list
------------

The pads are listed below in ring order. Inputs are ``sg13g2_IOPadIn``, and
supply pads are named by their instance, which the pinout CSV gives in its
instance column.

========================  =====  =====  =========  ==========================  =====================================================
Pad                       Side   Order  Direction  Pad cell                    Function
========================  =====  =====  =========  ==========================  =====================================================
``u_pad_iovdd_west0``     west   1      supply     ``sg13g2_IOPadIOVdd``       IOVDD, pad supply
``u_pad_iovss_west0``     west   2      ground     ``sg13g2_IOPadIOVss``       IOVSS, pad ground
``u_pad_vdd_west0``       west   3      supply     ``sg13g2_IOPadVdd``         VDD, core supply
``u_pad_vss_west0``       west   4      ground     ``sg13g2_IOPadVss``         VSS, core ground
``lane1_data[3]``         west   5      in         ``sg13g2_IOPadIn``          Lane 1 data bit 3, scan-in of chain 7
``lane1_data[2]``         west   6      in         ``sg13g2_IOPadIn``          Lane 1 data bit 2, scan-in of chain 6
``lane1_data[1]``         west   7      in         ``sg13g2_IOPadIn``          Lane 1 data bit 1, scan-in of chain 5
``lane1_data[0]``         west   8      in         ``sg13g2_IOPadIn``          Lane 1 data bit 0, scan-in of chain 4
``lane1_frame``           west   9      in         ``sg13g2_IOPadIn``          Lane 1 frame strobe
``lane0_data[3]``         west   10     in         ``sg13g2_IOPadIn``          Lane 0 data bit 3, scan-in of chain 3
``lane0_data[2]``         west   11     in         ``sg13g2_IOPadIn``          Lane 0 data bit 2, scan-in of chain 2
``lane0_data[1]``         west   12     in         ``sg13g2_IOPadIn``          Lane 0 data bit 1, scan-in of chain 1
``lane0_data[0]``         west   13     in         ``sg13g2_IOPadIn``          Lane 0 data bit 0, scan-in of chain 0
``lane0_frame``           west   14     in         ``sg13g2_IOPadIn``          Lane 0 frame strobe
``u_pad_vdd_south0``      south  1      supply     ``sg13g2_IOPadVdd``         VDD, core supply
``u_pad_vss_south0``      south  2      ground     ``sg13g2_IOPadVss``         VSS, core ground
``u_pad_iovdd_south0``    south  3      supply     ``sg13g2_IOPadIOVdd``       IOVDD, pad supply
``u_pad_iovss_south0``    south  4      ground     ``sg13g2_IOPadIOVss``       IOVSS, pad ground
``lane2_data[3]``         south  5      in         ``sg13g2_IOPadIn``          Lane 2 data bit 3, scan-in of chain 11
``lane2_data[2]``         south  6      in         ``sg13g2_IOPadIn``          Lane 2 data bit 2, scan-in of chain 10
``lane2_data[1]``         south  7      in         ``sg13g2_IOPadIn``          Lane 2 data bit 1, scan-in of chain 9
``lane2_data[0]``         south  8      in         ``sg13g2_IOPadIn``          Lane 2 data bit 0, scan-in of chain 8
``lane2_frame``           south  9      in         ``sg13g2_IOPadIn``          Lane 2 frame strobe
``lane3_data[3]``         south  10     in         ``sg13g2_IOPadIn``          Lane 3 data bit 3, scan-in of chain 15
``lane3_data[2]``         south  11     in         ``sg13g2_IOPadIn``          Lane 3 data bit 2, scan-in of chain 14
``lane3_data[1]``         south  12     in         ``sg13g2_IOPadIn``          Lane 3 data bit 1, scan-in of chain 13
``lane3_data[0]``         south  13     in         ``sg13g2_IOPadIn``          Lane 3 data bit 0, scan-in of chain 12
``lane3_frame``           south  14     in         ``sg13g2_IOPadIn``          Lane 3 frame strobe
``u_pad_iovdd_east0``     east   1      supply     ``sg13g2_IOPadIOVdd``       IOVDD, pad supply
``u_pad_iovss_east0``     east   2      ground     ``sg13g2_IOPadIOVss``       IOVSS, pad ground
``host_data[15]``         east   3      out        ``sg13g2_IOPadOut30mA``     Host data bit 15, scan-out of chain 15
``host_data[14]``         east   4      out        ``sg13g2_IOPadOut30mA``     Host data bit 14, scan-out of chain 14
``host_data[13]``         east   5      out        ``sg13g2_IOPadOut30mA``     Host data bit 13, scan-out of chain 13
``host_data[12]``         east   6      out        ``sg13g2_IOPadOut30mA``     Host data bit 12, scan-out of chain 12
``host_data[11]``         east   7      out        ``sg13g2_IOPadOut30mA``     Host data bit 11, scan-out of chain 11
``host_data[10]``         east   8      out        ``sg13g2_IOPadOut30mA``     Host data bit 10, scan-out of chain 10
``host_data[9]``          east   9      out        ``sg13g2_IOPadOut30mA``     Host data bit 9, scan-out of chain 9
``host_data[8]``          east   10     out        ``sg13g2_IOPadOut30mA``     Host data bit 8, scan-out of chain 8
``host_data[7]``          east   11     out        ``sg13g2_IOPadOut30mA``     Host data bit 7, scan-out of chain 7
``u_pad_vdd_east0``       east   12     supply     ``sg13g2_IOPadVdd``         VDD, core supply
``u_pad_vss_east0``       east   13     ground     ``sg13g2_IOPadVss``         VSS, core ground
``host_data[6]``          east   14     out        ``sg13g2_IOPadOut30mA``     Host data bit 6, scan-out of chain 6
``host_data[5]``          east   15     out        ``sg13g2_IOPadOut30mA``     Host data bit 5, scan-out of chain 5
``host_data[4]``          east   16     out        ``sg13g2_IOPadOut30mA``     Host data bit 4, scan-out of chain 4
``host_data[3]``          east   17     out        ``sg13g2_IOPadOut30mA``     Host data bit 3, scan-out of chain 3
``host_data[2]``          east   18     out        ``sg13g2_IOPadOut30mA``     Host data bit 2, scan-out of chain 2
``host_data[1]``          east   19     out        ``sg13g2_IOPadOut30mA``     Host data bit 1, scan-out of chain 1
``host_data[0]``          east   20     out        ``sg13g2_IOPadOut30mA``     Host data bit 0, scan-out of chain 0
``host_valid``            east   21     out        ``sg13g2_IOPadOut30mA``     Half valid, BIST done in bist mode
``host_sof``              east   22     out        ``sg13g2_IOPadOut30mA``     Start of frame, BIST fail in bist mode, ``shift_clk0`` in shift
``host_ready``            east   23     in         ``sg13g2_IOPadIn``          Host ready
``u_pad_iovdd_east1``     east   24     supply     ``sg13g2_IOPadIOVdd``       IOVDD, pad supply
``u_pad_iovss_east1``     east   25     ground     ``sg13g2_IOPadIOVss``       IOVSS, pad ground
``u_pad_vdd_north0``      north  1      supply     ``sg13g2_IOPadVdd``         VDD, core supply
``u_pad_vss_north0``      north  2      ground     ``sg13g2_IOPadVss``         VSS, core ground
``core_clk``              north  3      in         ``sg13g2_IOPadIn``          Core clock, test clock in shift and capture
``board_clk``             north  4      in         ``sg13g2_IOPadIn``          Board clock
``rst_n``                 north  5      in         ``sg13g2_IOPadIn``          Chip reset, active low, asynchronous
``spi_sck``               north  6      in         ``sg13g2_IOPadIn``          SPI clock
``spi_cs_n``              north  7      in         ``sg13g2_IOPadIn``          SPI select, active low
``spi_mosi``              north  8      in         ``sg13g2_IOPadIn``          SPI data from the host
``spi_miso``              north  9      out        ``sg13g2_IOPadTriOut16mA``  SPI data to the host, driven while ``spi_cs_n`` is low
``test_mode``             north  10     in         ``sg13g2_IOPadIn``          Scan test mode, static
``scan_enable``           north  11     in         ``sg13g2_IOPadIn``          Scan shift enable
``bist_mode``             north  12     in         ``sg13g2_IOPadIn``          Memory BIST mode, static
``u_pad_vdd_north1``      north  13     supply     ``sg13g2_IOPadVdd``         VDD, core supply
``u_pad_vss_north1``      north  14     ground     ``sg13g2_IOPadVss``         VSS, core ground
========================  =====  =====  =========  ==========================  =====================================================


3 Supplies and power grid
=========================

3.1 Supply pads
---------------

The core and the pad ring have separate supplies. The supply pads are listed
below.

=========  ==========  ====  ======================  ========================================
Net        Nominal     Pads  Pad cell                Sides
=========  ==========  ====  ======================  ========================================
VDD        1.2 V       5     ``sg13g2_IOPadVdd``     one west, one south, one east, two north
VSS        0 V         5     ``sg13g2_IOPadVss``     one west, one south, one east, two north
IOVDD      3.3 V       4     ``sg13g2_IOPadIOVdd``   one west, one south, two east
IOVSS      0 V         4     ``sg13g2_IOPadIOVss``   one west, one south, two east
=========  ==========  ====  ======================  ========================================

The static IR drop of section 10 was computed with the core supply fed at
all five VDD and all five VSS pads, so every core supply pad must be bonded.
IOVDD and IOVSS run only in the pad ring, where the pads join by abutment.

3.2 Core grid
-------------

The core grid carries VDD and VSS only. It is built from five parts:

* a core ring on TopMetal1 and TopMetal2 in the 40 um between the core and
  the pads, two 12 um rings 5 um apart and 4 um from the core, joined to
  the supply bus of every pad (5 um is the kit's least space beside a
  TopMetal2 line wider than 5 um over more than 50 um, rule TM2.bR),
* a TopMetal1 and TopMetal2 mesh over the core, 5 um stripes every 100 um,
  vertical on TopMetal1 and horizontal on TopMetal2,
* horizontal Metal5 stripes 2 um wide over the standard cells, one VDD and
  one VSS stripe every 60.48 um (16 rows), each midway between two rails and
  joined to TopMetal1 at every crossing,
* over each SRAM, horizontal Metal5 stripes 2.5 um wide every 20 um, joined
  to the SRAM's upright Metal4 supply bars and to TopMetal1,
* Metal1 followpin rails along the standard cell rows, each joined to
  TopMetal1 by a via stack of up to four cut columns under every TopMetal1
  stripe of its net, the rails next to each SRAM included.

No signal is routed above Metal5. The layers above it hold the supply ring
and mesh, the pads and their bond pads.


4 Clocks
========

4.1 Clock sources
-----------------

The three pad clocks are asynchronous to each other. The board clock is
shared system-synchronously with the transceivers and the host. The clocks
are listed below with their periods in each mode.

.. list-table::
   :header-rows: 1
   :widths: 20 12 28 40

   * - Clock
     - Pin
     - Period
     - Source and use
   * - ``core_clk``
     - ``core_clk``
     - 8.474 ns (118 MHz) in func and bist, 10 ns in shift, 50 ns in
       capture
     - Board source in func and bist, tester in shift and capture. It is
       the only clock in the test modes.
   * - ``board_clk``
     - ``board_clk``
     - 40 ns (25 MHz) in func and bist
     - Board clock of the transceivers and host. Held low in shift and
       capture.
   * - ``spi_sck``
     - ``spi_sck``
     - 100 ns or longer (10 MHz) in func and bist
     - SPI host, mode 0, running only during a transfer. Held low in shift
       and capture.
   * - ``shift_clk0`` to ``shift_clk3``
     - none
     - 40 ns in shift, rising at 0, 10, 20 and 30 ns of each shift cycle
     - Generated by the four group clock gates from ``core_clk``
   * - ``shift_clk_forwarded``
     - ``host_sof``
     - 40 ns in shift
     - ``shift_clk0`` forwarded to the pin, the reference for scan-out

The constraints keep 3 % of each period as setup uncertainty and 50 ps as
hold uncertainty, so clock jitter at the pins must stay within those
figures.

4.2 Clock tree
--------------

The lane and host budgets of section 5 are taken at the pins against the
board clock edge at the ``board_clk`` pin. The insertion delay of the board
tree is inside the chip and already within those budgets. Skew is judged
over every clock sink of a domain, the SRAM clock pins included, and a
falling-edge flip-flop is judged from the falling edge of its source.
The core SRAM clock pins are balanced with the core flip-flops. Port B of
each output buffer is clocked through a read clock gate beside its
multiplexer and arrives just after the board flip-flops, and in bist mode
it takes the core clock. The figures of release 1.4 are listed below, from
the own clock check of run 36 at the slow corner, which is the worst of the
three, and the clock-pin slew from sign-off at the typical corner.
Latencies run from the clock pin, and the SRAM rows give the mean of the
pins against that of the rising-edge flip-flops of the same clock.

=========================================  ============  ========================  ======
Figure                                     Limit         Measured                  Run
=========================================  ============  ========================  ======
Board clock insertion, from its pin        < 3.5 ns      2.95 to 3.40 ns           36
Core clock latency, flip-flops             none          3.46 to 3.97 ns           36
Skew, core domain, func                    < 0.6 ns      0.363 ns                  36
Skew, core domain, bist                    < 0.6 ns      0.468 ns                  36
Skew, core clock, capture                  < 0.6 ns      0.510 ns                  36
Skew, board domain, func and bist          < 0.6 ns      0.441 ns                  36
Skew, SPI domain, func and bist            < 0.6 ns      0.177 ns                  36
Skew, each group clock, shift              < 0.6 ns      0.486 ns worst            36
Core SRAM clock pins, func                 none          3.61 to 3.77 ns,          36
                                                         0.049 ns before
Output buffer port B, func                 none          3.23 to 3.26 ns,          36
                                                         0.059 ns after
Clock-pin slew, typical                    150 ps        36 ps                     36
=========================================  ============  ========================  ======

The tree stage balances on placement estimates, and routing spreads the
branches further. The post-route repair therefore reads every sink's
arrival from the extraction and delays the early sub-trees with 46 buffers,
as section 5.3 of the Bologna capture aggregator specification describes.
It gives the SPI tree no delay, since that delay would take the
``spi_miso`` output below 0.05 ns of setup slack. In func the core skew is
0.365 ns at the typical corner and 0.326 ns at the fast corner. Capture has
the largest core skew because the host and SPI branches, which take the
core clock in capture, arrive first at 3.46 and 3.49 ns, against 3.97 ns
for the latest core flip-flop.


5 Board budgets
===============

5.1 Functional and BIST modes
-----------------------------

Every budget holds at both corners and is taken at the pins. The lane
and host pins are referred to the rising edge of ``board_clk`` at its pin,
and the SPI pins to ``spi_sck``. Any skew between the board clock at the
chip and at the transceivers or the host must come out of the board
share. The budgets and what the board must meet are listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 16 18 42

   * - Pins
     - Reference
     - Delay, max and min
     - The board must
   * - ``lane*_data``, ``lane*_frame``
     - ``board_clk`` rising
     - input 16 ns, 2 ns
     - Change the pins no earlier than 2 ns and settle them no later than
       16 ns after the edge.
   * - ``host_ready``
     - ``board_clk`` rising
     - input 26 ns, 2 ns
     - Change the pin no earlier than 2 ns and settle it no later than
       26 ns after the edge.
   * - ``host_data``, ``host_valid``, ``host_sof``
     - ``board_clk`` rising
     - output 26 ns, 0 ns
     - Fit the trace, the setup time of the host and the clock skew into
       26 ns.
       The chip changes its outputs no earlier than the edge at its pin and
       has them valid at most 14 ns after it, so the budget leaves no
       margin for the hold time of the host.
   * - ``spi_mosi``
     - ``spi_sck`` falling
     - input 40 ns, 0 ns
     - Change the pin within 40 ns after the falling edge.
   * - ``spi_cs_n``
     - ``spi_sck`` rising
     - input 40 ns, 0 ns
     - Lower the pin at least 60 ns before the first rising edge, raise it
       within 40 ns after the last, and keep it high for at least 100 ns
       between transfers.
   * - ``spi_miso``
     - ``spi_sck``
     - output 40 ns, 0 ns
     - Sample at the rising edge. The chip has the bit valid 40 ns before
       it.
   * - ``rst_n``
     - none
     - asynchronous
     - Release it while ``spi_cs_n`` is high (section 7).
   * - ``test_mode``, ``bist_mode``
     - none
     - static
     - Change them only while ``rst_n`` is low.

The lane budget leaves 24 ns of the 40 ns period to the chip, and the host
output budget 14 ns, which holds the board clock pad, the board tree, the
launch flip-flop and the output pad into 8 pF. The 2 ns input hold is met
inside the chip by delay cells between the pads and their registers. The
full pin timing is given in section 1.2 of the Bologna interface
specification.

5.2 Test modes
--------------

In shift every pin is timed against the group clock that launches or
captures it, at 40 % of its 40 ns period. In capture every pin is timed
against ``core_clk`` at 40 % of its 50 ns period. The budgets are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 16 34 22 28

   * - Mode
     - Pins
     - Reference
     - Delay, max and min
   * - shift
     - ``lane*_data`` (scan-in), ``lane0_frame``, ``lane1_frame``
     - ``shift_clk3``
     - input 16 ns, 0 ns
   * - shift
     - ``lane2_frame``, ``lane3_frame``
     - ``shift_clk2``
     - input 16 ns, 0 ns
   * - shift
     - ``spi_mosi``, ``spi_miso``
     - ``shift_clk1``
     - input and output 16 ns, 0 ns
   * - shift
     - ``host_ready``
     - ``shift_clk0``
     - input 16 ns, 0 ns
   * - shift
     - ``host_data`` (scan-out), ``host_valid``
     - ``shift_clk_forwarded`` at ``host_sof``
     - output 16 ns, 0 ns
   * - shift
     - ``host_sof``
     - ``shift_clk0``
     - output 16 ns, 0 ns
   * - capture
     - every input, ``scan_enable`` and ``rst_n`` among them
     - ``core_clk`` rising
     - input 20 ns, 0 ns
   * - capture
     - ``host_data``, ``host_valid``, ``host_sof``
     - ``core_clk`` rising
     - output 20 ns, 0 ns
   * - capture
     - ``spi_miso``
     - ``core_clk`` falling
     - output 20 ns, 0 ns

In both modes the tester holds ``board_clk``, ``spi_sck`` and ``spi_cs_n``
low and ``bist_mode`` at 0.

5.3 Drive and load
------------------

Every output is timed into an 8 pF board load, and every input is driven in
the timing by a ``sg13g2_buf_4`` output. The output pads' Liberty limits
(2.2 to 6.5 pF and 1.2 ns of slew) lie below the 8 pF load, while their
delay tables reach 10 pF for ``sg13g2_IOPadTriOut16mA`` and 30 pF for
``sg13g2_IOPadOut30mA``. Sign-off therefore excepts the outside pins of the
output pads from the load limits, with that reason. A board load above 8 pF
is outside what was timed.


6 Modes
=======

6.1 Mode pins
-------------

The four modes are set by three pins, as the next table shows.
``scan_enable`` has no effect while ``test_mode`` is 0, so in func and bist
the board may tie it to either level or leave it unconnected, and it may
change at any time.

=========  =============  ===============  =============  ===================================================
Mode       ``test_mode``  ``scan_enable``  ``bist_mode``  Pins in use
=========  =============  ===============  =============  ===================================================
func       0              any              0              All pins, as the interface specification gives
bist       0              any              1              Clocks, ``rst_n``, SPI, ``host_valid``, ``host_sof``
shift      1              1                0              ``core_clk``, ``rst_n``, scan-in, scan-out, ``host_sof``
capture    1              timed            0              ``core_clk``, ``rst_n``, ``scan_enable``, every data pin
=========  =============  ===============  =============  ===================================================

In capture ``scan_enable`` is low on every capture edge and is timed as an
input (section 5.2). In bist mode the lanes are ignored and ``host_data`` is
0. In shift and capture the memories are disabled and their clocks stopped,
and every internal reset follows ``rst_n`` directly.

6.2 Entering and leaving a mode
-------------------------------

``test_mode`` and ``bist_mode`` change only while ``rst_n`` is low.
``scan_enable`` changes freely in scan test, which is how shift and capture
alternate. The pin sequences are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Mode
     - To enter
     - To leave
   * - func
     - With ``rst_n`` low, set ``test_mode`` and ``bist_mode`` to 0, hold
       ``spi_cs_n`` high and run ``core_clk`` and ``board_clk``. Then raise
       ``rst_n``.
     - Lower ``rst_n``.
   * - bist
     - With ``rst_n`` low, set ``bist_mode`` to 1 and ``test_mode`` to 0,
       hold ``spi_cs_n`` high and run ``core_clk`` and ``board_clk``.
       Raising ``rst_n`` starts the march (section 9).
     - Lower ``rst_n``, then set ``bist_mode`` to 0.
   * - shift and capture
     - With ``rst_n`` low, set ``test_mode`` to 1, ``bist_mode`` and
       ``scan_enable`` to 0, and hold ``board_clk``, ``spi_sck`` and
       ``spi_cs_n`` low. Raise ``rst_n`` and run ``core_clk``. The chip is
       then in capture. Raising ``scan_enable`` enters shift and lowering it
       returns to capture (section 8).
     - Lower ``rst_n``, set ``test_mode`` to 0 and raise ``spi_cs_n``
       before ``rst_n`` rises again.


7 Reset
=======

``rst_n`` resets every clock domain asynchronously, and each domain leaves
reset on its own clock. The SPI target is the exception, because its clock
runs only during a transfer. It is held in reset while ``rst_n`` is low or
``spi_cs_n`` is high, and released by ``spi_cs_n`` falling. The chip reset
in func and bist mode runs as follows:

1. Lower ``rst_n``. Every unit is reset, ``host_valid`` falls, the lanes
   and SPI transfers are ignored, and ``spi_miso`` is high impedance while
   ``spi_cs_n`` is high.
2. Set the mode pins and hold ``spi_cs_n`` high, with ``core_clk`` and
   ``board_clk`` running.
3. Raise ``rst_n`` while ``spi_cs_n`` is high. The core domain leaves reset
   two core cycles later, and the lane captures and the host port two to
   three board cycles after the core domain.
4. The first SPI transfer may start at once. ``spi_cs_n`` falls at least
   60 ns before the first rising edge of ``spi_sck``.

If ``rst_n`` rose while ``spi_cs_n`` is low, the SPI target would leave
reset on ``rst_n``, which is not timed against ``spi_sck``. The request to
the core and its held address and data are reset by ``rst_n`` only, so the
rise of ``spi_cs_n`` at the end of a transfer never raises a second
request.

After the reset ends, a lane capture waits until it has seen its strobe
low, so a packet already in progress is ignored whole. A packet whose strobe
rises eight or more board cycles after the reset ends, with the strobe low
in the cycle before, is always captured. The first frame on the host port
begins with ``host_sof``. The soft resets of the ``CTRL`` register act on
the datapath alone and are given in section 7 of the Bologna interface
specification.


8 Scan test
===========

8.1 Shift
---------

In shift ``core_clk`` runs at 100 MHz and the flip-flops shift in four
groups, one group per pad edge, so one shift cycle takes four pad edges
(40 ns). A phase counter selects the group, and it is held at 0 while
``scan_enable`` is low. The pad edges of each shift cycle are listed below,
counted from the first rising edge of ``core_clk`` after ``scan_enable``
rises.

=========  ==============  ==============================================================
Pad edge   Clock           Action
=========  ==============  ==============================================================
0          ``shift_clk0``  Group 0 shifts and launches scan-out, ``host_sof`` pulses high
1          ``shift_clk1``  Group 1 shifts
1 + 5 ns   ``shift_clk1``  The one falling-edge flip-flop shifts, at the falling edge
2          ``shift_clk2``  Group 2 shifts
3          ``shift_clk3``  Group 3 shifts and captures scan-in
=========  ==============  ==============================================================

``host_sof`` carries ``shift_clk0`` in shift, high through the high phase
of every pad edge 0, so the tester can read the phase from the pin. The
scan-out on ``host_data`` is valid from 16 ns before each rising edge of
``host_sof`` until that edge. The scan-in on the lane data pins may change
between 0 and 16 ns after pad edge 3.

While ``test_mode`` and ``scan_enable`` are both 1, ``host_data[c]``
carries the last flip-flop of chain c. A bit that group 3 captures in shift
cycle n therefore leaves on ``host_data`` after pad edge 0 of shift cycle
n + L - 1, where L is the chain's length. A pulse on ``rst_n`` during shift
clears the phase counter, so group 0 shifts at the first pad edge after
``rst_n`` rises. It also resets every flip-flop that has a reset, so the
chains must be loaded again after it.

8.2 Capture
-----------

With ``scan_enable`` low all four group gates are open and every flip-flop
runs on ``core_clk``, at 20 MHz in capture. ``scan_enable`` is timed only in
capture, at 40 % of the 50 ns period, so a change of ``scan_enable`` is
timed only with ``core_clk`` at the capture period. After ``scan_enable``
rises, ``host_data`` shows the captured value of the last
flip-flop of each chain before the first shift edge. The memories are
disabled, so every word of a frame in capture is undefined. Its length and
``host_sof`` follow section 3 of the Bologna interface specification.

8.3 Chains
----------

There are 16 chains. Chain c takes scan-in from ``lane(c/4)_data[c%4]`` and
drives scan-out on ``host_data[c]``. Every chain passes through groups 3,
2, 1 and 0 in that order, a quarter of its flip-flops in each, so no
lockup latch is needed. Every flip-flop is a scan flip-flop except the two
of the phase counter, and the scan enable of every scan flip-flop comes
from one gate (``u_scan_enable_gate``) that is high only while
``test_mode`` and ``scan_enable`` are both 1. The chains of release 1.4 are
listed below, from the committed chain file (``flow/chains/bologna.chains``).
In run 36 it matched the chain file of the placed design, and the chain
check passed.

=====  =================  =================  ======  ================================
Chain  Scan-in            Scan-out           Length  Flip-flops in groups 3, 2, 1, 0
=====  =================  =================  ======  ================================
0      ``lane0_data[0]``  ``host_data[0]``   206     52, 51, 51, 52
1      ``lane0_data[1]``  ``host_data[1]``   205     51, 51, 51, 52
2      ``lane0_data[2]``  ``host_data[2]``   205     51, 51, 51, 52
3      ``lane0_data[3]``  ``host_data[3]``   205     51, 51, 51, 52
4      ``lane1_data[0]``  ``host_data[4]``   205     51, 51, 51, 52
5      ``lane1_data[1]``  ``host_data[5]``   205     51, 51, 52, 51
6      ``lane1_data[2]``  ``host_data[6]``   205     51, 51, 52, 51
7      ``lane1_data[3]``  ``host_data[7]``   205     51, 51, 52, 51
8      ``lane2_data[0]``  ``host_data[8]``   205     51, 51, 52, 51
9      ``lane2_data[1]``  ``host_data[9]``   205     51, 52, 51, 51
10     ``lane2_data[2]``  ``host_data[10]``  205     51, 52, 51, 51
11     ``lane2_data[3]``  ``host_data[11]``  205     51, 52, 51, 51
12     ``lane3_data[0]``  ``host_data[12]``  205     51, 52, 51, 51
13     ``lane3_data[1]``  ``host_data[13]``  205     52, 51, 51, 51
14     ``lane3_data[2]``  ``host_data[14]``  205     52, 51, 51, 51
15     ``lane3_data[3]``  ``host_data[15]``  205     52, 51, 51, 51
=====  =================  =================  ======  ================================

The chains hold 3,281 flip-flops, 821 in group 0 and 820 in each of the
others. The longest chain loads in 206 shift cycles (8.24 us). The chain
definitions of the hand-off are written from the final database and list
every flip-flop of each chain in shift order from scan-in, with its group
and clock edge. One flip-flop, ``u_core.u_spi_target.spi_miso$_DFF_NN0_``
at place 102 of chain 4 (counted from 0 at scan-in), is clocked on the
falling edge of ``shift_clk1``. It stands first in the group 1 segment of
its chain, so it adds one stage like any other flip-flop.


9 Memory BIST
=============

9.1 Registers
-------------

Memory BIST runs March C- over all six SRAMs at once, on the core clock and
only in bist mode. It is started and read over SPI through the registers
listed below. The full register map is given in section 5 of the Bologna
interface specification.

=========  =================  ======  ====  =====================================================
Address    Register           Access  Bits  Field
=========  =================  ======  ====  =====================================================
0x03       ``BIST_CTRL``      WO      0     Write 1 to start the march
0x04       ``BIST_STATUS``    RO      0     Running
0x04       ``BIST_STATUS``    RO      1     Done, also shown on ``host_valid``
0x04       ``BIST_STATUS``    RO      2     Fail, also shown on ``host_sof``
0x04       ``BIST_STATUS``    RO      3     Refused, a start was written outside bist mode
0x04       ``BIST_STATUS``    RO      7:4   Fail mask of lane buffers 0 to 3
0x04       ``BIST_STATUS``    RO      9:8   Fail mask of output buffers 0 and 1
=========  =================  ======  ====  =====================================================

A write is a transfer of 24 rising edges of ``spi_sck``, which carries a
command byte with bit 7 set and the address in bits 6:0, then 16 data bits,
most significant first. A start is therefore the bytes 0x83, 0x00 and 0x01.
A read takes 32 edges, which carry the command byte with bit 7 clear, a
dummy byte, and 16 data bits that the chip drives on ``spi_miso``. A status
read begins with the byte 0x04.

9.2 Procedure
-------------

The march is run as follows:

1. Enter bist mode as section 6.2 gives. The march starts by itself when
   the core domain leaves reset. ``BIST_STATUS`` reads 0x0001 and
   ``host_valid`` and ``host_sof`` are low while it runs.
2. The march ends 5,155 core cycles (43.7 us at 118 MHz) after the core
   cycle that took the start. Running falls and done rises.
   ``host_valid`` follows done through a two-flop synchronizer and the pin
   register on ``board_clk``.
3. Read ``BIST_STATUS``. A pass reads 0x0002, with ``host_sof`` low. A
   fail sets bit 2 and ``host_sof``, and the fail mask names the SRAMs
   that gave a wrong read.
4. To run again, write 1 to ``BIST_CTRL``. The start reaches the core
   within four core cycles after the 24th rising edge of ``spi_sck``, and
   done and ``host_valid`` fall. A start written while the march runs
   starts it again from the beginning.

A start written outside bist mode is refused and sets bit 3, and it leaves
the datapath and the memories untouched. The registers stay accessible in
bist mode, and the counters do not count.

The BIST simulation of the final netlist (``make bist-sim``) runs this
procedure with one march after reset and one started over SPI. It requires
``host_valid`` to rise between 5,155 and 5,195 core cycles (43.7 to
44.0 us) after the rise of ``rst_n`` or the 24th edge of the start, and
``BIST_STATUS`` at 0x0002. In run 36 both marches passed on all six SRAMs,
each done after 5,169 core cycles.


10 Power
========

Power is the sign-off figure at the typical corner, from the final netlist
with its extracted parasitics on a simulated workload, and it includes the
pad cells. The static IR drop is that of the core supply. Its limit is 2 %
of the supply on each rail at 1.25 times the power of a workload, which is
1.6 % (19.2 mV) at the workload's own power. The figures of release 1.4 are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 34 14 14 14 14

   * - Mode
     - Workload
     - Power
     - IR drop, VDD
     - IR drop, VSS
     - Run
   * - func
     - full-load traffic, bench test=workload
     - 42.35 mW
     - 5.05 mV, 0.42 %
     - 3.84 mV, 0.32 %
     - 36
   * - shift
     - scan shift, random fill, bench test=shift
     - 18.43 mW
     - 2.05 mV, 0.17 %
     - 1.57 mV, 0.13 %
     - 36
   * - capture
     - two chirps at 20 MHz, bench test=capture
     - 7.30 mW
     - 1.09 mV, 0.09 %
     - 0.81 mV, 0.07 %
     - 36
   * - bist
     - one march on six SRAMs, bench test=bist
     - 47.69 mW
     - 6.07 mV, 0.51 %
     - 4.51 mV, 0.38 %
     - 36

Of the func figure, 11.6 mW is drawn by the pad cells and 30.7 mW from the
core supply. The pad supply IOVDD, which charges the 8 pF loads of the 18
host outputs, is not analysed for drop, because sign-off leaves out the pad
supplies, which feed no logic cell.


11 Sign-off state
=================

11.1 Measured figures
---------------------

The whole ``signoff run`` of release 1.4 is part of run 36, in which every
step of ``make signoff`` passed. It ended SIGNOFF OPEN on the top-layer
item of the routing check alone (section 11.2); every other check passed.
The main figures are listed below, at the slow corner with on-chip
variation unless named.

=====================================  ==================  ===========================================  ======
Figure                                 Limit               Measured                                     Run
=====================================  ==================  ===========================================  ======
Setup WNS, func and bist               >= 0                0.099 ns (``spi_miso`` output)               36
Setup WNS, func and bist, core         >= 0                0.168 ns (lane 1 checker to slot tracker)    36
Setup WNS, shift                       >= 0                0.798 ns                                     36
Setup WNS, capture                     >= 0                0.803 ns (``scan_enable`` to ``host_sof``)   36
Hold WNS, every mode and corner        >= 0                0.012 ns (shift and capture, fast)           36
Hold WNS, func and bist                >= 0                0.052 ns (fast)                              36
Port budgets at 8 pF                   as section 5        met                                          36
Clock insertion and skew               as section 4.2      met                                          36
DRC (kit decks with density)           clean               clean                                        36
Kit rule TM2.bR (own check)            no marker           no marker                                    36
LVS                                    clean               pass                                         36
Hold buffers, share of cell area       < 8 %               3.89 %                                       36
Standard cell area                     none                460,321 um2                                  36
Scan chains and scan enable            as section 8.3      pass                                         36
Scan shift simulation, final netlist   every chain         7,965 bits in three windows, no error        36
Memory BIST simulation, final netlist  pass                two marches, six SRAMs                       36
Four-state reset simulation            none unknown        no control output unknown                    36
Lost packets at full load              0                   0                                            36
Host drain, board cycles per word      <= 2.0              2.0                                          36
Mutants caught, all and control logic  26 of 30, 14 of 20  26 of 30, 20 of 20                           36
=====================================  ==================  ===========================================  ======

The worst setup path in func and bist is the ``spi_miso`` output from its
falling-edge flip-flop through the pad's drive of 8 pF; the worst core path
runs from a lane 1 checker flip-flop into the slot tracker. The worst hold
path, in shift and capture at the fast corner, runs along a scan chain from
a lane 2 capture flip-flop into a lane 3 checker flip-flop, whose clock the
post-route balance delays by five buffers; in func and bist it runs from
``spi_cs_n`` into the SPI receive register. The shift and BIST simulations
are zero-delay, so the timing of shift rests on the static timing of the
shift mode. The Liberty models of the hand-off carry the 5 % on-chip
variation of sign-off.

11.2 Open items
---------------

What is open or close to its limit is listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 44 12 16

   * - Item
     - Figure
     - Run
     - State
   * - Hold slack, shift and capture
     - 0.012 ns at the fast corner, on a scan path whose capture clock the
       post-route balance delays (section 11.1). The flow repairs hold
       against its own constraints, which do not hold the test modes'
       clocks.
     - 36
     - met, thin
   * - Board clock insertion
     - 3.40 ns against 3.5 at the slow corner (section 4.2)
     - 36
     - met, thin
   * - Strict antenna deck of the kit
     - No marker. The post-route repair puts a diode beside every gate pin
       whose ratio, counted as the deck counts it, reaches 195 against the
       deck's 200 (7 pins).
     - 36
     - met
   * - Top layer item of the routing check
     - The check counts the pins of the kit's pads and bond pads on
       TopMetal2, 49 nets. The own check finds no signal wire above
       Metal5.
     - 36
     - open, a fault of the check
   * - Record item of the sign-off
     - Run 36 passed it against release 1.3's recorded figures. Release
       1.4's were recorded afterwards from the same layout (commit
       ceaeb99).
     - 36
     - met
   * - Output pads at 8 pF
     - Load above the pads' Liberty limits, within their delay tables
       (section 5.3)
     - 36
     - excepted with a reason
   * - Activ and GatPoly density
     - The DRC ran the kit's density rules (floors of 35 % and 15 %) with
       no marker, and did not report the densities. The SRAM views carry no
       bit-cell array, which lowers both.
     - 36
     - met, margin not measured
   * - Pad.fR, a recommended rule of the kit's main deck
     - 872 markers at the bond pads, from the kit's bond pad against its
       I/O cell
     - 34
     - not changeable in this layout
   * - IOVDD power
     - Not analysed (section 10)
     - none
     - open


12 Release 1.3
==============

Release 1.3 has the function of release 1.1 (``LANE_STATUS`` at 0x06,
``ID`` 0xB011), laid out anew by the main flow. Pins, pin order, die, pad
ring and board budgets are those of release 1.1, and so is every register.
Software cannot tell the two releases apart. The changes against release
1.1 are listed below.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - View or behaviour
     - Change in release 1.3
   * - Scan enable
     - The scan enable of every scan flip-flop comes from
       ``u_scan_enable_gate``, the AND of ``test_mode`` and
       ``scan_enable``, so ``scan_enable`` has no effect while
       ``test_mode`` is 0. In func and bist it may be tied to either level
       or left unconnected (section 6.1). Release 1.1 needed it at 0 in
       func and bist.
   * - Clock latencies
     - Skew is balanced over every clock sink, the SRAM clock pins
       included (section 4.2). At the slow corner the latest board
       flip-flop is clocked 3.18 ns after the ``board_clk`` pin, against
       2.66 ns in release 1.1 (runs 34 and 20), and the latest core
       flip-flop 3.84 ns after the ``core_clk`` pin, against 3.48 ns in
       the tree of release 1.0 that release 1.1 kept (run 26). The board
       budgets of section 5 hold at the pins.
   * - GDS, LEF, netlists, SPEF
     - New, since every cell is placed and routed anew. The LEF keeps the
       outline and every pin of release 1.1.
   * - Liberty
     - New, with the same pins and arcs and the latencies of the new
       layout
   * - Chain definitions
     - New stitching with the same scan-in and scan-out pins, chains of
       205 and 206 flip-flops (section 8.3)
   * - SDC, pinout
     - Unchanged


13 Release 1.4
==============

Release 1.4 is release 1.3 with the core supply ring redrawn. The two
rings of release 1.3 stood 3 um apart, and their north and south sides on
TopMetal2, 12 um wide, ran side by side over the whole core width, against
the kit's rule TM2.bR: 5 um beside a TopMetal2 line wider than 5 um over a
run of more than 50 um. The kit's DRC deck did not find this, since it
reports no pair where both lines are wide, so ``make tm2-wide-space`` checks
the rule on the final GDS (run 35). The function, the pins, the pin order,
the die, the pad ring, the placement and the scan chains are those of
release 1.3. The changes against release 1.3 are listed below.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - View or behaviour
     - Change in release 1.4
   * - Core ring
     - The rings stand 5 um apart; the outer ring is 2 um nearer the
       pads, 7 um from them (section 3.2).
   * - GDS, netlists, SPEF
     - New: the placement is that of release 1.3, the routing and the
       post-route repair are new (runs 35 and 36: setup 0.099 ns, hold 0.012 ns, 46 clock balance buffers, 12 drivers strengthened after routing).
   * - LEF
     - Same outline and pins
   * - Liberty
     - New, with the same pins and arcs and the latencies of the new
       layout
   * - Chain definitions, SDC, pinout
     - Unchanged
