Whole sign-off and release run on route-10
==========================================

``route-10`` is the layout built from the RTL of commit 694700d, which orders the resets between the ring node and
the core side and shortens a register write's hold on the request buffer (``runs/route_10.rst``). Until now only
partial runs had judged it. Here it was rebuilt on a new machine, signed off by a whole run that wrote the record, and
then by a release run on the bench that also catches the last survivor of the default mutant draw.

Same layout on a new machine
----------------------------

``make gds THREADS=8`` on commit 5b129ca, with ``build`` linked to a new, empty folder, took 2 minutes 52 seconds and
wrote the synthesis netlist ``b6312e7c...`` and the DEF ``e2a48e10...`` of ``route-10`` bit for bit. The other files
of this build are:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - ``6_final.v``
     - ``74aae197...``
   * - ``6_final.spef``
     - ``9096caf8...``
   * - ``6_final.odb``
     - ``babca0de...``
   * - ``6_final.gds``
     - ``9daa8213...``

Whole run ``full11``
--------------------

::

    signoff run signoff/txd.toml -j10 --record --out build/sig/full11

It ended ``SIGNOFF PASS`` on commit 5b129ca in 30 minutes 16 seconds, with 29 checks passed and the record not
compared, since this run wrote it. Every figure of the partial runs ``layout_r10`` and ``func_r10`` came out the same.
The gate-level check, which had failed in ``func_r10`` on its bench, passed with the bench of commit d54d279.
Excerpt::

    PASS  slack        54 of 54 items passed, 481 s
    PASS  bench        16 of 16 items passed, 534 s
    PASS  gatesim      24 of 24 items passed, 1231 s
    PASS  drc          3 of 3 items passed, 1299 s
            note: the deck ran on 84 of the die's 416 windows; --seed draws others
            note: 47275 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 1371 s
            note: survivor 28 (all): rtl/txd_scheduler.sv:152: u_scheduler.texel_bank[37] stuck at 1 in
            'texel_bank[4*p + c] == 3'(b)', in the logic of u_scheduler.bank_want (Yosys's $eq, pin A, bit 1 of 3)
    PASS  faults       29 of 29 items passed, 436 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS txd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The record moved from the figures of ``route-9`` to those of ``route-10``. The exceptions fell from 11 to 10 and the
largest ``set_max_delay`` from 3.6 to 1 ns with the bound from ``ring_rst_n`` to ``clk``, which has no path now.

.. list-table::
   :header-rows: 1

   * - figure
     - ``route-9`` (``release10``)
     - ``route-10`` (``full11``)
   * - setup slack in ``func`` at SS / TT / FF (ns)
     - 0.022845 / 0.171816 / 0.232724
     - 0.021656 / 0.158336 / 0.224658
   * - setup slack in ``shift`` and ``capture`` at SS (ns)
     - 1.586926
     - 1.647147
   * - hold slack at SS / TT / FF (ns)
     - 0.017830 / 0.014329 / 0.006462
     - 0.009453 / 0.010473 / 0.003982
   * - static IR drop, VDD / VSS
     - 1.6301% / 1.6883%
     - 1.659% / 1.7376% (12.2 mV)
   * - power on the workload at TT
     - 89.24 mW
     - 89.47 mW, 62.64 mW of it in the SRAMs
   * - quads a cycle, longest hit
     - 0.865, 9 cycles
     - 0.864, 11 cycles
   * - cells after synthesis, routed
     - 70,199, 79,847
     - 70,342, 79,552
   * - wire length
     - 808,582 um
     - 823,076 um
   * - mutants caught, all and control
     - 30 of 30, 20 of 20
     - 29 of 30, 20 of 20

The longest hit is 11 cycles in the ``registers`` run, whose ``hits_after_writes`` step sends hits in each of the 20
cycles after four kinds of register write. On ``route-9`` that step did not exist, and its RTL took 12 cycles there.
``design.json`` now claims the 0.864 quads a cycle of this run.

Mutant 28
---------

