run,commit,stage reached,WNS ns,TNS ns,hold WNS ns,overflow,DRC count,cell area um2,note
01-first-synthesis,2ca152f,synthesis,,,,,,358545,SLOTS 4 and 8 counted; SLOTS 8 chosen
02-placement,3643e96,detailed placement,-0.02,-0.05,not measured,not routed,not routed,385983,func SDC WNS -0.02 ns; ideal clocks
03-scan-stitch,working tree after 3ee3e1d,detailed placement,-0.09,-0.59,not measured,not routed,not routed,382526,16 chains stitched; func SDC WNS
04-clock-tree,working tree after 3643e96,clock tree (scratch session),not measured,not measured,not measured,not routed,not routed,not measured,core skew 3.04 to 0.59 ns; SRAM pins 0.8 ns ahead; board 2.3 to 2.8 ns
05-tree-hold,working tree after 14fe474,clock tree,0.039,0.000,0.041,not routed,not routed,432629,func SDC at placement estimate; flow hold repair from stalled to 93 buffers; all four modes met
06-routing,working tree after 14fe474,GDS with seal ring and fill,-1.537,-139.621,-0.208,0,0,438816,first routed run; extraction at slow and fast corners; GRT overflow 6 then 0; density short on Activ and Metal2
07-wire-parasitics,working tree after 14fe474,detailed route and extraction,-0.358,-14.508,-0.040,0,0,435944,wire parasitics fitted to the routed extraction
08-first-full-run,working tree after 14fe474,GDS with seal ring and fill,-0.020,-0.063,0.035,0,not run,441988,flow extraction (nominal RC); repair margins 0.4 and 0.15 ns; first metal fill
09-layout-drc,working tree after 14fe474,DRC of run 08 GDS,-0.020,-0.063,0.035,0,812126,441988,fill off the 5 nm grid; fixed by fill on the die origin
10-final-layout,5df7677,GDS with seal ring and fill,-0.020,-0.063,0.035,0,0,441988,density clean; flow extraction (nominal RC)
11-first-signoff,5df7677,whole signoff of run 10 GDS,-0.677,-29.38,0.043,0,0,441990,sign-off RC corners (1.12 and 0.88 times nominal); DRC and LVS pass; slack clocks electrical crossings routing fail
12-signoff-corners,1ff4b4b,whole signoff of the filled GDS,0.087,0.000,0.101,0,0,449700,repair at sign-off RC corners and post-route repair; clock slew at 9 pins and record fail
13-leaf-reach,a9acc9b,whole signoff of the filled GDS,0.031,0.000,0.027,0,0,450460,leaf buffers near their flip-flops; only record fails; mutants and top-layer tool row open
14-release,679e78c,make signoff from a clean checkout,0.031,0.000,0.027,0,0,450459,layout equal to run 13; every own check passed; record failed (no runs/signoff.csv yet); 72 min 53 s on 8 threads
15-record,a9acc9b layout,whole signoff with --record,0.031,0.000,0.027,0,0,450459,SIGNOFF OPEN; runs/signoff.csv written
16-final,1ac21ec,whole signoff on run 13 layout,0.031,0.000,0.027,0,0,450459,SIGNOFF OPEN; 28 passed; open mutants and top-layer tool row
17-grid-halo-trial,trial of a 2 um SRAM grid halo (not taken),make signoff and recorded signoff,-0.395,-0.859,0.037,0,0,446709,VSS drop 1.44 to 0.30 %; capture output setup and 4 clock pins failed; change not taken
18-grid-metal5,e4dc28b,whole signoff of the filled GDS with --record,0.089,0.000,0.074,0,0,450490,Metal5 grid over the logic; 2 um SRAM halo; capture selects timed in the flow; west pads lane 1 then lane 0; second post-route round; SIGNOFF OPEN with only the top-layer tool row
19-release,5a13d68,make signoff from a clean checkout,0.089,0.000,0.074,0,0,450490,layout equal to run 18; every step passed; SIGNOFF OPEN with only the top-layer tool row; record passed; 84 min 14 s on 8 threads (flow 48 min 36 s)
20-eco1,d7a4916,ECO layout of release 1.1 and its whole signoff with --record,0.089,0.000,0.057,not reported,0,453355,LANE_STATUS and ID 0xB011 by ECO on release 1.0; 626 cells added and 340 removed; 0 moved; 1658 nets rerouted; SIGNOFF OPEN with only the top-layer tool row
21-release,d7a4916,make signoff from a clean checkout (both releases),0.089,0.000,0.057,not reported,0,453355,release 1.0 rebuilt equal to runs 18 and 19 and release 1.1 equal to run 20; every step passed; SIGNOFF OPEN on both with only the top-layer tool row; 135 min 30 s on 8 threads
22-spares,bc1c534,spare-cell ECO layout of release 1.2 on release 1.1 and its whole signoff (drc not ended),0.085,0.000,0.048,not reported,not ended,not recorded,51 clusters and 765 spare and tie cells; 390 changed nets routed with 25448 held and 14 moved; 20 diodes and 6 repair buffers; grid (supply pins of dont_touch spares) crossings electrical and ir fail; strict antenna 0 markers on release 1.2 and 20 allowed on release 1.1; extra DRC rules 0 markers on release 1.1
23-spares,19fb9b4,spare-cell ECO layout of release 1.2 made afresh and its whole signoff with --record,0.0883,0.000,0.0531,not reported,0,462870,51 clusters 765 spare and tie cells; 402 changed nets routed with 25453 held and 20 released; 3 diodes and 5 repair buffers; every check passes but goals (421 rerouted; 20 neighbours listed) and the top-layer tool row; SIGNOFF FAIL on the old goal; extra DRC rules and strict antenna clean on release 1.2
24-release,e35bbe6,make signoff from a clean checkout (three releases),0.0883,0.000,0.0531,not reported,0,462873,releases 1.0 and 1.1 rebuilt with the figures of runs 18 and 20 and release 1.2 with those of run 23; every step passed; SIGNOFF OPEN on all three with only listed rows (top-layer tool row; release 1.2 also rerouted nets); 244 min 53 s on 8 threads
25-spares-fence,e35bbe6 with an uncommitted fence change,ECO layout of release 1.2 stopped in its first final pass,,,,,,,trunks fenced two pitches on Metal3 to Metal5 and beside Metal2 runs: 52 probe violations and 20 released (a clock leaf among them); 25 to 30 violations left after more than 60 final iterations; stopped after about an hour; not committed
26-old-layouts,aa56368,releases 1.0 and 1.1 rebuilt and judged by this release's new checks,,,,,,,new bench run scan_enable_func fails on release 1.1's final netlist from every start; equivalence with test_mode held at 0 fails on release 1.0 (3254 of 3275 registers); chain check fails on both (every scan enable on scan_enable alone); clock check with SRAM pins fails on both (core 1.112 ns and board 0.816 ns at the slow corner)
27-release-1.3-first,4d54c1f,new layout of release 1.1's RTL and its whole signoff with --record,-1.887,-1.887,0.0775,0,0,457755,SIGNOFF FAIL: capture setup scan_enable to the falling-edge spi_miso flip-flop's scan enable through the delay chain; an unlisted merged read pointer bit; die area 5.196e6 over the locked goal; clock check fails in bist (1.083 ns); strict antenna 2 markers at 206.9
28-release-1.3-second,9762a6c,new layout and signoff stopped after slack and coverage,0.076,0.000,0.107,0,not run,,scan enable chain split at the gate and frozen outline; every signoff check run passed; clock check fails on core skew 0.620 ns (func and capture) and bist 0.667 ns; strict antenna 2 markers at 213.2; hold share case passed a bad input
29-repair-round,b99aecb,make signoff from a clean checkout stopped after the final report,-0.014,-0.014,0.057,0,not run,,flow view: BIST address nets of lane buffers 2 and 3 at 1.10 ns slew after the first repair round; the second round's buf_8 left one pin 0.01 ns over and cost the merge engine 14 ps
30-repair-round,584a856,make signoff stopped after the final report,-0.014,-0.014,0.057,0,not run,,same as run 29 without the antenna margin
31-release-1.3,867eaf2,make signoff (stages to routing kept from run 29),0.075,0.000,0.057,0,0,459960,failed steps: clock check (core skew 0.655 ns slow in func bist capture), record (cell area +2.1 %), strict antenna (ratio 227.7); every other step passed; 60 min 27 s
32-clock-balance,5c11c6b,make signoff (stages to routing kept from run 29),0.022,0.000,0.058,0,0,459660,clock check passed (core skew 0.391 ns slow); failed steps: signoff run (electrical: two nets over the slew limit) and strict antenna (ratio 228.5 on the SRAM input that the listed diodes missed); 64 min 40 s
33-clock-balance,8638717,make gds (stages to routing kept from run 29) and signoff run --record,0.022,0.000,0.056,0,0,459691,record written to runs/signoff.csv; every other check passed but the top-layer tool row
34-release-1.3,8638717,make signoff from a clean checkout,0.022,0.000,0.056,0,0,459691,every step passed; signoff run SIGNOFF OPEN on the top-layer tool row and the record item (recorded in run 33 while it ran); 107 min 51 s beside run 33
35-ring-spacing,8c00749,make gds and signoff run --only timing,-0.184,-0.904,0.016,,,,rings 5 um apart (TM2.bR no marker); setup short on long nets of unit-drive gates after routing; spi_miso -0.002 ns
35-late-repair,ecb7fb0,repair stage again on run 35's routing (fanout count of ecb7fb0 not yet in) and signoff run,0.100,0.000,0.011,,0,460321,second round strengthened 12 drivers; SIGNOFF OPEN on the top-layer tool row only
36-release-1.4,ecb7fb0,make signoff from a clean checkout,0.099,0.000,0.012,0,0,460321,every step passed; signoff run SIGNOFF OPEN on the top-layer tool row; 125 min 42 s
