.. ============================================================================
.. release_02.rst : release 1.1, make signoff at the release bars
.. ============================================================================

============================================================
Release 1.1: the Top Signed Off on Corrected Partition Views
============================================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit
``0ace1d0`` with an empty build folder, at the pinned thread counts
(synthesis 8, partition 8, top 6; partition sign-off ``-j 8`` beside the
top's layout, top sign-off ``-j 12``), with ``signoff/pending`` empty. It
built both levels from their RTL, wrote and corrected the partition's views,
ran ``signoff run --release`` on each level, then ``make own-checks`` and
``make check-partition-views``. It started at 18:42:37 and ended at
20:31:07 UTC (6,511 s; the largest process peaked at 13.2 GB) and exited 0.
The partition's sign-off took about 1,440 s and the top's 3,430 s, most of
it in the DRC deck.

Then, in the same clone and build folder: ``make handoff``, ``make
check-handoff``, ``make check-partition-views``, ``make
check-boundary-paths``, ``make equiv LEVEL=beam_pair`` and ``make equiv
LEVEL=downlink_synth``, ending at 20:49:13 UTC. ``make check-handoff``
failed there (section 6); after the fix of ``de89007`` the clone was brought
to that commit and ``make handoff`` and ``make check-handoff`` ran again.

Layouts:

- The partition's final DEF is equal, byte for byte, to that of
  ``release_01`` (sha256 ``5f068b64...``), and so are the three views that
  the timing-model writer wrote (``views/raw``). The corrected views are
  equal to those of the main build folder that ``views_02`` checked.
- The top's final DEF (sha256 ``2174c1b2...``) is new: the top was
  synthesized and laid out again on the corrected views, with the view
  cells at derate 1. It is equal, byte for byte, to the top that the main
  build folder laid out at ``b4a25e1`` and signed off whole before this run
  (the ``levels`` and ``record`` checks failed there only because that
  folder's partition run was a partial one and the wire length had moved;
  ``2ba3d62`` renews the wire length with ``--only routing --record``).

The verdicts, both with the release flag set in ``report.json``, were::

  SIGNOFF PASS beam_pair: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS downlink_synth: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Excerpt of the top's run::

  PASS  electrical   13 of 13 items passed, 789 s
  PASS  slack        45 of 45 items passed, 804 s
  PASS  sdc          21 of 21 items passed, 1328 s
  PASS  lvs          7 of 7 items passed, 1344 s
  PASS  mutants      2 of 2 items passed, 1413 s
  PASS  ir           2 of 2 items passed, 1538 s
  PASS  drc          3 of 3 items passed, 3430 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s

The ``sdc`` check noted the instance derates of the view cells with the
reason given under ``[timing] depth_derates``.

2 Own checks and the partition views
====================================

Every own check passed::

  PASS scan_shift beam_pair flops on chains: 12601 of 12601
  PASS scan_shift downlink_synth flops on chains: 86217 of 86217
  PASS  flat_timing_func_SS            1.6          0.0      20.8          0.0         1.6      27.4
  PASS  flat_timing_func_FF          141.4          0.0       7.8          0.0       153.8      10.0
  PASS  flat_timing_shift_SS         122.8          0.0      20.8          0.0       122.8      27.4
  PASS  flat_timing_shift_FF         423.0          0.0       7.8          0.0       423.0      10.0
  PASS  clock_insertion_SS           420.5 ps against 650 ps
  PASS  partition_insertion_SS       194.7 ps against 350 ps
  PASS  top_insertion_SS             224.0 ps against 250 ps, clk to u_part0/clk (worst of 6 partition pins)
  PASS  slvt_share                   12.6 % of 411,262 cells against 28 %
  PASS  partition_utilization        61.4 % of 23,064 um2 against 63 %
  PASS  clock_layers_partition       0 trunk shapes off M5,M6; 30 trunk nets, 276 leaf nets
  PASS  clock_layers_top             0 trunk shapes off M6,M7; 167 trunk nets, 363 leaf nets
  PASS  reserved_tracks              0 M7 shapes on reserved tracks; 2326 reserved M7 tracks
  cell padding: PASS

``make check-partition-views``, inside ``make signoff`` and again after it,
ended ``VIEWS PASS`` both times, with 0 of 596 ports beyond 5 ps at SS, TT
and FF (release 1.0: 178 of 596 at SS and FF, TT not compared)::

  SS      output arrival (hold)     scan_out[0]        296.26   300.93   +4.67   pass
  SS      output arrival (setup)    evt_underrun[2]    334.10   337.48   +3.38   pass
  SS      input required (setup)    scan_in[0]         747.29   751.29   +4.00   pass
  TT      output arrival (hold)     scan_out[0]        209.95   213.13   +3.18   pass
  FF      output arrival (hold)     scan_out[0]        161.16   163.30   +2.14   pass
  VIEWS PASS

3 The top before and after
==========================

The top's figures against ``release_01`` (release 1.0), from the sign-off
runs' ``report.json`` and the own checks:

==================================  ================  ================
Figure                              release_01        release_02
==================================  ================  ================
Verdict                             SIGNOFF PASS, 30  SIGNOFF PASS, 30
Setup slack, func SS                +3.2 ps           +8.5 ps
Setup slack, shift SS               +99.2 ps          +133.2 ps
Hold slack (func and shift FF)      +9.0 ps           +9.5 ps
Flat setup, func SS (own check)     +1.8 ps           +1.6 ps
Flat hold, func FF (own check)      +7.8 ps           +7.8 ps
Flat setup, shift SS                +90.1 ps          +122.8 ps
Clock pin to any flop, SS           423.1 ps          420.5 ps
Clock pin to partition pins, SS     228.8 ps          224.0 ps (250)
Clock skew (sign-off)               32.8 ps           27.7 ps
Clock-pin slew, TT                  41.9 ps           45.8 ps (60)
Cell area                           7,598.7 um2       7,620.5 um2
Placed cells                        48,277            49,366
Wire length                         467,521 um        446,657 um
Vias                                437,773           424,576
Power (typical, workload)           1,004.1 mW        1,004.0 mW
Static IR drop, VDD / VSS           1.14 % / 1.15 %   1.14 % / 1.15 %
DRC violations (360 windows)        0                 0
Mutants caught                      29/30, 18/20      29/30, 18/20
Partition views check               FAIL, 178 of 596  PASS, 0 of 596
==================================  ================  ================

The partition's own figures are those of ``release_01``, since its layout
is the same: setup +21.5 ps, hold +7.8 ps, IR drop 0.51 % / 0.55 %, 163.3
mW, coverage 98.8 % / 96.7 %, mutants 29 of 30 and 19 of 20.

4 The top's slack beside flat timing's
======================================

``make check-boundary-paths`` ended ``BOUNDARY PATHS PASS``. Its whole
table is ``runs/release_02_boundary.txt``. The view column is the top timed
through the corrected partition views in the project's own session on the
sign-off's netlist, parasitics and constraints of this run, as the top's
sign-off times it; the sign-off's own reports list only its worst paths, of
which those of func SS lie in the top's own logic. The flat column times the same path
through the partition's netlist and sign-off parasitics. Its summary::

  func_SS_max    out  func setup at SS, from partition outputs: view pessimistic by up to 4.22 ps
  func_SS_max    in   func setup at SS, to partition inputs: view optimistic by up to 0.44 ps, pessimistic by up to 1.74 ps
  func_FF_min    out  func hold at FF, from partition outputs: view optimistic by up to 0.83 ps, pessimistic by up to 0.53 ps
  func_FF_min    in   func hold at FF, to partition inputs: view optimistic by up to 1.03 ps, pessimistic by up to 0.37 ps
  shift_SS_max   out  shift setup at SS, from partition outputs: view optimistic by up to 3.31 ps, pessimistic by up to 2.36 ps
  shift_SS_max   in   shift setup at SS, to partition inputs: view optimistic by up to 3.31 ps
  shift_FF_min   out  shift hold at FF, from partition outputs: view optimistic by up to 1.91 ps, pessimistic by up to 0.46 ps
  shift_FF_min   in   shift hold at FF, to partition inputs: view optimistic by up to 1.67 ps, pessimistic by up to 1.35 ps
  BOUNDARY PATHS PASS

Every one of the 176 paths agrees within 5 ps; none needs an explanation
beyond the tolerance. The worst of each kind, in ps::

  run          kind  partition pin            other end                                 view     flat    diff
  func_SS_max  out   u_part2/evt_late[0]      u_apb.late_stage[0][6]$_SDFF_PP0_/D      75.25    78.22   -2.97
  func_SS_max  in    u_part2/ing_data[55]     u_router.column_beat[331]$_DFF_P_/CLK    92.60    92.87   -0.27
  func_FF_min  out   u_part4/beam1_i[8]       u_collector.beam_stage[0][332]$_DFF_P_/D 31.21    31.00   +0.21

The view side is slightly pessimistic on the outputs at SS (up to 4.2 ps),
which matches the 3 to 5 ps by which the corrected views' output arrival
lies above the partition's own timing (section 2).

5 Figures near their limits
===========================

- The top clock reaches the partition pins in 224.0 ps at SS, against its
  250 ps budget (228.8 ps at release 1.0). That is 26 ps from the limit.
- Flat setup at SS, the project's own check, is +1.6 ps (+1.8 ps at
  release 1.0), within 2 ps of its limit. The path is the top's own IFFT
  logic, from ``u_ifft.column_q[2][5]`` to
  ``u_ifft.u_second_stage.even_diff_q[19]``: a launch on the branch of the
  clock gate ``u_ifft.u_column_gate`` (408 ps at the flop), an adder of
  full-adder cells, and two hold buffers (``hold7532``, ``hold15116``, 61 ps)
  at the end. The check times it on the layout tool's extraction of the
  final layouts. Tried: the same flat timing on the sign-off parasitics of
  both levels (by hand, ``scripts/flat_timing.tcl`` with the sign-off
  netlists and SPEF, on the same layouts in the main build folder) gives
  +8.5 ps at func SS, worst path ``u_filter.tap1_q[0]`` to
  ``u_filter.tap1_q_low[18]``, equal to the top's sign-off slack. No repair
  of the IFFT path was tried in this release.

