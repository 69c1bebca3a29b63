Top back end
============

Runs T4 to T6, whole sign-off runs of the routed top with the partitions' routed views (layouts of the
partitions that runs L4 and B2 judged, for T6).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - verdict
     - WNS (ps)
     - worst hold (ps)
     - overflow
     - DRC
     - supply drop VDD / VSS
   * - T4
     - 612bf5f
     - FAIL
     - +32.5
     - +2.5
     - 0
     - 0
     - 3.35% / 3.79%
   * - T5
     - 5975f1d
     - FAIL
     - +36.5
     - +3.1
     - 0
     - 0
     - 5.1%
   * - T6
     - a0ca126
     - FAIL
     - +56.7
     - +6.2
     - 0
     - 0
     - 9.64% / 10.49%

Global routing over the partitions overflowed while the router held 25% of M6 in reserve. Over a lane
M6 is the only horizontal layer left to the top, and the payload and row buses are straight runs with no
pins on M6 or M7, so the reserve went down to 5% on M6, 10% on M7 and 15% on M4. The station band grew
from 40 to 48 rows, and a full global route follows the repair, since the incremental one left 46 tracks of
overflow. Global route then had no overflow.

============================================= ================
cut                                           tracks used
============================================= ================
M6 over the partitions                        570 to 751 of 1,189
M6 in the plain channels                      323 to 358
corridor between lanes 1 and 2, M2            250 of 960
corridor between lanes 1 and 2, M4            266 of 720
corridor between lanes 1 and 2, M6            180 of 540
============================================= ================

The supply drop is the top's open item. The M8 and M9 mesh over the partitions stays within 0.3%, and the
drop is in the tie-downs from M8 to the lanes' M5 straps. It doubled from T5 to T6 when the lane's straps
went from 3.024 to 6.048 um, which halved the tie-downs from 126 to 63 a net. A grid with M8 every 5 um
and four cut rows reached about 3.2% but closed enough M6 over the lanes that the buses overflowed by 19
tracks, and was reverted. The lane's strap pitch and the top's M6 budget for the buses have to be set
together.

::

    fail drop/VDD: 9.64 % (at most 2.5), 67.5 mV at u_lane3 (345.24, 73.17)

Clock figures of T6, extracted at SS with derates:

=========================================== ================= ==========
figure                                      measured          budget
=========================================== ================= ==========
corner pin to partition pins                210.6 to 218.9 ps 280 ps
partition pin spread                        8.3 ps            10 ps
top registers, insertion                    452.0 to 507.4 ps 520 ps
top registers against the lanes' mean       -21.2 to +34.2 ps 15 ps
gearbox leaves against the lanes' mean      -11.2 ps          10 ps
port skew (sign-off)                        12.9 ps           47 ps
=========================================== ================= ==========

One branch (station A of link 2 to 3 and the lanes' reset registers) lands 40 ps late, which only the
extraction shows.
