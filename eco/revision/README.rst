Release 1.3 REVISION register
=============================

Release 1.3 adds the read-only register REVISION at 0x020, which reads 0x0000_0301: metal revision 1 on
base-layer revision 3 (interface specification, Registers and Revision). It is made in metal alone on
release 1.2's top, from its spare cells, so the RTL change is small and its gate-level form is fixed: one
register that marks the data phase of a REVISION read, and an OR of it into bits 0, 8 and 9 of
``hrdata``. The layout's change is made to match this RTL register by register, and the sign-off's
equivalence check compares the two.

Sources
-------

Release 1.3 builds on the sources of release 1.1, which release 1.2 shares. ``make revision-sources``
applies the patches below to a copy of release 1.1's patched sources (``build/eco/src``) under
``build/revision/src``, and makes the copy again when a patch or release 1.1's copy changes. Release 1.1's
copy is left as it is.

=============== =========================================================================================
patch           change
=============== =========================================================================================
``rtl.patch``   ``ofec_regs_bus`` gains ``phase_revision``, set in the address phase of a read of
                ``haddr[11:2]`` = 0x008 and cleared by ``hresetn``, and ORs REVISION into ``hrdata``
                behind the existing decode. ``hreadyout`` is unchanged
``tb.patch``    the top-level bench reads 0x020 as REVISION in the registers test and gains the
                ``revision`` test. A run may name several tests, which then follow one another
``model.patch`` ``read_register()`` in the reference model answers REVISION and the unlisted
                addresses, with its tests
``tests.patch`` the top-level testbench's description: the ``revision`` test and the REVISION mutants
=============== =========================================================================================

``designs/ofec_top_revision.json`` describes the patched design for the sign-off. It is release 1.1's
description on the copy, with the registers run extended to ``+test=registers,revision``. The sign-off
takes at most twelve runs, and release 1.1 already has twelve, so the REVISION test follows the registers
test in the same run rather than taking a run of its own.

Targets
-------

========================= ==================================================================================
target                    result
========================= ==================================================================================
``revision-sources``      the patched copy in ``build/revision/src``
``revision-synth``        ``build/revision/1_synth.v``, the patched RTL synthesized as release 1.1's is
``revision-bench``        every run of the design description in Verilator, in ``build/revision_bench``;
                          ``REVISION_RUNS`` names the runs to make, by a test that they hold
``revision-simulate``     the run that holds the REVISION test in the simulator (``tools/``), or the tests
                          in ``REVISION_RUNS``
``revision-mutants``      every mutant of the two new statements against that run in the simulator, in
                          ``build/revision_function/mutants``
========================= ==================================================================================

``eco/revision/bench.sh`` runs the benches and ``eco/revision/mutants.py`` writes and runs the mutants.
The mutants and their results are listed in the top-level testbench's description (Release 1.3 revision).
