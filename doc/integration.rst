Integration notes
=================

Crestline-OFEC is delivered as one hard block, ``ofec_top``, which contains the gearbox partition
``ofec_gearbox`` and four instances of the lane partition ``ofec_lane`` (``u_lane0`` to ``u_lane3``). The
block holds its own power grid up to M9 and is fed from above by the DSP's bump array. This page gives
what the DSP's integration needs beyond the port list and register map of the interface specification.

Releases
--------

Release 1.1 changes the four counters of the register block (interface specification, Registers): each
counts the events since the previous snapshot and holds at 0xFFFF_FFFF, where release 1.0 counted from
reset and wrapped. Addresses, register names, the snapshot handshake, its wait states and every reset
behaviour are those of release 1.0. Nothing changes at the ports: the port list, pin shapes, pin order and
the outline of release 1.1 are those of release 1.0, as the ECO's sign-off compares them (the ECO's
configuration, ``[frozen]``). The change was made as an ECO on the routed top of release 1.0. The
partitions are unchanged, and their views are byte for byte those of release 1.0. A DSP flow that took
release 1.0 takes release 1.1 by replacing the top's GDS, netlist, SPEF and timing models. The register
driver must read the counters as counts of one interval, not as differences of two readings.

Release 1.2 adds groups of spare cells to the layouts of all three levels (specification, Spare cells)
and changes nothing else: ports, pin shapes, pin order, outline, placement, clock tree, netlist and every
wire of release 1.1's nets are kept, and every layer from V3 up is that of release 1.1, as the release 1.2
sign-off configurations compare them (``[frozen]``). The partitions' abstracts are those of release 1.0
byte for byte. Their timing views are written again from the new layouts and differ from release 1.0's only
by the spares' area and by up to 1.1 ps on a few input constraints, where tie wires run beside the pins'
nets (run record Spare cells of release 1.2, Sign-off). The mean clock arrival at the registers is that of release 1.1. A flow that took
release 1.1 takes release 1.2 by replacing every level's GDS, netlist, SPEF and timing models. The spares
are ``dont_touch`` cells on tie nets named ``spare_gNN_low`` and ``spare_gNN_high``, and a later fix is made
in metal on them, never by removing them.

Release 1.3 adds the read-only REVISION register at 0x020 (interface specification, Registers), which
reads 0x0000_0301 where releases 1.0 to 1.2 read 0, so that software can tell the releases apart. It is
made in metal alone on release 1.2's routed top from 17 of its spare cells (specification, Use of the
spares in release 1.3): no cell is added, removed, moved or resized, the ports, pin shapes, pin order,
outline, placement, base layers and clock tree are those of release 1.2 but for one new sink on an hclk
leaf, and every layer from V4 up is kept, as the release 1.3 sign-off configuration compares them
(``[frozen]``). The change touches M1 (via pads only), V1, M2, V2, M3, V3 and M4. The partitions are those
of release 1.2, views included. The hclk scan chain (``scan_in[14]``) grows from 150 to 151 flip-flops,
so a test program for it must shift one more bit, and since each flip-flop inverts, ``scan_out[14]``
now returns the shifted pattern inverted, where release 1.2 returned it true. The top's mean hclk arrival moves by up to
0.5 ps and clk's not at all. A flow that took release 1.2 takes release 1.3 by replacing the top's GDS,
netlist, SPEF and timing models; groups g32 and g35 are no longer complete, and g30 is left whole for the
west strip.

Release 2.0 is the 1.2 GHz grade of release 1.3: ``clk`` runs at 833 ps in place of 941 ps, and every
level has new base layers. A DSP that takes release 2.0 in place of release 1.3 changes its clock and
nothing else. The port list, the cycle timing at the ports (payload latency 12 cycles, each mesh link 3
cycles), the registers and their reset values, the counters and the AHB-Lite timing are those of release
1.3; REVISION reads 0x0000_0400 (BASE 4, METAL 0). The die (383.184 x 123.12 um), the pin shapes and the
pin order are release 1.3's, as the grade's top configuration compares them against release 1.3's final
layout (``[frozen]`` with ports, pins, pin order and outline). The port delays in ns are the
specification's as released (470 ps on the payload inputs, 375 ps on the row outputs, 1.25 ns each way on
AHB-Lite), now against the shorter cycle. Inside, each mesh link has its own reset register, the lanes
register their zeroing flags one set ahead and the gearbox copies its rotation selects (specification,
Release 2.0); none of these changes a cycle at the ports. The partitions' outlines follow from the grade's
own synthesis: the gearbox is 92.934 um and each lane 56.052 um wide, so the top's west strip is 11.232
um, its plain channels 9.2 to 9.5 um and its east strip 17.82 um (runs GP6, GP7 and GT11). The scan chains keep their ports, and
their lengths follow the new flip-flop counts. A flow that took release 1.3 replaces every level's GDS,
LEF, netlist, SPEF and timing models; ``make handoff-2.0`` writes them into ``build/handoff_2.0/LEVEL/``
with a manifest of their own, in the layout described below (run V12 on GT14, at the release commit
cbeeea6). Release 2.0 is not signed off: the sign-off command's state is in the README, with what it has not
closed.

