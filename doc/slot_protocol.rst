The slot tracker lines up the packets of one chirp across the four lanes. It
keeps ``SLOTS`` slots, and slot k of the tracker stands for slot k of every
lane buffer. A lane checker asks the tracker for a slot with the sequence
number of each good header once the word after the header is complete,
writes the payload of a granted packet into that slot of its own lane buffer,
and reports a verdict when the CRC word arrives.
The tracker closes a slot when every enabled lane has passed or its timer
expires, queues it for the merge engine in closing order, and frees it when
the frame has been written. These rules are the ordering protocol of the chip.
They were model-checked in Murphi before the RTL was written (section 4.11).

4.1 Slot states
---------------

Each slot is in one of the four states listed below.

==========  ===============================================  =================================
State       Holds                                            Left by
==========  ===============================================  =================================
FREE        nothing                                          a header that opens the slot
OPEN        sequence number, passed mask, claimed mask,      close (all enabled lanes passed,
            length of each passed lane, timer                or timeout)
CLOSED      sequence number, passed mask, lengths            ``merge_take`` at the queue head
MERGING     sequence number, passed mask, lengths            ``merge_done``, or flush
==========  ===============================================  =================================

A lane is claimed in a slot from the header that is granted to it until its
verdict, the close of the slot, or a flush. A lane has passed in a slot once a
pass verdict has been accepted for it. A lane is never claimed and passed in
the same slot. ``slot_busy[k]`` is 1 while slot k is not FREE.

The transitions are listed below.

=========  ===========================================  ==========  ============================================
From       Event                                        To          Effect
=========  ===========================================  ==========  ============================================
FREE       header of a new chirp, lowest free slot      OPEN        sequence set, passed cleared, claimed = lane,
                                                                    timer started, header granted
OPEN       header of a lane neither passed nor claimed  OPEN        lane claimed, header granted
OPEN       accepted verdict                             OPEN        claim cleared, passed and length on a pass
OPEN       close with a passed lane                     CLOSED      claims cleared, queue tail, erasure events
OPEN       close with no passed lane                    FREE        claims cleared, ``empty_slot_event``
CLOSED     ``merge_take`` with the slot at the head     MERGING     removed from the queue
MERGING    ``merge_done``                               FREE        sequence number into the release history
MERGING    flush                                        FREE        frame abandoned, history unchanged
=========  ===========================================  ==========  ============================================

4.2 Headers
-----------

A header from lane l with sequence number s is resolved as follows.

1. If an OPEN slot holds s, the header is granted that slot when lane l has
   neither passed nor claimed it, and dropped otherwise.
2. Otherwise, if a CLOSED or MERGING slot holds s, or s is in the release
   history, the header is dropped as late.
3. Otherwise, if a slot is FREE, the lowest-numbered FREE slot opens for s and
   the header is granted it.
4. Otherwise the header is dropped because no slot is free.

A dropped header raises ``drop_event[l]``. Its packet is not written and gives
no verdict. Rule 1 keeps a header with a corrupted sequence number from
overwriting a lane that has passed, because such a header can match only a
slot in which its lane has not passed.

Headers are served one at a time. In the first cycle a round-robin arbiter
picks one waiting lane, starting with the lane after the one served last
(lane 1 after a reset), and registers its sequence number. In the second
cycle the header is resolved against the registered slot table, the table is
updated, and ``header_done``, ``header_grant`` and ``header_slot`` are
registered. Because the next header is resolved only after this update, no
bypass is needed, and one header is resolved in every cycle. A lane is not
picked while its header is in the second cycle or its ``header_done`` is
high, because ``header_valid`` is still high in those cycles.

4.3 Verdicts
------------

A verdict from lane l names a slot, a sequence number, pass or fail and the
length. It is accepted when the slot is OPEN, does not close in the same
cycle, holds that sequence number, and has lane l claimed. An accepted verdict
clears the claim, and a pass also sets the lane's passed bit and records its
length. A verdict that is not accepted is ignored. This covers a late packet
whose slot has closed, or has been freed and opened again for the next chirp
or for the same chirp by another lane. Verdicts are ignored while flush is
asserted.

