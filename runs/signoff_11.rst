Release run on a new machine with the long runs of kept slots
=============================================================

Commit 2b49006 added to the ``evict`` run a read-back of the two groups that the miss of two groups from slot 8
evicts, 64 fills from slot 16 and three long runs of kept slots, with three faults that the bench of aa2f819 passes
(``tb/README.rst``, Runs and Faults). The RTL and the layout's inputs did not change. The build folder of
``release8`` was lost with its machine, so the layout was built again here before the release run.

Same layout on a new machine
----------------------------

``make gds THREADS=8`` on commit 5ead983, with ``build`` linked to a new, empty folder, took 6 minutes 26 seconds
and wrote the files of ``route-9`` bit for bit:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - synthesis netlist ``1_2_yosys.v``
     - ``94133a04...``
   * - ``6_final.def``
     - ``e07bcbec...``
   * - ``6_final.v``
     - ``1d5e896f...``
   * - ``6_final.spef``
     - ``9e36aaca...``
   * - ``6_final.odb``
     - ``3cbbe1cb...``
   * - ``6_final.gds``
     - ``c5a8dd0a...``

The GDS holds the time of the merge, so its hash is new (``release8`` read ``5782369b...``). The earlier GDS is not
on this machine and was not compared with it. The DRC check of ``release9`` found that no wire, via, pin or cell of
the database is missing from it or differs.

Release run ``release9``
------------------------

::

    signoff run -j 12 signoff/txd.toml --release --out build/signoff_runs/release9

It ended ``SIGNOFF PASS`` in 76 minutes 16 seconds, with 30 checks passed, the report marked as a release and no
check left out. Three more cores ran other simulations meanwhile. Every figure equals that of ``release8``, so
``runs/signoff.csv`` is unchanged. Excerpt::

    PASS  coverage     3 of 3 items passed, 371 s
    PASS  lvs          7 of 7 items passed, 901 s
    PASS  bench        16 of 16 items passed, 989 s
    PASS  slack        54 of 54 items passed, 1047 s
    PASS  rtl          7 of 7 items passed, 1620 s
    PASS  gatesim      24 of 24 items passed, 2822 s
    PASS  drc          3 of 3 items passed, 3123 s
            note: the deck ran on 84 of the die's 416 windows; --seed draws others
            note: 41646 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 3189 s
    PASS  power        4 of 4 items passed, 3290 s
    PASS  ir           2 of 2 items passed, 3700 s
    PASS  faults       23 of 23 items passed, 860 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS txd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

.. list-table::
   :header-rows: 1

   * - figure
     - ``release9``
   * - setup slack in ``func`` at SS / TT / FF (ns)
     - 0.022845 / 0.171816 / 0.232724
   * - setup slack in ``shift`` and ``capture`` at SS (ns)
     - 1.586926
   * - hold slack at SS / TT / FF (ns)
     - 0.017830 / 0.014329 / 0.006462
   * - static IR drop, VDD / VSS
     - 1.6301% / 1.6883% (11.8 mV)
   * - power on the workload at TT
     - 89.24 mW
   * - quads a cycle, hit latency
     - 0.865, 9 cycles
   * - coverage of lines, branches
     - 99.507% (808 of 812), 99.115% (336 of 339)
   * - mutants caught, all and control
     - 30 of 30, 20 of 20
   * - faults caught
     - 23 of 23

The three new faults failed ``evict`` at seed 5 in the simulator::

    victim_skip_limit_nine      2 groups fetched for a miss with the quad in T on slots 16 to 31 through all
                                16 entries behind it, not 1
    victim_skip_limit_sixteen   2 groups fetched for a miss that keeps 15 of slots 48 to 14 with the quad in T on
                                the other 16 behind it, not 1
    victim_s_skip_limit_eight   quad accepted at cycle 31630: pixels 903751ff...41e7c007 gave 95763780a76d8427...,
                                expected 95763780758d8a3a...

The last of these first shows as wrong texels, since the slot that the faulty search takes is one that the quad in S
still reads. The other twenty failed at the runs named in ``tb/README.rst`` (Faults).

Bench time
----------

