=================================
Bologna interface specification
=================================

Bologna collects packets from the four transceivers of a cascaded imaging
radar, checks them, lines up the packets of each chirp across the lanes and
sends one frame per chirp to the radar processor. The transceivers deliver
4-bit lanes with a frame strobe on the board clock. The processor reads frames
from a 16-bit host port on the same board clock and configures the chip over
SPI. This document gives what can be seen at the pins and in the registers.
Where it names a section of the specification, that is the Bologna capture
aggregator specification.

The number of chirp slots per lane, ``SLOTS``, is 8 in the product, and 4 is
also accepted. Sizes that depend on it are given for both, the product's
first.

The sizes used throughout are listed below.

=============================  ================  =================  =======
Quantity                       Rule              SLOTS 8 (product)  SLOTS 4
=============================  ================  =================  =======
Words per slot                 512 / SLOTS       64                 128
Longest payload, words         512 / SLOTS - 4   60                 124
Longest packet, words          LENGTH + 2        62                 126
Board cycles per full packet   8 x 512 / SLOTS   512                1,024
Longest frame, words           4 L + 4           244                500
Board cycles to drain it       2 x (4 L + 4)     488                1,000
=============================  ================  =================  =======

LENGTH is the payload length of one packet and L the longest payload among the
lanes that passed in a frame. A full packet at full load is followed by a
short gap with the strobe low, which the board cycle count includes.


1 Pins
======

1.1 Pin list
------------

The chip has 49 signal pads and 18 supply pads. The signal pads are listed
below. Inputs use ``sg13g2_IOPadIn``. The outputs drive an 8 pF board load.

.. list-table::
   :header-rows: 1
   :widths: 20 6 22 6 12 34

   * - Pin
     - Dir
     - Pad cell
     - Side
     - Clock
     - Function
   * - ``lane0_data[3:0]``
     - in
     - ``sg13g2_IOPadIn``
     - west
     - ``board_clk``
     - Lane 0 nibble, scan-in in shift
   * - ``lane0_frame``
     - in
     - ``sg13g2_IOPadIn``
     - west
     - ``board_clk``
     - Lane 0 frame strobe
   * - ``lane1_data[3:0]``
     - in
     - ``sg13g2_IOPadIn``
     - west
     - ``board_clk``
     - Lane 1 nibble, scan-in in shift
   * - ``lane1_frame``
     - in
     - ``sg13g2_IOPadIn``
     - west
     - ``board_clk``
     - Lane 1 frame strobe
   * - ``lane2_data[3:0]``
     - in
     - ``sg13g2_IOPadIn``
     - south
     - ``board_clk``
     - Lane 2 nibble, scan-in in shift
   * - ``lane2_frame``
     - in
     - ``sg13g2_IOPadIn``
     - south
     - ``board_clk``
     - Lane 2 frame strobe
   * - ``lane3_data[3:0]``
     - in
     - ``sg13g2_IOPadIn``
     - south
     - ``board_clk``
     - Lane 3 nibble, scan-in in shift
   * - ``lane3_frame``
     - in
     - ``sg13g2_IOPadIn``
     - south
     - ``board_clk``
     - Lane 3 frame strobe
   * - ``host_data[15:0]``
     - out
     - ``sg13g2_IOPadOut30mA``
     - east
     - ``board_clk``
     - Frame data, one 16-bit half per transfer, scan-out in shift
   * - ``host_valid``
     - out
     - ``sg13g2_IOPadOut30mA``
     - east
     - ``board_clk``
     - A half is presented, BIST done in bist mode
   * - ``host_sof``
     - out
     - ``sg13g2_IOPadOut30mA``
     - east
     - ``board_clk``
     - First half of a frame, BIST fail in bist mode, ``shift_clk0`` in shift
   * - ``host_ready``
     - in
     - ``sg13g2_IOPadIn``
     - east
     - ``board_clk``
     - Host accepts a half
   * - ``core_clk``
     - in
     - ``sg13g2_IOPadIn``
     - north
     - (clock)
     - Core clock, also the test clock in shift and capture
   * - ``board_clk``
     - in
     - ``sg13g2_IOPadIn``
     - north
     - (clock)
     - Board clock shared with the transceivers and the host
   * - ``rst_n``
     - in
     - ``sg13g2_IOPadIn``
     - north
     - none
     - Chip reset, active low, asynchronous
   * - ``spi_sck``
     - in
     - ``sg13g2_IOPadIn``
     - north
     - (clock)
     - SPI clock, runs only during a transfer
   * - ``spi_cs_n``
     - in
     - ``sg13g2_IOPadIn``
     - north
     - ``spi_sck``
     - SPI select, active low
   * - ``spi_mosi``
     - in
     - ``sg13g2_IOPadIn``
     - north
     - ``spi_sck``
     - SPI data from the host
   * - ``spi_miso``
     - out
     - ``sg13g2_IOPadTriOut16mA``
     - north
     - ``spi_sck``
     - SPI data to the host, driven while ``spi_cs_n`` is low
   * - ``test_mode``
     - in
     - ``sg13g2_IOPadIn``
     - north
     - static
     - Scan test, with ``scan_enable``
   * - ``scan_enable``
     - in
     - ``sg13g2_IOPadIn``
     - north
     - none
     - Scan shift while ``test_mode`` is 1
   * - ``bist_mode``
     - in
     - ``sg13g2_IOPadIn``
     - north
     - static
     - Memory BIST mode

