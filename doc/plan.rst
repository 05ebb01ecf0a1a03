==========================================
Bologna capture aggregator specification
==========================================

1 Design
========

Bologna sits between the four transceivers of a cascaded imaging radar and
the radar processor. Each transceiver sends one packet per chirp over a 4-bit
lane. The chip checks every packet, lines up the packets of each chirp across
the four lanes, and sends one frame per chirp over a 16-bit host port. Lanes
whose packet is missing or bad are marked as erasures and filled with zeros.
The processor configures the chip and reads its counters over SPI.

The chip is built in IHP SG13G2 as one flat level named ``bologna``. It holds
the pad ring, six two-port SRAMs and about 30,000 standard cells. The top
module ``bologna`` contains the pad cells and one core module,
``bologna_core``. A hardened partition is not used, because the whole chip
places and routes flat in a few hours, while a partition would add abstract
views, a split IR budget and a flat timing script.

What is seen at the pins and registers is given in the Bologna interface
specification. This document gives the structure, sizes, clocks, floorplan
and power grid behind it.


2 Units and data flow
=====================

2.1 Units
---------

Data flows from the lane pads on the west and south sides to the host pads on
the east side. The units are listed below in the order in which data passes
them. Each unit is one module in one file. SRAMs, clock gates, clock
multiplexers and synchronizers are instantiated only through their wrappers.

.. list-table::
   :header-rows: 1
   :widths: 16 20 7 12 45

   * - Unit
     - Module
     - Copies
     - Clock
     - Function
   * - Lane capture
     - ``lane_capture``
     - 4
     - board
     - Packs nibbles into words and marks the first and last word of each
       packet and any error
   * - Lane FIFO
     - ``lane_fifo``
     - 4
     - board to core
     - Four entries of 35 bits, Gray-coded pointers through two-flop
       synchronizers
   * - Lane checker
     - ``lane_checker``
     - 4
     - core
     - Checks the header, asks the slot tracker for a slot, writes the
       payload into it, checks the CRC at one word per cycle
   * - Lane buffer
     - ``lane_buffer``
     - 4
     - core
     - One SRAM, written by the checker and read by the merge engine
   * - Slot tracker
     - ``slot_tracker``
     - 1
     - core
     - Matches sequence numbers across lanes, closes slots, queues them for
       the merge engine oldest first
   * - Merge engine
     - ``merge_engine``
     - 1
     - core
     - Reads a closed slot in sample-major order, fills erased lanes with
       zeros, writes the frame and its CRC
   * - Output buffer
     - ``output_buffer``
     - 2
     - core and board
     - Ping-pong pair of SRAMs, written on the core clock and read on the
       board clock
   * - Host port
     - ``host_port``
     - 1
     - board
     - Sends a full output buffer as 16-bit halves under ``host_ready``
   * - SPI target
     - ``spi_target``
     - 1
     - SPI
     - Mode 0 shift register and command decode
   * - Register file
     - ``control_regs``
     - 1
     - core
     - Control, status and counter registers
   * - Memory BIST
     - ``memory_bist``
     - 1
     - core
     - March C- over all six SRAMs
   * - Clock control
     - ``clock_control``
     - 1
     - all
     - Shift group gates, phase counter, test clock multiplexers
   * - Reset control
     - ``reset_control``
     - 1
     - all
     - Reset synchronizers, datapath resets, test bypass

2.2 Data flow
-------------

A lane capture samples its lane on the board clock, packs eight nibbles into
a word and pushes the word into its lane FIFO with three flags. The flags mark
the header, the last word, and a word that follows an error. Because the
packet boundaries travel through the FIFO with the data, the checker can
always find the next header, and a bad length cannot shift the packets that
follow.

The lane checker reads one entry per core cycle. It checks the header and
asks the slot tracker for a slot with the chirp's sequence number. If the
packet is granted, each payload word is written into the lane buffer at the
slot's base address plus its offset as it arrives. The CRC runs alongside,
and the verdict goes to the tracker with the CRC word.

The slot tracker keeps one entry per slot. It opens a slot for a new
sequence number, grants a lane only while the slot still waits for that lane,
and closes the slot when every enabled lane has passed or the timeout expires.
Closed slots queue for the merge engine in closing order.

