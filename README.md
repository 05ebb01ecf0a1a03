# bologna

Bologna is a four-lane imaging-radar capture aggregator in IHP SG13G2. It
takes one packet per chirp from each of four transceiver lanes (4 bits and a
frame strobe on the 25 MHz board clock), checks header and CRC-32, lines the
packets of each chirp up across the lanes in eight chirp slots, and sends one
frame per chirp to the radar processor over a 16-bit host port. The core runs
at 118 MHz, with six two-port 512x32 SRAMs, a 67-pad ring, SPI registers,
memory BIST and staggered-clock scan.

<img src="runs/images/layout-release-1.1.png" width="420" alt="final layout">

The picture shows the final GDS of release 1.1 (run 20) with seal ring and
metal fill: lane buffer pairs in the west column, the output buffer pair
facing the host pads on the east side.

## Release 1.2, in progress

Release 1.2 is release 1.1 with spare cells for later metal-only changes,
laid out as a base-layer ECO on release 1.1's database and checked with
the kit's extra DRC rules and its strict antenna deck. It is **not
released and not signed off**: its sign-off ends open on two listed rows
only, but its setup and hold margins are still under release 1.1's,
which release 1.2 must keep. Its layout was made from the committed files
in run 23 (layout scripts of commit 19fb9b4, `runs/23-spares.rst`) and
made again, equal, by `make signoff` from a clean checkout of commit
e35bbe6 in run 24 (`runs/24-release.rst`).

| Figure (runs 23 and 24) | Target | Release 1.2 |
|---|---|---|
| Spare cells | about 2 % of 453,355 um2 | 51 clusters, 765 cells, 9,438.5 um2 (2.08 %) |
| Farthest flip-flop from a cluster | 150 um | 144.3 um |
| Chains and groups | within one | 208 to 209, 833 in each group |
| Cells added, moved | spares, ties and repairs; 0 moved | 773 (765, 3 diodes, 5 buffers; sign-off counts 770, without the diodes); 0 moved |
| Nets rerouted | the 402 whose pins changed | 421 (20 held neighbours released, listed) |
| Setup WNS, all modes and corners | at least 0.0887 ns (release 1.1) | 0.0883 ns (`spi_miso`, slow) |
| Hold WNS, all modes and corners | at least 0.0565 ns (release 1.1) | 0.0531 ns (`lane3_frame`, capture, fast) |
| Static IR, func / shift / capture / bist | 1.6 % | 0.41 / 0.14 / 0.09 / 0.50 % |
| Power, func / shift / capture / bist | | 42.67 / 18.58 / 7.45 / 48.10 mW |
| Kit's extra DRC rules, release 1.2 | no marker | none (872 Pad.fR at bond pads not counted) |
| Strict antenna deck, release 1.1 / 1.2 | no marker | 20 allowed on net11987 / none |

`make signoff` from a clean checkout of e35bbe6 (run 24, 8 threads, an
empty HOME, the locked limits beside the checkout) passed every step in
4 h 05 min. It rebuilt release 1.0 and release 1.1 with the figures of
runs 18 and 20 (the record item passed on both, and release 1.1's plan
gave the committed chain file and frozen list), each again SIGNOFF OPEN
on the top-layer tool row alone. It built release 1.2 with run 23's
figures: the plan gave the committed chain file, spare table and frozen
list, the held-wire routing released the same 20 neighbours, and the
whole sign-off with the kit's extra DRC rules ended

    SIGNOFF OPEN bologna-eco2 (not signed off): 29 passed; open: routing, goals; not applicable: rebuilt, levels, faults

