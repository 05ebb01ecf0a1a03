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
the pad ring, six two-port SRAMs and about 17,300 logic cells (first
synthesis, commit 3643e96, section 3.4). The top module ``bologna`` contains
the pad cells and one core module, ``bologna_core``. A hardened partition is
not used, because the whole chip places and routes flat in a few hours, while
a partition would add abstract views, a split IR budget and a flat timing
script.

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
the header, the last word, and an error. Because the packet boundaries travel
through the FIFO with the data, the checker can always find the next header,
and a bad length cannot shift the packets that follow.

The capture holds each completed word until the next word completes or the
strobe falls, and only then pushes it, so that the last entry of a packet can
still carry the end flag and, for a strobe that falls inside a word, the error
flag. The partial word itself is discarded. A packet that ends inside its
first word leaves one entry with start, end and error set. A word lost to a
full FIFO sets the error flag of the next entry that is pushed.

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
that holds its sequence number and the lane's claim. A chirp cannot be
opened again while its slot waits for the merge engine, while its frame is
written, or until four further frames have been released after its own, and
a slot with no passed lane is released without a frame. The protocol is
model-checked in Murphi at two lanes and two slots, once at message level and
once as the slot tracker's pipeline cycle by cycle. Its rules and the results
of the models are given in section 4.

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
the size most. It is 8 in the product, and 4 is also accepted (section 3.4
gives the choice). Each lane buffer holds 512 words, split into ``SLOTS``
slots of 512 / ``SLOTS`` words. A payload word is stored at address
slot x 512 / ``SLOTS`` + offset, so the slot number forms the upper address
bits (3 bits at 8 slots, 2 at 4).

The longest payload is 512 / ``SLOTS`` - 4 words, 60 at 8 slots and 124 at 4.
A packet adds a header and a CRC word to the payload, and a frame adds four
header and trailer words to four payloads. The lengths that follow are listed
below.

===================================  =========================  =================  =======
Quantity                             Rule                       SLOTS 8 (product)  SLOTS 4
===================================  =========================  =================  =======
Longest packet, words                512 / SLOTS - 2            62                 126
Strobe high per packet, board        8 x (512 / SLOTS - 2)      496                1,008
Full packet period, board            8 x 512 / SLOTS            512                1,024
Longest frame, words                 4 x (512 / SLOTS - 4) + 4  244                500
Frame drain, board                   2 x frame words            488                1,000
Frame write, core                    frame words                244                500
===================================  =========================  =================  =======

3.2 Throughput
--------------

At full load a lane sends one packet of the longest payload every 512 board
cycles, so the chip must deliver one 244-word frame in the same time. The
host port moves one 16-bit half per board cycle, two cycles per word, and
drains the frame in 488 board cycles. That leaves 24 board cycles per chirp
for the gap between frames. The margin is the same at 4 slots, where a
500-word frame drains in 1,000 of 1,024 board cycles, because the 16 low
strobe cycles of a packet and the four header and trailer words of a frame do
not scale with the slot size.

The merge engine writes one word per core cycle, so a 244-word frame takes
244 core cycles (2.1 us, about 52 board cycles), and a 500-word frame at 4
slots 500 core cycles (4.2 us, about 106 board cycles). It writes one output
buffer while the host port drains the other, so the merge time is hidden.

A lane delivers one word per eight board cycles (320 ns, about 38 core
cycles), and the checker takes one word per core cycle apart from at most
five cycles of header service per packet. The four-entry lane FIFO therefore
never fills in operation.

3.3 Why 4 or 8 slots
--------------------

The requirements accept 2 to 8 slots. The slot number must form whole upper
address bits of the 512-word lane buffer, which rules out 3, 5, 6 and 7. At 2
slots a frame is 4 + 4 x 252 = 1,012 words, which does not fit the 512-word
output buffer, and merge plus drain would take about 2,240 of the 2,048 board
cycles per chirp. Only 4 and 8 remain. Elaboration refuses any other value
through a generate branch that instantiates a module whose name states the
error.

3.4 Cell count and choice of slots
----------------------------------

