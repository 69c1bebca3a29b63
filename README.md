# Crestline-OFEC

Crestline-OFEC is the 800G open-FEC zipper encoder on the transmit path of a coherent DSP. In every cycle
of its 1.0625 GHz clock it takes a 1024-bit payload beat from the client framer and emits eight 128-bit
coded rows of an extended BCH(256,239) code (1,024 coded bits, 1.09 Tb/s). The code's 128-set history is
interleaved over four encoder lanes. The block is built in ASAP7 as one top level that contains a gearbox
and four identical lane partitions, and each lane holds four 128x64 two-port SRAMs. The die is
383.184 x 123.12 um (3.11:1).

<img src="runs/pictures/ofec_top_routed.png" width="600" alt="routed top level">

The routed top level of release 1.0 (run T11, commit 868c61e). The payload input registers are placed in
the west strip, followed by the gearbox and lanes 0 to 3 with the payload and row buses routed over them on
M6. The output row stations are in the east strip, and the history mesh runs in the corridor along the
south edge. Releases 1.1 and 1.2 move no cell of this layout.

## Status

The newest release is 1.2, commit 516133c, tagged `v1.2`. It adds spare cells to every level of release
1.1. Its figures come from the whole sign-off runs SP2 (lane and gearbox) and SP3 (top) and from flat run
F5, on the layouts that `make spares` builds from commit 894975a on. Run S5 rebuilt these layouts byte for
byte at commit 516133c.

