Crestline-OFEC specification
============================

Crestline-OFEC is the open-FEC zipper encoder on the transmit path of a coherent DSP, between the client
framer and the symbol mapper. It takes 1024-bit payload beats and emits eight 128-bit coded rows in every
cycle of the main clock, which is 1,024 coded bits (888 payload bits) a cycle. Release 1.3 runs the clock at
1.0625 GHz (941 ps), or 1.09 Tb/s. Release 2.0 is the 1.2 GHz speed grade of release 1.3 on new base layers,
with the clock at 833 ps, or 1.23 Tb/s. Its ports, registers and cycle timing are those of release 1.3, and
its RTL differs only where a path needed a shorter reach (Release 2.0). It is built in ASAP7 as one top level
(``ofec_top``) with five hard partitions: one gearbox (``ofec_gearbox``) and four identical encoder lanes
(``ofec_lane``).

The ports and registers are specified in the interface specification. This page fixes the code, the
interleave, the pipeline, the clocks, the floorplan and the budgets that the RTL, the constraints and the
layout share.

Terms
-----

======== ======================================================================================
term     meaning
======== ======================================================================================
row      128 coded bits: the new half of one codeword
set      the eight rows that the encoder emits on one advancing cycle (rows 0 to 7)
block    two sets (16 rows), the unit that ``pay_sof`` and ``row_bstart`` mark
set n    the set with index n, counted from 0 at the last encoder restart
adv      a clock edge at which the encoder advances: the gearbox's set valid register is 1
lane k   encoder lane partition k (``u_lane0`` to ``u_lane3``); it computes rows 2k and 2k+1
======== ======================================================================================

Code
----

Each row is the new half of a codeword of the extended BCH(256,239) code. The base code is the binary
BCH(255,239) code with t = 2 over GF(2^8), built on the primitive polynomial
p(x) = x^8 + x^4 + x^3 + x^2 + 1. Its generator is g(x) = m1(x) m3(x), where m1 and m3 are the minimal
polynomials of alpha and alpha^3, so g(x) has degree 16. An overall even-parity bit extends it to 256 bits.

A codeword holds 128 old bits O[127:0], 111 payload bits P[110:0] and 17 parity bits. The 239 information
bits are u[j] = O[j] for j < 128 and u[j] = P[j - 128] for 128 <= j < 239. The base codeword is systematic:
c(x) = x^16 u(x) + r(x), with r(x) = x^16 u(x) mod g(x), so c[16 + j] = u[j] and c[i] = r[i] for i < 16.
The extension bit is c[255] = c[0] xor c[1] xor ... xor c[254], so the 256 bits have even weight.

The row (the new half) is:

============= ===========================================
row bits      content
============= ===========================================
[110:0]       P[110:0]
[126:111]     r[15:0] (row bit 111 + i holds r[i])
[127]         c[255], the extension bit
============= ===========================================

Every parity bit is a fixed XOR of information bits, so the lane computes it with a wide XOR array. The
reference model derives g(x) from p(x) and the parity matrix from g(x), and checks that every emitted
codeword has zero syndromes S1 and S3 and even weight.

Interleave and history
----------------------

Row r of a set (r = 0 to 7) is computed by lane k = r / 2, as its row h = r mod 2. Column c of a row
(c = 0 to 127) lies in column group g = c / 32 and piece q = (c mod 32) / 8, and belongs to destination
row c mod 8.

Each lane has four history banks. Bank g of lane k holds, at address (n mod 128), the 64-bit word
W(k, g, n) = {row 2k+1 of set n, bits 32g+31 to 32g; row 2k of set n, bits 32g+31 to 32g}, that is, row 2k
in word bits [31:0] and row 2k+1 in word bits [63:32]. The four banks of the four lanes hold 128 sets, a
history of 128 kbit.

The interleave map sends column c of row 2k+p of set n (p = 0 or 1) to row c mod 8 of set
n + D(k, g) + q, with

    D(k, g) = 8 + 7 (4g + k),    k, g in 0 to 3.

D gives 16 delays from 8 to 113 sets, 7 apart, so for each source lane the 16 delays D(k, g) + q (8 to
116) are distinct. Destination row 2j+h of set m (j = 0 to 3, h = 0 or 1) takes its old bits from every
source lane k, bank g, piece q and source row p:

    O[32g + 8q + 2k + p] = row 2k+p of set m - D(k, g) - q, bit 32g + 8q + 2j + h.

Each destination row takes its 128 old bits from 128 different earlier rows, and the 128 bits of a row go
to 128 different later rows. Every stored bit is read exactly once, so every bit lies in exactly two
codewords, and two codewords share at most one bit. The map is this design's own. Conformance to the
published open-FEC interleave is not checked, because that document is not available to the project.

The word W(k, g, n) is read once, when the encoder computes set n + D(k, g), and it is cut into sixteen
4-bit pieces. Piece (q, j) of bank g holds columns 32g + 8q + 2j and 32g + 8q + 2j + 1 of both rows, and
mesh link k to j carries pieces (q, j) of all four banks. Bit L of the link (L = 0 to 63) is

    L = 16g + 4q + 2p + b:    row 2k+p of the word's set, column 32g + 8q + 2j + b,    b = 0 or 1,

so every link carries a fixed 64-bit slice of the lane's 256-bit read word. The destination lane delays
piece q by q more adv edges after its history input register, so a piece read for set n + D(k, g) is
used for set n + D(k, g) + q. The delays hold 384 registers in each lane (64 for piece 1, 128 for piece 2
and 192 for piece 3).

Until a source set exists, its bits read as zero: bits for set m from source lane k, bank g and piece q
are zero when m - D(k, g) - q < 0. The SRAMs are not reset, and the piece delays keep data from before a
restart, so the zeroing is applied where the destination lane takes each piece into its parity arrays,
from its own count of sets since the last restart. The count saturates at 127, above the largest threshold
D(k, g) + q of 116.

History loop and pipeline
-------------------------

The loop from a row to the first row that reads it must close in 8 cycles, the smallest delay. In the table
E is the edge at which the row register of set n is loaded; the stages hold when the encoder advances on
every cycle.

===== =========================================================================== =====
edge  stage                                                                       level
===== =========================================================================== =====
E     row register of set n (``row_q``): SRAM write data and lane row port        lane
E+1   SRAM write of set n                                                         lane
E+2   SRAM read of the word that set n+8 needs (bank 0 of lane 0)                 lane
E+3   history output port register (``hist_out_q``)                               lane
E+4   mesh station A                                                              top
E+5   mesh station B                                                              top
E+6   history input register (``hist_in_q``) and payload register (``pay_q``)     lane
E+7   parity stage 1                                                              lane
E+8   row register of set n+8                                                     lane
===== =========================================================================== =====

The mesh latency is 3 cycles from ``hist_out_q`` to ``hist_in_q`` on all 16 links, the four local links
included. No stage may be added inside the loop.

Stalls
~~~~~~

The encoder advances only when a full payload set is ready. The gearbox's set valid register drives every
lane's ``pay_valid`` pin and the enables of the clock gates of the mesh stations, so every lane loads
``pay_q`` and the mesh shifts on the same edge (adv).

* ``hist_out_q``, mesh stations A and B and ``hist_in_q`` shift only on adv. Their clock gates also open
  while the clk domain is in reset, so that the reset reaches every register. In release 2.0 the gates of a
  mesh link open while the link's own reset register is low.
* The set counter, the zeroing flags and the SRAM read and write pointers are never behind a clock gate.
* The SRAM read port reads on every cycle. Its address is taken from a register when the encoder stalls,
  and from that register's next value on an adv edge, so the word read at any edge is always the one for
  the pointer value after that edge. During a stall the same word is read again.
