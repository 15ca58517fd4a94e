Power grid and bump map on the new outline
==========================================

This run adds the M9 pairs every 10.8 um and the checkerboard bump map of ``route-4-ir`` (``runs/route_4_ir.rst``,
tried there on the first outline) to ``route-5``. The bump map was written for the new outline by
``scripts/bump_map.py``. The flow ran from the floorplan to the GDS (``make final THREADS=6``) in about 7 minutes.
Everything up to the tree is as in ``route-5``, and the grid changes the repair from the tree on.

.. list-table::
   :header-rows: 1

   * - step
     - SS setup WNS (ps)
     - FF hold WNS (ps)
     - hold buffers added
   * - tree and repair
     - +22.5
     - +10.0
     - 3,091
   * - global route and repair
     - +11.6
     - +10.0
     - 2,431
   * - routed and extracted, before the hold repair
     - +17.2
     - +2.3
     -
   * - after the post-route hold repair
     - +17.2
     - +10.1
     - 402
   * - final report
     - +17.1
     - +10.1
     -

Global routing ended with 39 tracks of overflow (31 on M6, 4 on M4, 4 on M2), and detailed routing, before and after
the hold repair, with no violation. The layout has 82,615 standard cells, taps and fill aside, 5,924 of them hold
buffers, 18,806 um2 with the SRAMs (49.5% of the core), and 1,415 SLVT cells (1.7%).

.. list-table::
   :header-rows: 1

   * - clock figure (extracted)
     - SS
     - FF
   * - ``clk`` insertion at the flip-flops (ps)
     - 245.7 to 273.2
     - 141.4 to 162.1
   * - ``clk`` skew (ps)
     - 27.5
     - 20.7
   * - SRAM clock advance over the mean (ps)
     - 51.0 to 70.7
     - 31.1 to 42.1
   * - hold slack at the SRAM inputs (ps)
     - +75.8
     - +21.3

Sign-off
--------

The whole sign-off ran on this layout as run ``full3``; its figures are in ``runs/signoff_2.rst``. The static drop
of ``route-5``, on the earlier grid and map, had failed at 3.02% on VSS in the whole run ``full2``, which was stopped
in its clock audits once this layout was ready.