The merge engine takes the oldest closed slot once an output buffer is free.
It reads the four lane buffers at the slot's address, one sample per cycle,
and writes the frame into the output buffer. The host port reads the full
buffer on the board clock and sends it to the host.

2.3 Chirp ordering
------------------

The slot tracker is the ordering point of the chip. A packet is written only
into a slot that still waits for its lane, so a corrupted sequence number can
never overwrite a good payload. A verdict is accepted only by an open slot
that holds its sequence number and the lane's claim. A chirp released
recently cannot be opened again, and a slot with no passed lane is released
without a frame. The protocol is model-checked in Murphi at two lanes and two
slots, once at message level and once as the slot tracker's pipeline cycle by
cycle. Its rules and the results of the models are given in section 4.

2.4 Clock domain crossings
--------------------------

The three pad clocks are asynchronous to each other. Each crossing has a
two-flop synchronizer or a handshake whose data is held stable while it is
read, and each is constrained with a maximum delay and a cut hold check. No
clock group and no blanket false path is used. The crossings are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - Crossing
     - Direction
     - Method
   * - Lane FIFO, four
     - board to core
     - Gray-coded pointers through two-flop synchronizers, storage written on
       the board clock and read through a multiplexer on the core clock
   * - Lane enables, four
     - core to board
     - Two-flop synchronizer, sampled by the capture only when the strobe
       rises
   * - Output buffer full
     - core to board
     - Toggle per buffer through a two-flop synchronizer, word count held
       while the buffer is full
   * - Output buffer drained
     - board to core
     - Toggle per buffer through a two-flop synchronizer
   * - Output buffer data
     - core to board
     - SRAM written on port A, read on port B only while the buffer is full
   * - SPI write and read request
     - SPI to core
     - Toggle through a two-flop synchronizer, address and data held
   * - SPI read answer
     - core to SPI
     - Toggle through a two-flop synchronizer, value held, loaded at the 16th
       rising edge
   * - BIST done and fail
     - core to board
     - Two-flop synchronizers into the host port registers
   * - Datapath reset
     - core to board
     - Two-flop reset synchronizer in each board branch


3 Sizing
========

3.1 Slots
---------

The number of chirp slots per lane, ``SLOTS``, is the parameter that moves
the size most. It is 4, and 8 is also accepted. Each lane buffer holds 512
words, split into ``SLOTS`` slots of 512 / ``SLOTS`` words. A payload word is
stored at address slot x 512 / ``SLOTS`` + offset, so the slot number forms
the upper address bits (2 bits at 4 slots, 3 at 8).

The longest payload is 512 / ``SLOTS`` - 4 words, 124 at 4 slots and 60 at 8.
A packet adds a header and a CRC word to the payload, and a frame adds four
header and trailer words to four payloads. The lengths that follow are listed
below.

===================================  =========================  =======  =======
Quantity                             Rule                       SLOTS 4  SLOTS 8
===================================  =========================  =======  =======
Longest packet, words                512 / SLOTS - 2            126      62
Strobe high per packet, board        8 x (512 / SLOTS - 2)      1,008    496
Full packet period, board            8 x 512 / SLOTS            1,024    512
Longest frame, words                 4 x (512 / SLOTS - 4) + 4  500      244
Frame drain, board                   2 x frame words            1,000    488
Frame write, core                    frame words                500      244
===================================  =========================  =======  =======

3.2 Throughput
--------------

At full load a lane sends one full packet per 1,024 board cycles, so the chip
must deliver one 500-word frame in the same time. The host port moves one
16-bit half per board cycle, two cycles per word, and drains the frame in
1,000 board cycles. That leaves 24 board cycles per chirp for the gap between
frames. At 8 slots the figures halve, with 488 of 512 board cycles used.

The merge engine writes one word per core cycle, so a 500-word frame takes
500 core cycles (4.2 us, about 106 board cycles). It writes one output buffer
while the host port drains the other, so the merge time is hidden.

A lane delivers one word per eight board cycles (320 ns, about 38 core
cycles), and the checker takes one word per core cycle apart from a few cycles
per header. The four-entry lane FIFO therefore never fills in operation.

3.3 Why 4 or 8 slots
--------------------

