# Crestline-OFEC

Crestline-OFEC is the 800G open-FEC zipper encoder on the transmit path of a coherent DSP. It takes
1024-bit payload beats from the client framer and emits eight 128-bit coded rows of an extended
BCH(256,239) code in every cycle of its 1.0625 GHz clock (1,024 coded bits, 1.09 Tb/s), with a 128-set
history interleaved over four encoder lanes. It is built in ASAP7 as one top level with a gearbox and
four identical lane partitions, each lane holding four 128x64 two-port SRAMs.

![routed top level](runs/pictures/ofec_top_routed.png)

The routed top level (run T6): the west strip with the payload input registers, the gearbox, lanes 0 to 3
with the payload and row buses over them on M6, the east strip with the output row stations, and the
corridor along the south edge that holds the history mesh.

## Status

The design is **not signed off**. All three levels are routed to GDS and have had whole runs of the
sign-off command `signoff`: the gearbox gives **SIGNOFF PASS** (run B3, commit 0b42d4d), the lane
**SIGNOFF OPEN** on its supply drop alone (L6, commit 2402339), and the top **SIGNOFF OPEN** on its supply
drop and on the lane's open run (T7, commit 0b42d4d). Flat timing across both levels passes at both corners in both modes (F1). The
open items stand in `signoff/pending` with their figures.

RTL freeze: commit 1e2cd3e. Later RTL changes need a reason from a report, a review or a failing test.
Die outline at freeze: 392.3 x 116.6 um (3.4:1), from the lanes' 52% and the gearbox's 50% starting
utilization and the partition height of 76.15 um that the lane's four banks set
([specification](doc/specification.rst), Floorplan; [run record](runs/partition-outline.rst)).

| target | limit | measured | run |
|---|---|---|---|
| setup at SS, 941 ps with 5% OCV, flat across both levels | 0 ps | +52.6 ps | F1 |
| hold at SS and FF, flat | 0 ps | +30.7 ps (SS), +6.2 ps (FF) | F1 |
| setup at SS, each level alone on its budgets | 0 ps | gearbox +27.2, top +56.7, lane +3.4 | B3, T7, L6 |
| hold at FF, each level alone | 0 ps | gearbox +6.2, top +6.2, lane +3.8 | B3, T7, L6 |
| scan shift mode at 100 MHz, flat | 0 ps | setup +337.4, hold +6.2 | F1 |
| clock insertion, corner pin to any flop or SRAM | 595 ps | 516.9 ps | K1 (flat) |
| clock skew | 100 ps | 72.7 ps | K1 (flat) |
| hold buffers | under 8% of cell area | top 4.4%, lane 5.5%, gearbox 7.9% | F1 |
| SLVT | at most 32% of cells | 1.3% of the die (top 1.5%, lane 0.8%, gearbox 1.8%) | F1 |
| static IR drop | 3%: 2.5% top, 0.5% a partition | gearbox 0.32%; lane **0.59% / 0.62%**; top **9.64% / 10.49%** (estimates, see below) | B3, L6, T7 |
| coded bits per cycle, sustained workload | 1,024 | 1,024 | bench in B3, L6, T7 |
| payload latency, worst over start phases | 13 cycles | 12 cycles | bench in B3, L6, T7 |
| mesh latency, every link | 3 cycles | 3 cycles on all 16 links | mesh bench in a clean CI run, commit 45ad238 |
| lane / gearbox starting utilization | 52% / 50% | 52% / 50% | P2, G3 |
| plain channels | at most 12 um | 10.0 to 10.2 um | F1 |
| outline | about 3:1 | 3.36:1 | F1 |
| scan chains | at most 500 flops | lane 4 x 338, gearbox 16 x 372 to 373, top 14 x 385 to 386 and 1 x 150 | scan shift check on the layouts of L6, B3 and T7 |
| DRC, LVS, routing, antennas | clean | clean at every level | B3, L6, T7 |

