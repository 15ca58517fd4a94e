Sign-off of route-9
===================

``route-9`` (``runs/route_9.rst``) was built at commit 8a6bf44 by ``make gds`` in the project's build folder, from
``route-7``'s global route. Later commits changed comments and documents only. The whole sign-off ran on it first
with ``--record``, since the layout moves the recorded figures, and then in release mode.

Whole run ``full10``
--------------------

``signoff run -j 14 signoff/txd.toml --record --out build/signoff_runs/full10`` ended ``SIGNOFF PASS`` in 41 minutes,
with 29 checks passed and ``frozen``, ``antenna``, ``rebuilt``, ``levels`` and ``record`` not applicable (a
recording run does not compare). It read the DEF and GDS with SHA-256 ``e07bcbec...`` and ``38c99346...``. The
figures it wrote are in ``runs/signoff.csv``, committed with it. Excerpt::

    PASS  equiv        6 of 6 items passed, 458 s
    PASS  electrical   19 of 19 items passed, 554 s
    PASS  slack        54 of 54 items passed, 568 s
    PASS  lvs          7 of 7 items passed, 609 s
    PASS  gatesim      24 of 24 items passed, 1248 s
    PASS  power        4 of 4 items passed, 1282 s
    PASS  drc          3 of 3 items passed, 1544 s
            note: the deck ran on 84 of the die's 416 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 1556 s
    PASS  routing      6 of 6 items passed, 1614 s
    PASS  clocks       24 of 24 items passed, 2111 s
    PASS  faults       7 of 7 items passed, 359 s
    figures: ... cell_area_um2=12136 wire_length_um=8.0858e+05 power_mw=89.242 period_ns=1 setup_slack_ns=0.022845
    hold_slack_ns=0.006462 ...
    SIGNOFF PASS txd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - figure (``func``; ``shift`` and ``capture`` alike for hold)
     - ``route-7``, run ``full5``
     - ``route-9``, run ``full10``
   * - setup slack at SS / TT / FF (ns)
     - 0.022845 / 0.160183 / 0.222641
     - 0.022845 / 0.171816 / 0.232724
   * - hold slack at SS / TT / FF (ns)
     - 0.030126 / 0.016539 / 0.009786
     - 0.017830 / 0.014329 / 0.006462
   * - setup slack in ``shift`` and ``capture`` at SS (ns)
     - 1.586463
     - 1.586926
   * - ``clk`` skew, port register skew (ns)
     - 0.032657, 0.011453
     - 0.032657, 0.011488
   * - placed cells, cell area (um2)
     - 82,619, 12,356.7
     - 79,847, 12,136.4
   * - wire length (um), vias
     - 810,966
     - 808,582, 992,907
   * - power on the workload at TT (mW), of it in the SRAMs
     - 89.76, 62.6
     - 89.24, 62.6
   * - static IR drop, VDD / VSS
     - 1.71% / 1.77%
     - 1.63% (11.4 mV) / 1.69% (11.8 mV)
   * - DRC markers in the rules that stock blocks break, default draw
     - not kept here
     - 41,646

The bench, the gate-level runs, coverage (99.5% of lines, 99.1% of branches), the mutants (30 of 30 and 20 of 20 of
the default draw) and the seven faults gave what they gave on ``route-7``; the bench and mutants do not read the
layout. The ``rtl`` check left 722 of 12,706 registers' next states to its 64 random runs of 20,000 cycles, with no
difference, and the project's own proof covers them (below).

Release run ``release4``
------------------------

``signoff run -j 12 signoff/txd.toml --release --out build/signoff_runs/release4``, on commit 7b7075b with the record of
``full10`` in ``runs/signoff.csv``, ended ``SIGNOFF PASS`` in 47 minutes, with 30 checks passed, the report marked as
a release and no check left out. It read the same DEF and GDS as ``full10``, and every figure equals that of
``full10``. The ``make checks`` run below went on beside it for 3 minutes. Excerpt::

    PASS  drc          3 of 3 items passed, 1703 s
            note: the deck ran on 84 of the die's 416 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 1961 s
    PASS  routing      6 of 6 items passed, 1964 s
    PASS  clocks       24 of 24 items passed, 2282 s
    PASS  faults       7 of 7 items passed, 546 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS txd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

DRC windows
-----------

The DRC check of ``full10`` and ``release4`` runs the deck on the default draw of 84 of the die's 416 windows of
10 um. After ``release4`` we ran it alone for seeds 1 to 15 on ``route-9``, two at a time, each as ``signoff run -j 8``
or ``-j 7 signoff/txd.toml --only drc --seed N --out build/signoff_runs/drc9_seedN``, in 15 to 23 minutes a seed.
Every draw passed its 3 items with no violation, and 39,714 to 42,720 markers in the rules that stock blocks break
too. Placed on the 26 x 16 grid by the centre of their V1 shapes, as in ``runs/signoff_4.rst``, the default draw and
the fifteen seeds cover 274 distinct windows, against 275 for the sixteen draws on ``route-7``. The 142 never drawn
are 13 wholly over an SRAM, 44 partly, and 85 others, most in the south strip and along the east edge. The map has
north at the top and west on the left (``#`` drawn, ``.`` never drawn)::

    #.###############.######..
    ..######################..
    ..######################..
    #########################.
    .#####.#..#####....#.###..
    .#####....#####....#####..
    .#####.#..#####..#.######.
    ######.#.####.#..#.######.
    ######....#####..#.#####..
    #####....######.##.#####..
    .#####....#####....####...
    .#####..#######.#..####...
    .########.##.####.####.#..
    #..#....####.###..........
    .#...#..####.####.........
    ...###.##.##.#####........

Project checks
--------------

``make checks THREADS=3`` at commit 7b7075b passed all eight checks on ``route-9`` (``doc/checks.rst``), the routed
netlist's proof against the RTL included: ``EQUIVALENT``, with the nine SRAMs compared at their pins.
