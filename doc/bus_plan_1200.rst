Bus plan
========

This page is written by ``flow/top/bus_plan.py`` from the routed top of run GT8 (commit 75a1137). It gives what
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
     - 136
     - 128
     - 81
     - M5 39%, M4 24%, M3 22%, M2 8%
   * - 0 to 1
     - 170, 8
     - 180, 9
     - 237
     - 129
     - 183
     - M6 30%, M5 21%, M4 18%, M7 15%, M3 12%, M2 5%
   * - 0 to 2
     - 193, 7
     - 230, 8
     - 384
     - 128
     - 247
     - M6 32%, M4 23%, M5 19%, M7 12%, M3 9%, M2 5%
   * - 0 to 3
     - 212, 9
     - 275, 10
     - 443
     - 128
     - 306
     - M6 41%, M4 19%, M5 14%, M7 13%, M3 8%, M2 5%
   * - 1 to 0
     - 178, 6
     - 161, 10
     - 252
     - 128
     - 176
     - M6 27%, M4 23%, M5 21%, M3 12%, M7 11%, M2 5%
   * - 1 to 1
     - 205, 5
     - 206, 6
     - 142
     - 128
     - 102
     - M5 36%, M3 18%, M6 17%, M4 15%, M7 9%
   * - 1 to 2
     - 235, 7
     - 246, 8
     - 229
     - 128
     - 175
     - M6 24%, M5 24%, M4 21%, M7 15%, M3 11%, M2 5%
   * - 1 to 3
     - 256, 8
     - 295, 8
     - 314
     - 128
     - 223
     - M6 36%, M4 20%, M5 19%, M7 13%, M3 8%
   * - 2 to 0
     - 221, 8
     - 184, 8
     - 329
     - 128
     - 258
     - M6 35%, M4 22%, M5 17%, M7 15%, M3 7%
   * - 2 to 1
     - 243, 5
     - 230, 7
     - 232
     - 128
     - 178
     - M6 28%, M5 21%, M4 19%, M7 16%, M3 11%
   * - 2 to 2
     - 272, 6
     - 274, 7
     - 137
     - 128
     - 99
     - M5 37%, M6 18%, M3 16%, M4 15%, M7 9%, M2 5%
   * - 2 to 3
     - 300, 8
     - 311, 9
     - 306
     - 128
     - 187
     - M5 24%, M4 23%, M6 21%, M7 15%, M3 13%
   * - 3 to 0
     - 267, 7
     - 202, 9
     - 457
     - 128
     - 317
     - M6 44%, M7 19%, M4 17%, M5 9%, M3 6%
   * - 3 to 1
     - 285, 6
     - 251, 7
     - 366
     - 128
     - 234
     - M6 32%, M4 23%, M5 17%, M7 15%, M3 8%, M2 5%
   * - 3 to 2
     - 310, 8
     - 293, 8
     - 268
     - 128
     - 171
     - M6 27%, M5 22%, M4 19%, M7 14%, M3 13%
   * - 3 to 3
     - 338, 10
     - 339, 11
     - 146
     - 128
     - 80
     - M5 43%, M4 20%, M3 19%, M6 8%, M2 7%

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
     - 3503
     - M6 46%, M7 21%, M4 10%, M5 10%, M3 7%, M2 6%
   * - coded rows, lanes to the output station
     - 1,024
     - 3397
     - M6 45%, M7 24%, M4 11%, M5 8%, M2 7%
