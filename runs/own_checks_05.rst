.. ============================================================================
.. own_checks_05.rst : own checks on the top with the scan-enable repair
.. ============================================================================

===================================================
Own Checks on the Top with the Scan-Enable Repair
===================================================

``make own-checks -j 2 THREADS=2`` and ``make equiv LEVEL=downlink_synth``
were run on the top of commit ``00f63fa`` (routing repairs the scan
enable's tree on the global routes), with the partition of ``closing_01``.
Every line passed. The report lines were::

  PASS scan_shift beam_pair flops on chains: 12601 of 12601
  PASS scan_shift downlink_synth flops on chains: 86217 of 86217
  PASS  flat_timing_func_SS            1.8          0.0      20.8          0.0         1.8      23.0
  PASS  flat_timing_func_FF          139.6          0.0       7.8          0.0       159.6       9.2
  PASS  flat_timing_shift_SS          90.1          0.0      20.8          0.0        90.1      23.0
  PASS  flat_timing_shift_FF         409.6          0.0       7.8          0.0       409.6       9.2
  PASS  slvt_share                   12.7 % of 410,173 cells against 28 % (top 18.9 % of 48,277, partition 11.9 % of 60,316 x 6)
  PASS  partition_utilization        61.4 % of 23,064 um2 against 63 % (cells 9,331, taps 84, macros 4,737 um2; one layout for all six)
  PASS  clock_insertion_SS           423.1 ps against 650 ps, clk to u_part4/g_lane[3].u_lane.pos_word1[34]$_DFF_P_/CLK (worst of 86,227 flops)
  PASS  partition_insertion_SS       194.7 ps against 350 ps, partition clk to u_part3/g_lane[3].u_lane.pos_word1[34]$_DFF_P_/CLK
  PASS  top_insertion_SS             228.8 ps against 250 ps, clk to u_part4/clk (worst of 6 partition pins)
  PASS  clock_insertion_TT           337.3 ps against 650 ps, clk to u_part4/g_lane[3].u_lane.pos_word1[34]$_DFF_P_/CLK (worst of 86,227 flops)
  PASS  partition_insertion_TT       146.9 ps against 350 ps, partition clk to u_part3/g_lane[3].u_lane.pos_word1[34]$_DFF_P_/CLK
  PASS  top_insertion_TT             190.5 ps against 250 ps, clk to u_part4/clk (worst of 6 partition pins)
  PASS  clock_insertion_FF           291.4 ps against 650 ps, clk to u_part4/g_lane[3].u_lane.pos_word1[34]$_DFF_P_/CLK (worst of 86,227 flops)
  PASS  partition_insertion_FF       120.7 ps against 350 ps, partition clk to u_part3/g_lane[3].u_lane.pos_word1[34]$_DFF_P_/CLK
  PASS  top_insertion_FF             170.7 ps against 250 ps, clk to u_part4/clk (worst of 6 partition pins)
  PASS  clock_layers_partition       0 trunk shapes off M5,M6; 30 trunk nets, 276 leaf nets, 3040.5 um of trunk wire on M5/M6
  PASS  clock_layers_top             0 trunk shapes off M6,M7; 155 trunk nets, 353 leaf nets, 9704.6 um of trunk wire on M6/M7
  PASS  reserved_tracks              0 M7 shapes on reserved tracks; 2326 reserved M7 tracks (index 0 mod 4), 258052 M7 shapes read
  clock-tree layers: PASS, report in build/reports/clock_layers.rpt
  cell padding: PASS
  reserved tracks: PASS, report in build/reports/reserved_tracks.rpt
  equiv downlink_synth: PASS, exit 0, 21 s, build/downlink_synth/final.v

Against ``own_checks_04`` on the layout of ``closing_01``, flat setup at
the slow corner fell from +6.4 ps to +1.8 ps, the top's own worst path
(the top alone reads the same), and the top's clock now reaches the
partition pins in 228.8 ps at SS (was 240.4 ps). Every level of every flat
run passed the annotation check.
