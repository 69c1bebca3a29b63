Register block crossings after release 2.0
==========================================

Release 2.0's register block (``ofec_regs_bus`` on hclk, ``ofec_regs_control`` on clk) had three faults in
its crossings. None of them shows in an RTL run of the locked testbench, which passed on release 2.0, and
the sign-off's crossing check judges structure only. They were mended in the RTL (commit 156ff21), checked
by a new testbench beside the locked one, and laid out in a new top (GT15) on release 2.0's partitions.

Faults and mends
----------------

===================================== ============================================= ============================================
fault                                 cause                                         mend
===================================== ============================================= ============================================
``hresetn`` alone, first sampled low  the held configuration was cleared while      cleared only while ``rst_n`` itself reads
2.05 to 3.25 hclk cycles after        ``!hresetn && !ready_sync``; ``ready_sync``   low on hclk, through a plain two-flop
``rst_n``'s release, cleared MODE     is the clk domain's configured flag through   synchronizer (``u_sync_released``). A bus
and BLOCK_ALIGN, and the encoder      two hclk flip-flops, so it is still low for   reset first sampled less than 2 hclk cycles
stopped                               about two hclk cycles after edge 3            after the release counts as an overlap
edge 3 after ``rst_n`` could load a   while the clk domain was unconfigured and     two copies and a select: a transfer writes
mix of an old and a new MODE (ENABLE  had not answered, the single sent copy        the selected copy while no request is up; a
1 with ALIGN 0 from a write of 0x3    followed the held values at every hclk edge   change during ``rst_n`` goes into the other
over 0x0)                             with the request up, and edge 3's time is     copy with a switch of ``select_q``, and the
                                      set by the release, not by the request        copy left behind is not written for two
                                                                                    hclk cycles; clk loads the copy that its
                                                                                    synchronized select points at
a counter could read a bitwise mix    ``rst_n`` cleared ``snapshot_q`` while the    ``snapshot_q`` is neither reset nor loaded
of its interval and 0                 hclk side could still copy it (``ack_sync``   while the clk domain is in reset
                                      stays up two hclk edges after ``ack_q``
                                      falls)
===================================== ============================================= ============================================

The second mend keeps what the locked testbench checks: a write that ends at least 3 hclk cycles before
``rst_n``'s release is the one taken at edge 3. Dropping the following altogether would have broken that
for writes made after the resend had started, which with a reset of 20 clk cycles is a window of about one
hclk cycle (``mode_writes`` sweeps writes through it). This was reasoned from the RTL and not run. With the guard, a change reaches the copy that edge 3
loads at most 2 hclk cycles and 3 clk cycles after its data phase.

Checks (run CX1)
----------------

``tests/crossing`` drives ``ofec_top`` at its ports in three sweeps and binds three timing rules into the
block: a copy that clk loads has been still for one clk period (rule a), the snapshot that hclk copies has
been still for one clk period (rule b), and a copy that a switch left is not written for four clk periods
(rule c). On release 2.0's register files (its copy of the sources) and on the mended ones:

===== ========================================================= =============================================
group release 2.0                                               mended
===== ========================================================= =============================================
1     46 of 228 cases fail: MODE reads 0 with the first low      pass: MODE kept from 2.05 hclk cycles on,
      sample 2.05 to 3.25 hclk cycles after the release          cleared up to 1.95, overlaps cleared
2     42 of 240 cases fail rule a: the copy changed 40 to 791    pass: 721 loads, closest change 1.672 ns
      ps before the load at edge 3                               before a load; 240 writes of a left copy, the
                                                                 closest 5.000 ns after its switch
3     71 of 968 cases fail rule b: ``snapshot`` cleared 30 to    pass: 1,788 copies, closest change 5.028 ns
      759 ps before the copy                                     before a copy
===== ========================================================= =============================================

Seven mutants of the mended statements are killed (``python3 tests/crossing/mutants.py``, 10 s). The one
without the ``switched_q`` guard passed rules a and b, since the synchronized select leaves the copy two clk
edges after the switch and the copy is rewritten 2.500 ns later, three clk periods and 1 ps. A select whose
synchronizer settles one edge late would load it while it changes, so rule c was added for it, and it
now fails there.

The locked testbench passes all 12 entries on the mended RTL in the project's simulator
(``eco/revision/bench.sh --simulator project``) and 10 in Verilator 5.046, where ``reset_clk`` and
``snapshots`` fail at the same cycles as on release 2.0 (the ``tool:`` rows). The model tests (81) pass
with REVISION 0x0000_0500.

Layout (GT15)
-------------

The change is in the top alone, so the partitions stay GP6 and GP7, and the top's flow ran unchanged from
synthesis on the mended RTL (GT15, about 5 minutes). Before it, the whole build of releases 1.0 to 2.0 on a
replaced machine (RB2, 12 minutes) gave GT14's, GP6's and GP7's databases byte for byte, and release 2.0's
top built from its new copy of the sources gave GT14 byte for byte again (RB3).