* The parity pipeline, the row register, the SRAM write and the output path carry a valid bit and never
  stall. A coded row leaves a fixed number of cycles after its payload set, and a write always lands
  before the read that needs it.

With sets written at the row index n and read for set m at address (m - D) mod 128, a read and a write in
the same cycle are for sets that differ by D - 7 to D - 4 (D - 4 to D - 2 at ROWS_PER_LANE = 1), never a
multiple of 128, so within one run they never meet at one address. After a restart the sets of the old run
that are still in the parity pipeline are written at their old indices while the banks already read for the
new count, so a read and a write can meet at one address. Such a read is always for a source set below 0,
whose bits the start-up zeroing replaces, and the write port is independent of the read port, so the write
lands and no coded row changes.

Gearbox
-------

The gearbox packs the stream of accepted beats into sets. The stream is the concatenation of the accepted
beats, bit 0 of each beat first. Set s of a block-aligned stream holds stream bits 888s to 888s+887, and
row r of the set holds the set's bits 111r to 111r+110 as its payload P[110:0].

Timing, counted in cycles of clk, for a beat on the ports in cycle c:

* the input station captures it at the end of cycle c;
* the gearbox accepts it or drops it at the end of cycle c+1, and an accepted beat is in the buffer from
  cycle c+2 on;
* in each cycle t the gearbox emits a set when the buffer holds at least 888 bits at the start of t; the
  set passes the packing register (end of t) and the output register (end of t+1), so ``set_valid`` is 1
  in cycle t+2.

The packing register (``coarse_q``) takes the set from a rotation of the four-entry queue in 64-bit steps,
selected by position = {head, offset} bits 8 to 3, and the output register applies the byte shift of
bits 2 to 0. Each rotation level is a row of 2-way multiplexers, of which the packing register needs 2,928
(level 8, applied first), 1,904, 1,392, 1,136, 1,008 and 944 (level 3). In release 1.3 the ``head`` and
``offset`` registers select every level directly. In release 2.0 each level's row is cut into slices of 32
multiplexers, and every slice takes its own copy of the level's select (``u_pack.g_level[L].select_q``),
294 copies in all (92, 60, 44, 36, 32 and 30). The copies are loaded at every edge from the value that
``head`` and ``offset`` take at that edge (``select_next``), reset included, so each copy equals its bit
of position in every cycle, and the multiplexers are those of release 1.3. Synthesis keeps registers as
written, so it does not merge the copies.

Buffer and drop rule
~~~~~~~~~~~~~~~~~~~~

The buffer holds four beats (4,096 bits) as a queue of whole beats, and the set being emitted may start
anywhere inside the oldest beat. A beat is accepted when, after the set that leaves in the same cycle, at
most three of the four entries are occupied, otherwise it is dropped and counted. A buffer that holds 2,784
bits or fewer after that cycle's set always has a free entry, so it takes the arriving beat.

Admitted input pattern
~~~~~~~~~~~~~~~~~~~~~~

At 111 beats in 128 cycles the gearbox has no spare output rate, so its queue never drains, and the wait
depends on where the idle cycles fall. The latency and throughput targets are specified for one input
pattern, the evenly spread one: counting from a start phase p (0 to 127), cycle i carries a beat exactly
when floor(111 (i + p + 1) / 128) differs from floor(111 (i + p) / 128). Under this pattern a payload bit
waits at most 3 cycles in the buffer. Other patterns are tested for drops, counters and alignment, not for
latency.

Alignment
~~~~~~~~~

``pay_sof`` marks the beat whose bit 0 starts a block. With MODE.ALIGN at 0 the gearbox ignores
``pay_sof`` and the first accepted beat after a restart starts block 0. With MODE.ALIGN at 1:

* after a restart the gearbox is unlocked. It ignores beats (they are neither accepted nor dropped) until a
  beat with ``pay_sof`` arrives, accepts that beat, starts block 0 at its bit 0 and becomes locked;
* when locked, every beat with ``pay_sof`` that reaches the gearbox is checked before the drop decision. Its
  bit 0 is aligned when the number of stream bits accepted since the last restart is a multiple of 1,776
  (one block), which happens once every 111 beats. A beat that is not aligned is a slip, and SLIPS counts
  it. With BLOCK_ALIGN.RELOCK at 1 the gearbox then restarts the encoder at that beat: the beat is accepted,
  every buffered bit ahead of it and the set in the packing register are discarded (the set that left the
  buffer in cycle c, for a slip beat on the ports in cycle c), no set leaves the buffer in cycle c+1, and
  block 0 starts at its bit 0. With RELOCK at 0 the slip is only counted, and the beat is accepted or
  dropped as any other.

Since a restart empties the buffer, the beat that locks or relocks always finds room.

Restart
~~~~~~~

The encoder restarts when its enable rises (MODE.ENABLE seen by the clk domain), on a relock, and after the
clk domain's reset. On a restart the gearbox empties its buffer, and no set leaves it in the cycle of the
restart. Its first set after the restart carries ``set_restart``. Every lane then counts that set as set 0,
applies the start-up zeroing, and ``row_bstart`` marks sets 0, 2, 4 and so on. Sets already emitted before
the restart are completed and leave the output normally.

With MODE.ENABLE at 0 the gearbox accepts no beat (beats are neither accepted nor dropped), emits no set,
and holds its buffer empty. Sets that left the buffer before ENABLE fell complete.

Latency
-------

The latency of a set is the number of cycles from the cycle in which the earliest beat that holds one of
its payload bits is on ``pay_data`` to the cycle in which the set's rows are on ``row_data``, with
``row_valid`` at 1. Without waiting in the buffer it is 9 cycles:

=============================== ======
stage                           cycles
=============================== ======
input station register          1
gearbox buffer write            1
packing register                1
gearbox output register         1
``pay_q`` in the lane           1
parity stage 1                  1
row register (``row_q``)        1
output row station              1
output port register            1
=============================== ======

Under the admitted pattern a bit waits at most 3 cycles, so the latency is at most 12 cycles, against the
specification's limit of 13. The mesh latency is 3 cycles on every link, against its limit of 3.

Lane
----

Each lane holds four history banks (``fakeregfile_128x64`` behind the wrapper ``ofec_sram_2p``), the set
counter and pointers, the start-up zeroing, two parity arrays (``ofec_parity``) and the row register. The
bank write port writes the word W(k, g, n) of the row register's set. The bank read port of bank g reads
address (m - D(lane_id, g)) mod 128 for the set m that will be loaded into the destinations'
``hist_in_q`` four adv edges later. ``hist_out`` carries link k to j in bits [32Rj+32R-1:32Rj], in the order that
the interleave gives. After ``hist_in_q`` the lane delays pieces 1 to 3 by one to three sets, and
applies the start-up zeroing to each piece as it enters the parity arrays.

The zeroing masks each piece with a flag that is 1 when the set count (``set_count_q``) has reached the
piece's threshold D(k, g) + q. In release 1.3 each flag is a compare of the count, in front of parity
stage 1. In release 2.0 each of the 64 distinct thresholds has a flag register (``source_ready``, from
``g_ready[q].g_source[k].g_bank[g].ready_q``), loaded at every edge from the value that the count takes at
that edge (``set_count_next``), so that the flag equals the compare of ``set_count_q`` in every cycle. Its
reset value is the compare of a count of 0, which is 0 for every threshold. Only the masking AND is left in
front of the parity arrays, and the compare moves behind the set counter.

