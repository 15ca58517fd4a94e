SRAM clock advance and scan hold buffers
========================================

This run answers the open item of the clock tree check on ``route-3``, where the SRAM clock pins led the mean
flip-flop arrival by 17.2 to 45.2 ps at SS against the 40 to 80 ps that the check holds. It also cuts the hold
buffers that repair added on scan paths. The flow ran from the floorplan to the GDS (``make final THREADS=4``) on
the synthesis netlist of ``route-3``. An unchanged rebuild gave the figures of ``route-3`` exactly and is the
"before" column below. A first build with only the clock branch changed (``clock-1``) came between the two.

Cause
-----

The nine SRAM pins were traced back to the clock port on the layout of ``route-3`` with its extracted parasitics.
Every SRAM had taken one delay buffer, a ``BUFx2`` placed beside its branch buffer, so this weakest cell of the
branch drove the whole wire to the pin::

  SRAM              wire from the BUFx2 (um)   advance at SS (ps)
  header cache          1.9                        45.2
  banks 0 to 3         23.9 to 25.2                34.2 to 36.5
  banks 4, 6, 7        45.9 to 46.4                24.2 to 25.5
  bank 5               60.5 (46.0 between ends)    17.2

The outer banks lie 46 um from the branch buffers in the crossbar gap and the inner ones 24 um, and the router
took bank 5's wire around a detour. A single ``BUFx2`` step moved a pin by far more than the tuning's 6 ps window,
so the tree's estimate already put the pins at 20.7 to 52.5 ps.

For the hold buffers, the tree of ``route-3`` was loaded with its hold buffers taken out, and each scan step
between two flip-flops was timed at FF against the repair's 10 ps margin:

.. list-table::
   :header-rows: 1

   * - scan steps
     - under the margin
     - met it
   * - both flip-flops on one leaf
     - 0
     - 5,642
   * - other leaves, same clock gate or both ungated
     - 225
     - 1,123
   * - different clock gates
     - 3,824
     - 1,370

Of the 5,835 endpoints behind hold buffers, 4,168 were scan inputs. Between clock gates the two clock paths part
three to six levels above the leaves. The 5% early and late derates then act on the unshared part of both paths,
which the pessimism removal does not take back, and a data path of one wire from QN to SI has little delay to set
against that.

Fixes
-----

- ``flow/cts_post.tcl`` gives each SRAM pin its own ``BUFx6f`` leaf beside the branch buffer, to drive the long
  wire. Delay buffers go in front of the root buffer and then in front of single leaves, each driving only the
  short input net of the next buffer. A step that leaves a pin further from 60 ps is taken back. The register mean
  is measured again after the root's delay buffers, because the first one loads the clock port less than the root
  buffer and the register tree comes 3.1 ps earlier.
- ``flow/scan_stitch.tcl`` takes the flip-flops of each clock gate together within a chain, in serpentine order,
  with the gates ordered by the mean place of their flip-flops. Chains keep their members, so their lengths stay 765
  to 766.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``route-3``
     - ``clock-1``
     - ``route-4-clock``
   * - SRAM advance at SS, tree estimate (ps)
     - 20.7 to 52.5
     - 54.8 to 63.6
     - 56.4 to 65.3
   * - SRAM advance at SS, extracted (ps)
     - 17.2 to 45.2
     - 49.4 to 65.3
     - 58.2 to 73.9
   * - SRAM advance at FF, extracted (ps)
     - 29.8 to 43.9
     - 35.6 to 42.6
     - 36.6 to 43.3
   * - ``clk`` insertion at SS, extracted (ps)
     - 267.5 to 293.2
     - 263.0 to 288.8
     - 256.5 to 283.8
   * - ``clk`` skew at SS and FF, extracted (ps)
     - 25.7, 22.1
     - 25.8, 20.4
     - 27.3, 25.4
   * - hold endpoints found after the tree
     - 6,056
     - 6,087
     - 2,465
   * - hold buffers after the tree, at global route
     - 6,992, 2,313
     - 7,113, 2,404
     - 3,937, 1,647
   * - setup WNS at SS: tree, global route, extracted (ps)
     - +20.4, +15.9, +16.7
     - +9.4, +12.5, +12.3
     - +13.1, +9.5, +13.7
   * - hold WNS at FF: tree, global route, extracted (ps)
     - +10.0, +10.0, +2.7
     - +7.9, +10.0, +5.5
     - +10.0, +10.0, +2.6
   * - hold at the SRAM inputs, FF and SS (ps)
     - +15.4, +35.8
     - +11.3, +49.6
     - +19.0, +72.3
   * - standard cells, taps and fill aside
     - 69,414
     - 69,604
     - 65,782
   * - area with the SRAMs, taps and fill aside (um2)
     - 16,902.1 (49.7%)
     - 16,927.0 (49.8%)
     - 16,636.2 (48.9%)

