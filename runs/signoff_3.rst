Third whole sign-off, on a rebuilt layout
=========================================

We rebuilt the layout from an empty build folder on another machine, with the same tool versions
(``tools/README.rst``), and ran the whole sign-off on it three times. ``make gds`` took 5 minutes 29 seconds at 8
threads, synthesis included. Its ``6_final.def`` and ``6_final.v`` have the SHA-256 that the hand-off manifest of
``route-7`` gives (``95e702ad...`` and ``6996cfeb...``, ``runs/handoff.rst``), so the layout is ``route-7`` bit for
bit.

- ``full7`` (``signoff run signoff/txd.toml --out build/signoff_runs/full7 -j 8``, commit e4fe4e9) ended
  ``SIGNOFF PASS`` with 29 checks passed in 46 minutes. ``make checks`` then passed 7 of 7 on the same layout.
- ``full8``, the same command with ``--out build/signoff_runs/full8`` on commit 048b0a5, ended ``SIGNOFF PASS``
  with 30 checks passed in 48 minutes. This commit has the bench with the column pairs of the ``evict`` run and the
  four faults of ``signoff/txd.toml`` (``tb/README.rst``, Faults), which the fault check ran for the first time in a
  whole run.
- ``full9``, with ``--out build/signoff_runs/full9 -j 7`` on commit 04d52a8, ended ``SIGNOFF PASS`` with 30 checks
  passed in 52 minutes, while CI ran beside it. Its bench has the last step of the ``invalidate`` run, which puts a
  tile on every header line before an ``INVALIDATE`` (``tb/README.rst``, Surviving mutants). The twelve runs took
  29.8 s together, and the default draw's mutants were 30 of 30 and 20 of 20.

::

    PASS  bench        16 of 16 items passed, 1030 s
    PASS  coverage     3 of 3 items passed, 1171 s
    PASS  slack        54 of 54 items passed, 1098 s
    PASS  ir           2 of 2 items passed, 2555 s
    PASS  drc          3 of 3 items passed, 2471 s
            note: the deck ran on 84 of the die's 416 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 2576 s
    PASS  faults       4 of 4 items passed, 274 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS txd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every figure of the three runs equals that of ``full5`` (``runs/signoff_2.rst``): setup +22.8 ps at SS and hold +9.8
ps at FF in ``func``, 89.8 mW, 1.77% static drop on VSS, 0.865 quads a cycle, 9 cycles of hit latency, 99.5% of lines
and 99.1% of branches, 30 of 30 and 20 of 20 mutants. The ``record`` check compared them with ``runs/signoff.csv``, so
the file was not written again.

DRC on further windows
----------------------

The DRC check runs the deck on a draw of 84 of the die's 416 windows, and ``--seed`` draws others. On the same
layout we ran it alone nine more times, ``signoff run signoff/txd.toml --only drc --seed N --out
build/signoff_runs/drc_seedN`` for N = 1 to 9, each with its own folder. Every run passed its 3 items with no
violation:

.. list-table::
   :header-rows: 1

   * - draw
     - verdict
     - markers in rules that stock blocks break too (not judged)
   * - default (``full8``)
     - pass
     - 41,382 in 13 rules
   * - seeds 1 to 9
     - pass in each
     - 40,613 to 42,737 a draw, in 12 or 13 rules

A scratch count of the ten draws' window files, placing each window on the 26 x 16 grid by its via shapes, gives
about 271 distinct windows of the 416, so about a third of the die was still not run through the deck.

What was not checked
--------------------

The notes of ``runs/signoff_2.rst`` stand otherwise unchanged: paths and power of the SRAMs rest on their
typical-only model, and 723 of 39,286 compare points of the RTL against the netlist rest on random cycles.