After release 2.0 the register block's crossings were changed on new base layers of the top (interface
specification, Configuration and Resets; specification, Register block after release 2.0). The partitions,
the port list, the pins, the die and the AHB-Lite timing are release 2.0's, and REVISION reads 0x0000_0500.
A flow that took release 2.0 replaces the top's GDS, LEF, netlist, SPEF and timing models and keeps the
partitions' views; ``make handoff-2.0`` now writes the top from the project's sources. Software sees two
differences: an ``hresetn`` alone that is first sampled low 2 or more hclk cycles after ``rst_n``'s release
keeps MODE and BLOCK_ALIGN, where release 2.0 could clear them up to about 3.3 hclk cycles after it, and a
counter copy is never a mix of the interval and 0. The top's hclk scan chain (``scan_in[14]``) grows from
151 to 158 flip-flops, and its clk chains keep 387 to 388.

Views
-----

``make handoff`` writes the views of every level from its routed database, release 1.0 into
``build/handoff/LEVEL/``, release 1.1 into ``build/handoff_1.1/LEVEL/`` and release 1.2 into
``build/handoff_1.2/LEVEL/``, for ``ofec_top`` and for each
partition as the top places it. The partitions' views serve flat timing and
checks inside the block, and the four lanes share one set.

=============================== ===================================================================
file                            content
=============================== ===================================================================
``LEVEL.gds``                   layout, the top's with the partitions' layouts in it
``LEVEL.lef``                   abstract with the pins, every layer of the level blocked over its area
``LEVEL.slow.lib``              timing model at SS (0.63 V, 100 C)
``LEVEL.typical.lib``           timing model at TT (0.70 V, 25 C)
``LEVEL.fast.lib``              timing model at FF (0.77 V, 0 C)
``LEVEL.v``                     routed netlist, the top's with the partitions as instances
``LEVEL.spef``                  parasitics of the level's own wires, for every corner
``LEVEL.func.sdc``              constraints of the functional mode
``LEVEL.shift.sdc``             constraints of the scan shift mode
``manifest.txt``                in the hand-off folder itself, generated by
                                ``flow/handoff_manifest.py``, with every file's size and sha256,
                                the routed databases that the views come from, and the clock
                                arrival of the Clocks section below
=============================== ===================================================================

Each timing model is written in a session with only its corner loaded, from the functional constraints
without ``set_driving_cell``, because the model would otherwise count the input driver into every arc
from an input. The models hold the functional mode alone. The writer leaves out path exceptions given
with ``-through`` or ``-to``, so an arc under such an exception can be tighter in the model than in the
block. The mode SDCs are handed off with the shared constraints inlined and the input driver included, as
the sign-off reads them.

Every level is extracted once, at the end of its flow, with the platform's extraction rules and the cut
resistances that the sign-off uses. The ASAP7 platform has one set of extraction rules, for one process
corner, and no minimum or maximum variant. The SPEF of each level therefore serves SS, TT and FF alike,
and the corners differ only in their cell libraries. The sign-off command uses the same single set.

The history banks (``fakeregfile_128x64``, four in each lane) are abstract models. They have a typical
timing view only, which every corner reads with a 10% derate, and no layout, so their cells in the GDS
are empty and the layout checks take them as their LEF pins. Paths and power through the banks are
estimates at every corner.

``make handoff`` streams every GDS a second time from the same inputs and writes the manifest only when
the two streams are equal byte for byte, and when the top's database is newer than the partitions' views
that it was built on. The streams carry no timestamps.

