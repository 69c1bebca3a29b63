# Crestline-OFEC

Crestline-OFEC is the 800G open-FEC zipper encoder on the transmit path of a coherent DSP. It takes
1024-bit payload beats from the client framer and emits eight 128-bit coded rows of an extended
BCH(256,239) code in every cycle of its 1.0625 GHz clock (1,024 coded bits, 1.09 Tb/s), with a 128-set
history interleaved over four encoder lanes. It is built in ASAP7 as one top level with a gearbox and
four identical lane partitions, each lane holding four 128x64 two-port SRAMs.

![placed top level](runs/pictures/ofec_top_placed.png)

The placed top level (run T3): west strip with the payload input registers, the gearbox, lanes 0 to 3,
the east strip with the output row stations, and the corridor along the south edge that holds the
history mesh.

## Status

The design is **not signed off**. Every level is placed at full size and meets setup at placement. The
clock trees, routing, GDS and the whole sign-off runs are the next stage of work.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| main clock, setup at SS (placed, ideal clocks) | 941 ps | lane +32 ps, gearbox +66 ps, top +128 ps | P3, G3, T3 | 39c1892 |
| coded bits per cycle, sustained workload | 1,024 | 1,024 | B2 | cf61d80 |
| payload latency, worst over start phases | 13 cycles | 12 cycles | B2 | cf61d80 |
| mesh latency, every link | 3 cycles | 3 cycles on all 16 links | mesh bench | 0655fdb |
| lane starting utilization | 52% | 52% (53.2% placed) | P3 | 39c1892 |
| gearbox starting utilization | 50% | 50% (52.1% placed) | G3 | 39c1892 |
| scan chains | at most 500 flops | lane 4 x 338, gearbox 16 x 372 to 373, top 14 x 385 to 386 and 1 x 150 | P3, G3, T3 | 39c1892 |
| SLVT share | at most 32% of cells | lane 12.4%, gearbox 0.2% (placed) | P3, G3 | 39c1892 |
| outline | about 3:1 | 392.3 x 114.5 um (3.4:1) | T3 | 39c1892 |
| plain channels | at most 12 um | 10.2 um | T3 | 39c1892 |
| clock insertion, skew, hold buffers, IR drop, flat timing, DRC, LVS | see the specification | not yet measured | | |

Figures are from the runs listed in [runs/README.rst](runs/README.rst). What is still open stands in
`signoff/pending` and in the table above.

## Building and testing

The project needs the installed sign-off command `signoff` (read `signoff help`), the ASAP7 platform under
`$FLOW_HOME`, Verilator, Python 3.11 with pytest, and the four tools that [tools/README.rst](tools/README.rst)
names, whose command lines are kept in `tools/`.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, own benches, sign-off function checks at every level, the partitions through placement with their gate, equivalence, the early sign-off checks and the floorplan targets |
| `make ofec_lane`, `make ofec_gearbox` | a partition from synthesis through placement, with its abstract and picture |
| `make top` | the top level through placement, with the partitions' abstracts |
| `make equivalence` | the last netlist of every level against its RTL |

`.ci/run` installs what CI uses and calls `make ci`.

## Contents

| folder | contents |
|---|---|
| `doc/` | specification (code, interleave, pipeline, floorplan, clocking, budgets), interface specification (ports, registers, resets), design review, integration notes |
| `rtl/` | SystemVerilog RTL, one module a file; `rtl/sim/` holds the SRAM's simulation model |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model |
| `tests/` | model tests, generated test cases, the mesh latency bench, local bench scripts |
| `constraints/` | SDC of each level by mode |
| `flow/` | floorplan, pins, grid, scan, placement and gate scripts, and `flow/top/` for the top level |
| `signoff/` | sign-off configurations, locked limits, open items |
| `runs/` | the run table, run records and layout pictures |
| `tools/` | the tools' command lines, synthesis script, equivalence jobs and versions |

## Size against the estimates

| level | estimate (cells) | synthesized (cells) | placed (cells, without taps) |
|---|---|---|---|
| lane | 23,000 | 4,906 | 5,413 |
| gearbox | 18,000 | 18,433 | 19,951 |
| top, own logic | 12,000 | 13,056 | about 14,900 |

ROWS_PER_LANE is 2, the top of its range. The lane is a fifth of its estimate because its two parity
arrays map to about 2,000 XOR-type cells and its history lives in the four SRAMs, so the lane's
registers (1,352) and parity logic are all that it holds. The gearbox and the top are within 10% of
their estimates. The locked `cells` settings (46,000, 36,000 and 24,000) are twice the statement of work's
estimates, which is listed as an open item.
