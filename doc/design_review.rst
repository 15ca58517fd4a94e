Design review
=============

The plan was reviewed before design work by engineers who had no part in it and had only the requirements and the
plan. They worked concrete cases through it and reported faults that they could show. Each row gives the failing
case, its severity, the fix that the specification now carries, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Quads A and B both touch group G, not resident. A misses in S while B's lookup "G missing" waits in T. A's fill
       writes G into one slot, then B fills G again into another, and a later lookup hits two slots. In a second form,
       B's registered hit is evicted by A's victim choice and B reads the wrong group.
     - high
     - Every tag write makes the quad in T look up again one cycle later. Victims exclude the slots of the quads in S
       and T.
     - assertion in ``txd_tags`` that no two valid tags are equal; bench run ``test=evict`` (back-to-back quads entering
       new groups, more groups than slots, pairs in which the quad in T holds the pointer's slot, or runs of up to
       eight slots from it, through every pixel and window entry, pairs in which the quads in S and T hold
       neighbouring slots through one or different pixels and entries, quads that miss two, three and four groups,
       whose later picks pass runs of up to nine kept slots, single picks past runs of 16 slots kept by the quad in
       T, ten kept mainly by the quad in S, 31 kept by both, 15 kept by a lone quad in S and 31 kept one slot at a
       time by the two quads in turn, a second pick past 30 kept slots, and after the pairs from slots 30 and 17
       and the long runs a check of which slots were taken, with every group evicted by a miss of two, three or
       four groups read back); sign-off faults ``t_*``, ``victim_*``, ``s_t_slot_compare_shared`` and ``s_slot_compare_five_bits``
       (``tb/README.rst``, Faults)
   * - 2
     - Pixels on two surfaces, or spread beyond one window, had no lookup for pixels 1 to 3 and left at edge 12, at a
       quarter of the rate.
     - high
     - First fixed with one pass per pixel for such quads. That still missed the hit latency and the rate of a
       conflict-free hit (row 16), so every pixel's window is now looked up in the same cycle.
     - bench run ``test=edges`` (mixed-surface and wide quads, bit-exact, latency and bank cycles reported)
   * - 3
     - After an odd number of accesses ``rst_n`` cleared the core's toggle copy and the core replayed the last write.
       A ``ring_rst_n`` during an open write cleared the held data and the core wrote 0 to register 0.
     - high
     - Either reset returns both halves of the handshake to idle. The handshake is four-phase, and the core side
       takes no request until it has seen ``request`` low after a reset. The core side takes each reset from the
       node's view, so the node answers refused before the core side enters reset and until it has left it.
     - bench runs ``test=core_reset`` and ``test=ring_reset`` (each reset alone in mid-access, then an access in the
       first cycle after it ends)
   * - 4
     - A node in reset passed frames unchanged, so a write for node 5 was taken by node 6.
     - high
     - The frame path has no reset; in reset the node still decrements and answers refused to its own frames.
     - bench run ``test=ring_reset`` (a modelled node after this one checks frames addressed past this node)
   * - 5
     - Pixels at (0,0), (4,0), (0,4) and (4,4) of one group need four words from bank 0.
     - medium
     - A pass takes up to four bank cycles, and the tap registers hold earlier texels until the quad completes.
     - bench run ``test=conflicts`` (that footprint, bit-exact, four bank cycles checked)
   * - 6
     - ``rst_n`` alone in mid-traffic dropped a load on the through bus.
     - medium
     - The through bus has no reset and no clock gate.
     - the through-bus check in every bench run, including ``test=core_reset``; ``scripts/check_through_bus.tcl`` on
       the netlist
   * - 7
     - With eight output entries the credit loop had no slack, and one added stage cut the rate to 8/9.
     - medium
     - Twelve entries, derived in the specification from the credit loop and the two spare stages.
     - bench runs ``test=hits`` (one quad a cycle with ready high) and ``test=backpressure``
   * - 8
     - A conflict-free hit behind a miss or a ready gap recorded 14 cycles, and throughput counted cold fills.
     - medium
     - The figures are defined in the specification: latency of hits into an empty front end with ready high,
       throughput from full residency.
     - the bench figures ``hit_latency_cycles`` and ``quads_per_cycle``
   * - 9
     - Six decoders ask for 1.5 blocks a cycle from banks that take one.
     - medium
     - ``NUM_DECODERS`` is chosen from 2 to 4 by trial synthesis, for this reason.
     - fill time per group reported by bench run ``test=misses``
   * - 10
     - A registered ``quad_out_ready`` left the head valid one cycle after its transfer, so the shader took the quad
       twice.
     - medium
     - Ready inputs drive the pop directly, in a small cone near their pins.
     - bench protocol assertions on both valid/ready interfaces; placed timing of those paths
   * - 11
     - The throughput depended on a workload that the plan did not state.
     - medium
     - The workload is fixed, and the specification derives 0.863 quads a cycle from the bank mapping before the
       bench measures it.
     - bench run ``test=workload``
   * - 12
     - 60 ps of SRAM clock advance at SS is about 36 ps at FF, against 50 ps of SRAM hold and 8 ps of uncertainty.
     - medium
     - The advance is stated at both corners, and hold at the SRAM pins is judged at FF.
     - sign-off hold at FF
   * - 13
     - The outer bank column's wires were to cross the inner column on M5, which runs vertically.
     - low
     - They cross on M6.
     - the routed layout
   * - 14
     - The kit's model of the SRAM ORs a write into the old word, so a refill of a slot would mix two groups.
     - low
     - The project writes its own model of the macro, named as its model for simulation.
     - bench run ``test=evict`` (slots refilled with other groups)

