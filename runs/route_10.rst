Reset order and write hold: RTL repair and new layout
=====================================================

Two faults needed RTL changes, and the layout was built again from the mended RTL rather than mended by ECO.

- A register write held the request buffer in SETTLE, WAIT_QUIET and WRITE, three cycles even into a quiet core,
  so a conflict-free hit at the head of the buffer as SETTLE began took 12 cycles. START now goes straight to
  WAIT_QUIET. A quad that leaves the buffer at the end of START is in F when WAIT_QUIET first tests for quiet, so
  the hold is two cycles plus the wait for quiet.
- The ring node refused accesses on its own view of the resets, two to three ``ring_clk`` cycles after a pin fell,
  while the core side entered reset two to three ``clk`` cycles after it, up to about 10 ns earlier. The node then
  answered taken to accesses that the core side, already in reset, lost. Each pin now enters ``ring_clk`` only. The
  core side takes each reset from the node's view two ring cycles later through a synchronizer into ``clk``, and a
  synchronizer back into ``ring_clk`` holds the node's refusal until the core side is out of reset
  (``doc/interface.rst``, Resets). ``rst_n`` therefore acts in the core domain 13 to 23 ns after the pin falls, and
  its minimum width became six ``ring_clk`` cycles (24 ns) so that the act comes while the pin is low.

The constraints lost the bound from ``ring_rst_n`` to ``clk``, which has no path now, and the crossing check names
the new synchronizers. No setting of the flow changed.

Layout ``route-10``
-------------------

``make gds THREADS=8`` on commit 694700d with the constraints of 60bff3d built ``route-10`` in an empty build folder.
A first build (DEF ``58a56aeb...``) had started before the constraint edit and was judged in the partial runs
``phys_r10`` and ``logic_r10``. The build that make then redid for the edited constraints is ``route-10`` (DEF
``e2a48e10...``, synthesis netlist ``b6312e7c...``). The tables give ``route-10``.

.. list-table::
   :header-rows: 1

   * - figure
     - ``route-9``
     - ``route-10``
   * - cells after synthesis
     - 70,199
     - 70,342
   * - standard cells, taps and fill aside
     - 79,847
     - 79,552
   * - global route overflow, router violations
     - 39, 0
     - 62, 0
   * - SS setup / FF hold WNS, flow's final report (ps)
     - +17.1 / +5.2
     - +14.9 / +5.5
   * - ``clk`` skew at SS, sign-off (ps)
     - 27.5
     - 28.7

Partial sign-off runs
---------------------

``layout_r10`` (``--only`` every logic, layout and timing check, with ``lock`` and ``design``, ``-j10``, 16 minutes)
passed 21 checks, with antenna not applicable. ``func_r10`` (``--only
bench,coverage,faults,mutants,gatesim,power,ir,goals``) on the bench of commit 27b7cc7 passed all but ``gatesim``,
which failed every run from a random start: outputs of the unknown start were judged before the first reset had
acted, which now comes up to 23 ns after the pin. The bench of commit d54d279 holds those checks to the first act.

.. list-table::
   :header-rows: 1

   * - figure
     - ``route-9`` (``release10``)
     - ``route-10``
     - run
   * - setup, ``func``, SS / TT / FF (ps)
     - +22.8 / +171.8 / +232.7
     - +21.7 / +158.3 / +224.7
     - ``layout_r10``
   * - setup, ``shift`` and ``capture``, SS (ps)
     - +1586.9
     - +1647.1
     - ``layout_r10``
   * - hold, every mode, SS / TT / FF (ps)
     - +17.8 / +14.3 / +6.5
     - +9.5 / +10.5 / +4.0
     - ``layout_r10``
   * - power on the workload at TT (mW)
     - 89.24
     - 89.47
     - ``func_r10``
   * - static IR drop, VDD / VSS
     - 1.63% / 1.69%
     - 1.66% / 1.74%
     - ``func_r10``
   * - ``hit_latency_cycles``, largest over the runs
     - 9
     - 11
     - ``func_r10``
   * - ``quads_per_cycle``
     - 0.865
     - 0.864
     - ``func_r10``
   * - coverage, lines / branches
     - 99.5% / 99.1%
     - 99.5% / 98.8%
     - ``func_r10``
   * - mutants, all / control
     - 30 of 30 / 20 of 20
     - 29 of 30 / 20 of 20
     - ``func_r10``
   * - faults
     - 29 of 29
     - 29 of 29
     - ``func_r10``

The hit latency of 11 comes from the ``registers`` run, whose sweep of hits after register writes reaches the
two-cycle hold, and it now counts every conflict-free hit that the specification names. The other runs give 9.
The mutant that survived is listed in ``tb/README.rst``, Surviving mutants.

Not done here: no whole release run had judged ``route-10`` when this record was written, so ``route-10`` is not yet
signed off. The hold margin at FF fell from +6.5 to +4.0 ps, still met, at the through bus's input stage.
