.. ============================================================================
.. bp_cts_memory_clocks.rst : memory clock pins on the partition tree
.. ============================================================================

======================================
beam_pair Clock Tree and Memory Clocks
======================================

1 Runs
======

Four clock tree runs of ``beam_pair`` decided how the 27 memory clock pins
join the register tree. Each started from a placement of 12,601 scan flops
and repaired setup and hold in the ``func`` slow, ``func`` fast and
``shift`` fast scenes. The memory pins were taken off the clock before the
tree in every run, so that the tree builder could not give them a tree of
their own.

2 Cause and fix
===============

In the first run each memory pin was joined to the leaf net nearest to it.
The leaf buffers already drove up to 64 pins, and the memories' 25 fF clock
pins on top of them gave the slowest slew of the tree and pulled the skew
with them. The tree builder estimated a skew of 95.1 ps, a slew of 220.7 ps,
a setup slack of -203.1 ps and a hold slack of -217.6 ps, and the repair
inserted 3,589 hold buffers. The log lines are kept with the tool notes in
``tools/logs/bp_cts_memory_clocks.txt``.

Each memory then got a buffer of its own beside its pin edge. A BUFx4f on the
net above the nearest leaf buffer drove its 50 fF with a slew of 161 ps and
clocked the memory at 248 ps against the registers' 190 ps at the slow
corner, and hold repair at the memory inputs (50 ps hold time) added 2,746
buffers. A BUFx12f fed two levels above the leaf clocked the memories about
40 ps before the registers and needed only 950 hold buffers, but the clock
report on the routed layout showed nine memory buffers on one level-1 trunk
net, whose slew reached 90 ps at the typical corner.

The kept structure is a BUFx12f on the net above the nearest ungated leaf
buffer. The memories then arrive within the registers' spread, and every
pin of the tree stays under 50 ps at the typical corner, for 314 more hold
buffers than the early tap.

3 Results
=========

The four runs are compared below. Tree latency is the tree builder's own
estimate before the memories join. Memory arrivals are late arrivals at the
slow corner, on placement estimates for the second run and on the extracted
routed layout for the last two. Slacks are on placement estimates after
repair at the hold margin shown.

=========================  ==========  ==========  ==========  ==========
Figure                     Leaf nets   BUFx4f      BUFx12f,    BUFx12f,
                                       one level   two levels  one level
=========================  ==========  ==========  ==========  ==========
Memory clock slew (SS)     220.7 ps    161.6 ps    50.0 ps     49.5 ps
Tree latency (SS)          180-192 ps  180-192 ps  188-197 ps  188-201 ps
Memory arrival (SS)        -           249 ps      141-183 ps  172-199 ps
Worst tree slew (TT)       -           -           90.1 ps     48.8 ps
Hold margin                10 ps       10 ps       10 ps       6 ps
Hold buffers               3,589       2,746       950         1,264
Worst setup slack          +18.0 ps    +15.6 ps    +12.8 ps    +16.1 ps
=========================  ==========  ==========  ==========  ==========

4 Not checked
=============

The first two runs read a placement that was made again from a new netlist
during the work, so their counts are not exactly comparable with the last
two. Their trees were not routed, and the tree slew at typical was measured
only for the last two. The memories' timing rests on typical-only views with
a 10 % derate and is an estimate.
