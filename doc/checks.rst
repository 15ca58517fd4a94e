Project checks
==============

The sign-off command judges timing, the layout, equivalence and the testbench. A few targets of the specification lie
outside it, and the scripts in ``scripts/`` check those on the netlists and layouts that the flow writes. Each check
is a make target in ``tools/checks.mk``. It prints a ``PASS`` or ``FAIL`` line for each item and a closing count, and
it fails on any ``FAIL``, on a missing or unreadable input and on a run that ends without its closing count.

.. list-table::
   :header-rows: 1

   * - target
     - what is checked
     - limit
     - inputs
   * - ``check-scan-shift``
     - every chain flushed in shift mode, then one capture and an unload
     - length and inversion as the stitch report gives them, capture as the netlist's own D pins say
     - ``3_place.v``, ``scan_chains.txt``
   * - ``check-reset-known``
     - ``quad_in_ready``, ``quad_out_valid``, ``l1_req_valid``, ``l1_ret_credit`` and ``ring_out_valid`` after reset,
       in four states from an unknown start
     - 0 or 1 in every cycle
     - ``build/synth/txd.v``, ``3_place.v``
   * - ``check-through-bus``
     - each ``lsu_in`` bit to the ``lsu_out`` bit of the same index, and the pins of a layout
     - two flip-flops on ``clk``, buffers and inverters alone between them, the value upright; west and east edges at
       one height for each bit
     - ``build/synth/txd.v``, ``3_place.v``, ``3_place.def``, ``6_final.def``
   * - ``check-vt-share``
     - SLVT cells among the standard cells, taps, fill and decap aside
     - at most 28%
     - ``3_place.def``, ``6_final.def``
   * - ``check-scan-chains``
     - chains traced from ``scan_in`` to ``scan_out`` through SI and QN pins
     - 16 chains, every scan flip-flop on one, lengths within 10% of the shortest, as the stitch report gives them
     - ``3_place.v``, ``scan_chains.txt``
   * - ``check-clock-tree``
     - latency of every register and SRAM clock pin at SS and FF, and the SRAMs' lead on the mean register arrival
     - a tree on both clocks; SRAM lead of 40 to 80 ps at SS and above 0 at FF
     - ``4_cts.odb``, ``constraints/txd_func.sdc``
   * - ``check-outline``
     - die and signal layers
     - 1.4:1 to 1.8:1, long side west to east; signal wires, vias and pins on M2 to M7
     - ``6_final.def``, else ``3_place.def``, and the flow's settings
   * - ``check-equivalence-routed``
     - the routed netlist against the RTL, with ``scan_en`` at 0
     - a complete proof of equivalence
     - ``6_final.v``, ``rtl/``

``make checks`` runs them all, each even after another has failed. An input can be given on the command line, for
example ``make check-vt-share VT_DESIGNS=build/flow/results/asap7/txd/base/6_final.def``. The files named in the
table lie in ``build/flow/results/asap7/txd/base/`` and ``build/flow/reports/asap7/txd/base/``. Logs and
simulation models go to ``build/checks/``, and the equivalence proof to
``build/equivalence_routed/``. A check uses at most three threads, except the proof, which takes ``THREADS``.

Scan shift and capture
----------------------

The stitched netlist is simulated in four states with the kit's cell models, from an unknown start. The kit models RVT
cells only, so ``scripts/cell_models.tcl`` writes a renamed copy of them into the build folder with a wrapper for each
threshold voltage. Flip-flop and latch outputs follow their clock by 10 ps in the wrappers, because a register behind
a clock gate would otherwise see its neighbour's new value in the same time step.

Both clocks run from one 100 MHz source with ``test_mode`` and ``scan_en`` at 1, as on the tester. Each chain gets
2 L + 16 random bits of its own, where L is the longest chain, so that crossed chains show. After L shift edges every
output must repeat its input L - 1 edges later, inverted where the chain has an odd count of flip-flops, and the
delay and inversion found are compared with ``scan_chains.txt``.

The capture follows the flush with one edge at ``scan_en`` = 0. A flip-flop whose clock pin rose must then hold the
value that its D pin had before the edge, and one behind a closed clock gate keeps its own. The chains are unloaded
and every bit must match the captured state in the order that ``check_scan_chains.tcl`` traced.

Control outputs after reset
---------------------------