The bench check gives the runs' time together as ``rtl_simulation_s``, 39.1 s in ``release9``, with ``evict`` the
longest at 9.8 s by the simulator's own wall time. The check ran beside the other checks of the release at ``-j 12``
and three more busy cores, so this is the bench under full load. The same bench (its sources are those of commit
8d88558) took 19.9 and 22.1 s in runs ``bench4_1`` and ``bench4_2``, at a load average of 4 to 10 (``tb/README.rst``,
Bench time). The bench check gave no note on the time, where ``release8`` had one at 40 s.

Project checks and hand-off package
-----------------------------------

``make checks THREADS=4`` on the rebuilt layout ended ``checks: 8 passed, 0 failed`` in 4 minutes 15 seconds, with
the figures of ``runs/signoff_8.rst`` (chains of 794 to 795 flip-flops, SLVT 1.77% of 79,847 routed cells, SRAM
clock lead of 50.3 to 70.0 ps at SS and 21.5 to 37.2 ps at FF). ``make handoff THREADS=4`` then wrote the package in
50 seconds, and its ``manifest.txt`` equals the list in ``runs/handoff.rst`` but for the GDS, whose hash is the
``c5a8dd0a...`` above.

The test command, run by ``.ci/run`` on a clean clone of commit 5d99cd0 with an empty ``HOME``, ended ``ci: 10
passed, 0 failed`` in 19 minutes 9 seconds.

Mutant draws 6 to 8
-------------------

The mutant check ran alone for three more draws on the bench of commit 5ead983, three at a time, each as ``signoff
run -j 4 signoff/txd.toml --only mutants --seed N --out build/signoff_runs/mutants_seedN``. Each passed its bars.

.. list-table::
   :header-rows: 1

   * - draw
     - all mutants caught
     - control mutants caught
     - time (s)
     - survivors
   * - 6
     - 29 of 30
     - 19 of 20
     - 685
     - 27 (``txd_registers.sv:219``), 113 (control, ``txd_scheduler.sv:442``)
   * - 7
     - 29 of 30
     - 19 of 20
     - 565
     - 27 (``txd_miss.sv:125``), 110 (control, ``txd_tags.sv:115``)
   * - 8
     - 30 of 30
     - 20 of 20
     - 505
     - none

