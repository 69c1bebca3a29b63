Partition back end
==================

Runs L1 to L4 (lane) and B1 and B2 (gearbox), each a whole sign-off run on a routed, filled and
extracted layout. Setup is at SS and hold at FF, as the sign-off command reports them.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - verdict
     - WNS (ps)
     - TNS
     - worst hold (ps)
     - DRC
     - cell area (um2)
   * - L1
     - 5a35410
     - FAIL
     - -34.2
     - -597 ps, 69 endpoints
     - -20.6
     - 0
     - 1,016.6
   * - L2
     - b8e4c58
     - FAIL
     - -14.9
     - -85 ps, 24 endpoints
     - -16.0
     - 0
     - 1,080.4
   * - L3
     - 710b7a4
     - FAIL
     - -22.3
     - -94 ps, 19 endpoints
     - -26.5
     - 0
     - 1,073.9
   * - L4
     - 9bfb3d4
     - OPEN
     - -7.8
     - -58 ps, 17 endpoints
     - +3.8
     - 0
     - 1,084.5
   * - B1
     - 710b7a4
     - FAIL (record only)
     - +25.9
     - 0
     - +3.8
     - 0
     - 4,139.4
   * - B2
     - 1310d69
     - OPEN (record only)
     - +27.2
     - 0
     - +6.2
     - 0
     - 4,176.8

L1 failed on 222 ports that met logic with no buffer, on a 0.96% supply drop at the bank clock buffers, and
on setup from ``pay_valid`` to the banks' read address. The flow's own final reports had been timing
without wire parasitics, because the extracted SPEF was never read back. The SPEF is now read back with
the sign-off's via resistances, ports get buffers, and the bank clock buffers stand above the bank band.

::

    fail port_buffers: 222 ports meet logic with no buffer
    fail drop/VDD: 0.95657 % (at most 0.5), 6.7 mV at clkbuf_bank_0 (11.124, 34.29)

L2 left 24 slew misses on the scan enable, which the case analysis had kept from repair. It is repaired with
the case lifted.

L3 showed a real conflict of budgets. The banks' read address is a mux of ``pay_valid`` in the RTL, so one
path had to meet the banks' 50 ps setup at SS within the 273 ps that a 640 ps input budget left, and their
50 ps hold at FF, which no placement of delay cells could do at once (setup -22 ps, hold -26 ps). The
specification's port budgets now give adv 413 ps inside the lane and 113 ps inside the gearbox, whose two
adv registers are clocked a buffer ahead of its tree to meet it. In L4 the bank hold misses were gone.

::

    fail setup/func/SS: -0.022309 ns (at least 0), pay_valid to u_output_gate.u_icg/ENA
    fail hold/func/FF: -0.026453 ns (at least 0), pay_valid to g_bank[1].u_sram.u_macro/raddr_in[4]

L4 is open on 17 mesh inputs into ``hist_in_q`` (-7.8 ps; the sign-off's extraction reads them about 8 ps
slower than the flow's, and a 15 ps repair margin made it -47 ps), and on the lane's supply drop (0.59% and
0.62% against 0.5%) at port buffers at the foot of the bank channels. Straps at 3.024 um and 4.536 um
took enough M5 tracks from the channels that detailed routing no longer closed.

=================== =========== =========== ==========
figure              lane (L4)   gearbox     limit
=================== =========== =========== ==========
clock insertion     255 ps      241 ps      240 ps
clock skew          21 ps       19 ps       40 ps
hold cell area      5.3%        7.6%        8%
SLVT share          0.8%        1.8%        32%
=================== =========== =========== ==========

Both clock trees are over their insertion budget. The bank's Liberty power is 5.86 mW at the workload,
above the specified 3 mW, and the sign-off command takes no negative added power, so the lane's power and
drop figures are pessimistic.

L6 judged the layout of L4 again with the lane's mesh input budget at 680 ps instead of 700 ps. Flat timing
(run F1) had every path from station B into a lane meeting with more than 150 ps in hand, so 20 ps of the
top's share moved into the lane, and the 17 mesh inputs then met (+3.4 ps). The layout was not rebuilt
with the new budget; a rebuild from this commit repairs against it. The lane is open on its supply drop
alone.
