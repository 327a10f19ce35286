.. ============================================================================
.. mend_03.rst : view correction, held_gain without reset, top signed off again
.. ============================================================================

==============================================
Output Gain Mend, Sign-off Run 3
==============================================

1 What was run
==============

In the main build folder, at ``16d5d09`` (the layout; the commits up to
``e3a42b1`` change no input of it), in this order:

1. ``make eco-mutants-out_gain`` on the RTL of ``e78bc51`` (``held_gain``
   without reset) and the mutant script of ``7882919``, then with
   ``gain_round`` (``41e3049``, ``011b748``); ``make eco-mutants-dac_iq``,
   ``make eco-bench`` and ``make eco-bench-frozen``.
2. The hand-off's top views of ``release_05`` written again with the
   correction of ``16d5d09`` and checked against that release's layout and
   parasitics (the view sessions, ``correct_view.py``, ``boundary_sdc.py``
   and ``port_timing.tcl`` by hand in a scratch folder, as ``make handoff``
   and ``make check-handoff`` run them).
3. ``make final views eco-src LEVEL=beam_pair`` (the partition's layout
   unchanged, its views written again) and ``make final
   LEVEL=downlink_synth`` (4 minutes 16 seconds for both).
4. ``signoff run signoff/downlink_synth.toml -j 12 --record`` (35 minutes),
   beside ``make check-clock-levels``, ``make check-pins``, ``make
   scan-shift``, ``make flat-timing`` and ``make equiv
   LEVEL=downlink_synth``.
5. ``signoff run signoff/beam_pair.toml -j 8`` (27 minutes), then ``signoff
   run signoff/downlink_synth.toml --only power,levels --record`` in a
   folder of its own, ``make handoff``, ``make check-handoff``, ``make
   check-partition-views`` and ``make check-boundary-paths``.

2 The view miss of s_axis_tready
================================

In ``release_05`` the top's view gave ``s_axis_tready``'s output arrival at
SS 668.98 ps for setup against 674.17 ps from the layout (5.19 ps early) and
583.15 ps for hold against 578.98 ps (4.17 ps late). Every other output was
off the same way by less: 0.4 to 2.7 ps early for setup and up to 2.1 ps late
for hold.

The top was timed at SS in the view session's set-up (no driving cell on the
inputs) once with the constraints' derates and once with every derate at 1,
and the view was written in both. With the derates at 1 the layout gives
``s_axis_tready`` a setup arrival of 630.73 ps (falling) and a hold arrival
of 600.18 ps (rising); the raw view's arcs, read at zero input slew and the
port's 5.21 fF, give 630.80 ps and 600.02 ps. The writer's arcs are thus the
underated arrivals: the clock path to ``u_router.s_axis_tready`` (357.90 to
374.30 ps underated, 340.01 to 393.02 ps derated) and the data path through
the six cells after it (256.43 ps late, 242.28 ps early underated) both lack the 5 %
derates. The correction had taken the arcs for the register's midway clock
latency and added half the derated clock spread, 26.50 ps, to the setup arc
and taken it off the hold arc; the derates' own share is 31.54 ps and
30.00 ps. The gap grows with the data path's length, which is why this port,
with three hold buffers before its pin, crossed 5 ps.

``16d5d09`` writes, for each output, side and edge, the arrival with the
derates and without them (``flow/common/launch_table.tcl``), and the
correction adds the difference to that output's arcs, at both levels.

==========================================  ===========  ===========
``release_05`` top layout, views checked    SS           FF
==========================================  ===========  ===========
Ports beyond tolerance, old correction      1 of 670     0 of 670
Ports beyond tolerance, new correction      0 of 670     0 of 670
Worst output, new correction                0.71 ps      0.35 ps
Worst input, new correction                 0.59 ps      0.30 ps
==========================================  ===========  ===========

3 Mutants of the output gain mend
=================================

``held_gain`` has no reset since ``e78bc51``, like ``held_i`` and ``held_q``;
the four mutants of its reset went with it. With ``$signed`` lines mutated
(``7882919``) the set has 8 mutants on 3 lines, none in control logic. With
the runs of ``release_05`` it caught 6: the inverted bit 0 of both partial
products survived. ``gain_round`` (``41e3049``) catches the one of the upper
product; the one of the lower product is dropped by the rounding sum without
a carry, so no output shows it (Verification Plan, section 5.2).

::

  all mutants:       7 of   8 caught ( 87.5 %, bar 85 %)
  control logic:   no mutant: the changed lines hold no control logic, so the bar of 70 % has nothing to judge (N/A)
  ECO MUTANTS PASS

The same check failed on the cases of ``tests/gen_cases.py
--without-windows`` (0 of 8 caught) and, in its instrument step, on a copy
of the patch whose ``held_gain`` line holds ``$countones``. ``make
eco-mutants-dac_iq`` gave 64 of 74 and 43 of 53, as before. ``make
eco-bench`` passed its fourteen runs, and ``make eco-bench-frozen`` saw
``dac_order``, ``gain_order`` and ``gain_round`` fail on the RTL before
their sets (``gain_round``: 20 errors, split samples).

4 Verdicts and checks
=====================

::

  SIGNOFF FAIL downlink_synth (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS beam_pair: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  power: PASS, levels: PASS (the top's run with --only power,levels, after the partition's)

The whole top run failed ``levels`` only because the partition had no
sign-off run of its own in that folder yet, and its power then held the
top's own 24.05 mW; both were judged again after the partition's run.

=========================================  =====================================================
Check                                      Result
=========================================  =====================================================
``make check-clock-levels``                pass: top clock-pin slew 57.1 ps at TT against 60 ps;
                                           insertion 432.1 ps at SS, block pins 225.2 ps
``make check-pins``                        pass, 344 of 344 pins equal to release 1.2's
``make flat-timing``                       pass: func SS +9.2 ps (``u_filter``), func FF hold
                                           +7.8 ps, shift met
``make scan-shift``                        pass, 12,601 and 86,235 flops on the chains
``make equiv LEVEL=downlink_synth``        exit 0, 18 s
``make check-handoff``                     VIEWS PASS, 0 of 670 at SS and FF
``make check-partition-views``             VIEWS PASS, 0 of 596 at SS, TT and FF
``make check-boundary-paths``              BOUNDARY PATHS PASS
=========================================  =====================================================

5 Record
========

``--record`` replaced the top's rows of ``mend_02`` in ``runs/signoff.csv``
(``e3a42b1``): setup slack +17.0 ps (+30.5 ps in ``mend_02``), hold +9.0 ps
(+8.4 ps), cell area 7,591.5 um2, wire length 468,654 um, 34,077 synthesized
cells, power 1,003.8 mW with the partitions. The ``rtl`` check left 366 of
33,497 compare points to 20,000 random cycles. The partition's final DEF is
``5f068b64...``, as in ``release_05``; the top's is ``5cf41c47...``
(SHA-256).
