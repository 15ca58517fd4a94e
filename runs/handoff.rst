Hand-off package
================

``make handoff`` wrote the views of ``route-9`` into ``build/handoff/`` right after the release run ``release4`` on it
(``runs/signoff_5.rst``), which ended ``SIGNOFF PASS``. The timing models were written in one session for each corner,
from ``txd_views.sdc``, the functional constraints without ``set_driving_cell``. The list below is the package's
``manifest.txt``, which the target writes with ``sha256sum``:

::

    e07bcbecb8271651c10ce84ed59f9e493a226f067075edec455d9a76504a2cd8  txd.def
    38c993466fab00f11635285789f8d0211065a41ae8d470cdef9766cf1aa55f55  txd.gds
    de65fa9d35839db809105ca7922e49c6b59300f4b23aa86cee60e76322255a0a  txd.lef
    9e36aaca93a20b1a388d933b063d0679e1df7df3433ead3580d00eaae0f5bf77  txd.spef
    1d5e896f8d607be4c151858dfa0843a16c8162087b9a02515c6fb6eda638e43f  txd.v
    8e6d3b9645543054c87ddd62f2830f03954102ad28c02399668e6c5945fb1f5d  txd_capture.sdc
    c4117d029f77d9bead332418e41026994a47cfb87e7d531fafa7e6aa17f1396f  txd_fast.lib
    22145e90b0a37f29cb43b843dfe0a98041f40d8626cb5eb9f4487e9e7e85d876  txd_func.sdc
    be17e1589d3aed165241995112c1611aa134ab04e9a22a69fde9d4187c291875  txd_pins.csv
    ce9bf3b4082a5cbe2c8d6b105b4f76fac562116c78521659bd87cca5ece9724e  txd_scan_chains.txt
    d398100ef330375821af27bd4e570eb203ab4f605a32e75615d61fed07d1d0bc  txd_shift.sdc
    5f873898b27702f5c4e640e1555abfb27e02b09b350dcfdb3ae74fbc445d83cc  txd_slow.lib
    62ac4785cf565e2e7505f40b349f6f071253c21cd2f8702f82c97cb274f83e66  txd_views.sdc

The GDS, the DEF and the three constraint files carry the SHA-256 that the reports of ``full10`` and ``release4`` give
for the files they read. The constraints, pin list and scan chain report equal those of the package written from
``route-7``, whose GDS and DEF had the SHA-256 ``11f834d6...`` and ``95e702ad...`` (the release runs of
``runs/signoff_4.rst``). The flow streams the GDS again on each of its runs, with new time stamps (772 bytes differed
between two streams of one DEF of ``route-7``, and KLayout's layout comparison found their 193 cells and all their
shapes identical), so ``make handoff`` takes the layout as it stands and runs the flow only where there is none.
