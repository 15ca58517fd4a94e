Slew after the post-route hold repair
=====================================

The whole sign-off of ``route-6`` (run ``full3``, stopped once this cause was found) failed ``electrical`` on two
pins in every mode::

    FAIL  electrical   16 of 19 items passed
            fail slew/func/SS: 2 pins over; worst u_through_bus.west_data[93]$_DFF_P_/SI 0.4301 ns (at most 0.32),
            hold14158/Y 0.4284 ns (at most 0.32)

``hold14158`` was one of the 402 buffers of the post-route hold repair, an ``HB1xp67`` of RVT. It stood beside the
driver of a scan link of 103 um, from x = 145 um to the first flip-flop of chain 4 at x = 41 um, and drove the whole
wire. The route step of the flow has no dont-use list, so the repair could take a cell that the flow bars, and
nothing repaired slew after it.

The hook (``flow/route_post.tcl``) now applies the flow's dont-use list before the repair and runs ``repair_design``
on placement estimates after it. The run restarted from ``route-6``'s global route. The hold repair added 405 buffers
and the slew repair one more; detailed routing ended with no violation.

.. list-table::
   :header-rows: 1

   * - figure
     - ``route-6``
     - ``route-7``
   * - slew at ``u_through_bus.west_data[93]/SI``, SS (ps)
     - 430 (sign-off)
     - 131 (flow's extraction), driven by a ``BUFx2``
   * - RVT cells (the 150 clock gates aside)
     - 402
     - 0
   * - SS setup / FF hold WNS, final report (ps)
     - +17.1 / +10.1
     - +17.1 / +10.1
   * - standard cells, hold buffers
     - 82,615, 5,924
     - 82,619, 5,927

The whole sign-off then ran on this layout as run ``full4`` (``runs/signoff_2.rst``).
