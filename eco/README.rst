Release 1.1 ECO
===============

Release 1.1 has the four counters of the register block restart at each snapshot and hold at all ones
(interface specification, Registers). Release 1.0 is frozen, so the change is made as an ECO on the top's
routed database of release 1.0. ``make`` still builds release 1.0 byte for byte, and builds release 1.1
from it.

Sources
-------

Release 1.1's sources, which release 1.2 shares, are a copy under ``build/sources/1.1`` that
``eco/revision/reverse.patch`` makes from release 1.3's copy (REVISION register). Release 1.0's are
a copy under ``build/sources/1.0`` that ``eco/reverse.patch`` makes from release 1.1's copy. That patch
takes out the change of release 1.1:

=================================== =================================================================================
files                               release 1.1 against release 1.0
=================================== =================================================================================
``rtl/ofec_regs_control.sv``,       ``ofec_regs_control`` gives the snapshot's load enable to ``ofec_regs_counters`` as
``rtl/ofec_regs.sv``,               ``restart``, and the counters restart with the event of that cycle and hold at all
``rtl/ofec_regs_counters.sv``       ones. The counter's width is a parameter (32 by default) for the unit bench
``tb/``                             the top-level bench's reference restarts at each snapshot, and the ``snapshots``
                                    test
``model/``, ``tests/test_model.py`` the reference model's snapshot and saturation, with their tests
=================================== =================================================================================

``make release-sources`` makes the copies, each with ``patch -p1 -F0``, and fails if a hunk needs an
offset or fuzz or if the copy differs from its release's manifest (``releases/1.1.sha256``,
``releases/1.0.sha256``, with the SHA-256 of every file). The manifests are those of the trees that the
releases were built from, so a change to the project's sources that is not matched by the reverse patch to
release 1.3 fails there rather than reaching a released build. ``make release-check``, which every sign-off
target runs first, also checks that the partitions' files are the same in all three manifests. The releases' tables are in ``releases/README.rst``.

``designs/ofec_top_eco.json`` describes release 1.1 on its copy for the sign-off, and
``signoff/ofec_top_eco.toml`` is its configuration. Release 1.1's RTL is synthesized as the top is
(``build/eco/1_synth.v``), and the sign-off proves the ECO'd netlist equal to it.

ECO stage
---------

``flow/eco/cones.py`` takes the next-state cones of the counters' 132 registers (``count_q`` and
``low_full_q``) from release 1.1's netlist, back to the registers and ports that feed them, and writes them
as a list of cells and connections. ``flow/eco/counters.tcl`` then works on ``build/top/14_final.odb``:

#. the cells of the old cones that feed nothing else are removed, and the registers' D pins are freed;
#. the new cones are created and wired, each input taken from the buffered copy of its register's net
   that stands nearest to the cell;
#. the new cells join the registers' fence and are placed at the mean of the registers that they feed.
   Fill and decap cells in a box around them give way, every cell of the start database is locked, and the
   legalizer places the new cells in the freed sites;
#. repair may resize only the new cells and buffer only the nets that the ECO touches;
#. fill goes back where no new cell stands, under its own name, and new fill closes the gaps;
#. the changed nets lose their wires and are routed again, global then detailed, while the rest keep
   theirs. Should setup or hold still miss on extracted wires, the repair on extracted wires of the top's
   route stage runs;
#. the layout, netlist and parasitics are written as ``build/eco/14_final.*``, with the lists of removed
   and added cells, the touched nets and the fill that the new cells took.

``make eco`` runs all of it and streams ``build/eco/ofec_top.gds``. ``make eco-frozen-list`` writes the
removed cells into ``signoff/ofec_top_eco.removed.toml`` for the sign-off's ``[frozen]`` exceptions, and
``make signoff-1.1`` to ``make signoff-1.3`` fail if the committed list differs from the stage's. The run record is
``runs/eco-counters.rst``.
