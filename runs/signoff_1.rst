First whole sign-off
====================

We ran the sign-off command once, whole, on the routed layout of ``route-2`` (``signoff run signoff/txd.toml
--out build/signoff_runs/full1 -j 8``, 57 minutes), in ``func``, ``shift`` and ``capture`` at SS, TT and FF. Its
verdict::

  SIGNOFF FAIL txd (not signed off): 24 passed; failed: gatesim, ir, drc, slack, record;
  not applicable: frozen, antenna, rebuilt, levels, faults

Passed: lock, design, bench, coverage, mutants, size, structure, equiv, rtl, crossings, placement, macros, grid,
routing, power, lvs, corners, parasitics, electrical, clocks, sdc, constrained, exceptions, goals. The ``rtl`` check
proved most points and settled 708 of 37,897 by its random runs, which it notes. Figures of the run:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, ``func`` at SS / TT / FF (ps)
     - +21.6 / +162.9 / +218.5
   * - hold slack, ``func`` at SS / TT / FF (ps)
     - +9.2 / +8.5 / +3.8
   * - power, workload run (mW)
     - 86.7, of which 62.9 in the SRAMs (4 mW each by the limits, plus their Liberty energy)
   * - wire length, router violations
     - 613,025 um, 0
   * - utilization
     - 50.1%

Failures and what followed
--------------------------

**slack**: hold in ``shift`` and ``capture`` only, 49 endpoints in each, the worst::

  fail hold/shift/SS: -0.2207 ns (at least 0), ring_rst_n to u_sync_ring_rst_core.stage_first$_DFF_P_/D;
  49 of 25304 endpoints miss, by 7.192 ns in all

In the scan modes both clocks come from one source and are timed together, but the ``ring_clk`` tree was 65 ps deep
against about 300 ps for ``clk``, and the flow repaired hold with the functional constraints alone, where the two
clocks are asynchronous. ``route-3`` balances the ``ring_clk`` tree to the mean arrival of ``clk`` and lets the
flow's repair see the crossings. The command's ``slack`` check then passed 54 of 54 items on ``route-3``
(``--only slack,ir,drc,clocks,electrical``, ``build/signoff_runs/route5``).

**drc**: 129 markers of M6.W.2 and 32 of V7.M7.EN.1, all at the M5 to M8 via stacks of the power grid, whose M6 pads
were 1.51 um high against the rule's 0.64 um. ``route-3`` caps the stacks at six rows of cuts, and ``drc`` passed 3
of 3 on it in the same partial run.

**ir**: VSS dropped 8.82% (61.7 mV) at the through bus on the south edge, VDD 2.86%. The chip's bumps lay on the VDD
M8 straps and 5.1 um from the nearest VSS strap. ``route-3`` pairs the M8 straps under every bump row, and the drop
fell to 3.06% on VSS and rose to 3.50% on VDD, both still over the limit of 3%::

  fail drop/VDD: 3.5029 % (at most 3), 24.5 mV at _6500_ (107.892, 2.43)
  fail drop/VSS: 3.0627 % (at most 3), 21.4 mV at sram_delay_buffer4175 (94.581, 97.74)

The worst VDD point is in the south strip, 29 um below the first bump row, where the through bus toggles every cycle.
Both rows stand in ``signoff/pending``.

**gatesim**: every run failed on the synthesized and the final netlist from random and all-ones starts, with
``filtered quad ... with no quad outstanding`` at 2 or 3 ns. The bench judged ``quad_out_valid`` before the reset
synchronizer had acted. The bench now judges filtered quads only once the first reset has acted, and
``signoff run --only gatesim`` passed 24 of 24 items after the change (``build/lead/so_gatesim``, 716 s). The
whole-run failure is therefore not listed as pending, and the next whole run will judge it again.

**record**: ``runs/signoff.csv`` does not exist yet. It is written by a whole run with ``--record`` once the other
checks pass, and stands in ``signoff/pending``.

Not yet judged by a whole run: the layout of ``route-3`` as a whole (only slack, ir, drc and electrical were run on
it), and the hand-off views, whose target has not been run.