The requirements accept 2 to 8 slots. The slot number must form whole upper
address bits of the 512-word lane buffer, which rules out 3, 5, 6 and 7. At 2
slots a frame is 4 + 4 x 252 = 1,012 words, which does not fit the 512-word
output buffer, and merge plus drain would take about 2,240 of the 2,048 board
cycles per chirp. Only 4 and 8 remain. Elaboration refuses any other value
through a generate branch that instantiates a module whose name states the
error.

3.4 Recorded figures
--------------------

The figures below depend on the netlist and are recorded from the first
synthesis and placement. A planning estimate is given where one was made.

===================================  ==================  =====================
Figure                               Planning estimate   Recorded
===================================  ==================  =====================
Standard cells at SLOTS 4            30,000              see the run record
Standard cells at SLOTS 8            none                see the run record
Standard cell area at SLOTS 4        0.55 mm2            see the run record
Scan flip-flops                      none                see the run record
Scan chain length                    none                see the run record
===================================  ==================  =====================

The product uses the value of ``SLOTS`` whose cell count is nearer 30,000.


4 Slot protocol
===============

.. include:: slot_protocol.rst


5 Timing budgets
================

5.1 Core clock
--------------

The core clock period is 8.474 ns (118 MHz). After 3 % setup uncertainty
(0.254 ns) and a 5 % derate, about 7.8 ns remains for logic at the slow
corner (1.08 V, 125 C). The paths listed below bind, and each is settled in
the RTL or the floorplan rather than by repair.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Path
     - Budget at the slow corner
     - Rule
   * - SRAM read, clock to ``DOUT``
     - 6.6 to 6.7 ns of the period
     - ``DOUT`` goes straight into a flip-flop placed at the pins, with no
       logic between
   * - SRAM inputs, hold
     - 0.8 to 1.4 ns after the macro clock edge
     - The macro clock pins are taken from the tree about 0.8 ns ahead of the
       flip-flops, which also widens the read path
   * - CRC-32 of one word
     - about 6 XOR levels
     - One register stage per word, the verdict compared in the cycle of the
       CRC word
   * - Slot match
     - 4 lanes by ``SLOTS`` 16-bit compares, then allocation
     - One header at a time, at most two cycles from request to answer
   * - First merge read
     - at most 4 core cycles after a slot is queued
     - The merge engine issues the first lane buffer read within 4 cycles
       when an output buffer is free

A lane buffer read returns its data two core cycles after the request, one
cycle in the macro and one in the wrapper's output register. The output
buffer read on the board clock has the same latency.

5.2 Board clock pins
--------------------

The board clock period is 40 ns. The host and lane pins are timed at the pins
against the board clock edge at its pin, as at any pad. The budgets that
follow from the input and output delays are listed below.

.. list-table::
   :header-rows: 1
   :widths: 26 20 54

   * - Path
     - Budget
     - Contents
   * - Host outputs
     - 14 ns (40 - 26)
     - Board clock input pad, board tree, launch flip-flop, 30 mA pad into
       8 pF (about 4 ns)
   * - ``host_ready`` to flip-flop
     - 14 ns (40 - 26)
     - Input pad, hold delay cells, logic, capture flip-flop setup
   * - Lane inputs to flip-flop
     - 24 ns (40 - 16)
     - Input pad, hold delay cells, capture flip-flop setup
   * - Input hold
     - 2 ns in func, 0 ns in shift and capture
     - Delay cells between pad and fanout cover the clock tree latency

The input hold slack at the slow corner is about
2.0 - 1.05 L - 0.1 + 0.95 D ns, with L the clock latency to the capturing
flip-flop, D the delay between the pad and that flip-flop, 5 % derate on
both, and 0.1 ns for hold uncertainty and the flip-flop's hold time. In func,
with the board tree built to 2.5 ns, D must be at least 0.8 ns. In shift and
capture the minimum input delay is 0 and the clock reaches the board branches
through the core root, a group gate and a test multiplexer, about 3.3 ns, so D
must be about 3.8 ns. The delay cells are sized for the worse of the two.

5.3 Board clock tree
--------------------

The board clock insertion delay must stay under 3.5 ns from its pad. The tree
is built to 2.5 ns, so that input hold closes with few delay cells, and the
port registers are placed at the pads. Skew is held under 0.6 ns among the
flip-flops of each domain. The macro clock pins are early by design (section
5.1) and are reported apart from the skew.


