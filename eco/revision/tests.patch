diff -ru a/tests/bench/README.rst b/tests/bench/README.rst
--- a/tests/bench/README.rst
+++ b/tests/bench/README.rst
@@ -51,6 +51,7 @@
                 back-to-back transfers, transfers that must not be taken
 model_case      ``tests/cases/sustained_p7``, compared with both the rows file and the reference
 snapshots       release 1.1 only, see Release 1.1 counters
+revision        release 1.3 only, after ``registers`` in the same run, see Release 1.3 revision
 =============== ================================================================================
 
 Every transfer is limited to 10 wait states, ``hresp`` must stay OKAY, and ``hreadyout`` must be 1
@@ -219,6 +220,102 @@
 never holds at all ones and wraps instead. It is the row of ``full`` at 0 for one counter, which no port
 sequence reaches, and the unit bench shows it (counter 3 reads 0x00 where 0xFF is due, at width 8).
 
+Release 1.3 revision
+--------------------
+
+Release 1.3 adds REVISION at 0x020, a read-only register that reads 0x0000_0301 (Registers and Revision,
+interface specification). The bench for this release is the release 1.1 bench with the release 1.3 bench
+patch applied, which ``make revision-sources`` writes to ``build/revision/src/tb`` next to the patched RTL.
+In it the registers test reads 0x020 as REVISION, 0x02C takes its place among the unmapped addresses, and
+the test ``revision`` is added. A run may name several tests, separated by commas, which then follow one
+another after one power-up with the seed and hclk phase of the first. The sign-off takes at most twelve
+runs and release 1.1 has twelve, so ``designs/ofec_top_revision.json`` runs ``+test=registers,revision``
+in place of ``+test=registers``. Every other run of the release 1.1 bench is kept and passes on the
+patched RTL.
+
+Throughout the ``revision`` test, ``hrdata`` must be 0 in every cycle that is not the data phase of a
+read that the block has taken, which the bench follows from ``hsel``, ``htrans``, ``hwrite``, ``hready``
+and ``hresetn`` alone. Every transfer to REVISION, to an unlisted address, to STATUS and to a counter must
+end without a wait state, and every read of REVISION must return 0x0000_0301.
+
+====================== ====================================================================================
+step                   content
+====================== ====================================================================================
+configured             a REVISION read between every two transfers of a sequence that reads and writes
+                       MODE, BLOCK_ALIGN, STATUS, SNAPSHOT, the four counters and the nine unlisted
+                       addresses one ``haddr[11:2]`` bit from 0x020 (0x024, 0x028, 0x030, 0x060, 0x0A0,
+                       0x120, 0x220, 0x420, 0x820), which must read 0. MODE and BLOCK_ALIGN must read
+                       what was written, and the snapshot's copies are checked as in release 1.1
+MODE transfer          REVISION read right after a MODE write, with STATUS showing BUSY behind it, then
+                       held in its address phase while a second MODE write waits and while a MODE read
+                       waits, and read after each. The same around BLOCK_ALIGN writes. At least one
+                       transfer must have waited
+writes                 all ones and zeros written to REVISION and read back, with STATUS showing no
+                       transfer started and MODE and BLOCK_ALIGN unchanged
+not taken              a REVISION read with ``hsel`` at 0, with ``htrans`` IDLE and BUSY, and with
+                       ``hready`` held low, after each of which ``hrdata`` must be 0
+during ``rst_n``       ``rst_n`` for 400 cycles and, once STATUS shows READY at 0, the configured step
+                       again, which must end before the release
+after ``rst_n``        the configured step again
+cut by ``hresetn``     a REVISION read in every address phase while ``hresetn`` is asserted for 4, 5 and
+                       6 cycles in turn. The read taken before the assertion returns 0x0000_0301,
+                       ``hrdata`` is 0 with ``hreadyout`` at 1 after every edge with ``hresetn`` low, and
+                       the read whose address phase is the first cycle after release returns the value
+after ``hresetn``      ``hresetn`` for 4 cycles, REVISION in the next transfers, then the configured step
+====================== ====================================================================================
+
+The ``revision`` test alone takes 1,821 clk cycles with the power-up, about 1.7 us, and the run
+``registers,revision`` 2,799.
+
+REVISION mutants
+~~~~~~~~~~~~~~~~
+
+``make revision-mutants`` writes every mutant of the two statements that release 1.3 adds to
+``ofec_regs_bus`` into one copy of the module, each behind its own value of a plusarg, and runs each with
+the run that holds the ``revision`` test in the simulator. ``eco/revision/mutants.py --simulator verilator``
+runs them in Verilator from one build. A mutant must make the run fail, and the one listed as equivalent
+must leave it passing. The copy's mutants are those below, 140 in all, and both simulators give the same
+verdicts. Every one but the equivalent one fails the ``revision`` test on its own as well, without
+``registers`` ahead of it (``--run revision``).
+
+=============================================================== ===== ========================================
+mutant                                                          count first check that fails, ``revision``
+                                                                      alone
+=============================================================== ===== ========================================
+reset value 1, reset lost, reset condition stuck at 0           3     ``hrdata`` during ``hresetn``
+reset condition stuck at 1 or inverted                          2     REVISION reads 0
+``hready`` enable stuck at 1 or inverted                        2     ``hrdata`` outside a read's data phase
+``hready`` enable stuck at 0                                    1     REVISION reads 0
+``hsel``, ``htrans[1]`` or ``~hwrite`` stuck at 0 or inverted,  12    REVISION reads 0
+the address compare or an AND stuck at 0, the first two ANDs
+inverted
+``hsel``, ``htrans[1]`` or ``~hwrite`` stuck at 1, the first    7     ``hrdata`` after a transfer that is not
+two ANDs stuck at 1 or as OR                                          taken, or outside a read's data phase
+address compare stuck at 1, inverted or as ``!=``, the last     6     MODE or BLOCK_ALIGN reads 0x301 too
+AND inverted, stuck at 1 or as OR
+a bit of the address constant 0x008 inverted                    10    REVISION reads 0, or MODE reads 0x301
+                                                                      for bit 3
+an address bit stuck at the value that 0x020 does not have      10    REVISION reads 0
+an address bit stuck at the value that 0x020 has                10    the neighbour reads 0x301, or MODE for
+                                                                      ``haddr[5]``
+select of the OR stuck at 0 or 1, or inverted                   3     REVISION reads 0, or BLOCK_ALIGN reads
+                                                                      0x301 too
+a bit of the value 0x0000_0301 inverted                         32    REVISION reads another value
+a bit of the 0 beside it inverted                               32    MODE or BLOCK_ALIGN reads the bit
+OR as AND, OR left out, the decode above left out               3     a register reads 0
+bit 0, 8 or 9 of the OR's result stuck at 0 or 1                6     a register reads a wrong bit
+OR as XOR                                                       1     equivalent
+=============================================================== ===== ========================================
+
+OR as XOR gives the same bits as OR: ``phase_revision`` is 1 only in the data phase of a read of 0x020,
+whose ``haddr[11:5]`` is not 0, so the case above it has left ``hrdata`` at 0 in that cycle. No port
+sequence can show it.
+
+The seven mutants that set ``phase_revision`` after a transfer that is not a read of REVISION (``hsel``,
+``htrans[1]`` or ``~hwrite`` stuck at 1, the first two ANDs stuck at 1 or as OR) change ``hrdata`` only in
+cycles that are not the data phase of a read. They fail on the rule that ``hrdata`` is 0 in those cycles
+(Registers, interface specification), which the bench checks in this test only.
+
 Local runs
 ----------
 
@@ -232,5 +329,9 @@
 the rows are then compared in order, without their cycles, against the same reference, and the mesh
 latency is measured on the 32-bit links.
 
+For release 1.3, ``make revision-bench`` builds the bench of ``designs/ofec_top_revision.json`` in Verilator
+without the mesh probe, as the sign-off does, in ``build/revision_bench``, and ``make revision-simulate``
+runs the run that holds the ``revision`` test in the simulator. Both call ``eco/revision/bench.sh``.
+
 ``tests/mesh/run.sh`` builds ``tests/mesh/ofec_mesh_tb.sv``, which reads the lanes' ``hist_out_q`` and
 ``hist_in_q`` while the encoder advances on every cycle and requires exactly 3 cycles on all 16 links.