| target | limit | release 1.2 | run |
|---|---|---|---|
| setup at SS, 941 ps with 5% OCV, flat across both levels | 0 ps | +27.2 ps | F5 |
| hold at SS and FF, flat | 0 ps | +32.6 ps (SS), +4.8 ps (FF) | F5 |
| setup at SS, each level alone on its budgets | 0 ps | lane +20.2, gearbox +51.5, top +21.4 | SP2, SP3 |
| hold, each level alone (worst corner) | 0 ps | lane +5.6, gearbox +7.6, top +4.8 | SP2, SP3 |
| scan shift mode at 100 MHz, flat | 0 ps | setup +369.2, hold +4.6 | F5 |
| clock insertion, corner pin to any flop or SRAM | 595 ps | 519.2 ps | F5 |
| clock skew | 100 ps | 93.7 ps | F5 |
| hold buffers | under 8% of cell area | top 4.7%, lane 3.1%, gearbox 4.6% | F5 |
| SLVT | at most 32% of cells | 5.2% of the die (top 2.1%, lane 10.4%, gearbox 2.2%) | F5 |
| static IR drop (estimates, see below) | 3%: 2.5% top, 0.5% a partition | top 1.93%, lane 0.21%, gearbox 0.28% (worst net) | SP2, SP3 |
| coded bits per cycle, sustained workload | 1,024 | 1,024 | bench in SP2, SP3 |
| payload latency, worst over start phases | 13 cycles | 12 cycles | bench in SP2, SP3 |
| mesh latency, every link | 3 cycles | 3 cycles on all 16 links, unchanged since release 1.0 (no mesh net touched) | bus plan check on SP3's layout |
| lane / gearbox starting utilization | 52% / 50% | 52% / 50%, unchanged | partitions of 1.0 with spares |
| plain channels | at most 12 um | 10.0 to 10.2 um | F5 |
| outline | about 3:1 | 3.11:1, die 47,177.6 um2 | F5, SP3 |
| scan chains | at most 500 flops | lane 4 x 434, gearbox 16 x 372 to 373, top 14 x 385 to 386 and 1 x 150, unchanged; 20, 56 and 74 spare flip-flops off the chains, listed | scan shift check on SP2's and SP3's layouts |
| DRC, LVS, routing | clean | clean (DRC on the sampled windows and the draws over the groups) | SP2, SP3 |
| placed cells | about 122,000 (statement of work) | lanes 4 x 8,336, gearbox 24,619, top 32,322 | SP2, SP3 |
| spare cells | about 2% of cells; every register within 25 um of a complete group (55 um in the top's west strip below 110 um) | lane 2.08%, gearbox 1.97%, top 1.98%; reach lane 15.3, gearbox 20.7, top 19.5 um (west strip 52.7 um) | spare figures on the layouts of SP2 and SP3 |

The drop and power figures count each SRAM at its Liberty's 5.86 mW, where the specification counts 3 mW,
because the sign-off command takes no negative added macro power. They rest on the banks' abstract model
and are pessimistic estimates. The mesh latency was measured by the workload run of the top-level
testbench (`tests/bench/run.sh workload`) in CI on a clean clone of 098bf7f, because the sign-off bench
cannot reach inside the design.

### Closed

`make signoff` on a fresh clone of 516133c with an empty `build` folder gives **SIGNOFF PASS** on the three
release 1.2 configurations and passes every project check (run S5, 36.3 minutes). On the same clone,
`make signoff-1.0` and `make signoff-1.1` sign off the earlier releases, whose layouts are byte for byte
those of S4. The release runs R3-lane, R3-gearbox and R3-top give **SIGNOFF PASS**. The spare stage added
10 groups in each lane, 28 in the gearbox and 37 at the top, each of 15 spares and two ties: 170, 476 and
629 cells, none removed, moved or resized, and no net rerouted but the new tie nets. Slack of each level
alone moves by at most 0.26 ps. Releases 1.0 (commit 37c4503) and 1.1 (commit 5d99cf4) are closed too.

### Open

- Conformance of the interleave map, which is the design's own, to the published open-FEC interleave is not
  checked, because that document is not available to the project (design review, R3-1).
- Thin margins: the gearbox's registers sit 4.8 ps from the lanes' mean (budget 10 ps), the worst pair is
  93.7 ps (100 ps), and the worst hold is +4.6 ps flat at FF in shift mode and +4.8 ps in the functional
  mode and in the top's own run. The 0.9 ps by which the partition pins' arrival moved in release 1.1 was
  not traced (F4, S4).
- The order in which the partition taps take their delay cells left the lanes' pins about 20 ps later than
  needed (F3, S3). Insertion is 519.2 ps against 595 ps.
- The drop and power figures are estimates (above).
- DRC runs on a sample of 10 um windows (36 of the lane's 54, 36 of the gearbox's 90, 102 of the top's
  507). Further draws passed, but windows that no draw chose are unchecked, and six spare groups (gearbox
  g02, g25, g26; top g19, g20, g22) reach into them.
- The top's west strip below 110 um has a stated spare reach of 55 um (52.7 um measured), set after the
  stage's first tries, because the payload bus leaves room for only two spare flip-flops there.
- The partitions' Liberty views differ from release 1.0's beyond the sign-off's rebuilt tolerance, in area
  and by up to 1.1 ps on a few input constraints, through the spares' area and tie-wire coupling (run W1).
- The spares are untested in use. Releases 1.0 and 1.1 hold no spares, so a change to them after masks
  needs new base layers, as the ECO of release 1.1 did.
- Counter mutants that act only at 0xFFFF_0000 and more on any counter (saturation) or on DROPPED's carry
  into its upper half are shown by the counter unit bench alone. They and the mutant survivors that no
  legal port sequence can show are listed in the top-level testbench notes.

Each release's runs, figures and open items are given in detail in the
[release history](runs/release-history.rst).

## Building and testing

The project needs the installed sign-off command `signoff` (read `signoff help`), the ASAP7 platform under
`$FLOW_HOME`, OpenROAD and KLayout, Verilator, Python 3.11 with pytest, and the tools that
[tools/README.rst](tools/README.rst) names. Their command lines are kept in `tools/`.

| command | what it does |
|---|---|
| `make ci` | the test command, which `.ci/run` calls: model tests, own benches, function checks, the partitions through placement, equivalence of the lane, early sign-off checks, floorplan targets |
| `make signoff` | builds releases 1.0 to 1.2, signs off release 1.2 at every level and runs the project's checks into `build/checks`, with a summary that fails unless all pass |
| `make signoff-1.0`, `make signoff-1.1` | signs off release 1.0 or 1.1 with the checks on its top |
| `make ofec_lane`, `make ofec_gearbox` | a partition to GDS, with its views for the top |
| `make top-gds` | the top level to GDS |
| `make eco`, `make spares` | the ECO of release 1.1 (`build/eco`) or the spare stage of release 1.2 (`build/spares`) |
| `make spare-figures` | the spare groups against the plan |
| `make equivalence` | the last netlist of every level against its RTL |
| `make bus-plan` | rewrites the committed bus plan from the routed top |
| `make handoff` | hand-off views and manifests of every release (`build/handoff`, `build/handoff_1.1`, `build/handoff_1.2`) |

## Records

- [Release history](runs/release-history.rst): every release's targets, runs and open items, the folders, the size against the estimates
- [Runs](runs/README.rst): every run with its commit, beside the run and release records
- [Specification](doc/specification.rst), [interface specification](doc/interface.rst), [integration notes](doc/integration.rst), [design review](doc/design_review.rst), [bus plan](doc/bus_plan.rst)
- [Top-level testbench](tests/bench/README.rst): bench runs, mesh latency, counter mutants, survivors
- Layout flow: [partitions](flow/README.rst), [top level](flow/top/README.rst), [spare stage](flow/spares/README.rst), [release 1.1 ECO](eco/README.rst)
