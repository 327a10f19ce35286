.. ============================================================================
.. flat_02.rst : cause of the flat-timing miss at the slow corner
.. ============================================================================

==============================================
downlink_synth Flat Timing, Cause of the Miss
==============================================

1 Comparison
============

The worst flat path, ``u_part1/g_lane[3].u_lane.sum_ramp_low[19]`` to
``frq_doppler[7]``, was timed twice in the layout tool at the slow corner,
with the partition's final netlist and the same parasitics file
(``build/checks/beam_pair/parasitics/final.spef``). Run (a) linked
``beam_pair`` alone with ``constraints/beam_pair/func.sdc``. Run (b) set up
the flat top as ``scripts/flat_timing.tcl`` does (top netlist and SPEF, the
partition's SPEF read with ``-path`` for each of the six instances, the
memory derate). Both read the SS libraries of the flat check. The path was
reported with ``report_checks -format full_clock_expanded -fields {slew cap
input_pins}`` and every arc with ``report_dcalc``. The slack is +23.60 ps
alone and -28.96 ps flat.

The table below sets the two runs side by side. Delays are in ps and
include the 5 % late derate. Slews and loads of every data pin are equal in
both runs, except downstream of the first carry arc, where the flat slews
are up to 2 ps larger.

=====================================  ===========  ==========  ==========
Item                                   (a) alone    (b) flat    change
=====================================  ===========  ==========  ==========
Launch clock at ``sum_ramp_low[19]``   189.50       394.87
Capture clock at ``frq_doppler[7]``    159.02       338.50
Clock reconvergence credit             19.97        45.86
Clock term (capture - launch + CRPR)   -10.51       -10.51      0
Clock to Q, 6 gates, first adder       359.54       359.54      0
``_066831_`` CI to CON                 34.45        42.58       +8.13
``_066833_`` CI to CON                 36.77        45.59       +8.82
``_066834_`` CI to CON                 38.77        47.80       +9.03
``_066836_`` CI to CON                 43.85        52.62       +8.77
``_066837_`` CI to CON                 38.33        47.41       +9.08
``_066839_`` CI to CON                 36.52        45.24       +8.72
Inverter, XOR, wires                   46.68        46.68       0
Data path from the launch clock pin    634.91       687.47      +52.56
Setup slack                            +23.60       -28.96      -52.56
=====================================  ===========  ==========  ==========

The whole gap is in the six carry arcs of the adder chain. Each one carries,
in the flat run only, an added term of the layout tool's delay calculation
for inputs of a gate that switch together: 7.74 ps for a falling and 8.33 ps
for a rising carry input before the derate, with 1.7 to 4.2 ps of added slew.
The table value, the driver's Pi model and the effective load of each arc
are equal in both runs (``_066831_``, CI falling: 32.81 ps from the table at
54.22 ps input slew and 0.656 fF). The clock paths differ by the top's trunk
(205.4 ps late, 179.5 ps early at the partition's pin), but the part below
the partition pin is the same tree with the same slews, and the credit for
the common path removes the rest, so the clock term is equal to 0.01 ps.

2 Annotation
============

``report_parasitic_annotation -report_unannotated`` gives the same
coverage in both runs. The lines of the new check on the flat run are::

  PASS  annotation_func_SS_top        46,396 nets,   46,360 annotated, 0 not, 0 joined wrongly, 36 without load or wire
  PASS  annotation_func_SS_u_part1    64,548 nets,   64,294 annotated, 0 not, 0 joined wrongly, 254 without load or wire

The 254 drivers without parasitics in each partition (and 254 in the
partition alone) are unused adder carries and sums, unused memory
outputs and one buffer output, none with a load, so extraction wrote no section
for them. No driver is partly annotated. The 1,189 top nets that reach a
partition pin have, in the timer, exactly the wire capacitance of the top's
section plus the partition's port sections (for example
``clock_branch_west_clock``: 6.666 fF plus 2 x 5.511 fF, timed as
17.688 fF), so every port net is joined once and at the pin. The earlier
note of 296 nets per partition not joined to their drivers (``flat_01``)
does not occur with the present files.

3 Cause
=======

Three further runs isolate the trigger:

- The partition alone with the top trunk's delay as source latency (179.5
  ps early, 205.4 ps late): +23.60 ps, no added term.
- The partition as the only instance of a plain wrapper, with the
  partition's own SDC at the wrapper's ports and the same SPEF read with
  ``-path``: -28.96 ps, with the added term on all six carry arcs.
- The same pair without any parasitics: +41.77 ps alone, -2.38 ps in the
  wrapper.