Pins
----

The block is 392.256 x 116.64 um. Pins lie on the die edge in bit order, and the LEF gives each one's
place.

================================================ ======== ======= ==========================================
ports                                            edge     layer   place (um)
================================================ ======== ======= ==========================================
``pay_valid``, ``pay_sof``, ``pay_data``         west     M4      y from 37.74 to 116.17, each bit level
                                                                  with the gearbox pin that it feeds
``row_valid``, ``row_bstart``, ``row_data``      east     M4      y from 35.58 to 117.28
``hclk`` and the AHB-Lite ports                  north    M5      x from 1.02 to 17.72, 0.192 apart
``clk``                                          south    M5      x 1.02, the southwest corner
``rst_n``, ``test_mode``, ``scan_en``            south    M5      x 1.98, 2.17 and 2.36
``scan_in``, ``scan_out``                        south    M5      x from 2.56 to 20.41, each chain's pair
                                                                  together, 0.192 apart
``VDD``, ``VSS``                                 top      M9      every M9 strap of the net
================================================ ======== ======= ==========================================

The places are those of runs V2 and V3, whose final layouts have the same pins. The LEF also gives short supply pins where the M1, M2 and M8 wires of the
grid meet the die edge. The block routes signals on M1 to M7 and its supplies on M8 and M9, and the LEF
blocks every one of these layers over the whole block, so nothing of the chip may route over it below the
bump layer.

Clocks
------

``clk`` (941 ps) enters at the southwest corner pin and ``hclk`` (2.5 ns) at the north edge, west end.
The two are asynchronous. Port delays count from the mean arrival of the port's clock at the block's
registers, not from the clock pin (the specification, Port budgets), so the framer that drives ``pay_*``,
the mapper that takes ``row_*`` and the AHB-Lite fabric must be clocked with that latency at each corner.

============================================ ========== ========== ==========
mean clock arrival at the registers          SS (ps)    TT (ps)    FF (ps)
============================================ ========== ========== ==========
``clk``, release 1.0                         452.5      331.7      263.1
``clk``, release 1.1                         453.3      332.3      263.6
``hclk``, both releases                      101.8      75.1       59.5
============================================ ========== ========== ==========

The figures were measured in run V3 (``make handoff`` at commit 868c61e, on the layouts judged in runs
L11, B7 and T11), and run V4 of release 1.0 (``make handoff`` on a fresh clone of commit 37c4503, after its
``make signoff``, run S3) gave the same on the same layouts, with every view's checksum equal. The figures
of release 1.1 are those of run V5 (``make handoff`` on a fresh clone of commit 5d99cf4, after its
``make signoff``, run S4), whose release 1.0 views again equal V4's. They are taken on extracted wires, midway between the early and late arrival at each of the top's rising-edge
registers of the clock, from the clock pin without an input driver. They move with every layout, and the
manifest of each hand-off states its own. The mode SDCs take the same reference from the sign-off
command's SDC helper (``at_mean_arrival``), which they source from its installation. A flow without it
must set the reference itself, for example as a clock latency from the table above.

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

Every port is timed on one clock, as the interface specification's port table gives it, and no crossing
passes through a port. All crossings between ``clk`` and ``hclk`` lie inside the register block.

==================================== ============ ===================================================
signal                               direction    scheme
==================================== ============ ===================================================
configuration request                hclk to clk  two-flip-flop synchronizer, four-phase handshake
select of the sent copies            hclk to clk  two-flip-flop synchronizer
MODE, BLOCK_ALIGN (two copies),      hclk to clk  the clk side loads the copy that the synchronized
snapshot request                                  select points at when the synchronized request
                                                  arrives, and the hclk side writes a copy only while
                                                  the clk side cannot load it
acknowledge, configured, locked      clk to hclk  two-flip-flop synchronizer each
counter snapshot                     clk to hclk  held on the clk side from the acknowledge until the
                                                  hclk side has copied it, neither reset nor loaded
                                                  during ``rst_n``
``rst_n`` release                    to clk       two-flip-flop reset synchronizer, bypassed by
                                                  ``test_mode``
``rst_n``                            to hclk      two-flip-flop synchronizer, which decides whether
                                                  ``hresetn`` clears the held configuration
==================================== ============ ===================================================

