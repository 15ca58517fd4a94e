Hand-off package
================

``make handoff`` wrote the views of ``route-7`` into ``build/handoff/`` right after the whole sign-off run ``full8``
on it (``runs/signoff_3.rst``), which ended ``SIGNOFF PASS``, on the layout rebuilt from an empty build folder. The
timing models were written in one session for each corner, from ``txd_views.sdc``, the functional constraints without
``set_driving_cell``. The list below is the package's ``manifest.txt``, which the target writes with ``sha256sum``:

::

    95e702ad6ba53371559cba8a46e90ece0be2bd252dc9ff1085e138c6b18abb5d  txd.def
    11f834d604f7d7ae312ae3e1defcdbcf3927d3ecfd42273982f53cc2d7865c85  txd.gds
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

The GDS, the DEF and the three constraint files carry the SHA-256 that sign-off's report of ``full8`` gives for the
files it read, as do the reports of the release runs ``release1`` to ``release3`` (``runs/signoff_4.rst``). Every
file but the GDS equals the one of the package written after ``full6`` (``runs/signoff_2.rst``),
whose GDS had the SHA-256 ``7a5a066d...``. The flow streams the GDS again on each of its runs, with new time stamps
(772 bytes differed between two streams of this DEF, and KLayout's layout comparison found their 193 cells and all
their shapes identical), so ``make handoff`` takes the layout as it stands and runs the flow only where there is none.
An earlier package, written before that change, held a GDS streamed after sign-off had read its own.