Each parity array takes one row's 128 old bits and 111 payload bits and gives the 17 parity bits in two
stages: partial XOR sums in parity stage 1, and their final XOR in front of the row register.

Top
---

The top holds:

* ``ofec_clkrst``: the reset synchronizer of ``rst_n`` and the registered resets of the partitions and of the
  top;
* ``ofec_in_station``: the payload input port registers;
* ``ofec_mesh``: 16 links of 32R bits (R is ROWS_PER_LANE), each with stations A and B, behind clock gates
  enabled by adv; link k to j takes ``hist_out[32Rj+32R-1:32Rj]`` of lane k and drives
  ``hist_in[32Rk+32R-1:32Rk]`` of lane j, with the same bit order at both ends. In release 2.0 each link
  (``ofec_mesh_link``) also holds its own reset register;
* ``ofec_out_station``: the output row station and the output port registers;
* ``ofec_regs``: the AHB-Lite register block, the configuration and counter crossings and the counters.

Sizing parameter
----------------

ROWS_PER_LANE is 2 in this design, and 1 for the 400G variant at half the throughput. A set has eight rows
in both. At 1 a set takes two cycles: a lane computes rows 2k and 2k+1 in turn with one parity array, writes
each bank word as two masked 32-bit halves at the same address, and sends it over the mesh as two 32-bit
halves. The code, the map and the 128-kbit history are the same, and the loop takes 16 cycles. The lane's
ports narrow with the parameter (``pay_data`` 111 x ROWS_PER_LANE bits, ``row_data``, ``hist_out`` and
``hist_in`` 128 x ROWS_PER_LANE bits).

At 1 the gearbox emits each set as two half-sets on two consecutive cycles. Half h carries the payload of
row 2k+h in ``set_data[111k+110:111k]`` for lane k, and ``set_restart`` comes with half 0 of set 0. A lane
computes row 2k+h in the cycle of half h, and its bank writes that row's half of the word under the write
mask. In half h, link k to j carries the bits of the link's slice with b = h, which are the old bits that
destination row 2j+h needs: bit 8g + 2q + p of ``hist_out[32j+31:32j]`` is row 2k+p, column
32g + 8q + 2j + h, of the word read in that half, and it lands at the same bit of the destination's
``hist_in[32k+31:32k]``. The mesh stations and ``hist_in_q`` advance on every half,
so the mesh latency stays 3 cycles, and a piece delay of q sets is 2q adv edges. The top's
ports do not change: the output row station collects both halves and presents the whole set for one cycle.
At 1 a set leaves the buffer at most every other cycle, when the buffer holds at least 888 bits at the start
of the cycle, and its bits leave the buffer in that cycle for the drop rule. Its rows are on the ports 8
cycles later. The admitted pattern has 111 beats in 256 cycles (256 in place of 128 in the formula), under
which the latency is 10 to 15 cycles.
The parameter is set once for the whole design, as ``ROWS_PER_LANE`` in the package ``ofec_pkg``, from the
define ``OFEC_ROWS_PER_LANE`` (default 2), because partitions are instantiated without parameter overrides.

Clocks and resets
-----------------

================== ======== ============================================================
clock              period   use
================== ======== ============================================================
clk                941 ps   main clock, every partition and the top's data path (833 ps in release 2.0)
hclk               2.5 ns   AHB-Lite fabric clock, asynchronous to clk
clk, hclk (shift)  10 ns    scan shift mode
================== ======== ============================================================

Setup uncertainty is 28 ps and hold uncertainty 8 ps on both clocks, in both modes.

Every register has a scan twin, so registers use synchronous reset. Only the two flip-flops of the ``rst_n``
synchronizer reset asynchronously. ``rst_n`` is asserted asynchronously and released through that
synchronizer, and ``test_mode`` bypasses it. The register block also samples ``rst_n`` on hclk through a
plain two-flip-flop synchronizer (``u_regs.u_bus.u_sync_released``), so that an ``hresetn`` alone is told
from one that overlaps ``rst_n`` without waiting for the clk domain to be configured again. Partitions take
a registered synchronous reset from the top and hold no clock-domain crossing. ``hresetn`` has no release
synchronizer, because an AHB-Lite master may start a transfer on the first hclk edge after release and that
transfer must be taken. Its release is timed as a synchronous input on hclk.

Every registered reset of the clk domain is loaded from the synchronizer's output at the same edge, so all
of them are asserted and released together, one edge after the synchronizer:

=========================================== ================================================================
register                                    clears
=========================================== ================================================================
``u_clkrst.gearbox_rst_q``                  the gearbox
``u_clkrst.lane_rst_q[k]``                  lane k, and opens its clock gates
``u_clkrst.top_rst_q``                      the input station, the output station and the clk side of the
                                            register block but its counter snapshot; in release 1.3 also
                                            every mesh station, and it opens the mesh's clock gates
``u_mesh.u_link_K_J.link_rst_q`` (16)       release 2.0: stations A and B of link K to J, and opens that
                                            link's two clock gates
=========================================== ================================================================

In release 1.3 ``top_rst_q`` reaches 2,081 endpoints in the mesh alone, which at 833 ps no longer fits the
cycle from one register in the corridor. Release 2.0 therefore gives each link a reset register of its own
inside ``ofec_mesh_link``, loaded from the synchronizer's output (``mesh_release_n``) as ``top_rst_q`` is,
so that the layout can place it beside the link's stations. Each link register equals ``top_rst_q`` in
every cycle, and a reset of the clk domain does exactly what it did in release 1.3.

Modes
~~~~~

============ ============================================================================
mode         conditions
============ ============================================================================
func         ``scan_en`` = 0, ``test_mode`` = 0; clk 941 ps (833 ps in release 2.0), hclk 2.5 ns
shift        ``scan_en`` = 1, ``test_mode`` = 1; clk and hclk 10 ns, chains kept apart by clock
============ ============================================================================

Scan
~~~~

Every register is on a chain of at most 500 flip-flops. Chains never cross a partition boundary and never
mix clocks. Each level declares its scan ports in its RTL, with outputs tied low until the chains are
stitched after the first global placement. Clock gates are ``ICGx1_ASAP7_75t_R`` behind the wrapper
``ofec_clock_gate``, with ``scan_en`` on the test enable. A chain never ends on a synchronizer's first
stage.

The spare flip-flops of release 1.2 are the one exception to full scan. They stay off the chains, since
joining them would rewire existing nets, and the scan check takes the list of them as the only flip-flops
allowed off the chains (Spare cells).

========== ======== ===================== ======================================
level      chains   top scan bits         flip-flops a chain at most
========== ======== ===================== ======================================
top, clk   14       [13:0]                500
top, hclk  1        [14]                  500
gearbox    16       [30:15]               500
lane k     4        [34+4k:31+4k]         500
========== ======== ===================== ======================================

Port budgets
------------

Port delays count from the mean arrival of the port's clock at the registers that launch or capture it
(the leaf clock), at every corner. The DSP that instantiates the block must deliver its framer's and mapper's
clock with that latency; the integration notes give the measured insertion delay at each corner.

Top level, from the specification's limits:

============================================ ========= =========== ==========
ports                                        clock     input (ps)  output (ps)
============================================ ========= =========== ==========
``pay_valid``, ``pay_sof``, ``pay_data``     clk       470         
``row_valid``, ``row_bstart``, ``row_data``  clk                   375
AHB-Lite inputs                              hclk      1,250
``hreadyout``, ``hresp``, ``hrdata``         hclk                  1,250
``scan_in``, ``scan_out`` (shift)            clk, hclk 4,000       4,000
============================================ ========= =========== ==========

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output carries 5 fF, in every mode. Input hold
(minimum) delays are 0.

