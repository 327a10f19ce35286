.. ============================================================================
.. release_06.rst : release 1.2.1 run from a clean checkout
.. ============================================================================

=============================================
Release Run 6: Release 1.2.1
=============================================

1 Run
=====

In a fresh clone of commit ``6dd47b5`` with an empty build folder, ``make
signoff SIGNOFF_FLAGS=--release`` built the partition from the frozen RTL
and the top from the patched sources (``eco/dac_iq`` and ``eco/out_gain``),
ran ``signoff run --release`` on each level, and then the project's checks.
It took 5,944 s (99 minutes) beside CI run ``ci_19``, and exited 0. ``make
handoff`` and ``make check-handoff`` then ran in the same clone (4 minutes
10 seconds together).

The final DEFs equal those of the main build folder in ``mend_03``, byte for
byte: the partition ``5f068b64...`` and the top ``5cf41c47...`` (SHA-256).
``scripts/release_digest.py check`` against ``runs/release_04.digest``
found the partition's DEF, netlist, GDS and abstract equal (4 of 13 files);
the partition's three timing views differ, as the view correction of
``16d5d09`` adds the derates to their clock-to-output arcs, and the top's
files are those of the new top.

2 Verdicts
==========

::

  SIGNOFF PASS beam_pair: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS downlink_synth: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both ran at the release bars. ``signoff/pending`` held only the project's
own rows, which name no check of the sign-off command. The top's ``record``
check passed 21 of 21 items against the rows of ``mend_03``.

3 Project checks
================

==========================================  =====================================================
Check                                       Result
==========================================  =====================================================
``make own-checks``                         pass: scan shift through 4 partition and 8 top chains
                                            (12,601 and 86,235 flops); flat timing func SS +9.2 ps
                                            (``u_filter``), func FF hold +7.8 ps, shift met; clock
                                            insertion 432.1 ps at SS, top clock at the partition
                                            pins 228.1 ps; SLVT 13.1 %; partition utilization
                                            62.75 % against 63 %; rule reports clean
``make check-partition-views``              VIEWS PASS, 0 of 596 at SS, TT and FF; the nearest,
                                            ``evt_underrun[2]``'s hold arrival at SS, 4.96 ps late
                                            in the view
``make check-boundary-paths``               pass, 176 paths, the view within 4.15 ps of flat
``make check-clock-levels``                 pass: clock-pin slew 43.8 ps (partition) and 57.1 ps
                                            (top) at TT against 60 ps
``make check-pins``                         pass, 344 of 344 pins equal to release 1.2's
``make eco-bench``                          14 of 14 runs pass
``make eco-bench-frozen``                   ``dac_order`` fails on the frozen RTL, ``gain_order``
                                            and ``gain_round`` on release 1.2's, as they must
``make eco-mutants``                        ``dac_iq`` 64 of 74 and 43 of 53; ``out_gain`` 7 of 8,
                                            no control mutant (N/A); ECO MUTANTS PASS for both
``make equiv``                              exit 0 at both levels (17 s and 11 s)
``make handoff``                            31 files in the manifest
``make check-handoff``                      VIEWS PASS, 0 of 670 at SS and FF
==========================================  =====================================================

The hand-off's top views now give ``s_axis_tready`` 665.23 ps for setup and
576.03 ps for hold at SS against 665.50 ps and 575.50 ps from the layout.
The worst output is 0.69 ps off at SS (``dac_q[6]``, hold) and 0.40 ps at FF;
the worst input 0.51 ps and 0.27 ps.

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
Setup, func SS (sign-off)                +8.3 ps              +17.0 ps
Hold, func FF (sign-off)                 +9.5 ps              +9.0 ps
Flat timing, func SS setup               +1.7 ps              +9.2 ps
Boundary paths, view against flat        176, within 4.21 ps  176, within 4.15 ps
Clock insertion at SS (own check)        422.1 ps             432.1 ps
Top clock at the partition pins, SS      224.0 ps             228.1 ps
Clock-pin slew at TT (clock check)       not run              57.1 ps
Power                                    1,004.0 mW           1,003.8 mW
Static IR drop of the top                1.15 %               1.15 %
SLVT share of the block                  12.6 %               13.1 %
Cell area of the top                     7,648.4 um2          7,591.5 um2
Wire length                              452,976 um           468,654 um
Synthesized cells of the top             33,762               34,077
Scan flops on the top's chains           86,223               86,235
Timed endpoints                          45,128               45,174
Top views against the layout             0 of 670             0 of 670
=======================================  ===================  ===================

5 Skipped or estimated
======================

- DRC is sampled, as in every run: 360 of 1,800 windows at the top and 50
  of 247 in the partition.
- The SRAM macros have typical-only views, so memory paths at SS and FF
  are estimates.
- The sign-off's ``rtl`` check is not a full proof for 1,375 of 39,513
  compare points in the partition and 366 of 33,497 at the top, which rest
  on 20,000 random cycles; the own proofs of the final netlists end in
  exit 0.
- The sign-off bench holds twelve runs, without ``gain_order`` and
  ``gain_round``, which run in ``make eco-bench``.
- The top views were compared at SS and FF, not at TT or in the shift mode.