The scan-in and scan-out of each chain are given in section 10 (Scan) of the
specification. The supply pads and the order of the pads along each side are
given in section 11 (Pads) of the specification.

1.2 Pin timing
--------------

All lane and host pins are timed against the rising edge of ``board_clk`` at
its pin, and the SPI pins against ``spi_sck``. The windows below hold at both
corners. The clock periods are given in section 7 (Clocks) of the
specification.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Pins
     - Reference
     - Requirement
   * - ``lane*_data``, ``lane*_frame``
     - ``board_clk`` rising
     - Change between 2 ns and 16 ns after the edge
   * - ``host_ready``
     - ``board_clk`` rising
     - Changes between 2 ns and 26 ns after the edge
   * - ``host_data``, ``host_valid``, ``host_sof``
     - ``board_clk`` rising
     - Hold until the edge, valid at most 14 ns after it
   * - ``spi_mosi``
     - ``spi_sck`` falling
     - Changes between 0 ns and 40 ns after the edge
   * - ``spi_miso``
     - ``spi_sck`` falling
     - Changes after the edge, valid 40 ns before the next rising edge
   * - ``spi_cs_n``
     - ``spi_sck`` rising
     - Changes between 0 ns and 40 ns after the edge, stays high at least
       100 ns
   * - ``rst_n``
     - none
     - Asserted and released asynchronously, released while ``spi_cs_n`` is
       high

The SPI windows are 40 % of the shortest ``spi_sck`` period (100 ns), and
``spi_sck`` is taken as a free-running clock of that period. In a transfer
the ``spi_cs_n`` window means that ``spi_cs_n`` falls at least 60 ns before
the first rising edge of ``spi_sck``, and rises no earlier than the last
rising edge of the transfer and at most 40 ns after it.

The test pins and the scan pins in shift and capture are timed as section 8.2
states.


2 Lane packets
==============

2.1 Packet format
-----------------

A packet is one run of consecutive board clock cycles with ``laneN_frame``
high. Each cycle carries one nibble on ``laneN_data[3:0]``, sampled on the
rising edge of ``board_clk``. Eight nibbles make a 32-bit word, most
significant nibble first, so the first nibble of a word is bits 31:28 and the
eighth is bits 3:0.

A packet holds a header word, LENGTH payload words and a CRC word. The header
fields are listed below.

======  ===============  ================================================
Bits    Field            Value
======  ===============  ================================================
31:16   Sequence number  Chirp number, counts up and wraps from 65,535 to 0
15:10   Reserved         Must be 0
9:8     Lane ID          Must equal the lane number
7:0     LENGTH           Payload words, 1 to 60 (124 at SLOTS 4)
======  ===============  ================================================

The CRC word holds a CRC-32 over the header and payload words. The polynomial
is 0x04C11DB7 and the register starts at 0xFFFFFFFF. Each word is fed most
significant bit first, with no bit reflection and no final inversion. This is
the CRC-32/MPEG-2 variant applied to the words sent most significant byte
first. The packet passes when the computed value equals the CRC word.

For example, the packet of lane 1 for chirp 5 with the payload 0x12345678 and
0x9ABCDEF0 is sent as the four words 0x00050102, 0x12345678, 0x9ABCDEF0 and
0x6FB11BF0, and its frame strobe is high for 32 cycles. The packet of lane 0
for the same chirp with the single payload word 0xA0A0A0A0 is 0x00050001,
0xA0A0A0A0, 0x9E8E190A.

2.2 Packet timing
-----------------

The frame strobe is high for exactly 8 x (LENGTH + 2) cycles. Between two
packets it is low for at least one cycle, and two packets with no low cycle
between them are taken as one packet, which fails. At full load a lane sends
one packet of the longest payload per chirp period, so the strobe is high for
496 cycles and low for 16 in every 512 (1,008 and 16 in every 1,024 at
SLOTS 4).

2.3 Checks
----------

A packet fails when any of the following holds. A failing packet adds one
to the lane's ``LANE_ERRORS`` counter, whether the slot tracker granted it or
not, and contributes nothing to a frame.

* The reserved bits are not zero, the lane ID differs from the lane number,
  or LENGTH is 0 or above the longest payload.
* The strobe falls before the CRC word is complete, including in the middle
  of a word.