=============================================== ===================== =====================
figure                                          GT14 (release 2.0)    GT15
=============================================== ===================== =====================
registers in the top                            5,572                 5,581
global route overflow (tracks)                  25                    62
routed DRC                                      0                     0
hold buffers added by the ECO stage             3                     3
top alone, flow's report, setup (ps)            +2.1                  -2.1
top alone, sign-off, setup / hold (ps)          +10.6 / +3.2          +1.2 / +6.2 (GT15-a)
flat, setup / hold at FF (ps)                   +13.1 / +1.65         +1.95 / +6.2 (FT13)
flat, shift mode setup (ps)                     +214.8                +53.5 (FT13)
=============================================== ===================== =====================

The worst setup path moved onto a payload input, ``pay_data[993]`` to ``u_in_station.data_q[993]``, whose
input delay of 470 ps leaves the window that the speed grade study predicted. It carries three hold cells
(HB3, HB2 and a BUFx4, 208 ps at SS), and at the top alone its hold slack at FF is +39.4 ps, where the next
setup endpoints (``data_q[368]``, ``[441]``, ``[437]``, ``[925]``, +4.0 to +4.9 ps at the top alone) have
+38 to +41 ps. The route stage's hold repair pads the input station with a margin of its own for the
difference between the top alone and flat timing, and on these bits it left more hold delay than the
window needs. The flat report has them at +1.95 to +5.6 ps of setup, every payload bit's hold at FF at
+6.9 ps or more, and the worst flat hold at FF (+6.2 ps) on mesh links. The register block's hclk side
shares the west strip's fence with the input station, so its new registers moved that placement; no other
cause was looked for. No ECO was made for these margins, since every check passes.

The grade's ECO stage on the routed top (``flow/grade/shift_eco.tcl``) still runs in GT15's flow and again
adds 3 hold buffers on the scan inputs' paths, so no ECO script or patch became unneeded by the new layout. The shift-mode setup figure is now the crossing from
``snapshot_q[33]`` to ``copies[33]`` against its one-period bound (757 ps of 833 through 17 repeaters from
the corridor to the north end of the west strip), which holds in both modes.

Sign-off (S16 and FL14)
-----------------------

The three levels went through the whole sign-off command again at commit 826a9c2: the partitions because
their descriptions run the top-level testbench with the mended RTL and REVISION 0x0000_0500, the top on
GT15 (`excerpts <excerpts/signoff_crossings.txt>`__). Each says SIGNOFF OPEN on the ``tool:`` rows alone
(bench, coverage, mutants and gate-level runs, and at the top the levels check on the partitions' OPEN).

======== ============ =========== ========== ===================================================
level    run          setup (ps)  hold (ps)  other
======== ============ =========== ========== ===================================================
lane     S16-lane     +4.1        +8.4       24 passed; IR 0.20%; figures equal S9-lane's
gearbox  S16-gearbox  +29.3       +6.1       23 passed; IR 0.39%; figures equal S10-gearbox's
top      S16-top      +1.2        +6.2       25 passed; crossings 10 of 10; IR 2.499% at the
                                             northeast corner (S15-top: 2.38%); 32,766 cells
======== ============ =========== ========== ===================================================

The top's IR drop is 17.5 mV at ``_16222_`` (382.725, 119.07), among the output station's cells in the
die's northeast corner, against a limit of 17.5 mV (2.5%). It passes with no margin to speak of.

``make signoff-checks-2.0`` on these runs (FL14) passed every project check: flat timing with the same
summaries as FT13, the figures (17 of 17: insertion 541.7 ps, skew 75.3 ps, hold buffers at most 6.6%, SLVT
4.8%), scan on every chain (the top's hclk chain 158 flip-flops), the four-state reset on RTL and netlists,
the spare figures, the bus plan written from GT15, the bench latencies, the stand-in for the two bench
entries, the grade checks and mutants, and the crossing checks and mutants. ``make handoff-2.0`` wrote the
hand-off from GT15 (V13), whose partition files are V12's byte for byte.

CI8 ran ``.ci/run`` with an empty HOME on a fresh clone of 077514b and passed in 1,264 s, beside the layouts
and sign-off runs of MS4, so above the statement of work's aim of 20 minutes on a shared machine.

MS4 ran ``make signoff`` on a fresh clone of 077514b with an empty ``build`` folder in 141 minutes
(`excerpt <excerpts/make_signoff_crossings.txt>`__). It built every layout of releases 1.0 to 1.3 and the
grade's levels byte for byte as the working build (DEF, netlist and SPEF compared), its three sign-off runs
said SIGNOFF OPEN on the ``tool:`` rows alone with S16's figures (wall times of the RTL runs aside), every
project check passed with flat summaries equal to FL14's, and the summary says FAIL, since it asks every
configuration for SIGNOFF PASS.

Not run or not checked
----------------------

The three rules are timing rules on an RTL simulation. They do not model the synchronizers' metastability
beyond the one late edge that rule c allows, and the layout's delays are bounded only by the crossing
constraint. The 941 ps grade's constraints (``constraints/ofec_top.sdc``) constrain releases 1.0 to 1.3,
whose register blocks have the same three faults; their reasons were left as released, since they are
inlined into those releases' hand-off constraints.

No ``--release`` run was made on the changed design, since it is no release and the ``tool:`` rows would fail
it as they failed RL3 to RL5. The three sign-off runs were not repeated with other DRC window draws.
