.. ============================================================================
.. own_checks_04.rst : own checks on the closed layouts
.. ============================================================================

=====================================
Own Checks on the Closed Layouts
=====================================

``make own-checks -j 2 THREADS=3`` (scan shift, flat timing, targets and
the two rule reports) and ``make equiv`` at both levels were run on the
layouts of commit ``18192e3``: the partition with the Doppler adders'
repair margin and the trunk nets on the default rule, and the top with its
chains stitched after timing-driven placement and the outputs' hold
margin. Every line passed. The report lines were::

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
  PASS  clock_insertion_TT           347.6 ps against 650 ps, clk to u_part4/g_lane[3].u_lane.pos_word1[34]$_DFF_P_/CLK (worst of 86,227 flops)
  PASS  partition_insertion_TT       146.9 ps against 350 ps, partition clk to u_part3/g_lane[3].u_lane.pos_word1[34]$_DFF_P_/CLK
  PASS  top_insertion_TT             200.8 ps against 250 ps, clk to u_part4/clk (worst of 6 partition pins)
  PASS  clock_insertion_FF           300.8 ps against 650 ps, clk to u_part4/g_lane[3].u_lane.pos_word1[34]$_DFF_P_/CLK (worst of 86,227 flops)
  PASS  partition_insertion_FF       120.7 ps against 350 ps, partition clk to u_part3/g_lane[3].u_lane.pos_word1[34]$_DFF_P_/CLK
  PASS  top_insertion_FF             180.1 ps against 250 ps, clk to u_part4/clk (worst of 6 partition pins)
  PASS  clock_layers_partition       0 trunk shapes off M5,M6; 30 trunk nets, 276 leaf nets, 3040.5 um of trunk wire on M5/M6
  PASS  clock_layers_top             0 trunk shapes off M6,M7; 155 trunk nets, 353 leaf nets, 9713.4 um of trunk wire on M6/M7
  PASS  reserved_tracks              0 M7 shapes on reserved tracks; 2326 reserved M7 tracks (index 0 mod 4), 260589 M7 shapes read
  clock-tree layers: PASS, report in build/reports/clock_layers.rpt
  cell padding: PASS
  reserved tracks: PASS, report in build/reports/reserved_tracks.rpt
  PASS  annotation_func_SS_top        47,564 nets,   47,523 annotated, 0 not, 0 joined wrongly, 41 without load or wire
  PASS  annotation_func_SS_u_part1    64,300 nets,   64,035 annotated, 0 not, 0 joined wrongly, 265 without load or wire
  equiv beam_pair: PASS, exit 0, 30 s, build/beam_pair/final.v
  equiv downlink_synth: PASS, exit 0, 24 s, build/downlink_synth/final.v

Against ``own_checks_03``, flat timing now passes at the slow corner
(+6.4 ps, was -29.0 ps), and the top's clock reaches the partition pins
in 240.4 ps at SS (was 221.6 ps), 9.6 ps inside the 250 ps limit. Every
level of every flat run passed the annotation check, of which two lines
are shown above. The causes and fixes are in ``closure_01``.
