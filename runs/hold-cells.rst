Hold cells of the gearbox
=========================

The gearbox's routed layout of run B3 held 4,235 cells that hold repair had inserted (named ``hold<N>``),
330.9 um2 or 7.9% of its 4,176.8 um2 of logic cells, against the specification's limit of under 8%. Runs H1
to H6 found where they came from and cut them to 1,808 cells (3.9%).

Cause
-----

Run H1 read B3's layout (commit 0b42d4d). Each hold cell was traced forward through the other hold cells to
the pins it feeds and back to the driver ahead of it. The clock tree stage was also run again on B3's
placement with the hold repair left out, and every hold end within 30 ps of failing was listed at both
corners and grouped by the clock branches of its launch and capture registers.

=============================================== ======= ========== ======== =======
cause                                           cells   area (um2) share    ends
=============================================== ======= ========== ======== =======
chain links between two clock branches          2,549   186.6      4.47%    2,549
``beat_data`` inputs                            1,631   139.5      3.34%    1,207
``scan_in`` inputs                              46      4.1        0.10%    16
chain links inside one branch                   4       0.3        0.01%    4
register to register, ``rst_n``                 5       0.4        0.01%    6
=============================================== ======= ========== ======== =======

The queue's four entries are each clocked through their own clock gate, and the tree builds a subtree under
each gate. Their registers are placed bit by bit side by side near the beat input that they all load, so
chains cut by location alone went from one entry to another at most of their links. Such a link crosses two
separate subtrees and keeps only 6 ps of common path credit. At FF its slack was a few picoseconds, where a
link inside one subtree had 20 ps or more.

::

    u_queue.g_entry[3].entry_q[107]/QN -> u_queue.g_entry[1].entry_q[107]/SI   FF, before hold repair
      launch clock  u_queue.g_entry[3].u_gate.u_icg/GCLK   51.6   entry_q[107]/CLK  121.3 (early)
      capture clock u_queue.g_entry[1].u_gate.u_icg/GCLK   63.0   entry_q[107]/CLK  145.5 (late)
      data arrival 158.4, required 155.1, slack +3.3 ps

========================== ========= ====== ====== ====== ====== =======
hold ends at FF (H1), ps   under 0   0-2    2-5    5-10   10-20  20-30
========================== ========= ====== ====== ====== ====== =======
chain link, two branches   68        210    582    1,610  1,356  85
chain link, one branch     0         0      0      8      159    1,357
``beat_data`` to a queue   1,496     140    293    756    990    199
========================== ========= ====== ====== ====== ====== =======

Only 278 links missed the tree stage's 2 ps margin, yet 2,549 took a cell, because the layout tool's hold
repair also pads ends that meet a positive margin narrowly. The chain links are shift paths. The flow times
the functional mode alone, but the scan flop's hold check on ``SI`` holds in both modes, so they were
repaired there, and the sign-off sees them in shift mode. At SS no link between branches came within 10 ps.

The beat inputs are a real need of the port budget. Their minimum input delay is 0 from the registers' mean
clock arrival, as the specification sets every input hold delay, and the queue registers that capture them
lie at the late end of the tree. They fail in both modes and at both corners (1,437 ends at SS and 1,496 at
FF before repair). The launch counts from the reference register's early arrival and the capture from the
late one, with no common path credit, so their need grows with the tree's insertion delay. The gearbox has
no divided or generated clock, and the flow's last hold slack at FF (6.3 ps) equalled the sign-off's
(6.2 ps), so loading both corners together added no false misses.

Fix
---

The chain stitch sorts each strip's flops by the net on their clock pin when ``sweep_clock_branches`` is set,
and sweeps one branch after the other, alternately up and down. The last branch goes up the west half of
the strip and down the east half where a single sweep would end at the north edge, so every chain still
starts and ends near its ports. A chain now leaves a branch only where a sweep ends. The placed wire length
after the tree rose by 1.2% (197,013 um against 194,605 um), and the routed wire fell by 0.9% with the
hold cells. The setting is on in the gearbox alone (commit 08c30e7).

Run H2 built the gearbox with the sweep in every level, and run H3 built the lane from the same tree. The
lane's routing did not close (43 tracks of global route overflow, 392 violations after detailed routing,
and an extraction that refused the layout), so the sweep was made a level setting. The lane holds no hold
cell on a chain link, since the registers of each of its gated branches stand together. Run H5 then
rebuilt the lane at 08c30e7. Its stitched layout equals the one that the script of 1a07a1d writes, and its
routing again did not close (21 tracks of overflow, detailed routing swinging between 73 and 414
violations, stopped). The lane was synthesized again for its mesh input budget of 680 ps, and at this
commit it does not route with or without the change, so its slack was not checked.

Run H4 built the gearbox at 08c30e7. Its stages up to routing gave the same route database as H2, and its
whole sign-off run passed. Run H6 tried the sweep after the timing-driven placement instead, on the
placement that B3's chains drew (trial script, not committed). It also cleared the chain links (35 cells
left), but its tree came to 284 ps after the tree stage and the beat inputs took 2,531 cells, 5.5% in all.

Results
-------

================================== ============== ==============
figure                             B3 / H1        H4
================================== ============== ==============
chain links between two branches   2,549 (4.47%)  40 (0.07%)
``beat_data`` inputs               1,631 (3.34%)  1,701 (3.65%)
``scan_in`` inputs                 46 (0.10%)     48 (0.10%)
others                             9 (0.02%)      19 (0.04%)
hold cells                         4,235 (7.92%)  1,808 (3.86%)
hold cell area                     330.9 um2      154.3 um2
logic cell area                    4,176.8 um2    4,001.6 um2
inserted at the tree stage         3,903          1,808
inserted on extracted wires        332            0
setup WNS at SS                    +27.2 ps       +12.4 ps
hold WNS at FF                     +6.2 ps        +4.5 ps
clock insertion at SS              241 ps         256 ps
clock skew at SS                   19 ps          15 ps
routed wire                        224,685 um     222,697 um
sign-off                           PASS           PASS
================================== ============== ==============

Shares are of the logic cells, as the figures script counts them. H4's worst setup path is the enable of
entry 1's clock gate from ``cfg_enable``, whose gate is clocked near the root while the input budget counts
from the registers' mean. Its later tree costs that path the 15 ps that its setup slack lost. Its worst
hold path is ``beat_data[436]`` into entry 2. The scan shift check passed on H4's netlist (16 chains of
372 and 373 flops).

::

    PASS  slack        30 of 30 items passed, 480 s
    PASS  clocks       10 of 10 items passed, 915 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=4001.6 wire_length_um=2.227e+05 power_mw=18.637 period_ns=0.941
             setup_slack_ns=0.012435 hold_slack_ns=0.004459 ...
    SIGNOFF PASS ofec_gearbox: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels,
             goals, faults, record

Not checked
-----------

The whole run of H4 was made from a work tree that has no copy of the locked files beside it, so its lock
check compared nothing. No limits file was changed. It wrote the gearbox's rows of the sign-off record. The
top, the flat timing and the figures script were not run again on H4's views, so F1's 7.9% still stands in
the figures until they are. The gearbox's insertion rose from 241 ps to 256 ps, which moves its clock pin
against the lanes at the top. The lane's slack was not checked, because the lane at this commit does not
route (H5).
