.. ============================================================================
.. release_04.rst : release 1.2 run from a clean checkout
.. ============================================================================

=============================================
Release Run 4: Release 1.2, Signed Off
=============================================

1 Run
=====

In a fresh clone of commit ``4cb18c3`` with an empty build folder, ``make
signoff SIGNOFF_FLAGS=--release`` built both levels of release 1.1 from
their RTL and ran ``signoff run --release`` on each. It then laid the
release 1.2 top out as an ECO of the release 1.1 top, ran ``signoff run
--release`` on it, and ran the project's checks on both tops, those of
release 1.1 beside the ECO and its sign-off. It took 9,710 s (162 minutes;
the first 35 minutes beside CI run ``ci_08``) and exited 0. ``make
handoff-eco`` and ``make check-handoff-eco`` then ran in the same clone.

Since ``release_03`` the commit adds the committed record of the release 1.2
top (run ``eco_02``), the own equivalence proof of each level among the
checks of ``make signoff`` and ``make eco-checks``, and two wording mends
of the Makefile; the flow and the sources are unchanged.

The final DEFs equal those of ``release_03`` and of the main build folder,
byte for byte: the partition ``5f068b64...``, the release 1.1 top
``2174c1b2...`` (so also ``release_02``'s) and the release 1.2 top
``edba37cd...`` (SHA-256).

2 Verdicts
==========

::

  SIGNOFF PASS beam_pair: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS downlink_synth: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS downlink_synth_eco: 31 passed; not applicable: antenna, rebuilt, faults

All three ran at the release bars with nothing open in ``signoff/pending``.
The release 1.2 top's ``record`` check passed 21 of 21 items against the
rows of ``eco_02``, and its ``frozen`` check 11 of 11 items::

  PASS  frozen       11 of 11 items passed, 444 s
        note: placement: frozen.except allows 65 changes
        note: clock_tree: frozen.except allows 6 changes

The ``[frozen]`` figures: 312 cells added, 65 removed, 0 resized, 0 moved,
581 nets rerouted, against the goals of at most 400 added, none moved and
at most 650 rerouted (``goals`` 9 of 9 passed).

3 Project checks
================

Release 1.1, in ``build/``: ``make own-checks`` passed (scan shift through
the 4 partition and 8 top chains, 12,601 flops on the partition's and
86,217 on the top's, which run through the partitions; flat timing at func SS +1.6 ps; clock insertion
420.5 ps at SS; top clock at the partition pins 224.0 ps; clock trunk
layers, reserved tracks and cell padding clean), ``make
check-partition-views`` passed with 0 of 596 ports beyond tolerance at SS,
TT and FF, ``make check-boundary-paths`` passed on 176 paths, the view
within 4.22 ps of flat timing, and ``make equiv`` passed at both levels
(``beam_pair`` 32 s, ``downlink_synth`` 19 s of search, exit 0).

Release 1.2, in ``build/eco/`` (``make eco-checks``): ``make own-checks``
passed (scan shift through the 4 partition and 8 top chains, 86,223 flops,
chains 6 and 7 with 10,781 and 10,779; flat timing func SS +1.7 ps, on the
same IFFT path as release 1.1, func FF hold +7.8 ps, shift SS and FF
clean; clock insertion 422.1 ps at SS; top clock at the partition pins
224.0 ps; clock trunk layers, reserved tracks and cell padding clean),
``make check-boundary-paths`` passed on 176 paths, the view within 4.21 ps
of flat timing, ``make eco-bench-frozen`` saw ``dac_order`` fail on the
frozen RTL (19 errors), as it must, ``make eco-mutants`` caught 64 of 74
(86.5 %, bar 85 %) and 43 of 53 in control logic (81.1 %, bar 70 %), and
``make equiv LEVEL=downlink_synth_eco`` proved the ECO's final netlist
against the patched RTL (24 s of search, exit 0).

Then ``make handoff-eco`` (81 s) built the release 1.2 hand-off in
``build/eco/handoff`` (31 files in its manifest), and ``make
check-handoff-eco`` (261 s) timed its top views against the layout::

  SS      ports beyond tolerance     0 of 670 compared, 6 unconstrained    pass
  FF      ports beyond tolerance     0 of 670 compared, 6 unconstrained    pass
  VIEWS PASS

Its abstract ``lef/downlink_synth.lef`` is equal, byte for byte, to the
release 1.1 hand-off's abstract in the main build folder, whose top
layout is the same.

4 Release 1.2 against release 1.1
=================================

The release 1.1 figures are this run's, which repeat ``release_02``'s on
equal layouts; both columns come from this run.

=======================================  ===================  ===================
Figure                                   Release 1.1          Release 1.2
=======================================  ===================  ===================
Sign-off verdict, release bars           SIGNOFF PASS         SIGNOFF PASS
Cells added, removed, resized, moved                          312, 65, 0, 0
Nets rerouted                                                 581
Setup, func SS (sign-off)                +8.5 ps              +8.3 ps
Hold, func FF (sign-off)                 +9.5 ps              +9.5 ps
Flat timing, func SS setup               +1.6 ps              +1.7 ps
Boundary paths, view against flat        176, within 4.22 ps  176, within 4.21 ps
Clock insertion at SS (own check)        420.5 ps             422.1 ps
Top clock at the partition pins, SS      224.0 ps             224.0 ps
Power                                    1,004.0 mW           1,004.0 mW
Static IR drop                           1.15 %               1.15 %
Cell area of the top                     7,620.5 um2          7,648.4 um2
Wire length                              446,657 um           452,976 um
Clock latency at SS (sign-off)           390.2 ps             391.3 ps
Synthesized cells, registers             33,845, 10,619       33,762, 10,625
Scan flops on the top's chains           86,217               86,223
Timed endpoints                          45,102               45,128
=======================================  ===================  ===================

5 Skipped or estimated
======================

- DRC is sampled, as in every run: 360 of 1,800 windows at each top and 50
  of 247 in the partition.
- The SRAM macros have typical-only views, so memory paths at SS and FF
  are estimates.
- The sign-off's ``rtl`` check is not a full proof for 1,375 of 39,513
  compare points in the partition, 368 of 33,509 at the release 1.1 top
  and 366 of 33,527 at the release 1.2 top, which rest on 20,000 random
  cycles; the own proofs of the final netlists above end in exit 0.
- The release 1.1 hand-off (``make handoff``, ``make check-handoff``) was
  not built in this clone; release 1.1's stands as released at
  ``de89007``.