Partitions. A path between two partitions crosses a partition's outputs, the top's wires and repeaters, and
the other partition's inputs. Each budget gives the partition (941 - budget) ps inside it, less the 28 ps
setup uncertainty, and the top the rest of the cycle.

=========================== ===================== ======== =========== ==========
partition                   ports                 clock    input (ps)  output (ps)
=========================== ===================== ======== =========== ==========
gearbox                     ``beat_*``            clk      450
gearbox                     ``set_data``, status  clk                  640
gearbox                     ``set_valid``,        clk                  780
                            ``set_restart``
lane                        ``pay_data``          clk      640
lane                        ``pay_valid``,        clk      470
                            ``pay_restart``
lane                        ``row_*``             clk                  640
lane                        ``hist_out``          clk                  700
lane                        ``hist_in``           clk      680
lane, gearbox               ``rst_n``             clk      450
lane                        ``lane_id``           clk      450 (tied)
=========================== ===================== ======== =========== ==========

The same port delays apply in the shift mode, against the 10 ns shift clock, and the chain ports of the
partitions carry 200 ps in the functional mode and 4,000 ps in the shift mode. Flat timing across both
levels with extracted parasitics (run F3: the top of commit 868c61e, run T11, on the partitions of L11 and B7)
gives the worst path through each group:

============================== ============ ============ ============ ============
ports                          func setup   func hold    shift setup  shift hold
                               SS (ps)      FF (ps)      SS (ps)      FF (ps)
============================== ============ ============ ============ ============
lane ``pay_data``              +56.4        +89.2        +9,115.4     +89.2
lane ``pay_valid``, restart    +89.1        +77.9        +9,148.1     +77.9
lane ``row_*``                 +27.2        +14.7        +9,086.2     +14.7
lane ``hist_out``              +30.3        +25.3        +9,089.3     +25.3
lane ``hist_in``               +327.3       +51.4        +9,386.3     +51.4
lane ``rst_n``                 +178.7       +96.5        +9,237.7     +96.5
gearbox ``beat_*``             +142.1       +56.4        +9,201.1     +56.4
gearbox ``set_data``, status   +56.4        +65.7        +9,115.4     +65.7
gearbox ``set_valid``, restart +89.1        +77.9        +9,148.1     +77.9
gearbox ``rst_n``              +407.2       +72.7        +9,466.2     +72.7
============================== ============ ============ ============ ============

An output budget of B ps leaves the partition 941 - 28 - B ps from its clock to the pin, and an input budget
of B ps leaves it 941 - 28 - B ps from the pin to its register. For ``set_*`` to ``pay_*`` that is 273 ps in
the gearbox, 273 ps in the lane, and 367 ps for the top's wire and repeaters between them (273 + 367 + 273 =
913 ps, the period less the uncertainty). For the mesh, a lane keeps 213 ps behind ``hist_out`` and 233 ps
behind ``hist_in``, and the top has 700 ps from a lane's ``hist_out`` pin to station A and 680 ps from
station B to a lane's ``hist_in`` pin. The ``hist_in`` split moved 20 ps into the lane after the first flat
timing run, in which every path from station B into a lane met with more than 150 ps in hand while the lane
alone missed by 7.8 ps.

The adv signal (``set_valid`` to ``pay_valid``, with ``set_restart``) is split differently. In the gearbox
it leaves straight from its register, which needs 133 ps. In the lane it selects the banks' read address
and drives the clock gates' enables, which must meet the banks' 50 ps setup (with the 10% derate of
their typical-only view) and, at the fast corner, their 50 ps hold with delay cells in the same path. The
lane therefore keeps 443 ps and the top 337 ps for the wire to the farthest lane. The split was 113, 413 and
387 ps until the partitions, rebuilt for the bit-level interleave, met their parts with 4.7 ps (gearbox) and
5.6 ps (lane) in hand while the top met its part with 214 ps (run T8), so 20 ps moved into the gearbox and
30 ps into the lane.

Size
----

The statement of work estimates the design at about 122,000 placed cells: 23,000 in each lane, 18,000 in
the gearbox and 12,000 in the top's own logic. The planned sizes are corrected to what synthesis gives at
the RTL freeze of the bit-level interleave. The lane is about a quarter of its estimate because its 128-set
history lives in its four banks, so its own logic is 1,736 registers, the two parity arrays (about 2,000
XOR-type cells) and the start-up zeroing.

========= ================ ================= ===================
level     estimate (cells) planned (cells)   registers
========= ================ ================= ===================
lane      23,000           6,092             1,736
gearbox   18,000           18,385            5,962
top       12,000           13,072            5,555
========= ================ ================= ===================

Release 2.0 adds 64 zeroing flags to each lane, 294 select copies to the gearbox and 16 link reset
registers to the top. Synthesis of release 1.3's RTL and of release 2.0's, both with clk at 833 ps
(run record "Release 2.0 RTL: the three path changes"), gives:

======= ====================== ====================== ====================== ======================
level   cells, release 1.3 RTL cells, release 2.0 RTL registers, release 1.3 registers, release 2.0
======= ====================== ====================== ====================== ======================
lane    6,126                  6,201                  1,736                  1,800
gearbox 18,327                 19,032                 5,962                  6,256
top     13,123                 13,148                 5,556                  5,572
======= ====================== ====================== ====================== ======================

The top's count of release 1.3 includes the REVISION register, which the table above predates.

The sign-off configurations cap each level's count (``cells``) at twice its estimate (46,000, 36,000 and
24,000), because synthesis settings alone move a count by about half. These are ceilings, not targets.
Placement adds port buffers, repeaters, the clock trees and hold cells, and the placed counts are given
with the runs.

Floorplan
---------

The die is a rectangle of about 3:1 with its long side east-west, and data flows from west to east. The
outline was fixed at RTL freeze from the first synthesis: each partition's core is its cell area with scan
plus its macro area, over the starting utilization (0.52 in the lanes, 0.50 in the gearbox).

The lane is the binding case. Its four banks (8.36 x 33.6 um) stand along its south edge in two pairs,
each pair facing a 10 um channel that holds the banks' output registers and the wires that leave them, so
its core is 53.46 um wide whatever its area. Its cells with scan (1,107.8 um2, with the 384 piece-delay
registers of the bit-level interleave) and banks (1,123.6 um2) fill 52% of that width in 298 rows
(80.46 um), which makes the partitions 83.71 um high. The gearbox takes the same height, and its
3,534.8 um2 at 50% give it a core 87.9 um wide. The outline was derived again by this rule at the RTL
freeze that landed the bit-level interleave, from that commit's synthesis.

From the west edge:

=============================== ============== =============================================================
region                          size (um)      contents
=============================== ============== =============================================================
west strip                      12.1 wide      payload input port registers; the bus side of the register
                                               block at its north end, next to its ports
gearbox                         90.1 x 83.71   ``u_gearbox``, full partition height
lanes                           55.6 x 83.71   ``u_lane0`` to ``u_lane3`` in a row
east strip                      18.3 wide      output row station and output port registers
plain channels                  10.0 to 10.2   repeaters and stations of the payload and row buses
corridor                        34.56 high     along the south edge under every partition: a station band
                                               (12.96 um) with the mesh stations, the clk side of the
                                               register block and the reset unit, and a mesh band (21.6 um)
                                               that holds only the mesh wires
north margin                    4.85 high      rows above the partitions
=============================== ============== =============================================================

With these the die is 383.184 x 123.12 um (47,177.6 um2), 3.11:1, as run T8's floorplan gives it from the
partitions' abstracts at the RTL freeze of the bit-level interleave. The first outline, before the piece
delays, was 392.3 x 116.6 um. The plan's estimate was 420 x 140 um, with lanes of 71 x 104 um drawn from an
estimate of 23,000 cells a lane.