The plan assumed about 30,000 standard cells at 4 slots, and the product was
to use the value of ``SLOTS`` whose cell count came nearer that figure. The
first synthesis was run at both values. Neither is near 30,000, and 8 slots
is nearer, so the product uses 8 slots, and the planned size is corrected to
about 17,300 logic cells. The core is sized from the synthesized cell area
(section 12.1), not from the planned count. The figures are listed below.
Logic cells are the standard cells of the synthesized netlist, without pads,
macros, buffers and tie cells (the flow removes the buffers that synthesis
inserts and gives each tie cell load a copy of its own).

==============================  =================  =================  ==================================
Figure                          Planning estimate  Recorded           Run
==============================  =================  =================  ==================================
Logic cells at SLOTS 8          none               17,260             first synthesis, commit 3643e96
Logic cells at SLOTS 4          30,000             14,803             first synthesis, commit 3643e96
Cell area at SLOTS 8            none               358,545 um2        placement run, commit 3643e96
Cell area at SLOTS 4            0.55 mm2           about 319,600 um2  first synthesis, run 01
Flip-flops at SLOTS 8           none               3,271              placement run, commit 3643e96
Scan flip-flops at SLOTS 8      none               3,269              placement run, commit 3643e96
Scan chain length               none               204 or 205         chain check, run 14, commit 679e78c
==============================  =================  =================  ==================================

The cell area is counted as section 12.1 states. The two flip-flops that are
not scan flip-flops are those of the shift phase counter (section 10.1). The
3,269 scan flip-flops are stitched into 16 chains of 204 or 205 (section
10.2).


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
     - The macro clock pins are taken from the tree 0.1 ns ahead of the
       flip-flops and arrive within their spread after routing (0.049 ns
       before their mean in run 36, section 5.3), and hold repair delays
       the rest
   * - CRC-32 of one word
     - about 6 XOR levels
     - One register stage per word, the verdict compared in the cycle of the
       CRC word
   * - Slot match
     - one sequence number against ``SLOTS`` slots and 4 history entries
       (12 16-bit compares at 8 slots), then allocation
     - One header at a time, picked in one cycle and resolved in the next,
       so the answer comes two cycles after the request, and up to five
       with four lanes waiting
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
port registers are placed at the pads. Skew is held under 0.6 ns among all
clock sinks of each domain, flip-flops and SRAM clock pins alike. Port B of
each output buffer is clocked through the read clock gate, several stages
after the read data flip-flops of the same clock, so the other board branches
and those flip-flops are delayed until port B arrives 0.15 ns after them.
In bist mode port B and the read data flip-flops take the core clock, and
delay in front of that input of the read clock multiplexers brings them to
the core flip-flops.

The tree stage balances on placement estimates, and routing spreads the
branches further: on release 1.3's first complete layout (run 31) group 3
arrived 0.2 to 0.4 ns later against group 2 than the estimates showed, and
the core domain read 0.655 ns of skew at the slow corner. The post-route
repair stage therefore reads every sink's arrival from the extraction at
the slow corner, in func, capture and bist, and puts buffers in front of
the highest sub-trees that arrive early, until each domain's sinks lie
within 0.42 ns of its latest sink. It moves no sink earlier, keeps every
other domain that a sub-tree's sinks belong to within its bound, and
leaves any buffer whose output also reaches a clock gate or a multiplexer
alone. Nor does it keep a buffer that takes an output port's setup slack
at the slow corner below 0.05 ns, since the pad's drive of its board load
is most of each output path and no repair can shorten it. Hold and setup
repair follow in the same round.

That repair sees the nets that it makes by estimate, and long nets come
out of detailed routing up to 1.8 times their span. Where the round leaves
a violation, up to two more rounds run on its output, each on a new
extraction: on the worst path to every endpoint under 0.05 ns of setup
slack, a standard cell whose output slew exceeds 0.6 ns takes its next
drive strength, or a buffer beside it where it has none; the slew and
capacitance violators are mended the same way, and the changed nets are
routed again.

5.4 Flow constraints
--------------------

The flow places, builds the tree and repairs against one constraint file,
with the pad clocks at their functional periods and the test pins free, so
that scan and BIST paths are repaired with the functional ones. Capture's
tight paths are timed there with capture's own budgets. The selects from
``scan_enable`` onto ``host_data`` and ``host_sof`` run pad to pad in 50 -
20 - 20 - 1.5 = 8.5 ns, on a virtual clock with capture's period, port
delays and uncertainty. ``scan_enable`` to the flip-flops has capture's
28.5 ns less the core clock's uncertainty (28.0 ns), which leaves room for
the delay chain behind its pad that capture's hold needs.

