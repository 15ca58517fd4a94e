Floorplan
=========

``txd`` is a rectangle of 252.288 um by 157.68 um, long side west to east, with the eight texel banks in two groups
about the centre, the crossbar and tap registers between them, and the header cache on the south edge. The scripts
in ``flow/`` find every macro and port by query and place them from the core's outline, so the positions below
follow from the outline and the rules given here. Positions and figures that depend on the outline come from run
``route-4`` (``runs/route_4.rst``).

Outline
-------

The outline is set for 46% starting utilization: the standard cells of the netlist after the scan swap, plus the
nine SRAMs, over the core. The scan swap replaces every ``DFFHQN`` flip-flop by the ``SDFH`` of the same drive,
which is 0.27 um wider, so it adds 0.0729 um2 for each of the 12,706 registers. The figures are those of the RTL
that looks up a window per pixel (``runs/synth_windows.rst``). The first outline, 238.896 um by 149.31 um, was set the
same way for the RTL with one window a pass, and gave 46.0% for it.

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - standard cells of the netlist, as the floorplan reads it
     - 10,235.7
   * - scan swap, 12,706 x 0.0729
     - 926.3
   * - nine SRAMs, 16.72 um by 42 um each
     - 6,320.2
   * - together
     - 17,482.2
   * - core for 46%
     - 38,004.8

The core is inset by 2.16 um (eight rows) on every side, so that macro corners on 2.16 um steps from the core's
origin put every SRAM pin on an M4 track. With a core of height h, a die of 1.6:1 needs a core width of
1.6 h + 2.592 um, and h = 153.36 um gives the area above. Snapped to whole rows and sites, that is:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - core
     - 4,592 sites by 568 rows, 247.968 um by 153.36 um, 38,028.4 um2, origin at (2.16, 2.16)
   * - die
     - 252.288 um by 157.68 um, 39,780.8 um2, 1.600:1
   * - starting utilization
     - 17,482.2 / 38,028.4 = 46.0%

The flow's floorplan reports 17,483 um2 at 46% just after the scan swap, and 16,556 um2 before it. The outline is in
``flow/config.mk``.

Macros
------

Banks of x[1] = 0 (0, 2, 4, 6) sit west of the centre line at x = 126.144 um and banks of x[1] = 1 east of it. Each
group is an inner and an outer column of two banks, and every bank faces its pins, which are all on one edge, to the
centre, so the west group is mirrored. The lower banks start 32.4 um above the core's south edge, which leaves the
south strip to the miss unit, the decoders and the through bus. Each upper bank starts on the first 2.16 um step
above the top of its lower one, 1.2 um higher. Origins are the lower left corners, in um from the die's corner:

.. list-table::
   :header-rows: 1

   * - macros
     - x
     - y
     - orientation
   * - banks 4 and 6 (west, outer column)
     - 60.48
     - 34.56 and 77.76
     - mirrored (MY)
   * - banks 0 and 2 (west, inner column)
     - 82.08
     - 34.56 and 77.76
     - mirrored (MY)
   * - banks 1 and 3 (east, inner column)
     - 153.36
     - 34.56 and 77.76
     - R0
   * - banks 5 and 7 (east, outer column)
     - 174.96
     - 34.56 and 77.76
     - R0
   * - header cache
     - 118.8
     - 2.16
     - R0

- The crossbar gap between the inner columns is 54.56 um wide, and the strip above the banks is 35.76 um high.
- The channel between the columns of a group is 4.88 um wide. The outer column's wires reach the centre through it
  and over the inner column on M6.
- The header cache is flush with the core's south edge below the crossbar gap, with its pins to the west where the
  miss unit sits, so no short rows are left under it.

Keep-outs
---------

Rows stop 2.0 um beside and 1.08 um above and below every macro (``MACRO_ROWS_HALO_X``, ``MACRO_ROWS_HALO_Y``), so the
channels between the columns hold no rows. Row pieces shorter than 14 um beside a macro are dropped, since they
would get no tap. The layout check holds every placed cell out of these keep-outs.

