ECO of release 1.1: the counters restart at each snapshot and saturate
======================================================================

Release 1.1 changes the next-state logic of the register block's four counters (interface specification,
Registers), and nothing else. The change was made as a functional ECO on the routed top of release 1.0
(``build/top/14_final.odb``, the layout of run T11 that ``make`` rebuilds byte for byte), by the scripted
stage ``flow/eco/counters.tcl`` (``eco/README.rst``). The lanes and the gearbox are unchanged.

Netlist difference
------------------

The patched RTL was synthesized as the top is (``build/eco/1_synth.v``, 13,118 cells against 13,068). The
next-state cones of the 132 counter registers (``count_q`` and ``low_full_q``) in that netlist hold 603
cells, fed by 140 nets from eight registers besides the counters themselves: the four event registers, the
top's reset register, the snapshot request (``u_regs.u_bus.op_snapshot_q``), the handshake's
acknowledge and the synchronized request. In the routed database the old cones held 649 cells, of which 445
fed nothing else and were removed. The other 204 also serve the snapshot copy and stay.

===================== ======= ===== ===================== ======= =====
cell                  removed added cell                  removed added
===================== ======= ===== ===================== ======= =====
INVx1, INVx2          85      211   OA211x2               47      27
AND2x2 / AND2x4       52      36    OA21x2                0       9
AND3x1 / AND3x2       4       7     OA33x2                4       5
AO21x1 / AO21x2       38      58    OA331x1 / OA332x1     0       15
AO221x1               0       39    OAI21x1               4       0
AO32x1 / AO32x2       46      49    OR2x2 / x4 / x6       42      34
AO33x2                39      11    OR3x1 / OR3x2         21      20
AO331x1 / AO332x1     8       23    OR4x1 / OR4x2         20      16
AOI21x1               0       9     OR5x1                 8       7
NAND2x1               4       12    XOR2x2                8       0
NOR2x1 / NOR2x2       6       14    BUFx2 / BUFx3         6       0
CKINVDCx20            0       1     HB1xp67 (hold)        3       0
total                                                     445     603
===================== ======= ===== ===================== ======= =====

Sizes and threshold voltages of the added cells are those after the stage's repair, which resized 80 of
them and added no buffer. No register was added, so no scan chain and no clock net gained a pin.

.. image:: pictures/eco_region.png

The region of the ECO, 30.8 x 14.3 um in the die's southwest corner inside the station band's fence:
new cells in red, cells of the start database in grey, fill in blue (``make eco-pictures``, run E1).

.. image:: pictures/ofec_top_eco_routed.png

The routed ECO'd top (``build/eco/ofec_top_routed.png`` of run S4, scaled to 900 pixels), which at this
scale looks like release 1.0's.

Runs
----

The first four tries ran the stage's script from a scratch folder on the same start database and patch
(X1 to X4); E1 is ``make eco`` at commit de61c4d, whose layout is X4's byte for byte.

=== ============================================================ =========== ========== ============
run first places and inputs                                       setup (ps)  hold (ps)  result
=== ============================================================ =========== ========== ============
X1  each new cell at the mean of every pin on its nets; fill      -437.2      +6.4       734 misses
    cleared over 118 x 58 um
X2  each cell at the mean of the registers that it feeds          no result   no result  legalizer
                                                                                         failed
X3  new cells in the registers' fence                             -132.4      +6.4       misses
X4  inputs from the nearest buffered copy of each register's net  +6.2        +6.4       met, 0 DRC
E1  ``make eco``, as X4                                           +6.2        +6.4       met, 0 DRC
=== ============================================================ =========== ========== ============

Setup and hold are the stage's own report at SS and FF on its extraction, where the start database
reads +6.2 and +6.4 ps.

X1 placed the new cells at the mean of all pins on their nets. The inputs' nets (the reset register's, the
snapshot request's) reach across the die, so the first places spread over 118 x 58 um and the legalizer
moved all 603 cells, one by 138 um. The counters' registers stand within 27 x 11 um of the southwest
corner. Setup missed by 437 ps at ``count_q[10]``, and 28 pins broke the 320 ps slew limit.