6 The top's hand-off views
==========================

``make handoff`` (92 s, 31 files) and ``make check-handoff`` at ``0ace1d0``
ended ``VIEWS FAIL``, exit 2 from make::

  SS      output arrival (hold)      scan_out[7]      600.77   553.22   -47.55   FAIL
  SS      output arrival (setup)     scan_out[7]      690.73   737.33   +46.60   FAIL
  SS      ports beyond tolerance     16 of 670 compared, 6 unconstrained         FAIL
  FF      output arrival (hold)      scan_out[7]      379.45   354.30   -25.15   FAIL
  FF      output arrival (setup)     scan_out[5]      418.37   442.98   +24.61   FAIL
  FF      ports beyond tolerance     16 of 670 compared, 6 unconstrained         FAIL
  VIEWS FAIL

The 16 entries are the setup and hold arrivals of the top's eight scan
outputs, whose chains end in the partitions ``u_part0`` and ``u_part3``. The top views' correction added, on a path from
a partition output, the spread of the partition view's late and early arcs
(taken to be swapped by the writer). That term had stood in for the second
5 % derate on the view cells: with the cells at derate 1 and the corrected
views (whose spread grew from 20.1 to 48.5 ps on ``scan_out[2]``) it put
those ports out by about that spread. ``de89007`` drops the term and keeps
the launching clock pin's half spread. The partition's views do not use the
term and are unchanged, byte for byte.

