Top placement and congestion
============================

Runs T1 to T3.

T1 missed setup by 190 ps. Each lane's ``row_valid`` drove the enables of 256 station registers through
hold muxes. The station quarters and the output port register got clock gates, which took the top to
+134 ps (T2). The gates were first inferred in synthesis and are now instantiated in the RTL behind the
clock gate wrapper.

Global routing of T1 overflowed by 1,665 tracks. The M8 tie-downs of the top's grid closed 25 M6 tracks at
every partition strap, and the station band was too narrow for the mesh stations. Limiting the tie-downs to
two cut rows and widening the station band from 8.1 um to 10.8 um brought the overflow to 22 tracks (T2),
with 1 in the corridor.

========================================= ========= ========== ============
change                                    WNS (ps)  overflow   run
========================================= ========= ========== ============
first placement                           -190      1,665      T1
clock gates on the output station         +134
tie-downs limited to two cut rows                   382
station band 8.1 to 10.8 um                         22         T2
partitions 104 to 76.15 um tall           +128.3    530        T3
========================================= ========= ========== ============

With the partitions at 76.15 um (T3) M6 is the only horizontal layer that the top has over them, with
1,190 tracks across a lane against about 1,000 bus wires (the payload bus to the lanes and the coded rows
to the east strip). The overflow stands within the router's 25% reserve of M6, not beyond the physical
tracks. The fix is the next stage's work. The mesh band in the corridor shows no overflow in any run.
