# Crestline-OFEC

Crestline-OFEC is the 800G open-FEC zipper encoder on the transmit path of a coherent DSP. In every cycle
of its 1.0625 GHz clock it takes a 1024-bit payload beat from the client framer and emits eight 128-bit
coded rows of an extended BCH(256,239) code (1,024 coded bits, 1.09 Tb/s). The code's 128-set history is
interleaved over four encoder lanes. The block is built in ASAP7 as one top level that contains a gearbox
and four identical lane partitions, and each lane holds four 128x64 two-port SRAMs. The die is
383.184 x 123.12 um (3.11:1).

<img src="runs/pictures/ofec_top_routed.png" width="600" alt="routed top level">

The routed top level of release 1.0 (run T11, commit 868c61e). The payload input registers sit in the west
strip, then the gearbox and lanes 0 to 3, with the payload and row buses over them on M6. The output row stations are in the east strip, and the history mesh runs in the corridor along the
south edge. Releases 1.1 to 1.3 move no cell of this layout.

## Status

The newest release is 1.3, commit 091a285 (its tag `v1.3` is not in this repository's history, so the
commit names the release). It adds the read-only REVISION register (0x020, reads 0x0000_0301), made in
metal alone from 17 spare cells of release 1.2's routed top, with no cell added, removed, moved or resized;
the partitions are those of release 1.2. Its figures come from the whole sign-off runs SP2 (lane and
gearbox, release 1.2) and SR2 (top) and from flat run F6, on the layouts that `make revision` builds from
commit 73c3522 on. Run S8 rebuilt these layouts byte for byte at commit c8fc83d.

`rtl/`, `tb/`, `model/` and `tests/` are the project's sources, which become release 2.0's. Releases 1.0
to 1.3 are built from copies under `build/sources`, made by a chain of reverse patches from the project's
sources, and every copy must match its release's committed SHA-256 manifest before any sign-off run
([release sources](releases/README.rst)). The testbench takes the REVISION value and the stated latencies
from each run entry's plusargs.

| target | limit | release 1.3 | run |
|---|---|---|---|
| setup at SS, 941 ps with 5% OCV, flat across both levels | 0 ps | +27.2 ps | F6 |
| hold at SS and FF, flat | 0 ps | +27.1 ps (SS), +1.8 ps (FF) | F6 |
| setup at SS, each level alone on its budgets | 0 ps | lane +20.2, gearbox +51.5, top +21.4 | SP2, SR2 |
| hold, each level alone (worst corner) | 0 ps | lane +5.6, gearbox +7.6, top +1.8 | SP2, SR2 |
| scan shift mode at 100 MHz, flat | 0 ps | setup +369.2, hold +1.8 | F6 |
| clock insertion, corner pin to any flop or SRAM | 595 ps | 519.2 ps | F6 |
| clock skew | 100 ps | 93.7 ps | F6 |
| hold buffers | under 8% of cell area | top 4.7%, lane 3.1%, gearbox 4.6% | F6 |
| SLVT | at most 32% of cells | 5.2% of the die (top 2.1%, lane 10.4%, gearbox 2.2%) | F6 |
| static IR drop (estimates, see below) | 3%: 2.5% top, 0.5% a partition | top 1.93%, lane 0.21%, gearbox 0.28% (worst net) | SP2, SR2 |
| coded bits per cycle, sustained workload | 1,024 | 1,024 | bench in SP2, SR2 |
| payload latency, worst over start phases | 13 cycles | 12 cycles | bench in SP2, SR2 |
| mesh latency, every link | 3 cycles | 3 cycles on all 16 links (no mesh net touched since 1.0) | bus plan check on SR2's layout |
| lane / gearbox starting utilization | 52% / 50% | 52% / 50%, unchanged | partitions of 1.0 with spares |
| plain channels | at most 12 um | 10.0 to 10.2 um | F6 |
| outline | about 3:1 | 3.11:1, die 47,177.6 um2 | F6, SR2 |
| scan chains | at most 500 flops | lane 4 x 434, gearbox 16 x 372 to 373, top 14 x 385 to 386 and 1 x 151 (hclk) | scan shift check on SP2's and SR2's layouts |
| DRC, LVS, routing | clean | clean (DRC on the sampled windows, which include every window of the change) | SP2, SR2 |
| placed cells | about 122,000 (statement of work) | lanes 4 x 8,336, gearbox 24,619, top 32,322, unchanged | SP2, SR2 |
| spare cells | about 2% of cells; the plan's reach | lane 2.08%, gearbox 1.97%, top 1.93% (17 used); reach within the plan | spare figures of SP2 and SR2 |