The added delay therefore follows from the partition being an instance
below a level of hierarchy, not from the top's clock, the top's parasitics
or the joining of the files. Its assignment is not stable. Over all 3,114
adders of the partition, 166 get the term alone and 173 in the flat run,
and the six copies of the same layout get it on different numbers of the
six carry arcs of this path: all six in ``u_part1``, five in ``u_part2``,
four in ``u_part0``, three in ``u_part4`` and two in ``u_part3`` and
``u_part5``. That spread, not the top's clock, is why the same partition
path reads from -28.96 ps to +5.90 ps across the copies. With the tool's
treatment of such inputs turned off, the flat path reads +28.32 ps, but
that also removes a term that the partition's own timing counts on
``_066816_``, whose A1 and B1 pins share one net (4.6 ps).

By the tool's own description, an input that arrives long before the
switching one does not count. On ``_066831_`` the A input settles 191 ps before the late carry in both runs, so the
term is pessimistic for this chain, and the sign-off command does not count
it at either level. The flat check counts it, so the partition's repair
needs the margin below if the check is to pass as it stands.

4 Margin for the Partition
==========================

The six failing paths of the flat run are listed below against the same
path in the partition alone. The margin is the slack that the partition's
own timing must show on that path for the flat copy to meet (alone slack
minus flat slack).

=================================  ===========  ===========  ==========
Path (``g_lane[3].u_lane``)        Alone (ps)   Flat (ps)    Margin
=================================  ===========  ===========  ==========
``u_part1``, to ``frq_doppler[7]``  +23.60       -28.96       52.6
``u_part2``, to ``frq_doppler[7]``  +23.60       -20.83       44.4
``u_part1``, to ``frq_doppler[6]``  +32.51       -16.90       49.4
``u_part0``, to ``frq_doppler[7]``  +23.60       -11.97       35.6
``u_part2``, to ``frq_doppler[6]``  +32.51       -8.77        41.3
``u_part4``, to ``frq_doppler[7]``  +23.60       -2.51        26.1
=================================  ===========  ===========  ==========

One layout serves all six copies, so the repair must give 52.6 ps on the
path to ``frq_doppler[7]`` and 49.4 ps on the path to ``frq_doppler[6]``,
that is 29.0 ps and 16.9 ps more than today. As a rule, the repair must
allow about 9 ps for every adder carry arc of a chain, because any of them
can get the term after a change.

5 Annotation Check
==================

``scripts/flat_timing.tcl`` now writes per level, for each mode and
corner, the drivers, those annotated, those without parasitics that have a
load, those without load, and those partly annotated (``MODE_CORNER.annotation``),
and the wire capacitance of every net that reaches a partition pin
(``MODE_CORNER.joins``). ``scripts/check_flat_timing.py`` fails a level with
any driver that has a load but no parasitics, any partly annotated driver,
or any net at a partition pin whose timed wire capacitance differs by more
than 0.1 % (at least 0.005 fF) from the sum of its sections in the two files.
A report that is missing or that lacks the counts also fails.

The check was seen to fail on a copy of the partition's SPEF without the
section of the carry net ``_022069_`` (on the path above) and without the
port net of ``time_now[0]``. The run of ``func`` at SS on that copy gave::

  FAIL  annotation_func_SS_u_part1    64,548 nets,   64,293 annotated, 1 not, 1 joined wrongly, 254 without load or wire
        unannotated u_part1/_066829_/CON
        net1428: 14.0066 fF timed, 14.0066 fF in the files, 2 pins without a port section

with the same line for each of the six partitions and exit status 1. The
timer itself counts no driver as partly annotated when a port section is
missing, and simply leaves the partition's side of the net without wire,
so the sum of sections is the only test that sees such a net.

6 Flat Figures
==============

All four runs were made with the changed scripts on the same inputs as
``own_checks_03``, into ``build/flat_cmp/flat_check``. The figures of
timing are unchanged, and every level passes the annotation check in every
run.

The results of the four runs are given below, beside the top's own timing
on the partition's views.

======  ======  ==========  ==========  ==========  ==================
Mode    Corner  Setup (ps)  TNS (ps)    Hold (ps)   Top alone (ps)
======  ======  ==========  ==========  ==========  ==================
func    SS      -29.0       -89.9       +21.0       +8.6, +28.7
func    FF      +156.6      0           +7.6        +164.6, +8.6
shift   SS      +115.7      0           +21.0       +115.7, +28.7
shift   FF      +416.3      0           +7.6        +416.3, +8.6
======  ======  ==========  ==========  ==========  ==================

7 Not Checked
=============

The TT runs were not made. Why the tool assigns the added term differently
below a level of hierarchy could not be traced further, because its rule is
not published. A partition repaired with the margin above has not been
built, and no level was rebuilt for this record.