* The strobe stays high after the CRC word.
* The computed CRC differs from the CRC word.
* A word of the packet was lost because the lane FIFO was full. The error
  is carried by the next entry that reaches the FIFO, so when the lost word
  was the last of its packet, the next packet fails as well. This cannot
  happen at the stated clock rates, because the checker reads one word per
  core cycle and the lane delivers one word per eight board cycles.

A new rising strobe always starts a new packet. When a packet fails, the
checker waits for the next rising strobe, so one bad packet cannot spoil the
packet after it. A disabled lane ignores its pins (section 6.2).

A packet whose header passes is offered to the slot tracker with its sequence
number once the word after the header is complete. A packet whose strobe falls
before then fails without reaching the tracker. The tracker grants an offered
header a slot or drops it. A dropped header adds one to ``LANE_DROPS``. The
payload of a granted packet is written into its slot as it arrives, and the
packet counts for the chirp only when its CRC passes. The
rules by which the tracker grants, drops and closes slots are stated in
section 4 (Slot protocol) of the specification. In short, a packet is written
only into a slot that still waits for its lane, a header whose chirp has
closed is dropped as late, and a header for a new chirp with no free slot is
dropped. A late header is recognized while its chirp waits for its frame, while
the frame is written, and until four further frames have been released after
it. A lane later than that opens a new slot for the chirp, and a second frame
of the chirp leaves with only the late lanes.

A slot closes when every enabled lane has passed or when its timeout expires.
If at least one lane passed, the slot is framed, and each lane that did not
pass adds one to its ``LANE_ERASURES`` counter, whether it is enabled or not.
If no lane passed, the slot is released with no frame and ``EMPTY_SLOTS``
counts one.


3 Host port
===========

3.1 Handshake
-------------

Frames leave the chip as 16-bit halves on ``host_data``, the upper half of
each word first. ``host_valid`` is high while a half is presented. A half is
transferred at a rising edge of ``board_clk`` where ``host_valid`` and
``host_ready`` are both high. Once ``host_valid`` is high, ``host_data`` and
``host_sof`` hold their values until the half is transferred, unless a reset
reaches the host port (section 7). ``host_sof`` is high with the first half of
word 0 of a frame and low with all other halves.

``host_ready`` can change in any cycle. While it is low the presented half
waits, and nothing is lost. With ``host_ready`` held high one half transfers
in each board cycle, so a frame of N words takes 2 N consecutive
cycles. When the next frame has been written to the other output buffer as
one ends, ``host_valid`` is low for at most four board cycles between them.

Frames leave in the order in which their slots closed. ``host_valid`` is low
while the host port is in reset and, outside bist mode, while no frame is
waiting.

3.2 Frame format
----------------

A frame holds 4 L + 4 words. The word layout is given below, with lanes
numbered 0 to 3.

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Word
     - Bits
     - Content
   * - 0
     - 31:16
     - Sequence number of the chirp
   * -
     - 15:8
     - L, the longest payload among the lanes that passed
   * -
     - 7:4
     - 0
   * -
     - 3:0
     - Erasure mask, bit l is 1 when lane l did not pass
   * - 1
     - 31:0
     - Payload lengths, lane 3 in bits 31:24 down to lane 0 in bits 7:0,
       0 for an erased lane
   * - 2 + 4 i + l
     - 31:0
     - Sample i of lane l, for i from 0 to L - 1, and 0 when lane l is erased
       or i is not below the lane's length
   * - 4 L + 2
     - 31:16
     - Frame number
   * -
     - 15:0
     - Word count, 4 L + 4
   * - 4 L + 3
     - 31:0
     - CRC-32 over words 0 to 4 L + 2, computed as for a packet

The frame number is 0 for the first frame after a reset of the merge engine
(section 7) and counts up by one per frame, wrapping from 65,535 to 0.

For example, if lanes 0 and 1 pass with the packets of section 2.1 and lanes
2 and 3 are erased, and this is the first frame after reset, the frame has the
twelve words listed below.

====  ==========  ===================================
Word  Value       Content
====  ==========  ===================================
0     0x0005020C  Chirp 5, L = 2, lanes 2 and 3 erased
1     0x00000201  Lengths 2 and 1 for lanes 1 and 0
2     0xA0A0A0A0  Sample 0, lane 0
3     0x12345678  Sample 0, lane 1
4     0x00000000  Sample 0, lane 2
5     0x00000000  Sample 0, lane 3
6     0x00000000  Sample 1, lane 0 (beyond its length)
7     0x9ABCDEF0  Sample 1, lane 1
8     0x00000000  Sample 1, lane 2
9     0x00000000  Sample 1, lane 3
10    0x0000000C  Frame 0, 12 words
11    0x27254F8F  CRC
====  ==========  ===================================

The host port sends it as 24 halves, the first being 0x0005 with ``host_sof``
high.

3.3 Throughput
--------------

