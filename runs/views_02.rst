.. ============================================================================
.. views_02.rst : corrected partition views and the top's derates, checked
.. ============================================================================

=========================================================
Partition Views 2: Corrected in the Flow, and the Derates
=========================================================

1 What changed
==============

- ``6c806c7``: the flow's views stage writes the timing-model writer's views
  and a launch table (the launching register of each output's worst late
  and worst early path, with its early and late clock arrival) to
  ``build/beam_pair/views/raw``, one session a corner. A new view
  correction stage (``flow/common/correct_view.py``, run from the
  ``Makefile``) writes ``build/beam_pair/views/CORNER.lib`` from them: half
  the launching register's early-to-late clock spread is added to every
  setup (late) clock-to-output arc of an output and taken off every hold
  (early) arc, at SS, TT and FF. The clock tree paths, to which the top's
  clock tree is balanced, stay as written. ``make check-partition-views``
  compares TT as well as SS and FF.
- ``b4a25e1``: both modes' top constraints set the cell derates of the
  ``beam_pair`` view cells to 1 (section 3), and the sign-off configuration
  names those instance derates under ``[timing] depth_derates``.
- ``2d44a24``: ``make check-boundary-paths`` (section 4).

2 Partition views against the partition's layout
================================================

``make check-partition-views`` ran in the main build folder at ``6c806c7``
on the partition layout of ``release_01`` (its final DEF is equal, byte for
byte, to that run's) and the sign-off parasitics of that layout, in 490 s
at four threads. The raw views that the sessions wrote are equal, byte for
byte, to the views of ``release_01``, and the abstract too. The correction
stage changed 178 arc groups a corner (89 outputs, setup and hold). The
check ended ``VIEWS PASS``, exit 0 (was 178 of 596 ports beyond tolerance at
SS and FF, ``views_01``)::

  SS      output arrival (hold)     scan_out[0]        296.26   300.93   +4.67   pass
  SS      output arrival (setup)    evt_underrun[2]    334.10   337.48   +3.38   pass
  SS      ports beyond tolerance    0 of 596 compared, 0 unconstrained         pass
  TT      output arrival (hold)     scan_out[0]        209.95   213.13   +3.18   pass
  TT      ports beyond tolerance    0 of 596 compared, 0 unconstrained         pass
  FF      output arrival (hold)     scan_out[0]        161.16   163.30   +2.14   pass
  FF      ports beyond tolerance    0 of 596 compared, 0 unconstrained         pass
  VIEWS PASS

Each row shows the port nearest its tolerance. The late clock latency of
the view's clock tree path lies 5.0 ps (SS), 5.9 ps (TT) and 6.4 ps (FF)
above the mean over the partition's registers, within the 10 ps that the
check allows; the correction does not move it.

3 The derates, counted twice at the top
=======================================

The views hold the partition's own 5 % early and late derates in their
arcs: the view side of the check above is timed without derates and agrees
with the block timed with them. The top's constraints set the same 5 % on
every cell, and until ``b4a25e1`` that included the ``beam_pair`` cells,
so every arc of the views was derated a second time at the top.

One path shows the two faults, setup at SS on the ``release_01`` top
layout, from ``u_part5/evt_underrun[0]`` to
``u_apb.underrun_stage[0][15]``, timed by ``scripts/boundary_paths.tcl`` on
the sign-off netlists and parasitics of both levels:

=====================================================  ==========  =================
Partition views, top constraints                       slack (ps)  against flat
=====================================================  ==========  =================
raw views, derates on the view cells (release 1.0)     55.71       -3.90
corrected views, derates on the view cells             40.29       -19.32
raw views, view cells at derate 1                      71.67       +12.06
corrected views, view cells at derate 1 (release 1.1)  56.99       -2.62
flat timing, both netlists                             59.61
=====================================================  ==========  =================

At release 1.0 the view's midway clock latency (about 14 ps early) and the
second 5 % (about 16 ps late on a 335 ps arc) nearly cancelled, so the
top's sign-off slack on the paths from partition outputs lay within 5 ps of
flat timing's; the run below with the release 1.0 constraints shows it for
the 20 worst paths each way. Each fault alone puts the top 12 to 19 ps
off. Release 1.1 removes both at their cause.

4 The top's slack beside flat timing's
======================================

``make check-boundary-paths`` times the top in two sessions a run, on the
sign-off netlists and parasitics of both levels: through the partition
views, as the top's sign-off does, and flat, through the partition's
netlist. In the functional mode it takes the 20 worst paths from partition
outputs to top registers and the 20 worst from top registers to partition
inputs; in the shift mode, the worst path through each of the 48 scan
pins of the six partitions, whatever its other end (another partition's
scan pin, a top register or a top scan port). Where the other end is a top
port, the data arrival there is compared, because the port's budget counts
from the mean clock arrival at the level's registers, which in the flat
netlist include the partitions' 75,696 registers; the slack of those eight
paths differed by 34 to 43 ps for that reason alone. Each path must agree
within 5 ps.

On the ``release_01`` layouts and sign-off parasitics (``make
check-boundary-paths FINISHED=<the release_01 build folder>``, at
``dc4354f``):

=========================================  ===========  ====================================
Views and constraints                      Result       Largest difference, view against flat
=========================================  ===========  ====================================
corrected views, view cells at derate 1    PASS         3.55 ps pessimistic (func setup SS)
raw views (``BOUNDARY_VIEWS=.../raw``),    FAIL, 120    17.62 ps optimistic (shift setup SS),
view cells at derate 1                     of 176       13.49 (func setup SS), 9.94 (shift
                                                        hold FF), 8.82 (func hold FF)
raw views, release 1.0 constraints         PASS         5.00 ps pessimistic (func setup SS)
(func runs only, by hand)
=========================================  ===========  ====================================

The failing run is the check seen to fail on a bad input. The paths into
partition inputs agree within 1.8 ps in every case, as the views' input
arcs were never at fault.

5 The top's shift mode
======================

The top's shift mode reads the same views as its functional mode
(``build/beam_pair/views/CORNER.lib``, written under the partition's
functional constraints). At the scan ports these give the setup and hold
arcs of ``scan_in[0..3]`` into the first flop of each chain and the
clock-to-output arcs of ``scan_out[0..3]`` from the last. Those paths run
through no cell that the mode switches. A report by hand of each scan
port's worst setup path in the partition's shift mode at SS, on the
partition's sign-off netlist and parasitics of ``release_01``, showed chain
ends clocked without a clock gate (``beat_stream[5]``,
``u_scheduler.state[82][1]``, ``u_queue.tag[69][3]`` and
``u_queue.head[20]`` at the outputs; ``u_scheduler.state[94][1]``,
``g_lane[3].u_lane.gain_cosine[11]``, ``beat_data[112]`` and
``u_queue.tag[91][3]`` at the inputs), each input reaching its flop's SI
pin, where the scan multiplexer is inside the flop. The shift runs of the
boundary check time every one of those arcs at the top against the
partition's netlist, and agree within 3.4 ps.

6 Not checked
=============

- The partition's view is written under its functional constraints only;
  no shift-mode view is written or compared port by port against the
  partition alone. The shift runs of section 4 stand in at the top.
- The boundary check compares setup at SS and hold at FF; setup at FF,
  hold at SS and the TT corner are not compared.
- The clock tree paths of the views are left as written.
