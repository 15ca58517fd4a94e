Rosebay-TXD specification
=========================

Rosebay-TXD is the texture decompressor and bilinear filter of one shader core's texture unit, built as one flat ASAP7
hard macro, ``txd``, with nine ``fakeram_256x64`` SRAMs. It takes quad requests from the address unit on the north edge,
keeps decoded texels of 64 resident groups of 8 x 8 texels in eight single-port banks, fetches and decodes missing
blocks from the texture L1 on the south edge, and returns one filtered RGBA8 quad per cycle to the shader core on the
north edge. The load-store unit's 256-bit return bus and its 16 control bits cross the block from west to east through
two register stages. The ports, formats and registers are in the interface document; this one gives the design.

The design is flat: one sign-off level, ``txd``, so its own timing is its flat timing.

Targets
-------

.. list-table::
   :header-rows: 1

   * - item
     - target
   * - core clock ``clk``
     - 1.0 GHz at SS (0.63 V, 100 C), hold also at FF (0.77 V, 0 C)
   * - ring clock ``ring_clk``
     - 250 MHz, asynchronous to ``clk``
   * - scan shift
     - 100 MHz
   * - uncertainty
     - 30 ps setup, 8 ps hold; 5% OCV early and late
   * - port budgets (outside delay)
     - quad request 350 ps, filtered quad 450 ps, L1 550 ps, through bus 400 ps in and out, ring 40% of its period
   * - hit latency
     - at most 11 cycles from accept to filtered quad, without conflict
   * - throughput
     - one quad a cycle on a conflict-free hit; at least 0.8 quads a cycle on the bench workload with blocks resident
   * - outline
     - rectangle of 1.4:1 to 1.8:1, long side west to east, 46% starting utilization
   * - layers
     - M1 to M7 for signals, M8 and M9 for power
   * - static IR drop
     - at most 3% per rail, with 4 mW for each SRAM
   * - Vt mix
     - SLVT at most 28% of cells
   * - test
     - full scan in 16 chains balanced within 10%, clock gating

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - ``func``
     - ``shift``
     - ``capture``
   * - ``clk``
     - port ``clk``
     - 1.0 ns
     - 10 ns
     - 10 ns
   * - ``ring_clk``
     - port ``ring_clk``
     - 4.0 ns, asynchronous
     - 10 ns
     - 10 ns

- ``func`` has ``test_mode`` = 0 and ``scan_en`` = 0, ``shift`` has both at 1, ``capture`` has ``test_mode`` = 1 and
  ``scan_en`` = 0. In the test modes the tester drives both clocks from one 100 MHz source, so they are timed as related
  clocks there.
- Every register has a synchronous reset or none, because no ASAP7 scan flop has an asynchronous one. ``rst_n`` and
  ``ring_rst_n`` are each taken through a two-stage ``txd_sync`` into ``ring_clk``, where the ring node refuses
  accesses. Two ``ring_clk`` cycles later each enters ``clk`` through another ``txd_sync`` (``rst_n`` resets the core
  domain, ``ring_rst_n`` the core side of the register access), and a third ``txd_sync`` returns the core side's
  reset to the node, which refuses until it ends. So the node refuses before the core side enters reset and takes
  no access before the core side has left it (interface, Resets). In the test modes ``test_mode`` selects the raw pin
  past the synchronizers, so that the scan controls reset.
- The through bus has no reset and no clock gate, so it keeps passing data in reset.
- The only crossings between the domains are the register access handshake (see the register ring) and the resets
  above.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - work
   * - request input
     - ``txd_request``
     - two-entry skid buffer, so that ``quad_in_ready`` comes from a flop
   * - footprint
     - ``txd_footprint``
     - clamps each pixel's footprint and finds its window of 2 x 2 groups
   * - tags
     - ``txd_tags``
     - 64 tags {surface, group x, group y} with valid bits; four windows looked up a cycle
   * - bank scheduler
     - ``txd_scheduler``
     - resolves hits, splits bank conflicts, pins slots in use, starts fills, holds output credits
   * - miss unit
     - ``txd_miss``
     - header cache and its tags, L1 requests, return buffer and credits, block dispatch
   * - block decoders
     - ``txd_decoder`` x ``NUM_DECODERS``
     - one block row (four texels) a cycle
   * - texel store
     - ``txd_texel_store``
     - eight banks, their address registers and write selection
   * - crossbar
     - ``txd_crossbar``
     - 512 bank bits to 16 taps of 32 bits, tap registers
   * - filter
     - ``txd_filter``
     - 16 channels of four pixels, horizontal then vertical, one rounding
   * - output queue
     - ``txd_output``
     - twelve entries, credits back to the scheduler
   * - through bus
     - ``txd_through_bus``
     - two register stages of 272 bits
   * - ring node
     - ``txd_ring_node``
     - frame path, access state and the ring half of the handshake
   * - registers
     - ``txd_registers``
     - core half of the handshake, descriptors, invalidate and counters

