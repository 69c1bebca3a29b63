Release 1.3 REVISION register
=============================

Release 1.3 adds the read-only register REVISION at 0x020, which reads 0x0000_0301: metal revision 1 on
base-layer revision 3 (interface specification, Registers and Revision). It is made in metal alone on
release 1.2's top, from its spare cells, so the RTL is small and its gate-level form is fixed: one
register that marks the data phase of a REVISION read, and an OR of it into bits 0, 8 and 9 of
``hrdata``. The layout's change matches this RTL register by register, and the sign-off's equivalence
check compares the two.

Sources
-------

Release 1.3's RTL, bench and model are its copy of the sources under ``build/sources/1.3``, which
``releases/reverse-1.3.patch`` makes from the project's sources. ``eco/revision/reverse.patch`` makes
release 1.1's sources from that copy, as a copy under ``build/sources/1.1`` that releases 1.1 and 1.2 read
(release 1.1 ECO, Sources). The patch takes out:

=================================== =================================================================================
files                               release 1.3 against release 1.1
=================================== =================================================================================
``rtl/ofec_regs_bus.sv``            ``phase_revision``, set in the address phase of a read of ``haddr[11:2]`` = 0x008
                                    and cleared by ``hresetn``, and REVISION ORed into ``hrdata`` behind the decode.
                                    REVISION is a localparam of this module, a file of the top alone, so no
                                    partition's sources differ between releases
``tb/ofec_tb.sv``                   REVISION in the registers test, the ``revision`` test, runs that name several
                                    tests, and the release figures taken from plusargs (Release figures, top-level
                                    testbench)
``model/``, ``tests/test_model.py`` ``read_register()`` in the reference model answers REVISION and the unlisted
                                    addresses, with its tests
``tests/``                          the testbench's description, and the runners that take the design
                                    description's runs
=================================== =================================================================================

A change to the project's sources leaves this patch as it is, because the patch applies to release 1.3's
copy. ``make release-patch-1.3`` writes the change into ``releases/reverse-1.3.patch`` instead (release
sources).

``designs/ofec_top_revision.json`` describes release 1.3 for the sign-off on its copy of the sources.
Every run entry carries the release's figures as plusargs (``+revision=00000301 +payload_latency=12
+link_latency=3``). The sign-off takes at most twelve runs, so the REVISION test follows the registers
test in the run ``+test=registers,revision``. ``designs/ofec_lane_spares.json`` and
``designs/ofec_gearbox_spares.json`` describe the partitions of releases 1.2 and 1.3 on the same sources
and runs.

Targets
-------

========================= ==================================================================================
target                    result
========================= ==================================================================================
``revision-synth``        ``build/revision/1_synth.v``, the RTL synthesized as release 1.1's is
``revision-bench``        every run of the design description in Verilator, in ``build/revision_bench``;
                          ``REVISION_RUNS`` names the runs to make, by a test that they hold
``revision-simulate``     the run that holds the REVISION test in the simulator (``tools/``), or the tests
                          in ``REVISION_RUNS``
``revision-mutants``      every mutant of the two REVISION statements against that run in the simulator, in
                          ``build/revision_function/mutants``
========================= ==================================================================================

``eco/revision/bench.sh`` runs the benches and ``eco/revision/mutants.py`` writes and runs the mutants.
The mutants and their results are listed in the top-level testbench's description (REVISION).
