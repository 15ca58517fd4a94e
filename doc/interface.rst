Rosebay-TXD interface
=====================

Rosebay-TXD (level and top module ``txd``) returns one bilinearly filtered RGBA8 quad per cycle to a shader core. It reads
textures stored in a fixed-rate compressed format from the texture L1, keeps decoded texels for 64 resident groups of
blocks, and carries the load-store unit's return bus from its west edge to its east edge. This document gives what is
seen at the ports and at the registers, fully enough to verify the block from. Times are in cycles of the clock named.

Ports
-----

Every port is synchronous to ``clk`` except the ring ports, which are synchronous to ``ring_clk``. Multi-bit ports
are little-endian vectors.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, active low
   * - ``quad_in_valid``
     - in
     - 1
     - ``clk``
     - a quad request is offered
   * - ``quad_in_ready``
     - out
     - 1
     - ``clk``
     - the block takes the request in this cycle if valid is high
   * - ``quad_in_pixel``
     - in
     - 192
     - ``clk``
     - four pixels of 48 bits, pixel 0 in bits 47:0
   * - ``quad_out_valid``
     - out
     - 1
     - ``clk``
     - a filtered quad is offered
   * - ``quad_out_ready``
     - in
     - 1
     - ``clk``
     - the shader core takes the quad in this cycle if valid is high
   * - ``quad_out_texel``
     - out
     - 128
     - ``clk``
     - four RGBA8 texels, pixel 0 in bits 31:0, red in the low byte
   * - ``l1_req_valid``
     - out
     - 1
     - ``clk``
     - an L1 read request is offered
   * - ``l1_req_ready``
     - in
     - 1
     - ``clk``
     - the L1 takes the request in this cycle if valid is high
   * - ``l1_req_data``
     - out
     - 40
     - ``clk``
     - {beats_m1[1:0], address[37:0]}
   * - ``l1_ret_valid``
     - in
     - 1
     - ``clk``
     - a return beat is on ``l1_ret_data``
   * - ``l1_ret_data``
     - in
     - 256
     - ``clk``
     - one 32-byte beat, lowest byte in bits 7:0
   * - ``l1_ret_credit``
     - out
     - 1
     - ``clk``
     - one pulse grants the L1 one return beat
   * - ``lsu_in_data``
     - in
     - 256
     - ``clk``
     - load-store return bus, west edge
   * - ``lsu_in_ctrl``
     - in
     - 16
     - ``clk``
     - its control bits
   * - ``lsu_out_data``
     - out
     - 256
     - ``clk``
     - ``lsu_in_data`` two cycles later, east edge
   * - ``lsu_out_ctrl``
     - out
     - 16
     - ``clk``
     - ``lsu_in_ctrl`` two cycles later
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 250 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ``ring_clk``
     - ring reset, active low
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - a frame is on ``ring_in_data``
   * - ``ring_in_data``
     - in
     - 48
     - ``ring_clk``
     - ring frame from the previous node
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - a frame is on ``ring_out_data``
   * - ``ring_out_data``
     - out
     - 48
     - ``ring_clk``
     - ring frame to the next node
   * - ``test_mode``
     - in
     - 1
     -
     - 0 in functional mode, 1 in both scan modes
   * - ``scan_en``
     - in
     - 1
     -
     - 1 while scan chains shift
   * - ``scan_in``
     - in
     - 16
     - ``clk``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``clk``
     - scan chain outputs, low in the RTL, driven by the chains after stitching

``test_mode`` and ``scan_en`` must be 0 in functional operation. Every output bit can toggle in functional operation,
except ``scan_out``, which toggles only in the scan modes.

Valid and ready
---------------

The quad, filtered-quad and L1 request interfaces use the usual rule: a transfer takes place in a cycle in which valid
and ready are both high. Once valid is high, the sender keeps valid high and the data unchanged until the transfer.
``quad_in_ready`` and ``quad_out_valid`` come straight from registers. ``quad_out_ready`` and ``l1_req_ready`` act in
the cycle in which they arrive, so the sender may see its transfer and offer the next item in the next cycle.

Quad request
------------

A pixel is 48 bits.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 13:0
     - ``u``
     - integer texel column of the footprint's top-left texel
   * - 27:14
     - ``v``
     - integer texel row of the footprint's top-left texel
   * - 35:28
     - ``u_frac``
     - horizontal weight of the right column, in 256ths
   * - 43:36
     - ``v_frac``
     - vertical weight of the lower row, in 256ths
   * - 47:44
     - ``surface``
     - surface index, 0 to 15

Each pixel reads the texels at columns x0 = min(u, W - 1) and x1 = min(u + 1, W - 1), and rows
y0 = min(v, H - 1) and y1 = min(v + 1, H - 1), where W and H are the width and height of its surface. Coordinates
beyond the surface therefore clamp to its last column or row. The four pixels may name different surfaces.