A lane at full load delivers a packet of the longest payload every 512 board
cycles, and the host port drains the longest frame (244 words) in 488 board
cycles with ``host_ready`` high. At SLOTS 4 the figures are 1,024 and 1,000
board cycles for a 500-word frame. With all four lanes at full load and
``host_ready`` held high, no packet is dropped, no lane is erased, and the
drain takes exactly two board cycles per word, counted from the first half of
a frame to its last.


4 SPI
=====

4.1 Transfers
-------------

The SPI target works in mode 0. ``spi_sck`` idles low, both sides sample on
the rising edge and change data after the falling edge, and each field is
sent most significant bit first. A transfer starts when ``spi_cs_n`` falls.
The first byte is a command, whose bit 7 is 1 for a write and 0 for a read
and whose bits 6:0 are the register address. The two transfers are shown
below, with rising edges of ``spi_sck`` counted from 1 after ``spi_cs_n``
falls.

=====  ======  ============================================================
Kind   Edges   Bits
=====  ======  ============================================================
Write  1-8     Command {1, address[6:0]} on ``spi_mosi``
Write  9-24    Data bits 15 to 0 on ``spi_mosi``
Read   1-8     Command {0, address[6:0]} on ``spi_mosi``
Read   9-16    Dummy, ``spi_mosi`` ignored
Read   17-32   Data bits 15 to 0 on ``spi_miso``, sampled by the host
=====  ======  ============================================================

A write is requested at the 24th rising edge and reaches the register within
four core cycles after it. Further edges before ``spi_cs_n`` rises are
ignored, and a write cut short before the 24th edge has no effect.

A read requests the register value at the 8th rising edge. The value is taken
in the core clock domain a few core cycles later and returned in the same
transfer, so a read returns the result of any write that completed before
it. The chip drives bit 15 after the falling edge that follows the 16th rising
edge, and the host samples it at the 17th rising edge and bit 0 at the 32nd.
``spi_mosi`` is ignored after the command byte. A read has no side effect, so
a read cut short is harmless.

``spi_miso`` is driven while ``spi_cs_n`` is low and is high impedance while
it is high. Outside the 16 data bits of a read it is 0.

4.2 Transfer spacing
--------------------

``spi_cs_n`` must stay high for at least 100 ns between transfers. A transfer
may start at once after ``rst_n`` rises, provided ``rst_n`` rose while
``spi_cs_n`` was high. The ``spi_sck`` period is at least 100 ns.


5 Registers
===========

5.1 Register map
----------------

All registers are 16 bits wide. A read of an address not listed returns 0 and
a write to it is ignored, as is a write to a read-only register. A bit of a
W1C register is cleared by writing 1 to it and kept by writing 0. The map is
given below, with l the lane number 0 to 3. ``LANE_STATUS`` exists from
release 1.1 on (section 5.5). In release 1.0 address 0x06 is not listed.

.. list-table::
   :header-rows: 1
   :widths: 12 24 9 11 44

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``ID``
     - RO
     - 0xB011
     - Chip identifier, 0xB010 in release 1.0
   * - 0x01
     - ``CTRL``
     - RW
     - 0x000F
     - Lane enables and soft resets
   * - 0x02
     - ``TIMEOUT``
     - RW
     - 0x0280
     - Slot timeout in units of 16 core cycles
   * - 0x03
     - ``BIST_CTRL``
     - WO
     - reads 0
     - BIST start
   * - 0x04
     - ``BIST_STATUS``
     - RO
     - 0x0000
     - BIST result
   * - 0x05
     - ``SLOT_STATUS``
     - RO
     - 0x0000
     - Slots in use
   * - 0x06
     - ``LANE_STATUS``
     - W1C
     - 0x0000
     - Lanes that failed, were erased or dropped a header
   * - 0x08 + l
     - ``LANE_ERRORS[l]``
     - RW
     - 0x0000
     - Failed packets of lane l
   * - 0x0C + l
     - ``LANE_ERASURES[l]``
     - RW
     - 0x0000
     - Frames in which lane l did not pass
   * - 0x10 + l
     - ``LANE_DROPS[l]``
     - RW
     - 0x0000
     - Headers of lane l dropped by the slot tracker
   * - 0x14
     - ``EMPTY_SLOTS``
     - RW
     - 0x0000
     - Slots released with no passed lane
   * - 0x15
     - ``FRAMES``
     - RW
     - 0x0000
     - Frames written to an output buffer

The registers are reset by ``rst_n`` only. Neither soft reset nor bist mode
changes them.

5.2 Fields
----------

The fields of the control and status registers are listed below. Bits not
listed read 0 and ignore writes.

