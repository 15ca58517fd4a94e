Clock tree, first build
=======================

This run built the clock trees on the placed design of ``place-2`` (``make cts``), with the SRAM clock pins taken
off ``clk`` before the tree and hung on a branch of their own after it (``flow/cts_pre.tcl``,
``flow/cts_post.tcl``). Timing repair then ran with the constraints read again, so the port budgets follow the tree.

Tree
----

The tree builder made 655 buffers for the 12,145 flip-flops of ``clk`` in 6 to 9 levels, and 7 for the 98 of
``ring_clk``. With estimated wires, the flip-flops of ``clk`` saw 276.3 to 309.6 ps of insertion delay at SS (33.3 ps
of skew) and ``ring_clk`` 63.4 to 64.5 ps (``make check-clock-tree`` on the tree of ``cts-2``, which is the same).

The branch for the SRAMs starts at a root buffer under the clock port and splits into a west, an east and a header
cache buffer. Delay buffers are added after the root, and then in front of single SRAMs, until each SRAM clock pin
leads the mean register arrival by about 60 ps at SS, with estimated wires.

SRAM advance
------------

The delay buffers were chosen on the unlegalized positions of the new cells. Detailed placement after repair then
moved them, and the advance at SS grew past the 80 ps that the clock tree check allows::

  CLOCK tree slow SRAM advance 44.6 to 62.0 ps over 9 clock pins
  CLOCK repaired slow SRAM advance 63.4 to 87.9 ps over 9 clock pins
  CLOCK repaired fast SRAM advance 30.8 to 49.0 ps over 9 clock pins

The hook now legalizes the branch before it measures, and again after the delay buffers are in, so that the advance
is judged on the places that the cells keep. The next run (``route_1.rst``) built the tree again with that change.

.. list-table::
   :header-rows: 1

   * - figure
     - ``cts-1``
     - ``cts-2`` (``route-1``)
   * - delay buffers on the SRAM branch
     - 2
     - 10
   * - SRAM advance at SS after repair (ps)
     - 63.4 to 87.9
     - 41.9 to 63.5
   * - SRAM advance at FF after repair (ps)
     - 30.8 to 49.0
     - 38.2 to 49.3
   * - setup WNS at SS (ps)
     - +9.8
     - +10.1
   * - hold WNS at FF (ps)
     - +9.6
     - +10.0

Figures are from the ``CLOCK`` and ``4_cts`` lines of the step's log, with wires estimated from placement. The skew
that those lines print for ``clk`` (86 ps at SS) counted the nine SRAMs among the registers. That was wrong, and
``flow/clock_arrival.tcl`` now leaves them out. The clock tree check, which never counted them, read 33.3 ps on the
tree of ``cts-2``.