The block's SDC bounds each crossing to one ``clk`` period with ``set_max_delay -ignore_clock_latency`` and
removes its hold check. In flat timing of the chip, a clock group or false path between ``clk`` and
``hclk`` would lift those bounds, so the chip's constraints must leave the two clocks ungrouped inside the
block.

Resets
------

``rst_n`` may be asserted asynchronously, and its release is synchronized inside the block. ``hresetn`` is
sampled on ``hclk`` and must meet the input timing of any other AHB-Lite input. Minimum lengths are those of
the interface specification (Resets):

======== ====================== =============================================================
reset    minimum length         with
======== ====================== =============================================================
rst_n    16 clk cycles          clk running
hresetn  4 hclk cycles          hclk running
both     overlap of 4 hclk      at power-up, both asserted together for their minimum lengths
======== ====================== =============================================================

The encoder starts disabled, so software sets MODE.ENABLE once both resets have been released.

Scan
----

The block has 47 scan chains of at most 500 flip-flops, kept apart by clock and by partition. The two
flip-flops of the ``rst_n`` synchronizer reset asynchronously, have no scan twin and are on no chain. Every
scan flip-flop has an inverting output only, so data inverts at every flip-flop of a chain, and the
routed netlists give the order.

========== ================ ======== ================= ========================
chains     ``scan_in`` and  clock    level             flip-flops a chain
           ``scan_out``
========== ================ ======== ================= ========================
14         bits 13 to 0     clk      top               385 to 386
1          bit 14           hclk     top               150
16         bits 30 to 15    clk      gearbox           372 to 373
4 a lane   bits 46 to 31    clk      lanes 0 to 3      434
========== ================ ======== ================= ========================

The chain lengths are those of the scan shift check on the layouts of runs L11, B7 and T11. In shift mode
``scan_en`` and ``test_mode`` are 1, both clocks run at 10 ns, and the scan ports have 4 ns of input and
output delay. ``test_mode`` passes ``rst_n`` around its synchronizer while the chains shift. In the
functional mode both pins must be held at 0. Capture, with ``scan_en`` at 0 and ``test_mode`` at 1, is
constrained by neither mode's SDC.

Power
-----

The block has one supply, ``VDD`` with ``VSS``, at the kit's voltage of each corner. Its static drop is
judged with the supply fed only at the DSP's bumps, each standing as a set of feed points along the M9
straps of its net under the bump's pad. The bump pitch, the pads and the grid are those of the
specification (Power). ``flow/top/power_sources.toml``, which is generated from the grid, lists the feed
points, and the DSP's bumps must stand at those places.

The 3% limit of each rail is shared out between the levels, because their drops add:

======================= ================ ==========================================================
level                   share of supply  drop counted
======================= ================ ==========================================================
top                     2.5%             from the feed points to each partition's supply pins and
                                         to the top's own cells
each partition          0.5%             from its own M5 straps to its cells and banks
======================= ================ ==========================================================

The sign-off's analysis counts each bank at its Liberty power, 5.86 mW at the sustained workload in
every whole sign-off run of the lane, because the sign-off command takes no negative added macro power,
where the statement of work asks for 3 mW per SRAM at full load. The four banks then make 23.4 mW of the
lane's 31.7 mW (run L11) against 12.0 mW at 3 mW, and the 16 banks 93.7 mW of the top's 182.6 mW (run T11)
against 48 mW. Every power and drop figure of the lanes and the top therefore rests on the banks'
abstract model and is a pessimistic estimate. The measured drops and their status stand in the README.

What the integrator must match
------------------------------

================================== =====================================================================
item                               what the block assumes
================================== =====================================================================
clock latency                      the framer, the mapper and the AHB-Lite fabric clocked with the mean
                                   arrival of the manifest at each corner
port timing                        the budgets, input driver and output load of the specification (Port
                                   budgets), counted from that arrival
clocks                             ``clk`` at 941 ps and ``hclk`` at 2.5 ns, asynchronous, with no clock
                                   group over the block's crossings
resets                             the lengths and the power-up order above
test pins                          ``scan_en`` and ``test_mode`` at 0 in the functional mode
supply                             bumps at the feed points, and the chip's own drop kept outside the
                                   block's 3%
routing                            nothing over the block on M1 to M9
flat timing                        each partition's netlist and SPEF read on each of its instances, with
                                   the top's own
================================== =====================================================================
