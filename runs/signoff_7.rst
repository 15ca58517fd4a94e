Release run with the pairs from slot 8
======================================

Commit 4cabad5 added eight victim pairs to the ``evict`` run, a second pass of the slot-entry step of ``hits`` with
each pixel on its own groups, and four faults that the bench before it passed (``tb/README.rst``, Runs and Faults).
Neither the RTL nor the layout files changed, so the layout is still ``route-9``. We ran the release run on it in
the project's own checkout, with ``build/flow`` holding the files that ``release5`` read:

::

    signoff run -j 12 signoff/txd.toml --release --out build/signoff_runs/release6

It ended ``SIGNOFF PASS`` in 46 minutes 20 seconds, with 30 checks passed, the report marked as a release and no
check left out. It read the DEF and GDS with the SHA-256 ``e07bcbec...`` and ``38c99346...``, the files of ``full10``
and ``release4``, and every figure equals that of ``release5``, so ``runs/signoff.csv`` is unchanged. Excerpt::

    PASS  coverage     3 of 3 items passed, 380 s
    PASS  slack        54 of 54 items passed, 741 s
    PASS  bench        16 of 16 items passed, 896 s
    PASS  gatesim      24 of 24 items passed, 1687 s
    PASS  drc          3 of 3 items passed, 1865 s
            note: the deck ran on 84 of the die's 416 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1890 s
    PASS  faults       14 of 14 items passed, 713 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS txd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

.. list-table::
   :header-rows: 1

   * - figure
     - ``release6``
   * - setup slack in ``func`` at SS / TT / FF (ns)
     - 0.022845 / 0.171816 / 0.232724
   * - hold slack at SS / TT / FF (ns)
     - 0.017830 / 0.014329 / 0.006462
   * - coverage of lines, branches
     - 99.502%, 99.118%
   * - mutants caught, all and control
     - 30 of 30, 20 of 20
   * - faults caught
     - 14 of 14

The four new faults failed ``evict`` at seed 5 at the pairs that were written for them::

    t_entries_lowest_pixel_only    2 groups fetched for a miss with pixels 1, 2 and 3 on slot 8 and pixel 0 on slot 31
                                   through entry 1 behind it, not 1
    t_entries_highest_pixel_only   2 groups fetched for a miss with pixel 0 on slots 14 and 15 through entries 2 and 3
                                   and pixel 3 on slot 14 through entry 3 behind it, not 1
    t_excluded_only_while_valid    3 groups fetched for a miss of two groups with pixel 1 on slot 28 behind it, not 2
    s_t_slot_compare_shared        2 groups fetched for a miss that keeps slot 21 through pixel 3 and entry 1 with the
                                   same on slot 22 behind it, not 1

The fault check copied the checkout with the build folder as a link, 13 GB behind it, and noted that the copies lack
112 built files of over 1 MB. The disk had 88 GB free when the run started, and the check did not run out of it.

Hand-off
--------

``make handoff`` then wrote the package again from the layout that ``release6`` read, in 29 seconds. Its
``manifest.txt`` equals the one in ``runs/handoff.rst`` line for line, the two timing models included, so the package
given there now comes from this passing release run as well.

Not run here
------------

No whole run without ``--release`` was made, since the release run makes every check. The DRC draws of other seeds
and ``make checks`` were not repeated, because the layout and the project's checks did not change since
``runs/signoff_5.rst``.