===============  =========  ==========================================================
Register         Bits       Field
===============  =========  ==========================================================
``CTRL``         3:0        Lane enables, bit l for lane l
``CTRL``         4          Core soft reset, held while 1
``CTRL``         5          Board soft reset, held while 1
``TIMEOUT``      15:0       Slot timeout in ticks of 16 core cycles
``BIST_CTRL``    0          Write 1 to start BIST
``BIST_STATUS``  0          Running
``BIST_STATUS``  1          Done
``BIST_STATUS``  2          Fail, some macro gave a wrong read
``BIST_STATUS``  3          Refused, a start was written outside bist mode
``BIST_STATUS``  7:4        Fail mask of lane buffers 0 to 3
``BIST_STATUS``  9:8        Fail mask of output buffers 0 and 1
``SLOT_STATUS``  SLOTS-1:0  Bit k is 1 while slot k is in use
``LANE_STATUS``  3:0        Bit l is set when a packet of lane l fails
``LANE_STATUS``  7:4        Bit 4 + l is set when lane l is erased
``LANE_STATUS``  11:8       Bit 8 + l is set when a header of lane l is dropped
===============  =========  ==========================================================

A slot times out when the number of ticks since it opened reaches
``TIMEOUT``. The tick counter runs freely, so a slot closes between
(TIMEOUT - 1) x 16 and TIMEOUT x 16 core cycles after it opened, plus the
tracker's latency. The exact bounds are given in section 4.7 (Timer) of the
specification. The tracker resolves a header, and opens the slot of a new
chirp, one board cycle and four to five core cycles (74 to 83 ns at 25 and
118 MHz) after the board clock edge that samples the last nibble of the word
after the header. It applies a verdict one board cycle and three to four core
cycles (65 to 74 ns) after the edge that samples the strobe low after the CRC
word. A header that waits behind those of other lanes is resolved up to three
core cycles later (section 10). A ``TIMEOUT`` of 0 acts as 1. The reset value
0x0280 gives 10,240 core cycles, which is 86.8 us or about 2,170 board cycles
(about four chirp periods at full load, two at SLOTS 4). A write to
``TIMEOUT`` applies to all open slots from the next comparison, so lowering it
closes each open slot that has already reached the new value.

A slot is in use from the header that opens it until its frame is written or
it is released with no frame. ``SLOT_STATUS`` is all zero after a reset of the
slot tracker and stays so while no traffic arrives.

The refused bit is cleared by the next accepted start. The other bits of
``BIST_STATUS`` are described in section 9.

5.3 Counters
------------

The counters at 0x08 to 0x15 are 16 bits wide and stop at 0xFFFF. A write
loads the written value. Each counter adds one per event listed below,
even when several occur in the same core cycle.

=====================  ==============================================================
Counter                Event
=====================  ==============================================================
``LANE_ERRORS[l]``     A packet of lane l fails (section 2.3)
``LANE_ERASURES[l]``   A slot with at least one passed lane closes without lane l
``LANE_DROPS[l]``      The slot tracker drops a header of lane l
``EMPTY_SLOTS``        A slot closes with no passed lane and is released
``FRAMES``             The last word of a frame is written to an output buffer
=====================  ==============================================================

A packet that is dropped and then fails its CRC counts in both
``LANE_DROPS`` and ``LANE_ERRORS``. A packet with a bad header, or one that
ends before the word after its header is complete, counts only as an error,
because it never reaches the tracker. A packet lost to a reset is
not counted.

5.4 Lane status
---------------

``LANE_STATUS`` holds one flag for each of the first twelve counters, so
that software can find the lanes that need attention in one read. Bit l is
set by each event that ``LANE_ERRORS[l]`` counts, bit 4 + l by each event of
``LANE_ERASURES[l]`` and bit 8 + l by each event of ``LANE_DROPS[l]``. A flag
is set in the core cycle in which its counter counts the event, and it is set
whatever the counter holds, at 0xFFFF too. A flag stays set until it is
cleared by a write or by ``rst_n``. Bits 15:12 read 0.

A write clears each flag whose data bit is 1 and leaves the others. It acts
in the core cycle in which a write to a counter would load the counter, so
the two writes have the same timing. An event in the core cycle in which a
clearing write acts leaves its flag set, as an event in the cycle of a write
to a counter leaves the written value plus one. A read returns the flags
without changing them.

Like the counters, ``LANE_STATUS`` is reset by ``rst_n`` alone. Soft resets
and bist mode leave it unchanged, and no event sets a flag in bist mode,
since the datapath is held in reset there.

5.5 Revisions
-------------

Software tells the releases apart by ``ID``. The registers of each release
are listed below.

=======  ==========  ==============================================================
Release  ``ID``      Registers
=======  ==========  ==============================================================
1.0      0xB010      All of section 5.1 apart from ``LANE_STATUS``
1.1      0xB011      All of section 5.1, with ``LANE_STATUS`` at 0x06
=======  ==========  ==============================================================

A read of 0x06 on release 1.0 returns 0 and a write to it is ignored, so
software written for release 1.1 sees no flag set there.


6 Lane enables
==============

6.1 Normal use
--------------

A lane takes part in matching while its ``CTRL`` enable bit is 1. All four
lanes are enabled after reset.

6.2 Changing an enable
----------------------