SRAMs, clock gates and synchronizers sit behind ``txd_sram_256x64``, ``txd_clock_gate`` and ``txd_sync``.

Size and decoder count
~~~~~~~~~~~~~~~~~~~~~~

The first synthesis of the whole RTL (run ``synth-decoders``, ``runs/synth_decoders.rst``) counted cells with two,
three and four decoders. Each decoder costs about 4,300 cells, and two decoders gave 55,449 cells, the nearest to
the planned 50,000, so ``NUM_DECODERS`` is 2 and the fill rate is half a block a cycle. A fifth or sixth decoder
would add no fill rate, because eight single-port banks take one block a cycle, so only 2 to 4 were tried.

Looking up a window per pixel then took the tags from 8,486 to 21,740 cells, and the whole netlist to 70,208 (run
``synth-windows``, ``runs/synth_windows.rst``). Two decoders are already the fewest allowed, so the count stays above the plan's
50,000 and below the limit of 100,000.

.. list-table::
   :header-rows: 1

   * - unit
     - cells, one window a pass
     - cells, a window per pixel
   * - tags
     - 8,486
     - 21,740
   * - filter
     - 11,052
     - 11,480
   * - decoders (two)
     - 7,395
     - 7,481
   * - miss unit
     - 6,676
     - 6,925
   * - crossbar
     - 5,255
     - 5,240
   * - bank scheduler
     - 3,377
     - 4,659
   * - registers
     - 2,829
     - 2,824
   * - footprint
     - 2,656
     - 2,046
   * - output queue
     - 2,553
     - 2,555
   * - texel store
     - 2,103
     - 1,998
   * - top level (reset synchronizers and buffers)
     - 1,039
     - 1,229
   * - request input
     - 975
     - 976
   * - through bus
     - 816
     - 816
   * - ring node
     - 237
     - 239
   * - total
     - 55,449
     - 70,208

The plan's estimates were low for the tags (64 entries of 26 bits with five comparators each, now 20), the miss unit
(1,024 return-buffer flops and 1,088 header-tag flops) and the registers (1,184 descriptor flops).

Pipeline
--------

A conflict-free hit moves one stage a cycle. Each row is the register edge that ends the stage, counted from the
accepting edge.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - work ending at this edge
   * - 0
     - accept
     - the request enters the skid buffer
   * - 1
     - F
     - footprint, clamp and each pixel's window
   * - 2
     - T
     - the four windows' 16 groups looked up against the 64 tags
   * - 3
     - S
     - slots to bank words, bank schedule, fill start on a miss
   * - 4
     - B
     - per-bank address registers beside each bank
   * - 5
     - R
     - SRAM clock edge; read data leaves the banks
   * - 6
     - X
     - crossbar output captured in the tap registers
   * - 7
     - H
     - horizontal interpolation
   * - 8
     - V
     - vertical interpolation and rounding
   * - 9
     - O
     - output queue head, ``quad_out_valid`` high

The hit latency is therefore 9 cycles against the target of 11. The two spare cycles are the only room for timing
fixes, so long paths are fixed in logic and placement first. The stages after S never stall.

Footprint and windows
~~~~~~~~~~~~~~~~~~~~~

Each pixel's texels are clamped as the interface document states. Group coordinates are gx = x >> 3 and gy = y >> 3
(11 bits). Each pixel has its own window of 2 x 2 groups, with origin (gx0, gy0) at the group of its texel (x0, y0)
and on its own surface, and touches the window's second column or row only when x1 or y1 crosses into the next group.
Every quad is looked up in one pass, whatever its surfaces and spread, so only bank conflicts cost cycles. The four
windows are looked up together in T, which takes four times the comparators of a single shared window (about 13,000
more cells, in the unit counts of ``runs/synth_windows.rst``).

Tags and residency
~~~~~~~~~~~~~~~~~~