with routing open on the top-layer tool row and goals open on the listed
row of rerouted nets (421, at most 402). The own checks of all three
releases passed and their bad inputs failed: plan and chain compare,
chain check, the spare check, scan shift through all 16 chains, memory
BIST, four-state reset, hold share, clock check, top layer, the strict
antenna deck, and the hand-off views with their check (`make handoff`
builds release 1.2's). Sign-off was version 1.6d; its top-layer item was
tried again in run 24 and flags the same 49 pad nets at their bond pads.

What is open:

- Margins: setup is 0.4 ps and hold 3.4 ps under release 1.1's. Run 24
  traced them: a net of the repair step's buffers on the next Metal2
  track beside the core clock's trunk (+1.9 fF, 2.2 ps of hold), tie nets
  of one cluster on Metal2 beside the clock multiplexer of lanes 2 and 3
  (0.8 ps), and tie nets of two clusters two Metal3 tracks from the SPI
  clock's trunk (+1.1 fF, the 0.4 ps of setup). The fence covers only the
  next track on Metal3 to Metal5; the trunks need a wider one and Metal2,
  which needs a new layout of release 1.2. A first try that fenced every
  trunk two pitches wide (run 25) did not route and was stopped.
- Nets rerouted: 20 held neighbours blocked every way into a release pin
  and were released by the router (listed in `signoff/pending`).
- Reset wires: few reset branches of a spare's own domain have room, so 14
  spares take a reset branch over 200 um away (636 um at most, run 23).

## Release 1.1

Release 1.1 is commit d7a4916. It adds the register `LANE_STATUS` (0x06)
and reads `ID` as 0xB011, as a functional ECO on the layout of release
1.0: the RTL and bench change is a patch in `eco/`, and `make eco-layout`
copies the changed registers' cones into release 1.0's final database,
stitches the 12 new scan flip-flops into the chains, routes the changed
nets and repairs them (method in `doc/plan.rst`, section 15; record in
`runs/20-eco1.rst`). It is **not signed off**: the whole `signoff run` of
`signoff/bologna-eco1.toml` on the patch's layout (run 20, with
`--record`) ends in SIGNOFF OPEN, with every check passed but the same
top-layer item of the routing check that stays open in release 1.0, a
fault of the command. The frozen check finds ports, pins, pin order,
outline and the placement of every release cell unchanged apart from the
340 listed gates of the replaced cone, and the patch's goals hold: 626
cells added (583 of the copied cones, 12 flip-flops, 31 repair buffers), 0
moved, 1,658 nets rerouted. What release 1.1 changes for the chip team is
in `doc/integration.rst`, section 12, and `make handoff-1.1` builds its views.

`make signoff` from a clean checkout of d7a4916 (run 21, 8 threads, with
the locked limits beside it) passed every step in 135 min 30 s. It rebuilt
release 1.0 with netlist, DEF and parasitics equal to runs 18 and 19, and
signed it off again (SIGNOFF OPEN, 29 passed, record 26 of 26), and it
rebuilt the patch with netlist, DEF and parasitics equal to run 20 and
signed it off (SIGNOFF OPEN, 30 passed with lock, frozen and record, only
the top-layer tool row open). The own checks of both layouts passed and
each of their bad inputs failed, and the hand-off views of both releases
passed their check (`runs/21-release.rst`).

The table gives each target against release 1.1's figure (run 20) and
release 1.0's (run 18), at the slow corner with 5 % OCV unless named.