The mesh runs in the corridor on M4 and M6 east-west, with M5 and M7 for the drops to the lanes' south pins.
A link's stations sit at about a third and two thirds of its length, and a local link's two stations right
below its lane. Eight links cross the middle of the die, about 540 wires with clock, reset and scan, against
450 M4 and 337 M6 tracks in the mesh band alone. The corridor's straps and the top's M8 tie-downs stay out
of the band that the mesh uses, so that via stacks block none of its tracks. The payload and coded-row buses
run over the partitions on M6, with M7 for north-south jogs, and their repeaters and stations sit in the
plain channels, which get the top's rails and straps. Their peak is about 1,000 wires across each lane,
against 1,307 M6 tracks over an 83.71 um partition, so the router keeps only 5% of M6 in reserve there. No
feedthrough crosses a lane.

Partitions route on M1 to M5 and the top on M1 to M7. M8 and M9 carry power only. Each lane places its four
SRAMs along its south edge, in R0 or MY, with their pins facing the logic, next to the ``hist_out`` and
``hist_in`` pins.

Clock tree
----------

``clk`` enters at the southwest corner. One unbranched spine on M6 and M7, at double width and spacing,
runs from the corner pin east in the corridor to the middle of the die. A balanced tree fans out from there
to each partition's clock pin on its south edge and to the top's register groups. The long shared spine
keeps most of the latency common to launch and capture, so OCV adds little skew. The gated branches of the
mesh stations are built and balanced with the free ones, and SRAM clock pins join the register tree.

Insertion delay and skew are judged at SS with the 5% derates and pessimism removal. A partition's
insertion is the mean arrival at its registers after its clock pin. In its own sign-off run the pin has the
edge that its constraints give it, while at the top the taps bring edges of 20 to 60 ps, which add up to 10
ps inside each partition. The top registers are therefore matched to the lanes' registers as the lanes'
views give them at the slew on each pin.

The gearbox's tree is about 40 ps longer than a lane's: 5,962 registers, most of them behind four gated
queue entries that each span the whole partition, against a lane's 1,736 registers and four banks. Its
view's ``max_clock_tree_path`` arc is 282 ps at a sharp edge against the lane's 241 ps. Its pin is therefore
clocked about 40 ps before the lanes' pins, from a tap of its own on the spine ahead of the middle buffer,
so that its registers, not its pin, meet the lanes'. Matching all five pins, as first planned, put the
gearbox's registers 43 ps after the lanes' and the worst pair at 113.4 ps (flat timing of run F2).

============================================= ============ =====================
budget                                        budget (ps)  flat, run K8 (ps)
============================================= ============ =====================
insertion, corner pin to a lane pin           250          244.7 to 246.7
insertion, corner pin to the gearbox pin      210          205.0
insertion inside a lane, at the top           260          241.4 to 253.9
insertion inside the gearbox, at the top      300          293.7
insertion inside a lane, its own run          240          231.8 (L11, flow)
insertion inside the gearbox, its own run     285          277.7 (B7, flow)
insertion, corner pin to any flop or SRAM     limit 595    518.3
lane clock pins matched within                10           2.0
skew inside a partition                       40           not reported
gearbox registers against the lanes' mean     10           4.8
top registers against the lanes' mean         15           6.2
worst pair                                    limit 100    90.8
============================================= ============ =====================

