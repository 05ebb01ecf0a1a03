# bologna

Bologna is a four-lane imaging-radar capture aggregator in IHP SG13G2. It
takes one packet per chirp from each of four transceiver lanes (4 bits and a
frame strobe on the 25 MHz board clock), checks header and CRC-32, lines the
packets of each chirp up across the lanes in eight chirp slots, and sends one
frame per chirp to the radar processor over a 16-bit host port. The core runs
at 118 MHz, with six two-port 512x32 SRAMs, a 67-pad ring, SPI registers,
memory BIST and staggered-clock scan.

<img src="runs/images/layout.png" width="420" alt="final layout">

The picture shows the final GDS of run 13 with seal ring and metal fill:
lane buffer pairs in the west column, the output buffer pair facing the host
pads on the east side.

## Status

The design is **not signed off**. The last whole `signoff run` (run 16,
commit 1ac21ec, on the layout of run 13) ended in SIGNOFF OPEN: 28 checks
passed, the record item among them, and two items stay open. The release
run 14 (`make signoff` from a clean checkout of 679e78c) rebuilt that layout
bit for bit, passed every own check and every bad input, and failed only
the record item, because `runs/signoff.csv` did not exist yet; run 15
recorded it. Hold and static IR, the headline targets, are closed in shift
and func mode, and so are setup in every mode, the clock tree, DRC with
density, LVS, crossings and the electrical limits. The open items stand in
`signoff/pending` with their figures:

- `bologna:mutants:all`: 25 of 30 mutants caught on the default draw, 26
  needed. The five survivors change no output in a defined mode, and the
  proof that would set them aside does not finish at this size.
- `bologna:routing:top_layer`, a `tool:` row: the check counts the pins of
  the kit's I/O cells and bond pads, which reach TopMetal2 on every signal
  pad, so no chip with a pad ring passes it. The own check `make top-layer`
  stands in and finds no signal wire above Metal5.

**RTL freeze** is declared here. The RTL is unchanged since commit 3643e96,
and no run of the first full pass called for a change. The frozen floorplan
has a die of 1,947 x 2,666 um (5,190,702 um2) and a core of 1,226.4 x
1,942.92 um. Later RTL changes need a reason from a report, a review or a
failing test.

The table below gives each target of the requirements against its measured
result, with the run and commit that each figure comes from. Sign-off
figures are at the slow corner with OCV unless named. Runs 13 to 16 share
one layout, and the own checks are those of the release run 14.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Hold, every mode, slow and fast | >= 0 | 0.027 ns worst (func, shift, capture, bist) | run 13, a9acc9b | closed |
| Static IR, func traffic, per rail | 1.6 % at the workload's power | VDD 0.38 %, VSS 1.44 % (42.45 mW) | run 13, a9acc9b | closed |
| Static IR, shift with random fill, per rail | 1.6 % | VDD 0.16 %, VSS 0.40 % (18.08 mW) | run 13, a9acc9b | closed |
| Core clock, func and bist | 8.474 ns, WNS >= 0 | 0.031 ns | run 13, a9acc9b | closed |
| Shift (10 ns pad, 40 ns groups) and capture (50 ns) | WNS >= 0 | met at slow and fast | run 13, a9acc9b | closed |
| Port budgets at 8 pF, port skew | as locked | met | run 13, a9acc9b | closed |
| Board clock insertion | < 3.5 ns | 2.80 ns max (slow) | run 14, 679e78c | closed |
| Skew per domain, func | < 0.6 ns | core 0.41, board 0.49, SPI 0.01 ns (slow) | run 14, 679e78c | closed |
| Skew per group clock, shift | < 0.6 ns | 0.42 ns worst (slow) | run 14, 679e78c | closed |
| Clock-pin slew, typical | 150 ps | none over | run 13, a9acc9b | closed |
| Hold buffers | < 8 % of cell area | 2.49 % | run 14, 679e78c | closed |
| DRC (kit deck with density), LVS | clean | 0 markers, pass | run 13, a9acc9b | closed |
| Starting utilization | 53 % | 52.98 % | run 02, 3643e96 | closed |
| Pads, sides | 67, as planned | 67, checked | run 14, 679e78c | closed |
| Cells | about 30,000 | 17,260 logic cells at SLOTS 8 (14,803 at 4) | run 01, 2ca152f | planned size corrected |
| Lost packets at full load | 0 | 0 | bench test=workload, run 13 | closed |
| Drain, board cycles per word | <= 2.0 | 2.0 | bench test=workload, run 13 | closed |
| Mutants caught | 26 of 30, 14 of 20 | 25 of 30, 20 of 20 | run 16, 1ac21ec | open, listed |
| Coverage | 90 % lines and branches | 99.8 % lines, 99.4 % branches | run 13, a9acc9b | closed, in CI |
| Scan chains | 16, equal, a quarter per group | 16 of 204 and 205, 51 or 52 per group | run 14, 679e78c | closed |
| Scan shift simulation, final netlist | every chain | 7,921 bits in three windows, no error | run 14, 679e78c | closed |
| Memory BIST, final netlist | pass | two marches, six SRAMs | run 14, 679e78c | closed |
| Four-state reset simulation | no control output unknown | none unknown | run 14, 679e78c | closed |
| Slot protocol models | pass | both pass, 39 s and 131 s | make model, 2ca152f | closed |

