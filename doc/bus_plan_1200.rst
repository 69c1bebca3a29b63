Bus plan
========

This page is written by ``flow/top/bus_plan.py`` from the routed top of run GT14 (commit 972435d). It gives what
the layout holds, traced from each bus's driving pin to its register, not what was planned.

History mesh
------------

Each link carries 64 bits from a lane's ``hist_out`` pins through station A and station B to a lane's
``hist_in`` pins. Positions are the centres of the stations' registers, in um from the die's
southwest corner. Repeaters are the buffers and inverters on the link's nets, gates are the reset
gating in front of the station registers, and wire length is for one bit from pin to pin.

.. list-table::
   :header-rows: 1

   * - link
     - station A (x, y)
     - station B (x, y)
     - repeaters
     - gates
     - wire a bit (um)
     - layers
   * - 0 to 0
     - 137, 10
     - 138, 11
     - 191
     - 128
     - 80
     - M5 42%, M4 23%, M3 21%, M2 9%, M6 5%
   * - 0 to 1
     - 171, 7
     - 180, 7
     - 241
     - 128
     - 177
     - M6 31%, M5 22%, M4 15%, M7 15%, M3 13%
   * - 0 to 2
     - 193, 7
     - 230, 8
     - 386
     - 128
     - 248
     - M6 32%, M4 22%, M5 19%, M7 11%, M3 10%, M2 6%
   * - 0 to 3
     - 211, 9
     - 275, 10
     - 420
     - 128
     - 302
     - M6 41%, M4 21%, M5 14%, M7 10%, M3 8%, M2 6%
   * - 1 to 0
     - 179, 8
     - 160, 11
     - 264
     - 128
     - 167
     - M4 28%, M6 23%, M5 22%, M3 12%, M7 8%, M2 6%
   * - 1 to 1
     - 205, 4
     - 206, 6
     - 139
     - 128
     - 102
     - M5 39%, M4 17%, M3 16%, M6 15%, M7 8%, M2 6%
   * - 1 to 2
     - 236, 7
     - 246, 8
     - 257
     - 128
     - 188
     - M6 24%, M5 21%, M4 20%, M7 16%, M3 13%, M2 6%
   * - 1 to 3
     - 256, 8
     - 296, 8
     - 340
     - 128
     - 216
     - M6 34%, M4 23%, M5 17%, M3 10%, M7 9%, M2 7%
   * - 2 to 0
     - 220, 7
     - 184, 8
     - 338
     - 128
     - 249
     - M6 36%, M4 23%, M5 17%, M7 11%, M3 9%, M2 5%
   * - 2 to 1
     - 244, 6
     - 228, 8
     - 239
     - 128
     - 173
     - M6 29%, M5 21%, M4 19%, M7 14%, M3 12%, M2 6%
   * - 2 to 2
     - 272, 5
     - 273, 6
     - 136
     - 128
     - 101
     - M5 39%, M6 21%, M3 13%, M7 12%, M4 10%, M2 5%
   * - 2 to 3
     - 301, 7
     - 310, 8
     - 298
     - 128
     - 190
     - M6 25%, M5 24%, M7 17%, M4 17%, M3 11%, M2 5%
   * - 3 to 0
     - 267, 8
     - 203, 10
     - 472
     - 129
     - 307
     - M6 44%, M7 17%, M4 16%, M5 10%, M3 7%, M2 5%
   * - 3 to 1
     - 285, 5
     - 250, 7
     - 352
     - 128
     - 240
     - M6 30%, M4 26%, M5 18%, M7 12%, M3 9%, M2 5%
   * - 3 to 2
     - 311, 9
     - 292, 10
     - 274
     - 128
     - 154
     - M4 24%, M6 24%, M5 21%, M7 14%, M3 12%, M2 6%
   * - 3 to 3
     - 339, 10
     - 339, 11
     - 145
     - 128
     - 82
     - M5 45%, M4 21%, M3 18%, M6 8%, M2 7%

Payload and coded-row buses
---------------------------

.. list-table::
   :header-rows: 1

   * - bus
     - wires
     - repeaters
     - layers
   * - payload, gearbox to lanes
     - 888
     - 3560
     - M6 45%, M7 20%, M4 10%, M5 10%, M3 8%, M2 6%
   * - coded rows, lanes to the output station
     - 1,024
     - 3444
     - M6 45%, M7 23%, M4 12%, M5 8%, M2 7%, M3 5%
