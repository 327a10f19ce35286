.. ============================================================================
.. release_05.rst : release 1.2.1 run from a clean checkout
.. ============================================================================

=============================================
Release Run 5: Release 1.2.1
=============================================

1 Run
=====

In a fresh clone of commit ``2e044c8`` with an empty build folder, ``make
signoff SIGNOFF_FLAGS=--release`` built the partition from the frozen RTL
and the top from the patched sources (``eco/dac_iq`` and ``eco/out_gain``),
ran ``signoff run --release`` on each level, and then the project's checks.
It took 4,706 s (78 minutes) and exited 2. ``make handoff`` (47 s) and ``make
check-handoff`` (163 s) then ran in the same clone. CI run ``ci_16`` ran
beside it, at the lowest priority.

A first release run of ``2e2e031`` was stopped during the partition's
sign-off, when CI run ``ci_15`` found three IFFT row clock gates of that
top over the clock-pin slew limit; ``cea4b48`` mended the clock stage and
``mend_02`` recorded the top laid out with it.

The final DEFs equal those of the main build folder, byte for byte: the
partition ``5f068b64...`` (so also ``release_04``'s) and the top
``0f4195cf...`` (SHA-256). ``scripts/release_digest.py check`` found the partition's DEF, netlist,
GDS, views and abstract equal to ``release_04``'s (7 of 7 partition files).

2 Verdicts
==========

::

  SIGNOFF PASS beam_pair: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS downlink_synth: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both ran at the release bars. ``signoff/pending`` holds only the project's
own rows, which name no check of the sign-off command. The top's ``record``
check passed 21 of 21 items against the rows of ``mend_02``. The exit code
2 of ``make signoff`` comes from ``make eco-mutants`` alone (section 3).

3 Project checks
================

==========================================  =====================================================
Check                                       Result
==========================================  =====================================================
``make own-checks``                         pass: scan shift through 4 partition and 8 top chains
                                            (12,601 and 86,235 flops); flat timing func SS
                                            +17.2 ps (a partition lane path; the top alone
                                            +19.4 ps), func FF hold +7.8 ps, shift met; clock
                                            insertion 425.1 ps at SS, top clock at the partition
                                            pins 230.6 ps; SLVT 12.8 %; partition utilization
                                            62.75 % against 63 %; rule reports clean
``make check-partition-views``              VIEWS PASS, 0 of 596 at SS, TT and FF
``make check-boundary-paths``               pass, 176 paths, the view within 3.59 ps of flat
``make check-clock-levels``                 pass: clock-pin slew 43.8 ps (partition) and 54.0 ps
                                            (top) at TT against 60 ps
``make check-pins``                         pass, 344 of 344 pins equal to release 1.2's
``make eco-bench``                          13 of 13 runs pass
``make eco-bench-frozen``                   ``dac_order`` fails on the frozen RTL and
                                            ``gain_order`` on release 1.2's, as they must
``make eco-mutants``                        ``dac_iq`` 64 of 74 and 43 of 53, pass; ``out_gain``
                                            4 of 8 and 2 of 4, ECO MUTANTS FAIL (listed)
``make equiv``                              exit 0 at both levels (25 s and 18 s)
``make handoff``                            32 files in the manifest
``make check-handoff``                      VIEWS FAIL: 1 of 670 at SS, 0 at FF (listed)
==========================================  =====================================================

The hand-off's top views missed on one port::

  SS      output arrival (setup)     s_axis_tready    674.17    668.98   -5.19    FAIL
  SS      ports beyond tolerance     1 of 670 compared, 6 unconstrained        FAIL
  FF      ports beyond tolerance     0 of 670 compared, 6 unconstrained        pass

The view gives ``s_axis_tready``, launched by ``u_router.s_axis_tready``,
5.19 ps early for setup and 4.17 ps late for hold, both on the optimistic
side for a chip; no other port is more than 3.5 ps off. The cause is not
yet found. It is listed in ``signoff/pending`` (``handoff_views_top``).

4 Release 1.2.1 against release 1.2
===================================

The release 1.2 figures are those of ``release_04``.

=======================================  ===================  ===================
Figure                                   Release 1.2          Release 1.2.1
=======================================  ===================  ===================
Sign-off verdict, release bars           SIGNOFF PASS         SIGNOFF PASS
Die and core area of the top             175,356, 171,531     175,356, 171,531
                                         um2                  um2
Partition utilization (floorplan's       62.75 %              62.75 %
measure)
Setup, func SS (sign-off)                +8.3 ps              +30.5 ps
Hold, func FF (sign-off)                 +9.5 ps              +8.4 ps
Flat timing, func SS setup               +1.7 ps              +17.2 ps
Boundary paths, view against flat        176, within 4.21 ps  176, within 3.59 ps
Clock insertion at SS (own check)        422.1 ps             425.1 ps
Top clock at the partition pins, SS      224.0 ps             230.6 ps
Clock-pin slew at TT (clock check)       not run              54.0 ps
Power                                    1,004.0 mW           1,004.0 mW
Static IR drop of the top                1.15 %               1.15 %
SLVT share of the block                  12.6 %               12.8 %
Cell area of the top                     7,648.4 um2          7,635.8 um2
Wire length                              452,976 um           458,186 um
Synthesized cells of the top             33,762               33,921
Scan flops on the top's chains           86,223               86,235
Timed endpoints                          45,128               45,174
=======================================  ===================  ===================

5 Skipped or estimated
======================

- DRC is sampled, as in every run: 360 of 1,800 windows at the top and 50
  of 247 in the partition.
- The SRAM macros have typical-only views, so memory paths at SS and FF
  are estimates.
- The sign-off's ``rtl`` check is not a full proof for 1,375 of 39,513 compare points
  in the partition and 361 of 33,497 at the top, which rest on 20,000 random
  cycles; the own proofs of the final netlists end in exit 0.
- The sign-off bench holds twelve runs, without ``gain_order``, which runs
  in ``make eco-bench``.
- ``make eco-mutants`` fails on the ``out_gain`` set (4 of 8), a listed
  miss; this makes ``make signoff`` exit with an error.