A second reading of the plan and the requirements gave the cases below. Nothing had been run for them. Each row is
checked on the design by the test that it names.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 15
     - ``rst_n`` pulsed while the L1 holds unused credits and owes beats for an accepted read. If the L1 kept them, it
       could send more beats than the return buffer holds, and old beats would be taken as the answer to new requests.
     - high
     - The specification already made the L1 drop its requests, beats and credits with ``rst_n``, and the block sends
       four new credits after reset. The integration notes state the L1's duty.
     - bench run ``test=core_reset``, step ``core_reset_beats_owed`` (reset with credits held and beats owed, exactly
       four credits after it); sign-off fault ``row15_owed_read_kept``
   * - 16
     - Resident quads with no bank conflict but pixels in far-apart windows, or on several surfaces, took four passes,
       returned after 12 cycles and ran at a quarter of the rate, against 11 cycles and one quad a cycle.
     - high
     - Every pixel's window is looked up in the same cycle (20 comparators per tag entry), and only bank conflicts
       cost cycles. A missing group that several pixels name is fetched once.
     - bench run ``test=edges`` (the case's footprint and moved copies, two- and four-surface quads, latency of 9
       cycles and one quad a cycle); ``CONFLICT_COUNT`` checked exactly in every run
   * - 17
     - A descriptor pointed at another image left the old groups and header lines of that surface resident, so later
       quads returned the old image's texels. ``INVALIDATE`` already dropped both the group tags and the header lines.
     - high
     - A write to a surface's descriptor registers drops that surface's group tags and header lines.
     - bench run ``test=invalidate``, steps ``invalidate_rate_change`` and ``descriptor_moves``; sign-off fault
       ``row17_invalidate_keeps_header_lines``
   * - 18
     - A descriptor write could take effect while an accepted quad was still in F or T, so the quad was clamped under
       the old size and fetched under the new base.
     - medium
     - Already handled: requests are held at the request buffer's output, and a write acts only when F, T and S are
       empty and no fill is open. The interface document now states that each quad uses one state throughout.
     - bench run ``test=registers``, steps ``descriptor_write_in_flight`` (each result under the old or the new state,
       never a mix) and ``write_behind_fills`` (quads already in S and T use the old base alone)
   * - 19
     - A ``rst_n`` pulse of six core cycles cleared the core half of the ring crossing well before the ring half, so
       a held write could be taken again after reset.
     - medium
     - The handshake is four-phase and each side waits for the other's idle level after a reset (row 3). The
       specification now gives a minimum low time of four ``ring_clk`` cycles for both resets, with both clocks
       running.
     - bench run ``test=ring_reset``, step ``short_resets`` (each reset alone, low for 16 ns with a write waiting,
       after odd and even numbers of accesses). At 16 ns the core side's wait for the idle level is never needed, so
       the step passes without it (``tb/README.rst``, Faults).
