# Crestline-OFEC

Crestline-OFEC is the 800G open-FEC zipper encoder on the transmit path of a coherent DSP. It takes
1024-bit payload beats from the client framer and emits eight 128-bit coded rows of an extended
BCH(256,239) code in every cycle of its 1.0625 GHz clock (1,024 coded bits, 1.09 Tb/s), with a 128-set
history interleaved over four encoder lanes. It is built in ASAP7 as one top level with a gearbox and
four identical lane partitions, each lane holding four 128x64 two-port SRAMs.

![routed top level](runs/pictures/ofec_top_routed.png)

The routed top level (run T10, commit 2fdb1ed): the west strip with the payload input registers, the
gearbox, lanes 0 to 3 with the payload and row buses over them on M6, the east strip with the output row
stations, and the corridor along the south edge that holds the history mesh.

## Status

Every level gives **SIGNOFF PASS** in a whole run of the sign-off command `signoff` on the layouts of
commit 2fdb1ed: the lane (run L11), the gearbox (B7, whose layout and scripts are unchanged since 9493333)
and the top (T10), with `runs/signoff.csv` recorded from these runs. The project's own checks were run on
the same layouts: scan shift through every chain, the four-state reset check, flat timing across both
levels pass (run F2). The figures script fails on one target: the flat clock skew is 113.4 ps against
100 ps, with the gearbox's registers 43.0 ps after the lanes' mean and the partition clock pins 18.8 ps
apart. It stands in `signoff/pending` with its cause, so the design is **not signed off** as a whole.

Not done in this state: `make signoff` from a clean checkout. The runs above used the same commands on the
layouts that `make` built in a working checkout; CI passed on a clean clone of commit 2fdb1ed (12.5
minutes). No release run was made, because the outline goal (`die_area_um2`) is not yet among the locked
limits.

RTL freeze: commit 5576841, which lands the bit-level interleave (design review R2-1). The die outline was
derived again at that freeze: 383.184 x 123.12 um (47,177.6 um2, 3.11:1), from the lanes' 52% and the
gearbox's 50% starting utilization and the partition height of 83.71 um that the lane's four banks set
([specification](doc/specification.rst), Floorplan; [run record](runs/interleave-rebuild.rst)).

| target | limit | measured | run |
|---|---|---|---|
| setup at SS, 941 ps with 5% OCV, flat across both levels | 0 ps | +29.1 ps | F2 |
| hold at SS and FF, flat | 0 ps | +32.6 ps (SS), +4.0 ps (FF) | F2 |
| setup at SS, each level alone on its budgets | 0 ps | lane +20.3, gearbox +51.2, top +26.4 | L11, B7, T10 |
| hold, each level alone (worst corner) | 0 ps | lane +5.6, gearbox +7.6, top +4.0 | L11, B7, T10 |
| scan shift mode at 100 MHz, flat | 0 ps | setup +363.5, hold +4.0 | F2 |
| clock insertion, corner pin to any flop or SRAM | 595 ps | 528.1 ps | F2 |
| clock skew | 100 ps | **113.4 ps** (open) | F2 |
| hold buffers | under 8% of cell area | +32.6 ps (SS), +4.0 ps (FF)CELLS | F2 |
| SLVT | at most 32% of cells | 5.3% of the die (top 2.2%, lane 10.6%, gearbox 2.3%) | F2 |
| static IR drop (estimates, see below) | 3%: 2.5% top, 0.5% a partition | top 1.93% / 1.38%, lane 0.19% / 0.21%, gearbox 0.28% / 0.28% | T10, L11, B7 |
| coded bits per cycle, sustained workload | 1,024 | 1,024 | bench in L11, B7, T10 |
| payload latency, worst over start phases | 13 cycles | 12 cycles | bench in L11, B7, T10 |
| mesh latency, every link | 3 cycles | 3 cycles on all 16 links | workload run of the top-level bench (`tests/bench/run.sh workload`) in CI on a clean clone of 2fdb1ed |
| lane / gearbox starting utilization | 52% / 50% | 52% / 50% | outline at the freeze of 5576841 |
| plain channels | at most 12 um | 10.0 to 10.2 um | F2 |
| outline | about 3:1 | 3.11:1 | F2 |
| scan chains | at most 500 flops | lane 4 x 434, gearbox 16 x 372 to 373, top 14 x 385 to 386 and 1 x 150 | scan shift check on the layouts of L11, B7 and T10 |
| DRC, LVS, routing | clean | clean at every level | L11, B7, T10 |
| placed cells | about 122,000 (statement of work) | 88,981 (top 32,174, lanes 4 x 8,166, gearbox 24,143) | T10, L11, B7 |

The drop and power figures count each SRAM at its Liberty's 5.86 mW, because the sign-off command takes no
negative added macro power, where the specification counts 3 mW. They rest on the banks' abstract model
and are pessimistic estimates. The sign-off bench cannot reach inside the design, so the mesh latency is
measured by the top-level bench's own workload run, which binds a probe into the lanes.

Open items: the interleave map is the design's own, and conformance to the published open-FEC interleave is
not checked, since that document is not available to the project ([design review](doc/design_review.rst),
R3-1). Mutant survivors that no legal port sequence can show are listed in `tests/bench/README.rst`. Runs
are listed in [runs/README.rst](runs/README.rst) with their commits, and [doc/bus_plan.rst](doc/bus_plan.rst)
gives each bus's stations, repeaters and layers as routed in T10.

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
| lane | 23,000 | 6,088 | 8,166 |
| gearbox | 18,000 | 18,385 | 24,143 |
| top, own logic | 12,000 | 13,068 | 32,174 |
| whole design | about 122,000 | 55,805 | 88,981 |

Counts are the sign-off command's (runs L11, B7 and T10); placed cells leave out taps and fill. The top's
count more than doubles from synthesis, mostly through the port buffers, the repeaters of the payload and
row buses, the clock tree and hold cells. ROWS_PER_LANE is 2, the top of its range. The lane is about a
quarter of its estimate because its history lives in the four SRAMs, so its 1,736 registers, its two parity
arrays (about 2,000 XOR-type cells) and the start-up zeroing are all that it holds. The specification
(Size) gives the planned sizes as synthesis makes them; the sign-off `cells` settings are ceilings at twice
each estimate.
