=========================================
Run 11: first whole sign-off of the chip
=========================================

The GDS of run 10 (commit 5df7677) was judged by a whole ``signoff run
signoff/bologna.toml`` in all four modes, 18 min 25 s. The verdict was::

    SIGNOFF FAIL bologna (not signed off): 23 passed; failed: crossings,
    routing, slack, clocks, electrical, record; open: mutants

Hold met in every mode at every corner (worst 0.043 ns). DRC (the kit's
deck with density) and LVS passed, as did the bench, gate-level runs,
equivalence, structure, placement, grid, antenna, power and static IR in
func mode.

Failures and causes
-------------------

Setup in func and bist at the slow corner missed by 0.677 ns on 139
endpoints (TNS -29.4 ns)::

    _19245_/Y (sg13g2_a221oi_1)   153.6 fF   3.000 ns slew   2.488 ns
    u_core.u_merge_engine.out_data[22]$_DFF_P_/D           -0.6767 (VIOLATED)

Sign-off's slow corner takes the kit's nominal extraction times 1.12, and
the flow had repaired against nominal wire values, and not at all after
detailed routing. About 20 nets over 1 mm long stayed on unit-drive cells
at up to 3.4 ns of slew (limit 2.5).

Electrical: every output pad's outside pin carries the 8 pF board load,
over the pad's Liberty limits (2.2 to 6.5 pF, 1.2 ns), while its delay
tables reach 10 or 30 pF. The SPI root buffer drove 16 level-4 buffers
(fanout limit 8). Lane buffer 0's SRAM clock pins shared one net with lane
buffer 1's, 700 um from their buffer, at 0.64 ns of slew at the slow corner
(limit 0.60) and 0.45 ns at the fast one (limit 0.38).

Clocks: nine flip-flop clock pins read up to 398 ps of slew at the typical
corner (limit 150). The tree builder had hung them on level-4 nets beside
the leaf buffers that those nets feed, up to 270 um from their driver.

Crossings: no [[crossing]] entry existed, so 11,780 crossings in func and
11,892 in bist were unlisted.

Routing: the top-layer item flagged the 49 signal nets at their bond pads,
where the kit's I/O cell and bond pad pins reach TopMetal2. No signal wire
runs above Metal5 (own check ``make top-layer`` on the final DEF).

Fixes
-----

* A post-route stage (``flow/eco.tcl``) extracts the routed chip in a
  session of its own, scales the capacitance by 1.12 and 0.88 as sign-off
  does, repairs slew, capacitance, setup and hold against it, and reroutes
  only the changed nets, in up to three rounds. Extraction in the repair
  session itself rewrote wires into segments that the router refused
  (DRT-1010), hence the separate session.
* ``flow/rc.tcl`` gives the slow and fast corners the same factors, so
  that every repair from placement on sees sign-off's wire loads, and
  repair_design keeps 10 % of slew and capacitance in hand.
* The tree stage splits any tree net with more than eight loads, gives each
  flip-flop on a trunk net a buffer of its own, puts a buf_16 beside each
  SRAM's clock pins, and delays leaf buffers that arrive more than 0.15 ns
  ahead of the latest leaf of their branch.
* The crossings are listed in ``signoff/crossings.toml``: synchronizers,
  qualified handovers, the reset synchronizers, and five entries taken on
  their reason (the SPI target's reset and static paths in bist mode).
* The output pads' outside pins are listed under [[timing.macro_pin]].
* The top-layer item stands in ``signoff/pending`` as a tool row.

Figures
-------

The figures of this run are listed below. The run that follows the fixes is
run 12.

===============================  ================
Figure                           Run 11
===============================  ================
Setup WNS, func slow             -0.677 ns
Setup TNS, func slow             -29.38 ns
Hold WNS, all modes              0.043 ns
Power, func traffic              36.46 mW
Static IR, func (VDD / VSS)      0.53 % / 1.32 %
Power, shift (variant)           17.72 mW
Static IR, shift (VDD / VSS)     0.21 % / 0.40 %
DRC markers                      0
LVS                              pass
===============================  ================

The shift-power figures come from the variant run with ``-D power_mode=shift``
on the same database, power and IR only. Its whole-run workload window was
the scan shift of the bench's test=shift (511 to 8,512 ns). The func power
window was the whole workload run here; later runs take the traffic window
only.