The drop figures count each SRAM at its Liberty's 5.86 mW, because the sign-off command takes no negative
added macro power, where the specification counts 3 mW, so they are pessimistic estimates. The top's drop
is a real miss all the same: it sits in the tie-downs from the top's M8 to the lanes' M5 straps, whose
number the lanes' strap pitch sets ([run record](runs/top-backend.rst)). Other open items: the interleave
map works on 32-bit column groups, so two codewords share 32 bits ([design review](doc/design_review.rst),
R2-1); and the locked planned cell counts are twice the statement of work's estimates. The scan shift
check, the four-state reset check and the equivalence checks pass. The top's clock tree was rebuilt in run
K1 at commit 1ecc914 ([record](runs/clock-tree.rst)), whose flat figures and sign-off slack and clock
checks pass; it has not had a whole sign-off run yet. Runs are listed in
[runs/README.rst](runs/README.rst) with their commits, and [doc/bus_plan.rst](doc/bus_plan.rst) gives each
bus's stations, repeaters and layers as routed.

## Building and testing

The project needs the installed sign-off command `signoff` (read `signoff help`), the ASAP7 platform under
`$FLOW_HOME`, OpenROAD and KLayout, Verilator, Python 3.11 with pytest, and the four tools that
[tools/README.rst](tools/README.rst) names, whose command lines are kept in `tools/`.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, own benches, the sign-off function checks at every level, the partitions through placement with their gate, equivalence of the lane's placed netlist, the early sign-off checks and the floorplan targets |
| `make signoff` | every level to GDS, the sign-off command at every level, then the scan shift, four-state reset, flat timing, figures and bus plan scripts, with a summary that fails unless all pass |
| `make ofec_lane`, `make ofec_gearbox` | a partition from synthesis to GDS and its views for the top |
| `make top-gds` | the top level to GDS with the partitions' layouts |
| `make equivalence` | the last netlist of every level against its RTL |
| `make handoff` | the hand-off views of the top and of both partitions in `build/handoff`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC by mode, with a manifest of their checksums ([integration notes](doc/integration.rst)) |

`.ci/run` installs what CI uses and calls `make ci`.

## Contents

| folder | contents |
|---|---|
| `doc/` | specification (code, interleave, pipeline, floorplan, clocking, budgets), interface specification (ports, registers, resets), design review, integration notes, bus plan |
| `rtl/` | SystemVerilog RTL, one module a file; `rtl/sim/` holds the SRAM's simulation model |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model |
| `tests/` | model tests, generated test cases, the mesh latency bench, the scan shift and four-state reset checks |
| `constraints/` | SDC of each level by mode |
| `flow/` | floorplan, pins, grid, scan, placement, clock tree, routing and view scripts; `flow/top/` for the top |
| `signoff/` | sign-off configurations, locked limits, open items, flat timing and figures scripts |
| `runs/` | the run table, run records, sign-off excerpts and layout pictures |
| `tools/` | the tools' command lines, synthesis script, equivalence jobs and versions |

## Size against the estimates

| level | estimate (cells) | synthesized (cells) | placed at sign-off (cells) |
|---|---|---|---|
| lane | 23,000 | 4,902 | 7,238 |
| gearbox | 18,000 | 18,385 | 26,176 |
| top, own logic | 12,000 | 13,067 | 29,596 |

Placed cells leave out taps and fill. The top's count more than doubles from synthesis, mostly through the
port buffers, the repeaters of the payload and row buses, the clock tree and 2,598 hold cells.
ROWS_PER_LANE is 2, the top of its range. The lane is a fifth of its estimate because its two parity
arrays map to about 2,000 XOR-type cells and its history lives in the four SRAMs, so its 1,352 registers
and the parity logic are all that it holds. The gearbox and the top are near their estimates. The locked
`cells` settings (46,000, 36,000 and 24,000) are twice the statement of work's estimates, which is listed
as an open item.