Each of the 64 tags compares, for every pixel, the window's two columns, two rows and the surface separately and
combines them for that pixel's four groups, so each entry has 20 comparators rather than 16 full ones. Group w of
pixel p's window is (gx0 + w[0], gy0 + w[1]).

Texel (x, y) of the group in slot s lies in bank {y[1:0], x[1]}, word {s[5:0], y[2], x[2]}, half x[0], with half 0 in
bits 31:0. A footprint of up to 3 texels wide and 4 high then reads at most one word from each bank, and every pixel's
2 x 2 footprint reads at most one word from each bank.

Bank schedule
~~~~~~~~~~~~~

For each bank the scheduler serves, in each bank cycle, the word of the lowest-numbered pixel still waiting on that
bank, together with every waiting pixel that wants the same word. A quad takes as many bank cycles as the largest number
of different words that any bank must give, one to four. The tap registers keep the texels of earlier bank cycles until
the quad completes, and the filter starts on the quad's last bank cycle. A conflict is a quad of more than one bank
cycle.

The scheduler issues a quad's last bank cycle only with an output credit. It starts with twelve and gets one back for
each quad that leaves the output queue.

Output queue depth
~~~~~~~~~~~~~~~~~~

A credit is taken when S issues a quad's last bank cycle (edge 3 of a hit), the quad reaches the queue head at edge 9,
it can leave in the cycle after (edge 10) at the earliest, and the returned credit can be used at S for the issue that
ends at edge 12 if the pop acts on the credit count at edge 10 and S sees the count in the next cycle. A quad's credit
is therefore away for up to 9 cycles, and the two spare stages add 2, so 11 entries keep one quad a cycle; we take 12 to
cover the register in the credit return. With ``quad_out_ready`` held high the queue then never limits throughput.

Misses and fills
~~~~~~~~~~~~~~~~

- A quad in S that needs a group that is not resident stops the scheduler, with the quad held in S. For each missing
  group the scheduler picks a victim slot round robin, never a slot that the quad in S or the quad in T uses, writes the
  group's tag into it with the valid bit clear, and asks the miss unit to fill it. The victim pointer starts at slot 0
  after reset and moves on one slot in every cycle in which it is tested, whether the slot is taken or skipped, so
  with nothing skipped the slots are taken in order. Missing groups are filled one after
  another in pixel and window order. A group that several pixels name is filled once: at the fill's end every entry of
  the quad that names it takes the slot, so the same group is never fetched twice for one quad.
- Every tag write (fill start, fill end, invalidate, descriptor write) makes the quad in T look its windows up again one
  cycle later, so a lookup registered before a write is never used, and no two valid tags hold one group.
- ``INVALIDATE`` clears every tag's valid bit and every header line's. A descriptor write clears those of its own
  surface, since resident groups and header lines of the old base, pitch or size would otherwise still match.
- Bank writes for a fill start only once every bank cycle issued before the miss has read its bank, which the scheduler
  signals as ``bank_reads_idle``.
- The miss unit finds the tile's header in the header cache (64 lines of four headers, direct mapped on
  {ty[2:0], tx[4:2]}, tags in flops), fetches the header line on a miss, then fetches the group's two or three beats.
  When they are all in the return buffer it sends the group's four blocks to the decoders.
- Decoder d writes row (t + d) mod 4 of its block in cycle t, so four decoders write eight different banks in every
  cycle. With ``NUM_DECODERS`` below four, blocks go out in rounds of ``NUM_DECODERS``. The fill rate is
  ``NUM_DECODERS`` / 4 blocks a cycle, and a fifth decoder would add none, since eight single-port banks take one block a
  cycle.
- At the last row write the scheduler sets the slot's valid bit and resumes.

Register ring
~~~~~~~~~~~~~

The ring node lives in the ``ring_clk`` domain and passes one frame a cycle. An access opened by the node is carried to
the core domain by a four-phase handshake: the node holds {write, address, data} and raises ``request``; the core side
sees it through a two-stage synchronizer, performs the access, holds the read data and raises ``acknowledge``; the node
sees that through its own synchronizer, takes the read data and drops ``request``; the core drops ``acknowledge`` when
it sees ``request`` low. The held address, data and read data are qualified by the synchronized level that follows
them. A four-phase handshake is used instead of toggles because each side can be returned to idle by the other side's
reset without replaying an access: after either reset the core side waits until it has seen ``request`` low before it
takes a new one.

Unit connections
----------------

