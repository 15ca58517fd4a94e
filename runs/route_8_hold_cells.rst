Fewer hold buffers (not adopted)
================================

Hold buffers are 5,927 of the 82,619 standard cells of ``route-7``, all of them ``BUFx2`` or larger, because the
flow's dont-use list bars every ``*xp*`` cell and with it the kit's delay cells ``HB1xp67`` to ``HB4xp67``. We tried
whether those cells would take fewer of them. The run restarted from ``route-7``'s placement in a scratch build
folder, at 8 threads, with two changes to the hooks:

- ``flow/cts_post.tcl`` repairs setup first, then frees the four LVT delay cells for the hold repair alone and bars
  them again after it.
- ``flow/route_post.tcl`` frees them the same way around the hold repair on the routed layout.

The hold repair after global routing is the flow's own, which applies the dont-use list just before it, so that
repair still used buffers only. Figures from the flow's logs and final report:

.. list-table::
   :header-rows: 1

   * - figure
     - ``route-7``
     - ``route-8-hold-cells``
   * - hold buffers added after the tree, after global routing, after routing
     - 3,091, 2,431, 405
     - 1,861, 2,358, 404
   * - hold buffers in the final netlist (of them ``HB1xp67`` to ``HB4xp67``)
     - 5,927 (0)
     - 4,788 (2,497)
   * - standard cells
     - 82,619
     - 81,566
   * - cell area (um2)
     - 18,813
     - 18,711
   * - SS setup / FF hold WNS, final report (ps)
     - +17.1 / +10.1
     - +10.8 / +9.3

The delay cells saved 1,053 cells and 0.5% of area, and cost 6.3 ps of setup at SS. Most of them are the smallest,
``HB1xp67`` (1,702 of 2,497), so each replaced little more than one buffer. The larger share of the hold buffers is
elsewhere: after global routing, 946 endpoints that the repair after the tree had brought to the 10 ps hold margin
fell under it again on global-route parasitics, and took 2,431 buffers. That step is where a later change of the flow would save most.

A second trial, ``route-8-grt-margin``, kept the flow of ``route-7`` and only set the hold margin of the repair after
global routing to -20 ps in ``flow/grt_pre.tcl``, since the global-route estimate gave the ``clk`` registers 46.8 ps
of skew at SS where the extracted tree has 27.1 ps. That repair then added no hold buffer, but the repair on the
extracted wires met a worst hold slack of -11.7 ps and added 1,695. The final netlist had 4,786 hold buffers and
81,478 cells, setup stayed at +17.2 ps at SS, and hold at FF fell to +5.0 ps, the margin of the repair on the routed
layout. So about 740 of the 2,431 buffers of that step come from the estimate, and the rest are needed on extracted
wires too.

Neither trial saves more than 1.4% of the cells, and each gives up setup or hold margin. We kept ``route-7``, which
is signed off and handed off, and the sign-off was not run on these layouts. The scratch changes are not in the
repository.
