First routed layout
===================

This run built the tree again with the SRAM branch legalized before it is measured (``cts_1.rst``), then routed,
filled, extracted and wrote the DEF and GDS (``make cts``, ``make final``). It reached a clean routed layout, but
its netlist could not be read by sign-off, and global routing ended with overflow.

Global route
------------

Global routing ended with 452 tracks of overflow, 358 of them on M6, the tightest spot at (198.4, 85.5) um east of
the east bank group. Detailed routing was started all the same, as one chained run, and ended with no violation.
The M6 straps are blockages that already take their tracks out of the global router's capacity, and the platform's
reserve of a quarter on every layer then counts them twice. ``flow/grt_pre.tcl`` now sets M6's reserve
to a tenth, which took the overflow of the next run to 46 tracks (``route_2.rst``).

Netlist
-------

The whole sign-off run stopped on the netlist, which it writes from the DEF and reads with Yosys::

  ERROR: Cannot add cell `\sram_clock_east' because a signal with the same name was already created

The SRAM branch had given its buffers the names of the nets that they drive. The buffers are now named
``sram_clock_buffer_*`` and the delay buffers ``sram_delay_buffer*``, apart from their nets, and a scan of the final
netlist finds no other name used for both a cell and a net. The sign-off run was stopped, and no figure of it is
kept.

Figures
-------

From the ``6_final`` lines of the final report, with the extracted parasitics read for each corner:

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS, TNS (ps)
     - hold WNS, TNS (ps)
   * - SS
     - +10.7, 0
     - +15.0, 0
   * - FF
     - +208.1, 0
     - +4.3, 0

The layout has 69,420 standard cells (taps and fill aside), 16,927.7 um2 with the SRAMs (49.8%), and 1,862 SLVT
cells (2.7%). The SRAM clock pins led the mean flip-flop arrival by 40.4 to 57.2 ps at SS and 37.8 to 45.1 ps at FF.
