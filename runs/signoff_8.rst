Release run with the pairs from slot 30, on a new machine
========================================================

Commit 19d02ae added eight victim pairs from slot 30 with a check of the pointer's position after each, a third pass
of the slot-entry step of ``hits``, and two faults that the bench before it passed (``tb/README.rst``, Runs and
Faults). Neither the RTL nor the layout files changed, so the layout is still ``route-9``.

Rebuild
-------

The build folder of the earlier runs was gone with the machine that held it. ``make gds`` in the project's own
checkout, into an empty build folder at the flow's 8 threads, took 5 minutes 41 seconds and gave the synthesis
netlist and the DEF, netlist and SPEF of ``route-9`` bit for bit (SHA-256 ``94133a04...``, ``e07bcbec...``,
``1d5e896f...`` and ``9e36aaca...``). The GDS (``5782369b...``) differs from the one that ``release6`` read
(``38c99346...``), since the flow writes the time of the run into it. The earlier file was not on this machine, so
the two were not compared byte for byte. The release run's ``lvs`` and ``drc`` checks read the new one.

Release run ``release7``
------------------------

::

    signoff run -j 11 signoff/txd.toml --release --out build/signoff_runs/release7

It ended ``SIGNOFF PASS`` in 52 minutes 19 seconds, with 30 checks passed, the report marked as a release and no
check left out. Every figure equals that of ``release5`` and ``release6``, so ``runs/signoff.csv`` is unchanged.
The run shared the machine with a bench job of four threads, which explains most of the six minutes over
``release6``. Excerpt::

    PASS  bench        16 of 16 items passed, 280 s
    PASS  coverage     3 of 3 items passed, 624 s
    PASS  slack        54 of 54 items passed, 662 s
    PASS  rtl          7 of 7 items passed, 1194 s
    PASS  gatesim      24 of 24 items passed, 2181 s
    PASS  drc          3 of 3 items passed, 2234 s
            note: the deck ran on 84 of the die's 416 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 2291 s
    PASS  faults       16 of 16 items passed, 726 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS txd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

.. list-table::
   :header-rows: 1

   * - figure
     - ``release7``
   * - setup slack in ``func`` at SS / TT / FF (ns)
     - 0.022845 / 0.171816 / 0.232724
   * - hold slack at SS / TT / FF (ns)
     - 0.017830 / 0.014329 / 0.006462
   * - coverage of lines, branches
     - 99.502%, 99.118%
   * - mutants caught, all and control
     - 30 of 30, 20 of 20
   * - faults caught
     - 16 of 16

The two new faults failed ``evict`` at seed 5 at the pointer checks that were written for them, with the first
errors that run ``faults_slots`` gave::

    t_slot_compare_five_bits   groups on slots 39, 40, 34 and 35 after a miss that reads slot 46 with pixel 2 on
                               slots 34 to 37 through entries 0 to 3 behind it: 1 groups fetched, not 0
    s_slot_compare_five_bits   groups on slots 32, 33, 30 and 15 after a miss that reads slots 15, 27 and 63 with
                               pixel 1 on slot 30 behind it: 1 groups fetched, not 0

Hand-off
--------

``make handoff`` then wrote the package again from the layout that ``release7`` read, in 31 seconds. Its
``manifest.txt`` equals the one in ``runs/handoff.rst`` except for the line of ``txd.gds``, which now has the hash of
the rebuilt GDS. Every other file, both timing models included, is the same bit for bit.

Project checks
--------------

``make checks THREADS=4`` then passed all eight of the project's checks on the rebuilt layout in 2 minutes 48 seconds
(``checks: 8 passed, 0 failed``), with the figures of ``runs/signoff_5.rst``: 16 chains of 794 to 795 flip-flops,
SLVT 1,415 of 79,847 cells (1.77%), SRAM clock pins ahead of the mean register arrival by 50.3 to 70.0 ps at SS and
21.5 to 37.2 ps at FF, and the routed netlist ``EQUIVALENT`` to the RTL with the nine SRAMs compared at their pins.

Not run here
------------

No whole run without ``--release`` was made, since the release run makes every check. The DRC draws of other seeds
were not repeated, because the layout did not change since ``runs/signoff_5.rst``.
