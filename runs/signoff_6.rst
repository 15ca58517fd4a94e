Sign-off of route-9 from a clean checkout
=========================================

Commit b6874c8 added nine victim pairs and three faults to the ``evict`` run of the bench and halved the random steps
at the run's end (``tb/README.rst``). The layout files did not change, so the layout is still ``route-9``. We cloned
the commit into an empty folder and ran ``make signoff SIGNOFF="signoff run -j 12 signoff/txd.toml"`` there, which
builds from the RTL to the GDS at the flow's 8 threads, runs the whole sign-off and then the project's checks. The
release run followed in the same checkout.

Rebuild
-------

The rebuild gave the DEF, netlist and SPEF of ``route-9`` bit for bit (SHA-256 ``e07bcbec...``, ``1d5e896f...`` and
``9e36aaca...``). The GDS differs from the one that ``full10`` read only by the time stamps that the flow writes into
it, and the GDS checks below held it to the database again. An earlier ``make gds`` of commit 6588caf into an empty
build folder of the project's own checkout gave the same three files in 7 minutes 14 seconds.

Whole run ``full11``
--------------------

``make signoff`` took 49 minutes. The whole sign-off ended ``SIGNOFF FAIL``, with 29 checks passed and only
``faults`` failed. The fault check copies the project, build folder included, once for each of the ten faults.
In a clean checkout the build folder is a real folder of 5.2 GB, not a link, and the ten copies filled the disk::

    ERROR faults       0 of 10 items passed, 61 s
            error row17_invalidate_keeps_header_lines: the project could not be copied: [Errno 28] No space left on
            device: ...
    SIGNOFF FAIL txd (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels

Every other check passed with the figures of ``full10``, and ``record`` passed against ``runs/signoff.csv``. The bench
passed all twelve runs and the gate-level runs passed on both netlists. Coverage stayed at 99.5% of lines and 99.1%
of branches, and the mutant check caught 30 of 30 and 20 of 20. ``make checks`` then passed all eight of the
project's checks (``checks: 8 passed, 0 failed``). We freed space by removing old run folders and scratch builds,
and started the release run.

Release run ``release5``
------------------------

``signoff run -j 12 signoff/txd.toml --release --out build/signoff_runs/release5`` in the same checkout ended
``SIGNOFF PASS`` in 46 minutes, with 30 checks passed, the report marked as a release and no check left out. It read
the DEF and the rebuilt GDS (``f0bb8607...``), and every figure equals that of ``full10`` (``runs/signoff_5.rst``).
The fault check caught all ten faults, the three new ones in ``evict`` at the pairs that were written for them
(``tb/README.rst``, Faults). Excerpt::

    PASS  bench        16 of 16 items passed, 561 s
    PASS  slack        54 of 54 items passed, 710 s
    PASS  gatesim      24 of 24 items passed, 1632 s
    PASS  drc          3 of 3 items passed, 1880 s
            note: the deck ran on 84 of the die's 416 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1965 s
    PASS  clocks       24 of 24 items passed, 2331 s
    PASS  faults       10 of 10 items passed, 420 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... cell_area_um2=12136 wire_length_um=8.0858e+05 power_mw=89.242 period_ns=1 setup_slack_ns=0.022845
    hold_slack_ns=0.006462 ...
    SIGNOFF PASS txd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

.. list-table::
   :header-rows: 1

   * - figure (``func``; ``shift`` and ``capture`` alike for hold)
     - ``release5``
   * - setup slack at SS / TT / FF (ns)
     - 0.022845 / 0.171816 / 0.232724
   * - hold slack at SS / TT / FF (ns)
     - 0.017830 / 0.014329 / 0.006462
   * - ``clk`` skew, port register skew (ns)
     - 0.032657, 0.011488
   * - power on the workload at TT (mW)
     - 89.24
   * - coverage of lines, branches
     - 99.5%, 99.1%
   * - mutants caught, all and control
     - 30 of 30, 20 of 20

Not run here
------------

The DRC draws of other seeds were not repeated, since the layout is that of ``runs/signoff_5.rst``. The hand-off
package in ``runs/handoff.rst`` was written from the GDS that ``full10`` and ``release4`` read, and was not written
again from the rebuilt one.