With the clone at ``de89007``, ``make handoff`` and ``make check-handoff``
ran again on the same layouts and parasitics (32 s and 276 s) and ended
``VIEWS PASS``, exit 0::

  SS      output arrival (hold)      s_axis_tready    584.02   587.15   +3.13    pass
  SS      output arrival (setup)     s_axis_tready    679.92   675.46   -4.46    pass
  SS      ports beyond tolerance     0 of 670 compared, 6 unconstrained          pass
  FF      output arrival (setup)     s_axis_tready    401.20   399.62   -1.58    pass
  FF      ports beyond tolerance     0 of 670 compared, 6 unconstrained          pass
  VIEWS PASS

The resets are not compared, the APB ports are held to 25 ps, and neither
the TT views nor the ``shift`` mode of the top's views were compared. The
hand-off folder of this run is the one that ``de89007`` builds.

7 After the run
===============

- ``make equiv LEVEL=beam_pair`` and ``make equiv LEVEL=downlink_synth``::

    equiv beam_pair: PASS, exit 0, 29 s, build/beam_pair/final.v
    equiv downlink_synth: PASS, exit 0, 23 s, build/downlink_synth/final.v

- ``make check-boundary-paths``: section 4.

8 Not applicable, sampled or estimated
======================================

As in ``release_01``:

- Not applicable: ``frozen``, ``antenna``, ``rebuilt``, ``faults``, and at
  the partition ``levels``.
- DRC ran on 360 of the top's 1,800 windows and 50 of the partition's 247.
  The SRAM macros are black boxes in DRC and LVS.
- LVS traces metal and vias to the cells' pins and extracts no device; the
  top traces to the partitions' pins and does not look inside them.
- Paths that touch the SRAM macros are estimates (typical-only views).
- The top is timed by the partition's views, now corrected; the boundary
  check of section 4 compares that timing with flat timing across the
  partition pins, at func and shift, setup at SS and hold at FF only.
- The equivalence checks compare with ``scan_en`` and ``test_mode`` at 0.
  The sign-off's RTL check rests on 20,000 random cycles for 368 of 33,509
  compare points at the top; the project's own proofs ended in exit 0.
- Five mutants survive (top 15, 106, 108; partition 6, 103).

No check was skipped or waived, and ``signoff/pending`` was empty.
