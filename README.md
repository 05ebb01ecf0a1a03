# bologna

Bologna is a four-lane imaging-radar capture aggregator in IHP SG13G2. It
takes one packet per chirp from each of four transceiver lanes (4 bits and a
frame strobe on the 25 MHz board clock), checks header and CRC-32, lines the
packets of each chirp up across the lanes in eight chirp slots, and sends one
frame per chirp to the radar processor over a 16-bit host port. The core runs
at 118 MHz, with six two-port 512x32 SRAMs, a 67-pad ring, SPI registers,
memory BIST and staggered-clock scan.

<img src="runs/images/layout-release-1.4.png" width="420" alt="final layout">

The picture shows the final GDS of release 1.4 (run 36's layout) with seal
ring and metal fill: lane buffer pairs in the west column, the output
buffer pair facing the host pads on the east side.

## Release 1.4

Release 1.4 is release 1.3's design with the core supply ring redrawn.
The two 12 um rings of release 1.3 stood 3 um apart, and on TopMetal2 their
north and south sides ran side by side over the whole core width against
the kit's rule TM2.bR (5 um beside a line wider than 5 um over more than
50 um; two markers). The kit's DRC deck does not find that rule between two
wide lines, so `make tm2-wide-space` checks it on the final GDS. The rings
now stand 5 um apart. Placement and scan chains are release 1.3's; the
routing is new, and it came out 0.184 ns short of setup until the
post-route repair learned to strengthen the slow drivers of short paths in
its later rounds (run 35).

`make signoff` from a clean checkout of commit ecb7fb0 (run 36, 8 threads,
empty HOME, 125 min 42 s) passed every step: every own check with its bad
inputs (57 and 12), the TM2.bR check on the GDS with no marker, the strict antenna deck
with no marker, and the hand-off views. Its `signoff run` ended SIGNOFF
OPEN with 29 checks passed and only the top-layer row of the routing check
open. That row is a `tool:` row (below), so the release is **not signed
off**: only SIGNOFF PASS is. The figures of `runs/signoff.csv` were
recorded (commit ceaeb99) by `signoff run --record` on the same layout
built in the working checkout, whose final netlist equals run 36's.

| Target (run 36, slow corner with 5 % OCV unless named) | Limit | Release 1.4 | State |
|---|---|---|---|
| Setup WNS, every mode | >= 0 | 0.099 ns (`spi_miso` output), 0.168 ns core to core | closed |
| Hold WNS, every mode, slow and fast | >= 0 | 0.012 ns (shift and capture, fast); 0.052 ns func and bist | closed, thin |
| Skew per domain, every sink, func, bist, capture | < 0.6 ns | core 0.363 / 0.468 / 0.510 ns (typ 0.365 / 0.416 / 0.428, fast 0.326 / 0.354 / 0.358), board 0.441, SPI 0.177 ns | closed |
| Skew per group clock, shift | < 0.6 ns | 0.486 ns worst | closed |
| Board clock insertion | < 3.5 ns | 3.40 ns | closed, thin |
| Scan enable with `test_mode` 0 | no effect | bench run `scan_enable_func` passes on the final netlist; equivalence with `test_mode` held at 0 passes | closed |
| Static IR, func / shift / capture / bist | 1.6 % | power 42.35 / 18.43 / 7.30 / 47.69 mW, ir passed | closed |
| Hold buffers | < 8 % of cell area | 3.89 % | closed |
| DRC, LVS, equivalence, crossings, electrical | clean | pass | closed |
| Kit rule TM2.bR (own check) | no marker | no marker | closed |
| Die area (locked goal) | 5,190,702 um2 | 1,947 x 2,666 um | closed |
| Strict antenna deck | no marker | no marker | closed |
| Sign-off record item | within 2 % of `runs/signoff.csv` | within, in run 36 against release 1.3's figures; the record now holds release 1.4's | closed |
| Top-layer item of the routing check | no signal above Metal5 | same 49 pad nets flagged, tried again in run 36 | open, `tool:` row; `make top-layer` passes |

Against release 1.3, the worst core-to-core setup path gained (0.168 against
0.022 ns), and hold at the fast corner lost: a scan path from a lane 2
capture flip-flop into a lane 3 checker flip-flop in shift and capture,
whose capture clock the post-route balance delays by five buffers, holds
by 0.012 ns (0.056 ns in release 1.3). The board clock reaches its latest
sink at 3.40 ns against 3.18 ns. The record of runs 35 and 36 is
`runs/35-ring-spacing.rst`, and the worst paths of run 36 are in
`runs/36-worst-paths.txt`.

## Earlier releases

None of the earlier releases is signed off, and none of their layouts is
built any more by this checkout. The scripts, patches and sign-off
configurations of releases 1.0 to 1.2 stay in `eco/` and `signoff/` and run
at commit aa56368, whose README gives their figures and `make` targets.