4.4 Closing
-----------

An OPEN slot closes when every lane enabled in ``lane_enable`` has passed, or
when its timer has expired. The enables are used as currently set, so with no
lane enabled every OPEN slot closes. One slot closes per cycle, and when
several are due the lowest-numbered closes first and the others follow in the
next cycles. The close clears all claims of the slot, and a packet still
being written into it becomes late.

If at least one lane passed, the slot becomes CLOSED and joins the tail of
the replay queue, and ``erasure_event[l]`` pulses for each lane l that did not
pass, enabled or not. If no lane passed, the slot becomes FREE at once with no
frame, ``empty_slot_event`` pulses, and no erasure event is given.

4.5 Replay and release
----------------------

``merge_valid`` is high while the replay queue holds a slot. ``merge_slot``,
``merge_seq``, ``merge_pass`` and ``merge_length`` show the slot at the head,
which is the slot that closed first. ``merge_length`` is 0 for a lane that did
not pass. ``merge_take`` moves the head to MERGING, and ``merge_done``
releases the MERGING slot to FREE and writes its sequence number into the
release history. At most one slot is MERGING. ``merge_take`` and
``merge_done`` may come in the same cycle, in which case the old slot is
released and the head becomes MERGING. A ``merge_take`` while
``merge_valid`` is low, a ``merge_take`` while a slot is MERGING without
``merge_done`` in the same cycle, and a ``merge_done`` with no MERGING slot
are ignored.

4.6 Release history
-------------------

The release history holds the sequence numbers of the last four slots
released by ``merge_done``, for any ``SLOTS``. It is cleared only by the
tracker's reset. A slot released empty or by a flush does not enter it.

A late header is therefore recognized while fewer than four frames have been
released after the frame of its own chirp. Later than that, its chirp opens a
new slot and a second frame leaves for the chirp, with only the late lanes.
At full load about one frame leaves per chirp period, so a lane must trail the
frame of its chirp by about four chirp periods for this to happen. After a
stall of the host port, closed slots can be released in quick succession, and
the limit is then reached sooner in time but never in fewer than four frames.

Each entry stays until four later releases push it out. After a period of
65,536 chirps with fewer than four frames, a chirp whose number equals a
remaining entry is dropped as late.

4.7 Timer
---------

A free-running prescaler gives one tick every 16 core cycles. Each OPEN slot
counts the ticks since it opened, up to 0xFFFF, and its timer has expired when
the count is at least ``timeout`` (a ``timeout`` of 0 acts as 1). The
comparison is registered, so a slot that opened at the end of cycle n closes
by timeout at the end of a cycle between n + 16 x (TIMEOUT - 1) + 3 and
n + 16 x TIMEOUT + 2. A change of ``timeout`` applies to every open slot at
the next comparison.

4.8 Flush
---------

``flush`` is high while the board side of the datapath is held in reset and
the tracker is not. While it is high no header is served, verdicts,
``merge_take`` and ``merge_done`` are ignored, and every claim is cleared. A
MERGING slot is released to FREE without entering the history, because its
frame is abandoned. OPEN and CLOSED slots are kept with their passed lanes,
their timers go on, and an OPEN slot can close by timeout during the flush.
The closed slots are merged in their closing order after the flush.

4.9 Port timing
---------------

The latencies seen at the ports are listed below. Cycle n is the core clock
cycle in which the named input is high.

=================================================  ==============================================
Event in cycle n                                   Result
=================================================  ==============================================
``header_valid`` rises, no other header waiting    ``header_done`` (with grant, slot, and
                                                   ``drop_event`` on a drop) high in cycle n + 2
``header_valid`` of all four lanes rise together   one ``header_done`` per cycle, in cycles
                                                   n + 2 to n + 5, round-robin order
