..
   ------------------------------------------------------------------
   interface.rst : ports, words, registers and resets
   ------------------------------------------------------------------

=================================
Cluster splitter interface
=================================

The cluster splitter ``cluster_splitter`` receives merged pixel clusters and
track seeds, joins them by module and position, splits each cluster that two or
more seeds cross, and sends one 64-bit word per piece. This document gives
everything that can be seen at the block's ports and registers. The reference
model in ``model/`` follows it bit for bit.

1. Ports
========

All data interfaces are valid/ready streams on ``clk``. A word is transferred
in a cycle in which valid and ready are both high. Valid never depends
combinationally on ready, and every data input and output is registered at the
block boundary. The ports are listed in the following table.

==================  =====  =====  ============  ===========================================
Port                Dir    Width  Clock         Description
==================  =====  =====  ============  ===========================================
``clk``             in     1      (clock)       Core clock, 80.16 MHz (12.475 ns)
``rst_n``           in     1      async         Core reset, active low
``reg_clk``         in     1      (clock)       Register port clock, 20 MHz, asynchronous
``reg_rst_n``       in     1      async         Register port reset, active low
``cl_valid``        in     1      ``clk``       Cluster word valid
``cl_ready``        out    1      ``clk``       Cluster word ready
``cl_last``         in     1      ``clk``       Last word of a cluster
``cl_data``         in     64     ``clk``       Cluster word (section 2.1)
``sd_valid``        in     1      ``clk``       Seed word valid
``sd_ready``        out    1      ``clk``       Seed word ready
``sd_data``         in     64     ``clk``       Seed word (section 2.2)
``pc_valid``        out    1      ``clk``       Output word valid
``pc_ready``        in     1      ``clk``       Output word ready
``pc_data``         out    64     ``clk``       Output word (section 2.3)
``rg_req``          in     1      ``reg_clk``   Register request
``rg_write``        in     1      ``reg_clk``   1 for a write, 0 for a read
``rg_addr``         in     16     ``reg_clk``   Byte address (section 4)
``rg_wdata``        in     32     ``reg_clk``   Write data
``rg_ack``          out    1      ``reg_clk``   Register acknowledge
``rg_rdata``        out    32     ``reg_clk``   Read data, valid while ``rg_ack`` is high
``scan_en``         in     1      ``clk``       Scan shift enable of the ``clk`` domain
``scan_en_reg``     in     1      ``reg_clk``   Scan shift enable of the ``reg_clk`` domain
``scan_mode``       in     1      static        Test mode
``scan_in[6:0]``    in     7      ``clk``       Scan chain inputs, chains 0 to 6
``scan_in[7]``      in     1      ``reg_clk``   Scan chain input, chain 7
``scan_out[6:0]``   out    7      ``clk``       Scan chain outputs, chains 0 to 6
``scan_out[7]``     out    1      ``reg_clk``   Scan chain output, chain 7
==================  =====  =====  ============  ===========================================

In functional operation ``scan_en``, ``scan_en_reg`` and ``scan_mode`` are
held at 0. The scan chains are stitched after placement, so ``scan_out`` is
driven low in the RTL.

2. Word formats
===============

Bit fields are given as ``[msb:lsb]``. Reserved input bits are ignored, and
reserved output bits are 0. Module number 4095 is reserved for the end-of-event
marker on both input streams.

2.1 Cluster stream
------------------

A cluster is one header word followed by zero or more pixel words, with
``cl_last`` high on its final word. The header has the following fields.

===========  =========================================================
Bits         Field
===========  =========================================================
``[63:52]``  Module number (0 to 4094)
``[51:43]``  Window origin row, in pixels (0 to 511)
``[42:34]``  Window origin column, in pixels (0 to 511)
``[33:32]``  Flags, copied to the cluster word
``[31:0]``   Reserved
===========  =========================================================

A pixel word carries six pixel slots. Slot ``k`` (0 to 5) occupies bits
``[10k+9:10k]`` as shown below, and bits ``[63:60]`` are reserved.

==========  ===========================================
Slot bits   Field
==========  ===========================================
``[9:7]``   Row offset in the window (0 to 7)
``[6:4]``   Column offset in the window (0 to 7)
``[3:0]``   Charge (time over threshold); 0 marks an empty slot
==========  ===========================================

