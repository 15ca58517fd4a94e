Clock branch, scan order and post-route hold repair
===================================================

This run puts three fixes into the layout of ``route-4``: the SRAM clock branch and scan order of ``route-4-clock``
(``runs/route_4_clock.rst``, tried there on the first outline), the scan enable tree kept as built, and the
post-route hold repair (``flow/route_post.tcl``). The flow ran from the floorplan to the GDS (``make final
THREADS=6``) in 6 minutes.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - step
     - SS setup WNS (ps)
     - FF hold WNS (ps)
     - hold buffers added
   * - detailed placement (47.6% utilization)
     - -7.7 (TNS -20.0)
     - before repair
     - 0
   * - tree and repair
     - +25.2
     - +10.0
     - 3,061
   * - global route and repair
     - +13.9
     - +10.0
     - 2,399
   * - routed and extracted, before the hold repair
     - +18.3
     - +5.0
     -
   * - after the post-route hold repair
     - +18.3
     - +10.0
     - 350
   * - final report
     - +18.1
     - +10.1
     -

The post-route repair found every end above 0 ps, and 350 ends under its 5 ps margin. Detailed routing after it
ended with no violation. Global routing before it ended with 33 tracks of overflow (29 on M6, 3 on M4, 1 on M2).
The layout has 82,250 standard cells, taps and fill aside, of which 5,810 are hold buffers (14,477 buffers of all
kinds in ``route-4``). That is 18,800 um2 with the SRAMs (49.4% of the core), and 1,548 SLVT cells (1.9%). The 16
scan chains hold 794 or 795 flip-flops each, with three lockup latches. The scan enable tree kept its 679 buffers.

.. list-table::
   :header-rows: 1

   * - clock figure (extracted)
     - SS
     - FF
   * - ``clk`` insertion at the flip-flops (ps)
     - 246.7 to 276.4
     - 141.4 to 161.3
   * - ``clk`` skew (ps)
     - 29.7
     - 20.0
   * - SRAM clock advance over the mean (ps)
     - 50.1 to 70.0
     - 30.4 to 41.4
   * - hold slack at the SRAM inputs (ps)
     - +73.7
     - +19.9

``make check-clock-tree`` passes on this layout (advance 50.3 to 70.0 ps at SS by its own count).