6 Memories
==========

All six memories are ``RM_IHPSG13_2P_512x32_c2_bm_bist`` macros of 685.5 by
219.8 um, with their signal pins on one long edge and their supplies on
Metal4. ``A_DLY`` and ``B_DLY`` are tied to 1 and the bit masks are tied high.
Their ports are used as the next table shows.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Instance
     - Port A
     - Port B
     - BIST
   * - ``u_lane_buffer[0..3]``
     - Checker write, core clock
     - Merge read, core clock
     - Write on A, read on B, core clock
   * - ``u_output_buffer[0..1]``
     - Merge write, core clock
     - Host port read, board clock
     - Write on A, read on B, core clock in bist mode

The macro times ``B_DOUT`` only from ``B_CLK``, while a BIST read on port B
runs on ``B_BIST_CLK``. The output buffer wrapper therefore puts ``core_clk``
on ``B_CLK`` through a clock multiplexer while ``bist_mode`` is 1, with
``B_BIST_CLK`` on the same net. BIST runs only in bist mode, and the
comparator inputs from the output buffers are gated by ``bist_mode``, so func
mode has no path from the board clock into the comparator. All BIST reads
and writes of the six macros are then on the core clock, and memory BIST has
no crossing.

Each wrapper registers the BIST bus, drives its macro's BIST pins, registers
the read data and compares it with the delayed expected value. Its fail flag
is sticky until the next start. The march itself is given in section 9 of the
interface specification.

In shift and capture the macros are disabled and ``macro_clk`` is gated off,
so the macros take no part in scan.

The macro's Liberty covers all three corners, but its fast view is
characterized at -55 C rather than the -40 C of the fast corner.


7 Clocks
========

7.1 Pad clocks
--------------

The clocks and their names in the constraints are listed below. These names,
the mode names and the port names are fixed, because the locked limits use
them.

.. list-table::
   :header-rows: 1
   :widths: 20 16 34 30

   * - Clock
     - Source
     - Period
     - Domain
   * - ``core_clk``
     - pad, north
     - 8.474 ns in func and bist, 10 ns in shift, 50 ns in capture
     - Checkers, tracker, merge, registers, BIST, write side of the output
       buffers, all flip-flops in shift and capture
   * - ``board_clk``
     - pad, north
     - 40 ns in func and bist
     - Lane captures, host port, read side of the output buffers
   * - ``spi_sck``
     - pad, north
     - 100 ns in func and bist, runs only during a transfer
     - SPI target
   * - ``shift_clk0`` to ``shift_clk3``
     - group gate outputs
     - 40 ns in shift, rising at 0, 10, 20 and 30 ns
     - One scan group each, ``shift_clk0`` forwarded on ``host_sof``

The setup uncertainty is 3 % of each period and the hold uncertainty 50 ps.
Setup is checked at the slow corner with 5 % on-chip variation, and hold at
the slow and fast corners.

7.2 Clock branches
------------------

``clock_control`` splits each pad clock into the branches listed below. In
test mode each board and SPI branch takes, through a clock multiplexer,
the group clock of the region where its flip-flops sit.

==========================  ===================  ============================
Branch                      Func and bist        Shift and capture
==========================  ===================  ============================
``core_clk_group[3:0]``     ``core_clk``         ``core_clk`` through gate k
``macro_clk``               ``core_clk``         off
``board_clk_lanes01``       ``board_clk``        group 3 clock
``board_clk_lanes23``       ``board_clk``        group 2 clock
``board_clk_host``          ``board_clk``        group 0 clock
``spi_clk``                 ``spi_sck``          group 1 clock
==========================  ===================  ============================

The group gates are latch-based clock gate cells. Gate k is open whenever
``test_mode`` and ``scan_enable`` are not both 1. In shift it is open in the
pad cycle where the phase counter equals k (section 10.1). ``macro_clk`` is
``core_clk`` gated off while ``test_mode`` is 1.

The core units run on the group clock of their region: group 3 for the lane
FIFO read sides, checkers and lane buffers of lanes 0 and 1, group 2 for the
same of lanes 2 and 3, group 1 for the slot tracker, registers, memory BIST and
reset control, and group 0 for the merge engine and output buffers. In func,
bist and capture all four gates are open.


