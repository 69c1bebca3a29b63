Design review
=============

The plan was reviewed before design work against the requirements, by working concrete cases through it.
A second review later added cases R2-1 to R2-3, and a third, of the bit-level interleave that fixed R2-1,
added R3-1 to R3-4. The plan of release 1.2's spare cells was read against the sign-off command's
notes, the floorplan and the project's checks, which added SP-1 to SP-5, and the plan of release 1.3's
REVISION register by a metal-only change was read against the same notes, the specification's section
Spare cells, the spare stage and the project's checks, which added RV-1 to RV-5. The plan to make release
1.3's sources the project's sources, to build the earlier releases from reverse patches and to time the
released layouts at faster clocks was read against the sign-off command's notes, the make targets, the
source patches, the design descriptions, the testbench and the flat timing script, which added SM-1 to
SM-5. The plan of release 2.0, the 1.2 GHz grade on new base layers in the same die and pins, was read against
the statement of work, the speed grade study, the grade's limits, the locked testbench, the release sources'
make targets and the project's figures scripts, which added RG-1 to RG-4. Each row gives the failing case, its severity, the fix now
in the specification or the reason for none, and the test or run that covers it. A row whose test or run
has not been made yet says so.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - id
     - severity
     - failing case
     - fix or reason for none
     - test or run
   * - DR-1
     - serious
     - ``rst_n`` mid-traffic holds adv low, so registers behind the adv clock gates get no edge; the
       read pointer keeps a stale value and every later row is wrong (X in a four-state run).
     - Set counter and pointers use enables, not clock gates. The history clock gates also open during
       reset. Start-up zeroing is applied to each piece at the parity inputs.
     - bench runs ``reset_clk`` and ``enable``; gate-level runs from random and all-ones starts; the
       four-state reset check (``tests/reset_x``), which passes on the RTL and the netlists.
   * - DR-2
     - minor
     - A stall between an SRAM read and its capture needs the read data held, which neither the kit's
       model nor its Liberty promises.
     - The read port reads on every cycle, and its address is the pointer's value after each edge, so a
       stall re-reads the same word. The project's own SRAM model has the Liberty pin names.
     - bench run ``stalls`` (a stall at each position of the history loop).
   * - DR-3
     - serious
     - ``hresetn`` released and a write on the first hclk edge after it: a release synchronizer would
       keep the slave in reset and lose the write.
     - ``hresetn`` has no release synchronizer and is timed as a synchronous input on hclk. The first
       admitted beat after ``rst_n`` is specified (the cycle that ends with edge 3).
     - bench runs ``reset_hclk`` (write in the first hclk cycle, read back) and ``reset_clk`` (beat in the
       first admitted cycle and one cycle earlier).
   * - DR-4
     - serious
     - After two MODE writes a toggle handshake is back at its reset phase, so ``rst_n`` alone leaves the
       encoder off while MODE reads enabled.
     - A four-phase handshake with held data. The hclk side resends whenever the clk domain reports
       itself unconfigured, a level that no reset pulse can hide. MODE and BLOCK_ALIGN read back only
       once the clk domain uses them.
     - bench run ``mode_writes`` (each reset alone after one, two and three writes) and ``reset_clk`` with
       the reset in each phase of a transfer.
   * - DR-5
     - serious
     - With ROWS_PER_LANE = 1 and widths simply halved, each bank fills 32 of 64 bits and rows move
       between lanes, so the code and interleave change.
     - A set keeps eight rows and takes two cycles; masked half-word writes and 32-bit mesh halves.
     - The RTL elaborates at 1; the bench at 1 (own script) gives the rows of the reference at 2.
   * - DR-6
     - serious
     - At exactly 111 beats in 128 cycles the gearbox queue never drains, so latency depends on the idle
       pattern; a payload station made the bound 13 at phase 7, and a start-up window lost a set.
     - One admitted input pattern (evenly spread, any start phase). A four-beat queue that always takes a
       beat while 2,784 bits or fewer remain. No payload station, so the bound is 12. Throughput is
       measured over whole windows after start-up.
     - model tests over start phases; bench run ``workload`` (phases including 7) printing the worst
       latency and throughput; bench run ``bursts``.
   * - DR-7
     - serious
     - Skew budgeted at 100 ps before derates with no line for the top's registers; a gearbox flop
       against a lane 3 flop adds about 50 ps of OCV, and gated branches landed 84 ps off free ones.
     - One shared spine to mid-die, then a balanced tree with the gated branches balanced; nominal
       budgets of 10, 40, 10 and 15 ps, about 95 ps with derates.
     - The project's flat clock report after the tree (``signoff/figures``).
   * - DR-8
     - serious
     - A 24 um corridor gave about 590 usable tracks for 540 mesh wires once via stacks and derating
       were counted.
     - Corridor of 32 um with its straps and tie-downs kept out of the mesh band.
     - Global route of the top with its congestion map and no overflow (run records in ``runs/``).
   * - DR-9
     - serious
     - With 2.0% of drop for the top and one source point a bump, the top's drop reaches 2.2 to 2.6%.
     - 2.5% for the top and 0.5% for each partition; each bump is a set of source points; M8 joins the
       M5 straps at most 10 um apart over the SRAM band; SRAMs at 3 mW.
     - The power and ir checks of sign-off at every level.
   * - DR-10
     - serious
     - A 48 x 86 um gearbox cannot hold its buffer and registers at 50% or its 1,026 beat pins on one edge.
     - The gearbox takes full partition height; the register block moves to the north end of the west
       strip; the outline is derived from the first synthesis.
     - The first synthesis's cell and flip-flop counts with the derived outline; the floorplan check.
   * - DR-11
     - minor
     - The bus peak is 1,026 wires between lane 3 and the east strip, and the plain channels that hold
       repeaters had no supply.
     - Peak restated; the top's rails and straps run into every plain channel.
     - Global route of the top; the grid check of sign-off.
   * - R2-1
     - serious
     - The interleave map works on 32-bit column groups, so the 32 bits of one row's column group lie in
       the same two codewords. Three channel errors in such a group defeat both codewords (t = 2), and
       no iteration recovers them.
     - Fixed. The map works on bits: each bank word is cut into sixteen 4-bit pieces, link k to j carries
       pieces (q, j) of all four banks, and the destination delays piece q by q more sets, so the 16
       delays of a source lane are distinct and two codewords share at most one bit. Banks, addresses,
       the 8-cycle loop and the mesh are unchanged; each lane gains 384 delay registers.
     - Model test ``test_codewords_share_at_most_one_bit``, which fails on the column-group map; the
       bench's code checks against the model's sets.
   * - R2-2
     - serious
     - Port delays had no stated clock reference. Counted from the ``clk`` pin, rows would have to leave
       before the output registers' late clock edge and inputs would need 0.5 ns of hold delay; counted
       from the leaf clock, the integrator was not told.
     - The reference is the mean clock arrival at the port registers, at every corner, as the timing
       sign-off applies it. The integration notes give the insertion delay that the framer's and mapper's
       clocks must match.
     - The sign-off port budget and clock checks at the top; the integration notes' table of insertion
       delays.
   * - R2-3
     - serious
     - After ``hresetn`` alone the held configuration had its reset value while the clk domain kept
       encoding, so a later ``rst_n`` alone resent the reset value and stopped the encoder.
     - ``hresetn`` alone keeps the held configuration, which equals what the clk domain uses; it is
       cleared only when the clk domain is unconfigured as well. Overlapping resets clear both.
     - bench runs ``reset_hclk``, ``reset_both`` and ``mode_writes``, and ``reset_clk`` for a write made
       during ``rst_n``, which found that the clk domain took the copy sent before the write.
   * - R3-1
     - serious
     - The statement of work asks for the code's fixed interleave map, and the specification defines a map
       of its own. Whether a standard open-FEC decoder expects row 0 of set 100, bit 0, as O[0] of row 0
       of set 108 cannot be checked from the project's documents.
     - Open. The published map is not available to the project, so the specification defines the map and
       states that conformance to the published one is not checked. The README and the interface
       specification say the same.
     - None: no test can check conformance without the published map.
   * - R3-2
     - minor
     - After a restart, sets of the old run are still written at their old indices while the banks read
       for the new count. With the last old set 892 and new set 0 three edges later, lane 0 writes address
       124 of bank 0 and reads address (4 - 8) mod 128 = 124 in the same cycle.
     - The specification states the exception: such a read is always for a source set below 0, whose bits
       are zeroed, and the write port is independent of the read port, so the write lands.
     - Bench runs with restarts (relock and enable cycles) against the model's sets.
   * - R3-3
     - minor
     - The read-to-write distance D - 7 to D - 4 holds at ROWS_PER_LANE = 2 only. At 1 lane 0 writes half 0
       of set 200 while reading address 67 (set 195), a distance of D - 3.
     - The specification gives D - 4 to D - 2 at ROWS_PER_LANE = 1. Addresses still never meet within a
       run.
     - The ROWS_PER_LANE = 1 bench run against the model.
   * - R3-4
     - minor
     - The top's link ranges were written for 64-bit links, so at ROWS_PER_LANE = 1 they ran past bit 127
       and the landing position in ``hist_in`` was not stated.
     - Links are 32R bits, from ``hist_out[32Rj+32R-1:32Rj]`` to ``hist_in[32Rk+32R-1:32Rk]``, with the
       same bit order at both ends.
     - The ROWS_PER_LANE = 1 bench run against the model.
   * - SP-1
     - serious
     - Spare flip-flops left off the chains make the scan check fail at every level, which fails when the
       chained flops differ from all flops, and break full scan as the specification states it.
     - Spare flip-flops are the one stated exception to full scan (specification, Scan and Spare cells).
       The scan check takes the stage's list of spare flip-flops as the only flops allowed off the chains,
       an empty list for releases 1.0 and 1.1.
     - The scan check of release 1.2 passes at every level with 20, 56 and 74 listed spares
       (``make scan-check-spares``). It fails on the lane with an empty list and with one spare left off
       the list, and its unit tests (``tests/scan/test_scan_spares.py``) fail on an unlisted unchained flop.
   * - SP-2
     - serious
     - Adding spare figures with their limits to the shared figures script makes the figure runs of
       releases 1.0 and 1.1 find no spares and fail.
     - The spare figures are a script and make target of their own (``signoff/spares/spares.py``,
       ``make spare-figures``), run on release 1.2 only. The 17 figures stay as they are.
     - ``make spare-figures`` passes at every level of release 1.2. The script fails on the released lane,
       which holds no spares, and its unit tests (``tests/spares/test_spares.py``) see it fail on a missing
       cell, a far register, a spare in a keep-out and unreadable input.
   * - SP-3
     - serious
     - ``cells_added`` counts tie cells as well as spares, so a goal at the spare count fails, and with no
       ``cells_resized`` goal and no netlist keep a resized start cell would pass.
     - ``cells_added`` at spares plus ties (170, 476 and 629), ``cells_removed``, ``cells_moved`` and
       ``cells_resized`` at 0, ``nets_rerouted`` at most one a group, and ``netlist`` and ``logic`` kept
       with the spares and ties excepted. A high tie with an open output was not counted as added, so it
       drives a net of its own.
     - The whole sign-off runs of the three release 1.2 configurations (record Spare cells).
   * - SP-4
     - serious
     - In a lane, a register at the foot of a 10 um bank channel stands about 33 um from the rows above
       the 33.6 um banks, so a 25 um reach needs a group inside each channel, where sites and tracks are
       scarce.
     - The free sites, flip-flop places and M2 and M3 tracks were counted by region before the stage
       (``flow/spares/room.py``). Each bank channel holds two groups. The count did not at first include
       flip-flop places, and the top's west strip below 110 um, where only two spare flip-flops fit, has a
       stated reach of 55 um.
     - The spare figures' reach by region at each level (``make spare-figures``).
   * - SP-5
     - serious
     - The sign-off's DRC checks a sample of 10 um windows (at the top 102 of 507), so most groups and
       their tie wiring would go unchecked.
     - Further draws of the same check until every window that holds a group is covered, counted from the
       draws' window clips (``flow/spares/drc_windows.py``). Any group left unchecked is listed.
     - The DRC draws in the run record Spare cells of release 1.2: every draw passed, and 10 of 10, 25 of
       28 and 34 of 37 groups lie in checked tiles; the six left reach into edge and station band
       tiles that no draw chose, listed there.
   * - RV-1
     - serious
     - The spare stage routes every net that is not held, whole, on the chosen layers. In release 1.3 the
       touched nets already exist (the hclk leaf with 14 pins, the ``hrdata`` drive nets, the chain
       link), so each would lose its released wiring, the kept layers would fail in ``frozen``, and every
       sink of the leaf would get new wire.
     - Touched nets keep their released shapes. Only the pieces that a cut frees are deleted, and only the
       new branches are routed, from a pin that the released wiring reaches, and spliced in
       (``flow/revision/wires.py``, specification, Use of the spares in release 1.3). The changed layers
       are the union of every added and removed shape, the cut tie wiring and the new vias' M1 pads
       included.
     - The release 1.3 top's whole sign-off run, ``frozen`` with its kept layers passing, and the top's
       hclk arrival before and after (run record of the REVISION ECO).
   * - RV-2
     - serious
     - ``nets_rerouted`` counts new nets (release 1.2's 37 were all new tie nets), but a count of the
       existing nets alone would miss the new ones (gate outputs, the flop's ``QN`` to the next ``SI``,
       the new halves of split nets) and break a goal committed before the first try.
     - The goal counts every net whose wiring is created or changed: 17 new and 25 released nets, with
       room for the hold cell's net (at most 43).
     - The goals of the release 1.3 top's whole sign-off run.
   * - RV-3
     - serious
     - The spare figures find spares and complete groups by instance name, and a used spare keeps its
       name, so every group would still read complete and the new register would be left out of the
       reach.
     - The spare figures take the list of used spares, count their groups incomplete, measure the used
       flip-flop's reach as a register's, and fail on a spare wired off its low net that is not listed.
     - ``make spare-figures-1.3`` on release 1.3; the unit tests (``tests/spares/test_spares.py``), and the
       script on release 1.3's top with the register left off the list, which fails.
   * - RV-4
     - serious
     - The DRC coverage count boxes only the spare groups and their tie wiring, so windows that hold the
       change's new wires on other nets and layers would be counted as covered or not at all.
     - The count takes the boxes of every added and removed shape and every used spare on all layers
       (``flow/spares/drc_windows.py --boxes``), and further draws run until they cover them; a window
       that no draw reaches is listed with that reason.
     - ``make revision-drc-coverage`` and the DRC draws in the run record of the REVISION ECO; the unit
       tests (``tests/spares/test_drc_windows.py``) see it fail on an unchecked window.
   * - RV-5
     - serious
     - A resynthesized netlist shares no gate or net names with the scan-stitched, clock-treed and
       repaired top, so its difference is thousands of cells, and copying cones as release 1.1 did would
       rebuild the ``hrdata`` multiplexers with new cells and break the zero-cell goals.
     - The patch is written at gate level on the released nets (``flow/revision/plan.toml``): the decode
       from the buffered bus nets, the spare flip-flop with a hold multiplexer, and one OR into each of the
       ``hrdata`` bits 0, 8 and 9.
     - ``equiv`` against the resynthesized patched RTL and ``rtl`` against the patched RTL in the release
       1.3 top's whole sign-off run, and the revision run of the top-level testbench on the final netlist
       (``gatesim``).
   * - SM-1
     - serious
     - Release 1.0's copy, the base of every later layout, is made by reverse-patching whatever ``rtl/``
       holds, and the reverse patches touch only the register block. A pipelining edit to
       ``ofec_lane.sv`` would pass into the copy and re-synthesize every released level, while ``patch``
       takes offsets and fuzz silently.
     - A committed SHA-256 manifest of each release's source tree (1.0, 1.1, 1.3), checked when a copy is
       made and by every sign-off target before any run (``releases/``). Patches are applied with no fuzz,
       and a hunk that needs an offset fails. A change to ``rtl/`` first adds its reverse patch to release
       1.3 and a copy that release 1.3's configurations read.
     - Run MF1, the check failing on a changed file; ``make signoff`` and ``make signoff-1.0`` to
       ``-1.2`` on a fresh clone (runs S8, S8-1.0 to S8-1.2) with layouts byte for byte S7's.
   * - SM-2
     - serious
     - A REVISION constant in ``ofec_pkg.sv`` changes a file that the lane and gearbox read. Their release
       1.2 runs also serve release 1.3, so one of the two releases' top ``levels`` check fails, and every
       later REVISION change would re-synthesize the partitions.
     - REVISION is a localparam of ``ofec_regs_bus.sv``, a file of the top alone, and the partitions'
       files must be equal in all three manifests (``make release-check``).
     - ``make signoff`` and ``make signoff-1.2`` on a fresh clone, ``levels`` passing in both (runs S8 and
       S8-1.2). Release 1.2's top reads release 1.1's copy, whose paths the partitions' runs do not read,
       so its ``levels`` check compares no file there, and the manifest check stands in for it.
   * - SM-3
     - serious
     - The bench holds a payload bound of 12 cycles and requires every mesh link to be exactly 3 cycles,
       tighter than the specification's 13 and at most 3, so a faster grade that uses the 13th cycle
       would fail in bench, gatesim and mutants with a bench that cannot be changed.
     - The bench checks each measured latency against the design's stated figure, a plusarg of each run
       entry, and against the specification's bound (Release figures, top-level testbench).
     - The workload run of release 1.3 with its stated figures in runs S8 and CI; run PA2, without the
       plusargs, which fails.
   * - SM-4
     - serious
     - The functional constraints tie three maximum delays (on ``rst_n`` and on both crossings between
       ``clk`` and ``hclk``) to 941 ps, and the flat timing script always reads the release's constraint
       file, so a study at 833 ps would leave those bounds a period behind and show no failure there.
     - The study has its own constraint files for each period with the clock, every period-tied bound and
       the partitions' budgets, and the flat timing script takes the constraint file as an argument. The
       release targets are unchanged.
     - The study's runs SG2 (889 ps) and SG3 (833 ps) beside SG1 (941 ps) from the same scripts.
   * - SM-5
     - serious
     - A bench define reaches only the sign-off's runs. The project's own runners (the top-level bench
       script in CI, the REVISION bench and mutant scripts in ``make signoff``, the simulator target) pass
       only files and plusargs, so they either fail to compile or test a default that the bench then
       carries.
     - The value is a plusarg in each run entry, with no default in the bench, and every runner takes its
       runs from the design description.
     - CI and ``make signoff`` with the release 1.3 run entries (runs CI2 and S8); run PA1, with a wrong
       REVISION value, which fails.
   * - RG-1
     - serious
     - The study's payload station between the gearbox and the lanes makes the payload latency 13 cycles. The
       locked testbench models the payload path cycle for cycle (a set reaches the row port exactly 7 cycles
       after its gearbox model emits it), so every run with traffic fails on its first set and the bench
       goals are never measured.
     - Release 2.0 keeps every cycle of release 1.3 at its ports (payload 12 cycles, each mesh link 3). The
       station is left out, and the gearbox-to-lane crossing is closed by buffering for distance, the grade's
       budgets and the gearbox's output clock arrival. The run entries state 12.
     - The locked testbench's twelve entries on release 2.0's RTL and netlists with
       ``+payload_latency=12`` (run record Release 2.0 RTL; whole sign-off runs of the grade).
   * - RG-2
     - serious
     - The reverse-patch copies cover only ``rtl``, ``tb``, ``model`` and ``tests``, while every release's
       layouts are built from the same constraint files, flow scripts, floorplan targets and bus plan. The
       grade's budgets, buffering and repeaters would change release 1.3's rebuild and the bus plan checks of
       releases 1.1 and 1.2, and release 1.1's copy, made from the project's sources, fails once ``rtl/``
       holds release 2.0.
     - The grade's constraints, flow settings, floorplan inputs, budgets and bus plan are files of its own; a
       shared script changes only with release 1.0's values as its defaults; the copies chain 2.0 to 1.3 to
       1.1 to 1.0, every earlier configuration reads its copy, and a 2.0 manifest is written at release.
     - ``release-check`` in CI; the netlists of releases 1.0 to 1.3 synthesized from the copies equal the
       reference build (run record Release 2.0 sources); ``make signoff-1.0`` to ``make signoff-1.3`` on a
       fresh clone, byte for byte S8, not yet run.
   * - RG-3
     - serious
     - The statement of work aims CI at 20 minutes; CI took 58 minutes after the sources move (run CI2), and
       the plan allowed 90 while adding mutants of the new logic and early checks on three more
       configurations.
     - CI runs release 2.0 alone: its lock, design, bench, coverage and mutants, the grade checks and their
       mutants, ``--early`` on its three configurations, its lane through placement with the equivalence
       proof and the floorplan check. The earlier releases enter CI only through ``release-check``, and their
       function checks move to ``make signoff-1.x``.
     - The CI time on a fresh clone, in the run table.
   * - RG-4
     - serious
     - The study's useful skew delays row station quarter 0's clock by up to 100 ps. The output registers
       fed from quarter 0 then see their launch about 105 ps later, so that pair alone exceeds the 100 ps
       skew limit, quarter 0's insertion nears 595 ps, and shift-mode hold at FF on chains into quarter 0 is
       cut.
     - Useful skew only if placed timing still needs it, bounded so that every pair that it touches stays
       within 100 ps and every insertion within 595 ps as the project's figures measure them, with hold at FF
       timed in both modes on the chains into quarter 0.
     - The grade's layouts carry no useful skew; the flat timing's skew and insertion figures and shift-mode
       hold at FF on release 2.0.
