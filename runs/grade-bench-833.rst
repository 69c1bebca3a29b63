Bench entries reset_clk and snapshots at 833 ps
===============================================

The entries ``reset_clk`` and ``snapshots`` of the grade's description fail at 833 ps on release 1.3's RTL
and on release 2.0's RTL (Release 2.0 RTL: the three path changes, Top-level testbench). Neither the
design nor the reference is at fault. Verilator 5.046 drops the bench's per-cycle step process
(``always @(negedge clk) cycle_step()``) at a falling edge of clk that falls in the same picosecond as the
resumption of another bench process which then waits for a rising edge of clk. The reference then skips
one cycle, and the next set it expects is reported missing or different. The design sees the same port
sequence as in any other cycle and behaves as the specification says.

Runs
----

Release 1.3's RTL was taken from commit 8714305 (``git archive 8714305 rtl``) and built with the bench
and the options of ``QUICK=1 tests/bench/run.sh``. Release 2.0's RTL is the branch's. Each run is the
entry's own plusargs with only ``+period_ns`` changed, and both RTLs give the same message in the same
cycle:

========== =============================================== ====================================================
period     reset_clk (seed 6, hclk phase 1.61 ns)          snapshots (seed 12, hclk phase 1.19 ns)
========== =============================================== ====================================================
0.941 ns   pass                                            pass
0.900 ns   pass                                            FAIL in cycle 4,925: set 144 row 0 expected
                                                           ``702a6e8a...`` seen ``8ae2ee8a...``
0.850 ns   pass                                            pass
0.833 ns   FAIL in cycle 521: set 117 missing in cycle 520 FAIL in cycle 4,281: set 79 missing in cycle 4,280
========== =============================================== ====================================================

``QUICK=1 tests/bench/run.sh --design designs/ofec_top_1200.json reset_clk snapshots`` on the branch gives
the same two failures.

The design
----------

A module bound into ``ofec_tb`` from a file under ``build/`` printed the crossing's registers at every edge
of both clocks. At the second ``rst_n`` of ``reset_clk`` (asserted in cycle 374, raised in cycle 390) the
design does what the interface specification gives (Resets, ``rst_n`` alone):

=========== ====================================================================================
cycle       observed
=========== ====================================================================================
390         ``rst_n`` rises, ``request_sync`` is already 1 (the hclk side resent the held values)
392         ``released_n`` is 1 (after edge 1)
393         ``top_rst_q``, ``gearbox_rst_q`` are 1 (after edge 2), the forced beat is on the ports
394         ``valid_q``, ``enable_q``, ``relock_q`` = 0 loaded at edge 3, ``cfg_enable`` is 1, the beat
            of cycle 393 is in the input station and is accepted at the end of the cycle
            (``stat_accept`` is 1 in cycle 395)
477         the snapshot's ``take``, inside the bench's window of cycles 467 to 480
=========== ====================================================================================

The reference agrees: its candidate has ``release_cycle`` 394 and one candidate throughout. From cycle 394
to the failure every set leaves the design in the cycle the reference gives, and at cycle 520 the design
emits its set as in every other cycle.

The bench
---------

A copy of the bench under ``build/`` with prints added (the locked files were not changed) shows that the
step ran for cycle 519 at 432.327 ns and next for cycle 521 at 433.993 ns. The waveform (``--trace``,
top level of ``ofec_tb``) has clk falling at 433.160 ns with no step, so ``pay_valid`` was not driven
for cycle 520 and the reference never stepped that cycle. A second ``always @(negedge clk)`` counter
added to the copy missed the same edge.

At 433.160 ns the bus task (``ahb_seq``) resumes from its ``#0.3`` after the hclk edge at 432.860 ns,
completes the last read of ``check_counters`` and returns to the test loop, which calls ``wait_cycles``,
that is ``@(posedge clk)``. Before suspending there, the code that Verilator generates (a ``__VbeforeTrig``
function) copies clk into the previous-value variable that the active region also uses to detect ``negedge
clk``. The clock process had already set clk to 0 in that time slot, so the active region sees no change
and no process waiting on the falling edge runs. By the language every ``always @(negedge clk)`` runs on
every falling edge, so this is a fault of the simulator. The design uses rising edges and the clock gate
latch only, and is not affected.

The coincidence follows from the clocks. Falling edges of clk are at multiples of the period, and the
bus task resumes at the hclk phase + 1.25 ns + 0.3 ns + 2.5 ns times an integer, all on the 1 ps grid.

========== ============================================= ================================================
period     bus task against falling clk edges            result
========== ============================================= ================================================
0.833 ns   833 and 2,500 ps are coprime, so once every    reset_clk at 833 x 520 = 3,160 + 2,500 x 172 ps,
           2,500 cycles for any phase                     snapshots at 833 x 4,280 = 2,740 + 2,500 x 1,425 ps
0.850 ns   gcd 50 ps, never for offsets 3,160 and 2,740   both pass
0.900 ns   gcd 100 ps, never                              snapshots: ``clk_reset`` asserts ``rst_n`` 0.45 ns
                                                          after a rising edge (step d = 7 around the
                                                          release), which is the high time at 0.900 ns,
                                                          so the step of cycle 4,924 was missed
0.941 ns   coprime, once every 2,500 cycles               the entries' own phases and seeds happen not to
                                                          meet a task that then waits for clk
========== ============================================= ================================================