| Target | Limit | Release 1.1, run 20 | Release 1.0, run 18 | State |
|---|---|---|---|---|
| Hold, every mode, slow and fast | >= 0 | 0.057 ns (capture, fast, `lane3_frame`) | 0.074 ns, same path | closed |
| Static IR, func traffic, per rail | 1.6 % | VDD 0.41 %, VSS 0.38 % (42.30 mW) | VDD 0.41 %, VSS 0.38 % (42.18 mW) | closed |
| Static IR, shift with random fill, per rail | 1.6 % | VDD 0.14 %, VSS 0.14 % (18.49 mW) | VDD 0.14 %, VSS 0.14 % (18.39 mW) | closed |
| Setup, func and bist | WNS >= 0 | 0.089 ns (`spi_miso` output) | 0.089 ns, same path | closed |
| Setup, shift and capture | WNS >= 0 | 0.842 and 0.665 ns | 0.894 and 0.782 ns | closed |
| Board clock insertion, skew per domain (func) | < 3.5 ns, < 0.6 ns | 2.66 ns; core 0.467, board 0.438, SPI 0.007 ns | 2.66 ns; 0.47, 0.44, 0.01 ns | closed |
| Skew per group clock, shift | < 0.6 ns | 0.370 ns worst | 0.35 ns | closed |
| Clock-pin slew, typical | 150 ps | 91.6 ps | 91.6 ps | closed |
| Hold buffers | < 8 % of cell area | 2.23 % | 2.24 % | closed |
| DRC, LVS, antenna, electrical, equivalence | clean | pass | pass | closed |
| Cells | ceiling 35,000 | 17,439 logic cells | 17,261 | closed |
| Mutants, coverage | 26 of 30, 14 of 20; 90 % | 26 of 30, 20 of 20; 99.8 and 99.4 % | same | closed |
| Scan chains | 16, equal, a quarter per group | 205 and 206, groups 821, 820, 820, 820 | 204 and 205 | closed |
| Scan shift, BIST, four-state reset simulations, final netlist | pass | 7,965 bits, two marches, none unknown | 7,921 bits, two marches, none unknown | closed |
| Power and IR, capture and bist (beyond the two workloads) | 1.6 % | capture 7.38 mW, 0.09 %; bist 47.73 mW, 0.50 % | 7.35 mW, 0.09 %; 47.61 mW, 0.49 % | reported |
| Frozen release 1.0 (ports, pins, outline, placement) | unchanged but listed cells | 340 listed gates removed, 0 moved | not applicable | closed |

## Release 1.0

Release 1.0 is commit 5a13d68. It is **not signed off**: the whole
`signoff run` on its layout ends in SIGNOFF OPEN, with every check passed
but the top-layer item of the routing check, a fault of the command that
stands in `signoff/pending` with a `tool:` reason. `make signoff` from a
clean checkout of that commit (run 19, 8 threads) took 84 min 14 s, of
which the flow took 48 min 36 s, rebuilt the layout of run 18 with equal
netlist, DEF and parasitics, and passed every step: the own checks and
their bad inputs, the whole sign-off with its record item, the power
variants, and the hand-off views with their check. The integration notes
for the chip team are in `doc/integration.rst`, and `make handoff-1.0` builds
the views.

## Status

Everything the requirements ask for is closed in releases 1.0 and 1.1 but
the one item below, and hold and static IR, the headline targets, are
closed in shift and func mode. Release 1.2 is open (its section above;
figures of run 23, commit 19fb9b4).

- `bologna:routing:top_layer` and `bologna-eco1:routing:top_layer`, `tool:`
  rows: the check counts the pins of the kit's I/O cells and bond pads,
  which reach TopMetal2 on every signal pad (49 nets flagged, each at its
  bond pad), so no chip with a pad ring passes it. It was tried again with
  signoff 1.6d on both layouts (runs 18 and 20), and again in run 22 on
  release 1.0's rebuilt layout and on release 1.2's, and still counts
  them (`bologna-eco2:routing:top_layer` is listed too). The
  own checks `make top-layer` and `make eco-top-layer` stand in and find no
  signal wire above Metal5.

**RTL freeze** stands. The RTL is unchanged since commit 3643e96, and the
flow and constraints of release 1.0 are unchanged, so `make gds` rebuilds
release 1.0's database. Release 1.1's change of RTL and bench is the patch
in `eco/`, applied to a copy under `build/eco1`. The frozen floorplan has a
die of 1,947 x 2,666 um (5,190,702 um2, the locked goal) and a core of
1,226.4 x 1,942.92 um.

Release 1.1 keeps release 1.0's margins of setup (0.089 ns) and loses 17
ps of hold on the worst path (0.074 to 0.057 ns), where the repair put one
hold buffer. Its testbench cannot show that a flag set before bist mode
survives it, since the mode pins change only while `rst_n` is low, which
clears the flags; it shows that no flag is set in bist mode. The clear of
a flag in its event's core cycle is swept for one flag only.