Each lane capture samples its enable only when its frame strobe rises. A
packet that has started is always completed and checked, whatever happens to
the enable. A disabled lane pushes nothing, so its packets are neither checked
nor counted, and a lane enabled in the middle of a packet starts at its next
rising strobe.

The slot tracker uses the enables as currently written. A slot closes as soon
as every enabled lane has passed, so disabling the last lane that a slot waits
for closes it at once, and the verdict of that lane's packet still in
progress is ignored. Enabling a lane makes all open slots wait for it, and a
slot that then gets no packet from it closes by timeout. With every lane
disabled every open slot closes. One slot closes per core cycle, so when a
change of the enables completes several slots, they close in the following
cycles, the lowest-numbered first.


7 Resets
========

7.1 Reset sources
-----------------

The chip has four reset sources. ``rst_n`` resets everything asynchronously.
The two soft reset bits of ``CTRL`` reset the datapath and stay in force while
the bit is 1. ``spi_cs_n`` high resets the SPI target between transfers. Bist
mode also holds the datapath in reset, apart from the host port, as section
8.1 states. The effect of each source on the units is listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Unit
     - ``rst_n``
     - Core soft reset
     - Board soft reset
     - ``spi_cs_n`` high
   * - Lane captures
     - reset
     - reset
     - reset
     - no effect
   * - Lane FIFOs, both sides
     - reset
     - reset
     - reset
     - no effect
   * - Lane checkers
     - reset
     - reset
     - reset
     - no effect
   * - Slot tracker
     - reset
     - reset
     - flushed
     - no effect
   * - Merge engine
     - reset
     - reset
     - reset
     - no effect
   * - Output buffer handover, both sides
     - reset
     - reset
     - reset
     - no effect
   * - Host port
     - reset
     - reset
     - reset
     - no effect
   * - SPI target shifter and counters
     - reset
     - no effect
     - no effect
     - reset
   * - SPI request and answer handshake
     - reset
     - no effect
     - no effect
     - no effect
   * - Registers and counters
     - reset
     - no effect
     - no effect
     - no effect
   * - Memory BIST
     - reset
     - no effect
     - no effect
     - no effect

The memory contents are not reset. The two soft resets differ only in the
slot tracker, which the core soft reset resets and the board soft reset
flushes.

7.2 Chip reset
--------------

While ``rst_n`` is low, all units are in reset, the lanes are ignored,
``host_valid`` is low and SPI transfers are ignored. When ``rst_n`` rises, the
core domain leaves reset two core cycles later, through a two-flop reset
synchronizer, and the lane captures and host port two to three board cycles
after the core domain. The SPI target leaves reset at the next falling edge of
``spi_cs_n``, so ``rst_n`` must rise while ``spi_cs_n`` is high.

7.3 Core soft reset
-------------------

Setting ``CTRL`` bit 4 resets the lane checkers, the slot tracker and the
merge engine, and both sides of each crossing that joins them to the board
clock domain. The lane FIFOs are emptied on
both sides, so each lane capture drops the packet in progress and resumes at
its next rising strobe. The output buffer handover is cleared on both sides,
so both output buffers count as empty, the host port drops the frame it is
sending and ``host_valid`` falls within five core cycles after the 24th rising
``spi_sck`` edge of the write. All slots become free, the memory of recently
framed chirps is cleared, and the frame number restarts at 0.

7.4 Board soft reset
--------------------

Setting ``CTRL`` bit 5 resets the lane captures and the host port, and both
sides of each crossing that joins them to the core clock domain. This also
resets the lane FIFOs, the lane checkers, the output buffer handover and the
merge engine. A packet in progress is lost and the
claim of its lane on its slot is released. A frame being written to an output
buffer is abandoned, and its slot is released with no frame and without
entering the memory of recently framed chirps, so a late packet of that chirp
can open it again. The host port drops the frame it is sending and
``host_valid`` falls within five core cycles after the 24th rising ``spi_sck``
edge of the write. The frame number restarts at 0.

The slot tracker is not reset but flushed. It serves no header during the
flush, and its open and closed slots are kept with the lanes that had passed.
Their timers keep running, so an open slot can close by timeout during the
flush. The closed slots are framed in their closing order once the reset ends.

7.5 SPI select
--------------

While ``spi_cs_n`` is high the SPI target's shifter, bit counter and
``spi_miso`` driver are held in reset. The request to the core and the value
it carries are not, so the end of a transfer cannot raise a second request.

7.6 Leaving a soft reset
------------------------

A soft reset ends when a write clears its bit. The core datapath leaves reset
at the first core clock edge after the bit clears, and the lane captures and
host port two to three board cycles later. Both sides of each crossing start
empty, so no entry written before the reset can be read after it. While the
logic behind a port is in reset, the port accepts no transfer.

7.7 Access right after a reset
------------------------------

