Static drop on both rails
=========================

``route-3`` missed the 3% drop limit on both rails in sign-off, VDD by 0.5 points in the south strip and VSS by a
little in the crossbar gap. This run keeps the floorplan, the placement up to the clock tree and the M1 to M8 grid of
``route-3``, doubles the M9 straps, and gives sign-off a bump map of real pads in place of one point for each bump.
It ran from the floorplan to the GDS (``make final THREADS=3``, about 6 minutes).

Cause
-----

The drop map of ``route-3`` (``ir/VDD.voltage.csv``) rose from about 5 mV near the bumps to 24.5 mV in the bottom
rows between x = 60 and 170 um, the south strip that holds the header cache, the miss unit and the L1 ports. The
nearest VDD bumps stood 29 um north of it. The nine SRAMs draw 62.9 mW of the 86.5 mW (4 mW each by the limits, plus
their Liberty energy), and the header cache, 6.8 mW of it, stands at the south edge. The largest current in one segment
of the VDD mesh was 10.0 mA, on M9 next to a bump, against at most 3.4 mA on M8. Every bump was one 1.6 um square on
one M9 strap, so its whole current crowded into that strap before it could spread over M8. On VSS the worst point,
21.4 mV, lay in the middle of a cell of four bumps in the crossbar gap, and the VSS rows ended 28 um and 38 um short
of the west and east edges.

Fix
---

- ``flow/pdn.tcl``: M9 pairs every 10.8 um in place of 21.6 um, so 22 straps of each net and twice the M8 to M9 via
  arrays. M1 to M8 are unchanged. A 16 um pad now covers one or two M9 straps of its net wherever it lands.
- ``signoff/txd.toml``: the bumps are a checkerboard of 16 um pads at 30.6 um, centred on the block, each net with a
  bump every 43.3 um as before (the density of the old 43.2 um grid). Each pad is fed at five points 3.6 um apart
  along every M9 strap of its own net under it. No edge is more than 13.5 um from a bump row or column.

Before changing the layout, the two parts were weighed by running sign-off's own drop script again with other
sources on the layouts at hand (in a scratch folder, with the power of ``so_ir0``, 1 thread):

.. list-table::
   :header-rows: 1

   * - grid, bump map
     - VDD
     - VSS
   * - ``route-3`` grid, old map (one point a bump)
     - 3.50%
     - 3.06%
   * - ``route-3`` grid, old bump places with 16 um pads
     - 2.34%
     - 2.30%
   * - M9 every 10.8 um, checkerboard of 16 um pads
     - 2.10%
     - 2.08%

The pads give most of the gain. The denser M9 is kept because the old grid caught a pad on one strap only where the
array happened to line up with it.

Sign-off
--------

Sign-off ran with ``--only ir,drc`` on ``route-3`` rebuilt in this tree, which gave the same flow figures
(``build/so_ir0``), and with ``--only ir,drc,slack`` on this layout (``build/so_ir1``), 4 threads each::

  drop/VDD pass 2.1623 % (at most 3), 15.1 mV at hold6437 (97.605, 2.43)
  drop/VSS pass 2.0737 % (at most 3), 14.5 mV at sram_delay_buffer4175 (94.581, 97.74)
  deck pass ran 258 rules; markers in .../so_ir1/drc/violations.txt
  hold/func/FF pass 0.0004 ns (at least 0), lsu_in_data[78] to u_through_bus.west_data[78]$_DFF_P_/D

.. list-table::
   :header-rows: 1

   * - check
     - ``route-3`` (``so_ir0``)
     - ``route-4-ir`` (``so_ir1``)
   * - ``ir``, VDD
     - 3.50% (24.5 mV) at (107.9, 2.4) um
     - 2.16% (15.1 mV) at (97.6, 2.4) um
   * - ``ir``, VSS
     - 3.06% (21.4 mV) at (94.6, 97.7) um
     - 2.07% (14.5 mV) at (94.6, 97.7) um
   * - ``drc``
     - 3 of 3 passed, 36,670 stock markers
     - 3 of 3 passed, 37,108 stock markers, on the same 72 of 360 windows
   * - ``slack``
     - not run
     - 54 of 54 passed, setup +21.1 ps at SS, hold +0.4 ps at FF

Both rails now pass with 0.8 to 0.9 points in hand, and the ``ir`` check fails only on the two pending rows, which
must now be removed. Hold at FF is +0.4 ps on the through-bus input ``lsu_in_data[78]``, against +3.8 ps in
``route-2``. The figure of ``route-3`` was not recorded, so whether the new repair at global route made it thinner
was not established.

Flow figures
------------

The cells up to the clock tree are those of ``route-3`` (6,992 hold buffers, setup +20.4 ps at SS). The flow's
repair at global route moves cells off the rails that sag most in its own drop analysis, which feeds every M9 strap,
so the new grid changed that repair and everything after it.

.. list-table::
   :header-rows: 1

   * - step
     - ``route-3`` SS setup / FF hold WNS (ps)
     - ``route-4-ir`` SS setup / FF hold WNS (ps)
   * - tree and repair
     - +20.4 / +10.0
     - +20.4 / +10.0
   * - global route
     - +15.9 / +10.0
     - +12.3 / +10.0
   * - routed and extracted
     - +16.7 / +2.7
     - +8.7 / +5.2

Global routing ended with 36 tracks of overflow (4 on M4, 32 on M6), and detailed routing with no violation after
five rounds (7,942, 2,238, 950, 330, 183, then 0). The layout has 69,242 standard cells, taps and fill aside, 17,000
um2 with the SRAMs as the final report rounds it (50%), and 2,714 SLVT cells (3.9%). The flow's own drop analysis read
18.4 mV on VDD and 19.5 mV on VSS.

Not checked
-----------

- The drop was judged with the array centred on the block only. A chip that places its bumps otherwise must run
  ``ir`` with its own map.
- The whole sign-off was not run on this layout, and ``drc`` saw 72 of the 360 windows.
- ``flow/pdn.tcl`` got its new comment after this build. The commands are the same, but make will rebuild from the
  floorplan.
