Synthesis with a window per pixel
=================================

The tags now look up every pixel's own window of 2 x 2 groups in one cycle, in place of one window a pass and
four passes for a quad whose pixels do not share a window. We synthesized the RTL of commit ``038807b`` (``make
synth``, ``NUM_DECODERS`` = 2, SS, ``func`` constraints at 1.0 GHz; ``rtl/*.sv`` concatenated in name order have
SHA-256 ``c45d17e7e5e5...``) and compared it with the build of the frozen RTL in ``synth_decoders.rst``.

.. list-table::
   :header-rows: 1

   * - figure
     - one window a pass
     - a window per pixel
   * - cells
     - 55,449
     - 70,208
   * - registers
     - 12,243
     - 12,706
   * - area (um2, Liberty, macros included)
     - 14,625.2
     - 16,427.5
   * - ``u_tags`` cells
     - 8,486
     - 21,740
   * - ``u_scheduler`` cells
     - not kept
     - 4,659
   * - SLVT share
     - 8.8%
     - 10.3%
   * - setup WNS, ideal clocks (ps)
     - -80.6
     - -65.1

The tags grew by 13,254 cells, close to the 16,000 that the plan had estimated for this choice, and the whole
netlist by 14,759. The registers grew by 463, the wider T and S registers. Synthesis's own estimate of the layout,
with repair, meets 1.0 GHz with 5 ps to spare. Its latest path runs from ``s_valid`` in S through the slot select,
the word compares and the bank pick to the credit count, as before. The cell count stays below the limit of 100,000.

The outline is kept at 238.896 x 149.31 um, so the starting utilization rises. The placed and routed figures are in
the flow's run records.