Survivor 28 of the default draw holds bit 1 of the bank of pixel 3's t00 at 1 in the scheduler's compare with bank
6. It changes only the bank cycles of a quad whose pixel 3 is clamped to one texel row at the bottom edge, so the
results stay bit-exact. Commit 4a16141 added ``single_row_conflicts`` to the ``conflicts`` run, which times such quads
alone and reads ``CONFLICT_COUNT`` around each (``tb/README.rst``, Runs and Surviving mutants). It is merged at commit
6da6147.

Release run ``release11``
-------------------------

::

    signoff run signoff/txd.toml -j12 --release --out build/sig/release11

It ended ``SIGNOFF PASS`` on commit 6da6147 in 29 minutes 34 seconds, with 30 checks passed, the report marked as a
release and no check left out. It read the same DEF and GDS as ``full11``, and every recorded figure equals the
record. Excerpt::

    PASS  coverage     3 of 3 items passed, 162 s
    PASS  bench        16 of 16 items passed, 378 s
    PASS  slack        54 of 54 items passed, 379 s
    PASS  gatesim      24 of 24 items passed, 1031 s
    PASS  drc          3 of 3 items passed, 1114 s
    PASS  mutants      2 of 2 items passed, 1132 s
    PASS  ir           2 of 2 items passed, 1219 s
    PASS  faults       29 of 29 items passed, 486 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS txd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The mutant check caught 30 of 30 mutants and 20 of 20 control mutants, with one other proved equivalent and one set
aside. Coverage stayed at 99.508% of lines (809 of 813) and 98.817% of branches (334 of 338). The bench check gave
``rtl_simulation_s`` as 24.1 s at ``-j 12``, against 19.9 s in ``full11`` at ``-j 10``.

Project checks
--------------

``make checks`` on the rebuilt layout ended ``checks: 8 passed, 0 failed`` in 1 minute 24 seconds:

.. list-table::
   :header-rows: 1

   * - check
     - ``route-10``
   * - SLVT share, placed and routed
     - 4.49% (3,411 of 76,036), 3.36% (2,670 of 79,552)
   * - scan chains
     - 16 of 794 to 795 flip-flops, 0.13% apart, flushed, captured and unloaded in simulation
   * - clock tree of ``clk`` at SS, registers and SRAMs
     - latency 275.6 to 291.0 ps and 215.0 to 230.9 ps, SRAM lead 52.3 to 68.2 ps
   * - routed netlist against the RTL
     - equivalent, with ``scan_en`` held at 0

Hold inside the block
---------------------

The run's hold report at FF lists only port paths, from 4.0 ps (``lsu_in_data[159]`` to the through bus) up. A
scratch OpenSTA session on the run's database, FF parasitics and functional constraints, with propagated clocks and
on-chip variation, gave the same 3.98 ps for that path and 9.02 ps for the worst path between registers
(``u_scheduler.s_gy1[36]``). ``doc/integration.rst`` gives these margins to the chip.

DRC draws
---------

The release run's DRC check ran the deck on its default draw of 84 of the die's 416 windows. Seeds 1 to 16 then ran
on the same GDS, four at a time, each as ``signoff run signoff/txd.toml -j3 --only drc --seed N --out
build/sig/drc10_seedN``, in 15 to 19 minutes a seed. Every draw passed its 3 items with no violation, and 44,456 to
49,083 markers lay in the 12 or 13 rules that stock blocks break too.

A scratch script, not committed, placed each window on the 26 x 16 grid by the centre of the box around its shapes
smaller than 2 um, as in ``runs/signoff_10.rst``. Each draw gives 84 distinct windows, and the 17 draws together
cover about 304. The windows never drawn lie mostly over the SRAM columns, in the south strip and in the outermost
columns. The map has north at the top (``#`` drawn, ``.`` never drawn)::

    #.#######################.
    ..#######################.
    ..#######################.
    ################..########
    .#######.#######....#.###.
    .#####....#######.########
    .#####.#..######...#######
    #######..####.###..#######
    #####.#...######..#.#####.
    ######...######.#.#######.
    ######....######...#####..
    .#####..#########.#.####..
    #########.########.######.
    #..#....########..........
    .#...#..##########........
    ...##..##.#########.......

What was not run
----------------

- DRC never ran on about 112 of the 416 windows (above).
- Paths through the SRAMs rest on the macro's typical-only model with its derate, as on every earlier layout.