The window covers rows ``origin_row`` to ``origin_row + 7`` and columns
``origin_column`` to ``origin_column + 7``. Every pixel starts with charge 0.
Slots with zero charge are ignored. Within a word, slots are taken in order
0 to 5. When a position appears more than once in one cluster, the later
slot's charge replaces the earlier one. A full 8x8
window takes 11 pixel words, but a cluster may carry any number of pixel words.

An end-of-event marker is a header with module 4095. Its event number is bits
``[50:43]`` (the low byte of the origin row field). When its ``cl_last`` is
low, the words after it up to and including the next word with ``cl_last``
high are ignored. Every other bit of a marker
word, on either stream, is ignored.

2.2 Seed stream
---------------

Every seed is one word, with the fields below.

===========  ================================================================
Bits         Field
===========  ================================================================
``[63:52]``  Module number (0 to 4094)
``[51:40]``  Crossing row, in 1/8 pixel (0 to 4095)
``[39:28]``  Crossing column, in 1/8 pixel (0 to 4095)
``[27:20]``  Local slope in the row direction, two's complement
``[19:12]``  Local slope in the column (bending) direction, two's complement
``[11:0]``   Track ID
===========  ================================================================

A seed with module 4095 is an end-of-event marker, and bits ``[47:40]`` (the
low byte of the crossing row) hold its event number. Both streams are ordered
by event and, within an event, by module number.

2.3 Output stream
-----------------

Bits ``[63:62]`` give the kind of each output word, as listed here.

===========  ===================
``[63:62]``  Kind
===========  ===================
``00``       Seed piece
``01``       Remainder piece
``10``       Cluster word
``11``       Event-end word
===========  ===================

A cluster word goes ahead of each cluster's pieces.

===========  ==========================================================
Bits         Field
===========  ==========================================================
``[61:50]``  Module number
``[49:41]``  Window origin row
``[40:32]``  Window origin column
``[31:29]``  Number of piece words that follow (0 to 5)
``[28]``     Match overflow: more than four seeds matched the window
``[27:26]``  Flags from the header
``[25:0]``   Reserved
===========  ==========================================================

A piece word carries the sums of one piece, computed from the pixels' original
charges. Row and column offsets are relative to the window origin.

===========  ==========================================================
Bits         Field
===========  ==========================================================
``[61:50]``  Track ID (0 for the remainder piece)
``[49:43]``  Pixel count
``[42:33]``  Charge sum
``[32:20]``  Charge-weighted row sum, the sum of charge times row offset
``[19:7]``   Charge-weighted column sum
``[6:0]``    Reserved
===========  ==========================================================

An event-end word passes each cluster-stream marker on.

===========  ==========================================================
Bits         Field
===========  ==========================================================
``[61:50]``  4095
``[49:42]``  Event number of the cluster-stream marker
``[41]``     Mismatch: the marker did not pair with the seed marker at once
``[40:0]``   Reserved
===========  ==========================================================

3. Processing
=============

The output stream is a function of the two input streams and the register
settings alone. Stalls, backpressure and the number of enabled engines change
when words leave, never which words leave or their order.

3.1 Join of the two streams
---------------------------

Buffered windows and cluster markers are taken in arrival order. Seeds enter a
candidate window of 16 entries in arrival order. A seed marker does not take an
entry. It is held in a marker register, and no further seed is loaded until
that marker retires, so the candidate window never holds seeds of more than one
event. The rules below are applied to the window or marker at the head of the
buffer.

1. **Window of module M.** Entries with a module below M retire. The window is
   dispatched once every seed of module M can be taken as seen, which is when a
   seed marker is held, when an entry has a module above M, or when the
   candidate window is full and the next seed in the queue has a module other
   than M. It is also dispatched when the seeds read ahead of the queue head
   hold a seed marker or a seed of a module above M, no seed of module M among
   them matches the window, and the candidate window has room for all of them.
   Those seeds are loaded when the next window of module M starts, so which
   seeds join each window does not change. When the candidate window is full,
   every entry has module M and the next seed also has module M, the oldest
   entry is evicted and counted (``EVICTED_SEEDS``), and the next seed is
   loaded.
2. **Matching.** A seed matches the window when its module equals M and both
   ``rr = crossing_row - 8 * origin_row`` and
   ``cc = crossing_column - 8 * origin_column`` lie in -8 to 71, which is the
   window extended by one pixel on each side. Matched seeds stay in the
   candidate window for later windows of the same module.