8 Resets
========

Each clock domain has a separate reset. The reset nets of ``reset_control``
are listed below. Their effect at the pins is given in section 7 of the
interface specification.

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - Reset
     - Asserted by
     - Released
   * - ``core_rst_n``
     - ``rst_n``
     - Two-flop synchronizer on ``core_clk``
   * - ``tracker_rst_n``
     - ``rst_n``, core soft reset, ``bist_mode``
     - On ``core_clk``
   * - ``datapath_rst_n``
     - ``rst_n``, either soft reset, ``bist_mode``
     - On ``core_clk``, at the first edge after the cause clears
   * - ``lanes01_rst_n``, ``lanes23_rst_n``, ``host_rst_n``
     - ``datapath_rst_n``
     - Two-flop synchronizer on each board branch, two to three board
       cycles after ``datapath_rst_n``
   * - SPI target
     - ``rst_n`` low or ``spi_cs_n`` high
     - ``spi_cs_n`` falling, timed as recovery against ``spi_sck``

``core_rst_n`` resets the register file, memory BIST and the SPI request
handshake on the core side. ``datapath_rst_n`` resets the lane checkers, the
merge engine, the read sides of the lane FIFOs and the core side of the
output buffer handover. The board branch resets cover the lane captures, the
write sides of the lane FIFOs, the host port and the board side of the
handover. Each crossing of the datapath is therefore reset on both sides by
either soft reset. The slot tracker's flush input is high while
``datapath_rst_n`` is asserted and ``tracker_rst_n`` is not, which is the case
during a board soft reset alone.

The SPI target's clock runs only during a transfer, so it cannot use a
synchronizer. It is reset asynchronously while ``rst_n`` is low or
``spi_cs_n`` is high and released by ``spi_cs_n`` falling. ``rst_n`` must end
while ``spi_cs_n`` is high. The request toggles and their held address and
data are reset by ``rst_n`` only, so the end of a transfer cannot raise a
second request.

In test mode all reset outputs follow ``rst_n`` directly, so the tester
controls it.


9 Modes
=======

The four modes are set by three static pins, as the next table shows.

=========  =============  ===============  =============  ===========================================
Mode       ``test_mode``  ``scan_enable``  ``bist_mode``  Clocks
=========  =============  ===============  =============  ===========================================
func       0              0                0              All three pad clocks
shift      1              1                0              ``core_clk`` at 100 MHz, group clocks at 25 MHz
capture    1              timed            0              ``core_clk`` at 20 MHz to every flip-flop
bist       0              0                1              As func, ``core_clk`` on the output buffers' port B
=========  =============  ===============  =============  ===========================================

In bist mode the datapath and the slot tracker are held in reset and the
memory BIST starts when the core domain leaves reset. The pins in each mode
are given in section 8 of the interface specification. Each mode has a
constraint file named after it.


10 Scan
=======

10.1 Groups and staggered shift
-------------------------------

Every flip-flop except the two of the shift phase counter is a scan flip-flop
and belongs to one of four groups. The core clock root drives the four group
clock gates. In shift, the phase counter runs on the ungated core clock and
enables gate k in every fourth pad cycle, so group k shifts at k x 10 ns in
each 40 ns cycle and a quarter of the flip-flops switch at each edge. The
counter is cleared while ``scan_enable`` is low, so group 0 shifts at the
first pad edge after ``scan_enable`` rises. ``shift_clk0`` is forwarded on
``host_sof`` in shift through a clock multiplexer, so that the tester sees the
phase. In capture and func all four gates are open.

Groups are regions of the floorplan along the data flow, from group 3 on the
lane side to group 0 on the host side. The RTL puts each unit on its region's
group clock (section 7.2), and the flow then moves flip-flops between
neighbouring groups after placement, by location, until each group holds
exactly a quarter of the scan flip-flops. Within each group the core branch
and the board or SPI branches it feeds are balanced in shift, and skew is
measured for each group clock.

10.2 Chains
-----------

There are 16 chains, equal in length to within one flip-flop. The scan-in
and scan-out pins of chain c are listed below.

