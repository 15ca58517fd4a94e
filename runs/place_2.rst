Placement with scan
===================

This run placed the two-decoder netlist with scan in: every flip-flop swapped to its scan twin after the floorplan,
the sixteen chains stitched after global placement, and the clock gates' test enables and the ``scan_en`` tree in
place for repair and detailed placement (``make place``). The RTL files ``rtl/*.sv``, concatenated in name order,
have SHA-256 ``146284d6a513...``, and synthesis gave the same 55,449 cells as ``synth-decoders``.

Outline
-------

The outline of ``place-1`` was sized without scan. The swap makes every register 0.27 um wider, 892.5 um2 for the
12,243 registers, and the same sums as ``doc/floorplan.rst`` put the swapped netlist at 15,646.2 / 32,025.5 = 48.9%
of that core. We resized the outline for 46% with the swap counted.

.. list-table::
   :header-rows: 1

   * - item
     - ``place-1``
     - ``place-2``
   * - die (um)
     - 232 x 145 (33,640 um2)
     - 238.896 x 149.31 (35,669.6 um2), 1.600:1
   * - core (um)
     - 227.664 x 140.67
     - 234.576 x 144.99
   * - floorplan, before the swap
     - 14,754 um2, 46.1%
     - 14,754 um2, 43.4%
   * - floorplan, after the swap
     - (no scan)
     - 15,647 um2, 46.0%
   * - with taps
     - 14,871 um2, 46.4%
     - 15,767 um2, 46.4%
   * - placed, with taps
     - 15,118 um2, 47.2%
     - 16,104 um2, 47.3%

``runs.csv`` counts area with taps aside, so its row for ``place-1`` now reads 15,001 um2 (46.8%), that run's placed
area less its 117 um2 of taps. The layout check now counts scan flip-flops at their own area, as the outline does,
and reads 46.5% at the start (the placed DEF less the stitch and port cells, so with the repair's sizing in) and
47.0% placed, taps aside.

Stitch and supplies
-------------------

The first placement check after hooking the scan scripts in failed on every cell that the stitch adds::

  supply pin scan_in_buffer_0/VDD is not on a POWER net
  supply pin scan_lockup_1_0/VSS is not on a GROUND net
  CHECKS FAIL (1376)

The stitch runs after the power grid is built, so its 688 buffers and latches were never joined to the supply nets.
It now ends with ``global_connect``, and the check passed. The stitch made 16 chains of 765 and 766 flip-flops with
2 lockup latches, kept the 6 synchronizer stages in order, barred 61 registers from chain ends, and built a
``scan_en`` tree of 654 buffers in 4 levels, with at most 20 loads a net.

Timing
------

The clocks are ideal before the tree, and every path through an SRAM rests on its typical-only model with the 10%
derate, so these figures are estimates. ``func`` at both corners, from ``3_placed_setup.rpt`` and the flow's own
summary:

.. list-table::
   :header-rows: 1

   * - corner
     - check
     - ``place-1`` (no scan)
     - ``place-2``
   * - SS
     - setup WNS, TNS (ps)
     - +50.5, 0
     - +33.8, 0
   * - SS
     - hold WNS, TNS (ps)
     - +9.8, 0
     - +15.6, 0
   * - FF
     - setup WNS, TNS (ps)
     - +238.1, 0
     - +235.0, 0
   * - FF
     - hold WNS, TNS (ps)
     - -17.9, -2,453.4
     - -13.3, -1,175.8

The placed design has 59,644 standard cells, taps and fill aside, 4,001 of them SLVT (6.7%). The worst setup path
is the same kind as in ``place-1``, the filter's vertical stage, now 16.7 ps tighter, most of it the scan flop's
setup time of 29.1 ps at its D pin::

  Startpoint: u_filter.weight_v_h[10]$_DFF_P_
  Endpoint: u_filter.filtered_texel[38]$_DFF_P_
                             907.1   data arrival time
                      -29.1  940.9   library setup time
                              33.8   slack (MET)

Worst slack of the endpoints of each unit, from the ``SLACK`` lines that the detailed placement step now prints
(``report_unit_slack`` in ``flow/units.tcl``, one report of every endpoint):

.. list-table::
   :header-rows: 1

   * - unit
     - SS setup (ps)
     - endpoints under 100 ps
     - worst endpoint
   * - ``u_filter``
     - +33.8
     - 148
     - ``filtered_texel[38]`` (vertical stage), and ``step_h``, ``top_h`` from the crossbar taps at +40.3
   * - ``u_footprint``
     - +62.7
     - 4
     - ``f_one_pass``
   * - ``u_tags``
     - +84.1
     - 14
     - ``t_hit[2]``
   * - ``u_scheduler``
     - +88.2
     - 2
     - ``credit[3]``
   * - ``u_miss``
     - +89.4
     - 5
     - ``step[0]``
   * - ``g_decoder``
     - +102.9
     - 0
     - ``row_texels[79]`` of decoder 1
   * - ``u_registers``
     - +114.0
     - 0
     - ``quad_count[31]``
   * - ``u_output``
     - +142.7
     - 0
     - ``store_count[3]``
   * - output ports
     - +191.8
     - 0
     - ``scan_out[3]``
   * - ``u_ring_node``
     - +295.8
     - 0
     - ``access_data[31]`` SI pin, from ``scan_in[2]`` under the 1,000 ps crossing bound
   * - ``u_request``, ``u_crossbar``, ``u_texel_store``, ``u_through_bus``
     - +302.4 or more
     - 0
     -

At FF, 192 endpoints miss hold, all of them SRAM inputs of the texel store (down to -13.3 ps at a bank's ``ce_in``)
and of the header cache (down to -0.03 ps), which need 50 ps of hold. Every other endpoint has at least +2.1 ps, the
closest being the skid buffer's registers in ``u_request`` and the ring node's frame registers. The chains' SI pins
have at least +14.6 ps.

Checks
------

- The placement checks (``make ci-flow``) passed: every constraint matched, no endpoint was unconstrained with the
  scan ports timed in ``func``, the macros were legal and every supply pin was connected.
- The layout check on the placed DEF passed all eight checks: outline 1.60:1, utilization, keep-outs, pin sides and
  through-bus heights, macro facing, chains, ``scan_en`` tree and layers. Its self-test passed 17 of 17 cases.
- The equivalence check proved the placed netlist, with its chains, equal to the RTL with ``scan_en`` held at 0, and
  found a copy with one gate of the filter changed unequal (``tools/README.rst``).
- Sign-off's early checks on ``3_place.def`` first failed ``sdc`` on the new scan port delays in ``func``, since no
  limit gave them a budget there::

    fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 11 more: no [[timing.port]] gives input_ns
    (the SDC has [0, 0.4] ns as written at SS)

  ``signoff/txd.toml`` now gives the scan ports 40% of the ``func`` period, the share of the scan modes, with its
  reason, and the checks passed in CI.

CI
--

``make ci`` passed all seven parts in a fresh clone of the working tree, with no ``build`` folder and an empty home,
in 846 s on 8 threads, and again in 887 s after the unit slack report was added to the placement step. The bench's
figures were 0.865 quads a cycle and a hit latency of 9 cycles. Times of the first run:

.. list-table::
   :header-rows: 1

   * - part
     - what it runs
     - time (s)
   * - ``ci-signoff``
     - sign-off's lock, design and bench checks
     - 127
   * - ``ci-flow``
     - synthesis, floorplan and global placement, then the placement checks
     - 108
   * - ``place``
     - repair and detailed placement
     - 38
   * - ``ci-equivalence``
     - placed netlist against the RTL
     - 96
   * - ``ci-early``
     - sign-off's early checks on ``3_place.def``
     - 455
   * - ``check-layout``
     - floorplan and scan targets on ``3_place.def``
     - 17
   * - ``check-layout-selftest``
     - the layout check on its good and bad cases
     - 5

Not run or open
---------------

- Clock tree, hold repair, routing and extraction were not run. The FF hold misses at the SRAM inputs stay until the
  SRAM clock advance and hold repair are built.
- The through-bus regions hold few other cells: the first stage's registers were placed at their region's east
  edge (x = 70.1 to 79.0 um) and the rest of the region stayed nearly empty.
- The equivalence check lets an x of the RTL match either value, because the output queue's store can be read past
  its last entry (``rtl/txd_output.sv``). What the netlist does on such a read is not compared. It also leaves
  glitches on clocks and resets unchecked, and does not compare shift mode.
- Under the new utilization rule the layout check's good case reads 47.2%, 0.3 points inside its margin.
