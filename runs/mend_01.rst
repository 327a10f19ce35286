.. ============================================================================
.. mend_01.rst : first sign-off of the top laid out with the gain mend
.. ============================================================================

==============================================
Output Gain Mend, Sign-off Run 1
==============================================

1 Run
=====

In the main build folder, on an empty build cache, the partition and the
top were built from their sources with the flow of ``a219ef4``: the top from
the patched sources with ``eco/out_gain/``, its pins from the released table.
``signoff run signoff/beam_pair.toml`` (8 jobs, daily bars) and ``signoff
run signoff/downlink_synth.toml --record`` (12 jobs) ran in turn, and then
the project's checks one by one. The commits after ``a219ef4`` up to the
record change documents, the mutant target and records only.

A first top sign-off on a layout whose pins the pin placer had placed (335
of 344 away from release 1.2's) was stopped when the pin table came in, and
the partition's first sign-off was stopped because its GDS had not been
built (``make views`` builds no GDS; ``make final views`` does).

2 Verdicts
==========

::

  SIGNOFF PASS beam_pair: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS downlink_synth: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The partition's final DEF, netlist, GDS, views and abstract are equal to
those of ``release_04`` (``scripts/release_digest.py check``, 7 of 7 partition
files). The top's ``rtl`` check passed with the narrowed ``[[retimed]]``
entry (the filter's live-flag chains only): 10,375 of 10,737 registers
proved, 362 of 33,497 compare points on 20,000 random cycles, the DAC's gain
products among them.

3 Project checks
================

============================================  =====================================================
Check                                         Result
============================================  =====================================================
``make own-checks``                           pass: scan shift through 4 partition and 8 top chains
                                              (12,601 and 86,235 flops); flat timing func SS +3.5 ps,
                                              func FF hold +7.8 ps; clock insertion 434.1 ps at SS;
                                              top clock at the partition pins 228.8 ps; SLVT 12.4 %;
                                              partition utilization 62.75 %; rule reports clean
``make check-partition-views``                VIEWS PASS, 0 of 596 at SS, TT and FF
``make check-boundary-paths``                 pass, 176 paths, the view within 3.57 ps of flat timing
``make check-pins``                           pass, 344 of 344 pins equal to release 1.2's
``make check-utilization``                    pass, 62.75 % against 63 %
``make eco-bench``                            13 of 13 runs pass
``make eco-bench-frozen``                     ``dac_order`` fails before ``dac_iq`` (24 errors),
                                              ``gain_order`` before ``out_gain`` (20 errors)
``make eco-mutants``                          ``dac_iq`` 64 of 74 and 43 of 53, pass; ``out_gain``
                                              4 of 8 and 2 of 4, fail (listed)
``make equiv``                                exit 0 at both levels (top 21 s)
``make random-start``                         6 of 6 pass with the design's assertions, on the
                                              frozen and on the patched sources
============================================  =====================================================

The worst flat path at func SS is in the synthesis filter
(``u_filter.coeff0[10]`` to ``u_filter.tap0_q_high[24]``, +3.45 ps on the
layout tool's extraction); the IFFT's worst is +10.4 ps.

4 Record
========

``--record`` replaced the top's rows in ``runs/signoff.csv``: setup slack
+11.3 ps (was +5.0 ps for the release 1.1 top), hold +9.1 ps, cell area
7,688.3 um2, wire length 462,609 um, power 1,003.9 mW, 33,921 synthesized
cells, 45,174 timed endpoints.
