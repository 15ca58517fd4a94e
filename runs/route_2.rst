Routed layout for sign-off
==========================

This run built the same trees as ``route-1`` with the SRAM branch's cells and nets named apart, routed with M6's
global routing reserve at a tenth, and wrote the DEF, netlist and GDS that the whole sign-off read (``make cts``,
``make final``). From the tree to the GDS the flow's steps took under 4 minutes on 8 threads, the tree with its
repair 82 s, global routing 56 s and detailed routing 33 s.

Tree and repair
---------------

The trees and the SRAM branch are those of ``cts_1.rst`` and ``doc/floorplan.rst``: 655 buffers for ``clk``, 7 for
``ring_clk``, and 14 cells on the SRAM branch, 10 of them delay buffers. Repair after the tree found 6,209 endpoints
short of hold at FF (with its margin of 10 ps) and added 7,149 hold buffers, and repair at global route added 1,636
more. The final netlist has 8,785 of them. Their last loads are 4,303 scan inputs (``SI``) and 1,617 data inputs of
flip-flops, and none is an SRAM pin. The scan chains are stitched by place, not by clock leaf, so most ``SI`` paths
are a wire from the previous flip-flop's output across the skew between two leaves.

Global and detailed routing
---------------------------

Global routing ended with 46 tracks of overflow (9 on M2, 9 on M4, 28 on M6), against 452 in ``route-1``. The
tightest spot was at (179.0, 101.5) um, over the upper bank of the east outer column, where only M5 to M7 pass. Giving
global routing 100 rounds in place of 30 changed nothing, and the setting was dropped. Detailed routing was started
with that overflow and ended clean::

  Number of violations = 8290, 2432, 1107, 313, 155, then 0 in the last three rounds

Timing
------

``6_final`` lines of the final report, with the extracted parasitics read for each corner, against the estimates
after the tree and after global routing:

.. list-table::
   :header-rows: 1

   * - step
     - SS setup WNS (ps)
     - FF hold WNS (ps)
     - SS hold WNS (ps)
   * - tree and repair (placement wires)
     - +10.1
     - +10.0
     - +14.2
   * - global route
     - +12.9
     - +10.0
     - +14.6
   * - routed and extracted
     - +17.3
     - +2.9
     - +7.0

TNS was 0 in each. The worst setup path runs from the crossbar's tap registers into the filter's horizontal stage::

  Startpoint: u_crossbar.tap_frac[51]$_DFF_P_
  Endpoint: u_filter.step_h[252]$_DFF_P_

The worst hold path at FF is on the through bus, from ``lsu_in_data[179]`` into ``u_through_bus.west_data[179]``.
The SRAM inputs have +18.0 ps of hold at FF and +191.8 ps of setup at SS.

Area
----

69,337 standard cells (taps and fill aside), 10,611.2 um2, with the SRAMs 16,931.3 um2 or 49.8% of the core.
1,719 cells are SLVT (2.5%), against 4,001 after placement. The hold buffers are most of the 9,693 cells added since
``place-2``.

Sign-off
--------

The whole sign-off ran on this layout (``signoff run signoff/txd.toml --out build/signoff_runs/full1 -j 8``) in 57
minutes and ended ``SIGNOFF FAIL``: 24 checks passed, and ``gatesim``, ``ir``, ``drc``, ``slack`` and ``record``
failed. Its figures:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS, ``func`` at SS, TT, FF (ps)
     - +21.6, +162.9, +218.5
   * - hold WNS, ``func`` at SS, TT, FF (ps)
     - +9.2, +8.5, +3.8
   * - hold WNS, ``shift`` and ``capture`` at SS, TT, FF (ps)
     - -220.7, -166.3, -139.6
   * - ``clk`` latency, skew, clock slew
     - 271.6 ps, 33.0 ps, 33.7 ps
   * - power at TT on the workload
     - 86.7 mW, 62.9 mW of it in the SRAMs
   * - static drop
     - VDD 2.86%, VSS 8.82% (61.7 mV)
   * - DRC
     - 161 markers in 72 of 360 windows, in two rules that stock blocks do not break
   * - wire, vias
     - 613,025 um, 769,987

What failed, and why:

- ``slack``: 49 endpoints in each scan mode miss hold, all of them paths from ``ring_clk`` into ``clk`` registers
  (32 ``u_registers.command_data`` bits, 8 address bits, the request synchronizer) or from ``ring_rst_n`` into
  ``clk`` registers. The tester drives both clocks from one source in those modes, but the flow repaired hold in
  ``func`` only, where the two clocks are asynchronous, and the ``ring_clk`` tree (60 ps at SS) ran 211 ps ahead of the
  ``clk`` tree::

    fail hold/shift/SS: -0.2207 ns (at least 0), ring_rst_n to u_sync_ring_rst_core.stage_first$_DFF_P_/D

- ``ir``: VSS dropped 8.82% at TT (0.7 V) against the 3% limit, VDD 2.86%. The VSS drop is high everywhere, 51 mV even at the
  cells under a VSS bump, while VDD reads 12 mV there. The bump rows of both rails lie on the VDD M8 straps, 5.1 um
  from the nearest VSS strap.
- ``drc``: ``M6.W.2`` (129 markers, M6 wider than 0.64 um) and ``V7.M7.EN.1`` (32, V7 enclosure by M7) at the M5 to M8
  via stacks of the grid, whose M6 pads ran the full 1.5 um height of the M8 strap.
- ``gatesim``: all twelve runs fail on the synthesized and on the final netlist, from some random starts and from
  all ones, with ``filtered quad ... with no quad outstanding`` at 2,000 or 3,000 ns. The synthesized netlist fails
  alike, so this comes before layout.
- ``record``: ``runs/signoff.csv`` has no row yet, which a run with ``--record`` writes.

Equivalence with the synthesized netlist and with the RTL (708 of 37,897 compare points there by 20,000 random
cycles, not by proof), crossings, electrical limits, clocks, LVS, routing, placement, power, coverage and mutants
passed.
