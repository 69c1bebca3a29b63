Crestline-OFEC interface
========================

This page specifies what is seen at the ports and registers of ``ofec_top``, and the ports of the two
partitions. The code, the interleave and the pipeline are in the specification. The interleave map is this
design's own, and the coded rows are not checked for conformance to the published open-FEC interleave.

Top-level ports
---------------

========================= ===== ===== ======================================================================
port                      dir   clock function
========================= ===== ===== ======================================================================
``clk``                   in          main clock, 941 ps
``rst_n``                 in    clk   reset of the clk domain, low active; asserted asynchronously
``pay_valid``             in    clk   a payload beat is on ``pay_data`` in this cycle
``pay_sof``               in    clk   bit 0 of this beat starts a code block
``pay_data[1023:0]``      in    clk   payload beat, bit 0 first in the stream
``row_valid``             out   clk   ``row_data`` holds a coded set
``row_bstart``            out   clk   the set holds rows 0 to 7 of a block (set index even)
``row_data[1023:0]``      out   clk   the eight coded rows, row r in bits [128r+127:128r]
``hclk``                  in          AHB-Lite clock, 2.5 ns, asynchronous to ``clk``
``hresetn``               in    hclk  reset of the hclk domain, low active, synchronous
``hsel``                  in    hclk  AHB-Lite slave select
``haddr[11:0]``           in    hclk  byte address
``htrans[1:0]``           in    hclk  transfer type; bit 1 set means NONSEQ or SEQ
``hwrite``                in    hclk  write
``hsize[2:0]``            in    hclk  ignored: every transfer is taken as a 32-bit word
``hwdata[31:0]``          in    hclk  write data
``hready``                in    hclk  the previous transfer has ended
``hreadyout``             out   hclk  0 inserts a wait state
``hresp``                 out   hclk  always 0 (OKAY)
``hrdata[31:0]``          out   hclk  read data
``scan_en``               in          scan enable (shift mode)
``test_mode``             in          test mode: bypasses the ``rst_n`` synchronizer
``scan_in[46:0]``          in          chain inputs, 47 chains (see Scan chains)
``scan_out[46:0]``        out         chain outputs
========================= ===== ===== ======================================================================

The input has no ready signal. A beat that finds the gearbox buffer full is dropped and counted. In the
input with ``pay_valid`` at 0, ``pay_sof`` and ``pay_data`` are ignored. Port timing is given in the
specification's port budgets, against the mean clock arrival at the port registers.

Coded output
~~~~~~~~~~~~

Row r of a set is on ``row_data[128r+127:128r]``, laid out as the specification's row (payload in bits
[110:0], BCH parity in [126:111], extension bit in [127]). ``row_valid`` is 1 for exactly one cycle for each
encoded set, in set order, and ``row_bstart`` is 1 with the sets whose index since the last restart is
even. With ``row_valid`` at 0, ``row_data`` and ``row_bstart`` hold their last values and carry no meaning.

Registers
---------

The register block is an AHB-Lite slave on hclk. ``haddr[11:2]`` selects a 32-bit register and is
decoded in full, while ``haddr[1:0]`` and ``hsize`` are ignored. A transfer is taken when ``hsel``,
``htrans[1]`` and ``hready`` are 1. Addresses that the table does not list read 0 and ignore writes.
``hresp`` is always OKAY, and wait states are inserted only where the table says. ``hrdata`` carries data
only in the data phase of a read that the block has taken, and is 0 in every other cycle.

========= ============= ====== ============ ===========================================================
address   register      access reset value  fields
========= ============= ====== ============ ===========================================================
0x000     MODE          rw     0x0000_0000  [0] ENABLE: encoder enable. [1] ALIGN: block alignment to
                                            ``pay_sof``
0x004     BLOCK_ALIGN   rw     0x0000_0001  [0] RELOCK: restart at a misaligned ``pay_sof``.
                                            [8] LOCKED (read only): the gearbox is locked to
                                            ``pay_sof``, 0 while ENABLE or ALIGN is 0