Filtered quad
-------------

Each pixel's texel is the bilinear blend of its four texels t00 (x0, y0), t10 (x1, y0), t01 (x0, y1) and t11 (x1, y1),
channel by channel, with fu = ``u_frac`` and fv = ``v_frac``:

- a = t00 * (256 - fu) + t10 * fu
- b = t01 * (256 - fu) + t11 * fu
- c = a * (256 - fv) + b * fv
- result = (c + 32768) >> 16

The products are exact and there is only the one rounding, half up. Quads leave in the order in which they were
accepted.

Texture format
--------------

A surface is divided into tiles of 16 x 16 texels, each tile into four groups of 8 x 8 texels, and each group into four
blocks of 4 x 4 texels. Texel (x, y) lies in tile (x >> 4, y >> 4), group (x >> 3, y >> 3) and block (x >> 2, y >> 2).
Addresses are in beats of 32 bytes.

Surface descriptor
~~~~~~~~~~~~~~~~~~

Each of the 16 surfaces has a descriptor in the registers: width and height less one (``width_m1``, ``height_m1``,
14 bits each), a ``base`` address (38 bits) and a ``header_pitch`` (8 bits, header lines per row of tiles, 0 meaning
256). The header of tile (tx, ty) is word tx[1:0] of the header line at beat ``base + ty * header_pitch + (tx >> 2)``.
A header line is one beat holding the headers of four horizontally adjacent tiles, tile tx[1:0] = 0 in bits 63:0.

Tile header
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 0
     - ``rate``
     - 0: 2 bits a component, 128-bit blocks; 1: 3 bits a component, 192-bit blocks
   * - 32:1
     - ``modes``
     - two bits for each block of the tile, block b in bits 2b+2:2b+1
   * - 63:33
     - ``offset``
     - the tile's first beat, counted from ``base``

The sixteen blocks of a tile are stored in Morton order, block b = {by[1], bx[1], by[0], bx[0]} for the block at
column bx and row by within the tile. Group g = b[3:2] of a tile therefore holds blocks 4g to 4g + 3, and is one
contiguous read of two beats (rate 0) or three beats (rate 1) starting at beat ``base + offset + g * (2 + rate)``. Within
the read, block k of the group (k = b[1:0]) lies in bits 128k + 127:128k (rate 0) or 192k + 191:192k (rate 1) of the
beats concatenated with the first beat in the low bits.

Blocks
~~~~~~

Texel t = 4 * y + x of a block (x and y from 0 to 3) is decoded from its block by the block's mode. An endpoint is an
RGBA8 colour with red in its low byte. A 16-bit endpoint is RGBA4444 with red in its low nibble, each channel
expanded as c8 = c4 * 17. An index i of 3 bits selects the weight w = i + i[2], in eighths, so the weights are 0, 1,
2, 3, 5, 6, 7 and 8. Each channel of an interpolated texel is (e0 * (8 - w) + e1 * w + 4) >> 3, which rounds half up.

.. list-table::
   :header-rows: 1

   * - mode
     - rate 0, 128 bits
     - rate 1, 192 bits
   * - 0, two endpoints
     - e0 in 31:0, e1 in 63:32, index of texel t in bits 3t+66:3t+64 for all four channels, 127:112 unused
     - e0 in 31:0, e1 in 63:32, colour index of texel t in bits 3t+66:3t+64 for red, green and blue, alpha index in bits
       3t+114:3t+112, 191:160 unused
   * - 1, two partitions
     - 16-bit endpoints: e0 and e1 of partition 0 in 15:0 and 31:16, of partition 1 in 47:32 and 63:48; partition of
       texel t in bit 64 + t; index of texel t in bits 3t+82:3t+80
     - 32-bit endpoints: e0 and e1 of partition 0 in 31:0 and 63:32, of partition 1 in 95:64 and 127:96; partition of
       texel t in bit 128 + t; index of texel t in bits 3t+146:3t+144
   * - 2, constant
     - every texel is bits 31:0, 127:32 unused
     - every texel is bits 31:0, 191:32 unused
   * - 3, reserved
     - decoded as mode 2
     - decoded as mode 2

L1 request and return
---------------------

A request asks for ``beats_m1 + 1`` beats (1 to 3) from beat ``address`` upwards. The block sends a one-beat request for
a header line and a two- or three-beat request for a group. The L1 returns the beats of every request in request order,
one beat a cycle at most, lowest address first, and may pause between beats.

Return beats are flow-controlled by credits. The L1 holds a count of credits that starts at zero, adds one for each
cycle in which ``l1_ret_credit`` is high, and may drive ``l1_ret_valid`` only while the count is above zero, each beat
taking one. The block holds four return entries. After ``rst_n`` rises it pulses ``l1_ret_credit`` once for each entry,
and afterwards once for each entry that it frees. The block never has more beats requested and not yet returned than
it has free entries, and it fetches nothing ahead: only header lines and groups that a quad's texels touch. Addresses
wrap at 2^38.