The figures are those of the figures script on flat timing of run K8 (the top at commit 868c61e on the
partitions' runs L11 and B7), at SS with the derates; the partitions' own-run figures are their flows'
extracted means without derates. The shares were first set at 280 ps to the pins and 240 ps inside, before
any tree was built, then at 235 and 285 ps from the trees of run K1, with all five pins matched; they are
now set per partition as above. The worst pair is the top's enable register into the gearbox's adv
registers, which the gearbox's tree clocks two levels early (Port budgets), so clocking the gearbox earlier
still would widen it: the top aims the gearbox's registers 6 ps before the lanes' by its own estimate,
which flat timing reads about 11 ps later.

Partition timing views are written from routed blocks, one corner a session, from an SDC without
``set_driving_cell``, and skew is measured flat.

Power
-----

Partitions build rails on M1 and M2 and straps on M5, which are their supply pins. The top has its own rails
and M5 straps in its strips, channels and corridor, and a mesh on M8 and M9 joined to its own M5 straps
and, through M7 straps laid over them, to the partitions' M5 straps. The supply is fed at bumps on a 40 um pitch for
each rail, standing for the DSP's bump array. Each bump is a set of source points across its footprint on
the M9 straps, and these are the only sources in the IR analysis. The 3% static drop is shared out as 2.5%
for the top and 0.5% for each partition, because the top's grid carries the whole current while a
partition's drop from its own straps is a few tenths of a percent. Each SRAM is estimated at 3 mW at full
load, but the drop is judged with each SRAM at its Liberty power, 5.86 mW in the lane's sign-off run
(mostly internal power of its two clock pins), because the sign-off command adds macro power and cannot
take any off; that figure bounds the 3 mW case. Every power and drop figure rests on the SRAM's abstract
model and is an estimate.

Supply drop budget
~~~~~~~~~~~~~~~~~~

The sign-off command measures power and drop at the typical corner (TT, 0.7 V) on the workload. A lane
draws 30.59 mW there, 23.44 mW of it in its four SRAMs, so 43.7 mA flows in each of VDD and VSS. The top's
2.5% is 17.5 mV, which allows 0.40 ohm per net from the bumps to a lane's pins; with the M8 and M9 mesh
taking about 0.3% (2.1 mV), 0.35 ohm is left for the way from M8 down to the lane's M5 straps. The kit's
technology LEF gives no via resistance, so the sign-off command and the extraction take the kit's
``setRC.tcl`` values: V5 11.8 ohm, V6 8.2 ohm and V7 8.2 ohm a cut, and M5 0.463, M7 0.401 ohm a square. One
tie-down column from M8 to M5 is 28.2 ohm; with two rows of cuts on a 0.12 um strap, 14.1 ohm.

Spread evenly, 0.35 ohm needs 28.2 / 0.35 = 81 parallel cut columns per net over a lane, fewer than the
126 of the 63 two-row tie-downs that a lane had with 6.048 um straps. The analysis does not spread it: it
draws a partition's current at the middle of each of its supply pins (each pin shape's centre joins the
instance's node), so a lane's 4.86 mA a strap run along the 0.12 um M5 strap, 3.86 ohm a micron, from the
tie-downs at the M8 crossings to the middle. With the lane where it stands the nearest M8 strap of VDD is
1.2 um and those of VSS 3.8 and 6.2 um from the middle, which is what put the lanes' pins 9.6% (VDD) and
10.5% (VSS) down; a resistance model of one strap gives 56 and 72 mV from the tie-downs alone. At 4.86 mA
a strap, 15.4 mV allows 3.2 ohm from M8 to each pin's middle, so the cuts have to stand at the middle: at
20 ohm a cut column for V5 and V6, ten or more cut columns there, fed from M8 by an M7 strap over the M5
strap (V7 closes no M6 track), and fewer if the strap is wider, since a wider strap takes more columns of
cuts across it on the same M6 tracks and is itself less resistive.

Each row of cuts on the 0.12 um pitch closes about two M6 tracks (0.064 um pitch) at the strap it stands on,
plus about two for the spacing around it. Over a lane there were 1,189 M6 tracks in the first outline, of
which the payload and row buses used up to 751 in run T6, and the taller partitions have 1,307.

================================================= ================== ===========================
arrangement                                       cut columns a net  M6 tracks closed per strap
================================================= ================== ===========================
two rows at each M8 crossing, M8 every 10 um      126                60 (15 crossings x 4)
four rows, M8 every 5 um                          540                240; buses overflowed by 19
all 13 rows under a 1.6 um M8 strap               819                375
two rows at M8, six-row middle array on M7 strap  126 + 54           72 (one 12-track band)
same, straps 0.216 um wide (two cut columns)      252 + 108          72 (same band)
================================================= ================== ===========================

The grid built gives each partition strap an M7 strap over it, three five-row stacks from M5 to M7 at its
middle (M6 may be at most 0.64 um wide across its direction) and a two-row stack at each M8 crossing of its
net. The M8 pairs (1.6 um, 1.2 um apart, every 10 um) straddle the lanes' middle height, the M9 straps are
3.0 um wide (the widest that the wide-metal spacing lets a pair take in 8 um), the top's own straps are
0.312 um wide, and the lanes' straps stand every 3.024 um, so each carries half the current of the 6.048 um
pitch. The drop is then 1.93% (VDD) and 1.38% (VSS) at the top and 0.19% and 0.21% in the lane (whole runs T10
and L11, run record Supply drop).

Spare cells
-----------

From release 1.2 every level carries groups of spare cells spread over its cell area, so that a small
fix after masks can be made in metal alone. The spares take sites that fill and decap cells held in the
released layouts, and no start cell, wire or pin moves to make room for them.

Groups
~~~~~~

Every group holds the same 17 cells. The types follow what the fixes of this design have needed: release
1.1's counter change added 603 cells, 207 of them ``INVx1`` and most of the rest AO, OA and OR gates
(``AO21x1`` 57, ``AO32x1`` 48, ``AO221x1`` 39, ``OA211x2`` 27), and the levels' own netlists are
dominated by ``BUFx2``, ``INVx1``, ``AO32x1`` (5,978 in the gearbox), ``XOR2x2`` (547 in a lane's parity
arrays) and the top's hold cell ``HB1xp67``.

=========== ========================= =====================================================
cell        master                    use
=========== ========================= =====================================================
inv1        ``INVx1_ASAP7_75t_R``     inversion, the most common cell of every fix
inv3        ``INVx3_ASAP7_75t_R``     a stronger inverter for a longer net
buf2        ``BUFx2_ASAP7_75t_R``     buffering, repeaters
buf4        ``BUFx4_ASAP7_75t_R``     a stronger buffer
nand2       ``NAND2x1_ASAP7_75t_R``   two-input logic
nor2        ``NOR2x1_ASAP7_75t_R``    two-input logic
aoi21       ``AOI21x1_ASAP7_75t_R``   and-or-invert, a mux leg
oai21       ``OAI21x1_ASAP7_75t_R``   or-and-invert
ao21        ``AO21x1_ASAP7_75t_R``    and-or, the ECO's most used complex gate
ao32        ``AO32x1_ASAP7_75t_R``    and-or, the gearbox's select logic
oa211       ``OA211x2_ASAP7_75t_R``   or-and
xor2        ``XOR2x2_ASAP7_75t_R``    parity and compare
hold        ``HB1xp67_ASAP7_75t_R``   hold delay
flop0/flop1 ``SDFHx1_ASAP7_75t_R``    the design's scan flip-flop, two a group
tie_low     ``TIELOx1_ASAP7_75t_R``   drives every input of the group
tie_high    ``TIEHIx1_ASAP7_75t_R``   a constant 1 for a later fix
=========== ========================= =====================================================

A group is 7.61 um of row and 2.05 um2. Its cells are named ``spare_gNN_CELL`` (``spare_g03_nand2``). The
low tie drives the net ``spare_gNN_low``, which ties every input of the group, the flip-flops' ``D``,
``SI``, ``SE`` and ``CLK`` included. The high tie drives the net ``spare_gNN_high``, which has no other pin
until a later fix takes a constant 1 from it. Every other output is left open. The spares and ties are
``dont_touch`` in the final database, and a later change clears that on the cells that it uses.

A spare flip-flop's clock pin is tied low, so it is on no clock tree and stays off the scan chains (Scan).
A change that uses one disconnects ``CLK`` from the tie net and joins it to the nearest leaf net of the
existing tree. Leaf nets serve up to 34 sinks in a lane, 40 in the gearbox and 41 at the top, so one more
sink adds its pin and a few microns of wire to a leaf, which moves that leaf's arrival by about a
picosecond. The change then joins the flop to the nearest chain of its clock by taking the next flop's
``SI`` onto the spare's ``QN``, which lengthens that chain by one (434 of 500 in a lane, 373 in the gearbox,
386 at the top) and inverts the rest of it.

Amount and spread
~~~~~~~~~~~~~~~~~

About 2% of each level's standard cells are spares and ties.

============ ============== ====== ============ ========== =================== =================
level        standard cells groups spare cells  tie cells  share of the cells  share of the area
============ ============== ====== ============ ========== =================== =================
lane         8,166          10     150          20         2.1%                1.6%
gearbox      24,143         28     420          56         2.0%                1.4%
top          31,693         37     555          74         2.0%                1.6%
============ ============== ====== ============ ========== =================== =================

The groups start from the centres of as many clusters of the level's registers (k-means from a
farthest-point start, so the plan repeats exactly), so their pitch follows the register density. A spare
flip-flop carries M2 on five of the six tracks of its row over most of its 1.35 um, so it fits only where
no released wire crosses it. Each group therefore stands where its first flip-flop fits nearest its
cluster's centre, and its other cells take the free sites nearest that flip-flop. A cell's place is free
when fill or decap holds it, when the M2 tracks over each of its pins carry no other net within 0.036 um
of the pin, and, for the flip-flop, when its own M2 keeps a track's distance from every released wire.
No group stands in the top's mesh band, whose rows stay empty.

Every register of a level must have a complete group within reach, measured from the register's centre to
the farthest cell of the group. The reach is 25 um everywhere except in the top's west strip below 110 um.
The counts below are from the released layouts (``flow/spares/room.py``). Flip-flop places are the spare
flip-flops that fit side by side under the rule above, and the last two columns give the share of M2 and
M3 track length that no signal wire takes.

============ =========================== ========= ========== ========== ============ ======= ====== ======
level        region                      registers free sites free share longest span flip-   M2     M3
                                                                                      flop
                                                                                      places
============ =========================== ========= ========== ========== ============ ======= ====== ======
lane         above the banks             1,168     104,690    62.0%      49.8 um      1,678   87.2%  85.9%
lane         west bank channel           297       4,354      24.4%      5.0 um       28      85.8%  44.4%
lane         east bank channel           271       4,744      26.4%      5.9 um       41      86.7%  44.5%
gearbox      core                        5,962     205,945    42.5%      48.6 um      999     77.8%  74.0%
top          west strip, south of 110 um 1,092     5,824      10.2%      2.4 um       2       84.4%  78.4%
top          west strip, north end       84        4,299      41.8%      7.0 um       80      85.3%  82.4%
top          east strip                  2,052     31,466     30.0%      4.8 um       49      86.5%  81.8%
top          station band                2,327     230,634    67.7%      49.8 um      6,915   91.2%  89.7%
top          plain channels              0         102,950    55.9%      7.9 um       1,370   91.5%  75.5%
top          north margin                0         79,425     90.3%      49.8 um      991     70.0%  96.2%
============ =========================== ========= ========== ========== ============ ======= ====== ======

