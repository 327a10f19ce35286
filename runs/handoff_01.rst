.. ============================================================================
.. handoff_01.rst : first hand-off folder and check of its top views
.. ============================================================================

==========================================
downlink_synth First Hand-off
==========================================

1 Run
=====

``make handoff`` and ``make check-handoff`` were run at commit ``004005d``
on four threads, from an empty hand-off folder. Both read the finished layouts as they stand: the partition
of commit ``3ba1aee`` and the top routed from M2 at commit ``39a863b``, the
layouts that ``bp_signoff_02`` and ``dls_signoff_03`` passed. The
parasitics are those that these two sign-off runs extracted, and the DEFs
that the sign-off runs exported are byte for byte the final DEFs. ``make -n
handoff`` lists only the gathering step once the views exist, and the layout
steps of the hand-off (``tools/handoff.mk``) name the layouts by full path,
so no level is rebuilt. The whole of ``make handoff`` took 79 s (12 s a
top view), and the check about 7 minutes, most of it in reading the top's
DEF at each corner.

The hand-off folder holds 31 files, 1.51 GB, each listed in
``build/handoff/MANIFEST.tsv`` with its size and sha256. The files are
listed below.

====================================================  =========================================================
File                                                  Content
====================================================  =========================================================
``gds/downlink_synth.gds``, ``gds/beam_pair.gds``     layouts, the top with the partition merged six times
``lef/downlink_synth.lef``                            abstract of the top (section 2)
``lef/beam_pair.lef``                                 abstract of the partition, as the flow wrote it
``lib/downlink_synth_{SS,TT,FF}.lib``                 timing views of the top, ``func`` mode (section 3)
``lib/beam_pair_{SS,TT,FF}.lib``                      timing views of the partition, as the flow wrote them
``netlist/downlink_synth.v``, ``beam_pair.v``         final netlists without fill and taps
``netlist/*.phys.v``                                  final netlists with fill, taps and supply connections
``spef/{downlink_synth,beam_pair}_{SS,TT,FF}.spef``   sign-off parasitics, one file a corner
``sdc/{downlink_synth,beam_pair}_{func,shift}.sdc``   constraints of both levels by mode, as committed
``sdc/downlink_synth_boundary_{SS,TT,FF}.sdc``        port constraints under which a top view stands in for it
``db/*.odb``, ``def/*.def``                           routed databases and the DEFs that sign-off reads
====================================================  =========================================================

The top's GDS holds six placements of ``beam_pair``, each with the
973,504 instances and the outline of the partition's own GDS, which the
gathering step checks before it copies the file. The kit has one set of RC
rules for ASAP7, so the three SPEF files of a level are the same file. The
layouts hold no decap cells, so the physical netlists hold fill and taps
only (2,891 taps in the partition). The netlist of the top is hierarchical
at the partitions only, since the top's own logic was synthesized flat.

2 Abstract of the top
=====================

``scripts/handoff/write_abstract.py`` writes the abstract from the final
DEF. It holds the outline (595.296 x 294.570 um), every signal pin as
placed, the M8 and M9 supply stripes as pin shapes of ``VDD`` and ``VSS``,
and obstructions over the whole outline on M1 to M6. On M7 the obstruction
leaves a strip of 0.096 um open around every reserved track, which holds a
minimum-width wire (0.032 um) with minimum spacing (0.032 um) on each side.
The pins are listed below.

========  =====  ============  ========================================================
Edge      Layer  Pins          y (um)
========  =====  ============  ========================================================
west      M4     181           131.772 to 162.640, with ``clk`` on M6 at 147.280
west      M6     128
east      M4     17            143.440 to 149.628
east      M6     16
die       M8     VDD 54,       horizontal, 1.6 um wide, 5.4 um pitch a net,
                 VSS 54        VDD at y = 292.06 - 5.4 k, VSS 2.7 um below it
die       M9     VDD 109,      vertical, 1.6 um wide, 5.4 um pitch a net,
                 VSS 110       VDD at x = 589.06 - 5.4 k, VSS 2.7 um east of it
========  =====  ============  ========================================================

The reserved tracks are every fourth M7 track of the die, from its first
(index 0 mod 4 of ``TRACKS X 16 DO 9302 STEP 64``), 2,326 tracks at
x = 0.016 + 0.256 k um for k = 0 to 2,325. A scratch count over the
abstract found all 2,326 strips free of obstruction within 0.048 um of
their centre line, and each of the other 6,976 M7 tracks covered. The
abstract was read by the timing tool's LEF reader with the kit's technology
LEF in the check below. No chip-level route was tried against it.

3 Timing views of the top
=========================

Each view is written by the layout tool in a session of its own
(``scripts/handoff/timing_view.tcl``), from the final database, the sign-off
parasitics and ``constraints/downlink_synth/func.sdc`` with
``::timing_views`` set, so the driving cell is left out. Two faults of the
writer were found by the check and are corrected in the released files by
``scripts/handoff/correct_view.py``, and a third shows on the paths that
start in a partition.

The clock-to-output arcs carry the midway clock latency of the launching
register, halfway between its early and late arrival. For ``dac_i[0]`` at
SS the register's clock arrives at 347.3 ps early and 403.1 ps late. The
layout gives 475.6 ps early and 555.2 ps late at the pin with no load, and
the view 500.6 ps and 529.2 ps, which is the midway latency of 375.2 ps
plus the early and late data delay within 3 ps. Derates of 1.0, or of 1.5
and 0.5 on the clock path alone, left these arcs unchanged while the setup
arcs moved. The correction adds half the early-to-late spread of the worst
late path's register to the late arcs, and takes half the spread of the
worst early path's register off the early arcs.

The ``scan_out`` paths start at a partition's output. After the correction
above they still read 19.8 ps early in setup and 18.2 ps late in hold at
SS, and 10.4 ps and 9.4 ps at FF. These are the differences between the
late and the early arc of the same output in the partition's view (19.7 to
21.3 ps at SS, 9.5 to 10.5 ps at FF), so the writer takes the partition's
early arc into the late model arc and its late arc into the early one. The
correction adds that difference as well. A first correction that used half
the spread of the partition's clock tree paths instead left ``scan_out[5]``
5.53 ps off in hold at FF.

The clock tree paths at FF gave 281.6 ps late against a mean late arrival
of 254.3 ps at the top's registers, while at SS they lay near the mean. The
port budgets count from the mean arrival at the registers, so each clock
tree path is moved to give the mean early and late arrival from the pin at
zero slew.

The clock insertion of the released views is listed below, rise, at zero
and 20 ps of slew at the pin. The table is the view's ``min_clock_tree_path``
and ``max_clock_tree_path``, that is the mean early and late arrival at the
top's own 10,496 registers (``clk``) and 123 registers (``pclk``).

======  ===============  ===============  ===============  ===============
Corner  clk early (ps)   clk late (ps)    pclk early (ps)  pclk late (ps)
======  ===============  ===============  ===============  ===============
SS      340.7 / 346.5    394.7 / 399.3    48.1 / 53.9      57.5 / 63.2
TT      264.0 / 269.3    305.0 / 308.9    36.8 / 41.9      43.6 / 48.6
FF      220.8 / 225.0    254.3 / 257.6    30.4 / 34.7      35.8 / 40.0
======  ===============  ===============  ===============  ===============

The view holds no spread. With the block's driving cell on ``clk``, the
top's registers see 336.8 to 429.6 ps at SS and 214.9 to 281.6 ps at FF.
The registers inside the partitions are reached through the partitions'
own views and are not in these means.

The port budgets of the constraints count from a reference register's
clock arrival, which a view cannot name. ``scripts/handoff/boundary_sdc.py``
therefore writes, for each corner, the top's constraints as the timer held
them, with each budget turned into a plain delay from the clock at the pin.
The reference register's late arrival is added to an input's maximum delay
and its early arrival to its minimum delay, and taken off an output's, as
the timer counts them. The arrivals are read with the driving cell on the
clock ports, as in the level's own timing. At SS the ingress inputs become
692.49 ps (-max) and 349.07 ps (-min). These files leave out the derates,
which the view's arcs hold, and put back the driving cell
(``BUFx4_ASAP7_75t_L``) on every input.

4 Check of the views
====================

``scripts/handoff/port_timing.tcl`` times the ``func`` mode at SS and FF in
the timing tool in two ways: the final DEF with the constraints and the
sign-off parasitics, and a one-instance wrapper
(``scripts/handoff/wrapper.py``) that reads the released abstract, view and
port constraints. ``scripts/handoff/compare_views.py`` then compares, for
every port, the arrival and required time of the worst setup and hold path,
and the view's clock latency against the mean arrival at the layout's own
registers. The tolerance is 5 ps a port, 25 ps on the APB ports and 10 ps
on the clock latency. The APB ports are on ``pclk`` with budgets of
5,000 ps. The view gives the ``pclk`` pin as a load of 4.7 fF without the
resistance of its net to the first buffer, so the driving cell delays the
``pclk`` registers by 14.3 ps in the layout and by 7.7 ps at the view's
pin. The layout tool's delays on the long APB decode paths, which the views
carry, run up to 15 ps above the timing tool's (``apb_paddr[5]``, 655 ps
of logic to ``u_apb.apb_prdata[8]``).

``rst_n`` and ``presetn`` are not compared. Their paths end at the reset
synchronizers under ``set_max_delay -ignore_clock_latency``, which the view
turns into a recovery arc against the clock pin, so the required times
differ by about the clock latency (135.4 ps in the layout and 514.2 ps in
the view for ``rst_n`` at SS). The chip bounds its own path to these pins.

The check ends with ``VIEWS PASS``. Lines of its table, one row for each
kind, naming the port nearest its tolerance::

  corner  check                      port                                block_ps       view_ps  diff_ps  result
  SS      input required (setup)     apb_paddr[5]                        9379.08        9356.14  -22.94   pass
  SS      output arrival (hold)      scan_out[6]                         583.88         579.53   -4.35    pass
  SS      output arrival (setup)     scan_out[5]                         652.10         654.75   +2.65    pass
  SS      ports beyond tolerance     0 of 670 compared, 6 unconstrained                                   pass
  SS      clock latency clk late     mean of 10496 registers             406.73         405.31   -1.42    pass
  FF      output arrival (hold)      dac_i[10]                           302.97         301.16   -1.81    pass
  FF      output arrival (setup)     dac_i[10]                           350.80         352.18   +1.38    pass
  FF      ports beyond tolerance     0 of 670 compared, 6 unconstrained                                   pass
  FF      clock latency clk late     mean of 10496 registers             260.50         259.71   -0.79    pass
  VIEWS PASS

The largest difference of arrival or required time in each group of ports
is listed below, in ps. The APB figures are those of the two causes above.
On the APB inputs both lie on the side of less slack in the view. The APB
outputs are the exception, whose arrival the view gives up to 8.0 ps early
in setup and late in hold.

======================================================  ======  ======
Ports                                                   SS      FF
======================================================  ======  ======
``s_axis_tdata``, ``tdest``, ``tuser``, ``tvalid``      0.63    0.27
``time_base``, ``scan_in``                              0.63    0.30
``s_axis_tready``                                       2.59    0.43
``dac_i``, ``dac_q``, ``dac_valid``                     2.11    1.81
``scan_out``                                            4.35    1.57
``apb_pwdata``, ``apb_pwrite``                          0.93    0.46
``apb_prdata``, ``apb_pready``, ``apb_pslverr``         8.03    3.74
``apb_psel``                                            12.41   5.28
``apb_paddr``                                           22.94   11.88
======================================================  ======  ======

The views as the layout tool wrote them, checked the same way, are compared
below with the released ones.

==================================  ================  ================
Figure                              As written        Released
==================================  ================  ================
SS ports beyond tolerance           84 of 670         0 of 670
FF ports beyond tolerance           84 of 670         0 of 670
SS output arrival, setup (worst)    -32.82 ps         +2.65 ps
SS output arrival, hold (worst)     +31.18 ps         -4.35 ps
FF output arrival, setup (worst)    -20.56 ps         +1.38 ps
FF output arrival, hold (worst)     +19.54 ps         -1.81 ps
FF clock latency clk late           +26.49 ps         -0.79 ps
==================================  ================  ================

The check was seen to fail on a bad input. In a copy of the SS view, every
value of the rising setup constraint of ``s_axis_tdata[0]`` was raised by
50 ps. The same comparison then gave::

  SS      input required (setup)     s_axis_tdata[0]                     843.36         802.80   -40.56   FAIL
  SS      ports beyond tolerance     1 of 670 compared, 6 unconstrained                                   FAIL
  VIEWS FAIL

and exited with 1. The figure is 40.56 ps, not 50 ps, because the falling
constraint of that pin was left as it was and now sets the worst path. A
folder without the timing tables also ends with ``VIEWS FAIL`` and exit 1.

5 Not checked
=============

The TT views and the ``shift`` mode are written or delivered but not
compared. The partition's abstract and views are delivered as the flow
wrote them, with the same writer, and were not checked here. Their
``scan_out`` arcs spread about 20 ps from early to late at SS, against
38 ps between their own clock tree paths, which points to the same fault.
The top's sign-off and this check time the partitions through those views,
so the check cannot see it. The boundary constraints are
checked only as the context of the comparison, and the abstract only by
reading it and by the count of section 2. The merged GDS, the physical
netlists and the databases were not opened in a chip-level run. The clock
tree paths are set to the mean arrival, and the spread between the earliest
and latest register is not in any view.