==========  ==========================  =================
Chains      Scan-in                     Scan-out
==========  ==========================  =================
0 to 3      ``lane0_data[c]``           ``host_data[c]``
4 to 7      ``lane1_data[c - 4]``       ``host_data[c]``
8 to 11     ``lane2_data[c - 8]``       ``host_data[c]``
12 to 15    ``lane3_data[c - 12]``      ``host_data[c]``
==========  ==========================  =================

``host_data[c]`` carries the scan-out of chain c through a multiplexer in the
RTL while ``test_mode`` and ``scan_enable`` are both 1, and its functional
value otherwise. The chain ends are driven by cells that the stitching script
reconnects, and these cells are kept in the netlist.

Each chain passes through groups 3, 2, 1 and 0 in that order, with a quarter
of its flip-flops in each. Scan-in is captured by group 3 and scan-out is
launched by group 0. At each step between groups the receiving flip-flop
shifts 10 ns before the sender changes, so no lockup latch is needed. A step
the other way, from an earlier group to a later one, would let data race
through in one cycle. The project's chain check and the shift simulation on
the final netlist both reject it. No chain ends on the first stage of a
synchronizer. Scan is inserted and stitched by the project's own script on the
database.


11 Pads
=======

There are 67 pads. Inputs use ``sg13g2_IOPadIn``, the host outputs use
``sg13g2_IOPadOut30mA`` for the 8 pF board load, and ``spi_miso`` uses
``sg13g2_IOPadTriOut30mA``, enabled while ``spi_cs_n`` is low. The corners are
``sg13g2_Corner`` cells. The pads of each side are listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 50 30 10

   * - Side
     - Signals
     - Supplies
     - Count
   * - West
     - ``lane0_data[3:0]``, ``lane0_frame``, ``lane1_data[3:0]``,
       ``lane1_frame``
     - 1 VDD and VSS, 1 IOVDD and IOVSS
     - 14
   * - South
     - ``lane2_data[3:0]``, ``lane2_frame``, ``lane3_data[3:0]``,
       ``lane3_frame``
     - 1 VDD and VSS, 1 IOVDD and IOVSS
     - 14
   * - East
     - ``host_data[15:0]``, ``host_valid``, ``host_sof``, ``host_ready``
     - 1 VDD and VSS, 2 IOVDD and IOVSS
     - 25
   * - North
     - ``core_clk``, ``board_clk``, ``rst_n``, ``spi_sck``, ``spi_cs_n``,
       ``spi_mosi``, ``spi_miso``, ``test_mode``, ``scan_enable``,
       ``bist_mode``
     - 2 VDD and VSS
     - 14

The core supply enters through five VDD and five VSS pads, with at least one
pair on each side. The supply pads are ``sg13g2_IOPadVdd``,
``sg13g2_IOPadVss``, ``sg13g2_IOPadIOVdd`` and ``sg13g2_IOPadIOVss``. The lane
0 and 1 pads face the gap between the two west macro pairs, the lane 2 and 3
pads sit on the east half of the south side, and the north signals sit east of
the middle. The pad ring script places each pad by these rules, and the
resulting order is part of the hand-off pinout.


12 Floorplan
============

12.1 Die and core size
----------------------

The east side carries 25 pads of 80 um, the most of any side, so it sets the
die height. Between the corners and the seal ring the height is
25 x 80 um + 2 x 180 um corners + 2 x (70 um bond pad + 70 um seal ring
offset) = 2,640 um. Inside the pad ring this leaves 2,000 um, and the core
ring and its clearance take about 50 um on each side, so the core is about
1,900 um tall.

The core width follows from 53 % starting utilization of cells and macros.
The six macros cover 6 x 685.5 x 219.8 um = 0.904 mm2. With the planned
0.55 mm2 of cells the core needs (0.55 + 0.904) / 0.53 = 2.74 mm2, which at
1,900 um is about 1,440 um wide, and the die about 2,180 by 2,640 um.

Two macro columns side by side need 2 x 685.5 um plus a 40 um channel, which
is 1,411 um before the keep-outs at the core edge. The 53 % target can
therefore be met at this height only when the cells take at least about
0.52 mm2, which the first synthesis checks. The size figures from placement
are listed below.

