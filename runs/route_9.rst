Hold buffer trim on the routed layout
====================================

``route-7`` carried 5,927 hold buffers, 7.2% of its standard cells. The trials of ``runs/route_8_hold_cells.rst``
changed what the repairs before routing may use or aim at, and saved at most 1,141. This run leaves those repairs as
they are and takes their excess out after routing, where the wires are extracted. It restarts from ``route-7``'s
global route; placement, the clock trees and the two repairs before routing are those of ``route-7``.

Cause
-----

On the extracted layout of ``route-7``, read with the flow's final SDC and SPEF at both corners, each register input
that a hold buffer drives directly was counted by its worst hold slack (a scratch script, not in the repository):

.. list-table::
   :header-rows: 1

   * - register inputs
     - count
     - worst hold slack (ps), counts by 5 ps step from 10
   * - ``D`` behind a hold buffer
     - 1,908
     - 10: 9, 15: 29, 20: 315, 25: 607, 30: 329, 35: 283, 40: 208, 45 and over: 128
   * - ``SI`` behind a hold buffer
     - 576
     - 10: 3, 15: 80, 20: 260, 25: 127, 30: 54, 35 and over: 52

The repairs aim at 10 ps, so most of these inputs hold 10 to 35 ps more than the aim, one to three buffers' worth at
FF. Two causes show in the logs. The global-route estimate gives the ``clk`` registers 46.8 ps of skew at SS where
the extracted tree has 27.5 ps, so the repair after global routing (2,431 buffers) pads against skew that is not
there. And the layout tool's hold repair pads ends that meet its margin narrowly, as well as those that miss it
(``tools/tools.mk``).

Change
------

``flow/hold_trim.tcl``, called from ``flow/route_post.tcl`` after the first detailed route and extraction, takes a
hold buffer out when every register input and output port that it reaches keeps at least 12 ps of hold slack at both
corners (the 10 ps aim and a 2 ps guard), counting the delay that each buffer taken out ahead of it removed from
the same endpoints. A buffer is charged the whole delay from its driver's output to its latest load, both wires
included. The driving net takes over the loads and loses its wire, and the router lays the joined nets again. The
post-route hold repair then runs as before, with a 5 ps margin, but mends only ends that miss it.

Trials
------

Three runs from ``route-7``'s global route, each in a scratch build folder at 8 threads, led to the committed step:

.. list-table::
   :header-rows: 1

   * - trial
     - buffers taken out
     - worst FF hold after the trim (ps)
     - buffers the post-route repair added
     - final FF hold (ps)
   * - buffer charged with its own delay only
     - 2,522
     - +0.3
     - 1,403
     - +10.1
   * - charged from driver to latest load
     - 2,368
     - +4.3
     - 1,279, for one end under 5 ps
     - -1.1
   * - as above, repair of missing ends only (``route-9``)
     - 2,368
     - +4.3
     - 1 (and one slew buffer)
     - +5.2

In the second trial the repair padded 1,279 ends that met its margin, and their new wires, estimated and then
extracted, left one end at -1.1 ps. The option of ``tools/tools.mk`` stops that padding.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - step
     - SS setup WNS (ps)
     - FF hold WNS (ps)
     - hold buffers
   * - tree and repair
     - +22.5
     - +10.0
     - 3,091 added
   * - global route and repair
     - +11.6
     - +10.0
     - 2,431 added
   * - routed and extracted
     - +17.2
     - +2.3
     -
   * - after the trim
     - +17.2
     - +4.3
     - 2,368 taken out
   * - after the post-route hold repair
     - +17.2
     - +5.1
     - 1 added
   * - final report
     - +17.1
     - +5.2
     - 3,155 in the netlist

Detailed routing after the trim and after the repair ended with no violation. The route step took 54 s, and the
flow from the global route to the GDS 2 minutes at 8 threads. A rebuild in the project's own build folder gave the
same DEF and netlist, bit for bit.

.. list-table::
   :header-rows: 1

   * - figure
     - ``route-7``
     - ``route-9``
   * - standard cells, taps and fill aside
     - 82,619
     - 79,847
   * - hold buffers in the final netlist
     - 5,927
     - 3,155
   * - area of cells and SRAMs (um2), utilization
     - 18,813, 49.5%
     - 18,592, 48.9%
   * - SS setup / FF / SS hold WNS, final report (ps)
     - +17.1 / +10.1 / +30.2
     - +17.1 / +5.2 / +11.0
   * - SRAM inputs, FF hold slack (ps)
     - see ``doc/floorplan.rst``
     - +15.2
   * - ``clk`` skew, SS / FF (ps)
     - 27.5 / 20.7
     - 27.5 / 20.8

Hold buffers by what drives the first buffer of each string, traced back through buffers and inverters (the count of
``doc/floorplan.rst``):

.. list-table::
   :header-rows: 1

   * - source
     - ``route-7``
     - ``route-9``
   * - ``l1_ret_*``, ``l1_req_ready``
     - 1,185
     - 759
   * - ``lsu_in_*``
     - 859
     - 574
   * - ``quad_in_*``
     - 731
     - 538
   * - ``ring_in_*``, resets, ``scan_in``
     - 115
     - 104
   * - a flip-flop, through buffers only
     - 2,341
     - 1,108
   * - a logic gate
     - 696
     - 72

Sign-off timing on the trial layout
-----------------------------------

Before the change was committed, ``signoff run -j 12 signoff/txd.toml -D results=... --only
slack,electrical,clocks --out build/signoff_runs/trim1_timing`` judged the trial's final DEF (the same DEF as
``route-9``) in 24 minutes: all three checks passed. Setup at SS stayed +22.8 ps; hold was +6.5 ps at FF, +14.3 ps at
TT and +17.8 ps at SS in every mode, against +9.8, +16.5 and +30.1 ps on ``route-7``. The whole sign-off of
``route-9`` is in ``runs/signoff_5.rst``.