Mutant 27 of draw 6 opens the clock gate of surface 1's ``base_high`` register in ``WAIT_QUIET`` (3'b100) instead
of ``WRITE`` (3'b101), so the register takes a write while earlier quads may still be in F, T or S. The bench lets
every quad match the old or the new descriptors while a write is open, so a quad that had left the request buffer
and fetched from the new base went unseen, although the interface requires it to use the old state. Mutant 27 of
draw 7 sets the valid bit of header line 37 in every cycle in which the miss unit's fill registers point at that
line. After an ``INVALIDATE``, a reset or a descriptor write the line is then valid again at once if the last fill
was on it, and only a read of that same tile next would show it. The two control survivors change nothing at the
ports: ``t_stale`` only masks ``t_valid``, which also needs ``t_held``, and ``t_held`` is 0 in the first cycle after
reset, and ``fill_done`` comes only while S is valid and in ``WAIT``, as the scheduler's assertion ``fill_done
without an open fill`` holds in every bench run.

Release run ``release10``
-------------------------

Commit ea6dace added three more runs of kept slots to ``evict`` (a lone quad that keeps 15 slots, a second pick past
30 and 31 slots kept in turn by the two quads) with three faults, 26 in all (``tb/README.rst``). The layout is
unchanged. ::

    signoff run -j 11 signoff/txd.toml --release --out build/signoff_runs/release10

It ended ``SIGNOFF PASS`` in 77 minutes 6 seconds, with 30 checks passed, the report marked as a release and no
check left out, while four more cores ran other simulations. It read the DEF and GDS of ``release9``, and every
figure equals that of ``release9``. Excerpt::

    PASS  bench        16 of 16 items passed, 640 s
    PASS  coverage     3 of 3 items passed, 667 s
    PASS  slack        54 of 54 items passed, 954 s
    PASS  gatesim      24 of 24 items passed, 3301 s
    PASS  mutants      2 of 2 items passed, 3303 s
    PASS  faults       26 of 26 items passed, 1305 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS txd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Coverage stayed at 99.507% of lines and 99.115% of branches, and the mutant check caught 30 of 30 and 20 of 20. The
three new faults failed ``evict`` at seed 5 in the simulator with the first errors of run ``faults5``::

    victim_s_alone_skip_limit_fourteen         quad accepted at cycle 34302: pixels 989061c5...c5c007 gave
                                               6e454d654a88dc18..., expected 6e454d65987d3b9b...
    victim_later_pick_skip_limit_twenty_nine   3 groups fetched for a miss of two groups on slots 36 and 3 that
                                               keeps 14 of slots 37 to 2 with the quad in T on the other 16
                                               behind it, not 2
    victim_keeper_change_limit_thirty          2 groups fetched for a miss that keeps the even slots from 8 to 36
                                               with the quad in T on the odd slots from 7 to 37 behind it, not 1

The bench check gave ``rtl_simulation_s`` as 35.8 s, with ``evict`` at 7.9 s, and no note on the time.

Better tests for the survivors
------------------------------

Commit 2b4ae5a added two steps to the bench (``tb/README.rst``, Runs). ``write_behind_fills`` in ``registers``
writes every descriptor word of every surface while quads of that surface have left the request buffer and holds
the quads in S and T to the old descriptors alone. ``last_fill_every_line`` in ``invalidate`` makes the last fill
before an ``INVALIDATE`` fall on each of the 64 header lines in turn and reads the same tile again. Three faults
write the survivors and a size-register variant out as patches, 29 in all. The mutant check of the two draws, on
the bench of commit e276af7 (the same bench without the runs alone and in turn), then caught mutant 27 of both:

.. list-table::
   :header-rows: 1

   * - run
     - all mutants caught
     - control mutants caught
     - first error of mutant 27
   * - ``mutants6_seed6`` (``--only mutants --seed 6``)
     - 30 of 30
     - 19 of 20
     - ``registers``: ``L1 request at 0b8040b129, neither a header line nor a group of any surface``
   * - ``mutants6_seed7`` (``--only mutants --seed 7``)
     - 30 of 30
     - 19 of 20
     - ``invalidate``: ``group 0800e3629a fetched with a header line kept through an invalidate or reset``

The control survivor of ``mutants6_seed7`` is mutant 110 above. In ``mutants6_seed6`` the draw held control mutant
110 (``txd_scheduler.sv:309``, the row compare of one entry in ``fill_match`` stuck at 1) in place of 113, which the
earlier run had set aside by rule. S fills its missing groups in the order of their entries, so no fill of another
row can finish while that entry still misses, and ``fill_match`` also needs the entry to be missing. The three
control survivors stand in the survivors table of ``tb/README.rst`` with these reasons.

Checks of the merged bench
--------------------------

The bench of commit 2b4ae5a holds both sets of new steps and 29 faults. No release run was made on it. The checks
that read the bench ran on it as partial runs, on the layout of ``release10``:

.. list-table::
   :header-rows: 1

   * - run
     - command
     - result
   * - ``bcf_merged``
     - ``signoff run -j 6 signoff/txd.toml --only bench,coverage,faults``
     - bench 16 of 16, coverage 99.507% of lines and 99.115% of branches, faults 29 of 29 in 1,231 s
   * - ``gm_merged``
     - ``signoff run -j 8 signoff/txd.toml --only gatesim,mutants``
     - gatesim 24 of 24, mutants 30 of 30 and 20 of 20
   * - clean-clone test command
     - ``.ci/run`` with an empty ``HOME``
     - ``ci: 10 passed, 0 failed`` in 14 minutes, its mutant check passing

The three new faults failed their runs in ``bcf_merged`` with these first errors::

    line_valid_follows_fill           invalidate  group 0800e3629a fetched with a header line kept through an
                                                  invalidate or reset
    base_high_written_while_waiting   registers   L1 request at 0b8034cd1c, neither a header line nor a group of
                                                  any surface
    size_written_while_waiting        registers   register 24 read 00a80023, expected 00ff01ff

The bench check gave ``rtl_simulation_s`` as 26.8 s in ``bcf_merged``, beside the clean-clone run on 8 cores. The
binaries of that run, run one after another with nothing else on the machine (load average 0.2), took 26.0 and
29.1 s for the twelve runs, and every run ended ``BENCH PASS``.
