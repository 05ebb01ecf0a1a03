=====================
Bologna design review
=====================

1 Scope
=======

The plan was reviewed twice before design work, each time from the
requirements and the plan alone. The reviews recomputed the plan's budgets and
worked concrete cases through it, and nothing was run for them. Each fault
below is shown by a failing case. Rows R1 to R10 come from the first review
and rows S1 to S5 from the second. Rows G1 to G6 come from a review of the
first full pass, on its layout, records and scripts. Row R10a records what the first synthesis
showed for R10. The plan was corrected for every fault marked fixed, and the
specification states the corrected design.

A serious fault makes the chip fail its function or its sign-off. A moderate
fault costs data, margin or a target under conditions that the plan allows.


2 Faults
========

The faults are listed below with their fix and the test or run that covers
them. Bench runs are named as the testbench names them (test=workload,
resets, errors, slots, registers, bist, shift, random and protocol), and the
Murphi models as ``make model`` runs them. What no test or run covers yet is
marked as not yet covered. Figures of release 1.0 are those of run 18, whose
layout runs 19 and 21 rebuilt unchanged and signed off again. Figures of
release 1.1 are those of its ECO in run 20, which run 21 rebuilt unchanged.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 30 25

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - The SPI target, released through a two-flop synchronizer on
       ``spi_sck``, stays in reset for the first two edges after ``rst_n``,
       so the first command is shifted by two bits. Reset by ``spi_cs_n``
       high, a toggle request flips back at the end of every transfer and
       raises a second write.
     - serious
     - Fixed. The target is reset asynchronously while ``rst_n`` is low or
       ``spi_cs_n`` is high and released by ``spi_cs_n`` falling, timed as
       recovery. ``rst_n`` must end while ``spi_cs_n`` is high. The request
       and its held data are reset by ``rst_n`` only.
     - Bench run test=resets (a write while ``rst_n`` is low, a write as
       the first transfer after ``rst_n``, reads at the shortest ``spi_cs_n``
       high time, transfers cut by ``spi_cs_n``). Recovery and removal are timed in
       every mode by the sign-off slack check, which found no miss in runs
       11 to 21. ``make timing-report`` (mode func, final stage) reports the
       ``spi_cs_n`` paths by name: recovery 6.51 ns into
       ``u_spi_target.spi_miso`` and removal 0.65 ns into
       ``u_spi_target.receive_shift[0]`` at the slow corner, 0.19 ns at the
       fast one (release 1.0, run 18, the flow's nominal extraction). On
       release 1.1 these paths have not been reported by name, so they have
       not been measured since run 18.
   * - R2
     - The output buffer macro times ``B_DOUT`` only from ``B_CLK``, which
       carries the board clock, while a BIST read runs on the core clock. In
       bist mode the comparator path is an untimed bus that misses setup by
       about 7 ns. In func the same wires form an unsynchronized crossing, and
       BIST done and fail leave on the host pads from the core clock against
       a 26 ns budget.
     - serious
     - Fixed. A clock multiplexer puts ``core_clk`` on ``B_CLK`` in bist
       mode. BIST runs only in bist mode, the comparator inputs from the
       output buffers are gated by ``bist_mode``, and done and fail are
       synchronized into the host port registers.
     - Bench run test=bist (stuck cells in lane buffers and output
       buffers, done and fail on ``host_valid`` and ``host_sof``, the fail
       mask, lanes ignored, a start refused in func). BIST on the final netlist
       (``make bist-sim``, two marches, a stuck bit in a lane buffer and an
       output buffer as bad cases). The crossing check in func and bist
       with ``signoff/crossings.toml``, passed in runs 12 to 21 (it failed
       in run 11, before the list existed). Bist timing at slow and fast
       corners, met with 0.089 ns of setup at the slow corner (the
       ``spi_miso`` output, as in func) and 0.110 ns of hold at the fast
       corner, in run 18 for release 1.0 and with the same figures in run
       20 for release 1.1.
   * - R3
     - A multicycle exception on forward scan steps between groups matches
       no path in a correct netlist, so the exception check fails exactly
       when the chains are right.
     - serious
     - Fixed. The exception is dropped. The chain order is held by the chain
       check and the shift simulation.
     - The chain check (``make chain-check``) and its bad cases, among them
       a forward step. The shift simulation on the final netlist (``make
       shift-sim``, 7,921 bits in three windows on release 1.0 in run 18
       and 7,965 bits on release 1.1 in run 20, a swapped pair of
       flip-flops as a bad case).
   * - R4
     - The group clocks come from an unscanned phase counter with no defined
       start, so the tester cannot tell which pad edge belongs to which
       group. Timed against the 100 MHz pad clock at 40 % instead, a scan-out
       needs about 6.4 ns of the 5.7 ns left.
     - serious
     - Fixed. The phase counter is cleared while ``scan_enable`` is low,
       ``shift_clk0`` is forwarded on ``host_sof`` in shift, and the scan
       pins are timed against their group clocks.
     - Bench run test=shift (``host_sof`` rises with the first pad edge
       after ``scan_enable`` rises and every 40 ns after). Shift timing at
       slow and fast corners, met with 0.894 ns of setup (slow) and
       0.107 ns of hold (fast) in run 18 for release 1.0, and with 0.842 ns
       and 0.108 ns in run 20 for release 1.1. The shift simulation checks
       ``host_sof`` against the phase at every pad edge.
   * - R5
     - Payload is written before the CRC verdict. A bit error turns a lane's
       sequence number 7 into 6 while slot 6 still waits on another lane,
       and the packet overwrites the same lane's good payload of chirp 6. The
       frame of chirp 6 leaves wrong, or both chirps are lost.
     - moderate
     - Fixed. A packet is written only into a slot that still waits for its
       lane. Other headers are dropped and counted.
     - Bench run test=slots (a sequence number corrupted into that of a
       slot still waiting for another lane), bench run test=protocol (a
       repeated header of a passed lane), corrupted headers in the Murphi
       model ``slot_message`` (make model).
   * - R6
     - At two slots a frame is 4 + 4 x 252 = 1,012 words against 512 per
       output buffer, and merge plus drain take about 2,240 of the 2,048
       board cycles of a chirp.
     - moderate
     - Fixed. Only 4 and 8 slots are accepted, which also keeps the slot
       address a power of two. Elaboration refuses other values.
     - The elaboration check: a generate branch that instantiates a module
       named for the error when ``SLOTS`` is neither 4 nor 8. First
       synthesis, commit 3643e96, at 4 and 8 slots (row R10a).
   * - R7
     - If chains only step from later to earlier groups and four chains
       start in each group, group 3 holds at most four chain lengths, so a
       group of 25.5 % forces a forward step.
     - moderate
     - Fixed. Every chain passes through groups 3, 2, 1 and 0 with a quarter
       of its flip-flops in each, so each group is exactly a quarter.
     - The chain check (16 chains, lengths within one, share per group,
       order), with seven bad inputs.
   * - R8
     - The input hold slack at slow is about 2.0 - 1.05 L - 0.1 + 0.95 D ns.
       With a 3.5 ns board tree and 1 ns of delay it misses by about 0.8 ns,
       and in test modes, with a minimum input delay of 0 and about 3.3 ns of
       tree, about 3.8 ns of delay is needed.
     - moderate
     - Fixed. The delay is sized for the worst mode and placed between pad
       and fanout, and the board tree is built to 2.5 ns.
     - Hold at slow and fast corners in func, shift, capture and bist, met
       in every mode. The worst path is the ``lane3_frame`` input in capture
       at the fast corner, with 0.074 ns in run 18 for release 1.0 and
       0.057 ns in run 20 for release 1.1. The hold buffer share script
       (``make hold-share``: 2.24 % in run 18 for release 1.0, 2.23 % in
       run 20 for release 1.1).
   * - R9
     - Behind one test multiplexer at the board tree root, every board
       flip-flop falls into one group wherever it sits, 1 to 2.5 ns later
       than that group's core branch, against the 0.6 ns skew limit and with
       hold buffers on every link.
     - moderate
     - Fixed. The board and SPI clocks are split into branches in the RTL,
       each with its own test multiplexer on the group clock of its region,
       balanced in shift.
     - The skew script (``make clock-check``) for each group clock in
       shift at every corner, and shift hold at slow and fast corners. The
       worst group clock skew at the slow corner is 0.35 ns in run 18 for
       release 1.0 and 0.370 ns in run 20 for release 1.1. Shift hold is
       met, with 0.107 ns (run 18) and 0.108 ns (run 20) at the fast
       corner.
   * - R10
     - The size check allows 1.5 times the locked cell count of 60,000,
       twice the planned 30,000, so 90,000 cells would pass.
     - moderate
     - Not changed. The planned count is an estimate that synthesis settings
       alone move by half, and the locked figure is a ceiling against a
       runaway netlist. The core is sized from the synthesized area at 53 %
       starting utilization, which the project's own script holds.
     - First synthesis, commit 3643e96 (row R10a), starting utilization
       held by ``scripts/check_floorplan.py``.
   * - R10a
     - Outcome of R10. The first synthesis (commit 3643e96) gives 14,803
       logic cells at 4 slots and 17,260 at 8 slots. Neither is near the
       planned 30,000, and a core sized from the planned count would miss
       the 53 % starting utilization.
     - moderate
     - Changed. ``SLOTS`` is 8, the value nearer 30,000, and the planned
       size is corrected to about 17,300 logic cells. The core is sized from
       the synthesized cell area (specification, sections 3.4 and 12.1).
       4 slots remain accepted.
     - First synthesis, commit 3643e96, at 4 and 8 slots. Placement run,
       commit 3643e96, with ``scripts/check_floorplan.py`` (53 % starting
       utilization).
   * - S1
     - A lane's packet for chirp 6 is granted slot 1, which then closes by
       timeout, is framed and opens again for chirp 10. The passing verdict
       of the old packet arrives afterwards and marks the lane as passed in
       chirp 10, whose frame then carries chirp 6 data with a good CRC.
     - serious
     - Fixed. A verdict carries the packet's sequence number and is accepted
       only by an open slot that holds that number and the lane's claim.
     - Bench run test=slots (a late packet into a reused slot), bench run
       test=protocol (bench cases 1 and 2 of the slot protocol), the Murphi
       models ``slot_message`` and ``slot_pipeline`` (make model).
   * - S2
     - A lane's packet for chirp 6 arrives after the frame of chirp 6 has
       left and its slot is free. No slot holds 6, so the header opens a new
       slot, and chirp 6 leaves a second time with only that lane.
     - moderate
     - Fixed. The tracker keeps the sequence numbers of the last four
       released slots and drops a matching header as late. A lane that
       trails its chirp's frame by four or more frames still makes a second
       frame (specification, section 4.6).
     - Bench run test=slots (a lane missing, then late), bench run
       test=protocol (bench cases 3, 10 and 13: the history of four frames
       and its limit), the Murphi model ``slot_message`` (make model).
   * - S3
     - Bit errors in sequence numbers open slots that no other lane joins and
       whose own packet then fails its CRC. Each such slot times out and
       would leave as an all-erased frame, so a noisy lane fills the host
       port with empty frames and holds slots that good chirps need.
     - moderate
     - Fixed. A slot that closes with no passed lane is released with no
       frame, and ``EMPTY_SLOTS`` counts it.
     - Bench run test=slots (a sequence number corrupted into one that no
       slot holds), bench run test=protocol (bench cases 1 and 4), the Murphi
       model ``slot_message`` (make model).
   * - S4
     - Packet boundaries do not cross the lane FIFO. A bit error in LENGTH
       that still passes the header check makes the checker take the wrong
       word as the CRC and a payload word as the next header, and the lane
       can stay out of step for many packets.
     - serious
     - Fixed. Each FIFO entry carries start, end and error flags. A start
       always begins a new header, and an end that disagrees with LENGTH
       fails the packet.
     - Bench run test=errors (bad headers, LENGTH above the longest
       payload, the strobe falling inside a word, at a word boundary and
       inside the CRC word, the strobe high after the CRC word, a new strobe
       in mid-packet), bench run test=random (random packet faults).
   * - S5
     - A board soft reset clears the write side of a lane FIFO while its read
       side keeps its pointer, so the checker reads old entries as a new
       packet. In the same way the output buffer toggles disagree after one
       side is reset, and a buffer counts as full on one side and empty on
       the other, so the merge engine waits forever.
     - serious
     - Fixed. Either soft reset resets both sides of the lane FIFOs and of
       the output buffer handover.
     - Bench run test=resets (each reset alone in mid-traffic, and a packet
       and an SPI access right after each reset ends), flush in the Murphi
       models ``slot_message`` and ``slot_pipeline`` (make model). The
       sign-off crossing check passes with each soft-reset hold listed at
       its synchronizer (runs 12 to 21, on release 1.1 in runs 20 and 21).
       It checks the structure of each crossing, and the bench run checks
       that both sides clear.
   * - G1
     - The grid has no Metal5 over the logic, where the specification asks
       for the grid on Metal5 and the two top metals. The Metal1 rail
       nearest each SRAM has no via stacks to TopMetal1, because they would
       reach into the SRAM grid's 4 um halo, and the VSS drop beside lane
       buffers 1 and 2 reaches 17.3 mV (1.44 %, run 13).
     - serious
     - Fixed. Metal5 stripes run over the standard cells, one pair every
       16 rows, each midway between two rails and joined to TopMetal1 at
       every crossing. The SRAM grid's halo is 2 um, and the rails next to
       the SRAMs keep their stacks.
     - Run 18: global route (Metal5 tracks, overflow), sign-off grid and
       IR check in func and in shift with random fill, worst drop and rows
       per rail before and after, IR maps in the run record.
   * - G2
     - The flow's constraints leave capture's ``scan_enable`` to
       ``host_data`` selects untimed, so hold repair put a delay cell behind
       the ``scan_enable`` pad and capture missed output setup by 0.40 ns,
       seen only at sign-off (run 17).
     - serious
     - Fixed. The flow's constraints time the selects pad to pad on a
       virtual clock with capture's period, budgets and uncertainty, and
       ``scan_enable`` to the flip-flops with capture's budget. Paths that
       the flow still leaves to a sign-off mode are listed with their
       reason in the plan.
     - Run 18: the G1 grid, a new placement and the run 17 halo, capture
       output setup met at sign-off at every corner.
   * - G3
     - The post-route repair stage runs once. A second round on its own
       database stops with EST-0104 in every repair command, so the last
       violations of a class cannot be fixed by the scripted stage.
     - moderate
     - Fixed. The stage removes its fillers before any parasitics are
       estimated (their removal marked the supply nets' parasitics invalid,
       the cause of EST-0104), and each round after the first routes
       globally afresh, because guides left from a round missed the pins of
       cells it had resized (RSZ-0074). Rounds repeat, three at most, until
       no setup, hold, slew, capacitance or fanout violation is left.
     - The stage run twice in a row on one routed database (run 18 record).
   * - G4
     - 25 of 30 mutants are caught on the default draw, 26 needed. The
       command counts every output in every cycle, valid or not.
     - moderate
     - Fixed for the fail mask of the BIST clear cycles, which a status read
       at a tester's core clock of 125 ns sees. The other four survivors
       change no output in a defined mode.
     - Bench run test=bist (status reads in the first transfer after reset
       and after a BIST start at the tester clock), ``make mutants``: 26 of
       30.
   * - G5
     - Lane 0's pads lie in the lower west and lane buffer 0 at the top of
       the west column, about 1,000 um apart, so its capture, checker and
       buffer are spread along the side.
     - moderate
     - Fixed. The west pads run from south to north as IOVDD, IOVSS, VDD,
       VSS, lane 1 and lane 0, so each lane's pads face its buffer.
     - The floorplan check (west pad order), run 18 (distances from each
       lane's pads to its buffer, and the lane paths' slack).
   * - G6
     - The plan says that the stitching, the chain check and the shift
       simulation are not written, review rows stand as not yet covered,
       and the flow writes its chain file into the source tree at every
       placement.
     - minor
     - Fixed. The plan describes what is built, rows R1 and S5 name their
       cover, and the chain file is written beside the flow's results. The
       committed copy is refreshed by ``make chains-refresh``.
     - ``make chains-compare`` in CI, which fails where the committed copy
       differs from the placed design's.