The table below gives each target of the requirements against release
1.0's measured result, with the run and commit that each figure comes
from. Run 18 is the
flow, the whole sign-off (with `--record`), its power variants and the own
checks on the layout of commit e4dc28b. Sign-off figures are at the slow
corner with 5 % OCV unless named.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Hold, every mode, slow and fast | >= 0 | 0.074 ns worst (capture, fast, `lane3_frame`) | run 18, e4dc28b | closed |
| Static IR, func traffic, per rail | 1.6 % at the workload's power | VDD 0.41 %, VSS 0.38 % (42.18 mW) | run 18, e4dc28b | closed |
| Static IR, shift with random fill, per rail | 1.6 % | VDD 0.14 %, VSS 0.14 % (18.39 mW) | run 18, e4dc28b | closed |
| Setup, func and bist (core clock 8.474 ns) | WNS >= 0 | 0.089 ns (`spi_miso` output), 0.169 ns register to register | run 18, e4dc28b | closed |
| Setup, shift and capture | WNS >= 0 | 0.894 ns and 0.782 ns | run 18, e4dc28b | closed |
| Port budgets at 8 pF, port skew | as locked | met | run 18, e4dc28b | closed |
| Board clock insertion | < 3.5 ns | 2.66 ns max (slow) | run 18, e4dc28b | closed |
| Skew per domain, func | < 0.6 ns | core 0.47, board 0.44, SPI 0.01 ns (slow) | run 18, e4dc28b | closed |
| Skew per group clock, shift | < 0.6 ns | 0.35 ns worst (slow) | run 18, e4dc28b | closed |
| Clock-pin slew, typical | 150 ps | 91.6 ps worst | run 18, e4dc28b | closed |
| Hold buffers | < 8 % of cell area | 2.24 % | run 18, e4dc28b | closed |
| Grid on Metal5 and the two top metals | as specified | Metal5 stripes over logic and SRAMs, TopMetal1/TopMetal2 mesh and ring | run 18, e4dc28b | closed |
| DRC (kit deck with density), LVS | clean | 0 markers, pass | run 18, e4dc28b | closed |
| Starting utilization | 53 % | 52.98 % | run 02, 3643e96 | closed |
| Pads, sides | 67, as planned | 67, checked | run 18, e4dc28b | closed |
| Cells | ceiling 35,000 | 17,261 logic cells | run 18, e4dc28b | closed |
| Lost packets at full load | 0 | 0 | bench test=workload, run 18 | closed |
| Drain, board cycles per word | <= 2.0 | 2.0 | bench test=workload, run 18 | closed |
| Mutants caught | 26 of 30, 14 of 20 | 26 of 30, 20 of 20 | run 18, e4dc28b | closed |
| Coverage | 90 % lines and branches | 99.8 % lines, 99.4 % branches | run 18, e4dc28b | closed |
| Scan chains | 16, equal, a quarter per group | 16 of 204 and 205, 51 or 52 per group | run 18, e4dc28b | closed |
| Scan shift simulation, final netlist | every chain | 7,921 bits in three windows, no error | run 18, e4dc28b | closed |
| Memory BIST, final netlist | pass | two marches, six SRAMs, 5,169 core cycles each | run 18, e4dc28b | closed |
| Four-state reset simulation | no control output unknown | none unknown | run 18, e4dc28b | closed |
| Power and IR, capture and bist (beyond the two workloads) | 1.6 % | capture 7.35 mW, 0.09 %; bist 47.61 mW, 0.49 % | run 18, e4dc28b | reported |
| Slot protocol models | pass | both pass, 39 s and 131 s | make model, 2ca152f | closed |

Memory BIST with all six SRAMs running the march draws more power (47.61
mW) and more VDD drop (0.49 %) than full-load traffic, because every SRAM
is accessed on every core cycle (15.5 mW of macro power). It stays well
within the limit. The own checks' figures, the worst path of every mode and
corner, and the drop per rail before and after the Metal5 grid are in
`runs/18-grid-metal5.rst` and `runs/18-worst-paths.txt`.

