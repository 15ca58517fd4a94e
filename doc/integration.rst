Integration notes
=================

``txd`` is delivered as a hard macro for the GPU top level, one instance for each shader core. These notes give what
the top-level owner needs beyond the interface document.

Hand-off package
----------------

``make handoff`` writes every view of the routed database into ``build/handoff/``, with a ``manifest.txt`` of their
SHA-256. It takes the layout as it stands, so it runs after the ``make signoff`` that judged it, and the GDS handed
over is then the one that sign-off read. It builds the layout only where there is none:

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``txd.gds``
   * - abstract
     - ``txd.lef``
   * - placed and routed design
     - ``txd.def``
   * - timing models
     - ``txd_slow.lib`` (SS) and ``txd_fast.lib`` (FF), each written in a session with one corner, from constraints
       without ``set_driving_cell`` (``txd_views.sdc``), so that the top's own drivers count once
   * - netlist
     - ``txd.v``
   * - parasitics
     - ``txd.spef``
   * - constraints
     - ``txd_func.sdc``, ``txd_shift.sdc``, ``txd_capture.sdc``
   * - pin order
     - ``txd_pins.csv`` (edge, position along it, pin, layer, x, y), supply pins included
   * - scan chains
     - ``txd_scan_chains.txt``

Clocks and resets
-----------------

- ``clk`` enters at the north centre and ``ring_clk`` at the west edge. Both are single-ended, rising-edge clocks with
  no generated clocks inside. The top must treat them as asynchronous in functional mode and may drive both from one
  source in the scan modes.
- Port budgets count from the mean clock arrival at the block's registers, so the top balances its own tree to the
  block's clock pin with the insertion delay given in the timing models.
- ``rst_n`` and ``ring_rst_n`` may be asserted and released at any time. ``rst_n`` must be held low for at least
  six ``ring_clk`` cycles (24 ns) and ``ring_rst_n`` for at least four (16 ns), with both clocks running. Both reach
  the core domain through the ring node's synchronizers, so ``ring_clk`` must run while either reset is low and until
  the core domain is out of reset (see the interface, Resets).
- ``ring_clk`` may stop while neither reset is low. The core domain goes on, and an open access completes when the
  clock returns.
- The L1's port for this block must be reset with ``rst_n``: while it is low the L1 drops its outstanding requests,
  the beats it still owes and its credit count, and ignores ``l1_ret_credit``.

Timing margins
--------------

The release run ``release11`` on ``route-10`` (``runs/signoff_12.rst``) gives the first two margins, each the worst
over the three modes. The third is the worst register-to-register hold path at FF in OpenSTA, with the same database,
parasitics and constraints as the run's fast corner, where the run's own report lists port paths only:

.. list-table::
   :header-rows: 1

   * - path
     - corner
     - slack
   * - inside the block, setup (crossbar tap to horizontal filter step)
     - SS
     - +21.7 ps
   * - input port to register, hold (``lsu_in_data`` to the through bus's first stage)
     - FF
     - +4.0 ps
   * - register to register, hold
     - FF
     - +9.0 ps

A top that times the block flat, with ``txd.v`` and ``txd.spef``, can see hold inside the block a few picoseconds
worse than the block's own run does, because the slew and variation of its clock at ``clk`` differ from those of the
block's run. It should judge hold there flat.

Through bus
-----------

The 272 through-bus bits enter on the west edge and leave on the east edge at the same y positions, in the same bit
order, so that neighbouring blocks abut or route straight across. The bus takes exactly two ``clk`` cycles and keeps
running through both resets.

Power
-----

The block's supply pins are the M9 straps of its mesh, a VSS and a VDD strap every 10.8 um. The static drop of 3% per
rail is judged with the block fed from a checkerboard of 16 um bumps at 30.6 um, centred on the block
(``doc/floorplan.rst``, Bumps). A top whose bumps or mesh feed the block more sparsely, or off centre, must judge the
drop again with its own feeds. The top's own drop adds to the block's.

Test
----

Sixteen scan chains run from ``scan_in[i]`` to ``scan_out[i]``. ``test_mode`` must be 1 in both scan modes and
``scan_en`` selects shift. Scan flops in ASAP7 give only an inverted output, so a chain may invert.
``txd_scan_chains.txt`` in the hand-off lists each chain's length, ends and inversion. The SRAMs are not in the
chains.
