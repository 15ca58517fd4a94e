Release run with the runs of kept slots from slot 17
====================================================

Commit af9a833 added 64 fills from slot 17 to the ``evict`` run, pairs in which the quad in T keeps runs of five,
six and eight slots, two misses of three groups whose later picks pass runs of up to nine kept slots, read-backs of
every victim of the misses of several groups, and four faults that the bench of 19d02ae passes (``tb/README.rst``,
Runs and Faults). Neither the RTL nor the layout files changed, so the layout is still ``route-9``, in the build
folder that ``release7`` read (``runs/signoff_8.rst``).

Release run ``release8``
------------------------

::

    signoff run -j 14 signoff/txd.toml --release --out build/signoff_runs/release8

It ended ``SIGNOFF PASS`` in 63 minutes 26 seconds, with 30 checks passed, the report marked as a release and no
check left out. It read the DEF and GDS with the SHA-256 ``e07bcbec...`` and ``5782369b...``, the files of
``release7``, and every figure equals that of ``release7``, so ``runs/signoff.csv`` is unchanged. Excerpt::

    PASS  bench        16 of 16 items passed, 247 s
    PASS  coverage     3 of 3 items passed, 301 s
    PASS  slack        54 of 54 items passed, 706 s
    PASS  gatesim      24 of 24 items passed, 1314 s
    PASS  rtl          7 of 7 items passed, 1611 s
    PASS  drc          3 of 3 items passed, 1792 s
            note: the deck ran on 84 of the die's 416 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1813 s
    PASS  faults       20 of 20 items passed, 1123 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS txd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

.. list-table::
   :header-rows: 1

   * - figure
     - ``release8``
   * - setup slack in ``func`` at SS / TT / FF (ns)
     - 0.022845 / 0.171816 / 0.232724
   * - hold slack at SS / TT / FF (ns)
     - 0.017830 / 0.014329 / 0.006462
   * - coverage of lines, branches
     - 99.502%, 99.118%
   * - mutants caught, all and control
     - 30 of 30, 20 of 20
   * - faults caught
     - 20 of 20

The four new faults failed ``evict`` at seed 5 with the first errors of run ``faults_runs``, and the sixteen others
with those of ``release7``::

    victim_skip_limit_four       2 groups fetched for a miss with pixels 0 and 2 on slots 17 to 21 behind it, not 1
    victim_skip_limit_eight      4 groups fetched for a miss of three groups on slots 61, 7 and 11 that keeps slot 9
                                 with the quad in T on slots 62 to 6 and 8 to 10 behind it, not 3
    victim_skip_count_per_quad   4 groups fetched for a miss of three groups on slots 45, 50 and 56 that keeps slot
                                 52 with the quad in T on slots 46 to 49 and 51 to 55 behind it, not 3
    t_first_pick_skips_ahead     groups filled on slots 27 and 29 and groups on slots 30 and 31 after a miss of two
                                 groups with pixel 1 on slot 28 behind it: 1 groups fetched, not 0

Bench time
----------

The bench check of ``release8`` added a note, which ``release7`` did not have::

    the runs took 40 s in all; over 40 s makes gatesim and mutants slow

The run shared the machine's 15 cores with the other checks at ``-j 14``. The simulator's own wall times in the run
logs add up as follows, with ``evict`` beside them:

.. list-table::
   :header-rows: 1

   * - run
     - bench
     - runs together (s)
     - ``evict`` (s)
   * - ``release7``, ``-j 11``, whole run
     - commit 19d02ae
     - 37.2
     - 6.7
   * - ``release8``, ``-j 14``, whole run
     - commit af9a833
     - 41.1
     - 7.7
   * - ``bench_idle8_1``, ``-j 6 --only bench``, idle machine
     - commit af9a833
     - 36.2
     - 7.3
   * - ``bench_idle8_2``, the same
     - commit af9a833
     - 37.9
     - 9.0

So on this machine the bench stays under 40 s when run alone, with 2 to 4 s to spare, and reaches 40 s under the
load of a whole run. The runs cover 357,020 cycles at about 10,000 cycles a second. A profile of ``evict`` at seed
5 (``perf record`` on the bench binary of ``bench_idle8_1``) puts 43% of its samples in the RTL's assertions and
Verilator's test of whether assertions are on, which it makes before each of them. The function that holds them
is made up mostly of the 2,016 pairwise compares of the ``txd_tags`` assertion that no two valid tags are equal
(design review row 1). A cheaper form of that assertion would change an RTL file after the freeze, so it was not
made.

Not run here
------------

No whole run without ``--release`` was made, since the release run makes every check. The DRC draws of other seeds,
``make checks`` and ``make handoff`` were not repeated, because the layout did not change since
``runs/signoff_8.rst``.