Weaknesses found and not fixed: lane 1's pads stand 200 to 800 um south of
lane buffer 1, since the west side is evenly spread and lane 0 takes its
top. The flow's count of fanout violations includes antenna diodes, which
sign-off counts as capacitance only. A second post-route repair round on
the stage's own output cannot use the resizer (RSZ-0074 and EST-0104), so
it mends the last slew and capacitance violators by direct edits and leaves
setup and hold to the first round.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the bench and its mutants under `signoff` (`--only
lock,design,bench,mutants`), coverage (`--only lock,design,coverage`), the
flow through detailed placement with scan stitching, the floorplan check and
the chain check with their bad inputs, a comparison of the committed chain
file with the placed design's, the scan shift simulation on the placed
netlist, and `signoff run --early` on the placed database. For release
1.1 it also runs the patched bench and its mutants under
`signoff/bologna-eco1.toml` (`--only lock,design,bench,mutants`), and
compares the committed chain file of the patch with release 1.0's: less the
12 new flip-flops, every chain must keep its order, and the lengths and
groups must keep their rules. For release 1.2 it runs the bench with
the release 1.2 findings and its mutants under `signoff/bologna-eco2.toml`,
compares the committed chain file of the spares with release 1.1's (less
the 51 spare flip-flops, every chain keeps its order, lengths and groups
keep their rules), and runs the strict antenna check's six bad inputs.
From a clean checkout with an empty HOME it passed in 15 min 6 s on 8
threads (commit ac5d48d), and in 18 min 42 s on commit d7a4916 with a
`make signoff` running beside it. With the release 1.2 steps it passed in
41 min 37 s on commit fadd841, with run 22's layout, sign-off and DRC
running beside it on the same machine.

`make signoff` builds release 1.0 from a clean checkout to the filled GDS
(synthesis, floorplan, placement with scan stitching, clock tree, global and
detailed routing, post-route repair in up to two rounds, final report, seal
ring and fill). It then runs two lines of steps side by side, with logs in
`build/signoff-release-1.0.log` and `build/signoff-release-1.1.log`. The
first runs every own check of release 1.0 with its bad inputs, the whole
`signoff run`, the power variants of shift, capture and bist, and `make
handoff-1.0` with the check of its views. The second lays out the patch of
release 1.1 (`make eco-layout`), compares its plan with the committed chain
file and frozen list, and runs the same own checks, sign-off and power
variants on it, and `make handoff-1.1` with the check of its views. When
it ends, a third line (`build/signoff-release-1.2.log`) lays out release
1.2's spares (`make eco2-layout`), compares the plan with the committed
chain file, spare table and frozen list, and runs every own check with its
bad inputs, the spare check, the strict antenna check, the whole sign-off
with the kit's extra DRC rules, the power variants and `make handoff` with
the check of its views. It fails when any step fails, and lists them. The
three lines have not yet run together from a clean checkout. From a clean checkout it took 135 min
30 s on 8 threads for both releases (run 21, commit d7a4916), and 84 min 14
s for release 1.0 alone (run 19, commit 5a13d68).

Other targets:

| Target | What it does |
|---|---|
| `make bench`, `make coverage`, `make mutants` | the testbench under `signoff` |
| `make place`, `make gds` | the flow to detailed placement or to the filled GDS (ORFS, 8 threads) |
| `make signoff-run`, `make signoff-shift-power` | the whole sign-off, and power and IR in shift |
| `make signoff-capture-power`, `make signoff-bist-power` | power and IR of capture traffic and of the BIST march |
| `make handoff`, `make handoff-check` | release 1.2's hand-off views in `build/handoff` with the spare table, and the check of their files and ports, which also holds the table to the physical netlist |
| `make handoff-1.1`, `make handoff-1.0`, `make handoff-1.1-check`, `make handoff-1.0-check` | the earlier releases' hand-off views in `build/handoff-1.1` and `build/handoff-1.0`, and their checks |
| `make signoff-1.2` | release 1.2's line of steps alone, after release 1.1's layout, as `make signoff` runs it |
| `make eco2-tight` | release 1.1's tight flip-flops and nets from its sign-off parasitics, into the committed `eco/release-1.1-tight.txt` |
| `make eco-source`, `make eco-bench`, `make eco-mutants` | the patched copy of the sources, and its bench under `signoff/bologna-eco1.toml` |
| `make eco-synth`, `make eco-plan`, `make eco-layout` | the patched RTL's synthesis, the plan of edits and chains, and the patch's layout to the filled GDS |
| `make eco-signoff-run`, `make eco-signoff-shift-power` | the whole sign-off of the patch, and its power variants (also capture and bist) |
| `make eco-CHECK`, `make eco-CHECK-cases` | every own check of release 1.0 on the patch's layout, with its bad inputs |
| `make eco-plan-refresh`, `make eco-plan-compare` | the committed chain file and frozen list of the patch refreshed from, or compared with, the plan |
| `make eco-images` | the patch's layout picture, and its added and removed cells |
| `make eco2-source`, `make eco2-bench`, `make eco2-mutants` | release 1.2's copy of the sources (release 1.1's patches and the bench findings), and its bench under `signoff/bologna-eco2.toml` |
| `make eco2-plan`, `make eco2-layout` | the spare plan (clusters, places, links, chains), and the spares' layout on release 1.1's database to the filled GDS |
| `make eco2-signoff-run`, `make eco2-signoff-shift-power` | the whole sign-off of release 1.2 (with the kit's extra DRC rules), and its power variants (also capture and bist) |
| `make eco2-CHECK`, `make eco2-CHECK-cases` | every own check on release 1.2's layout, with its bad inputs |
| `make eco2-spare-check`, `make eco2-spare-check-cases` | the layout held to the spare table, and its bad inputs |
| `make eco2-plan-refresh`, `make eco2-plan-compare` | the committed chain file, spare table and frozen list of release 1.2 refreshed from, or compared with, the plan |
| `make eco-antenna-strict`, `make eco2-antenna-strict` | the strict antenna check on the GDS of release 1.1 and of release 1.2 (over 20 minutes each) |
| `make chains-refresh`, `make chains-compare` | the committed chain file refreshed from, or compared with, the placed design |
| `make floorplan-check`, `make chain-check` | floorplan, pad, scan and chain rules of the placed chip |
| `make shift-sim`, `make bist-sim`, `make reset-sim` | scan shift, memory BIST and four-state reset simulation of the final netlist |
| `make hold-share`, `make clock-check`, `make top-layer` | hold cell share, clock insertion and skew, signal wiring layers of the final layout |
| `make antenna-strict`, `make antenna-strict-cases` | the kit's antenna deck, crediting a diode only from the metal that joins it, on release 1.1's GDS (over 20 minutes), and its bad inputs |
| `make TARGET-cases` | the bad inputs of a check, each of which must fail with its own message |
| `make layout-image`, `make timing-report` | the layout picture, and timing of a stage in one mode |
| `make model`, `make tracker-unit` | the Murphi models of the slot protocol (installs rumur), the slot tracker's unit bench |

Stages of the flow rerun only when the hash of their inputs changes.

## Tools

The project needs the installed `signoff` command (its sign-off),
OpenROAD-flow-scripts with the ihp-sg13g2 platform, OpenROAD, Yosys with
read_slang, KLayout with its Python module, Verilator, Icarus Verilog,
Python 3, and rumur (from Debian's packages) for the models.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/cells/` holds the cell wrappers |
| `tb/` | top-level testbench, reference model, SRAM model with fault injection |
| `models/` | Murphi models of the slot protocol |
| `constraints/` | one SDC per mode (func, shift, capture, bist) and the flow's SDC |
| `flow/` | ORFS configuration, the project's hook scripts and stages |
| `scripts/` | the project's own checks, the hand-off and report scripts |
| `signoff/` | sign-off configurations of both releases, locked limits, crossing list, open items |
| `eco/` | release 1.1: RTL and bench patches, the plan, layout sessions and checks of the ECO; release 1.2: the bench patch, the spare plan, the held-wire routing and repair sessions, the spare table |
| `doc/` | specification, interface, slot protocol, design review, integration notes |
| `runs/` | run table, run records, worst paths, pictures |
| `tests/` | benches of the own checks; `tests/cases/` holds their bad inputs |