Register ring
-------------

The registers are reached over a ring of nodes clocked by ``ring_clk``. A frame is 48 bits:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 31:0
     - ``data``
     - write data, read data or unchanged
   * - 39:32
     - ``address``
     - register address
   * - 41:40
     - ``status``
     - in an answer: 0 taken, 1 busy, 2 refused, 3 done; 0 in a request
   * - 43:42
     - ``kind``
     - 0 read, 1 write, 2 poll, 3 answer
   * - 47:44
     - ``hop``
     - number of nodes still to pass

``ring_out_valid`` and ``ring_out_data`` are ``ring_in_valid`` and the incoming frame one ``ring_clk`` cycle later,
changed as follows. The ring's frame path is never reset.

- An answer passes unchanged.
- A read, write or poll with ``hop`` above zero passes with ``hop`` less one.
- A read, write or poll with ``hop`` equal to zero is for this node. It leaves as an answer with the same ``hop``,
  ``address`` and, unless stated, ``data``, and with the status below.

.. list-table::
   :header-rows: 1

   * - node state
     - read or write
     - poll
   * - in reset: from the third or fourth ``ring_clk`` edge after either reset pin falls until the node sees the
       core side out of reset again (see Resets)
     - refused, nothing opened
     - refused
   * - an access is open
     - busy, nothing opened
     - busy
   * - no access open, a result waiting
     - taken, the result is dropped and the access opened
     - done, with the read data in ``data`` (for a write, the write's own data, as sent), and the result is
       cleared
   * - idle
     - taken, the access opened
     - refused

An access is open from its taken answer until the core domain has performed it, which takes a few ``ring_clk``
cycles. Reads are performed at once: a read samples its register no later than six ``clk`` cycles after the node
sends its taken answer (two for the request's synchronizer, one to start, and margin), which bounds the value that
a counter read can return. A write, whatever its address, waits until the core domain is quiet: no quad in
its front end (request buffer excepted), no quad being scheduled and no fill open. Meanwhile the block takes no further
quads into its pipeline, and ``quad_in_ready`` falls once the request buffer is full. A write holds the request buffer
for two ``clk`` cycles plus the wait for quiet, so a conflict-free hit accepted with the core domain quiet leaves the
buffer at most two cycles late and is returned within 11 cycles of its acceptance.

Registers
---------

Registers are 32 bits. Bits not listed read 0 and ignore writes, and so do addresses not listed.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - access
     - reset
   * - 4s + 0, s = 0 to 15
     - ``SURFACE_SIZE``
     - ``width_m1`` 13:0, ``height_m1`` 29:16
     - read, write
     - 0
   * - 4s + 1
     - ``SURFACE_BASE_LO``
     - ``base`` bits 31:0
     - read, write
     - 0
   * - 4s + 2
     - ``SURFACE_BASE_HI``
     - ``base`` bits 37:32 in 5:0, ``header_pitch`` in 15:8
     - read, write
     - 0
   * - 0x40
     - ``INVALIDATE``
     - a write with bit 0 set drops every resident group and every header line; reads give 0
     - write
     - 0
   * - 0x48
     - ``QUAD_COUNT``
     - quads taken at the filtered-quad port
     - read; a write clears
     - 0
   * - 0x49
     - ``FILL_COUNT``
     - groups filled
     - read; a write clears
     - 0
   * - 0x4A
     - ``HEADER_MISS_COUNT``
     - header lines fetched
     - read; a write clears
     - 0
   * - 0x4B
     - ``CONFLICT_COUNT``
     - bank cycles beyond the first of each quad
     - read; a write clears
     - 0

Counters wrap at 2^32. ``FILL_COUNT`` rises when a group's last row is written, ``HEADER_MISS_COUNT`` when a
header lookup misses, and ``CONFLICT_COUNT`` once for every bank cycle of a quad after its first. At the ports,
``HEADER_MISS_COUNT`` rises before the header line's L1 request is offered, ``FILL_COUNT`` after the group's last
return beat and before the quad that needed it is offered, and ``CONFLICT_COUNT`` between the quad's acceptance and
its output.
A counter event in the cycle of a clearing write is counted after the clear.

A write to any of a surface's three descriptor registers also drops every resident group and header line of that
surface, whether or not the value changed, because they were fetched under the old base, pitch or size. Other surfaces
stay resident, even one with the same base, since groups and header lines are held by surface. Software writes
``INVALIDATE`` after it changes a surface's texels or headers in memory without moving it. Moving a surface takes up
to three writes, and quads between them see each intermediate descriptor, so software moves a surface while no quad
names it.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two pixels, or two texels of one pixel, on one texel
     - each gets the texel's value; the bank word is read once
   * - one bank asked for two to four different words by one quad
     - the quad takes one bank cycle for each word, up to four; the result is unchanged and ``CONFLICT_COUNT`` rises by
       the extra cycles
   * - pixels on more than one surface, or texels beyond one window of 2 x 2 groups
     - no extra cycle: each pixel's window is looked up in the same cycle, and only a bank conflict takes more
   * - a miss while earlier quads are in flight
     - the earlier quads finish with the texels that they read; the quad that missed waits for its fill; order is kept
   * - several groups of one quad missing, or one missing group named by several pixels
     - each different group fetched once, one after another; ``FILL_COUNT`` rises by the number of different groups
   * - a miss on a group that a waiting quad has matched
     - never evicted: victims are chosen among the slots that the waiting quads do not use
   * - invalidate or descriptor write during traffic or a fill
     - performed once the core domain is quiet (see the ring), so every quad uses one state from its clamp to its
       last fill: a quad that has left the request buffer uses the old state throughout, and a quad still in it when
       the write acts uses the new state throughout
   * - a ring access while an access is open
     - answered busy; nothing changes
   * - a ring access while the core domain is in reset
     - answered refused; nothing changes
   * - a return beat without a credit
     - a fault of the L1; the block's behaviour is undefined

Resets
------

Both resets are active low. Each pin is taken through a two-stage synchronizer into ``ring_clk``, and the ring node
answers refused from the third or fourth ``ring_clk`` edge after the pin falls. The core domain takes each reset from
the node's view, two ``ring_clk`` cycles later and through a two-stage synchronizer into ``clk``: ``rst_n`` resets the
core domain and ``ring_rst_n`` the core side of the register access. Either reset acts there at the second or third
``clk`` edge after the fourth or fifth ``ring_clk`` edge after the pin falls (13 to 23 ns), and ends at the second or
third ``clk`` edge after the third or fourth ``ring_clk`` edge after the pin rises (9 to 19 ns). The node answers
refused until it sees the core side out of reset, and takes an access again from the third or fourth ``ring_clk`` edge
after the core side's reset ends. So:

- no access is answered taken while the core side is in reset, and the core side is out of reset before the node
  takes another access;
- an access that the node took before it refused reaches the core side at least seven ``clk`` cycles before the
  reset acts there. A read is performed, and its result is dropped with the node's state. A write is performed if the
  core domain is quiet (see the ring) within four cycles of its arrival; one that still waits for quiet when the reset
  acts there is dropped.

``rst_n`` must be held low for at least six ``ring_clk`` cycles (24 ns), so that the core reset acts while the pin
is still low and the L1, which follows the pin, drops every request that the block made before the act.
``ring_rst_n`` must be held low for at least four ``ring_clk`` cycles (16 ns). Both clocks must run meanwhile. A
shorter pulse is outside this specification.

``rst_n`` alone:

- drops every quad in the pipeline and every queued output, with no output for them; ``quad_in_ready``,
  ``quad_out_valid``, ``l1_req_valid`` and ``l1_ret_credit`` are low while it acts;
- drops every resident group and header line, the descriptors and the counters, including the effect of a write
  performed in the cycles before the reset acted;
- drops the L1 side's outstanding requests: while ``rst_n`` is low the L1 must drop its own record of requests, the
  beats it still owes and its credit count, including requests that the block makes before the reset acts, and must
  ignore ``l1_ret_credit``, which can still pulse in those cycles; it must not return beats for requests made before
  the reset;
- after it ends, the block pulses ``l1_ret_credit`` four times, one a cycle, and raises ``quad_in_ready``;
- closes any open ring access and drops a waiting result, so a later poll is answered refused;
- leaves the through bus running.

``ring_rst_n`` alone:

- closes any open ring access and drops a waiting result, so a later poll is answered refused. Whether a write taken
  just before the pin fell is performed depends on the core domain being quiet (see above), so software reads the
  register back;
- leaves the frame path running, so frames still pass, and frames addressed to the node are answered refused;
- leaves the core domain, its registers and its traffic unchanged.

The first accepted transfer after a reset is the first cycle in which the port shows ready (``quad_in_ready``) or, on
the ring, the first frame answered taken. Each port follows the reset of its own domain: ``quad_in_ready`` rises as
the core reset ends, at the second or third ``clk`` edge after the third or fourth ``ring_clk`` edge after ``rst_n``
rises, whatever the ring's state, and the node takes an access again from the third or fourth ``ring_clk`` edge after
that.

Through bus
-----------

``lsu_out_data`` and ``lsu_out_ctrl`` equal ``lsu_in_data`` and ``lsu_in_ctrl`` of exactly two ``clk`` cycles
earlier, bit for bit in the same order, in every functional cycle, through either reset.