0x008     STATUS        ro     0x0000_0000  [0] BUSY: a transfer to the clk domain is in progress or
                                            waits for the end of its reset.
                                            [1] READY: the clk domain is out of reset and configured
0x00C     SNAPSHOT      wo                  a write copies the four counters below; reads 0
0x010     ACCEPTED      ro     0            beats accepted in the interval that the last snapshot ended
0x014     ENCODED       ro     0            sets that the gearbox passed to the lanes in that
                                            interval
0x018     DROPPED       ro     0            beats dropped in that interval
0x01C     SLIPS         ro     0            alignment slips in that interval
0x020     REVISION      ro     0x0000_0500  [7:0] METAL: metal revision on this base, 0.
                                            [15:8] BASE: base-layer revision, 5.
                                            Release 2.0 reads 0x0000_0400 (BASE 4),
                                            release 1.3 0x0000_0301 (METAL 1, BASE 3)
========= ============= ====== ============ ===========================================================

Unused bits read 0. The four counters are 32 bits wide and count in the clk domain. Each counts the events
since the previous snapshot, or since the clk domain's reset, and one that reaches 0xFFFF_FFFF holds that
value until the next snapshot or reset. An interval that overflowed therefore reads as all ones. This is the
behaviour of release 1.1. In release 1.0 the counters counted from the clk domain's reset, wrapped at 2^32
and were not restarted by a snapshot. At full load ENCODED wraps there every 4.04 s and ACCEPTED every
4.66 s.

Revision
~~~~~~~~

REVISION identifies the silicon. BASE counts the sets of base layers, which releases 1.0, 1.1 and 1.2 each
made new, and METAL counts the releases on the present base that change metal layers only, of which
release 1.3 is the first. REVISION is added in release 1.3. In releases 1.0 to 1.2, 0x020 is an unlisted
address and reads 0, so a read there tells release 1.3 from them. Release 2.0 is made on new base layers, so
it reads BASE 4 and METAL 0. The register block's crossings were changed after release 2.0 on new base
layers again, so the design reads BASE 5 and METAL 0.

A read of REVISION returns its value and a write to it is ignored, and both complete without wait states
whatever the state of the clk domain: in reset, not yet configured, or with a transfer to it in progress.
A write to REVISION starts no transfer. Since ``haddr[11:2]`` is decoded in full, the nine unlisted
addresses that differ from 0x020 in one bit of ``haddr[11:2]`` read 0, as every unlisted address does.

Configuration
~~~~~~~~~~~~~

MODE and BLOCK_ALIGN are held on the hclk side and sent to the clk domain through a synchronized
handshake with held data. Reads of MODE and BLOCK_ALIGN return the values that the clk domain is using:

* a write of MODE or BLOCK_ALIGN updates the held value at the end of its data phase and starts a transfer
  to the clk domain. Its data phase waits while an earlier transfer is in progress;
* a read of MODE or BLOCK_ALIGN waits while a transfer is in progress and the clk domain is configured
  (STATUS.READY), and then returns the held value, which the clk domain is then using;
* while the clk domain is not configured (in reset, or after it and before the held configuration has
  arrived), reads and writes of MODE and BLOCK_ALIGN complete without wait states on the held values, and
  the clk domain takes them as soon as it leaves reset. A write whose data phase ends at least 3 hclk
  cycles before ``rst_n`` is released is the one taken at edge 3; a later write reaches the clk domain
  at edge 3 or through the transfer that follows. Edge 3 takes the earlier or the later values whole,
  never a mix of their bits.

The encoder restarts (see the specification) when ENABLE rises in the clk domain, and when ALIGN changes
while ENABLE is 1. A write that changes neither bit has no effect on traffic. RELOCK takes effect at the
next misaligned ``pay_sof``.