=================================  ============================  =====================
Figure                             Planning estimate             Recorded
=================================  ============================  =====================
Core width                         about 1,440 um                see the run record
Core height                        about 1,900 um                see the run record
Die size                           about 2,180 by 2,640 um       see the run record
Starting utilization               53 %                          see the run record
=================================  ============================  =====================

12.2 Macro placement
--------------------

The macros stand in face-to-face pairs. The upper one of each pair is in R0
with its pins down, and the lower one is in MX with its pins up, so each pair
shares one logic band that holds the port registers of both. No macro is
turned by 90 degrees. The lane buffer pairs stand in the west column, and the
output buffer pair on the east side beside the host pads. The logic fills the
east region and the band between the west pairs.

A pair with its band is about 550 to 590 um tall (each band 110 to 150 um),
so the two west pairs take about 1,180 um of the 1,900 um column and leave the
middle for the lane 0 and 1 captures and FIFOs. The lane 0 and 1 pads face
that gap and the west ends of the bands, and the lane 2 and 3 pads face the
south edge of the east region, so no pad signal crosses a macro. Channels
between macros are at least 40 um wide, with soft blockages at their mouths.

The floorplan is sketched below.

::

                 north pads: clocks, reset, SPI, test (east of middle)
        +---------------------------+------------------------------------+
        | lane buffer 0   R0        |  SPI, registers, BIST, clock and   |
        | band: checkers 0 and 1    |  reset control                     |
        | lane buffer 1   MX        |  slot tracker, merge engine        |
    W   +---------------------------+  output buffer 0   R0              |  E
    lanes 0-1: capture, FIFOs       |  band: merge write, host read      |  host
    pads                            |  output buffer 1   MX              |  pads
        +---------------------------+  host port registers at the pads   |
        | lane buffer 2   R0        |                                    |
        | band: checkers 2 and 3    |  lane 2-3 capture and FIFOs        |
        | lane buffer 3   MX        |                                    |
        +---------------------------+------------------------------------+
                 south pads: lanes 2-3 (east half)

The scan groups follow the data flow across this plan. Group 3 holds the
lane 0 and 1 side in the upper west, group 2 the lane 2 and 3 side in the
lower west and the south-east, group 1 the control logic in the north-east,
and group 0 the merge engine, output buffers and host port in the east.


13 Power grid
=============

The grid has Metal1 followpins, horizontal Metal5 stripes that also cross the
macros' Metal4 supply pins, vertical TopMetal1 and horizontal TopMetal2
stripes, and a TopMetal1 and TopMetal2 core ring tied to the five VDD and five
VSS pads. Signals route on Metal2 to Metal5.

The static drop limit is 2 % of the supply on each rail at 1.25 times the
power of each workload. Static drop is linear in current, so the limit is
1.6 % at the workload's power, judged on VDD and VSS separately. The two
workloads are full-load traffic (bench run test=workload) and scan shift with
random fill (bench run test=shift), because shift rather than traffic may set
the grid. The stripe pitches are derived from the first power estimate of
both workloads. The figures that set them are listed below.

=================================  =====================
Figure                             Recorded
=================================  =====================
Power, full-load traffic           see the run record
Power, shift with random fill      see the run record
Metal5 and TopMetal stripe pitch   see the run record
Worst static drop, each workload   see the run record
=================================  =====================


14 Sign-off configuration
=========================

The level is ``bologna``. Its configuration ``signoff/bologna.toml`` includes
the locked limits ``signoff/bologna.limits.toml``. The modes are func (the
main mode), shift, capture and bist, each with its constraint file. Port
budgets use the pin edge, as at any pad. The IR drop of the shift workload is
judged by a variant of the same configuration whose power settings name the
shift mode and the shift run, with the same limits.

The project's scripts cover the targets that ``signoff`` does not
measure:

* starting utilization and the floorplan rules of section 12
* hold buffer area under 8 % of cell area
* board clock insertion delay and skew for each domain and each group clock
* pad count and sides
* chains and groups (16 chains, lengths within one, a quarter of each chain
  in each group, order 3, 2, 1, 0)
* a scan shift simulation through every chain on the final netlist
* a four-state reset simulation in Icarus, in which no control output is
  unknown after reset
* memory BIST on the final netlist
