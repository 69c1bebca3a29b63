Bus plan
========

This page is written by ``flow/top/bus_plan.py`` from the routed top of run T11 at commit 868c61e. It gives what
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
     - 137, 11
     - 202
     - 128
     - 88
     - M5 40%, M4 22%, M3 19%, M6 9%, M2 8%
   * - 0 to 1
     - 170, 8
     - 179, 8
     - 250
     - 130
     - 173
     - M6 28%, M5 22%, M4 19%, M3 13%, M7 12%, M2 6%
   * - 0 to 2
     - 191, 7
     - 228, 9
     - 364
     - 128
     - 246
     - M6 32%, M4 22%, M5 19%, M7 12%, M3 10%
   * - 0 to 3
     - 208, 8
     - 275, 10
     - 439
     - 128
     - 315
     - M6 39%, M4 20%, M5 14%, M7 13%, M3 8%, M2 6%
   * - 1 to 0
     - 178, 7
     - 160, 10
     - 271
     - 128
     - 166
     - M4 25%, M6 25%, M5 23%, M3 12%, M7 10%, M2 5%
   * - 1 to 1
     - 204, 5
     - 204, 6
     - 141
     - 128
     - 107
     - M5 36%, M3 17%, M6 16%, M4 15%, M7 11%
   * - 1 to 2
     - 234, 6
     - 244, 6
     - 194
     - 128
     - 163
     - M6 28%, M5 26%, M4 20%, M7 12%, M3 11%
   * - 1 to 3
     - 256, 8
     - 297, 9
     - 317
     - 128
     - 212
     - M6 34%, M4 25%, M5 18%, M3 9%, M7 9%, M2 5%
   * - 2 to 0
     - 219, 7
     - 183, 7
     - 326
     - 128
     - 244
     - M6 34%, M4 22%, M5 17%, M7 13%, M3 8%, M2 5%
   * - 2 to 1
     - 244, 7
     - 231, 8
     - 227
     - 128
     - 168
     - M6 26%, M4 22%, M5 22%, M3 13%, M7 12%, M2 6%
   * - 2 to 2
     - 272, 6
     - 273, 7
     - 129
     - 128
     - 98
     - M5 37%, M6 18%, M3 17%, M4 15%, M7 9%
   * - 2 to 3
     - 301, 7
     - 311, 8
     - 285
     - 128
     - 189
     - M4 23%, M5 23%, M6 21%, M7 17%, M3 11%, M2 5%
   * - 3 to 0
     - 267, 7
     - 206, 9
     - 496
     - 128
     - 333
     - M6 41%, M7 17%, M4 17%, M5 13%, M3 7%
   * - 3 to 1
     - 285, 7
     - 249, 8
     - 387
     - 128
     - 256
     - M6 35%, M4 20%, M5 17%, M7 14%, M3 8%
   * - 3 to 2
     - 309, 7
     - 290, 8
     - 272
     - 129
     - 173
     - M6 25%, M5 23%, M4 21%, M7 13%, M3 12%, M2 5%
   * - 3 to 3
     - 338, 10
     - 338, 11
     - 130
     - 128
     - 83
     - M5 41%, M4 19%, M3 18%, M6 12%, M2 6%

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
     - 3382
     - M6 44%, M7 23%, M5 11%, M4 11%, M3 7%, M2 5%
   * - coded rows, lanes to the output station
     - 1,024
     - 3318
     - M6 46%, M7 23%, M4 11%, M2 7%, M5 7%
