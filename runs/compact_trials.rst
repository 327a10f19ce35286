.. ============================================================================
.. compact_trials.rst : trial floorplans of the compact partition
.. ============================================================================

==============================================
beam_pair Compact Outline Trial Floorplans
==============================================

1 Method
========

The compact partition was sized by trial floorplans of the frozen RTL's
synthesis (the netlist of release 1.2's partition, copied from the clean
release build of ``release_04``). Each trial ran the floorplan, placement and
clock stages and the routing stage up to the repair on global routes
(``ROUTE_UNTIL=global``), at 8 threads, each in a build folder of its own
under ``build/trials/``, with its settings in a file of that folder
(``OUTLINE_TRIAL``) read after ``flow/beam_pair/outline_compact.tcl``. The
flow's files were those of the working tree before commit ``500bf27``,
which holds no trial's settings.

A trial is taken only if its placed setup slack at the slow corner (scan
flops, clock gates, 5 % derates and 20 ps uncertainty in) is at least 0 and,
after the repair on global routes with hold buffers in, the global routes
have no overflow and no setup endpoint fails. The figures below come from the
place stage's report, the router's log (its final congestion table and its
tightest area, the share of what detailed routing can fill) and the scene
reports before and after the repair. Utilization is the floorplan's measure
(cells after the scan swap, padding, taps and end cells, macros, over the
core) at the setting; ``scripts/check_targets.py`` read 77.91 % on trial 3's
floorplan (run ``targets_02``).

2 Trials
========

The trials are listed below. Setup and hold are in ps. GR is the global
routes before and after their repair.

=====  =====  =================  =======  ======  ==============  =====  =====================================
Trial  Util   Die (um)           Area     Placed  GR setup        Hold   Tightest area (router), place
                                 (um2)    setup   before / after  after
=====  =====  =================  =======  ======  ==============  =====  =====================================
1      72 %   180.144 x 118.800  21,401   +6.08   -7.2 / +9.0     +7.3   96 %, lane 2 stack, west pin edge
2      75 %   176.688 x 116.640  20,609   +5.98   +4.3 / +9.8     +8.3   103 %, lane 2 stack
3      78 %   173.664 x 113.940  19,787   +7.15   +11.4 / +10.3   +7.9   114 %, lane 2 stack
4      81 %   170.640 x 111.780  19,074   +9.57   +15.2 / +8.7    +7.0   115 %, lane 2 stack
5      84 %   167.616 x 110.160  18,465   +1.53   -2.5 / +9.2     +6.4   117 %, lane 2 stack
6      84 %   167.616 x 110.160  18,465   +7.35   +2.4 / +8.9     +7.7   112 %, lane 2 stack
7      87 %   165.024 x 108.000  17,823   +1.47   +3.1 / +7.5     +7.7   107 %, descriptor second half
                                                                         pin edge
8      90 %   162.432 x 106.380  17,280   +0.48   -35.1 / +3.3    +6.1   114 %, lane 1 channel, 1.2 % of
                                                                         the die above 100 %
9      93 %   159.840 x 104.760  16,745   does not place (cells and padding 9,640 um2, rows 9,572 um2)
=====  =====  =================  =======  ======  ==============  =====  =====================================

No trial from 1 to 8 had overflow after the repair (0 in every layer of the
router's final table), and none had a failing setup endpoint, so all eight
pass the rule. Trial 9 stops in global placement (GPL-0301), because its
cells with their padding take 100.7 % of the rows beside taps and macro
keep-outs. Trials 3, 4, 7 and 8 were also routed in detail as a check; each
ended with 0 router violations and 0 wiring faults, and after the repair on
extracted wires read +12.8, +12.1, +11.3 and +8.4 ps of setup and +7.8,
+7.6, +7.7 and +6.1 ps of hold. The clock-layer and padding rule reports
passed on trial 7's routed DEF.

3 Reasons
=========

Trials 1 to 5 kept the first plan's macro placement and stepped up the
utilization by 3 points at a time, because each one before passed with
setup to spare. The aspect of the core was set with each step so that the
top stays at 2:1 (physical description, section 14).

The tightest place of trials 1 to 6 lay on lane 2's context stack, at its
west pin edge and over the gap between two of its macros, and it rose from
96 % to 117 %. Of the nets there, most run on M6 across the back-to-back
stacks of lanes 2 and 3. Counting the registers of each lane beside its
stack showed why: in trial 3, 488 of lane 3's 1,385 registers below the top
of the stacks stood west of lane 2's stack, in lane 2's channel, and 304 of
lane 0's stood east of lane 1's stack, while lanes 1 and 2 had none on the
wrong side. Lanes 0 and 3 share their channels with the symbol queue and the
scheduler, so trial 6 gave each of those two channels 58 % of its group's
span, at trial 5's utilization. It placed 5.8 ps better, its tightest place
fell from 117 % to 112 %, M6 demand fell by 4.7 %, and lane 3's registers on
the wrong side fell from 866 to 482 (lane 0's rose from 458 to 610).

Trials 7 and 8 kept trial 6's channel shares and stepped up again. Trial 8
placed with 0.48 ps in hand and read 35 ps short on the global routes before
their repair, close to the 45 ps that the released outline read at 63 %.
Trial 9 did not fit, so trial 8 at 90 % is the densest trial that passes,
and its settings are those of ``flow/beam_pair/outline_compact.tcl``. Its
rows are 97.5 % full with padding before the clock tree and repairs, which
leaves less than the 4 to 5 % that the layout tool asks for them; the
routed check above shows that they fit in this trial.

4 Lane 2's pin edge
===================

The congestion maps (``scripts/congestion_map.py``, from each trial's route
guides) give the worst 2.3 um square beside each stack's pin edge. Their
figure counts one track for each net whose guide covers a gcell and leaves
out the power straps and the router's derating, so it reads lower than the
router's own and serves to compare places. The values of trials 2 to 8 are
listed below. Trial 1 wrote no guides.

=====  ======  ======  ======  ======  =================================
Trial  Lane 0  Lane 1  Lane 2  Lane 3  Worst square of the die
=====  ======  ======  ======  ======  =================================
2      53.2 %  42.6 %  54.5 %  48.3 %  81.2 %
3      50.4 %  44.4 %  61.7 %  44.2 %  81.3 %
4      56.4 %  44.6 %  82.4 %  40.3 %  82.4 %, lane 2's pin edge
5      50.8 %  42.1 %  64.5 %  43.4 %  82.0 %
6      51.8 %  57.6 %  68.9 %  42.5 %  83.1 %
7      48.0 %  49.6 %  74.7 %  39.2 %  82.7 %
8      56.6 %  55.0 %  80.6 %  45.4 %  101.8 %, north-west, beam 0
=====  ======  ======  ======  ======  =================================

Lane 2's pin edge stays the most crowded of the four stacks in every trial.
The router's tightest place left it at trial 7, where the descriptor second
half's pin edge and, at trial 8, lane 1's channel became tighter.

5 Not done
==========

No trial was made with another macro arrangement (stacks face to face, or
each lane's cells held to its own side by a placement region). The spill of
lanes 0 and 3 across the stacks was measured but not removed. Placed slack
moved by up to 6 ps between trials 5 and 6 at the same utilization, so
differences of a few ps between trials are within the placer's spread.