Both resets are held low for ten ring cycles with both clocks running (``clk`` at 1 ns, ``ring_clk`` at 4 ns and
off its edges) and every input known, then released. The four core outputs are sampled in the 200 ``clk`` cycles
from the release of ``rst_n``, and ``ring_out_valid`` in the 50 ``ring_clk`` cycles from the release of
``ring_rst_n``, with ``ring_in_valid`` known from the start. Every sample must be 0 or 1. The check also prints when
``quad_in_ready`` first rose and how many ``l1_ret_credit`` pulses came, which the outputs do not judge.

Through bus
-----------

Each bit is followed from its input port through buffers and inverters to the D pin of a flip-flop, on to a second
one and to the output port. A bit fails if it reaches any other cell or port, passes more or fewer than two
flip-flops, arrives inverted (each QN output counts as one inversion), or if a flip-flop's clock comes from a clock
gate, from ``ring_clk`` or through an odd count of inverters. Since the path may hold nothing but buffers and
inverters, a reset cannot reach it. Scan loads of the stage outputs (an SI pin, or ``scan_out`` at a chain's end) are
left aside. On a DEF the ``lsu_in`` pins must touch the west edge, the ``lsu_out`` pins the east edge, and each
output bit must leave at the height where its input bit enters, which also keeps the bit order.

Vt share
--------

Every cell whose master ends in ``_SL`` counts as SLVT. Taps, fill, decap and the SRAMs are left out of both counts.

Chain balance
-------------

The chains are traced in the stitched netlist from each ``scan_in`` port, through buffers, inverters and lockup
latches, to the SI pin of the next scan flip-flop, which must be the only scan load of its net, and on to the
``scan_out`` port of the same index. The trace, not the stitch report, gives the lengths: the longest may be at most
10% longer than the shortest. The report is then held to the trace for length, inversion and lockup latches.

Clock tree
----------

The check reads the database after clock tree synthesis with both corners' libraries, estimates parasitics from
placement, sources ``constraints/txd_func.sdc`` with ``::clock_tree_built`` set to 1 and propagates both clocks. A
clock port that still drives a register or an SRAM has no tree, which fails. For every rising-edge register and SRAM
clock pin the latency is the midpoint of its early and late arrival, as for the mean arrival that the port budgets
count from. The check prints count, least, largest and mean latency and their spread (the skew) for the registers and
the SRAMs of each clock at each corner.

The SRAM clock pins are clocked ahead of the register tree, which gives the SRAMs their hold margin. The floorplan
document plans a lead of about 60 ps at SS (Clock tree), and the design review (finding 12) asks for it at both
corners. The check holds every SRAM to 40 to 80 ps ahead of the mean register arrival at SS, and to some lead above 0
at FF.

Equivalence of the routed netlist
---------------------------------

The sign-off command proves the routed layout equal to the synthesized netlist in full. Its comparison of the
synthesized netlist with the RTL leaves 723 of 39,286 compare points to 20,000 random cycles: registers of the filter
(528), the decoders (178) and the miss unit (17), whose next states hold products. The project's own equivalence job,
which CI runs on the placed netlist (``ci-equivalence``), is therefore also run on the routed netlist. It proves
every output and register of that netlist equal to the RTL, so together with the sign-off command's proof the
synthesized netlist is proved equal to the RTL at those points too. Its verdict is the only output, so this check has
no closing count. It passes only on the equivalence job's zero exit. Its settings and the tool's own lines are in
``tools/README.rst`` (Equivalence).

Outline and layers
------------------

The die must be 1.4 to 1.8 times as wide as it is high. Before routing, the flow's ``MIN_ROUTING_LAYER`` and
``MAX_ROUTING_LAYER`` must be M2 and M7, and the ports must lie on those layers. On a routed DEF every wire and patch of
a signal net must also lie on M2 to M7 and no via may reach above M7. Vias from M1 reach the cells' own pins and are
allowed. The top layer is also judged by the sign-off command's routing check.

Results
-------

``make checks THREADS=3`` at commit 7b7075b, on the synthesized netlist and on run ``route-9``
(``runs/route_9.rst``): its placed netlist, DEF and stitch report, its database after the tree, and its final DEF and
netlist. All eight checks passed in 3 minutes 19 seconds, beside a sign-off run at 12 cores. ``route-9`` shares its
placement and tree with ``route-7``, on which the same checks had passed at commit 51ffb33 with the same results but
for the counts of the final DEF (1,415 SLVT of 82,619 standard cells, 87,533 signal nets in 1,018,881 pieces).

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``check-scan-shift``
     - passed: 16 chains flushed with 1,606 random bits each, lengths 794 and 795 and inversion as reported; at the
       capture 5,666 flip-flops were clocked and 7,040 sat behind closed gates, 1,434 changed and 96 captured an
       unknown value from the SRAMs' outputs; every chain unloaded its captured state
   * - ``check-reset-known``
     - passed on both netlists: all five outputs 0 or 1 throughout; ``quad_in_ready`` first high in the first cycle
       counted after ``rst_n`` rose, and four ``l1_ret_credit`` pulses
   * - ``check-through-bus``
     - passed: 272 bits through two flip-flops in both netlists and both DEFs, and every pin pair level on the west
       and east edges of both DEFs
   * - ``check-vt-share``
     - passed: SLVT 3,631 of 75,952 standard cells (4.78%) in ``3_place.def`` and 1,415 of 79,847 (1.77%) in
       ``6_final.def``
   * - ``check-scan-chains``
     - passed: 16 chains of 794 to 795 flip-flops (0.13% apart), 12,706 scan flip-flops, as reported
   * - ``check-clock-tree``
     - passed: SRAM lead over the mean register arrival 50.3 to 70.0 ps at SS and 21.5 to 37.2 ps at FF; ``clk``
       register skew 20.4 ps at SS and 22.8 ps at FF, on placement wires
   * - ``check-outline``
     - passed: die 252.288 x 157.680 um, 1.600:1; 84,761 signal nets in 1,012,373 pieces, all on M2 to M7
   * - ``check-equivalence-routed``
     - passed: equivalent, with nine SRAMs compared at their pins

The outline check first reported 333,000 nets as routed on M1 on this DEF, where the router reports no M1 wire. Each
was a path that starts at a cell pin on M1 and leaves by a via at once. The check now counts a wire on a layer only
from a path's second point there, and the good self-test case has such a via.

Bad inputs
----------

``tests/cases/checks/make_cases.tcl`` writes small designs for every check into its own folder, and
``tests/cases/checks/cases.txt`` names the check that each goes to and the items that must fail. ``make
checks-selftest`` writes them afresh, compares them with the committed copies, and passes only if each good case
passes and each bad one fails on exactly its items:

.. list-table::
   :header-rows: 1

   * - target
     - seen to fail on
   * - ``check-scan-shift``
     - two chains crossed to each other's ``scan_out`` (``flush``, and ``unload`` since they can't be traced); a stitch
       report one flip-flop too long (``flush``); one flip-flop's SE tied high, which takes SI at the capture
       (``capture``)
   * - ``check-reset-known``
     - ``l1_req_valid`` from a flip-flop with no reset (unknown in all 200 cycles)
   * - ``check-through-bus``
     - two bits crossed, a reset gate on a bit, a clock gate and ``ring_clk`` on a stage, a third flip-flop and a bit
       that arrives inverted, each reported by bit (``stages``); two output pins swapped in height and an input on the
       north edge (``pins``)
   * - ``check-vt-share``
     - 4 SLVT cells of 12 (33%), beside 60 SLVT taps, fill and decap cells that must not count
   * - ``check-scan-chains``
     - chains of 2 and 3 flip-flops (50% apart); a stitch report that disagrees with the netlist; crossed chains
   * - ``check-clock-tree``
     - SRAMs clocked after the registers (lead of -113 ps at SS); clock ports with no tree
   * - ``check-outline``
     - a square and an upright die; a signal wire and a port on M1; a wire and a via on M8; flow settings with
       ``MAX_ROUTING_LAYER`` at M8
   * - ``check-equivalence-routed``
     - not in the self-test, since one run takes minutes. A copy of the routed netlist of ``route-7`` with one AND2
       of the first decoder changed to an OR2 was found not equivalent, with a difference at an SRAM's write data

The good clock case passes with an SRAM lead of 66 ps at SS and 40 ps at FF. Its SRAMs overlap, so that their clock
pins see one latency, and no other check reads it. On the full placed netlist, a copy with the SI pins of two
flip-flops swapped failed ``check-scan-shift`` on chains 0 and 4.