Each stage register is named by its stage. Signals below run between the units; ``core_rst`` is the core domain's
synchronous active-high reset, ``ring_rst_core`` the ring reset as the core side of the register access sees it, and
``ring_rst`` and ``core_rst_ring`` the node's views of the two resets, each held until the core side is seen out of
it.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - signals
   * - ``txd_registers``
     - ``txd_footprint``, ``txd_miss``
     - ``surface_width_m1[16][14]``, ``surface_height_m1[16][14]``, ``surface_base[16][38]``,
       ``surface_pitch[16][8]``
   * - ``txd_registers``
     - ``txd_scheduler``, ``txd_miss``, ``txd_request``
     - ``invalidate`` (one-cycle pulse), ``surface_clear`` and ``surface_clear_id[4]`` (a descriptor write),
       ``hold_requests`` (a write waits for quiet)
   * - ``txd_scheduler``, ``txd_miss``
     - ``txd_registers``
     - ``front_quiet`` (F, T, S empty), ``fill_open``; counter pulses ``count_conflict``, ``count_fill``,
       ``count_header_miss``
   * - ``txd_output``
     - ``txd_registers``, ``txd_scheduler``
     - ``quad_pop`` (one quad left the queue)
   * - ``txd_scheduler``
     - ``txd_miss``
     - ``fill_valid``, ``fill_ready``, ``fill_surface[4]``, ``fill_gx[11]``, ``fill_gy[11]``, ``fill_slot[6]``,
       ``bank_reads_idle``
   * - ``txd_miss``
     - ``txd_scheduler``
     - ``fill_done`` (pulse, all rows of the fill written)
   * - ``txd_miss``
     - ``txd_decoder`` d
     - ``block_valid``, ``block_rate``, ``block_mode[2]``, ``block_data[192]``, ``block_slot[6]``, ``block_index[2]``
   * - ``txd_decoder`` d
     - ``txd_texel_store``
     - ``row_valid``, ``row_index[2]``, ``row_slot[6]``, ``row_block[2]``, ``row_texels[128]`` (texel x in bits
       32x + 31:32x)
   * - ``txd_scheduler``
     - ``txd_texel_store``
     - at S: ``read_enable[8]``, ``read_word[8][8]``
   * - ``txd_texel_store``
     - ``txd_crossbar``
     - ``bank_data[8][64]``, valid in the cycle after the SRAM edge
   * - ``txd_scheduler``
     - ``txd_crossbar``
     - at S: ``tap_load[16]``, ``tap_bank[16][3]``, ``tap_half[16]``, ``quad_done``, ``quad_frac[4][16]``
       (u_frac in 7:0, v_frac in 15:8)
   * - ``txd_crossbar``
     - ``txd_filter``
     - at X: ``tap_texel[16][32]`` (tap 4p + c, c = 0 for t00, 1 for t10, 2 for t01, 3 for t11), ``quad_valid``,
       ``quad_frac[4][16]``
   * - ``txd_filter``
     - ``txd_output``
     - at V: ``filtered_valid``, ``filtered_texel[128]``

Bench figures and workload
--------------------------

The testbench prints two figures, which the sign-off compares with the specification's goals.

- ``hit_latency_cycles`` is the largest accept-to-output latency of a conflict-free hit that was accepted with F, T
  and S empty and saw ``quad_out_ready`` high throughout. Quads delayed by other quads or by backpressure are counted
  separately and are not held to 11 cycles. The pipeline gives 9.
- ``quads_per_cycle`` is quads returned over cycles, counted from the point where every group of the workload is
  resident to the last quad. The workload stands for mip-mapped shading: one surface per quad, texel-to-pixel scale
  log-uniform from 0.71 to 1.41 (the nearest mip level), rotation uniform from 0 to 90 degrees, and random sub-texel
  offsets, with ``quad_out_ready`` held high.

Expected throughput
~~~~~~~~~~~~~~~~~~~

A quad's cost is the number of bank cycles that its bank words need. We counted that from the bank mapping alone with
``model/throughput_estimate.py`` (200,000 quads, seed 1):

.. list-table::
   :header-rows: 1

   * - bank cycles
     - share of quads
   * - 1
     - 84.1%
   * - 2
     - 15.9%
   * - 3 or 4
     - 0%

The expected figure is therefore 1 / 1.159 = 0.863 quads a cycle, above the goal of 0.8, provided that S issues one
bank cycle every cycle and never loses a cycle between quads. A second bank cycle comes from a footprint four texels
wide, which the rotation and minification produce in one quad out of six.