Counter snapshot
~~~~~~~~~~~~~~~~

A write to SNAPSHOT asks the clk domain to copy the four counters in one cycle and restart them in the same
cycle, and then copies that snapshot to the hclk side. An event in the cycle of the copy is counted in the
new interval, so every event is counted in exactly one interval and the readings of successive snapshots
add up to the events between them (except for the interval that a SNAPSHOT cut by ``hresetn`` ends, see
``hresetn`` alone). The write's data phase waits until the copy is complete, so a read that follows
returns the new snapshot. While the clk domain is not configured, the write completes without wait
states, sets the four copies to 0, the counters' value in that state, and restarts nothing.

Wait states are bounded. A transfer to the clk domain takes at most 10 hclk cycles while both clocks run
and ``rst_n`` is high. One that finds the clk domain in reset ends within 10 hclk cycles after ``rst_n``'s
release, so BUSY stays 1 through a reset of the clk domain. A data phase also waits for a transfer queued
ahead of it, so for at most two transfers, three for SNAPSHOT.

Resets
------

Each domain has its own reset. Every register of a domain takes its reset value during its reset, and no
port accepts a transfer while the logic behind it is in reset: beats on ``pay_valid`` are ignored during
``rst_n``, and AHB-Lite transfers are ignored during ``hresetn``, with ``hreadyout`` at 1.

======== ====================== ===============================================================
reset    minimum length         covers
======== ====================== ===============================================================
rst_n    16 clk cycles          synchronizer, registered partition resets, handshake response
hresetn  4 hclk cycles          bus state, handshake state
both     overlap of 4 hclk      configuration cleared in both domains
======== ====================== ===============================================================

``rst_n`` alone
~~~~~~~~~~~~~~~

The clk domain takes its reset values: the gearbox buffer is emptied, every set in flight is lost,
``row_valid`` is 0, the clk domain's counts restart from 0, ACCEPTED to SLIPS keep the last snapshot, and the
encoder restarts. The hclk side then sends its held configuration again, so the encoder resumes with the MODE
and BLOCK_ALIGN values that software last wrote. Timing after release: let edge 0 be the first rising edge of
clk at which the synchronizer samples ``rst_n`` high. The partitions leave reset after edge 2, the held
configuration is taken at edge 3, and the first beat that can be accepted is the one on the ports in the cycle
that ends with edge 3. A beat in an earlier cycle is ignored. This holds when ``rst_n`` was asserted for at
least its minimum length, with ``hresetn`` high and hclk running.

``hresetn`` alone
~~~~~~~~~~~~~~~~~

The hclk side takes its reset values, except the held configuration: the clk domain keeps its configuration
and goes on encoding, and the held copy keeps the values that software last wrote. After release the hclk
side sends the held configuration once more, which changes nothing in the clk domain unless a write had not
reached it before the reset. READY reads 1 from the first cycle after release. A transfer whose address
phase is in the first hclk cycle after release is taken. A data phase that would end at an hclk edge with
``hresetn`` low is cut by the reset, and a write whose data phase was cut is lost. A SNAPSHOT that the clk
domain has already taken restarts the counters all the same, and the interval that it ended is lost.

Reads of REVISION follow the same rule. A read whose address phase ends at an hclk edge with ``hresetn``
low is not taken, and its data phase returns 0. A read taken at the last edge before ``hresetn`` falls
holds the value on ``hrdata`` until the next edge, at which the reset ends it. A read whose address phase
is in the first hclk cycle after release is taken and returns the value (0x0000_0301 in release 1.3,
0x0000_0400 in release 2.0, 0x0000_0500 now).

Both resets
~~~~~~~~~~~

