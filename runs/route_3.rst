Scan-mode hold, power grid and via stacks
=========================================

This run answers three failures of the sign-off of ``route-2``: hold between the clocks in the scan modes, the
static drop on VSS and the M6 width at the grid's via stacks. The floorplan changed, so it ran from the floorplan to
the GDS (``make final``), in under 5 minutes on 8 threads. Three builds were made with the same floorplan. The
first placed the SRAM branch's delay buffers at the SRAM pins, the second also legalized each before the next
measurement, and the third placed them beside the cell that drives the pin. The figures below are from the third.

Changes
-------

- ``flow/cts_post.tcl`` puts a chain of delay buffers under the ``ring_clk`` port until that tree reaches the mean
  arrival of ``clk`` (14 buffers, 299.7 ps against 299.0 ps at SS with estimated wires). It then takes back the
  functional hold exceptions between the two clocks for the flow's own repair, so the crossings get hold repair as
  the scan modes need.
- ``flow/pdn.tcl`` places the M8 straps in pairs every 10.8 um, a VSS strap 0.3 um below each bump row and a VDD
  strap 2.3 um above it, in place of one strap of each net every 21.6 um, with the bump rows on the VDD straps. That
  doubles the M5 to M8 stacks to 572 a net and the M8 to M9 via arrays to 143 a net.
- The M5 to M8 stacks take at most six rows of cuts (``-max_rows 6``). Their M6 pads are then 0.42 and 0.44 um high,
  against 1.51 and 1.54 um before and the deck's largest M6 width of 0.64 um.
- Each delay buffer of the SRAM branch is legalized before the next measurement, and stands beside the cell that
  drives its SRAM pin.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - step
     - SS setup WNS (ps)
     - FF hold WNS (ps)
   * - tree and repair (placement wires)
     - +20.4
     - +10.0
   * - global route
     - +15.9
     - +10.0
   * - routed and extracted
     - +16.7
     - +2.7

TNS was 0 in each. Hold repair added 6,992 buffers after the tree and 2,313 at global route. Global routing ended
with 37 tracks of overflow (1 on M2, 8 on M4, 28 on M6), and detailed routing with no violation after five rounds
(8,124, 2,158, 882, 306, 131, then 0). The layout has 69,414 standard cells, taps and fill aside, 16,902.1 um2 with
the SRAMs (49.7%), and 3,257 SLVT cells (4.7%).

The flow's own drop analysis, which feeds every M9 strap and so is no model of the chip, fell from 30.7 mV on VDD
and 34.2 mV on VSS in ``route-2`` to 19.9 mV and 19.5 mV.

The SRAM clock advance came out at 17.2 to 45.2 ps at SS and 29.8 to 43.9 ps at FF, against 40.6 to 57.3 ps and
38.0 to 45.1 ps in ``route-2``. With the delay buffers at the SRAM pins, the first two builds gave 23.0 and 22.9 to
41.6 ps at SS. Hold at the SRAM inputs is +15.4 ps at FF.

Sign-off
--------

Sign-off ran on this layout with ``--only slack,ir,drc,clocks,electrical`` (``build/signoff_runs/route5``):

.. list-table::
   :header-rows: 1

   * - check
     - ``route-2`` (whole run ``full1``)
     - ``route-3``
   * - ``slack``
     - 6 items failed, hold in ``shift`` and ``capture`` down to -220.7 ps at SS
     - 54 of 54 passed
   * - ``electrical``
     - passed
     - 19 of 19 passed
   * - ``drc``
     - ``M6.W.2`` 129, ``V7.M7.EN.1`` 32
     - 3 of 3 passed, on the same 72 of 360 windows
   * - ``ir``, VDD
     - 2.86%
     - 3.50% (24.5 mV) at (107.9, 2.4) um
   * - ``ir``, VSS
     - 8.82%
     - 3.06% (21.4 mV) at (94.6, 97.7) um

Both rails now miss the 3% limit by a little. The worst VDD point lies in the south strip, 29 um below the first
bump row, and the VDD straps of the pairs run 2.3 um from the bump rows where they ran on them before. The
``clocks`` check had not ended when this record was written. The whole sign-off has not been run on this layout, so
``gatesim``, ``record`` and the other checks stand as in ``route-2``.