A lane capture that leaves reset waits until it has sampled its strobe low at
least once, and starts at the next rising strobe. A packet whose strobe is
already high when the capture leaves reset is ignored as a whole. A packet is
therefore captured whole or ignored whole, never in part. A packet whose
strobe rises eight or more board cycles after the reset ends, with the strobe
low in the cycle before, is always captured. The reset ends when ``rst_n``
rises, or at the 24th rising ``spi_sck`` edge of the write that clears the soft
reset bit.

The first frame after a reset of the host port begins with ``host_sof``. A
frame cut short by a reset is not resumed, and the host must discard it. Its
word count and CRC will not match.

The first SPI transfer after ``rst_n`` rises, and any transfer after the
shortest ``spi_cs_n`` high time, is taken in full.


8 Modes
=======

8.1 Pins in each mode
---------------------

The chip has four modes, set by the pins ``test_mode``, ``scan_enable`` and
``bist_mode`` as given in section 9 (Modes) of the specification.
``scan_enable`` has no effect while ``test_mode`` is 0. The mode pins may
change only while ``rst_n`` is low, except ``scan_enable``, which may change
at any time while ``test_mode`` is 0 and changes freely in scan test. What the
pins carry in each mode is listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Mode
     - Lane pins
     - Host pins
     - SPI pins
   * - ``func``
     - Packets
     - Frames, sections 3.1 to 3.3
     - Register access
   * - ``bist``
     - Ignored, the datapath is held in reset
     - ``host_valid`` shows BIST done and ``host_sof`` BIST fail, both
       synchronized to ``board_clk``, ``host_data`` is 0
     - Register access
   * - ``shift``
     - ``laneN_data`` are scan-in, ``laneN_frame`` unused
     - ``host_data`` are scan-out, ``host_sof`` carries ``shift_clk0``,
       ``host_valid`` undefined
     - ``spi_cs_n`` and ``spi_sck`` held low
   * - ``capture``
     - Captured by the scan flip-flops
     - Functional values of the scan flip-flops
     - ``spi_cs_n`` and ``spi_sck`` held low

In bist mode the lane captures, lane FIFOs, lane checkers, slot tracker,
merge engine and the core side of the output buffer handover are held in
reset, as a board soft reset and a core soft reset together would hold them.
The host port is not held in reset by bist mode, because its pin registers
show the BIST result. It reads no output buffer while ``bist_mode`` is 1, and
it is reset only by ``rst_n`` and the two soft resets, so ``host_valid`` and
``host_sof`` are low while a soft reset bit is set. The registers remain
accessible, and the counters do not count.

In shift and capture all resets inside the chip follow ``rst_n`` directly,
so the tester controls it and holds ``rst_n`` high while shifting. The tester
holds ``spi_cs_n`` low, because it resets the SPI target's flip-flops while
high, and holds ``board_clk`` and ``spi_sck`` low, because every flip-flop
runs on a group clock of ``core_clk`` there. The six memories are disabled
and their clocks are stopped.

8.2 Scan test
-------------

In shift ``core_clk`` runs at 100 MHz. The flip-flops are split into four
groups, and group k shifts on the rising pad edge number k + 1 of every four,
counted from the first edge after ``scan_enable`` rises. One shift cycle of
the chains therefore takes four pad edges (40 ns). ``shift_clk0`` is forwarded
on ``host_sof``, so the tester sees the phase. Scan-out on ``host_data`` is
launched by group 0 and changes after the first edge of each shift cycle.
Scan-in on the lane data pins is captured by group 3 at the fourth edge.

The scan pins are timed against the group clock that launches or captures
them, at 40 % of its 40 ns period. Scan-in must change within 16 ns after an
edge of ``shift_clk3``, and scan-out is valid 16 ns before the next edge of
``shift_clk0``. In capture ``core_clk`` runs at 20 MHz to all flip-flops,
and ``scan_enable`` and the other inputs are timed at 40 % of its period.

While ``test_mode`` is 1 and ``scan_enable`` is 0, all four group gates are
open and every branch runs on ``core_clk``, so the chip works as one
synchronous design at the capture period. Lane pins are sampled and frames
leave on ``core_clk`` edges, with the framing and ``host_sof`` of section 3.
The memories are disabled, so every word of such a frame is undefined. A
pulse on ``rst_n`` during shift clears the phase counter, and group 0 shifts
at the first ``core_clk`` edge after ``rst_n`` rises.

The chains, their lengths and their order through the groups are given in
section 10 (Scan) of the specification.


9 Memory BIST
=============

Memory BIST runs only in bist mode, on the core clock, over all six memories
at once. It applies March C- to all addresses, with the data bit repeated over
all 32 bits:

* up, write 0
* up, read 0 and write 1
* up, read 1 and write 0
* down, read 0 and write 1
* down, read 1 and write 0
* up, read 0