``verdict_valid``                                  applied at the end of cycle n
last enabled lane's verdict accepted               slot closes at the end of n + 1, ``merge_valid``
                                                   and erasure events in n + 2
slot due by timeout or enables, none lower due     closes at the end of cycle n
``merge_take`` with ``merge_valid``                slot MERGING from n + 1, next entry shown in n + 1
``merge_done``                                     slot FREE and in the history from n + 1
``flush`` high                                     MERGING slot FREE and claims cleared from n + 1
=================================================  ==============================================

4.10 Same-cycle outcomes
------------------------

Within one cycle, the closes and releases take effect first, and the header
resolved in that cycle and the verdicts then see the table as these leave it.
Verdicts of different lanes never affect each other, and the verdict of lane
l is always applied before the next header of lane l is resolved, because a
header is resolved at least one cycle after its ``header_valid`` rises. The
outcomes of requests that meet in one cycle are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Headers of several lanes
     - Served one per cycle in round-robin order.
   * - Headers of two lanes for the same new chirp
     - The first served opens the lowest free slot, the second is granted
       the same slot one cycle later.
   * - Header resolved as the slot of its chirp closes with a passed lane
     - Dropped as late.
   * - Header resolved as the slot of its chirp closes with no passed lane
     - The slot is released and the header opens the chirp again in the
       lowest free slot, which can be the same slot. The old claim is gone.
   * - Header resolved as the slot of its chirp gets ``merge_done``
     - Dropped as late. The chirp is in the history from the next cycle.
   * - Header of a new chirp resolved as a slot is released (empty close or
       ``merge_done``)
     - The released slot counts as free, so it is opened if it is the
       lowest free slot.
   * - Header of lane l and verdict of lane m for the same slot
     - Both applied. The grant depends only on lane l's bits.
   * - Verdict for a slot that closes in the same cycle
     - Ignored. The lane counts as an erasure and is absent from the frame.
   * - Verdicts of several lanes
     - All applied.
   * - Several slots due to close
     - The lowest-numbered closes, the others in the following cycles in
       slot order, which is also their order in the replay queue.
   * - Close and ``merge_take``
     - Both. The closed slot joins the tail after the head is removed.
   * - ``merge_take`` and ``merge_done``
     - The MERGING slot is released and the head becomes MERGING.
   * - ``flush`` with a header, verdict, ``merge_take`` or ``merge_done``
     - The flush wins, and the others are ignored. A close still happens.
   * - Change of ``lane_enable`` or ``timeout``
     - Used in the same cycle by the close condition.

4.11 Protocol models
--------------------

4.11.1 Models
~~~~~~~~~~~~~

The protocol is checked by two Murphi models, run with Rumur, at the
smallest size at which requests collide. Their sizes and run times on three
threads are listed below.

==================  ==================================  =====  =====  ========  =====  ===========  ========
Model               Level                               Lanes  Slots  Numbers   Hist.  States       Run time
==================  ==================================  =====  =====  ========  =====  ===========  ========
``slot_message``    messages between lanes, tracker     2      2      4, wrap   2      1,571,817    41 s
                    and merge engine
``slot_pipeline``   slot tracker cycle by cycle, as in  2      2      3, wrap   2      1,114,450    136 s
                    the RTL
==================  ==================================  =====  =====  ========  =====  ===========  ========

The message model takes every rule of sections 4.2 to 4.8 as one atomic step
and lets the lanes, the timers, the merge engine, lane enables and flush act
in any order. A message that a state does not expect stops the run with an
error, for example a header from a lane that still holds a claim, a claim
held for another sequence number, a ``merge_done`` for a slot that is not
MERGING, or a ``merge_take`` while a slot is MERGING. Verdicts that the
rules ignore are modelled as ignored, and covers show that each such case is
reached.

