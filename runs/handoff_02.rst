.. ============================================================================
.. handoff_02.rst : hand-off folder on the final layouts
.. ============================================================================

======================================
Hand-off Folder on the Final Layouts
======================================

``make handoff`` and ``make check-handoff`` were run again on the layouts of
``own_checks_05`` (partition of ``closing_01``, top of ``00f63fa``). The
parasitics that the hand-off copies and times with were extracted on these
layouts by ``signoff run NAME.toml --only parasitics`` at each level, since
no whole run of the top exists on them yet. The folder holds 31 files
(1.5 GB), each with its size and checksum in ``MANIFEST.tsv``.

The released top views were timed in the one-instance wrapper against the
top's final layout at SS and FF. The check ended ``VIEWS PASS``. Its
summary lines were::

  SS      ports beyond tolerance     0 of 670 compared, 6 unconstrained                                   pass
  SS      clock latency clk early    mean of 10496 registers             367.71         368.46   +0.75    pass
  SS      clock latency clk late     mean of 10496 registers             425.85         425.56   -0.29    pass
  SS      clock latency pclk early   mean of 123 registers               72.48          73.44    +0.96    pass
  SS      clock latency pclk late    mean of 123 registers               85.76          85.45    -0.31    pass
  FF      ports beyond tolerance     0 of 670 compared, 6 unconstrained                                   pass
  FF      clock latency clk early    mean of 10496 registers             240.28         240.67   +0.39    pass
  FF      clock latency clk late     mean of 10496 registers             276.41         275.68   -0.73    pass
  FF      clock latency pclk early   mean of 123 registers               44.03          44.56    +0.53    pass
  FF      clock latency pclk late    mean of 123 registers               51.44          51.41    -0.03    pass
  VIEWS PASS

As in ``handoff_01``, the resets are not compared, the APB ports are held
to 25 ps, and neither the TT views nor the ``shift`` mode were compared.