TNS was 0 in every step. ``route-4-clock`` ended global routing with 33 tracks of overflow (2 on M2, 2 on M4, 29
on M6) and detailed routing with no violation. The lines of its clock report::

  CLOCK final slow clk: 12145 registers, latency 256.5 to 283.8 ps, mean 267.7, skew 27.3
  CLOCK final slow SRAM advance 58.2 to 73.9 ps over 9 clock pins
  CLOCK final fast clk: 12145 registers, latency 146.3 to 171.7 ps, mean 156.0, skew 25.4
  CLOCK final fast SRAM advance 36.6 to 43.3 ps over 9 clock pins
  SRAM inputs fast hold slack 19.0 ps

Checks on ``route-4-clock``:

- ``make check-clock-tree``: 3 passed, SRAM advance 56.4 to 65.3 ps at SS and 26.3 to 40.0 ps at FF.
- ``make check-scan-chains``: 3 passed, 16 chains of 765 to 766 flip-flops, 0.13% apart.
- ``make check-scan-shift``: 3 passed (flush, capture, unload).

Sign-off ran on this layout with ``--only slack,clocks`` (``build/so_clk1``). ``slack`` passed 54 of 54 items. The
worst setup in ``func`` at SS is +24.8 ps and the worst hold at FF +0.1 ps, on ``lsu_in_data[13]`` into the
through bus, against +22.2 ps and +0.2 ps (``lsu_in_data[72]``) in the same check on ``route-3``. The ``clocks``
check had not ended 40 minutes into the run when this record was written, so its result is not known.

Open
----

- Extracted, the four outer banks lead by 73.2 to 73.9 ps at SS, against 58.2 to 58.9 ps for the inner banks and
  62.3 ps for the header cache, so their 46 um wires are about 15 ps faster against the inner banks than the tree's
  estimate made them. Why (the layers that the router chose, against the M5 estimate) was not traced. The check
  reads the tree's database with estimated wires and passes, but the outer banks sit 6 ps under its 80 ps bound
  once routed. Trimming the outer banks against a wire model of the routed layers was not tried.
- The register tree's skew after routing is 27.3 ps at SS and 25.4 ps at FF, over the tree builder's 25 ps bound,
  against 25.7 ps in ``route-3``.
- Setup at SS lost 3.0 ps against ``route-3`` (+13.7 against +16.7 ps). Hold at FF stays at +2.6 ps.
- The setup of paths into the SRAMs fell from +223.3 to +148.4 ps at SS, as the advance is taken from them.
- ``clock-1``'s tree step was started twice, and its log holds the lines of both, so its tree figures are less
  certain than its routed ones.
- A hold buffer count of 5,584 remains. The 225 scan steps within one clock gate that missed the margin, and the
  steps between gates that a chain still needs, were not looked at further. Neither was reordering the chains
  after the tree by leaf.
- In the tree of ``route-3``, 29 SRAM input pins (``wd_in`` and ``addr_in``) had a hold buffer in front of them,
  though the floorplan document then said that none needed one. They were not counted on ``route-4-clock``.
