.. ============================================================================
.. closing_01.rst : make signoff from a clean checkout
.. ============================================================================

=====================================
Closing Run 1: make signoff
=====================================

1 Run
=====

``make signoff`` ran in a fresh clone of commit ``f5f12c6`` with an
empty build folder, at the pinned thread counts (synthesis 8, partition 8,
top 6; partition sign-off ``-j 8`` beside the top's layout, top
sign-off ``-j 12``). It started at 07:52:54 and ended at 09:35:15 UTC
(6,141 s; the largest process peaked at 13.6 GB)
and exited 2, because the top's sign-off failed. Both final DEFs were equal,
byte for byte, to those of the same commit built in the main build folder
(``own_checks_04``).

The verdicts were::

  SIGNOFF PASS beam_pair: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF FAIL downlink_synth (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults

The own checks that followed passed in full. Their judged lines were::

  PASS scan_shift beam_pair flops on chains: 12601 of 12601
  PASS scan_shift downlink_synth flops on chains: 86217 of 86217
  PASS  flat_timing_func_SS            6.4          0.0      20.8          0.0         8.5      25.1
  PASS  flat_timing_func_FF          133.3          0.0       7.8          0.0       156.4       9.3
  PASS  flat_timing_shift_SS         130.1          0.0      20.8          0.0       130.1      25.1
  PASS  flat_timing_shift_FF         417.4          0.0       7.8          0.0       417.4       9.3
  PASS  slvt_share                   12.8 % of 407,581 cells against 28 % (top 20.2 % of 45,685, partition 11.9 % of 60,316 x 6)
  PASS  partition_utilization        61.4 % of 23,064 um2 against 63 % (cells 9,331, taps 84, macros 4,737 um2; one layout for all six)
  PASS  clock_insertion_SS           434.8 ps against 650 ps, clk to u_part4/g_lane[3].u_lane.pos_word1[34]$_DFF_P_/CLK (worst of 86,227 flops)
  PASS  partition_insertion_SS       194.7 ps against 350 ps, partition clk to u_part3/g_lane[3].u_lane.pos_word1[34]$_DFF_P_/CLK
  PASS  top_insertion_SS             240.4 ps against 250 ps, clk to u_part4/clk (worst of 6 partition pins)
  PASS  clock_layers_partition       0 trunk shapes off M5,M6; 30 trunk nets, 276 leaf nets, 3040.5 um of trunk wire on M5/M6
  PASS  clock_layers_top             0 trunk shapes off M6,M7; 155 trunk nets, 353 leaf nets, 9713.4 um of trunk wire on M6/M7
  PASS  reserved_tracks              0 M7 shapes on reserved tracks; 2326 reserved M7 tracks (index 0 mod 4), 260589 M7 shapes read
  clock-tree layers: PASS, report in build/reports/clock_layers.rpt
  cell padding: PASS

2 Figures
=========

The table below gives the main figures of both sign-off runs.

==========================  ===================  ===================
Figure                      beam_pair            downlink_synth
==========================  ===================  ===================
Verdict                     SIGNOFF PASS, 29     SIGNOFF FAIL, 29
                            checks passed        passed, electrical
                                                 failed
Setup slack                 +21.5 ps             +5.0 ps
Hold slack                  +7.8 ps              +9.0 ps
Static IR drop              0.55 % (3.85 mV)     1.15 % (8.04 mV)
Power                       163.3 mW             1,004.0 mW
Lines, branches covered     98.8 %, 96.7 %       99.3 %, 97.7 %
Mutants caught              29 of 30, 19 of 20   29 of 30, 18 of 20
DRC violations              0                    0 (360 of 1,800
                                                 windows)
Record (within 2 %)         20 of 20             21 of 21
==========================  ===================  ===================

3 Failure
=========

The top's ``electrical`` check failed on slew, in both modes at the slow
corner::

  FAIL  electrical   11 of 13 items passed, 853 s
          fail slew/func/SS: 33 pins over; worst u_filter.tap1_q[6]$_DFF_P_/SE 0.3824 ns (at most 0.32), u_ifft.u_second_stage.even_sum_i[14]$_DFF_P_/SE 0.3758 ns (at most 0.32)
          fail slew/shift/SS: 33 pins over; worst u_filter.tap1_q[6]$_DFF_P_/SE 0.3824 ns (at most 0.32), u_ifft.u_second_stage.even_sum_i[14]$_DFF_P_/SE 0.3758 ns (at most 0.32)

All 33 pins are scan-enable inputs of the spine's flops. The scan enable's
buffer tree is built at the clock stage on placement estimates, and repair
leaves nets under case analysis alone, so nothing repaired the tree after
the tree cells were moved off the strap rows and the nets were routed. The
earlier top layout (``dls_signoff_03``) met the limit with a tree of 505
buffers in 13 levels; this one had 517 in 14. Commit ``00f63fa`` repairs
the tree again on the global routes with 10 % of the slew limit in hand.
The check on the rebuilt top is recorded in ``elec_01``. Until a whole
run passes, the item stays listed in ``signoff/pending``.