Writes use each macro's port A BIST pins and reads its port B BIST pins. The
march makes 5,120 operations on each macro, one per core cycle. Counted from
the core cycle in which the start is taken, a march takes 5,155 core cycles
(43.7 us at 118 MHz) until ``done`` rises: the start cycle, 8 cycles that
clear the fail flags, the 5,120 operations, 2 idle cycles between each two
consecutive elements (10 in all) and 16 cycles in which the last reads reach
the fail flags.

In bist mode ``core_clk`` may also run slower, with any period up to 125 ns
(8 MHz), as on a tester. The march then takes the same number of core cycles,
and register access over SPI works as section 4 states.

In bist mode the march starts by itself when the core domain leaves reset
after ``rst_n``, and again at each write of 1 to ``BIST_CTRL`` bit 0. At a
start the fail flags and the fail mask are cleared, ``running`` rises and
``done`` falls. When the march ends ``running`` falls and ``done`` rises.
``fail`` is 1 when any macro gave a wrong read, and the fail mask shows which.
A start written while the march runs starts it again from the beginning.

A start written outside bist mode is refused. It sets the refused bit and
leaves the datapath and the memories untouched. ``host_valid`` and
``host_sof`` show done and fail only in bist mode.


10 Concurrent requests
======================

The cases in which two requests meet on one address or resource are listed
below with their outcome. Where the order is left free, a testbench must
accept either result. The same-cycle outcomes of the slot tracker at its
ports, which the pins cannot always reach, are given in section 4.10
(Same-cycle outcomes) of the specification.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Headers of several lanes in one core cycle
     - Served one per core cycle in round-robin order, starting with the
       lane after the one served last (lane 1 after a reset of the slot
       tracker). A header alone is answered two core cycles after its
       request, and the last of four waiting headers five cycles after.
   * - Headers of two lanes for the same new chirp in one core cycle
     - Both are granted the same slot. The first served opens the
       lowest-numbered free slot, and the second is granted it one cycle
       later.
   * - Headers of two lanes for two different new chirps with one free slot
     - The lane served first in round-robin order takes the slot and the
       other is dropped. Which lane wins is free, because the lane FIFOs
       cross clock domains.
   * - A header resolved in the cycle in which the slot of its chirp closes
     - Closes and releases of a cycle act before its header. If a lane had
       passed, the header finds the slot closed and is dropped as late. If
       none had, the slot is released and the header opens the chirp again
       in the lowest-numbered free slot, which can be the same slot.
   * - A header resolved in the cycle in which the frame of its chirp
       completes
     - Dropped as late, and later headers of the chirp are dropped through
       the release history.
   * - A header of a new chirp resolved in the cycle in which a slot is
       released (empty close or completed frame)
     - The released slot counts as free and is opened if it is the
       lowest-numbered free slot.
   * - A header of one lane and a verdict of another lane for the same slot
     - Both take effect.
   * - Verdicts of several lanes in one cycle
     - All are applied.
   * - A verdict in the cycle in which its slot closes (timeout or a change
       of the enables)
     - Ignored. The lane counts as erased and is absent from the frame.
   * - A verdict for a slot that has closed, or closed and been reused
     - Ignored. The lane was counted as erased when the slot closed.
   * - Several slots due to close in one cycle
     - One slot closes per core cycle. The lowest-numbered closes first and
       the others follow in the next cycles in slot order, which is also
       their order in the replay queue and on the host port. Each is framed
       or released as it would be alone, and all counts are made.
   * - An SPI write to a counter in the cycle of a count event
     - The counter holds the written value plus one, stopping at 0xFFFF.
   * - An SPI read of a counter as it counts
     - Either the old or the new value is returned. The order is free.
   * - An SPI write to ``LANE_STATUS`` that clears a flag in the cycle of an
       event that sets it
     - The flag stays set (section 5.4).
   * - An SPI read of ``LANE_STATUS`` as a flag is set
     - Either the old or the new value is returned. The order is free.
   * - A lane enable changed while a packet of that lane is in progress
     - The packet completes and is checked. Closing uses the new enables at
       once (section 6.2).
   * - A write to ``TIMEOUT`` while slots are open
     - The new value applies to all open slots from the next comparison
       (section 5.2).
   * - A BIST start during traffic
     - Refused outside bist mode, with the refused bit set. In bist mode
       there is no traffic, because the datapath is held in reset.
   * - Both output buffers full
     - The merge engine waits. Closed slots wait in closing order, and when
       no slot is free, headers of new chirps are dropped and counted.
   * - ``host_ready`` low
     - The presented half waits with ``host_valid`` high. Back pressure then
       spreads as in the case above.
   * - Core and board soft reset bits both set
     - The union of both resets, with the slot tracker reset.
   * - A write to ``CTRL`` that sets a soft reset while a frame is being sent
     - ``host_valid`` falls within five core cycles after the 24th rising
       ``spi_sck`` edge of the write, and the frame is not resumed
       (section 7.7).

The effect of each reset alone on the crossings it touches is given in
section 7.1.
