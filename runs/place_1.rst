First placement
===============

This run took the two-decoder netlist of ``synth-decoders`` through floorplan, global placement, repair and
detailed placement (``make place NUM_DECODERS=2``), then ran the placement checks (``make ci-flow``) and drew
``placed.png``. The flow timed the ``func`` constraints with the slow and fast corners loaded and placed for
timing at SS.

Floorplan
---------

The die is 232 um by 145 um, with the core inset by 2.16 um. Macro origins, in um from the die's corner:

.. list-table::
   :header-rows: 1

   * - macros
     - x
     - y
     - orientation
   * - banks 4 and 6 (west, outer column)
     - 49.68
     - 34.56 and 77.76
     - mirrored (MY)
   * - banks 0 and 2 (west, inner column)
     - 71.28
     - 34.56 and 77.76
     - mirrored (MY)
   * - banks 1 and 3 (east, inner column)
     - 142.56
     - 34.56 and 77.76
     - R0
   * - banks 5 and 7 (east, outer column)
     - 164.16
     - 34.56 and 77.76
     - R0
   * - header cache
     - 108.0
     - 2.16
     - R0

Every bank faces its pins to the crossbar gap, which is 54.56 um wide. The routing channel between an outer and an
inner column is 4.88 um and has no rows. The header cache stands on the core's south edge below the gap, so the
rows beside it are 15.8 um and 18 um wide and get taps. The through bus's first stage was held to the western third
of the core and its second stage to the eastern third, both in the south band of the bus pins, and they were
placed from x = 7.1 to 77.0 um and from x = 154.0 to 199.5 um.

Results
-------

.. list-table::
   :header-rows: 1

   * - step
     - area (um2)
     - utilization
   * - floorplan
     - 14,754
     - 46.1%
   * - taps
     - 14,871
     - 46.4%
   * - global and detailed placement
     - 15,118
     - 47.2%

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - hold TNS (ps)
   * - slow (SS)
     - +50.5
     - 0.0
     - +9.8
     - 0.0
   * - fast (FF)
     - +238.1
     - 0.0
     - -17.9
     - -2,453.4

The clocks are ideal at this stage. The placed design has 58,641 standard cells (taps and fill aside), 3,857 of
them SLVT (6.6%). The worst setup paths at SS are inside the filter's vertical stage and from the crossbar's tap
registers into the filter's horizontal stage::

  Startpoint: u_filter.weight_v_h[4]$_DFF_P_
  Endpoint: u_filter.filtered_texel[22]$_DFF_P_
                               902.8   data arrival time
                                50.5   slack (MET)
  Startpoint: u_crossbar.g_tap[12].texel[16]$_DFF_P_
  Endpoint: u_filter.top_h[239]$_DFF_P_
                                61.4   slack (MET)

The first path has 24 arcs after its register, 12 of them through full adders and majority gates. The ring
clock's worst path has 1,770 ps of slack, and the crossing bounds of 1,000 ps keep at least 796 ps. The hold misses
at FF that the report lists fall into two groups. The worst ten end at SRAM inputs (``bank_enable`` into a bank's
``ce_in``, down to -17.9 ps), which need 50 ps of hold, so these figures are estimates on the macro's typical-only
model. The others run from the ring input ports into the ring node's frame registers (down to -3.0 ps). Both are
left to the clock tree, which is to clock the SRAMs ahead of the registers, and to hold repair.

Power grid via stack
--------------------

The grid has M1 and M2 rails, M5 and M6 straps at a 5.4 um pitch, and an M8 and M9 mesh of 1.6 um straps at a
21.6 um pitch whose M9 straps are the block's supply pins. The mesh meets the lower grid through via stacks. We
first stacked M6 onto M9, and VDD got far fewer stacks than VSS, since the stacks' M8 pads could not stand beside
the M8 straps. Stacking M5 onto M8, with the M8 straps placed in the gaps between the M6 pairs, gave every crossing
its stack on both nets. Counts of via arrays on this floorplan:

.. list-table::
   :header-rows: 1

   * - stack
     - net
     - V5 to V7 stacks
     - M8 to M9
   * - M6 onto M9
     - VDD
     - 132
     - 209
   * - M6 onto M9
     - VSS
     - 286
     - 363
   * - M5 onto M8
     - VDD
     - 301
     - 77
   * - M5 onto M8
     - VSS
     - 301
     - 77

301 is every crossing of the 43 M5 straps with the 7 M8 straps of a net, and 77 every crossing of 7 M8 straps with
11 M9 straps. The flow keeps the second form. 220 crossings of an M5 strap with the very end of an SRAM's M4 supply
bar are too short for a via and are skipped, and the other straps over each SRAM connect it.

Placement checks
----------------

``make ci-flow`` passed on this run: every constraint matched, no endpoint was unconstrained, every macro stood on
the row and site grid inside the core with no row under it, and every supply pin and grid shape was connected. To
see the checks fail, we ran the same script on a copy of the database with bank 0 moved by 10 nm, bank 5 moved out
of the core, bank 7 moved onto bank 3 and one cell's VDD pin cut, and with a copy of the constraints that misnames
``quad_in_ready`` and drops the output delay of ``lsu_out_ctrl``. It reported 30 faults, among them::

  constraint matches nothing: get_ports quad_in_readyy
  timing check: Warning: There are 17 unconstrained endpoints.
  macro u_texel_store.g_bank\[0\].u_bank.u_macro is off the site grid at 71290 34560
  macro u_texel_store.g_bank\[3\].u_bank.u_macro overlaps u_texel_store.g_bank\[7\].u_bank.u_macro
  macro u_texel_store.g_bank\[5\].u_bank.u_macro lies outside the core
  supply pin g_decoder\[1\].u_decoder._4417_/VDD is not on a POWER net

Sign-off's early checks, run on the DEF of global placement with the three modes' constraints, passed every item
of lock, tap placement, sdc, constrained and exceptions in about six minutes::

  PASS  exceptions   3 of 3 items passed, 367 s
  PASS  constrained  26 of 26 items passed, 368 s
  PASS  sdc          30 of 30 items passed, 371 s
  figures: timed_endpoints=40658 exceptions=11 excepted_endpoints=159 max_delays_ns=3.6

Not run or open
---------------

- Clock tree, routing, extraction and sign-off timing were not run, so overflow and router violations have no
  figures yet.
- Scan flops are not swapped in and no chain is stitched. In ``func`` the scan ports have no delay, because the
  specification's limits give them no budget in that mode, and ``scan_out`` becomes an endpoint once the chains
  drive it.
- The static IR drop of the grid was not analyzed.
- The fast-corner hold misses at the SRAM inputs and the ring inputs remain.
