.. ============================================================================
.. flat_01.rst : first flat timing of both levels
.. ============================================================================

==========================================
downlink_synth First Flat Timing
==========================================

1 Run
=====

The top's final netlist was timed with the six partitions as the
partition's final netlist and parasitics, each mode in a session of its own
at the slow and fast corners (``make flat-timing``). Parasitics of both
levels were extracted from their final databases with the kit's rules,
because no whole sign-off run had left its own yet. The results are given
below beside the top's own figures on the partition's views.

======  ======  ===========  ==========  ============  ================
Mode    Corner  Setup (ps)   TNS (ps)    Hold (ps)     Top alone (ps)
======  ======  ===========  ==========  ============  ================
func    SS      -111.2       -227.4      +20.2         -91.7, +32.5
func    FF      +96.3        0           +7.9          +114.5, +10.7
shift   SS      +130.5       0           +20.2         not timed
shift   FF      +406.1       0           +7.9          -2,616.0, +10.7
======  ======  ===========  ==========  ============  ================

2 Cause
=======

Three endpoints fail, all in ``func`` at the slow corner::

  -111.20 scan_in[0] -> u_part2/u_beam1.channel_i[11]$_SDFFE_PP0P_
  -93.69  scan_in[4] -> u_part5/u_beam1.channel_i[11]$_SDFFE_PP0P_
  -22.48  scan_in[0] -> u_part4/u_beam1.channel_i[11]$_SDFFE_PP0P_

The top's own flops are not on any chain yet, and its ``scan_in`` ports
drive the partitions' ``scan_in`` pins directly, three partitions to a port,
across the die. With the 285 ps budget of ``func`` the wire cannot reach the
first flop of a partition's chain. The flat figure is 19.5 ps worse than the
top's own, because the partition's view does not hold its wire from the pin
to that flop. The fix is the stitching of the top's chains, which registers
the partitions' chains behind top flops. No constraint is changed for it.

The worst path between registers is inside a partition, at +5.2 ps
(``u_part1/g_lane[3].u_lane.sum_ramp_low[19]`` to ``frq_doppler[7]``),
against +13.0 ps in the partition alone. Hold inside the partitions reads
+7.9 ps flat at the fast corner, the same as in the partition alone, so the
6 ps margin of the partition's repair was not used up.

The top alone reports -2,616 ps in ``shift`` at the fast corner, on
``rst_n``. The flat run, one mode a session, does not see that path, so it
comes from the top's own session, in which every mode is loaded at once.

3 Not checked
=============

The memories' timing rests on the kit's typical views with a 10 % derate and
is an estimate. The partition's port nets are annotated from the top's
parasitics up to the pin, and the layout tool warns that 296 of each
partition's nets are not joined to their drivers inside the partition's
file. The top's layout that was timed came from a rebuild that the first
run of the own checks started by mistake (``targets_01``).