The drop and power figures count each SRAM at its Liberty's 5.86 mW (the specification counts 3 mW),
since the sign-off command takes no negative added macro power, so they are pessimistic estimates. The
mesh latency is measured by the testbench's workload run with a probe in the lanes (`tests/bench/run.sh
workload`, in CI), because the sign-off bench cannot reach inside the design.

### Closed

`make signoff` on a fresh clone of c8fc83d with an empty `build` folder gives **SIGNOFF PASS** on the
three release 1.3 configurations, from the project's sources, and passes every project check (run S8).
On fresh clones, `make signoff-1.0`, `make signoff-1.1` and `make signoff-1.2` sign off the earlier
releases from their copies (S8-1.0 to S8-1.2). Every netlist, layout, SPEF and view of these builds is
byte for byte that of release 1.3's build S7 ([sources record](runs/sources-1.3.rst)). The release runs
R4-lane, R4-gearbox and R4-top give **SIGNOFF PASS** (record [release 1.3](runs/release-1.3.rst)). In the
top's run `frozen` keeps the base layers, placement, clock tree (but the register) and every layer from V4
up, no cell is added, removed, moved or resized, 42 nets are rerouted (at most 43 planned), and `equiv`
and `rtl` prove the change (record [REVISION ECO](runs/revision-eco.rst)). Releases 1.0 (commit 37c4503), 1.1 (commit 5d99cf4) and 1.2
(commit 516133c) are closed.

### Open

- The interleave map is the design's own; conformance to the published open-FEC interleave is not checked,
  since that document is not available (design review, R3-1).
- Thin margins: the gearbox's registers sit 4.8 ps from the lanes' mean (budget 10 ps), the worst pair is
  93.7 ps (100 ps), and the worst hold is +1.8 ps at FF, on the REVISION register's `hresetn` input, alone
  and flat (the plan's spare hold cell was not needed). The 0.9 ps by which the partition pins' arrival
  moved in release 1.1 was not traced (F4, S4).
- The order in which the partition taps take their delay cells left the lanes' pins about 20 ps later than
  needed (F3, S3). Insertion is 519.2 ps against 595 ps.
- The drop and power figures are estimates.
- A faster grade is studied, not built: at 889 ps four flat endpoints fail by up to 24.8 ps, at 833 ps 219
  by up to 80.8 ps (runs SG1 to SG3). The [study](runs/speed-grade-study.rst)'s plan supports 1.2 GHz by
  estimate.
- DRC runs on a sample of 10 um windows (36 of the lane's 54, 36 of the gearbox's 90, 102 of the top's
  507). Windows that no draw chose are unchecked, and six spare groups reach into them.
- The top's west strip below 110 um has a spare reach of 52.7 um, since the payload bus leaves room for
  only two spare flip-flops there.
- The partitions' Liberty views differ from release 1.0's beyond the sign-off's rebuilt tolerance, in area
  and by up to 1.1 ps on a few input constraints, through the spares' area and tie-wire coupling (run W1).
- The partitions' spares are untested in use; release 1.3 used the top's alone.
- Release 1.2's top reads release 1.1's copy, so its `levels` check compares no RTL file with the
  partitions' runs; the manifests' check of the partitions' files stands in.
- Counter mutants that act only at 0xFFFF_0000 and more, or on DROPPED's carry, are shown by the counter
  unit bench alone; they and the survivors that no legal port sequence shows are listed in the testbench
  notes.

Each release's runs, figures and open items are in the [release history](runs/release-history.rst).

## Building and testing

The project needs the installed sign-off command `signoff` (read `signoff help`), the ASAP7 platform under
`$FLOW_HOME`, OpenROAD and KLayout, Verilator, Python 3.11 with pytest, and the tools that
[tools/README.rst](tools/README.rst) names. Their command lines are kept in `tools/`.

| command | what it does |
|---|---|
| `make ci` | the test command, which `.ci/run` calls: the release sources' manifests, the project's model tests and own benches, release 2.0's function checks, the partitions through placement, the lane's equivalence, early checks |
| `make signoff` | release 2.0's sign-off, which is not written yet, so it fails |
| `make signoff-1.3` | builds releases 1.0 to 1.3, signs off release 1.3 at every level and runs its function checks, model tests, bench runs and the project's checks into `build/checks`, with a summary that fails unless all pass |
| `make signoff-1.0`, `make signoff-1.1`, `make signoff-1.2` | signs off release 1.0, 1.1 or 1.2 with the function checks and the other checks of that release |
| `make ofec_lane`, `make ofec_gearbox` | a partition to GDS, with its views for the top |
| `make top-gds` | the top level to GDS |
| `make eco`, `make spares`, `make revision` | the ECO of release 1.1 (`build/eco`), the spare stage of release 1.2 (`build/spares`) or the REVISION change of release 1.3 (`build/revision`) |
| `make speed-study` | the speed grade study's timing at 941, 889 and 833 ps |
| `make equivalence` | the last netlist of every level against its RTL |
| `make bus-plan` | rewrites the committed bus plan from the routed top |
| `make handoff` | hand-off views and manifests of every release (`build/handoff`, `build/handoff_1.1` to `build/handoff_1.3`) |

## Records

- [Release history](runs/release-history.rst): every release's targets, runs and open items, the folders, the size against the estimates
- [Runs](runs/README.rst): every run with its commit, beside the run and release records
- [Release sources](releases/README.rst), [sources record](runs/sources-1.3.rst), [release 2.0 sources record](runs/sources-2.0.rst), [speed grade study](runs/speed-grade-study.rst)
- [Specification](doc/specification.rst), [interface specification](doc/interface.rst), [integration notes](doc/integration.rst), [design review](doc/design_review.rst), [bus plan](doc/bus_plan.rst)
- [Top-level testbench](tests/bench/README.rst): bench runs, mesh latency, counter mutants, survivors
- Layout flow: [partitions](flow/README.rst), [top level](flow/top/README.rst), [spare stage](flow/spares/README.rst), [release 1.1 ECO](eco/README.rst), [release 1.3 sources](eco/revision/README.rst), [REVISION ECO](runs/revision-eco.rst)
