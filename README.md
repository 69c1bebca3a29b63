# Crestline-OFEC

Crestline-OFEC is the 800G open-FEC zipper encoder on the transmit path of a coherent DSP. In every clk
cycle it takes a 1024-bit payload beat from the client framer and emits eight 128-bit coded rows of an
extended BCH(256,239) code (1,024 coded bits). The code's 128-set history is interleaved over four encoder
lanes. The block is built in ASAP7 as one top level that contains a gearbox and four identical lane
partitions, and each lane holds four 128x64 two-port SRAMs. The die is 383.184 x 123.12 um (3.11:1).
Release 1.3 runs clk at 1.0625 GHz (941 ps, 1.09 Tb/s); release 2.0 is its 1.2 GHz grade (833 ps,
1.23 Tb/s) on new base layers. The project's sources are release 2.0 with the register block's
clock-domain crossings mended on new base layers of the top (REVISION 0x0000_0500).

<img src="runs/pictures/ofec_top_1200_routed.png" width="600" alt="routed top level after the register block's change">

The routed top after the register block's change (run GT15, commit 826a9c2): the input station in the west
strip, then the gearbox and lanes 0 to 3 with the payload and row buses over them on M6, the output station
in the east strip, and the history mesh in the corridor along the south edge.

## Status

**The design is not signed off.** The sign-off command says SIGNOFF OPEN on its three levels, on the
`tool:` rows under Open alone; every other check, and every project check, passes. Release 2.0 (commit
cbeeea6) was released without sign-off for the same reason ([release record](runs/release-2.0.rst)). After
it, three faults of the register block's crossings were mended and laid out as a new top on release 2.0's
partitions ([record](runs/register-crossings.rst)); this is no release. These figures come from commit
826a9c2 (layouts GP6, GP7 and GT15; whole sign-off runs S16-lane, S16-gearbox and S16-top, and flat
timing FL14 of those three runs):

| target | limit | result | run |
|---|---|---|---|
| setup at SS, 833 ps with 5% OCV, flat across both levels | 0 ps | +1.95 ps | FL14 |
| hold at SS and FF, flat | 0 ps | +28.7 ps (SS), +6.2 ps (FF) | FL14 |
| setup at SS, each level alone on its budgets | 0 ps | lane +4.1, gearbox +29.3, top +1.2 | S16 |
| hold, each level alone (worst corner) | 0 ps | lane +8.4, gearbox +6.1, top +6.2 | S16 |
| scan shift mode at 100 MHz, flat | 0 ps | setup +53.5, hold +6.2 (FF) | FL14 |
| clock insertion, corner pin to any flop or SRAM | 595 ps | 541.7 ps | FL14 |
| clock skew | 100 ps | 75.3 ps | FL14 |
| hold buffers | under 8% of cell area | top 4.6%, lane 6.6%, gearbox 4.8% | FL14 |
| SLVT | at most 32% of cells | 4.8% of the die (top 2.4%, lane 9.8%, gearbox 0.7%) | FL14 |
| static IR drop (estimates) | 2.5% top, 0.5% a partition | top 2.499%, lane 0.20%, gearbox 0.39% | S16 |
| coded bits per cycle, sustained workload | 1,024 | 1,024 | bench in S16 |
| payload latency, worst over start phases | 13 cycles (12 stated) | 12 cycles | bench in S16 |
| mesh latency, every link | 3 cycles | 3 cycles on all 16 links | mesh probe, CI4 |
| die and pins | release 1.3's | equal: ports, pins, pin order and outline | `frozen` in S16-top |
| lane / gearbox starting utilization | 52% / 50% | 52% / 50% (56.052 and 92.934 um wide) | GP6, GP7 |
| plain channels | at most 12 um | 9.2 to 9.5 um | FL14 |
| scan chains | at most 500 flops | lane 4 x 450, gearbox 16 x 391, top 14 x 387 to 388 and 1 x 158 (hclk) | scan check on GP6, GP7, GT15 |
| DRC, LVS, routing | clean | clean (DRC on the sampled windows) | S16 |
| placed cells | about 122,000 | lanes 4 x 9,123, gearbox 25,058, top 32,766 | S16 |
| spare cells, placed before routing | about 2% of cells | lane 1.90%, gearbox 1.94%, top 1.96% | spare figures, FL14 |
| REVISION | 0x0000_0500 | 0x0000_0500 | bench in S16 |

S16-top is recorded with `--record`. The drop counts each SRAM at its Liberty's 5.86 mW, where the grade
counts 3.39 mW, so it is pessimistic. Budgets and strips are derived in the specification (Release 2.0),
and the trials GP1 to GT14 in the [layout record](runs/release-2.0-layout.rst). `make handoff-2.0` writes
the grade's hand-off views with their manifest. Release 1.3 (commit 091a285) is the 1.0625 GHz grade; its
figures are in the [release history](runs/release-history.rst).

### Closed

- The register block's crossings: an `hresetn` alone just after `rst_n`'s release no longer clears MODE;
  the clk domain loads one of two sent copies through a synchronized select, so no copy changes while it
  may be loaded; the counter snapshot is held through `rst_n`. `tests/crossing` fails on release 2.0's
  register files in all three sweeps and passes on the mended ones, and 7 of 7 mutants are killed (CX1).
  The locked testbench passes all 12 entries in the project's simulator; the sign-off's crossing check
  passes 10 of 10.