The paths below are timed by a sign-off mode and not by the flow's file.
The first three run through the same cells as a functional path that the
flow times with a budget at least 4.5 ns tighter, and their clocks arrive
through test-mode branches whose latency is within 1.5 ns of the functional
one. The two scan paths have no functional twin. Their slack is read at
sign-off, and the post-route repair stage does not see them.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Path
     - Sign-off mode and budget
     - Functional path timed by the flow
   * - Core-clock flip-flops to ``host_valid`` and ``host_sof``
     - capture, 28.5 ns
     - board clock to the same pads, 12.8 ns
   * - ``lane?_frame`` and ``host_ready`` to the group-clock flip-flops
     - capture, 28.5 ns
     - board clock, 24 ns and 14 ns
   * - ``spi_mosi`` to the group-clock flip-flops
     - capture, 28.5 ns
     - SPI clock, 10 ns from the falling edge
   * - Lane data pads to the first flip-flop of each chain (setup)
     - shift, 24 ns, and capture, 28.5 ns
     - none
   * - Chain ends through the scan-out buffers to ``host_data``
     - shift, against the forwarded clock on ``host_sof``
     - none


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
   * - ``lanes01_rst_n``, ``lanes23_rst_n``
     - ``datapath_rst_n``
     - Two-flop synchronizer on each board branch, two to three board
       cycles after ``datapath_rst_n``
   * - ``host_rst_n``
     - ``rst_n``, either soft reset
     - Register on ``core_clk``, then a two-flop synchronizer on the host
       branch, two to three board cycles later
   * - SPI target
     - ``rst_n`` low or ``spi_cs_n`` high
     - ``spi_cs_n`` falling, timed as recovery against ``spi_sck``

``core_rst_n`` resets the register file, memory BIST and the SPI request
handshake on the core side. ``datapath_rst_n`` resets the lane checkers, the
merge engine, the read sides of the lane FIFOs and the core side of the
output buffer handover. The board branch resets cover the lane captures, the
write sides of the lane FIFOs, the host port and the board side of the
handover. Each crossing of the datapath is therefore reset on both sides by
either soft reset. ``host_rst_n`` leaves out ``bist_mode``, because the host
port's pin registers show the BIST result in bist mode. There the host port
is kept from reading the output buffers by ``bist_mode`` itself, and the core
side of the handover is held in reset. The mode pins change only while
``rst_n`` is low, so both sides of the handover start from reset when the mode
changes. The slot tracker's flush input is high while ``datapath_rst_n`` is
asserted and ``tracker_rst_n`` is not, which is the case during a board soft
reset alone.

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

The four modes are set by three pins, as the next table shows.

=========  =============  ===============  =============  ===========================================
Mode       ``test_mode``  ``scan_enable``  ``bist_mode``  Clocks
=========  =============  ===============  =============  ===========================================
func       0              any              0              All three pad clocks
shift      1              1                0              ``core_clk`` at 100 MHz, group clocks at 25 MHz
capture    1              timed            0              ``core_clk`` at 20 MHz to every flip-flop
bist       0              any              1              As func, ``core_clk`` on the output buffers' port B
=========  =============  ===============  =============  ===========================================

In bist mode the datapath, apart from the host port, and the slot tracker are
held in reset, and the memory BIST starts when the core domain leaves reset.
In shift and capture ``board_clk`` and ``spi_sck`` are held low by the tester,
and the board and SPI branches take their group clocks (section 7.2). The pins
in each mode are given in section 8 of the interface specification. Each mode
has a constraint file named after it.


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
synchronizer.

Scan is inserted and stitched by the project's own scripts on the database.
The flow swaps the flip-flops for their scan twins after the floorplan and
drives their scan enable from one AND gate of the ``test_mode`` and
``scan_enable`` pads (``u_scan_enable_gate``), so that ``scan_enable`` has no
effect while ``test_mode`` is 0. After global placement,
once the groups are balanced, ``flow/scan_stitch.tcl`` orders each group
along a Hilbert curve over the core and cuts it into one run per chain, each
run going to the chain that ends nearest to it. A flip-flop on the falling
edge of a group clock takes the first place of its group's run, where it
shifts after its own group and before the later one. The script writes the
chains to ``flow/chains/bologna.chains``.