The pipeline model has one rule per core clock edge. It holds the slot table,
the replay queue, the MERGING register, the history, the arbiter stage and the
done register of the RTL, and it decides closes, verdicts and the header
resolve on the registered values in the order of section 4.10. The checkers
raise ``header_valid``, react to ``header_done`` at the next edge, and give
verdicts between edges, also in the cycle in which they raise the next
header. Each edge chooses which timers expire, whether the merge engine takes
or finishes, and whether flush is high. No stall or bypass beyond those of
section 4.2 is modelled.

4.11.2 Properties
~~~~~~~~~~~~~~~~~

Both models check the properties listed below in every state.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Property
     - Check
   * - Ownership
     - No slot opens while the merge engine reads it. No (slot, lane) is
       written by two packets at once. A claim belongs to the packet of that
       lane being written, with the slot's sequence number. The replay queue
       holds each CLOSED slot once, and the MERGING slot is the one the merge
       engine works on. No two slots in use hold one sequence number.
   * - Data
     - A passed lane holds exactly one packet, the lane's own packet of the
       slot's chirp with a correct header, no longer being written. In the
       pipeline model, the lanes of a frame are the lanes that had passed
       when the slot closed, so the erasure events match the frame.
   * - Order
     - Frames are taken in closing order, and no chirp gets a second frame.
   * - Empty slot
     - A CLOSED or MERGING slot has a passed lane, and no frame is taken for
       an empty slot.
   * - Deadlock
     - From every state, a state in which every slot is FREE can be reached
       (Rumur liveness), so every slot returns to FREE while merges complete.

4.11.3 Environment
~~~~~~~~~~~~~~~~~~

The lanes send the packets of each chirp in order and may skip a chirp. A
packet's header may carry any other sequence number, and such a packet always
fails its CRC. Any other packet may pass or fail. Lanes stay within one chirp
of each other, and a lane's packet may be arbitrarily late within that. A
lane sends the packet of a chirp before two further frames have been released
after the chirp's own frame, which is the lateness that a two-entry history
covers (section 4.6). A chirp number is used again only after every frame of
its earlier use has left. Sequence numbers are stored relative to the chirp
of the last lane, so that states differing by a constant offset are one
state. In counterexample traces the numbers are therefore relative.

4.11.4 What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both models leave out the payload words and the lengths, which are written
with the passed bit, the event outputs and counters, the CRC itself, and
sizes beyond two lanes and two slots. With two slots, a close, a
``merge_take`` and a ``merge_done`` cannot all fall in one cycle, and this
case is covered by the testbench only.

The message model has no cycle timing, no arbiter, and a timer that may
expire at any time.

The pipeline model picks any waiting lane instead of the round-robin order
and lets any open slot's timer expire at any edge, which covers the RTL's
order and timer. It keeps every lane enabled, because any close that a
change of ``lane_enable`` causes is also caused by a timer expiring in the
same cycle. It uses three sequence numbers instead of four, because four
took about 270 s.

4.11.5 Findings and decisions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The models found the points listed below, and the rules above were decided
from them.

1. Any release history of finite depth can be outrun. With no bound on
   lateness, the message model finds a header of chirp S that waits while
   frames of two other chirps leave after the frame of S, then opens a new
   slot and makes a second frame of S. The protocol therefore promises only
   what section 4.6 states, and the models assume that bound.
2. A frame abandoned by a flush must stay out of the history. Entering its
   chirp uses an entry for a chirp without a frame, and the pipeline model
   then finds a second frame for a chirp whose frame had left, within the
   bound. A late lane of the abandoned chirp can make a frame of it after
   the flush, which is wanted, because no frame of it reached the host.
3. A verdict in the cycle in which its slot closes must be ignored. If it
   were applied, the frame would carry a lane that the close had counted as
   an erasure.
4. The arbiter must skip a lane while its ``header_done`` is high, or the
   still-high ``header_valid`` is served twice.
