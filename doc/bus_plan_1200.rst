Bus plan
========

This page is written by ``flow/top/bus_plan.py`` from the routed top of run GT15 (commit 826a9c2). It gives what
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
     - 144
     - 128
     - 83
     - M5 37%, M4 24%, M3 22%, M2 9%, M6 6%
   * - 0 to 1
     - 170, 7
     - 180, 7
     - 256
     - 131
     - 177
     - M6 29%, M5 22%, M4 17%, M7 14%, M3 13%, M2 6%
   * - 0 to 2
     - 193, 6
     - 228, 7
     - 400
     - 128
     - 249
     - M6 30%, M4 23%, M5 19%, M7 12%, M3 10%, M2 5%
   * - 0 to 3
     - 211, 9
     - 273, 10
     - 406
     - 128
     - 294
     - M6 41%, M4 21%, M5 14%, M7 12%, M3 7%, M2 6%
   * - 1 to 0
     - 180, 8
     - 162, 10
     - 239
     - 128
     - 173
     - M6 30%, M4 23%, M5 22%, M3 11%, M7 10%, M2 5%
   * - 1 to 1
     - 205, 4
     - 206, 5
     - 137
     - 128
     - 101
     - M5 38%, M4 18%, M3 18%, M6 14%, M7 7%, M2 5%
   * - 1 to 2
     - 236, 8
     - 245, 9
     - 244
     - 128
     - 180
     - M6 23%, M5 22%, M4 22%, M7 14%, M3 14%, M2 5%
   * - 1 to 3
     - 256, 8
     - 293, 9
     - 334
     - 128
     - 231
     - M6 34%, M4 21%, M5 19%, M7 12%, M3 9%
   * - 2 to 0
     - 221, 8
     - 184, 8
     - 338
     - 128
     - 260
     - M6 37%, M4 20%, M7 16%, M5 15%, M3 7%
   * - 2 to 1
     - 244, 6
     - 230, 7
     - 244
     - 128
     - 178
     - M6 30%, M5 21%, M4 18%, M7 15%, M3 12%
   * - 2 to 2
     - 272, 5
     - 273, 5
     - 142
     - 128
     - 99
     - M5 40%, M6 18%, M4 14%, M3 13%, M7 11%
   * - 2 to 3
     - 300, 7
     - 309, 8
     - 304
     - 128
     - 187
     - M5 24%, M4 23%, M6 20%, M7 15%, M3 12%
   * - 3 to 0
     - 268, 9
     - 204, 10
     - 465
     - 128
     - 317
     - M6 40%, M4 19%, M7 17%, M5 11%, M3 7%, M2 5%
   * - 3 to 1
     - 286, 5
     - 252, 6
     - 424
     - 128
     - 242
     - M6 29%, M4 23%, M5 18%, M7 14%, M3 10%, M2 6%
   * - 3 to 2
     - 310, 9
     - 295, 9
     - 263
     - 128
     - 159
     - M6 24%, M5 23%, M4 22%, M3 12%, M7 12%, M2 6%
   * - 3 to 3
     - 339, 10
     - 340, 11
     - 137
     - 128
     - 79
     - M5 41%, M3 21%, M4 20%, M6 9%, M2 7%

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
     - 3509
     - M6 46%, M7 20%, M4 10%, M5 10%, M3 8%, M2 6%
   * - coded rows, lanes to the output station
     - 1,024
     - 3391
     - M6 45%, M7 23%, M4 12%, M5 8%, M2 7%, M3 5%
