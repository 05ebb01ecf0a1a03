# bologna

Bologna is a four-lane imaging-radar capture aggregator in IHP SG13G2. It
takes one packet per chirp from each of four transceiver lanes (4 bits and a
frame strobe on the 25 MHz board clock), checks header and CRC-32, lines the
packets of each chirp up across the lanes in eight chirp slots, and sends one
frame per chirp to the radar processor over a 16-bit host port. The core runs
at 118 MHz, with six two-port 512x32 SRAMs, a 67-pad ring, SPI registers,
memory BIST and staggered-clock scan.

<img src="runs/images/placement.png" width="360" alt="placed chip">

The picture shows the chip after detailed placement (run 02): lane buffer
pairs in the west column, the output buffer pair facing the host pads on the
east side.

## Status

The design is **not signed off**. The RTL, testbench, protocol models,
constraints and the flow through detailed placement are in place; the chip
has not yet been through clock tree synthesis, routing or a whole
`signoff` run. RTL is not frozen.

The table below gives each target of the requirements against its measured
result. Figures come from commit 3643e96 unless the row says otherwise.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock, func, slow corner with OCV | 8.474 ns, WNS >= 0 | WNS -0.02 ns after detailed placement, ideal clocks | run 02 | open: no tree, not routed |
| Hold, slow and fast, every mode | >= 0 | not measured | none | open |
| Static IR drop per rail, traffic and shift | 2 % at 1.25 x power | about 5 mV of 19 mV, floorplan estimate | run 02 | open: no grid analysis |
| Host port output, 8 pF | 26 ns output delay | 6.33 ns slack, ideal clocks | run 02 | open |
| Host and lane input hold | 2 ns | not measured | none | open |
| Board clock insertion | < 3.5 ns | no tree yet | none | open |
| Skew per domain | < 0.6 ns | no tree yet | none | open |
| Hold buffers | < 8 % of cell area | not measured | none | open |
| Starting utilization | 53 % | 52.98 % | run 02 | closed |
| Pads, sides | 67, as planned | 67, checked | run 02 | closed |
| Cells | about 30,000 | 17,260 logic cells at SLOTS 8 (14,803 at 4) | run 01 | planned size corrected |
| Lost packets at full load | 0 | 0 | bench test=workload | closed |
| Drain, board cycles per word | <= 2.0 | 2.0 | bench test=workload | closed |
| Mutants caught | 26 of 30, 14 of 20 | 22 of 30, 15 of 20 | signoff mutants | open |
| Scan chains | 16, balanced, 4 groups | not stitched | none | open |
| Slot protocol models | pass | both pass | make model | closed |

Open items that the sign-off command will judge stand in `signoff/pending`.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the bench and its mutants under `signoff` (`--only
lock,design,bench,mutants`), the flow through detailed placement, the
floorplan check with its bad inputs, and `signoff run --early` on the
placed database.

Other targets:

| Target | What it does |
|---|---|
| `make bench` | the testbench under `signoff` |
| `make place` | synthesis, floorplan, placement (ORFS, 8 threads) |
| `make place-images` | pictures of the placed chip |
| `make model` | the two Murphi models of the slot protocol (installs rumur) |
| `make tracker-unit` | the slot tracker's unit bench |

Stages of the flow rerun only when the hash of their inputs changes.

## Tools

The project needs the installed `signoff` command (its sign-off),
OpenROAD-flow-scripts with the ihp-sg13g2 platform, OpenROAD, Yosys with
read_slang, Verilator, Python 3, and rumur (from Debian's packages) for the
models.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/cells/` holds the cell wrappers |
| `tb/` | top-level testbench, reference model, SRAM model with fault injection |
| `models/` | Murphi models of the slot protocol |
| `constraints/` | one SDC per mode (func, shift, capture, bist) and the flow's SDC |
| `flow/` | ORFS configuration and the project's hook scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, slot protocol, design review |
| `runs/` | run table, run records, pictures |
| `tests/cases/` | inputs written for the project's checks and unit benches |