3. **Momentum order.** Matches are ranked by the absolute column slope,
   smallest first (highest momentum), then by track ID, lowest first, then by
   arrival. The first four are used. When more than four match, the cluster
   word's overflow bit is set and the excess is added to ``OVERFLOW_SEEDS``.
4. **Cluster marker with event number Ec.** Every entry retires, and seeds are
   loaded and retired until a seed marker (event number Es) is held. Then, with
   ``d = (Es - Ec) mod 256``:

   - ``d = 0``. An event-end word for Ec is sent, and the marker register
     clears.
   - ``d`` from 1 to 128: the cluster stream is behind. ``MISMATCHED_EVENTS``
     counts one, an event-end word for Ec with the mismatch bit is sent, and
     the following windows are dropped and counted (``DISCARDED_CLUSTERS``) up
     to the next cluster marker, which is then taken by this rule. The held
     seed marker stays.
   - ``d`` from 129 to 255: the seed stream is behind. ``MISMATCHED_EVENTS``
     counts one, the held marker clears, and seeds are dropped and counted
     (``DISCARDED_SEEDS``) up to the next seed marker, which is held and
     compared again. The event-end word that the cluster marker finally sends
     has the mismatch bit set.

One lost marker on either stream therefore spoils at most two events (a lost
seed marker, its own and the next), and the streams realign at the next pair
of equal markers. The same holds when the two
streams resume in different events after a core reset. While the streams are
out of step, seeds of two events follow one another without a marker between
them, so which of them join a window depends on how far the seed side has
loaded ahead. The outputs of that event and its eviction and overflow counts
then depend on timing, while the realignment and the discard counts do not.

3.2 Split of one cluster
------------------------

Let S be the ``CHARGE_SCALE``, T the ``THRESHOLD`` and R the ``RADIUS``
register, as sampled when the window is dispatched. Seeds are numbered 0 to
``n - 1`` in momentum order, with ``n`` at most 4. Every pixel keeps its
original charge ``q`` and a residual that starts equal to ``q``.

With ``n = 0`` every nonempty pixel goes to the remainder piece. With ``n = 1``
every nonempty pixel goes to seed 0, and no subtraction takes place. With ``n``
of 2 or more, the footprint subtraction and the leftover reassignment below
decide each pixel's owner.

**Footprint.** For seed ``k`` with relative crossing ``rr``, ``cc`` (in 1/8
pixel), let ``hr = 4 + (|slope_row| >> 3)`` and ``hc = 4 + (|slope_col| >> 3)``,
where ``|-128|`` is 128. The base row is ``B = floor(rr / 8)``. The seed covers
rows ``B - 2`` to ``B + 1`` when ``rr mod 8`` is below 4, and ``B - 1`` to
``B + 2`` otherwise, taken in ascending order. Rows outside 0 to 7 are skipped.
For a pixel at row ``r`` and column ``c`` in a covered row, with
``dr = |8r + 4 - rr|`` and ``dc = |8c + 4 - cc|``, the predicted charge is

- S when ``dr <= hr`` and ``dc <= hc``,
- ``S >> 1`` otherwise, when ``dr <= hr + 8`` and ``dc <= hc + 8``,
- 0 otherwise.

**Residual update.** Seeds are taken in order 0 to ``n - 1``, and each seed's
rows in ascending order. For each pixel of the row with a nonzero prediction
``p``, the residual becomes ``max(residual - p, 0)``. The pixel is then given to
seed ``k`` when it has no owner yet, its charge ``q`` is not 0 and the new
residual is below T. Pixels with a zero prediction are left alone.

**Leftovers.** Every nonempty pixel without an owner after the last update is a
leftover, whatever its residual. Its distance to seed ``k`` is
``|8r + 4 - rr_k| + |8c + 4 - cc_k|``. It goes to the seed at the smallest
distance, the lowest ``k`` on a tie, when R is not 0 and that distance is at
most ``8 * R``, and to the remainder piece otherwise. With R = 0 every leftover
goes to the remainder.

3.3 Output of one cluster
-------------------------

The cluster word is followed by one piece word for each seed, in momentum
order, that owns at least one pixel, and then by the remainder piece when it
holds at least one pixel. Each piece word gives the pixel count, the charge sum
and the sums of charge times row offset and charge times column offset over the
piece's pixels. A window with no nonempty pixel sends its cluster word with a
piece count of 0. Clusters leave in arrival order, and an event-end word leaves
after every cluster of its event.

