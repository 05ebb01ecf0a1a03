=====================================
Run 04: clock tree structure
=====================================

The placed chip of run 02 (before scan stitching) was given a clock tree in
a scratch OpenROAD session that repeats the flow's tree step, and the
arrival at every clock pin was read with the functional and the capture
constraints at the slow corner (placement parasitics, 5 % derate, late
arrival from the clock pin, rising-edge flip-flops). Each change below was
judged on that report before it went into the flow's clock tree hooks.

Stock tree
----------

The tree builder with the flow's stock arguments (a sink cluster of 8,
repeaters every 100 um) left the core domain with 3.0 ns of skew and no
balance between the four gated group branches, which it reports as::

    [INFO CTS-0033] Balancing latency for clock core_clk
    [INFO CTS-0036]  inserted 0 delay buffers

Three causes were read from the clock paths:

* Each lgcp_1 group gate and each branch multiplexer stayed beside the clock
  control logic and drove a bare wire to its branch's first buffer at the
  centre of the branch. Group gate 1 took 0.85 ns with a 1.05 ns slew::

      0.17    1.05    0.85    2.39 ^ u_core.u_clock_control.u_group_gate1.u_cell/GCLK

* The pads' p2c pins drove 0.3 ns of wire to the first tree buffer, which
  then switched on a 0.9 ns slew.
* Repeaters every 100 um put a 0.1 ns buffer delay into every 100 um of the
  trunks from the north pads to the south and east branches. On these
  wires a repeater every 300 um costs no more than the wire.

Changes
-------

* Before the tree, every clock gate and branch multiplexer is moved to the
  centre of the pins it clocks. After it, a buf_16 beside each head and each
  clock pad drives the branch's first wire.
* Repeaters every 300 um (100, 150, 300, 500 and 1,000 um were tried; 300
  gave the least skew in both domains).
* After the tree, delay goes in front of each group's registers until every
  group, and the two phase counter flip-flops at the root, arrive at the
  latest group. The SRAM clock pins are brought 0.8 ns ahead of that.
* The multiplexer inputs that carry the group clocks to the board and SPI
  branches in test mode are taken off the group nets before the tree and
  joined again after it, at the group gate, with delay of their own. Left to
  the tree builder they hung among the group registers, behind the
  balancing delay, and their branches arrived up to 1.1 ns after the group
  in capture.

Results
-------

The arrivals before and after are listed below (ns, slow corner).

==========================================  ===============  ===============
Figure                                      Stock tree       Run 04 tree
==========================================  ===============  ===============
Core flip-flops, func, min to max           1.51 to 4.55     2.78 to 3.37
Core skew, func                             3.04             0.59
Group means, func                           3.13 to 4.15     2.98 to 3.04
SRAM clock pins                             2.44             2.21
SRAM lead on the group mean                 0.69 to 1.71     0.77 to 0.83
Board flip-flops, func, min to max          2.70 to 3.21     2.29 to 2.78
Board skew, func                            0.51             0.49
SPI flip-flops                              1.22             1.34
All flip-flops, capture, min to max         1.51 to 4.55     2.78 to 3.40
Skew, capture                               3.04             0.62
==========================================  ===============  ===============

The board clock insertion stays near 2.5 ns and under the 3.5 ns limit. In
capture the read-data registers of the output buffers remain 0.4 ns after
group 0, because they hang behind the host branch and one more multiplexer.
Group 1 (1,120 flip-flops spread over the die before the scan groups were
formed by location) carries most of the core skew.

Not checked here: the shift mode arrivals, the fast corner, and anything
after global routing.