Pins
----

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
     - place
   * - ``clk``, ``rst_n``
     - north
     - M5
     - at the centre
   * - ``quad_in_*``
     - north
     - M5
     - west half, x = 28.1 to 120.8 um, 0.48 um pitch
   * - ``quad_out_*``
     - north
     - M5
     - east half, x = 131.0 to 192.9 um, 0.48 um pitch
   * - ``l1_*``
     - south
     - M5
     - below the miss unit, x = 68.6 to 183.4 um, 0.384 um pitch
   * - ``test_mode``, ``scan_*``
     - south
     - M5
     - east of the L1 ports, x = 188.6 to 204.4 um
   * - ``lsu_in_*``
     - west
     - M4
     - y = 4.332 to 30.348 um, 0.096 um pitch
   * - ``lsu_out_*``
     - east
     - M4
     - the same heights and bit order as ``lsu_in_*``
   * - ``ring_*``
     - west
     - M4
     - y = 60.5 to 79.5 um, 0.192 um pitch

Through-bus band
----------------

The through bus enters and leaves in a band of the south strip, from the core's south edge to 30.24 um above it,
below the banks and clear of the crossbar. Its first stage is held to the western third of the core
(x = 2.16 to 84.82 um) and its second stage to the eastern third (x = 167.47 to 250.13 um) by placement regions over
the band. Other cells may use the regions too.

Clock tree
----------

``clk`` enters at the north centre on M5 and feeds one tree for the 12,145 flip-flops of the core domain, many of
them behind its 150 clock gates. ``ring_clk`` enters on the west edge with the ring ports and feeds the 98 flip-flops
of the ring node. The trees are built from LVT ``BUFx12f`` and ``BUFx8`` buffers under a ``BUFx16f`` root, with the
wires estimated on M5 (``set_wire_rc -clock -layer M5`` in ``flow/rc.tcl``), whose resistance is under half of the
platform's clock figure. The tree builder trades skew for slack unless it is bounded, so its skew limit is 25 ps.
Clock nets route on M4 to M7.

The nine SRAMs are not sinks of the register tree. Their clock pins are taken off ``clk`` before the tree is built
(``flow/cts_pre.tcl``) and joined afterwards to a branch of their own (``flow/cts_post.tcl``). A root buffer under the
clock port feeds one buffer for the west banks, one for the east banks and one for the header cache. Each SRAM pin
then gets its own ``BUFx6f`` leaf beside its branch buffer, and that leaf drives the wire to the pin, about 2 um to
the header cache, 24 um to an inner bank and 46 um to an outer one. The branch is tuned at SS with estimated wires:

- Delay buffers go in front of the root buffer while the latest SRAM still leads the mean arrival at the flip-flops
  by more than 60 ps.
- Delay buffers then go in front of single leaves until each pin is as near to 60 ps as a step allows.
- Every delay buffer drives only the short input net of the next buffer, so a step is 10 to 20 ps. A step that
  leaves a pin further from 60 ps than before is taken back, and each step is legalized before it is measured.

The branch is marked dont-touch so that timing repair leaves it as built.

The advance is there for the SRAM inputs, which need 50 ps of hold at every corner. Launched ahead of the SRAM's
edge by the advance, their data meets that hold through the clock-to-output of the flip-flop and the wire, without
rows of hold buffers. The same advance is taken from the setup of paths into the SRAMs, which have over 140 ps to
spare, and given to the read path after the SRAM's clock-to-output of 0.218 ns with its 10% derate. The branch has
more wire and fewer cells than the register tree, so its delay does not scale with the register tree's between
corners and between estimated and extracted wires. Hold at the SRAM pins is therefore judged at FF (design review,
finding 12).

Up to run ``route-3`` the delay buffer of each SRAM was a ``BUFx2`` beside the branch buffer, so the weakest cell of
the branch drove the longest wire. The outer banks (4 to 7) came about 11 ps later than the inner ones, and bank 5,
whose wire the router drew 60.5 um long for 46.0 um between its ends, came 17 to 19 ps later (17.2 ps of advance at SS,
against 34.2 to 36.5 ps for the inner banks and 45.2 ps for the header cache). One such step also moved a pin by far
more than the tuning's 6 ps window, so each of the nine pins took one and all landed below the target.

In the scan modes the tester drives both clocks from one source, so the paths between the domains have hold checks
there, which the functional constraints give up. A chain of delay buffers under the ``ring_clk`` port (13 in run
``route-4-clock``) brings that tree to the mean arrival of ``clk``, and hold repair after the tree also runs on the
crossings.

