.. ============================================================================
.. release_01.rst : release 1.0, make signoff at the release bars
.. ============================================================================

=====================================
Release 1.0: Sign-off at the Release Bars
=====================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit
``1f36a51`` with an empty build folder, at the pinned thread counts
(synthesis 8, partition 8, top 6; partition sign-off ``-j 8`` beside the
top's layout, top sign-off ``-j 12``), with ``signoff/pending`` empty. It
built both levels from their RTL, ran ``signoff run --release`` on each and
then ``make own-checks``. It started at 12:31:00 and ended at 14:09:54 UTC
(5,934 s; the largest process peaked at 12.5 GB) and exited 0. This is also
the third attempt of the closing run, after ``closing_01`` and
``closing_02``.

Both final DEFs were equal, byte for byte, to those of ``closing_02`` and
of the main build folder. The partition's sign-off took 2,139 s and the
top's 3,145 s, most of it in the DRC deck.

The verdicts, both with the release flag set in ``report.json``, were::

  SIGNOFF PASS beam_pair: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS downlink_synth: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Excerpt of the top's run::

  PASS  electrical   13 of 13 items passed, 427 s
  PASS  slack        45 of 45 items passed, 430 s
  PASS  mutants      2 of 2 items passed, 1209 s
  PASS  lvs          7 of 7 items passed, 1317 s
  PASS  ir           2 of 2 items passed, 1352 s
  PASS  drc          3 of 3 items passed, 3145 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s

Every own check passed, as in ``closing_02``, with the same figures::

  PASS scan_shift beam_pair flops on chains: 12601 of 12601
  PASS scan_shift downlink_synth flops on chains: 86217 of 86217
  PASS  flat_timing_func_SS            1.8          0.0      20.8          0.0         1.8      23.0
  PASS  flat_timing_func_FF          139.6          0.0       7.8          0.0       159.6       9.2
  PASS  flat_timing_shift_SS          90.1          0.0      20.8          0.0        90.1      23.0
  PASS  flat_timing_shift_FF         409.6          0.0       7.8          0.0       409.6       9.2
  PASS  clock_insertion_SS           423.1 ps against 650 ps
  PASS  top_insertion_SS             228.8 ps against 250 ps, clk to u_part4/clk (worst of 6 partition pins)
  PASS  partition_insertion_SS       194.7 ps against 350 ps
  PASS  slvt_share                   12.7 % of 410,173 cells against 28 %
  PASS  partition_utilization        61.4 % of 23,064 um2 against 63 %
  PASS  clock_layers_partition       0 trunk shapes off M5,M6; 30 trunk nets, 276 leaf nets
  PASS  clock_layers_top             0 trunk shapes off M6,M7; 155 trunk nets, 353 leaf nets
  PASS  reserved_tracks              0 M7 shapes on reserved tracks; 2326 reserved M7 tracks
  cell padding: PASS

2 Figures
=========

==========================  ===================  ===================
Figure                      beam_pair            downlink_synth
==========================  ===================  ===================
Verdict                     SIGNOFF PASS, 29     SIGNOFF PASS, 30
                            checks, release      checks, release
Setup slack                 +21.5 ps             +3.2 ps
Hold slack                  +7.8 ps              +9.0 ps
Worst slew at SS            192.2 ps (320 ps)    253.6 ps (320 ps)
Static IR drop, VDD / VSS   0.51 % / 0.55 %      1.14 % / 1.15 %
Power (typical, workload)   163.3 mW             1,004.1 mW
Lines, branches covered     98.8 %, 96.7 %       99.3 %, 97.7 %
Mutants caught              29 of 30, 19 of 20   29 of 30, 18 of 20
DRC violations              0 (50 of 247         0 (360 of 1,800
                            windows)             windows)
Cell area                   9,330.7 um2          7,598.7 um2
Die area                    24,420 um2           175,356 um2
Record (within 2 %)         20 of 20             21 of 21
==========================  ===================  ===================

3 Not applicable, sampled or estimated
======================================

The sign-off command printed these in both runs:

- Not applicable: ``frozen`` (the configuration freezes nothing),
  ``antenna`` (the kit has no antenna rules), ``rebuilt`` (no committed view
  is listed), ``faults`` (no project fault is listed), and at the partition
  ``levels`` (it holds no hardened block).
- DRC ran on 360 of the top's 1,800 windows and 50 of the partition's 247.
  31,103 markers in the partition and 655,583 at the top lie in rules that
  stock blocks break too, and are not judged. The SRAM macros are black
  boxes in DRC and LVS.
- LVS traces metal and vias to the cells' pins and extracts no device; the
  top traces to the partitions' pins and does not look inside them.
- Paths that touch the SRAM macros are estimates, because their timing
  views are typical only; their power is what their Liberty views state.
- The top is timed by the partition's Liberty views as given, not flat.
  Those views fail the project's own view check (``views_01``,
  ``handoff_03``); the project's flat timing above times those paths
  through the partition's cells.
- The equivalence checks compare with ``scan_en`` and ``test_mode`` at 0 and
  leave the scan outputs out. The RTL check is not a full proof for 1,375
  of 39,513 compare points in the partition and 367 of 33,509 at the top,
  which rest on 20,000 random cycles; the project's own proofs of the final
  netlists (``make equiv``, section 4) ended in exit 0 at both levels.
- Five mutants survive (top 15, 106, 108; partition 6, 103), as listed in
  the verification plan, section 3.2.
- Power is from activity without cell delays, so glitch power is left out.

No check was skipped or waived, and ``signoff/pending`` was empty.

4 After the run
===============

In the same clone and build folder, brought to commit ``0dab429`` (records
and the tools' README only since ``1f36a51``), these ran on the release
layouts:

- ``make equiv LEVEL=beam_pair`` and ``make equiv LEVEL=downlink_synth``::

    equiv beam_pair: PASS, exit 0, 30 s, build/beam_pair/final.v
    equiv downlink_synth: PASS, exit 0, 22 s, build/downlink_synth/final.v

- ``make handoff``, ``make check-handoff`` and ``make
  check-partition-views`` on the parasitics of this run, recorded in
  ``handoff_03``.
