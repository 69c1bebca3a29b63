Bus plan
========

This page is written by ``flow/top/bus_plan.py`` from the routed top of run T6 (layout of commit a0ca126). It gives what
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
     - 139, 8
     - 139, 9
     - 152
     - 128
     - 103
     - M5 34%, M4 24%, M3 15%, M6 11%, M2 9%, M7 7%
   * - 0 to 1
     - 179, 7
     - 190, 7
     - 328
     - 128
     - 185
     - M6 30%, M5 20%, M7 19%, M3 15%, M4 11%
   * - 0 to 2
     - 200, 7
     - 238, 9
     - 277
     - 128
     - 184
     - M6 28%, M4 26%, M5 19%, M7 12%, M3 10%, M2 6%
   * - 0 to 3
     - 222, 7
     - 276, 7
     - 382
     - 128
     - 271
     - M6 45%, M7 16%, M4 16%, M5 11%, M3 7%, M2 5%
   * - 1 to 0
     - 185, 6
     - 171, 11
     - 234
     - 128
     - 152
     - M6 30%, M5 22%, M4 21%, M3 12%, M7 9%, M2 5%
   * - 1 to 1
     - 209, 6
     - 209, 7
     - 136
     - 129
     - 100
     - M5 38%, M7 18%, M3 15%, M6 15%, M4 9%
   * - 1 to 2
     - 245, 6
     - 259, 6
     - 235
     - 128
     - 123
     - M5 27%, M6 19%, M4 17%, M3 17%, M7 13%, M2 7%
   * - 1 to 3
     - 265, 8
     - 300, 9
     - 264
     - 128
     - 177
     - M4 27%, M6 26%, M5 20%, M3 11%, M7 9%, M2 7%
   * - 2 to 0
     - 228, 7
     - 192, 8
     - 299
     - 128
     - 202
     - M6 32%, M4 27%, M5 15%, M7 13%, M3 8%, M2 5%
   * - 2 to 1
     - 251, 6
     - 235, 8
     - 237
     - 128
     - 131
     - M5 25%, M4 22%, M6 19%, M3 14%, M7 13%, M2 7%
   * - 2 to 2
     - 285, 6
     - 285, 7
     - 146
     - 128
     - 96
     - M5 39%, M3 18%, M6 16%, M7 13%, M4 10%
   * - 2 to 3
     - 309, 8
     - 316, 9
     - 249
     - 128
     - 124
     - M5 31%, M4 22%, M6 19%, M3 16%, M2 6%, M7 5%
   * - 3 to 0
     - 275, 8
     - 214, 9
     - 404
     - 129
     - 268
     - M6 41%, M7 18%, M4 17%, M5 12%, M3 7%
   * - 3 to 1
     - 294, 8
     - 255, 8
     - 260
     - 128
     - 210
     - M6 32%, M4 24%, M5 16%, M7 14%, M3 7%, M2 6%
   * - 3 to 2
     - 318, 5
     - 303, 6
     - 437
     - 128
     - 159
     - M6 23%, M7 22%, M5 17%, M3 16%, M4 14%, M2 7%
   * - 3 to 3
     - 349, 10
     - 350, 11
     - 267
     - 128
     - 199
     - M6 30%, M7 28%, M5 17%, M4 11%, M3 10%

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
     - 2664
     - M6 65%, M4 10%, M5 9%, M7 8%, M3 6%
   * - coded rows, lanes to the output station
     - 1,024
     - 2661
     - M6 58%, M4 14%, M7 12%, M2 7%, M5 5%