In a lane, the registers of each 10 um bank channel stand up to 33 um from the rows above the banks. The
channels' rows are three quarters full and no free span there takes a whole group, but each channel has
room for the flip-flops of two groups, so each holds two groups whose cells spread over a few neighbouring
rows. At the top, the payload bus crosses the west strip's rows on M2 from the corridor up to the register
block, and only two spare flip-flops fit there. The strip's registers below 110 um therefore reach the
groups at its north end and in the station band, and their reach is 55 um. The other groups follow the
registers into the station band (the mesh stations and the clk side of the register block) and the east
strip, and the plain channels and the north margin take those that the west strip cannot hold.

Tie wiring
~~~~~~~~~~

The tie nets are routed on M2 and M3 with the cells' M1 pins, while every existing net keeps its wires
exactly, the clock nets included. They are routed in a scratch session of the placed layout in which every
existing net is held as special wiring with its own shapes, so that the router can neither move nor
reroute it, and their wiring is then encoded again in the placed database, whose other nets were never
touched. V3 and every layer above it are therefore those of the released layout, and the release 1.2
sign-off configurations keep them frozen with ports, pins, placement, clock tree, logic and netlist, the
spares and ties excepted. The start cells are neither removed, moved nor resized.

Using the spares
~~~~~~~~~~~~~~~~

A later fix is made as a metal-only stage on the routed database of release 1.2. It maps each cell of the
change onto the nearest free spare of its type, disconnects the used inputs from their tie net, connects
the spare in metal and clears its ``dont_touch``, and is signed off with ``[frozen]`` keeping
``base_layers``. No change is made with the spares in release 1.2.

Use of the spares in release 1.3
--------------------------------

Release 1.3 adds the read-only REVISION register (interface specification, Registers) in metal alone, on
the routed top of release 1.2. Every cell, fill included, keeps its released place, no cell is added,
removed, moved or resized, and the partitions are those of release 1.2. The plan is
``flow/revision/plan.toml``, and ``flow/revision/patch.py`` finds its nets by query in the released
layout.

The patch
~~~~~~~~~

A resynthesized top shares no gate or net names with the released one, which is scan-stitched, clock-treed
and repaired, so the change is written as gates on the released netlist's own nets. The address phase is
decoded from the buffered ``haddr``, ``hsel``, ``htrans[1]``, ``hwrite`` and ``hready`` nets that the
register block's decode already reads, and the released inverted ``hready`` net is reused. One flip-flop
holds the decode for the data phase, because AHB holds no address there and ``phase_index`` and
``phase_mapped`` cannot tell 0x020 from other unlisted addresses. The spare flip-flop has no enable, so a
hold multiplexer loads it while ``hready`` is high, as the phase flip-flops load, and ``hresetn`` clears
it as it clears ``phase_valid``. One OR of the register's output goes into each of the drive nets of
``hrdata`` bits 0, 8 and 9, ahead of their port buffers. An input that a cell does not need stays on its
group's low tie, and the NOR made from an OAI21 takes a constant 1 from its group's high tie.

The used cells come from groups g35 and g32, which stand beside the bus port buffers at the north end of
the west strip. For every gate type the groups that could supply it are, nearest the register block
first, g30, g35 and g32. g30 is nearer the register block, but it is the only other group in the west
strip, and with it the strip's 1,177 registers would keep no complete group nearer than g04 in the
station band, about 100 um away. The change therefore leaves g30 whole and takes the 17 cells from g35 and
g32. Those two groups lack a third AO21 or AO32 for the ORs of bits 8 and 9, which are made as a NAND of
the register's ``QN`` and the inverted drive net. The distance is from the spare to the nearest pin of
each released net that it joins (``build/revision/plan.txt``).

=================== ============ ======================================================= =============
spare               function     inputs                                                  distance (um)
=================== ============ ======================================================= =============
``spare_g35_nor2``  NOR2         ``haddr[9]``, ``haddr[10]``                             6.0
``spare_g35_aoi21`` NOR2         ``haddr[11]`` (A1 and A2), ``haddr[8]``                 5.6 to 5.9
``spare_g35_oai21`` NOR2         ``haddr[6]``, ``haddr[7]``, high tie                    2.2 to 5.6
``spare_g32_nor2``  NOR2         ``hwrite``, ``haddr[2]``                                8.7 to 10.3
``spare_g32_aoi21`` NOR2         ``haddr[3]`` (A1 and A2), ``haddr[4]``                  10.1 to 10.4
``spare_g35_oa211`` AND3         the three NORs of ``haddr[11:6]``                       new nets
``spare_g32_ao32``  AND3         the NORs of ``haddr[4:2]`` and ``hwrite``, ``haddr[5]`` 7.6
``spare_g32_oa211`` AND3         ``hsel``, ``htrans[1]``, ``haddr[11:6]`` zero           6.9 to 8.1
``spare_g35_ao32``  hold mux     ``hready``, decode, inverted ``hready``, state          7.6 to 15.5
``spare_g32_ao21``  AND2         the mux, ``hresetn``                                    6.1
``spare_g35_flop0`` register     D, ``CLK`` from the hclk leaf, scan chain               1.9 to 25.5
``spare_g35_inv1``  INV          the register's ``QN``                                   new net
``spare_g35_ao21``  OR2          read, ``hrdata[0]`` drive net                           1.9
``spare_g35_inv3``  INV          ``hrdata[8]`` drive net                                 4.8
``spare_g35_nand2`` NAND2 as OR2 ``QN``, inverted ``hrdata[8]`` drive net                new nets
``spare_g32_inv1``  INV          ``hrdata[9]`` drive net                                 10.4
``spare_g32_nand2`` NAND2 as OR2 ``QN``, inverted ``hrdata[9]`` drive net                new nets
=================== ============ ======================================================= =============

The patched RTL is still synthesized as the top is, and the sign-off's ``equiv`` and ``rtl`` checks prove
the changed netlist equal to it, with ``spare_g35_flop0`` as the RTL's ``phase_revision``.

Spare flip-flop
~~~~~~~~~~~~~~~

The register's ``CLK`` is cut from its tie net and joined to ``clknet_leaf_6_hclk``, the leaf of the hclk
tree nearest to it, as one new branch of about 25 um. hclk has no clock gate, so no leaf is gated against
the register's function. The branch adds one sink and its wire to a leaf of 13 sinks, and the top's mean
hclk arrival before and after the change, with the register's clock arrival against that of a flip-flop
of the same leaf, is reported with the release's timing. The register joins the hclk
chain (scan bit 14) between ``u_regs.u_bus.phase_write`` and ``u_regs.u_bus.phase_mapped``, the link
that the flip-flop lengthens least (49.6 um): ``phase_mapped``'s ``SI`` moves onto the register's
``QN``, and scan enable comes from the chain's own net. The chain grows from 150 to 151 flip-flops, and
since a spare flip-flop has only ``QN``, every bit after it arrives inverted once more, which the chain
tests take into account. Hold at the fast corner on the register's paths is mended, if the first try
misses it, with the group's hold cell ``spare_g35_hold`` ahead of ``D``.

Adding a sink to hclk can move the port budgets' reference register, the register nearest the mean clock
arrival (it moved between releases 1.1 and 1.2), so the comparison with release 1.2 names the reference
register of both.

Wiring and layers
~~~~~~~~~~~~~~~~~

