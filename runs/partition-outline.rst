Partition outline
=================

Runs P1, P1t, G1 and P2.

The plan sized a lane at 71 x 104 um from an estimate of 23,000 cells. The first synthesis gave 4,906
cells, so at 52% the lane's core needs only 3,883 um2, of which the four banks take 1,124 um2. At the
planned height of 104 um that is a core 38.6 um wide (P1t), narrower than the four banks (33.4 um) with
room for the wires that leave them. Its trial global route put 35% of the die over capacity, up to 361% at
the banks, because about 300 wires leave each pair of banks through the gap between them.

The banks were then placed in two pairs with their pins facing a 10 um channel each (MY and R0), which
fixes the lane's core width at 53.46 um. At 104 um height (P1) that gave 39% utilization, with 3.2% of the
die over capacity in a trial route (13% with 6 um channels). To start at the specified 52% with the width
that the banks set, the height came down to 270 rows, a die of 55.62 x 76.15 um (P2). The gearbox takes the
same height and its width from its area at 50%, 98.87 um. The lane's side pins now stand above the bank
band, next to the logic that takes them.

========== ================ ============= ================ ============
run        lane die (um)    utilization   lane WNS (ps)    gearbox WNS
========== ================ ============= ================ ============
P1, G1     55.62 x 104.0    39%           +12.2            +67.8
P2, G3     55.62 x 76.15    52%           +20.3            +66.1
========== ================ ============= ================ ============

The lower partitions cost the top horizontal tracks over the partitions, which the top's record follows.
Routing of the lane at 76.15 um has not been run yet.
