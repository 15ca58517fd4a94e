Runs
====

``runs.csv`` has one row for each run of the flow that we kept, and each row names the record that tells what the
run decided. Figures come from the flow's own reports of that run.

.. list-table::
   :header-rows: 1

   * - column
     - meaning
   * - ``run``
     - name of the run, also the name of its record
   * - ``stage``
     - last stage that the run reached
   * - ``setup_wns_ps``, ``setup_tns_ps``
     - worst and total negative setup slack in ``func`` at SS, in ps. For synthesis it is the timing of the netlist
       with ideal clocks and wires by fan-out, before any repair.
   * - ``hold_wns_ps``
     - worst hold slack in ``func`` at FF, in ps
   * - ``overflow``, ``drc``
     - global route overflow and router violations, once routing has run
   * - ``area_um2``
     - area of all cells and macros, taps and fill aside (synthesis: Liberty areas)
   * - ``utilization_pct``
     - that area over the core
   * - ``cells``
     - standard cells, taps and fill aside

"not run" marks a figure that the run's stages do not produce, and "not kept" one whose database was replaced
before it was counted. Timing before clock tree synthesis uses ideal
clocks, and every path through an SRAM rests on the macro's typical-only model with its 10% derate, so such
figures are estimates.

Records
-------

- ``synth_decoders.rst``: trial synthesis with two, three and four decoders, the choice of ``NUM_DECODERS`` and
  the outline.
- ``place_1.rst``: the first placement of the design, the power grid's via stack and the placement checks.
- ``place_2.rst``: placement with the scan chains in, the outline resized for 46% with scan, and the first run of
  the CI checks on a placed design.
- ``cts_1.rst``: the first clock trees and the SRAM clock branch, whose delay is now tuned on legal places.
- ``route_1.rst``: the first routed layout, whose netlist sign-off could not read, and the M6 reserve in global
  routing.
- ``route_2.rst``: the routed layout that went through the whole sign-off, with its verdict and what failed.
- ``route_3.rst``: the ``ring_clk`` tree balanced to ``clk`` for hold in the scan modes, M8 straps paired under the
  bump rows, and via stacks cut to six rows.
- ``signoff_1.rst``: the first whole sign-off run, on ``route-2``, its failures, and the partial run on ``route-3``
  that followed.
- ``route_4_clock.rst``: a strong leaf for each SRAM clock pin and scan chains ordered by clock gate, tried on
  the first outline with the RTL of one window a pass.
- ``synth_windows.rst``: synthesis of the RTL that looks up a window per pixel, and its cost in the tags.
- ``route_4.rst``: the first layout of that RTL, on the outline for 46% with it, and its partial sign-off.
- ``route_4_ir.rst``: M9 pairs every 10.8 um and a checkerboard bump map fed along the straps under each pad, tried
  on the first outline.
- ``route_5.rst``: the clock branch and scan order of ``route-4-clock``, the scan enable tree kept as built, and
  hold repaired on the routed layout.
- ``route_6.rst``: the power grid and bump map of ``route-4-ir`` on the new outline.
- ``route_7.rst``: slew repaired after the post-route hold buffers; the layout of the second whole sign-off.
- ``signoff_2.rst``: the second whole sign-off run, on ``route-7``.
- ``route_8_hold_cells.rst``: two trials from ``route-7``'s placement with fewer hold buffers, the kit's delay
  cells and a lower hold margin after global routing, neither adopted.
- ``signoff_3.rst``: ``route-7`` rebuilt from an empty build folder, and the whole runs on it with the bench's
  faults.
- ``signoff_4.rst``: the release runs on ``route-7``, mutant draws 4 and 5, the routed netlist proved equal to the
  RTL, and the DRC windows that the draws have covered.
- ``route_9.rst``: the hold padding of the repairs before routing trimmed on the routed and extracted layout,
  2,368 buffers fewer; the layout signed off since.
- ``signoff_5.rst``: the whole sign-off and the release run on ``route-9``, its DRC draws, and the project's checks
  on it.
- ``handoff.rst``: the hand-off package written from ``route-10``, with its manifest.
- ``signoff_6.rst``: ``make signoff`` and the release run in a clean checkout of the bench with the new victim
  pairs, on ``route-9`` rebuilt bit for bit.
- ``signoff_7.rst``: the release run on ``route-9`` with the victim pairs from slot 8 and their four faults, and the
  hand-off package written again from it.
- ``signoff_8.rst``: ``route-9`` rebuilt bit for bit on a new machine, the release run on it with the victim pairs
  from slot 30 and their two faults, and the project's checks and the hand-off package again.
- ``signoff_9.rst``: the release run on ``route-9`` with the runs of kept slots from slot 17 and their four faults,
  and the bench time on this machine.
- ``signoff_10.rst``: the duplicate tag check of ``txd_tags`` made one search and one assertion, the bench time it
  saved, ``route-9`` rebuilt from that RTL, and DRC seeds 16 to 21 with the map of windows drawn.
- ``signoff_11.rst``: ``route-9`` rebuilt bit for bit on a new machine, the release runs on it with the long runs
  of kept slots and their faults (23 and 26), mutant draws 6 to 8 with their survivors and the
  tests that answer them, and the checks of the merged bench.

- ``route_10.rst``: the RTL repair of the reset order and the write hold, the layout ``route-10`` built from it,
  and its partial sign-off runs.
- ``signoff_12.rst``: ``route-10`` rebuilt on a new machine, the whole run that recorded its figures, the test that
  catches mutant 28, the release run and the project's checks on it.

``placed.png`` is drawn by ``make picture`` from the placed DEF of ``route-7``, which ``route-9`` shares, and
``routed.png`` by ``make picture-routed`` from the final DEF of ``route-10``.

The RTL was first frozen at commit ``b39534a``, and runs ``route-1`` to ``route-4-clock`` were built from it. A second
reading of the plan then showed that quads with no bank conflict could take four passes, against the hit latency and
rate that the requirements give, and that a descriptor write left its surface's old groups resident. The RTL changed
for both at commit ``038807b``, which is the RTL of ``synth-windows`` and of every run from ``route-4`` on. Commit
``aa2f819`` changed only the duplicate tag assertion, and synthesis gives the same netlist from it. Commit
``694700d`` changed the RTL for the reset order and the write hold, and ``route-10`` is built from it.
