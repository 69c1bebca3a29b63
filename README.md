# Crestline-OFEC

Crestline-OFEC is the 800G open-FEC zipper encoder on the transmit path of a coherent DSP. In every clk
cycle it takes a 1024-bit payload beat from the client framer and emits eight 128-bit coded rows of an
extended BCH(256,239) code (1,024 coded bits). The code's 128-set history is interleaved over four encoder
lanes. The block is built in ASAP7 as one top level that contains a gearbox and four identical lane
partitions, and each lane holds four 128x64 two-port SRAMs. The die is 383.184 x 123.12 um (3.11:1).
Release 1.3 runs clk at 1.0625 GHz (941 ps, 1.09 Tb/s); release 2.0 is its 1.2 GHz grade (833 ps,
1.23 Tb/s) on new base layers, with the same ports, cycles, registers, die and pins.

<img src="runs/pictures/ofec_top_1200_routed.png" width="600" alt="routed top level of release 2.0">

The routed top of release 2.0 (run GT14, commit 972435d): the input station in the west strip, then the
gearbox and lanes 0 to 3 with the payload and row buses over them on M6, the output station in the east
strip, and the history mesh in the corridor along the south edge.

## Status

**Release 2.0 is commit cbeeea6 and is not signed off.** The sign-off command says SIGNOFF OPEN on its
three levels and its release runs fail, all on the `tool:` rows under Open; every other check, and every
project check, passes. As the statement of work provides for a fault of the command, the release and its
hand-off go on from these layouts ([release record](runs/release-2.0.rst)). These figures come from commit
972435d (layouts GP6, GP7 and GT14; whole sign-off runs S9-lane, S10-gearbox and S15-top; flat timing FL13
of those three runs, at 0cedc5c, which adds the bus plan):

| target | limit | release 2.0 | run |
|---|---|---|---|
| setup at SS, 833 ps with 5% OCV, flat across both levels | 0 ps | +13.1 ps | FL13 |
| hold at SS and FF, flat | 0 ps | +28.7 ps (SS), +1.65 ps (FF) | FL13 |
| setup at SS, each level alone on its budgets | 0 ps | lane +4.1, gearbox +29.3, top +10.6 | S9-lane, S10-gearbox, S15-top |
| hold, each level alone (worst corner) | 0 ps | lane +8.4, gearbox +6.1, top +3.2 | S9-lane, S10-gearbox, S15-top |
| scan shift mode at 100 MHz, flat | 0 ps | setup +214.8, hold +1.65 (FF) | FL13 |
| clock insertion, corner pin to any flop or SRAM | 595 ps | 534.9 ps | FL13 |
| clock skew | 100 ps | 75.9 ps | FL13 |
| hold buffers | under 8% of cell area | top 4.9%, lane 6.6%, gearbox 4.8% | FL13 |
| SLVT | at most 32% of cells | 4.8% of the die (top 2.5%, lane 9.8%, gearbox 0.7%) | FL13 |
| static IR drop (estimates) | 2.5% top, 0.5% a partition | top 2.38%, lane 0.20%, gearbox 0.39% | S9-lane, S10-gearbox, S15-top |
| coded bits per cycle, sustained workload | 1,024 | 1,024 | bench in S9-lane to S15-top |
| payload latency, worst over start phases | 13 cycles (12 stated) | 12 cycles | bench in S9-lane to S15-top |
| mesh latency, every link | 3 cycles | 3 cycles on all 16 links | mesh probe, CI4 |
| die and pins | release 1.3's | equal: ports, pins, pin order and outline | `frozen` in S15-top |
| lane / gearbox starting utilization | 52% / 50% | 52% / 50% (56.052 and 92.934 um wide) | GP6, GP7 |
| plain channels | at most 12 um | 9.2 to 9.5 um | FL13 |
| scan chains | at most 500 flops | lane 4 x 450, gearbox 16 x 391, top 14 x 387 to 388 and 1 x 151 (hclk) | scan check on GP6, GP7, GT14 |
| DRC, LVS, routing | clean | clean (DRC on the sampled windows) | S9-lane, S10-gearbox, S15-top |
| placed cells | about 122,000 | lanes 4 x 9,123, gearbox 25,058, top 32,812 | S9-lane, S10-gearbox, S15-top |
| spare cells, placed before routing | about 2% of cells | lane 1.90%, gearbox 1.94%, top 1.95%; reach at most 13.7 um | spare figures on GP6, GP7, GT14 |
| REVISION | 0x0000_0400 | 0x0000_0400 | bench in S9-lane to S15-top |

The runs are recorded with `--record`; the drop counts each SRAM at its Liberty's 5.86 mW, where the grade
counts 3.39 mW, so it is pessimistic. Budgets and strips are derived in the specification (Release 2.0),
the RTL changes in [release 2.0 RTL](runs/grade-rtl.rst), and the trials GP1 to GT14 and FT1 to FT12 in
the [layout record](runs/release-2.0-layout.rst). `make handoff-2.0` writes the grade's hand-off views
with their manifest.

Release 1.3 (commit 091a285) is the 1.0625 GHz grade and stays buildable: its figures are in the
[release history](runs/release-history.rst).

### Closed

