.. ============================================================================
.. compact_layout_01.rst : first compact layouts of both levels
.. ============================================================================

==============================================
downlink_synth First Compact Layouts
==============================================

1 Runs
======

The compact partition was laid out with the settings of trial 8 (commit
``5bace97``) in ``build/compact``, from the synthesis of the frozen RTL, and
the compact top from release 1.2's sources (``make eco-src``) on that
partition's views. Both ran at the fixed thread counts (8 and 6). A partial
sign-off of the partition (``--only slack,electrical``, 6 jobs, folder
``build/compact/so/bp_slack``) and the flat timing check of both levels
(``make flat-timing OUTLINE=compact``) followed.

2 Partition
===========

The compact partition placed at +0.48 ps, as trial 8 did, and routed with 0
violations and 0 wiring faults. The results are listed below.

===================================  ===========================
Figure                               Value
===================================  ===========================
Die                                  162.432 x 106.380 um
Cells (without taps and fill)        58,925
Buffers                              2,993
SLVT share                           12.4 %
Setup, flow extraction, SS           +8.4 ps
Hold, flow extraction, FF            +6.1 ps
Setup, sign-off (partial run)        +14.6 ps
Hold, sign-off (partial run)         +5.2 ps
===================================  ===========================

The partial sign-off passed its 36 slack items and 13 electrical items::

  PASS  electrical   13 of 13 items passed, 278 s
  PASS  slack        36 of 36 items passed, 279 s
  figures: period_ns=0.714 setup_slack_ns=0.014642 hold_slack_ns=0.005154

3 Top
=====

The first compact top routed with 20 metal spacing violations on M6, each
where one of ``u_part0``'s VSS pins ends at the partition's east edge and a
core-grid M6 strap of VSS starts 0.069 um further on in the channel. The
core grid now stops 2.16 um short of each partition in x
(``PARTITION_GRID_HALO``, commit ``3c8bafe``), which keeps its straps out of
the rowless channels, and the top routed again with 0 violations and 0
wiring faults. Placement did not change.

======================================  ===========================
Figure                                  Value
======================================  ===========================
Die                                     495.936 x 249.210 um, 1.99
Placed setup (ideal clocks)             +25.5 ps
Setup, flow extraction, SS              +5.5 ps
Hold, flow extraction, FF               +10.3 ps
Flat timing, func SS                    +5.5 ps, hold +20.4 ps
Flat timing, func FF                    +130.3 ps, hold +6.1 ps
Flat timing, shift SS and FF            +101.4 and +407.7 ps
======================================  ===========================

The worst units of the top at func SS, from the flat run's unit report::

  u_dac               281       15.1  u_dac.gain_local[10] / u_dac.scaled_high[21]
  u_filter           5180        5.5  u_filter.coeff0[9] / u_filter.tap0_q_high[14]
  u_ifft             1562        8.6  u_ifft.coeff_c_plus_s[13] / u_ifft.product3_high[15]
  u_time_base         517        8.3  time_base[45] / u_time_base.port_time[45]

Release 1.2's thinnest path, ``u_ifft.column_q[2][5]`` to
``u_ifft.u_second_stage.even_diff_q[19]``, reads +101.2 ps here. At release
1.2 (flat run of ``release_04``'s ECO top, fast corner) the capture pin
carried two hold buffers while its hold slack stood at +52.6 ps, and the
launch through the column clock gate came 55 ps after the capture clock.

4 IFFT region trial
===================

A trial top (``build/trials/top1``) held the IFFT to a region in the middle
of the spine during global placement: its 1,562 registers and the 7,295
cells whose loads all lay in it, 1,495 um2 with padding, in x = 205.7 to
290.3 um at a density of 0.55, the region removed before repair. The IFFT's
registers settled at x = 213 to 281 um (10th to 90th percentile) against 89
to 285 um without it. The figures are listed below, flat timing at func SS
on the layout tool's extraction.

===================================  ============  ============
Figure                               Without       With region
===================================  ============  ============
Placed setup                         +25.5 ps      +17.9 ps
Setup, flow extraction               +5.5 ps       +9.1 ps
Worst path into the IFFT             +8.6 ps       +9.5 ps
Worst path of the top's registers    +5.5 ps       +7.4 ps
Flat timing                          +5.5 ps       +6.4 ps
Router violations                    0             0
Wiring faults                        0             3
===================================  ============  ============

The three faults were M1 loops on ``clknet_leaf_1_clk`` and
``clknet_leaf_9_clk``, each a second via onto one clock pin (the column
clock gate's, for the second net). Routing both nets again, ahead of the
others, gave the same three loops. The region was not taken, and the
settings and scripts of the trial are not in the tree.

5 Not run
=========

No whole sign-off was run in this record. The partition views check, the
boundary path check, scan shift, the equivalence proofs and the hand-off of
the compact levels were not run here.
