.. ============================================================================
.. closing_02.rst : make signoff from a clean checkout, second attempt
.. ============================================================================

=====================================
Closing Run 2: make signoff
=====================================

1 Run
=====

``make signoff`` ran in a fresh clone of commit ``d0b92ea`` with an empty
build folder, at the pinned thread counts (synthesis 8, partition 8, top 6;
partition sign-off ``-j 8`` beside the top's layout, top sign-off ``-j 12``),
with ``signoff/pending`` empty. It started at 10:43:21 and ended at
12:22:25 UTC (5,944 s; the largest process peaked at 12.3 GB) and exited 2,
because the top's sign-off failed.

Both final DEFs were equal, byte for byte, to those in the main build
folder: the partition's to that of ``closing_01``, the top's to that of
``00f63fa`` (``elec_01``, ``own_checks_05``). Commit ``1d3351c`` before it
had moved the clearing of the tree's routing rule into one procedure and
changed no layout.

The verdicts were::

  SIGNOFF PASS beam_pair: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF FAIL downlink_synth (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

Every own check that followed passed: scan shift through all 12 chains
(12,601 and 86,217 flops), flat timing in both modes at SS and FF with
every net annotated, the targets, the clock-tree layer report and the
reserved-track report, and cell padding::

  PASS  flat_timing_func_SS            1.8          0.0      20.8          0.0         1.8      23.0
  PASS  flat_timing_func_FF          139.6          0.0       7.8          0.0       159.6       9.2
  PASS  flat_timing_shift_SS          90.1          0.0      20.8          0.0        90.1      23.0
  PASS  flat_timing_shift_FF         409.6          0.0       7.8          0.0       409.6       9.2
  PASS  clock_insertion_SS           423.1 ps against 650 ps
  PASS  top_insertion_SS             228.8 ps against 250 ps, clk to u_part4/clk (worst of 6 partition pins)
  PASS  partition_insertion_SS       194.7 ps against 350 ps
  PASS  slvt_share                   12.7 % of 410,173 cells against 28 %
  PASS  partition_utilization        61.4 % of 23,064 um2 against 63 %
  PASS  clock_layers_partition       0 trunk shapes off M5,M6
  PASS  clock_layers_top             0 trunk shapes off M6,M7
  PASS  reserved_tracks              0 M7 shapes on reserved tracks; 2326 reserved M7 tracks

2 Failure
=========

The top's ``electrical`` check, which failed in ``closing_01``, passed: the
worst scan-enable pin had 253.6 ps of slew at SS against 320 ps. The only
failed check was ``record``::

  FAIL  record       20 of 21 items passed, 0 s
          fail cell_area_um2: 7598.7, recorded as 7380.1 (within 148)

The top's cell area had grown by 218.6 um2 (3.0 %) since the figure was
recorded on the layout of ``18192e3`` (``rec_dls_02``, the layout of
``closing_01``), through the scan enable's
repair on the global routes that ``00f63fa`` added and the hold buffers
that the repair after it placed. The partial runs on that layout
(``elec_01``) ran no record check. The figure was renewed with
``signoff run signoff/downlink_synth.toml --only placement --record`` on the
same layout, and committed in ``1f36a51``. The other recorded figures of the
top lay within their tolerance and were left as they were; the setup slack
of 3.2 ps is recorded as 5.0 ps, within 2 % of the period.

3 Figures
=========

==========================  ===================  ===================
Figure                      beam_pair            downlink_synth
==========================  ===================  ===================
Verdict                     SIGNOFF PASS, 29     SIGNOFF FAIL, 29
                            checks passed        passed, record
                                                 failed
Setup slack                 +21.5 ps             +3.2 ps
Hold slack                  +7.8 ps              +9.0 ps
Worst slew at SS            192.2 ps             253.6 ps (320 ps)
Static IR drop              0.55 % (3.85 mV)     1.15 % (8.04 mV)
Power                       163.3 mW             1,004.1 mW
Lines, branches covered     98.8 %, 96.7 %       99.3 %, 97.7 %
Mutants caught              29 of 30, 19 of 20   29 of 30, 18 of 20
DRC violations              0                    0 (360 of 1,800
                                                 windows)
Cell area                   9,330.7 um2          7,598.7 um2
Record (within 2 %)         20 of 20             20 of 21
==========================  ===================  ===================

This was the second of the closing attempts. The next, ``closing_03``, is
the same target with ``SIGNOFF_FLAGS=--release`` on the commit with the
renewed figure.