- Timing of release 2.0 at 833 ps: every level alone and flat in both modes at SS and FF, with no useful
  skew; every clock, area and floorplan figure within its limit; the layouts route with no fault. The
  flat shift-mode hold miss on `scan_in[1]` (-0.4 ps at FF on GT11) was closed by an ECO stage on the
  routed top, which adds 3 hold buffers on the scan inputs' paths and nothing else (GT14: +1.65 ps).
- Releases 1.0 to 1.3 are built from reverse patches (project to 1.3 to 1.1 to 1.0), each copy checked
  against its manifest. On fresh clones of ba2aeec, `make signoff-1.0` to `make signoff-1.3` each gave
  SIGNOFF SUMMARY PASS, and `make handoff` gave S7's files byte for byte, the manifests' commit line aside
  (S14-1.0 to S14-1.3, V10).
- `make signoff` on a fresh clone of cbeeea6 (MS3, 106 minutes) built every layout of releases 1.0 to
  1.3 and 2.0 byte for byte as the working build; the three sign-off runs said SIGNOFF OPEN on the `tool:`
  rows alone with the figures above, and every project check passed; its summary says FAIL, since it asks
  every configuration for SIGNOFF PASS. `make handoff-2.0` wrote the hand-off (V12), and the source
  manifest `releases/2.0.sha256` holds the project's sources to release 2.0 in `make release-check`.
- CI passed on fresh clones with an empty HOME in 14 and 17 minutes (CI5, CI7) and on the CI host in 19
  (CI6, 507a6ab), against the statement of work's 20.

### Open

- tb/pending: the locked testbench's entries `reset_clk` and `snapshots` fail at 833 ps in Verilator
  5.046, which the sign-off command runs, because the simulator skips the testbench's falling-edge step at
  an instant where the bus task resumes ([record](runs/grade-bench-833.rst); tried again with sign-off
  1.6d, runs B833-2 and B833-3). Bench, coverage, mutants and gate-level runs are therefore OPEN on
  `tool:` rows, no release 2.0 configuration can say SIGNOFF PASS, and the release runs fail on them
  (RL3 to RL5). Both entries pass in the project's simulator (`make grade-bench-stand-in`), and the
  sign-off's equivalence checks pass on the netlists against that RTL (on the lane, with the note below).
- The sign-off's `rtl` check on the lane takes 102 of 6,498 compare points (parity registers) from random
  cycles, as since release 1.0; CI's equivalence check proves the lane's placed netlist.
- Thin margins: the payload inputs have almost no window left at 833 ps (the speed grade study's limit):
  flat hold at FF +1.65 ps; the lane alone +4.1 ps; the top's IR drop 2.38% against 2.5%.
- The interleave map is the design's own; conformance to the published open-FEC interleave is not
  checked, since that document is not available (design review, R3-1).
- DRC runs on sampled windows of each level; windows that no draw chose are unchecked (a second draw on
  the lane chose 34 of the same 36 windows).

## Building and testing

The project needs the installed sign-off command `signoff` (read `signoff help`), the ASAP7 platform under
`$FLOW_HOME`, OpenROAD and KLayout, Verilator, Python 3.11 with pytest, and the tools that
[tools/README.rst](tools/README.rst) names. Their command lines are kept in `tools/`.

| command | what it does |
|---|---|
| `make ci` | the test command, which `.ci/run` calls: the release sources' manifests, the model and own tests, the grade checks and mutants, release 2.0's function checks, its partitions through placement, the lane's equivalence, early checks |
| `make signoff` | builds releases 1.0 to 1.3's layouts, then release 2.0's levels, signs them off and runs the project's checks, with a summary that fails unless all pass |
| `make signoff-1.0` ... `make signoff-1.3` | signs off an earlier release from its copy of the sources |
| `make ofec_lane_1200`, `make ofec_gearbox_1200`, `make top_1200-gds` | a level of release 2.0 to GDS |
| `make handoff-2.0` | release 2.0's hand-off views and manifest |
| `make ofec_lane`, `make ofec_gearbox`, `make top-gds`, `make eco`, `make spares`, `make revision` | the layouts of releases 1.0 to 1.3 |
| `make grade-bench-stand-in` | the two mis-scheduled bench entries in the project's simulator |
| `make speed-study` | the speed grade study's timing of release 1.3 at 941, 889 and 833 ps |
| `make handoff` | hand-off views and manifests of releases 1.0 to 1.3 |

## Records

- [Release history](runs/release-history.rst) and [runs](runs/README.rst), with every run's commit
- Release 2.0: [release](runs/release-2.0.rst), [RTL](runs/grade-rtl.rst), [layout trials](runs/release-2.0-layout.rst), [sign-off excerpts](runs/excerpts/signoff_2.0.txt), [bench at 833 ps](runs/grade-bench-833.rst), [sources](runs/sources-2.0.rst), [bus plan](doc/bus_plan_1200.rst), [speed grade study](runs/speed-grade-study.rst)
- [Release sources](releases/README.rst), [specification](doc/specification.rst), [interface specification](doc/interface.rst), [integration notes](doc/integration.rst), [design review](doc/design_review.rst), [bus plan of release 1.3](doc/bus_plan.rst)
- [Top-level testbench](tests/bench/README.rst), [grade checks](tests/grade/README.rst)
- Layout flow: [partitions](flow/README.rst), [top level](flow/top/README.rst), [spare stage](flow/spares/README.rst), [release 1.1 ECO](eco/README.rst), [release 1.3 sources](eco/revision/README.rst)