The chain check ``scripts/check_chains.py`` (``make chain-check``) reads that
file and the placed database. It follows each flip-flop's clock back to its
group gate, and checks the number of chains, lengths within one, a quarter of
each chain in each group, the order 3, 2, 1, 0 with no forward step, no chain
end on a synchronizer's first stage, every link wired as listed, the scan-in
and scan-out pads, and that the scan enable of every scan flip-flop is the
AND of the ``test_mode`` and ``scan_enable`` pads and of nothing else.
The shift simulation ``scripts/shift_sim.py`` (``make shift-sim``) runs the
netlist without delays in Verilator at the 100 MHz pad clock. It shifts three
windows of walking ones, walking zeros and random fill through every chain,
compares each bit at ``host_data`` with the bit shifted in L - 1 shift
cycles earlier (L being the chain's length), and checks ``host_sof`` against
the phase at every pad edge. The second window follows three capture edges
and the third a pulse on ``rst_n``, so that both must find the phase counter
cleared. CI runs the chain check and the simulation on the placed design,
and ``make signoff`` runs the simulation on the final netlist. Each is seen
to fail on its bad inputs in ``tests/cases/chains/`` and
``tests/cases/shift/`` (``make chain-check-cases``, ``make
shift-sim-cases``), among them a forward step and a swapped pair of
flip-flops.


11 Pads
=======

There are 67 pads. Inputs use ``sg13g2_IOPadIn``, the host outputs use
``sg13g2_IOPadOut30mA`` for the 8 pF board load, and ``spi_miso`` uses
``sg13g2_IOPadTriOut16mA``, enabled while ``spi_cs_n`` is low. The corners are
``sg13g2_Corner`` cells. The pads of each side are listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 50 30 10

   * - Side
     - Signals
     - Supplies
     - Count
   * - West
     - ``lane1_data[3:0]``, ``lane1_frame``, ``lane0_data[3:0]``,
       ``lane0_frame``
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
``sg13g2_IOPadVss``, ``sg13g2_IOPadIOVdd`` and ``sg13g2_IOPadIOVss``.

Every pad is kept at least 1 um from its neighbours and from the corners,
because the VDD and IOVDD pads break the contact and TopVia2 spacing rules
where they abut another pad. The pads of a side stand in one or two groups,
each spread evenly over its stretch of the side. The west and east sides hold
one group each, from south to north. On the west side the IOVDD, IOVSS, VDD
and VSS pads come first, then lane 1 and lane 0, so that lane 0's pads face
lane buffer 0 at the top of the west column and lane 1's stand just below
them, beside lane buffer 1. Lanes 2 and 3 have no buffer on the west side,
so the supplies take the lower part of it. On the south side the supply pads
stand in the west part, and the ten lane 2 and 3 pads are packed against the
east corner, from 818 um to 1,627 um along the die edge. On the north side one
supply pair stands in the west part, and the ten signals and the second pair
are packed against the east corner, the signals from 656 um to 1,465 um. The
two packed groups would start further east (east of the lane buffer column on
the south side, at the middle on the north side) if the die were wider. The
pad ring script places each pad by these rules, and the resulting order is
part of the hand-off pinout.


12 Floorplan
============

12.1 Die and core size
----------------------

The east side carries 25 pads, the most of any side, so it sets the die
height. The pads are 80 um wide with a 1 um gap at each of the 26 places
between pads and corners (section 11), the corners are 180 um, and the 70 um
bond pad and 70 um seal ring offset put the pad row 140 um inside the die
edge. The die height is therefore
25 x 80 um + 26 x 1 um + 2 x 180 um + 2 x 140 um = 2,666 um.

The core edge is 360 um inside the die edge: 140 um to the pad row, the
180 um depth of the pads, and 40 um for the core supply ring. The core starts
on the site grid (0.48 um sites, 3.78 um rows), at 360 um across and
362.88 um up, and holds the 514 rows that fit below the top margin, so it is
1,942.92 um tall.

The core width follows from 53 % starting utilization of cells and macros.
The cell area is taken from the synthesized netlist, with every flip-flop
counted at the area of its scan twin, the synthesis buffers left out because
the flow removes them, and each tie cell counted once for every pin it drives.
The derivation is listed below.

======================================  ==============================
Quantity                                Value
======================================  ==============================
Cell area, at scan size                 358,545 um2
Macro area, six macros                  903,901 um2
Core area, (cells + macros) / 0.53      2,382,797 um2
Core height, 514 rows                   1,942.92 um
Core width, 2,555 sites                 1,226.4 um
Die width, 360 + 1,226.4 + 360 um       1,946.4 um, rounded up to 1,947
Die height                              2,666 um
======================================  ==============================

The north and south sides hold 14 pads each and fit in the 1,947 um width
with room to spare. The figures as built are compared with the planning
estimate below. The plan had assumed 0.55 mm2 of cells at 4 slots (about
30,000 cells), which gave a core wide enough for two macro columns side by
side. With the synthesized area the core is 1,226.4 um wide, less than the
1,411 um that two columns and a channel need, so the macros are arranged as
section 12.2 describes.

====================  =========================  ==============================  ==================================
Figure                Planning estimate          As built                        Run
====================  =========================  ==============================  ==================================
Cell area             0.55 mm2                   0.359 mm2                       placement run, commit 3643e96
Core                  about 1,440 by 1,900 um    1,226.4 by 1,942.92 um          placement run, commit 3643e96
Die                   about 2,180 by 2,640 um    1,947 by 2,666 um               placement run, commit 3643e96
Starting utilization  53 %                       53 %                            placement run, commit 3643e96
====================  =========================  ==============================  ==================================

The utilization and the floorplan rules of this section are checked on the
placed database by ``scripts/check_floorplan.py``.

12.2 Macro placement
--------------------

The macros stand in face-to-face pairs. The upper one of each pair is in R0
with its pins down, and the lower one is in MX with its pins up, so each pair
shares one logic band that holds the port registers of both. No macro is
turned by 90 degrees. The band is 113.4 um tall. Its height is the larger of
the area of the pair's port cells at half density over the macro width and the
110 um that the roughly 700 pins of a pair need to leave the macro edges,
rounded up to whole rows. Here the pins set it, at 30 rows.

The lane buffer pairs stand in the west column, lanes 0 and 1 at the top and
lanes 2 and 3 at the bottom. The output buffer pair stands between them in
height and reaches from 861 um to 1,546 um across the die, so it overlaps the
west column by 225 um and faces the host pads. It is centred on the host pads,
which span 483 um to 2,183 um up the east side. Every macro stands 40 um from
the core edge nearest to it: the lane buffers from the west edge, lane
buffers 0 and 3 also from the north and south edges, and the output buffers
from the east edge. Pad wires run in these 40 um channels along the core edge
to the logic, so no pad signal crosses a macro. The 40 um strip between the
output pair and the east edge holds the host port registers at the pads. The
macro positions as built are listed below, in microns from the die origin.

=================  ===========  =========================  =========================
Macro              Orientation  x                          y
=================  ===========  =========================  =========================
lane buffer 0      R0           400.32 to 1,085.81         2,046.03 to 2,265.80
lane buffer 1      MX           400.32 to 1,085.81         1,712.86 to 1,932.63
output buffer 0    R0           860.64 to 1,546.13         1,391.57 to 1,611.34
output buffer 1    MX           860.64 to 1,546.13         1,058.40 to 1,278.17
lane buffer 2      R0           400.32 to 1,085.81         736.05 to 955.82
lane buffer 3      MX           400.32 to 1,085.81         402.88 to 622.65
=================  ===========  =========================  =========================

Between the output pair and the lane pairs above and below it the channels
are 101.5 um and 102.6 um wide. Channels between macros must be at least
40 um wide. Every gap of up to 250 um between two facing macros counts as a
channel, which gives five: the three bands and the two gaps beside the output
pair. Each channel gets a 20 um soft blockage at both mouths, so that the
placer leaves room for the wires that enter there, and each macro a 4 um hard
keep-out for access to its pins.

The floorplan is sketched below, roughly to scale.

::

                  north pads: VDD VSS, clocks, reset, SPI, test pins, VDD VSS
           +---------------------------------------------------------------+
           |  +---------------------------------+                          |
    lane 1 |  | lane buffer 0   R0              |   SPI target,            |
    pads   |  |   band: lane checkers 0, 1      |   registers,             |
           |  | lane buffer 1   MX              |   memory BIST            |
           |  +---------------------------------+                          |
           |                                                               |
           |  lane 0 and 1            +---------------------------------+  |   E
    lane 0 |  captures, FIFOs         | output buffer 0   R0            |  |   host
    pads   |                          |   band: merge engine,           |  |   pads
           |  slot tracker            |         host port               |  |
           |                          | output buffer 1   MX            |  |
           |                          +---------------------------------+  |
           |                                                               |
           |  +---------------------------------+                          |
           |  | lane buffer 2   R0              |   lane 2 and 3           |
           |  |   band: lane checkers 2, 3      |   captures, FIFOs        |
           |  | lane buffer 3   MX              |                          |
           |  +---------------------------------+                          |
           +---------------------------------------------------------------+
               south pads: supplies in the west part, lanes 2 and 3 east

The scan groups follow the data flow across this plan. Group 3 holds the
lane 0 and 1 side in the upper and middle west, group 2 the lane 2 and 3 side
in the lower west and the south-east, group 1 the slot tracker and the control
logic in the middle and the north-east, and group 0 the merge engine, output
buffers and host port in the east.


13 Power grid
=============

13.1 Structure
--------------

The core supply ring runs on TopMetal1 and TopMetal2 in the 40 um between the
core and the pads: two 12 um rings 5 um apart, 4 um from the core, joined to
the supply bus of every pad. The 5 um is the kit's least space beside a
TopMetal2 line wider than 5 um over a run of more than 50 um (TM2.bR).
TopMetal1 and TopMetal2 stripes 5 um wide run every 100 um across the core,
TopMetal1 vertical and TopMetal2 horizontal.
The standard cell rows have Metal1 followpins, reached from TopMetal1 through
a via stack of at most four cut columns under each stripe, which carries a
rail's current with little drop and leaves the Metal2 to Metal4 tracks mostly
free. Signals route on Metal2 to Metal5.

Over the standard cells, Metal5 stripes 2 um wide run horizontally, one pair
every 60.48 um (16 rows), and join TopMetal1 at every crossing. Each lies
midway between a VSS and a VDD rail, 1.9 um from both, because the grid tool
leaves out every Metal1 via stack that meets a Metal5 stripe, of either net.
A stripe laid over a rail of its own net kept 2 of that rail's 8 stacks and
got no TopMetal1 vias, so the stripes lie clear of the stacks, and the rails
reach the grid through the stacks beside them. The Metal5 stripes add a
horizontal path between the TopMetal1 stripes and take 12 of the 144 Metal5
tracks in each 60.48 um.

The SRAM supplies are upright Metal4 bars over the full macro height, crossed
by horizontal Metal5 stripes 2.5 um wide every 20 um that also connect up to
TopMetal1. The SRAM grid keeps the core grid 2 um from each macro. With 4 um,
the grid tool left out every stack of the rail nearest each SRAM, whose upper
enclosures reached into the halo, and that rail drew its current along the
Metal1 rail to the macro's corners (run 13).

13.2 Drop budget
----------------

The static drop limit is 2 % of the supply on each rail at 1.25 times the
power of each workload. Static drop is linear in current, so the limit is
1.6 % of 1.2 V (19 mV) at the workload's own power, judged on VDD and VSS
separately. The two workloads are full-load traffic (bench run test=workload)
and scan shift with random fill (bench run test=shift), because shift rather
than traffic may set the grid.

The stripe widths and pitches were set from a first power estimate made at
the floorplan stage: about 45 mW for full-load traffic and about 13 mW for
shift, with about 5 mV of drop for traffic. The sign-off runs measured the
figures below, at the typical corner on the extracted layout, with the core
supply fed at the five VDD and five VSS pads.

=================================  =================  ==================  ========
Figure                             Full-load traffic  Shift, random fill  Run
=================================  =================  ==================  ========
Power                              42.18 mW           18.39 mW            18
Static drop, VDD                   4.88 mV (0.41 %)   1.71 mV (0.14 %)    18
Static drop, VSS                   4.51 mV (0.38 %)   1.62 mV (0.14 %)    18
Limit at the workload's power      19.2 mV (1.6 %)    19.2 mV (1.6 %)
=================================  =================  ==================  ========

Traffic sets the grid, with the worst VDD drop on the rail below lane
buffer 1, where the SRAM clock buffers and port registers stand, and the
worst VSS drop near the slot tracker. Before the rails next to the SRAMs had
their stacks (run 13), the rail below lane buffer 1 read 17.3 mV of VSS
drop (1.44 %), because it drew its ground current along 686 um of Metal1
rail. Memory BIST on all six SRAMs draws more than either workload,
47.61 mW with 5.93 mV (0.49 %) of VDD drop (run 18), since every SRAM is
accessed on every core cycle.


14 Sign-off configuration
=========================

The level is ``bologna``. Its configuration ``signoff/bologna.toml`` includes
the locked limits ``signoff/bologna.limits.toml`` and the crossing list
``signoff/crossings.toml``. The modes are func (the main mode), shift,
capture and bist, each with its constraint file. Port budgets use the pin
edge, as at any pad. Power and static IR are judged on the full-load traffic
window of the bench run test=workload. The IR drop of scan shift is judged by
a variant of the same configuration, run with ``-D power_mode=shift`` and the
shift run's window (``make signoff-shift-power``), with the same limits.
Capture traffic and the BIST march are judged in the same way (``make
signoff-capture-power`` and ``make signoff-bist-power``), beyond the two
workloads of the requirements.

The project's scripts cover the targets that ``signoff`` does not measure.
They are listed below with the script that covers each. Every script is seen
to fail on the bad inputs in ``tests/cases/``, and ``make signoff`` runs
each of them with its bad inputs.

.. list-table::
   :header-rows: 1
   :widths: 62 38

   * - Target
     - Script
   * - Starting utilization and the floorplan rules of section 12
     - ``scripts/check_floorplan.py``
   * - Pad count and sides
     - ``scripts/check_floorplan.py``
   * - Scan flip-flops (all but the two of the phase counter)
     - ``scripts/check_floorplan.py``
   * - Hold buffer area under 8 % of standard cell area
     - ``scripts/check_hold_share.py``
   * - Board clock insertion delay and skew for each domain and each group
       clock, at every corner, over every clock sink (flip-flops of both
       edges and SRAM clock pins)
     - ``scripts/check_clocks.py``
   * - Chains and groups (16 chains, lengths within one, a quarter of each
       chain in each group, order 3, 2, 1, 0)
     - ``scripts/check_chains.py``
   * - Scan enable of every scan flip-flop from ``test_mode`` AND
       ``scan_enable``
     - ``scripts/check_chains.py``
   * - Scan shift simulation through every chain on the final netlist
     - ``scripts/shift_sim.py``
   * - Four-state reset simulation in Icarus, in which no control output is
       unknown after reset
     - ``scripts/reset_sim.py``
   * - Memory BIST on the final netlist
     - ``scripts/bist_sim.py``
   * - No signal wire above Metal5 (stands in for the top-layer item of the
       routing check, which counts the pad pins)
     - ``scripts/check_top_layer.py``
   * - The kit's antenna deck with a diode credited only from the metal that
       joins it, on the final GDS
     - ``scripts/check_antenna_strict.py``

On run 31's layout that deck found three gate pins over the antenna ratio
of 200, two SRAM address inputs whose drivers join them only on Metal5
and one logic gate at 200.1, all of which the router's own check passes.
The router's check leaves out the cumulative ratio of the SRAM's own
wiring, which the SRAM's LEF gives for each input, and credits the
driver's diffusion only from the layer that joins it, as the deck does.
The post-route repair stage therefore counts each gate pin's ratio as the
router's check gives it at the layers that no diffusion joins, plus the
SRAM's own ratio for an SRAM input (233.5, 228.1 and 199.6 on run 31's
three pins, against the deck's 233.8, 228.5 and 200.1), and puts a diode
beside every pin that reaches 195.


15 Earlier releases
===================

Release 1.0 was laid out by this flow from the RTL without ``LANE_STATUS``.
Release 1.1 added ``LANE_STATUS`` and ``ID`` 0xB011 as a functional ECO on
release 1.0's routed database, and release 1.2, which was not released,
added spare cells to release 1.1's database by a base-layer ECO. Their
patches, plans, layout scripts and sign-off configurations stay in
``eco/`` and ``signoff/``, and run at commit aa56368, whose plan describes
their method in sections 15 and 16. Release 1.3 is a new layout of the
whole chip from the RTL of release 1.1, so the flow of this plan builds it
and the ECO scripts take no part in it.