In ``route-3`` most hold buffers sat on scan steps between flip-flops whose clock paths part high in the tree. The
5% early and late derates then act on the unshared part of both paths, which the pessimism removal does not take
back. In that tree, with the hold buffers taken out, none of the 5,642 scan steps between flip-flops on one leaf
missed the 10 ps hold margin at FF, while 3,824 of the 5,194 steps between flip-flops of different clock gates did.
The chains therefore take the flip-flops of each clock gate together (``flow/scan_stitch.tcl``).

The repairs before routing judge hold on estimated wires, and the global-route estimate gives the ``clk`` registers
46.8 ps of skew at SS where the extracted tree has 27.5 ps. On the extracted layout of ``route-7`` most register inputs
behind a hold buffer had 10 to 35 ps more hold slack than the repairs' 10 ps aim. Since ``route-9`` the flow takes that
padding out after routing (``flow/hold_trim.tcl``): a hold buffer goes where every endpoint that it reaches keeps
12 ps of hold slack at both corners without it, and the post-route repair then mends only the ends under its 5 ps
margin. That took 2,368 of the 5,522 buffers of the repairs before routing, and the repair after it added one
(``runs/route_9.rst``).

The input ports take most of what is left. Their minimum delay is 0 from the mean clock arrival, so each register
clocked after the mean needs the difference, the derates on both sides and the 8 ps of uncertainty on its path. The
table counts each string of hold buffers by what drives its first buffer, traced back through buffers and inverters,
from a scratch count on the routed database:

.. list-table::
   :header-rows: 1

   * - source
     - ``route-7``
     - ``route-9``
   * - ``l1_ret_*``, ``l1_req_ready``
     - 1,185
     - 759
   * - ``lsu_in_*``
     - 859
     - 574
   * - ``quad_in_*``
     - 731
     - 538
   * - ``ring_in_*``, resets, ``scan_in``
     - 115
     - 104
   * - a flip-flop, through buffers only
     - 2,341
     - 1,108
   * - a logic gate
     - 696
     - 72
   * - all
     - 5,927
     - 3,155

Figures of run ``route-9`` (``runs/route_9.rst``), the layout before the RTL repair of commit 694700d, from the
flow's extracted parasitics, with the arrival at a pin taken midway between its early and late arrival. The table
was not redone for ``route-10``, whose ``clk`` skew at SS is 28.7 ps in sign-off (``runs/route_10.rst``):

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - ``clk`` insertion delay at the flip-flops, least to largest (ps)
     - 245.6 to 273.1
     - 141.4 to 162.1
   * - ``clk`` mean arrival at the flip-flops (ps)
     - 258.7
     - 152.6
   * - ``clk`` skew at the flip-flops (ps)
     - 27.5
     - 20.8
   * - SRAM clock advance over the mean, nine pins (ps)
     - 51.0 to 70.7
     - 31.1 to 42.0
   * - worst hold slack at the SRAM inputs (ps)
     - +66.5
     - +15.2
   * - ``ring_clk`` insertion delay, skew (ps)
     - 259.5 to 264.4, 4.9
     - 149.8 to 152.2, 2.4

The tree's estimate put the nine pins at 50.3 to 70.0 ps at SS (``make check-clock-tree``). On the first outline, in
run ``route-4-clock``, the outer banks led by 73.2 to 73.9 ps once routed against 58.2 to 58.9 ps for the inner ones:
their 46 um wires are faster once routed than the M5 estimate makes them, and why was not traced. The register
tree's skew after routing is 2.5 ps over the tree builder's 25 ps bound at SS. A scratch count on the final database
of ``route-9`` (flow SPEF, midpoint arrivals) finds two small groups at the ends: 24 output-stage registers of the
through bus on one leaf buffer in the south row, east of the centre, arrive first (from 245.6 ps at SS), and the tag
registers of entry 13, behind one clock gate in the north-west, last (up to 273.1 ps). Without its 20 outermost
registers the spread is 24.0 ps. Sign-off measured 11.5 ps of skew at the port registers of ``clk`` at SS, against
its limit of 50 ps, on ``route-7`` (``runs/signoff_2.rst``) and on ``route-9`` (``runs/signoff_5.rst``), and 12.5 ps
on ``route-10`` (``release11``, ``runs/signoff_12.rst``).

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch (um)
   * - M1, M2
     - rails along the rows
     - 0.018
     - 0.54
   * - M5
     - straps for the via stack
     - 0.12
     - 5.4
   * - M6
     - straps for the via stack
     - 0.288
     - 5.4
   * - M8
     - mesh, a VSS and a VDD strap 1.0 um apart in every second gap between the M6 pairs
     - 1.6
     - 10.8
   * - M9
     - mesh and the block's supply pins, a VSS and a VDD strap 1.6 um apart
     - 1.6
     - 10.8

