.. ============================================================================
.. bp_signoff_01.rst : first clean whole sign-off run of the partition
.. ============================================================================

==============================
beam_pair Whole Sign-off Run 1
==============================

1 Run
=====

``signoff run signoff/beam_pair.toml --record -j 4`` ran on the layout built
from commit ``597a828`` with ``make final views LEVEL=beam_pair THREADS=8``
(synthesis to GDS in about five minutes). The run took 3,411 s and ended::

  SIGNOFF PASS beam_pair: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The figures of the run are in ``runs/signoff.csv``, which the sign-off
command writes under ``--record``.

2 Results
=========

The main items of the report are listed below.

=====================  =========================================================================
Item                   Report line
=====================  =========================================================================
setup, func, SS        0.014054 ns, ``part_chirp[32]`` to ``sum_chirp_low[40]`` in lane 3
hold, func, SS         0.020791 ns, ``gain_value[4]`` to ``sign_sine[4]/SI`` in lane 3
hold (all scenes)      0.00747 ns
drop/VDD               0.716 % (at most 1), 5.01 mV at lane 3's context clock buffer
drop/VSS               0.643 % (at most 1), 4.5 mV at the same place
power                  163.8 mW, workload run, func, TT
clock slew, TT         42.9 ps (at most 60)
mutants                29 of 30 caught (all), 19 of 20 (control)
coverage               98.84 % of lines, 96.735 % of branches
=====================  =========================================================================

The earlier failures are gone: the static drop (4.2 % before the context
macros had straps of their own), the V0.M1.AUX.3 marker (router M1 jogs), the
gate-level runs (assertions before the reset had ended) and the structure
item on ``test_mode`` (now listed as an unread input with its reason).

3 Not checked
=============

The deck ran on 50 of the 247 windows of the die. The three memories are
black boxes with no layout, so DRC and LVS take them as their LEF pins, and
their power is only what their Liberty views and the specification's count
give. The ``rtl`` check rests on 20,000 random cycles for 1,373 of 39,513
compare points (the chirp accumulators of the lanes). The two mutant
survivors (6 and 103) change state that no port shows, as Verification,
section 3.2, explains.
