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
constraints, scan chains and the flow through detailed placement are in
place. Run 04 worked out the clock tree structure (group branches balanced
to 0.59 ns of core skew, SRAM clock pins 0.8 ns early, board insertion near
2.5 ns, all at the slow corner on the placed chip before scan stitching),
and its stage scripts are in `flow/` (`make cts`), but the stage has not yet
been judged end to end with timing repair. Routing, GDS and a whole
`signoff` run have not been done, and the RTL is not frozen.

The table below gives each target of the requirements against its measured
result, with the run and commit that each figure comes from.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Core clock, func, slow corner with OCV | 8.474 ns, WNS >= 0 | WNS -0.09 ns after detailed placement, ideal clocks | run 03, 604ce7f | open: no tree, not routed |
| Hold, slow and fast, every mode | >= 0 | not measured | none | open |
| Static IR drop per rail, traffic and shift | 2 % at 1.25 x power | about 5 mV of 19 mV, an estimate at the floorplan | run 02, 3643e96 | open: no analysis |
| Host port output, 8 pF | 26 ns output delay | 6.24 ns slack, ideal clocks | run 03, 604ce7f | open |
| Host and lane input hold | 2 ns | not measured | none | open |
| Board clock insertion | < 3.5 ns | 2.29 to 2.78 ns, slow corner, placement parasitics | run 04, 3337bd9 | open: not routed |
| Skew per domain | < 0.6 ns | core 0.59, board 0.49 ns, func, slow corner | run 04, 3337bd9 | open: shift and fast not measured |
| Hold buffers | < 8 % of cell area | not measured | none | open |
| Starting utilization | 53 % | 52.98 % | run 02, 3643e96 | closed |
| Pads, sides | 67, as planned | 67, checked | run 02, 3643e96 | closed |
| Cells | about 30,000 | 17,260 logic cells at SLOTS 8 (14,803 at 4) | run 01, 2ca152f | planned size corrected |
| Lost packets at full load | 0 | 0 | bench test=workload, 2d5ed4f | closed |
| Drain, board cycles per word | <= 2.0 | 2.0 | bench test=workload, 2d5ed4f | closed |
| Mutants caught | 26 of 30, 14 of 20 | 25 of 30, 20 of 20 (second draw 26, 17) | signoff mutants, 2d5ed4f | open, listed |
| Coverage | 90 % lines and branches | 99.8 % lines, 99.4 % branches | signoff coverage, 2d5ed4f | not yet in CI |
| Scan chains | 16, equal, a quarter per group | 16 of 204 and 205, 51 or 52 per group | run 03, 604ce7f | closed at placement |
| Scan shift simulation | every chain | 6,587 bits, no error, zero delay | run 03, 604ce7f | placed netlist only |
| Slot protocol models | pass | both pass, 39 s and 131 s | make model, 2ca152f | closed |

Open items that the sign-off command will judge stand in `signoff/pending`.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the bench and its mutants under `signoff` (`--only
lock,design,bench,mutants`), the flow through detailed placement with scan
stitching, the floorplan check and the chain check with their bad inputs,
the scan shift simulation on the placed netlist, and `signoff run --early`
on the placed database. From a clean checkout it took 7.5 minutes on 8
threads (commit 604ce7f).

Other targets:

| Target | What it does |
|---|---|
| `make bench` | the testbench under `signoff` |
| `make place` | synthesis, floorplan, placement (ORFS, 8 threads) |
| `make place-images` | pictures of the placed chip |
| `make chain-check`, `make shift-sim` | chain check and shift simulation on the placed database |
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
