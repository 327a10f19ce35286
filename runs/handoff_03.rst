.. ============================================================================
.. handoff_03.rst : hand-off folder and view checks on the release layouts
.. ============================================================================

=================================================
Hand-off Folder and View Checks of Release 1.0
=================================================

``make handoff``, ``make check-handoff`` and ``make check-partition-views``
ran in the clone and build folder of ``release_01``, brought to commit
``0dab429`` (records and the tools' README only since ``1f36a51``), on the
release layouts and the parasitics that the release sign-off runs extracted.
Those parasitics equal the ones that ``handoff_02`` used, apart from the date
line of each file's header, and the layouts are the same, byte for byte.

Hand-off folder
===============

``make handoff`` took 86 s and wrote 31 files (1.5 GB), each with its size
and checksum in ``MANIFEST.tsv``: GDS, LEF and Liberty of both levels,
netlists with and without fill and taps, SPEF at SS, TT and FF, the SDC of
each mode with the top's boundary constraints at each corner, and the routed
databases and DEFs.

Top views
=========

``make check-handoff`` took 286 s and ended ``VIEWS PASS``, exit 0, with
the same figures as ``handoff_02``::

  SS      output arrival (hold)      scan_out[7]                         603.18         600.56   -2.62    pass
  SS      output arrival (setup)     s_axis_tready                       661.12         658.47   -2.65    pass
  SS      ports beyond tolerance     0 of 670 compared, 6 unconstrained                                   pass
  SS      clock latency clk early    mean of 10496 registers             367.71         368.46   +0.75    pass
  SS      clock latency clk late     mean of 10496 registers             425.85         425.56   -0.29    pass
  FF      output arrival (setup)     scan_out[1]                         442.31         440.64   -1.67    pass
  FF      ports beyond tolerance     0 of 670 compared, 6 unconstrained                                   pass
  FF      clock latency clk early    mean of 10496 registers             240.28         240.67   +0.39    pass
  FF      clock latency clk late     mean of 10496 registers             276.41         275.68   -0.73    pass
  VIEWS PASS

The resets are not compared, the APB ports are held to 25 ps, and neither
the TT views nor the ``shift`` mode were compared.

Partition views
===============

``make check-partition-views`` took 326 s and ended ``VIEWS FAIL``, exit 2
from make, with the same figures as ``views_01``::

  SS      output arrival (hold)     scan_out[0]      296.26   315.38   +19.12   FAIL
  SS      output arrival (setup)    scan_out[3]      355.12   339.19   -15.93   FAIL
  SS      ports beyond tolerance    178 of 596 compared, 0 unconstrained       FAIL
  FF      output arrival (hold)     evt_underrun[2]  161.73   172.15   +10.42   FAIL
  FF      output arrival (setup)    scan_out[3]      193.43   184.96   -8.47    FAIL
  FF      ports beyond tolerance    178 of 596 compared, 0 unconstrained       FAIL
  VIEWS FAIL

The miss, its cause and what stands in for it are in ``views_01``. It stays
listed in the README and the integration notes.