5. The flush must clear the claims, or a claim outlives its packet.
6. The claim check and the sequence compare of a verdict each reject every
   late verdict on their own. Only removing both lets a late pass set a lane
   in a slot reused for another chirp. Both are kept, at the cost of one
   16-bit compare per lane.
7. Dropping a header whose slot closes with a passed lane in the same cycle
   is not needed for safety, because the models also hold when such a header
   is granted. The drop is kept, because the packet would be late at once.
8. Letting a header open a slot released in the same cycle is safe, so closes
   and releases take effect before the header (section 4.10), and a header
   whose slot closes empty opens its chirp again.

The rules that go beyond the contract between the units were decided here:
the two-cycle header service with its round-robin start, one close per cycle
in slot order, the outcomes of section 4.10, ignoring verdicts during flush,
ignoring a ``merge_take`` or ``merge_done`` that breaks the handshake, a zero ``merge_length`` for lanes that did not pass, and the
timer bounds of section 4.7.

4.11.6 Broken rules
~~~~~~~~~~~~~~~~~~~

Each model was run once with a rule broken on purpose, to show that its
checks can fail. The results are listed below, with the counterexample in
port terms. Only the correct models are kept.

.. list-table::
   :header-rows: 1
   :widths: 26 10 30 34

   * - Broken rule
     - Model
     - Failed check
     - Counterexample
   * - Verdict accepted at any OPEN slot (no claim check, no sequence
       compare)
     - message
     - passed lane holds its own packet
     - Lane 1 header S opens slot 0, which times out empty. Lane 0 header
       S + 1 opens slot 0. Lane 1's late pass for (slot 0, S) sets lane 1
       with data of chirp S.
   * - Sequence compare removed, claim check kept
     - message
     - none
     - The claim check alone rejects every late verdict.
   * - Claim check removed, sequence compare kept
     - message
     - cover not reached
     - The late verdict at a slot reopened for its own chirp is accepted.
       Its data is the lane's own packet of the chirp, so no property fails.
   * - No release history
     - both
     - second frame for one chirp
     - Lanes 0 and 1 raise header S. Lane 1 opens slot 0 and passes, slot 0
       times out and its frame is merged and released. Lane 0's header S
       then opens slot 0 again and a second frame of S leaves.
   * - Header granted although its lane passed
     - message
     - claim belongs to the packet
     - Lane 0 passes S in slot 0, then sends a header with S from its next
       packet and is granted slot 0, overwriting its passed data.
   * - Slot closing empty is queued
     - message
     - closed slot has a passed lane
     - Lane 1 header S opens slot 0, which times out with no verdict.
   * - Verdict accepted at a slot closing in the same cycle
     - pipeline
     - lanes of a frame passed at the close
     - Lanes 1 and 0 claim slot 0 for S. Lane 1 passes. Lane 0's pass
       arrives in the cycle in which slot 0 times out.
   * - Header matched as open at a slot closing in the same cycle
     - pipeline
     - cover not reached
     - The header is granted and late at once. No property fails.
   * - Arbiter picks a lane whose ``header_done`` is high
     - pipeline
     - header served twice
     - Lane 1 raises a header. It is resolved, and in the cycle of its
       ``header_done`` it is picked again.
   * - Flush keeps the claims
     - pipeline
     - claim belongs to the packet
     - Lane 0 is granted slot 0 for S, and flush is high in the next cycle.
   * - History not consulted
     - pipeline
     - second frame for one chirp
     - As for the message model, with lane 0's header resolved after
       ``merge_done`` of slot 0.
   * - Slot released by flush enters the history
     - pipeline
     - second frame for one chirp
     - The frame of S leaves. A slot of another chirp is taken and released
       by a flush into the history, and the frame of a third chirp leaves,
       which pushes S out of the two entries. Lane 1's late header S opens a
       slot and a second frame of S leaves, one frame after the first.

4.11.7 Running the models
~~~~~~~~~~~~~~~~~~~~~~~~~

