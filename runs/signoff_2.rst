Second whole sign-off
=====================

The whole sign-off ran on ``route-7`` (``runs/route_7.rst``) with ``signoff run signoff/txd.toml --out
build/signoff_runs/full5 -j 8 --record``, in ``func``, ``shift`` and ``capture`` at SS, TT and FF, in 50 minutes.
It ended ``SIGNOFF PASS``, and wrote ``runs/signoff.csv``. A second whole run on the same layout, ``full6``
(``--out build/signoff_runs/full6 -j 8``, without ``--record``), also ended ``SIGNOFF PASS``, with 29 checks passed,
``record`` among them: every figure within 2% of the file, and the same figures as ``full5``. The excerpt is from
``full5``::

    PASS  slack        54 of 54 items passed
    PASS  electrical   19 of 19 items passed
    PASS  clocks       24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 84 of the die's 416 windows; --seed draws others
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS txd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Timing
------

Worst slack in ps, from the run's figures. In the scan modes the setup figure is the worst of registers and
outputs, which is the path from ``rst_n`` to ``quad_in_ready``.

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - ``func``
     - +22.8
     - +160.2
     - +222.6
     - +30.1
     - +16.5
     - +9.8
   * - ``shift``
     - +1,586.5
     - +1,694.9
     - +1,757.1
     - +30.1
     - +16.5
     - +9.8
   * - ``capture``
     - +1,586.5
     - +1,694.9
     - +1,757.1
     - +30.1
     - +16.5
     - +9.8

TNS is 0 in every mode and corner. The worst ``func`` setup path at SS runs from a tap register of the crossbar to
the filter's horizontal step, and the worst hold at FF is a scan link inside the through bus.

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - static drop, VDD
     - 1.71% (12.0 mV), in the south row at (140.2, 2.4) um
   * - static drop, VSS
     - 1.77% (12.4 mV), in the south row at (137.8, 2.7) um
   * - power on the workload, TT
     - 89.8 mW, of which 62.6 mW in the SRAMs, 5.1 mW in the clock tree and 1.3 mW leakage
   * - clock skew at port registers, SS
     - 11.5 ps on ``clk`` (at most 50), 4.3 ps on ``ring_clk``
   * - clock slew, TT
     - 32.4 ps (at most 60)
   * - coverage
     - 99.5% of lines, 99.1% of branches
   * - mutants, default draw
     - 30 of 30 caught, 20 of 20 in control logic
   * - cells
     - 70,199 synthesized, 82,619 placed; cell area 12,356.7 um2 and SRAMs 6,320.2 um2, 49.5% of the core
   * - wire
     - 811 mm, none on M1, M8 or M9; 0 router violations

Earlier runs
------------

- ``full2``, on ``route-5``, had passed every check up to its clock audits but ``ir``: 3.02% on VSS at a decoder
  cell in the south row, on the earlier grid and bump map. It was stopped once ``route-6`` was built.
- ``full3``, on ``route-6``, failed ``electrical`` on one post-route hold buffer (``runs/route_7.rst``) and was
  stopped.
- ``full4``, on ``route-7``, was stopped after a few minutes, since the pending list still had the record row, which
  a run with ``--record`` leaves with nothing under it.

What was not checked
--------------------

- DRC ran on 84 of the die's 416 windows, the command's draw. 41,382 markers in 13 rules that stock blocks also break
  were not judged.
- Paths through the SRAMs rest on the macro's typical-only timing model with a 10% derate, and its power on what its
  Liberty states, so those figures are estimates.
- 723 of 39,286 compare points of the RTL against the netlist rest on 20,000 random cycles, not on a proof.
