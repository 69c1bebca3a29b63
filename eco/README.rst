Release 1.1 ECO
===============

Release 1.1 has the four counters of the register block restart at each snapshot and hold at all ones
(interface specification, Registers). Release 1.0 is frozen, so the change is made as an ECO on the top's
routed database of release 1.0, and the RTL, benches, model and scripts of release 1.0 stay as they are.
``make`` still builds release 1.0 byte for byte, and builds release 1.1 from it.

Sources
-------

The change to the sources is kept as patches, which ``make eco-sources`` applies to a copy of ``rtl/``,
``tb/``, ``model/`` and ``tests/`` under ``build/eco/src``. The copy is made again when a patch or a
released file changes.

=============== =========================================================================================
patch           change
=============== =========================================================================================
``rtl.patch``   ``ofec_regs_control`` gives the snapshot's load enable to ``ofec_regs_counters`` as
                ``restart``, and the counters restart with the event of that cycle and hold at all ones.
                The counter's width becomes a parameter (32 by default) for the unit bench
``tb.patch``    the top-level bench's reference restarts at each snapshot, with the checks of release 1.1
``model.patch`` the reference model's snapshot and saturation, with their tests
=============== =========================================================================================

``designs/ofec_top_eco.json`` describes the patched design for the sign-off, and
``signoff/ofec_top_eco.toml`` is its configuration. The patched RTL is synthesized as the top is
(``build/eco/1_synth.v``), and the sign-off proves the ECO'd netlist equal to it.

ECO stage
---------

``flow/eco/cones.py`` takes the next-state cones of the counters' 132 registers (``count_q`` and
``low_full_q``) from the patched netlist, back to the registers and ports that feed them, and writes them
as a patch of cells and connections. ``flow/eco/counters.tcl`` then works on ``build/top/14_final.odb``:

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
``make signoff`` fails if the committed list differs from the stage's. The run record is
``runs/eco-counters.rst``.