3.4 Throughput and latency
--------------------------

The block is built with ``SPLIT_ENGINES`` = 1 and sustains one cluster with up
to four seeds every 32 cycles. With two engines the rate would be one cluster
every 16 cycles, and with three one every 10.7 cycles. The rate assumes at
most four seeds in the seed queue, matched or not, for each cluster. Because the cluster
input takes one word per cycle, each rate holds only for clusters that fit in
it: at most 31 pixel words with one engine, 15 with two and 9 with three. A
longer cluster takes one cycle per word. The input streams are
accepted at one word per cycle while the pixel buffer (256 windows, markers
included) and the seed queue (512 seeds, markers included) have room. The one
exception is a cluster with no pixel word that is not a marker. Its empty
rows take the buffer's write ports for two cycles, so ``cl_ready`` is low for
the two cycles after its header.

The latency from the cycle in which the last word of a cluster is accepted to
the cycle in which its first piece word is transferred is at most 44 cycles,
for an idle block whose seed queue already holds the seeds and a later module
or marker of the same event, with ``pc_ready`` held high. This holds with up
to 16 seeds of the window's module queued, its own and those of the module's
other windows, and up to 16 seeds of earlier modules ahead of them, when no
seed of the module that misses the window is queued ahead of one that
matches it. Each such seed adds up to one cycle, so with ``n`` of them the
bound is ``41 + n`` cycles (53 with 12).

4. Registers
============

The register file lives in the ``clk`` domain and is reached through the
register port. Addresses are byte addresses of 32-bit registers, and an
address whose bits ``[1:0]`` are not 0 is unmapped. Reads of an unmapped
address return 0, and writes to it or to a read-only register are
acknowledged and ignored. The registers are listed in the following table.

=========  ======================  ======  ===========  ==============================================
Address    Name                    Access  Reset        Description
=========  ======================  ======  ===========  ==============================================
``0x000``  ``ID``                  RO      see below    ``[31:8]`` 0x435350, ``[7:4]`` 1, ``[3:0]`` ``SPLIT_ENGINES``
``0x004``  ``CONTROL``             RW      all engines  ``[2:0]`` engine enables; unbuilt engines read 0
``0x008``  ``THRESHOLD``           RW      3            ``[3:0]`` residual threshold T
``0x00C``  ``CHARGE_SCALE``        RW      6            ``[3:0]`` footprint scale S
``0x010``  ``RADIUS``              RW      2            ``[3:0]`` reassignment radius R, in pixels
``0x014``  ``STATUS``              RO      0            see below
``0x020``  ``CLUSTERS_IN``         RC      0            Clusters whose last word was accepted, markers excluded
``0x024``  ``SEEDS_IN``            RC      0            Seeds accepted, markers excluded
``0x028``  ``PIECES_OUT``          RC      0            Piece words sent
``0x02C``  ``EVENTS_OUT``          RC      0            Event-end words sent
``0x030``  ``EVICTED_SEEDS``       RC      0            Seeds evicted from a full candidate window
``0x034``  ``OVERFLOW_SEEDS``      RC      0            Matches beyond four
``0x038``  ``MISMATCHED_EVENTS``   RC      0            Marker pairs that did not agree
``0x03C``  ``DISCARDED_CLUSTERS``  RC      0            Windows dropped while realigning
``0x040``  ``DISCARDED_SEEDS``     RC      0            Seeds dropped while realigning
=========  ======================  ======  ===========  ==============================================

Unused bits read 0. Counters (RC) are 16 bits wide in bits ``[15:0]``, wrap at
65,535, and clear on a write of any value. A counter that is cleared and
incremented in the same cycle reads 1 afterwards. ``STATUS`` holds the number
of windows in the pixel buffer in ``[8:0]`` (from the acceptance of the header
until the window is dispatched or dropped, or the marker's event-end word is
queued) and seeds in the seed queue in ``[18:9]`` (until the matcher loads one
into the candidate window or the marker register, or drops it), markers
included in both, and, in ``[22:20]``, one bit per engine that is set while
that engine is busy with a cluster, whether or not it is enabled. All three
read 0 when the block is idle.

A cluster uses the ``THRESHOLD``, ``CHARGE_SCALE`` and ``RADIUS`` values that
are in force when it is dispatched. A write to one of them during traffic
therefore applies to some later cluster, and which one depends on timing.
Engine enables change only which engine takes a cluster. With every enable at
0 no cluster is dispatched, and the block holds its input until an engine is
enabled again. Event-end words keep their order, so only those with no
cluster ahead of them still leave.