When the two resets overlap by at least 4 hclk cycles, the held configuration takes its reset value as well,
and after both releases the clk domain receives the reset values (ENABLE at 0). An ``hresetn`` first sampled
low less than 2 hclk cycles after ``rst_n``'s release counts as an overlap too. The clk domain then either
stays unconfigured or uses the values taken at edge 3 until the transfer after ``hresetn``'s release. With a
shorter overlap the held configuration is either cleared or kept, and in both cases the clk domain ends with
the held values, so MODE and BLOCK_ALIGN read back what the clk domain uses. When ``hresetn`` is sampled low
before ``rst_n``'s release and ``rst_n`` is released first, the clk domain takes the held values after
``hresetn``'s release, and until then it stays unconfigured, with ENABLE at 0. At power-up both resets must be
asserted together for their minimum lengths.

Partition ports
---------------

``ofec_lane``, with ROWS_PER_LANE = R (2 in this design):

======================= ===== ======================================================================
port                    dir   function
======================= ===== ======================================================================
``clk``                 in    main clock
``rst_n``               in    synchronous reset, low active, registered in the top
``lane_id[1:0]``        in    lane number k, tied at the top
``pay_valid``           in    adv: the gearbox's set valid register
``pay_restart``         in    with ``pay_valid``: this set is set 0 after a restart
``pay_data[111R-1:0]``  in    payload of rows 2k (bits [110:0]) and 2k+1 (bits [221:111])
``row_valid``           out   ``row_data`` holds the lane's rows of a set
``row_bstart``          out   the set index is even
``row_data[128R-1:0]``  out   row 2k in bits [127:0], row 2k+1 in bits [255:128]
``hist_out[128R-1:0]``  out   link to lane j in bits [32Rj+32R-1:32Rj], in the interleave's bit order (``hist_out_q``)
``hist_in[128R-1:0]``   in    link from source lane k in bits [32Rk+32R-1:32Rk]
``scan_en``             in    scan enable
``scan_in[3:0]``        in    chain inputs
``scan_out[3:0]``       out   chain outputs
======================= ===== ======================================================================

``ofec_gearbox``:

======================= ===== ======================================================================
port                    dir   function
======================= ===== ======================================================================
``clk``                 in    main clock
``rst_n``               in    synchronous reset, low active, registered in the top
``beat_valid``          in    the input station holds a beat
``beat_sof``            in    its bit 0 starts a block
``beat_data[1023:0]``   in    the beat
``cfg_enable``          in    MODE.ENABLE in use, and the clk domain is configured
``cfg_align``           in    MODE.ALIGN in use
``cfg_relock``          in    BLOCK_ALIGN.RELOCK in use
``set_valid``           out   the set valid register (adv)
``set_restart``         out   this set is set 0 after a restart
``set_data[887:0]``     out   the set: row r payload in bits [111r+110:111r]
``stat_accept``         out   one-cycle pulse: a beat was accepted
``stat_drop``           out   one-cycle pulse: a beat was dropped
``stat_slip``           out   one-cycle pulse: an alignment slip
``stat_locked``         out   the gearbox is locked to ``pay_sof``
``scan_en``             in    scan enable
``scan_in[15:0]``       in    chain inputs
``scan_out[15:0]``      out   chain outputs
======================= ===== ======================================================================

Lane k's ``pay_valid`` and ``pay_restart`` pins take ``set_valid`` and ``set_restart``, and its
``pay_data`` takes ``set_data[222k+221:222k]``. The top's ``row_valid`` and ``row_bstart`` follow lane 0,
and each lane's ``row_valid`` loads its own quarter of the output row station.

Scan chains
~~~~~~~~~~~

========== ================ ========================
chains     top ports        level
========== ================ ========================
14         bits 13 to 0     top, clk
1          bit 14           top, hclk
16         bits 30 to 15    gearbox
4          bits 34 to 31    lane 0
4          bits 38 to 35    lane 1
4          bits 42 to 39    lane 2
4          bits 46 to 43    lane 3
========== ================ ========================

Before the chains are stitched, every ``scan_out`` is tied to 0 in the RTL.
