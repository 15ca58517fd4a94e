Trial synthesis and the outline
===============================

The first synthesis of the integrated RTL decides ``NUM_DECODERS`` and, with it, the outline. We built the RTL
three times, with two, three and four decoders, each at SS against the ``func`` constraints at 1.0 GHz
(``make synth NUM_DECODERS=N SYNTH_DIR=build/synth/decodersN``). The RTL was the integrated top of the working
tree, whose ``rtl/*.sv`` files concatenated in name order have SHA-256 ``9b9030e8c1c6...``.

.. list-table::
   :header-rows: 1

   * - decoders
     - cells
     - registers
     - area (um2, Liberty, macros included)
     - setup WNS (ps)
     - setup TNS (ps)
   * - 2
     - 55,449
     - 12,243
     - 14,625.2
     - -80.6
     - -3,519.1
   * - 3
     - 59,881
     - 12,756
     - 15,187.7
     - -128.2
     - -2,255.0
   * - 4
     - 64,107
     - 13,268
     - 15,710.8
     - -92.2
     - -5,361.8

The slacks are synthesis's own timing with ideal clocks and wires by fan-out, before any repair. By its estimate of
the layout, with repair, each build meets 1.0 GHz with 0 to 15 ps to spare. Each decoder adds 4,300 cells, so two
decoders come nearest the planned 50,000 cells, and we take ``NUM_DECODERS`` = 2. The fill rate is then half a
block a cycle.

Cells by unit
-------------

.. list-table::
   :header-rows: 1

   * - unit
     - 2 decoders
     - 3 decoders
     - 4 decoders
   * - ``u_filter``
     - 11,052
     - 11,368
     - 11,242
   * - ``u_tags``
     - 8,486
     - 8,428
     - 8,754
   * - ``g_decoder`` (all decoders)
     - 7,395
     - 11,073
     - 14,347
   * - ``u_miss``
     - 6,676
     - 6,684
     - 6,687
   * - ``u_crossbar``
     - 5,255
     - 5,254
     - 5,238
   * - ``u_scheduler``
     - 3,377
     - 3,427
     - 3,459
   * - ``u_registers``
     - 2,829
     - 2,829
     - 2,818
   * - ``u_footprint``
     - 2,656
     - 2,654
     - 2,677
   * - ``u_output``
     - 2,553
     - 2,552
     - 2,551
   * - ``u_texel_store``
     - 2,103
     - 2,545
     - 3,154
   * - ``u_request``
     - 975
     - 976
     - 976
   * - ``u_through_bus``
     - 816
     - 816
     - 816
   * - ``u_ring_node``
     - 237
     - 230
     - 251
   * - four reset synchronizers
     - 12
     - 12
     - 12
   * - top level
     - 1,027
     - 1,033
     - 1,125
   * - total
     - 55,449
     - 59,881
     - 64,107

A unit's count is that of the cells whose names begin with its instance name, from ``build/synth/units.txt``. The
units are kept as groups while synthesis optimizes across them. SLVT cells are 8.8% of the two-decoder netlist,
against the limit of 28%. The 150 clock gates of the RTL are RVT ``ICGx1`` cells, as instantiated.

Outline
-------

The starting utilization counts standard cells and macros over the core.

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - standard cells (14,625.2 less nine macros at their Liberty area of 687.971)
     - 8,433.5
   * - nine macros at their LEF size of 16.72 um by 42 um
     - 6,320.2
   * - together
     - 14,753.7
   * - core for 46%
     - 32,073

With a die of 1.6:1 and the core inset by 2.16 um on each side, that is a die of 232 um by 145 um. The core then
holds 521 rows of 4,216 sites, 227.664 um by 140.67 um or 32,025.5 um2, and the flow's floorplan reports
14,754 um2 at 46% (``place-1``). The outline is in ``flow/config.mk``.

Open
----

- ``rtl/txd.sv`` still has ``NUM_DECODERS = 4`` as its default. Until it reads 2, the flow must be run with
  ``NUM_DECODERS=2`` on make's command line, and make does not notice a change of that value by itself.
- Synthesis warned of one read that can pass the end of the twelve-entry store in ``rtl/txd_output.sv`` (line 47).
  Simulation gives x there and the netlist any value.
