.. ============================================================================
.. views_01.rst : the partition's timing views against its layout
.. ============================================================================

=====================================================
Partition Views 1: the Views the Top Reads, Checked
=====================================================

1 Run
=====

``make check-partition-views`` ran in the main build folder at commit
``255f0a7``, on the partition layout of commit ``d0b92ea``. That DEF is equal,
byte for byte, to the partition DEF of the closing run ``closing_02``, and
the sign-off parasitics it read differ from that run's only in the date line
of their header. It took 429 s at four threads. At that commit the target
had no exclusion for ``test_mode``, which failed at both corners as
constrained in the view only; ``scripts/handoff/compare_views.py`` was run
again on the same tables with the exclusion that the target now carries,
which gave the lines below. ``handoff_03`` repeated the whole target on the
release layouts and parasitics with the same figures.

The target times the partition twice at SS and at FF in the functional
mode, and compares the two tables port by port, as ``make check-handoff``
does for the top's released views (``handoff_01``, ``handoff_02``):

- the block: the final DEF with ``constraints/beam_pair/func.sdc`` and the
  sign-off parasitics of that corner;
- the view: ``build/beam_pair/views/abstract.lef`` and
  ``build/beam_pair/views/CORNER.lib`` in a one-instance wrapper, under
  port constraints that move each budget's reference register to the
  partition's ``clk`` pin. These are the views the flow writes, one corner
  a session, and which the top's synthesis, layout and sign-off read.

The tolerance is 5 ps a port and 10 ps on the clock latency. ``test_mode``
is left out: the functional mode holds it at 0, the block has no path
through it, and the view gave 0 ps of arrival, required time and slack.

2 Result
========

The check ended with ``VIEWS FAIL`` and exit 1::

  SS      input arrival (setup)     ing_data[0]      625.34   623.70   -1.64    pass
  SS      input required (setup)    scan_in[0]       747.29   751.29   +4.00    pass
  SS      output arrival (hold)     scan_out[0]      296.26   315.38   +19.12   FAIL
  SS      output arrival (setup)    scan_out[3]      355.12   339.19   -15.93   FAIL
  SS      ports beyond tolerance    178 of 596 compared, 0 unconstrained       FAIL
  SS      clock latency clk early   mean of 12616 registers  165.05  160.11  -4.94  pass
  SS      clock latency clk late    mean of 12616 registers  196.25  201.28  +5.03  pass
  FF      output arrival (hold)     evt_underrun[2]  161.73   172.15   +10.42   FAIL
  FF      output arrival (setup)    scan_out[3]      193.43   184.96   -8.47    FAIL
  FF      ports beyond tolerance    178 of 596 compared, 0 unconstrained       FAIL
  VIEWS FAIL

Every input and every output's required time lies within 4 ps. The 178
ports beyond tolerance are every one of the partition's outputs, by the
view's output arrival alone:

======  ======================  ======================
Corner  late arrival (setup)    early arrival (hold)
======  ======================  ======================
SS      11.3 to 15.9 ps early   14.3 to 19.1 ps late
FF      6.7 to 8.5 ps early     8.3 to 10.4 ps late
======  ======================  ======================

3 Cause
=======

This is the fault that ``handoff_01`` found in the top's views. The
clock-to-output arcs carry the launching register's midway clock latency,
halfway between its early and late arrival, not its late latency in the
setup arc and its early latency in the hold arc. The registers that drive
``beam0_i[0]`` see the clock at 143.9 ps early and 172.2 ps late at SS, so
half of their spread is 14.2 ps, against 12.4 to 13.9 ps early and 14.3 to
15.9 ps late in the view. The partition's clock arrives from 151.6 to 209.4
ps at SS over its 12,616 registers, 164.9 ps early and 196.2 ps late on the
mean.

The errors of the view are optimistic both ways: the top's timer sees every
partition output up to 15.9 ps too early for setup and up to 19.1 ps too
late for hold at SS, and 8.5 ps and 10.4 ps at FF. The top's sign-off times
the partitions through these views, so its slack on the paths that start
at a partition output is optimistic by as much.

4 What stands in
================

The flat timing check (``make flat-timing``, in ``make own-checks``) reads
both final netlists and each level's parasitics, and times those paths
through the partition's own cells. On these layouts it passes in both modes
at SS and FF, by +1.8 ps of setup at SS and +7.8 ps of hold at FF
(``closing_02``, ``release_01``). That check, not the top's sign-off slack, is what holds
the paths from a partition output to the top's registers.

The correction that ``scripts/handoff/correct_view.py`` makes to the top's
views has not been applied to the partition's views in the flow. Doing so
changes what the top's synthesis and layout read, so the top would be laid
out and signed off again. Until then this check fails, and the miss is
listed in the README.

5 Not checked
=============

The TT view and the shift mode were not compared. The partition's abstract
was read by the timing tool's LEF reader only.