4.1 Register handshake
----------------------

The register port uses a four-phase handshake on ``reg_clk``. The requester
raises ``rg_req`` with ``rg_write``, ``rg_addr`` and ``rg_wdata`` stable. The
block performs the access in the ``clk`` domain and raises ``rg_ack``, with
``rg_rdata`` valid for a read. The requester then drops ``rg_req``, and the
block drops ``rg_ack``. A new request may start once ``rg_ack`` is low. The
address, direction and write data must not change while ``rg_req`` or
``rg_ack`` is high. The requester may keep ``rg_req`` high for any time after
``rg_ack`` rises. From the rise of ``rg_req`` the access is acknowledged
within 8 ``reg_clk`` cycles, and ``rg_ack`` falls within 8 ``reg_clk`` cycles
of the fall of ``rg_req``.

5. Resets
=========

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain. Each is also brought into the other domain by
a two-flop synchronizer on both edges, and there it acts as a synchronous clear
of the handshake registers only. No port accepts a transfer while the logic
behind it is in reset. Each reset must stay low for at least 200 ns (four
``reg_clk`` cycles) with both clocks running, so that its synchronizer in the
other domain sees it. The table below gives what each reset does alone.

=============  =================================================================
Reset          Effect
=============  =================================================================
``rst_n``      Clears every pipeline, the pixel buffer and seed queue pointers,
               the candidate window, the engines, the output and the register
               file (to the reset values of section 4). Holds ``cl_ready``,
               ``sd_ready`` and ``pc_valid`` low, and keeps ``rg_ack`` from
               rising. Words in flight are lost.
``reg_rst_n``  Returns the register port to idle with ``rg_ack`` low. Core
               traffic, the register file and the counters are not affected.
=============  =================================================================

A register access is in flight from the rise of ``rg_req`` to the fall of
``rg_ack``. The outcome of an access that meets a reset is as follows.

- ``rst_n`` alone. An access whose ``rg_ack`` has risen is complete. It is
  not performed again, and ``rg_ack`` does not rise again until ``rg_req`` has
  fallen and risen for a new request. An acknowledge already on its way
  through the ``reg_clk`` synchronizer when ``rst_n`` falls can still reach
  ``rg_ack`` up to the third ``reg_clk`` edge after the fall, and that access
  also counts as completed before the reset, so a write acknowledged in that
  window is then replaced by the reset value. An access that has not been
  acknowledged, with ``rg_req`` held high, is performed after the core leaves
  reset, and ``rg_ack`` rises only then. A write then holds the written value,
  whether or not the core had performed it before the reset, and a read
  returns the value after the reset.
- ``reg_rst_n`` alone. The access is abandoned. A write that the core had not
  yet performed has no effect. A write that it had performed keeps its value.
  Either way every bit of the register holds the old or every bit the new
  value. The requester starts the access again after the reset.
- Both resets together. The register file takes its reset values, and no
  access is in flight afterwards.

After each reset ends, the first request may be raised in the first
``reg_clk`` cycle, and the first cluster or seed word may be offered in the
first ``clk`` cycle. They are accepted once the synchronizers have released
the logic, and the acknowledge limits of section 4.1 count from the third
``reg_clk`` edge after both resets are high.

6. Test
=======

In mode ``shift`` both clocks run at 20 MHz, with ``scan_mode`` at 1. Every
flip-flop is a scan flip-flop on one of eight chains, from ``scan_in[i]`` to
``scan_out[i]``. Chain 7 holds the ``reg_clk`` registers and chains 0 to 6
the ``clk`` registers, so no chain mixes clocks. ``scan_mode`` bypasses the
reset synchronizers and opens every clock gate.

Each clock domain has its own shift enable. It drives the scan enable of the
chains of its domain and, with ``scan_mode``, the test enable of the clock
gates of its domain, as the table below shows. The chains shift while the
enables are 1 and capture while they are 0, and the two enables are switched
together.

===============  ===========  =============  ===================================
Enable           Clock        Scan enable    Test enable
===============  ===========  =============  ===================================
``scan_en``      ``clk``      Chains 0 to 6  Every ``clk`` clock gate
``scan_en_reg``  ``reg_clk``  Chain 7        The two ``reg_clk`` clock gates
===============  ===========  =============  ===================================
