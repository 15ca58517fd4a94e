Release runs
============

The sign-off command's release mode, in which nothing may stand open, ran three times on ``route-7`` as it stands
in the build folder, the layout of the hand-off package (``runs/handoff.rst``). Each ended ``SIGNOFF PASS``, and each
report marks the run as a release with no check left out:

- ``release1`` (``signoff run -j 12 signoff/txd.toml --release --out build/signoff_runs/release1``, commit
  ecfdf7d) passed 30 checks in 45 minutes, with the four faults of that bench.
- ``release2``, the same command with ``--out build/signoff_runs/release2`` on commit 023cc36, passed 30 checks in
  41 minutes. Its bench has the ``evict`` run's four pairs with several pixels on the victim pointer's slot, and its
  fault check ran the six faults of ``signoff/txd.toml`` (``tb/README.rst``, Faults).
- ``release3``, with ``-j 14 --out build/signoff_runs/release3`` on commit 30e8161, passed 30 checks in 40 minutes.
  Its bench has the steps that mutant draws 4 and 5 called for (below), and its fault check ran seven faults.

The excerpt is from ``release3``::

    PASS  bench        16 of 16 items passed, 204 s
    PASS  coverage     3 of 3 items passed, 264 s
    PASS  equiv        6 of 6 items passed, 407 s
    PASS  lvs          7 of 7 items passed, 611 s
    PASS  gatesim      24 of 24 items passed, 1526 s
    PASS  drc          3 of 3 items passed, 1611 s
            note: the deck ran on 84 of the die's 416 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1632 s
    PASS  faults       7 of 7 items passed, 294 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS txd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The three runs read the hand-off's GDS and DEF (SHA-256 ``11f834d6...`` and ``95e702ad...`` in their reports), and
every figure equals that of ``full5`` (``runs/signoff_2.rst``): setup +22.8 ps at SS and hold +9.8 ps at FF in ``func``,
89.8 mW, 0.865 quads a cycle and 9 cycles of hit latency. The mutant check caught 30 of 30 and 20 of 20 of the
default draw, and coverage stayed at 99.5% of lines and 99.1% of branches.

While ``release1`` ran, ``make final`` from an earlier form of the routed equivalence target below streamed the GDS
again, with new time stamps. We put the hand-off's GDS back before the DRC and LVS checks cut their windows, and the
report names that file. The target now takes the layout as it stands.

Mutant draws 4 and 5
--------------------

Beside the default draw, which the whole runs make, we ran the mutant check with ``--seed 4`` and ``--seed 5``
(``signoff run -j 14 signoff/txd.toml --only mutants --seed N``). Both passed their bars on the bench of commit
8069912, but left survivors that showed gaps in the bench:

- In draw 4, a fill of header line 31 also marked line 15 valid, which the ``invalidate`` run missed because it
  refetched the lines in ascending order only. It now refetches them in descending order too, and the same change
  stands as a fault.
- In draw 5, an inverted tag bit of header line 8, a lost match of one pixel for one slot through one window entry,
  and requests let out in the cycle of a register write. The ``misses``, ``hits`` and ``registers`` runs have new
  steps for them (``tb/README.rst``, Surviving mutants).

While checking the new steps, the ``invalidate`` run failed on the RTL at seed 2. Its step that writes
``INVALIDATE`` with bit 0 clear had not made its region resident first, and the step now does. On commit 30e8161
the reruns ``mutants_seed4c`` and ``mutants_seed5c`` caught 29 of 30 mutants each. Their survivors are the reset
bypass of ``test_mode`` (in both draws) and the held command of the register ring loading in every cycle (draw 4),
and neither can be seen at the ports (``tb/README.rst``).

Equivalence of the routed netlist
---------------------------------

The sign-off's ``rtl`` check still leaves 723 of 39,286 compare points of the synthesized netlist against the RTL to
20,000 random cycles: registers of the filter (528), the decoders (178) and the miss unit (17), whose next states hold
products. Its ``equiv`` check proves the routed layout equal to the synthesized netlist in full. The project's own
equivalence job, which CI runs on the placed netlist, now also proves the routed netlist of ``route-7`` equal to the
RTL (``make check-equivalence-routed``, 83 s at three threads), which covers those points. A copy of that netlist with
one AND2 of the first decoder changed to an OR2 was found not equivalent (``doc/checks.rst``).

DRC windows
-----------

The DRC check runs the deck on 84 of the die's 416 windows of 10 um, and ``--seed`` draws others. Besides the
default draw and seeds 1 to 9 (``runs/signoff_3.rst``), we ran it alone for seeds 10 to 15 on the same layout, each
as ``signoff run -j 14 signoff/txd.toml --only drc --seed N --out build/signoff_runs/drc_seedN``, in 8 to 10 minutes
a seed. Every draw passed its 3 items, with 39,220 to 42,599 markers in the 12 or 13 rules that stock blocks break
too.

We placed each window of ``release1`` and of ``drc_seed1`` to ``drc_seed15`` on the 26 x 16 grid by the centre of
its V1 shapes, with a scratch script in KLayout's Python. The sixteen draws cover 275 distinct windows, which replaces
the estimate of about 271 for ten draws in ``runs/signoff_3.rst`` (the same count gives 256 for those ten). The
last six draws added 19 windows between them, so further seeds add little. The map has north at the top and west on
the left (``#`` drawn, ``.`` never drawn)::

    #.###############.######..
    ..######################..
    ..######################..
    #########################.
    .#####.#..#####....#.###..
    .#####....#####..#.#####..
    .#####.#..#####....######.
    ######.#.####.#..#.######.
    ######....#####..#.#####..
    #####....######.##.#####..
    .#####....#####....####...
    .#####..#######.#..####...
    #########.##.####.####.#..
    #..#....####.###..........
    .#...#..####.####.........
    ...###.##.##.#####........

The windows never drawn are not spread evenly. Of the 141, 13 lie wholly over an SRAM and 44 partly. The other 84 lie mostly in the south strip west and east of the header cache, and along the east edge, where
the last column is 2.3 um wide. Those parts of the layout have not been through the deck.