- Release 1.0 (commit 5a13d68, runs 18 and 19) is the first layout, without
  `LANE_STATUS`. It ended SIGNOFF OPEN on the top-layer tool row alone.
- Release 1.1 (commit d7a4916, runs 20 and 21) added `LANE_STATUS` and `ID`
  0xB011 as a functional ECO on release 1.0's database. It ended SIGNOFF
  OPEN on the same row.
- Release 1.2 (runs 22 to 25) placed spare cells on release 1.1's database
  and was not released: its setup and hold margins stayed under release
  1.1's.
- Release 1.3 (commit 8638717, runs 26 to 34) is a new layout from release
  1.1's RTL with the scan enable gated by `test_mode` and the skew balanced
  over every clock sink. It ended SIGNOFF OPEN on the top-layer tool row
  alone (setup 0.022 ns, hold 0.056 ns), and its core ring breaks the kit's
  rule TM2.bR in two places. Release 1.4's flow builds the same placement
  with the new ring; the flow of commit 8638717 builds release 1.3.

Releases 1.0 and 1.1 tie the scan enable of every scan flip-flop straight
to the `scan_enable` pad, so every flip-flop shifts while the pin is high in
functional mode, and their skew figures leave out the SRAM clock pins, which
sit 0.79 ns ahead of the core flip-flops and, for port B of the output
buffers, 0.66 ns after the board flip-flops. Release 1.3 mends both (run 26
shows the faults on both layouts rebuilt at commit aa56368).

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the bench and its mutants under `signoff` (`--only
lock,design,bench,mutants`), coverage (`--only lock,design,coverage`), the
flow through detailed placement with scan stitching, the floorplan check and
the chain check with their bad inputs, a comparison of the committed chain
file with the placed design's, the scan shift simulation on the placed
netlist, `signoff run --early` on the placed database, the strict
antenna check's bad inputs, and the bad and good layouts of the TM2.bR
check. From a clean checkout with an empty HOME it passed in 17 min 7 s on commit ceaeb99.

`make signoff` builds the chip from a clean checkout to the filled GDS
(synthesis, floorplan, placement with scan stitching, clock tree, global and
detailed routing, post-route clock balance, antenna diodes and repair in up
to three rounds, final report, seal ring and fill). It then runs two lines of steps side by side, with logs in
`build/signoff-checks.log` and `build/signoff-views.log`. The first runs
every own check with its bad inputs, the whole `signoff run` and the power
variants of shift, capture and bist. The second runs the strict antenna
check on the GDS with its bad inputs and builds the hand-off views with the
check of their files. It fails when any step fails, and lists them.
From a clean checkout it took 125 min 42 s on 8 threads (run 36, commit
ecb7fb0), with a second layout build and a second sign-off run beside it
for most of the time.

Other targets:

| Target | What it does |
|---|---|
| `make bench`, `make coverage`, `make mutants` | the testbench under `signoff` |
| `make place`, `make gds` | the flow to detailed placement or to the filled GDS (ORFS, 8 threads) |
| `make signoff-run`, `make signoff-shift-power` | the whole sign-off, and power and IR in shift |
| `make signoff-capture-power`, `make signoff-bist-power` | power and IR of capture traffic and of the BIST march |
| `make handoff`, `make handoff-check` | the hand-off views in `build/handoff`, and the check of their files and ports |
| `make chains-refresh`, `make chains-compare` | the committed chain file refreshed from, or compared with, the placed design |
| `make floorplan-check`, `make chain-check` | floorplan, pad, scan, scan enable and chain rules of the placed chip |
| `make shift-sim`, `make bist-sim`, `make reset-sim` | scan shift, memory BIST and four-state reset simulation of the final netlist |
| `make hold-share`, `make clock-check`, `make top-layer` | hold cell share, clock insertion and skew over every clock sink, signal wiring layers of the final layout |
| `make tm2-wide-space`, `make tm2-wide-space-cases` | the kit's rule TM2.bR (5 um beside a TopMetal2 line wider than 5 um over more than 50 um) on the final GDS, which the kit's deck does not find between two wide lines, and its bad and good layouts |
| `make antenna-strict`, `make antenna-strict-cases` | the kit's antenna deck, crediting a diode only from the metal that joins it, on the final GDS (over 20 minutes), and its bad inputs |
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
| `signoff/` | sign-off configuration, locked limits, crossing list, open items, and the configurations of releases 1.1 and 1.2 |
| `eco/` | the ECO scripts of releases 1.1 and 1.2, which run at commit aa56368 and take no part in the build |
| `doc/` | specification, interface, slot protocol, design review, integration notes |
| `runs/` | run table, run records, worst paths, pictures |
| `tests/` | benches of the own checks; `tests/cases/` holds their bad inputs |
