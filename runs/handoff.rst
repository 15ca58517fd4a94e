Hand-off package
================

``make handoff`` wrote the views of ``route-7``, the layout of the passing whole sign-off ``full5``
(``runs/signoff_2.rst``), into ``build/handoff/``. The timing models were written in one session for each corner,
from ``txd_views.sdc``, the functional constraints without ``set_driving_cell``. The list below is the package's
``manifest.txt``, which the target writes with ``sha256sum``:

::

    95e702ad6ba53371559cba8a46e90ece0be2bd252dc9ff1085e138c6b18abb5d  txd.def
    5044b4e08456dcbac862960df968d5ed29f046d9f07d2fddfb64b3c848594453  txd.gds
    529dee428d21586d67012c4121316ea7048e26b8b29c2d689b9ab5d594068d3c  txd.lef
    6057f1ddeafd14571acc10feb6061406726dfb2a15e8b4ad2ce57f3dca4cdf80  txd.spef
    6996cfebf07c4d036dceeb06882040076e405461df01612de900305b83e40842  txd.v
    8e6d3b9645543054c87ddd62f2830f03954102ad28c02399668e6c5945fb1f5d  txd_capture.sdc
    cc36856165b1e4f80eebbf953d8e6e67f6ee8d99e346a206266e789eaf96ae4d  txd_fast.lib
    22145e90b0a37f29cb43b843dfe0a98041f40d8626cb5eb9f4487e9e7e85d876  txd_func.sdc
    be17e1589d3aed165241995112c1611aa134ab04e9a22a69fde9d4187c291875  txd_pins.csv
    ce9bf3b4082a5cbe2c8d6b105b4f76fac562116c78521659bd87cca5ece9724e  txd_scan_chains.txt
    d398100ef330375821af27bd4e570eb203ab4f605a32e75615d61fed07d1d0bc  txd_shift.sdc
    23fc361a8b6729c66e741e440071e1d48c4809e6f18fbbb69643375404f62302  txd_slow.lib
    62ac4785cf565e2e7505f40b349f6f071253c21cd2f8702f82c97cb274f83e66  txd_views.sdc

The DEF and the three constraint files are the files that sign-off read (the same SHA-256 as in its report). The GDS is
streamed again from the same DEF each time the flow's GDS step runs, so it is not the byte stream that sign-off
read. Two streams of the route-7 DEF made one after the other differed in 772 bytes of their time stamps, and
KLayout's layout comparison found their 193 cells and all their shapes identical. The package's GDS was not itself
compared with the one that sign-off read, which had been replaced by then.
