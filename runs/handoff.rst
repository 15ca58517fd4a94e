Hand-off package
================

``make handoff THREADS=4`` wrote the views of ``route-10`` into ``build/handoff/`` in 22 seconds, after the release
run ``release11`` on it (``runs/signoff_12.rst``), which ended ``SIGNOFF PASS``. The timing models were written in
one session for each corner, from ``txd_views.sdc``, the functional constraints without ``set_driving_cell``. The list
below is the package's ``manifest.txt``, which the target writes with ``sha256sum``:

::

    e2a48e10aa4f0bc4c86f63339ead82b6670925d4b75d25244af0aa0f6b0875b6  txd.def
    9daa8213a8d257d2b11a890deaa033ef7c2a80c19948d365b7c6ca4011bbf6d6  txd.gds
    6e71be40c014369dc4e5cf6cf5605d4b65d50ac2222d543a03428cf8b1d3084b  txd.lef
    9096caf87b2656979867efc7c8f5dd413f06192d951f88002c596fb9f371ed27  txd.spef
    74aae1973ae2987634bf796313bb9a1e136f41dcf501385c994cd24854beb452  txd.v
    8e6d3b9645543054c87ddd62f2830f03954102ad28c02399668e6c5945fb1f5d  txd_capture.sdc
    a7b64b34a8f3b4a587efa23bf5d4a7cce7dad5f310bf57fdd8c1189df5ef44c6  txd_fast.lib
    1e6fd98aaa46b116349ca721d966ed5d08a2e1e7a19f36693a7b181b38c2857f  txd_func.sdc
    be17e1589d3aed165241995112c1611aa134ab04e9a22a69fde9d4187c291875  txd_pins.csv
    e74464b79570c780283a1e35141a8c2c12696a480ba0e0cf2f4c67b0fcc4fa7f  txd_scan_chains.txt
    d398100ef330375821af27bd4e570eb203ab4f605a32e75615d61fed07d1d0bc  txd_shift.sdc
    1618da4960b8fae67058af8b8917b921b456c25ab3e1c642ceebafd1f569795e  txd_slow.lib
    7828a0f6accc98709feac05cc865774b710b34ab2110b69d3f90f8fa1f9395c1  txd_views.sdc

The GDS, the DEF and the three constraint files carry the SHA-256 that the report of
``release11`` gives for the files it read. Against the package of ``route-9``, the capture and shift constraints and
the pin list are unchanged. ``txd_func.sdc`` lost the bound from ``ring_rst_n`` to ``clk``, and the scan chain report
changed with the netlist. The flow streams the GDS again on each of its runs, with new time
stamps (772 bytes differed between two streams of one DEF of ``route-7``, and KLayout's layout comparison found their
193 cells and all their shapes identical), so ``make handoff`` takes the layout as it stands and runs the flow only
where there is none.