A 40-line module reproduces it without the design: a clock as the bench makes it, an hclk, a process
that does ``@(posedge hclk); #0.3; @(posedge clk);`` in a loop, and an ``always @(negedge clk)`` that
checks the cycle count.

::

    period 0.833 phase 1.610: 12001 negedge steps, 12006 cycles, 5 missed   (cycles 520 + 2,500 k)
    period 0.900 phase 1.610: 11112 negedge steps, 11112 cycles, 0 missed
    period 0.941 phase 1.610: 10624 negedge steps, 10628 cycles, 4 missed   (cycles 1,260 + 2,500 k)

Without the wait on clk, or with the process waiting on hclk only, no edge was missed.

Check of the cause
------------------

A second copy of the bench under ``build/`` drives the step from a clock variable of its own, made by a
second process with the same waveform, on which no task waits. Only that line was changed. On release
1.3's RTL:

============================================= ============= ================
run                                           locked bench  step on its own
                                                            clock
============================================= ============= ================
reset_clk, 0.833 ns                           FAIL          pass
snapshots, 0.833 ns                           FAIL          pass
snapshots, 0.900 ns                           FAIL          pass
reset_clk, 0.850, 0.900 and 0.941 ns          pass          pass
snapshots, 0.850 and 0.941 ns                 pass          pass
the other 10 entries, 0.833 ns                pass          pass
reset_clk, 0.941 ns, hclk phase 1.086 ns      FAIL          pass
reset_clk, 0.941 ns, hclk phase 1.732 ns      FAIL          pass
============================================= ============= ================

At a coincidence the step and the resumed task also run in the same time slot in an order that the
language leaves open. The check exercises the order that Verilator chose and no other.

Release 1.3 at 941 ps
---------------------

Release 1.3's description can hit the same fault. ``reset_clk`` at 0.941 ns with seed 6 was run at every
hclk phase from 0 to 2.499 ns in 1 ps steps (2,500 runs, on the bench copy with prints). Two fail, at 1.086
ns (cycle 397, set 187 row 0 differs) and 1.732 ns (cycle 403, set 186 row 0 differs), each one cycle after
a missed step, and both fail the locked bench in the same way on release 1.3's and release 2.0's RTL. The
150 runs of ``reset_clk`` at 50 phases (0 to 2.45 ns in 0.05 ns steps) and seeds 6, 1 and 2, and
``snapshots`` at 9 phases with seed 12, missed no step at 0.941 ns. The same 150 runs at 0.833 ns missed
one step, in the run with seed 1 and phase 2.00 ns (cycle 1,850).

Tried again (B833-2)
--------------------

Run B833-2 repeated the bench on release 2.0's lane configuration with sign-off command 1.6d and the same
Verilator 5.046 (``signoff run signoff/ofec_lane_1200.toml --only bench``, commit 26318dc): 13 of 15
entries pass, and ``reset_clk`` and ``snapshots`` fail as before, at clk cycles 521 and 4,281 (set 117
missing in cycle 520, set 79 missing in cycle 4,280). The ``tool:`` rows stay.

Tried again (B833-3)
--------------------

Run B833-3 repeated the same command with sign-off command 1.6d and Verilator 5.046 at commit 507a6ab, on
2026-12-25 (182 s): 13 of 15 entries pass, and ``reset_clk`` and ``snapshots`` fail at clk cycles 521 and
4,281 with the same messages as in B833 and B833-2. The ``tool:`` rows stay.

Tried again (B833-4)
--------------------

Run B833-4 repeated the bench alone (``--only bench``) with sign-off command 1.6d and Verilator 5.046 at
commit 64a15b7 on a replaced machine, on 2026-12-25: ``reset_clk`` and ``snapshots`` fail at clk cycles
521 and 4,281 with the same messages, and the command says SIGNOFF PARTIAL with bench open on the
``tool:`` rows. The rows stay.

Tried again (B833-5)
--------------------

Run B833-5 repeated the bench alone (``--only bench``) with sign-off command 1.6d and Verilator 5.046 at
commit 72692f9, on 2026-12-26 (303 s): 13 of 15 entries pass, and ``reset_clk`` and ``snapshots`` fail at
clk cycles 521 and 4,281 with the same messages, SIGNOFF PARTIAL with bench open on the ``tool:`` rows.
The rows stay.

Verdict and open items
----------------------

The design behaves as specified in these runs, and the reference's assumptions hold (release cycle,
configuration windows, snapshot windows). The failures come from the simulator. The bench is locked, so the
two entries stay as misses of the grade's description. A change of ``+period_ns`` or ``+hclk_phase_ns`` in
the description would only move the coincidences, since at 833 ps there is one every 2,500 cycles for any
phase. The step process needs a clock of its own (as in the check above) or a Verilator release without the
fault, and the 40-line module under ``build/`` can go with a report to the simulator's maintainers.

Not run or not checked
----------------------

No other simulator was run, because sign-off uses Verilator, and no other Verilator release was tried. The
probes, the bench copies and the reproduction are under ``build/`` and are not committed. Release 2.0's
RTL was rerun with the locked bench but not probed. The builds were the ``QUICK=1`` ones. Only
``reset_clk`` and ``snapshots`` were swept at 0.941 ns, and only as listed above. The previous-value
variable is shared by every trigger on a signal, so a task that starts to wait for a falling edge of hclk
or clk in the time slot of a rising edge could drop an edge that the design uses. No such case was seen,
but none was looked for.
