Integration notes
=================

Crestline-OFEC is delivered as one hard block, ``ofec_top``, with its GDS, LEF, Liberty for each corner,
netlist, SPEF and SDC by mode. The block holds its own power grid up to M9, and the DSP's bump array feeds
it from above. This page gives what the DSP's integration needs beyond the port list and register map of
the interface specification.

Views
-----

``make handoff`` collects the views of the routed top in ``build/top/handoff``:

=============================== =================================================================
file                            content
=============================== =================================================================
``ofec_top.gds``                layout with the partitions' layouts merged
``ofec_top.lef``                abstract: pins, blockages and supply pins
``ofec_top.slow.lib``           timing model at SS, 0.63 V, 100 C
``ofec_top.fast.lib``           timing model at FF
``ofec_top.v``                  routed netlist, the partitions as blocks
``ofec_top.spef``               parasitics of the top's own wires
``ofec_top*.sdc``               constraints by mode (func, shift) and the shared clock and port file
=============================== =================================================================

The timing models are written from an SDC without the input driver, one corner a session. The SRAM
inside each lane has a typical view only, so paths through it are estimates at every corner.

Clocks
------

``clk`` enters at the southwest corner pin and ``hclk`` at the north edge, west end. The two are
asynchronous, and every crossing between them is inside the register block. Port budgets count from the
mean arrival of the port's clock at the block's port registers, not from the clock pin, so the framer
that drives ``pay_*`` and the mapper that takes ``row_*`` must be clocked with the block's insertion delay
to those registers at each corner.

============================================ ========== ========== ==========
mean clock arrival at the port registers     SS (ps)    TT (ps)    FF (ps)
============================================ ========== ========== ==========
``clk``                                      443        326        259
``hclk``                                     128        89         68
============================================ ========== ========== ==========

The figures are the timer's mean arrival at the registers that the port budgets count from, in the top's
whole sign-off run 3 (layout of commit a0ca126). They move with every layout, and each hand-off states its
own.

Resets
------

``rst_n`` may be asserted asynchronously and must be held for at least 16 clk cycles. Its release is
synchronized inside the block, and ``test_mode`` bypasses the synchronizer for scan. ``hresetn`` is
sampled on hclk, is held for at least 4 hclk cycles, and must meet the input timing of any other AHB-Lite
input. At power-up both resets are asserted together. The encoder starts disabled, so software sets
MODE.ENABLE once both resets have been released.

Scan
----

The block has 47 scan chains of at most 500 flip-flops, kept apart by clock: chains 0 to 13 and 15 to 46
shift on ``clk``, chain 14 on ``hclk``. In shift mode ``scan_en`` and ``test_mode`` are 1 and both clocks
run at 10 ns, with 4 ns of input and output delay on the scan ports. The two flip-flops of the ``rst_n``
synchronizer reset asynchronously, have no scan twin and are on no chain.

Power
-----

VDD and VSS are fed from above on the M9 straps at a 40 um bump pitch for each rail. The block's static
drop is within 2.5% of the supply in its own grid and 0.5% inside each partition, with every SRAM counted
at 3 mW. The SRAM power is an estimate, because the SRAM model is abstract.