Weaknesses found and not fixed: the VSS drop in func mode concentrates in
the row next to the logic-facing edge of lane buffers 1 and 2 (17.3 mV
there, 1.44 % against the limit of 1.6 %, and 2 to 4 mV elsewhere). That
row's VSS rail has no via stacks to TopMetal1 along the SRAM's 686 um
width, while the rails below it have seven, so its cells draw their ground
current along the Metal1 rail. The grid generator leaves out every stack on
the rail nearest a macro, whose upper enclosure reaches into the SRAM
grid's 4 um halo (the output buffers' nearest rails are VDD and lack them
too). A trial with a 2 um halo (run 17) cut the VSS drop to 0.30 %, but its
new placement failed capture's output setup on `host_data` by 0.40 ns,
through a hold cell that repair had put behind the `scan_enable` pad, and
four clock pins read 155 ps, so it was not taken. The post-route repair stage runs one
round only, because a second round on its own database stops with
EST-0104.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the bench and its mutants under `signoff` (`--only
lock,design,bench,mutants`), coverage (`--only lock,design,coverage`), the
flow through detailed placement with scan stitching, the floorplan check and
the chain check with their bad inputs, the scan shift simulation on the
placed netlist, and `signoff run --early` on the placed database. From a
clean checkout with an empty HOME it took 10.1 minutes on 8 threads
(commit 679e78c).

`make signoff` builds the chip from a clean checkout to the filled GDS
(synthesis, floorplan, placement with scan stitching, clock tree, global and
detailed routing, post-route repair, final report, seal ring and fill), then
runs every own check with its bad inputs, the whole `signoff run` and the
shift-power variant. From a clean checkout it took 72 min 53 s on 8
threads (run 14, commit 679e78c), of which the flow took 40 min 40 s. It
fails when any step fails, and lists them.

Other targets:

| Target | What it does |
|---|---|
| `make bench`, `make coverage`, `make mutants` | the testbench under `signoff` |
| `make place`, `make gds` | the flow to detailed placement or to the filled GDS (ORFS, 8 threads) |
| `make signoff-run`, `make signoff-shift-power` | the whole sign-off, and power and IR in shift |
| `make floorplan-check`, `make chain-check` | floorplan, pad, scan and chain rules of the placed chip |
| `make shift-sim`, `make bist-sim`, `make reset-sim` | scan shift, memory BIST and four-state reset simulation of the final netlist |
| `make hold-share`, `make clock-check`, `make top-layer` | hold cell share, clock insertion and skew, signal wiring layers of the final layout |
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
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, crossing list, open items |
| `doc/` | specification, interface, slot protocol, design review |
| `runs/` | run table, run records, worst paths, pictures |
| `tests/` | benches of the own checks; `tests/cases/` holds their bad inputs |
