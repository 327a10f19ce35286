.. ============================================================================
.. dls_cts_trunk.rst : top clock trunk, register balance and repair
.. ============================================================================

=====================================
downlink_synth Clock Trunk and Repair
=====================================

1 Run
=====

The first clock stage of the top built the trunk from the ``clk`` pin along
the spine with LVT buffers (``BUFx16f``, repeaters every 100 um) and ran the
tree builder on the top's registers with the partition pins held off. The
partition views were written from the partition's clock tree stage, because
the placed views give the partition's ``clk`` pin 4.5 to 6.1 pF and no clock
tree path, which no branch buffer can drive.

2 Cause and fix
===============

The LVT trunk reached the partition pins in 259 to 280 ps at the slow corner,
against the limit of 250 ps. With 100 um spacing the arms got two repeaters,
so the centre arm, which folds back over the west arm's positions, ended 18 ps
later than the outer ones. The trunk is now SLVT with repeaters every 150 um,
which gives five cells from the pin to each partition.

The first repair after the tree aimed at the worst end, a top ``scan_in`` port
that reaches a partition's ``scan_in`` pin without a register on the way
(-531 ps), and at the shift-mode bound on ``rst_n`` (-2,659 ps). The repair
reported that it took the target to be out of reach, and then resized 26,456
instances: 1,866 sized up, 0 sized up to match, 4,705 sized down and 19,885
moved to another threshold voltage.

It then traded slack away on paths that had met. With the repair told to
close the ends within reach, only 13 endpoints still fail (542 before), for
1.63 % more area. The repair's log lines are kept with the tool notes in
``tools/logs/dls_cts_trunk.txt``.

3 Results
=========

The trunk builds are compared below, at the slow corner on estimated wires.

==============================  ============  ============  ============
Trunk                           LVT, 100 um   SLVT, 100 um  SLVT, 150 um
==============================  ============  ============  ============
Cells from pin to partition     7             7             5
Arrival at partition pins (ps)  258.9-280.0   222.5-241.0   205.2-208.3
Skew across the six (ps)        21.1          18.5          3.1
==============================  ============  ============  ============

The repair is compared below (partition views from its clock tree stage).

========================  ==================  ====================  =====================
Figure                    Before repair       Repair by worst end   Repair of ends within
                                                                    reach
========================  ==================  ====================  =====================
Setup WNS, slow (ps)      -524.8              -207.5                -193.2
Setup TNS, slow (ps)      -4,871              -47,816               -1,261
Failing ends, slow        25                  542                   12
Hold WNS, fast (ps)       -47.6               9.8                   6.7
========================  ==================  ====================  =====================

The register tree's mean arrival was 339.1 ps, and four delay buffers ahead
of its root brought it to 407.3 ps against the target of 404.0 ps (partition
pins at 212.2 ps and the partition's own tree at 191.8 ps).

4 Not checked
=============

The 12 failing ends at the slow corner are the partitions' ``scan_in`` pins,
which the RTL drives straight from the top's ports, and the shift-mode end is
the ``rst_n`` bound of the constraints. Neither can be closed in the layout.
The partition views in this run were written from the partition's clock tree
stage with estimated wires, so its latency is an estimate.