``make model`` builds and runs both models. It needs the ``rumur`` package
and a C compiler, and it compiles the generated checkers with
``-O2 -mcx16``. Each model prints one line with its result, its state count
and its run time, and its log is kept in ``build/model``. The target fails
when a property fails, a cover is not reached or a model cannot be built.
Both models run outside CI.

4.12 Bench cases
----------------

Every counterexample above and every same-cycle outcome is a testbench case.
They are listed below in port terms, with S a sequence number and enables all
set unless stated.

1. Late verdict after reuse. Lane 1 header S opens slot 0, slot 0 times out
   with no verdict (``empty_slot_event``), lane 0 header S + 1 opens slot 0,
   lane 1 verdict (slot 0, S, pass). The frame of S + 1 does not carry lane 1.
2. Late verdict at a reopened slot. Lane 0 header S opens slot 0, which times
   out empty, lane 1 header S opens slot 0 again, lane 0 verdict (slot 0, S,
   pass). Lane 0 stays not passed.
3. Late header after release. Lane 1 header S passes, the slot closes and is
   merged (``merge_take``, ``merge_done``), then lane 0 header S. It is
   dropped, ``drop_event[0]`` pulses and no slot opens.
4. Empty close. Lane 2 header S, fail verdict, timeout. ``empty_slot_event``
   pulses once, ``merge_valid`` stays low and no erasure event is given.
5. Repeated header of a passed lane. Lane 0 passes S, then sends another
   header S. It is dropped, and the frame carries the first packet.
6. Verdict in the closing cycle. Lanes 0 and 1 granted S, lane 0 passes with
   only lane 0 enabled, and lane 1's pass arrives in the cycle of the close.
   ``merge_pass`` is 0001 and ``erasure_event[1]`` pulses.
7. One done per header. A header held through its ``header_done`` cycle gets
   exactly one ``header_done``.
8. Flush with a claim. Lane 1 granted S, flush for some cycles, then lane 1's
   verdict for S is ignored and a header S of another lane is granted.
9. Flush during a merge. Slot of S MERGING, flush. The slot is released with
   no frame, and after the flush a header S opens a new slot whose frame
   leaves.
10. History limit. The frame of S leaves, then frames of four other chirps,
    then a header S. It opens a new slot (the limit of section 4.6). With
    three other frames it is dropped.
11. Header resolved as its slot closes with a passed lane (lane 0 passed,
    lane 1 header S, ``lane_enable`` cleared for lane 1 in the resolve
    cycle). Dropped.
12. Header resolved as its slot closes empty (``lane_enable`` 0 in the
    resolve cycle). Granted the same slot, which is open again, and the old
    claim is gone.
13. Header resolved with ``merge_done`` of its chirp. Dropped, and a later
    header of the chirp is dropped through the history.
14. Header of a new chirp resolved with ``merge_done`` of slot 0 while slot 1
    is free. It opens slot 0.
15. Headers of lanes 0 and 1 for a new chirp in one cycle after reset. Lane 1
    is served first, both are granted slot 0, one cycle apart.
16. Verdicts of four lanes in one cycle, one failing. The three passes are
    applied, and the failing lane is granted again on its next header.
17. Verdict and next header of one lane in one cycle. The header is resolved
    after the verdict.
18. Grant of lane 1 and verdict of lane 0 for the same slot in one cycle. Both
    take effect, and lane 0's claim is gone.
19. All slots OPEN and a header of a new chirp. Dropped.
20. Slot 1 closes before slot 0. Slot 1's frame is offered first.
21. Two slots due in one cycle (both expire on the same tick, or a change of
    ``lane_enable`` completes both). Slot order, one per cycle, and the
    replay queue in that order.
22. Close, ``merge_take`` and ``merge_done`` in one cycle (three slots in
    use). All three take effect.
23. Timer: ``timeout`` 3 closes within the bounds of section 4.7, and
    ``timeout`` 0 acts as 1.
24. All lanes disabled. Every OPEN slot closes, one per cycle.
