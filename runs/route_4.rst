Window per pixel on the new outline
===================================

This is the first layout of the RTL that looks up every pixel's window in one cycle (``runs/synth_windows.rst``), on
the outline that gives it 46% starting utilization, 252.288 um by 157.68 um. The flow ran from the floorplan to the
GDS (``make final THREADS=6``) in 5 minutes, with the power grid, clock tree and scan settings of ``route-3``.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - step
     - SS setup WNS (ps)
     - FF hold WNS (ps)
   * - detailed placement (47.6% utilization)
     - +19.1
     - -12.9, before hold repair
   * - tree and repair
     - +15.9
     - +10.0
   * - routed and extracted
     - +8.6
     - -0.2

Global routing ended with 41 tracks of overflow (33 on M6, 5 on M4, 3 on M2), and detailed routing with no
violation. The layout has 87,033 standard cells, taps and fill aside, 19,183 um2 with the SRAMs (50.4% of the
core), and 985 SLVT cells (1.1%). The SRAM clock advance on the tree was 19.5 to 51.0 ps at SS.

Sign-off
--------

Sign-off ran with ``--only slack,drc,ir,electrical,clocks`` (``build/signoff_runs/win2``)::

    FAIL  electrical   16 of 19 items passed
            fail slew/func/SS: 113 pins over; worst u_footprint.f_x1_low[11]$_DFF_P_/SE 0.441 ns (at most 0.32)
    FAIL  slack        45 of 54 items passed
            fail hold/func/SS: -0.002907 ns (at least 0), quad_in_pixel[82] to u_request.skid_pixel[82]$_DFF_P_/D
            fail hold/func/FF: -0.002615 ns (at least 0), quad_in_pixel[138] to u_request.skid_pixel[138]$_DFF_P_/D
    FAIL  ir           2 of 4 items passed
            fail pending/drop/VDD: nothing fails under the pending row txd:ir:drop/VDD: remove the row
    PASS  drc          3 of 3 items passed

- Static drop is 2.94% on VDD and 2.69% on VSS, under the 3% limit on the larger die with the same bump map. The
  two pending rows for it failed only because nothing failed under them.
- Hold missed by up to 2.9 ps at one to three input-port paths in each mode and corner, the same paths that the
  flow's own extracted report showed at -0.1 to -0.2 ps.
- The slew misses are SE pins. Timing repair after the tree had removed 767 buffers, among them buffers of the scan
  enable tree, and five of its nets were left with over 100 SE pins each.
- The ``clocks`` check had not ended when this record was written.

Fixes for the next run
----------------------

- The scan enable tree's buffers are dont-touch (``flow/scan_stitch.tcl``).
- A post-route hook (``flow/route_post.tcl``) times hold on the extracted wires and repairs every end under 5 ps
  with buffers, routed incrementally with all other cells locked. Tried on this layout, it moved FF hold from -1.8 ps
  (the hook's own extraction) to +5.9 ps with 1,847 buffers, and detailed routing again ended with no violation.