- Timing at 833 ps: every level alone and flat in both modes at SS and FF; every clock, area and floorplan
  figure within its limit; the layouts route with no fault.
- Releases 1.0 to 2.0 are built from reverse patches (project to 2.0 to 1.3 to 1.1 to 1.0), each copy
  checked against its manifest. On a replaced machine the whole build gave release 2.0's databases byte
  for byte (RB2), and release 2.0's top built from its copy gave GT14 byte for byte (RB3).
- `make signoff` on a fresh clone of 077514b (MS4, 141 minutes) built every layout byte for byte as the
  working build, said SIGNOFF OPEN on the `tool:` rows alone with the figures above, and passed every
  project check; on cbeeea6 (MS3) it built every layout of releases 1.0 to 2.0 byte for byte;
  `make signoff-1.0` to `make signoff-1.3` each gave SIGNOFF SUMMARY PASS (S14). CI passed on fresh clones
  with an empty HOME in 14 and 17 minutes (CI5, CI7), and at 077514b in 21 minutes beside a make signoff
  (CI8).

### Open

- tb/pending: the locked testbench's entries `reset_clk` and `snapshots` fail at 833 ps in Verilator
  5.046, which the sign-off command runs, because the simulator skips the testbench's falling-edge step at
  an instant where the bus task resumes ([record](runs/grade-bench-833.rst); tried again in B833-5).
  Bench, coverage, mutants and gate-level runs are therefore OPEN on `tool:` rows, and no configuration can
  say SIGNOFF PASS. Both entries pass in the project's simulator (`make grade-bench-stand-in`).
- The sign-off's `rtl` check on the lane takes 102 of 6,498 compare points (parity registers) from random
  cycles; CI's equivalence check proves the lane's placed netlist.
- Thin margins: flat setup +1.95 ps on the payload input `pay_data[993]` (the window that the speed grade
  study predicted; GT14 had +13.1); the top alone +1.2 ps; the top's IR drop 2.499% against 2.5%, at its
  northeast corner; the lane alone +4.1 ps.
- The 941 ps grade's constraints keep the crossing reasons of releases 1.0 to 1.3, whose register blocks
  have the same three faults; those releases are not mended.
- The interleave map is the design's own; conformance to the published open-FEC interleave is not
  checked, since that document is not available (design review, R3-1).
- DRC runs on sampled windows of each level; windows that no draw chose are unchecked.

## Building and testing

The project needs the installed sign-off command `signoff` (read `signoff help`), the ASAP7 platform under
`$FLOW_HOME`, OpenROAD and KLayout, Verilator, Python 3.11 with pytest, and the tools that
[tools/README.rst](tools/README.rst) names. Their command lines are kept in `tools/`.

| command | what it does |
|---|---|
| `make ci` | the test command, which `.ci/run` calls: the release sources' manifests, the model and own tests, the grade and crossing checks and their mutants, the grade's function checks, its partitions through placement, the lane's equivalence, early checks |
| `make signoff` | builds releases 1.0 to 1.3's layouts, then the grade's levels, signs them off and runs the project's checks, with a summary that fails unless all pass |
| `make signoff-1.0` ... `make signoff-1.3` | signs off an earlier release from its copy of the sources |
| `make ofec_lane_1200`, `make ofec_gearbox_1200`, `make top_1200-gds` | a level of the grade to GDS; `make top_1200_2.0-gds` builds release 2.0's top |
| `make handoff-2.0` | the grade's hand-off views and manifest |
| `make ofec_lane`, `make ofec_gearbox`, `make top-gds`, `make eco`, `make spares`, `make revision` | the layouts of releases 1.0 to 1.3 |
| `make grade-bench-stand-in` | the two mis-scheduled bench entries in the project's simulator |
| `make speed-study` | the speed grade study's timing of release 1.3 at 941, 889 and 833 ps |
| `make handoff` | hand-off views and manifests of releases 1.0 to 1.3 |

## Records

- [Release history](runs/release-history.rst) and [runs](runs/README.rst), with every run's commit
- [Register block crossings](runs/register-crossings.rst), [sign-off excerpts](runs/excerpts/signoff_crossings.txt)
- Release 2.0: [release](runs/release-2.0.rst), [RTL](runs/grade-rtl.rst), [layout trials](runs/release-2.0-layout.rst), [sign-off excerpts](runs/excerpts/signoff_2.0.txt), [bench at 833 ps](runs/grade-bench-833.rst), [sources](runs/sources-2.0.rst), [bus plan](doc/bus_plan_1200.rst), [speed grade study](runs/speed-grade-study.rst)
- [Release sources](releases/README.rst), [specification](doc/specification.rst), [interface specification](doc/interface.rst), [integration notes](doc/integration.rst), [design review](doc/design_review.rst), [bus plan of release 1.3](doc/bus_plan.rst)
- [Top-level testbench](tests/bench/README.rst), [grade checks](tests/grade/README.rst), [crossing checks](tests/crossing/README.rst)
- Layout flow: [partitions](flow/README.rst), [top level](flow/top/README.rst), [spare stage](flow/spares/README.rst), [release 1.1 ECO](eco/README.rst), [release 1.3 sources](eco/revision/README.rst)