X2 placed each cell at the mean of the registers that its output reaches. The legalizer then failed
(DPL-0036): the counters stand in the station band's fence, and cells in no fence may not take its sites.
X3 had the new cells join the fence, and they legalized within it. Setup still missed by 132 ps, at
``u_mesh.u_link_1_3.station_b[52]``, a register far from the ECO, because the new cones had been hung on the
top's reset register's own net: its slew rose to 454 ps and delayed the whole reset tree behind it.

X4 takes each cone input from the net of the register's buffer tree whose driver stands nearest to the new
cell, so the new loads hang on local branches (35 of the cone's inputs moved). Setup and hold came out as
at the start, the repair on estimated wires added no buffer, the router left no violation, and the
removed-cell list, the goals and every sign-off check passed.

Sign-off
--------

The ECO's configuration ``signoff/ofec_top_eco.toml`` includes the top's locked limits unchanged, keeps
ports, pins, pin order, outline and placement against 1.0's routed top, and names the 445 removed cells
as exceptions. The whole run on E1's layout (``signoff run signoff/ofec_top_eco.toml -j 8 --record``)
gave SIGNOFF PASS with 30 checks passed, ``equiv`` proving the ECO'd netlist equal to the patched RTL's and
``rtl`` against the patched RTL.

=============== ================ ===================== ================================
target          plan             limit                 E1
=============== ================ ===================== ================================
cells_added     603              at most 650           603
cells_removed   445              at most 445           445
cells_moved     0                at most 0             0
nets_rerouted   920 change pins  at most 1,500         1,367
=============== ================ ===================== ================================

The targets were set from the stage's plan, after the scratch tries X1 to X4 and one partial run of the
configuration's ``frozen`` check on X4 (which gave the same figures) and before the first run that judged
goals. They were not moved after. The router rerouted 447 nets beside the 920 whose pins changed, two of
them leaf nets of the top's clock tree (``clknet_leaf_5`` and ``clknet_leaf_10`` of ``clk_registers_0``).
The configuration does not keep ``clock_tree`` or ``base_layers``: the layout holds no spare cells, so
the new cones take sites of their own and every layer changes.

Timing before and after
-----------------------

================================ ==================== ====================
figure (ps)                      1.0 (T11, F3)        1.1 (E1, F4)
================================ ==================== ====================
top alone, setup at SS           +21.4                +21.4
top alone, hold (worst corner)   +4.8                 +4.8
flat, func setup SS / FF         +27.2 / +299.9       +27.2 / +301.3
flat, func hold SS / FF          +32.6 / +4.8         +32.6 / +3.9
flat, shift setup SS / FF        +369.9 / +655.1      +369.3 / +654.8
flat, shift hold SS / FF         +30.9 / +4.6         +31.8 / +3.2
clock insertion                  518.3                519.2
clock skew, worst pair           90.8                 93.7
top registers against lanes      6.2                  6.8
================================ ==================== ====================

F4 is ``make flat-timing-eco`` and ``make figures-eco`` on E1's whole sign-off run and the partitions'
whole runs of the same build. The worst flat hold at FF is an input port path in both releases
(``pay_data[76]`` into ``u_in_station.data_q[76]``, and ``scan_in[1]`` in shift mode), whose budget counts
from the mean clock arrival at the registers. That arrival and the partitions' clock pins came about 0.9 ps
later after the ECO, and the worst pair of the skew 2.9 ps wider. The two rerouted clock leaf nets are the
only change to the clock's wiring that was found; the 0.9 ps at the partition pins was not traced further.
All 17 figures pass. In E1's own run the static drop (1.93% on VDD, 1.39% on VSS) and the cell area
(4,689.7 um2 against 4,678.6) follow, and power on the workload is 182.56 mW against 182.55, an estimate on
the banks' Liberty power as in 1.0.

Other checks on the ECO'd top: scan shift through its 15 chains (lengths as in 1.0), the four-state reset
check on its final netlist, the bus plan (unchanged, the ECO touched no mesh or bus net), and the removed
cell list against the stage's all passed.

Not done: the ECO's region was not compared with a full re-implementation of release 1.1, and no repair on
extracted wires ran, because none was needed.