Via stacks from M5 to M8 join the mesh to the lower grid. The M8 straps lie between the M6 pairs, so every crossing
gets its stack on both nets (``runs/place_1.rst``). Each stack has at most six rows of cuts, which keeps its M6
pads under the deck's largest M6 width of 0.64 um. The SRAMs' M4 supply bars are picked up by the M5 straps above
them. The M9 straps of VDD stand at x = 9.36 + 10.8 k um and those of VSS at x = 6.16 + 10.8 k um, 23 of each.

Bumps
~~~~~

The static drop is judged with the block fed from the chip's bumps, as ``[power]`` in ``signoff/txd.toml`` lists
them. We take a flip-chip array of 16 um pads on a 30.6 um checkerboard, VDD and VSS alternating, so that each net
has a bump every 43.3 um. That is the density of the earlier map (one bump of each net per 43.2 um square). The
array is centred on the block, and ``scripts/bump_map.py`` writes its feed points into ``signoff/txd.toml`` from the
outline in ``flow/config.mk``:

- Eight columns from x = 19.04 um to 233.24 um and five rows from y = 17.64 um to 140.04 um, 20 bumps of each net.
- No edge of the block is more than 19.1 um from a bump row or column, which is under half the pitch of one net.
- At 86.5 mW and 0.7 V each bump carries about 6.2 mA.

The solver holds a source point as a square of the strap's width, so one point for each bump puts the whole 6.2 mA
into 1.6 um of one M9 strap, which no real pad does. Each pad is therefore fed at five points 3.6 um apart along every
M9 strap of its own net under it. With the M9 pairs every 10.8 um, a 16 um pad covers one or two such straps wherever
it lands, so the map does not depend on the array being aligned to the grid.

The earlier map had three rows 43.2 um apart, at y = 31.5, 74.7 and 117.9 um, and one point for each bump. It left
the south strip, with the header cache (6.8 mW at the workload) and the miss unit, 29 um from the nearest row, and
the west and east ends of the VSS rows 28 um and 38 um from their last bump.

Drop
~~~~

Figures of sign-off on run ``route-4-ir`` (``runs/route_4_ir.rst``, on the first outline of 238.896 um by 149.31 um,
where the array started at (12.25, 13.46) um), against ``route-3``:

.. list-table::
   :header-rows: 1

   * - net
     - ``route-3``, earlier grid and map
     - ``route-4-ir``
   * - VDD
     - 3.50% (24.5 mV) at (107.9, 2.4) um
     - 2.16% (15.1 mV) at (97.6, 2.4) um
   * - VSS
     - 3.06% (21.4 mV) at (94.6, 97.7) um
     - 2.07% (14.5 mV) at (94.6, 97.7) um

The worst points are local now. On VDD it is a through-bus cell in the bottom row, 12.6 um west of the header cache
and below the lowest VDD strap of M8 (y = 12.2 um), so its current reaches the mesh over the M5 and M6 straps. On VSS
it is a delay buffer of the SRAM clock branch at the pins of bank 2. The drop was not judged with the array moved
against the block. A chip that cannot centre its array on the block must run ``ir`` with its own bump map.

On the new outline, with the map written for it, the signed-off layout ``route-10`` drops 1.66% (11.6 mV) on VDD, at a
hold buffer in the south row, and 1.74% (12.2 mV) on VSS, at an input buffer in the south row (run ``release11``,
``runs/signoff_12.rst``). ``route-9`` dropped 1.63% (11.4 mV) on VDD, at
the pins of SRAM bank 7, and 1.69% (11.8 mV) on VSS, at an input buffer in the south row (run ``full10``,
``runs/signoff_5.rst``). ``route-7``, with 2,772 more hold buffers, dropped 1.71% (12.0 mV) and 1.77% (12.4 mV), both
in the south row below the header cache (``runs/signoff_2.rst``).