The released nets that the change touches keep their released shapes. Only the pieces that a cut removes
are deleted: the stub of a tie net to each used pin, and the wire of each ``hrdata`` drive net between its
driver and its port buffer, which the OR now stands between. Only the new branches are routed, and they
are spliced into the existing wiring at a pin of the net that the released wiring already reaches (the
leaf's sink nearest the register, for the clock). The new nets are routed whole. The routing is done in a
scratch session in which every other net is held as special wiring of its own shapes, as the tie nets of
release 1.2 were routed, and its wires are then encoded into the changed database.

The new wiring uses M2, M3 and M4 with V1, V2 and V3. In a box of the west strip from 88 um to the die's
north edge the free share of track length is 83.7% on M2, 80.2% on M3, 63.2% on M4 and 73.1% on M5
(``flow/revision/tracks.py`` on release 1.2's top), so three layers hold the branches near the bus port
buffers without M5, where the port pins of ``hrdata`` stand. Each new V1 via also lands a pad on M1 over
the pin that it reaches. The change therefore touches seven mask layers, M1 (via pads only), V1, M2, V2,
M3, V3 and M4. Every layer from V4 up is that of release 1.2, and the release 1.3 sign-off keeps them in
``[frozen]`` with ports, pins, pin order, outline, placement, base layers and the clock tree, the
register excepted. The plan first kept M1 as well, which the first try's ``frozen`` check showed to be
wrong (run record "Release 1.3: the REVISION register by a metal-only ECO").

The 42 nets whose wiring the change creates or changes are counted for the sign-off's ``nets_rerouted``:
17 new nets (each used cell's output, which includes the register's ``QN`` into the next ``SI`` and the
new half of each split drive net) and 25 released nets (the three drive nets, the ten buffered ``haddr``
nets, ``hsel``, ``htrans[1]``, ``hwrite``, ``hready`` and its inverse, ``hresetn``, the hclk leaf, the
chain link and the scan enable net, the two used groups' low tie nets and g35's high tie net). The goal
is at most 43, which leaves room for the hold cell's net.

Spare figures after the change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A used spare keeps its instance name, so the spare figures take the list of used spares
(``build/revision/used_spares.txt``): a group with a used cell counts as incomplete, the register counts
among the registers and is measured for reach like any other, and a spare whose input is off its group's
low net and that is not listed fails the figures. Since the change moves no cell, the figures below were
taken from release 1.2's top with the 17 cells of the plan counted as used. They are release 1.3's limits
(``flow/spares/ofec_top_1.3.toml``), each reach rounded up to 0.1 um.

=========================== ================ ================ =================
figure                      release 1.2      release 1.3      release 1.2 limit
=========================== ================ ================ =================
spare cells                 555              538              555
tie cells                   74               74               74
complete groups             37               35               37
share of standard cells     1.98%            1.93%            1.5% to 3.0%
registers                   5,555            5,556            5,555
reach, west strip < 110 um  52.7 um          52.7 um          55 um
reach, west strip north end 8.8 um           11.1 um          25 um
reach, east strip           19.5 um          19.5 um          25 um
reach, station band         13.4 um          13.5 um          25 um
=========================== ================ ================ =================

Every region stays within its release 1.2 limit. With the hold cell in use, the spare count is 537 and the
other figures do not change.

Release 2.0
-----------

Release 2.0 is release 1.3 with clk at 833 ps (1.2 GHz) on new base layers. Payload latency stays 12 cycles
against the limit of 13, every mesh link stays at 3 cycles, and every register and counter of the
interface specification behaves as in release 1.3. REVISION reads 0x0000_0400: BASE 4, since the base
layers are made new, and METAL 0. The RTL changes three paths that the speed-grade study found too long
at 833 ps, each without moving any cycle at the ports:

=========================== ======================================= ===========================================
path                        release 1.3                             release 2.0
=========================== ======================================= ===========================================
reset to the mesh stations  ``top_rst_q`` drives all 16 links       one reset register in each link (Clocks
                                                                    and resets), 16 registers
start-up zeroing into       compare of ``set_count_q`` with each    one flag register for each threshold,
parity stage 1              threshold                               loaded from the next count (Lane), 64
                                                                    registers in each lane
rotation select into        ``head`` and ``offset`` select each     a copy of the select for every slice of
``coarse_q``                level's whole row                       32 multiplexers (Gearbox), 294 registers
=========================== ======================================= ===========================================

The new registers are on the scan chains like every other register, and each is clocked by clk without a
clock gate.

The partitions' budgets are release 1.3's split scaled to the shorter cycle, B(833) = B(941) x 805 / 913,
except where the study's flat run at 833 ps gave the top's side time to spare, or a partition's own layout
showed its side too short. Each budget gives the partition (833 - budget) ps inside it, less the 28 ps
setup uncertainty:

========= ==================== ========== =========== =====================================
partition ports                input (ps) output (ps) reason for a budget off the scale
========= ==================== ========== =========== =====================================
gearbox   ``beat_data``        397
gearbox   ``beat_valid``,      350                    they steer the queue's clock gates,
          ``beat_sof``                                whose check comes about 220 ps ahead
gearbox   ``set_data``, status            564
gearbox   ``set_valid``,                  660         the registers leave straight for the
          ``set_restart``                             pins, clocked one buffer early
gearbox   ``rst_n``, ``cfg_*`` 342                    the top's side had 70 ps in hand
lane      ``pay_data``         564
lane      ``pay_valid``,       414
          ``pay_restart``
lane      ``row_*``                       564
lane      ``hist_out``                    570         ``hist_out_q`` is clocked 60 to 80 ps
                                                      after the mean on the banks' tree
lane      ``hist_in``          572                    the top's side had 219 ps in hand
lane      ``rst_n``            342                    the top's side had 70 ps in hand
lane      ``lane_id``          300 (tied)             tied at the top
========= ==================== ========== =========== =====================================

The chain ports of the partitions carry 176 ps in the functional mode. The top keeps release 1.3's die, so
the wider partitions of the grade (gearbox 92.934 um, lanes 56.052 um, from its own synthesis at the
starting utilizations of 50% and 52%) leave the top an 11.232 um west strip, plain channels of 9.2 to
9.5 um and a 17.82 um east strip (runs GP6, GP7, GT11), where release 1.3 had 12.096, 10.0 to 10.2 and
18.25 um. With 10 um channels the east strip was 13.5 um wide, and the detailed placer could not fit the
hold cells of the clock tree stage into it (run GT2).

Register block after release 2.0
--------------------------------

The register block's crossings were changed after release 2.0 (interface specification, Configuration and
Resets; integration notes, Clock-domain crossings), on new base layers, so REVISION reads 0x0000_0500
(BASE 5, METAL 0). The partitions are release 2.0's. The change adds 9 registers to the top:

=============================== ===== ===========================================================================
register                        clock use
=============================== ===== ===========================================================================
``u_bus.u_sync_released`` (2)   hclk  ``rst_n`` as the hclk side sees it: ``hresetn`` clears the held
                                      configuration only while it reads 0
``u_bus.send_*_q[1]`` (3)       hclk  the second copy of the sent configuration
``u_bus.select_q``              hclk  the copy that the clk domain loads
``u_bus.switched_q``            hclk  bars a write to the copy left behind for two hclk cycles after a switch
``u_control.u_sync_select`` (2) clk   the select, synchronized
=============================== ===== ===========================================================================

The counter snapshot (``u_control.snapshot_q``) has no reset, and its 128 registers are neither reset nor
loaded during ``rst_n``. The configuration that a transfer carries is written into the selected copy
while no request is up, and a change of the held configuration while the clk domain is unconfigured and
has not answered goes into the other copy together with a switch of the select. The clk domain loads the
copy that the synchronized select points at, so no copy changes within one clk period before an edge
that can load it, and a write that ends at least 3 hclk cycles before ``rst_n``'s release still reaches
the copy that edge 3 loads (at most 2 hclk cycles and 3 clk cycles later).
