Integration notes
=================

``txd`` is delivered as a hard macro for the GPU top level, one instance for each shader core. These notes give what
the top-level owner needs beyond the interface document.

Hand-off package
----------------

``make handoff`` builds every view from the routed database of the release run into ``build/handoff/``:

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``txd.gds``
   * - abstract
     - ``txd.lef``
   * - timing models
     - ``txd_ss.lib`` (SS, 0.63 V, 100 C) and ``txd_ff.lib`` (FF, 0.77 V, 0 C), each written in a session with one corner
   * - netlist
     - ``txd.v``
   * - parasitics
     - ``txd_ss.spef``, ``txd_ff.spef``
   * - constraints
     - ``txd_func.sdc``, ``txd_shift.sdc``, ``txd_capture.sdc``
   * - pin order
     - ``txd_pins.csv`` (port, edge, layer, x, y)

Clocks and resets
-----------------

- ``clk`` enters at the north centre and ``ring_clk`` at the west edge. Both are single-ended, rising-edge clocks with
  no generated clocks inside. The top must treat them as asynchronous in functional mode and may drive both from one
  source in the scan modes.
- Port budgets count from the mean clock arrival at the block's registers, so the top balances its own tree to the
  block's clock pin with the insertion delay given in the timing models.
- ``rst_n`` and ``ring_rst_n`` may be asserted and released at any time. Each must be held at least four cycles of both
  clocks. The L1 must clear its credit count and drop its outstanding requests on ``rst_n``.

Through bus
-----------

The 272 through-bus bits enter on the west edge and leave on the east edge at the same y positions, in the same bit
order, so that neighbouring blocks abut or route straight across. The bus takes exactly two ``clk`` cycles and keeps
running through both resets.

Power
-----

The block's supply pins are the M9 straps of its mesh. The top's mesh must land on every M9 strap pair at the pitch
that the sign-off configuration states as feed points, since the static drop of 3% per rail is judged with those
feeds. The top's own drop adds to the block's.

Test
----

Sixteen scan chains run from ``scan_in[i]`` to ``scan_out[i]``. ``test_mode`` must be 1 in both scan modes and
``scan_en`` selects shift. Scan flops in ASAP7 give only an inverted output, so a chain may invert: the pin order file
lists each chain's length and inversion. The SRAMs are not in the chains.
