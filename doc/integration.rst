.. ============================================================================
.. integration.rst : notes for chip integration of downlink_synth
.. ============================================================================

===============================================
downlink_synth Integration Notes
===============================================

1 Block in the chip
===================

The chip carries two ``downlink_synth`` blocks, one per polarization. Each
block is a hard macro of two levels: six ``beam_pair`` partitions in two rows
of three, with the top's own logic in the spine between the rows. The packet
engine abuts the west edge and the DAC interface the east edge. The block
uses M1 to M7 for its signals and M8 and M9 for its power mesh, and leaves
every fourth M7 track free for the chip's nets (section 6).

The outline is given below (Floorplan and Power Plan, section 2.2).

====================  =====================  ========================================
Item                  Value                  Note
====================  =====================  ========================================
Die                   595.296 x 294.570 um   175,356 um2, origin at the lower left
Partition             189.216 x 129.060 um   bottom row R0, top row MX
Spine                 590.976 x 32.130 um    between the two rows of partitions
Routing layers        M1 to M7               the partitions M1 to M6
Power layers          M8, M9                 supply pins on M9
====================  =====================  ========================================

Every signal pin lies within the spine's height, on the west or east edge, on
M4 or M6. The pin groups are listed below (Floorplan and Power Plan,
section 2.3). The abstract gives the exact place of every pin.

=======================================================  =====  =====  ========  ====================
Pins                                                     Count  Edge   Layers    y (um)
=======================================================  =====  =====  ========  ====================
``clk``                                                  1      west   M6        147.280
``s_axis_*``                                             142    west   M4, M6    150.396 to 162.492
``time_base``, ``apb_*``, ``pclk``, ``presetn``,         166    west   M4, M6    131.920 to 145.980
``rst_n``, ``scan_*``, ``test_mode``
``dac_*``                                                33     east   M4, M6    143.004 to 148.860
``VDD``, ``VSS``                                         2      top    M9        the M9 straps
=======================================================  =====  =====  ========  ====================

2 Clock
=======

The clock insertion delay from the ``clk`` pin to any flip-flop, across both
levels, must stay within 650 ps. The chip balances the block against the
packet engine and the DAC interface with this delay. The port budgets of
section 3 count from the mean clock arrival at the block's registers, so the
chip should take that mean as the block's clock latency.

The figures below are late arrivals on extracted wires, derates included,
from the flat timing of both final layouts in the own checks of run
``release_02`` (release 1.1). The top of release 1.2.1 is laid out anew, and
its own figures are given in section 13; the partition's are unchanged.

======  ==============  ==============  =============  ==============  ==============
Corner  ``clk`` pin to  Partition pin   ``clk`` pin    Mean of the     ``pclk`` pin
        partition pins  to registers    to any flop    ``clk`` flops   to its flops
======  ==============  ==============  =============  ==============  ==============
SS      224.0 ps        194.7 ps        420.5 ps       403.2 ps        69.5 to 75.7 ps
TT      186.2 ps        147.0 ps        333.2 ps       318.2 ps        51.8 to 56.3 ps
FF      166.7 ps        120.7 ps        287.4 ps       272.2 ps        41.4 to 45.1 ps
Limit   250 ps          350 ps          650 ps
======  ==============  ==============  =============  ==============  ==============

The largest clock-pin slew at the typical corner is 45.8 ps against 60 ps
(run ``release_02``). The corners are those of the kit's libraries: SS at
0.63 V and 100 C, TT at 0.70 V and 25 C, FF at 0.77 V and 0 C.

``pclk`` is asynchronous to ``clk``. Every crossing between the two passes a
synchronizer or a handshake inside the block, so the chip needs no timing
relation between them.

3 Port budgets
==============

The block's constraints set the time that each port leaves to the chip,
counted from the mean clock arrival at the block's registers (Timing
Constraints, section 3.2). For an input, the budget is the time that the
chip may take from the clock edge to the pin. For an output, it is the time
that the chip may take from the pin to its capturing register before the
next edge. Every minimum delay is 0. The ``func`` budgets are listed below.

========================================================  ====  ======  ========  ========
Ports                                                     Dir   Clock   Max (ps)  Edge
========================================================  ====  ======  ========  ========
``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tdest``,    in    clk     285       west
``s_axis_tuser``
``s_axis_tready``                                         out   clk     285       west
``time_base``                                             in    clk     390       west
``dac_i``, ``dac_q``, ``dac_valid``                       out   clk     250       east
``apb_psel``, ``apb_penable``, ``apb_pwrite``,            in    pclk    5,000     west
``apb_paddr``, ``apb_pwdata``
``apb_prdata``, ``apb_pready``, ``apb_pslverr``           out   pclk    5,000     west
``scan_in``                                               in    clk     285       west
``scan_out``                                              out   clk     285       west
========================================================  ====  ======  ========  ========

In ``shift`` the functional ports keep these budgets, and the tester's pins
take 3,000 ps each way, listed below.

================================  ====  ======  ========
Ports                             Dir   Clock   Max (ps)
================================  ====  ======  ========
``scan_in``, ``rst_n``            in    clk     3,000
``presetn``                       in    pclk    3,000
``scan_out``                      out   clk     3,000
================================  ====  ======  ========

The budgets assume that every input is driven by a ``BUFx4_ASAP7_75t_L`` or
stronger and that every output drives at most 5 fF. The resets are bounded
inside the block by one period of their clock in ``func`` and by the shift
period in ``shift`` (Timing Constraints, section 5).

4 Time base
===========

``time_base`` comes from the chip's timing unit across the die and must count
``clk`` cycles, one per cycle. Both blocks of the chip must get the same
value in the same cycle, because the frame timing, the IFFT rotation and the
``dac_valid`` phase of each block follow from it. The two blocks then stay in
step through any reset of either one.

5 Power
=======

``VDD`` and ``VSS`` are pins on the M9 straps of the block's mesh, which the
chip's grid joins from above. The straps are listed below
(``flow/downlink_synth/config.tcl``). Positions are strap centres from the
block's lower left corner.

=====  ==========  ==========  ==========  ================  ======================================
Layer  Direction   Width (um)  Pitch (um)  Straps            Centres (um)
=====  ==========  ==========  ==========  ================  ======================================
M9     vertical    1.6         5.4         110 VSS, 109 VDD  VSS at x = 3.160 + 5.4 k, VDD at
                                                             x = 5.860 + 5.4 k, from y = 2.151 to
                                                             292.419 (VSS) and 292.860 (VDD)
M8     horizontal  1.6         5.4         one pair a pitch  inside the block, joined to M9 by
                                                             via arrays
=====  ==========  ==========  ==========  ================  ======================================

The block draws 1,003.8 mW in the sustained workload at the typical corner
(run ``release_06``), 979.8 mW of it in the six partitions (run
``release_02``, whose partition layout is unchanged), which is 1.43 A at
0.70 V.

The static drop of the block is limited to 3 % of the supply on each rail,
from the M9 pins to any cell. It is shared between the levels, because their
drops add: 2 % at the top and 1 % inside each partition. Each analysis holds
its level's supply pins (M9 at the top, the M6 straps of the partition) at the
nominal supply and runs at the typical corner. The results are listed below.

==================  ================  ================  ================  ===================
Level               Limit             Drop VDD          Drop VSS          Run
==================  ================  ================  ================  ===================
Top                 2 % (14.0 mV)     1.141 %, 7.99 mV  1.148 %, 8.04 mV  ``release_06``
Partition           1 % (7.0 mV)      0.511 %, 3.58 mV  0.550 %, 3.85 mV  ``release_02``
Both levels, sum    3 % (21.0 mV)     1.65 %, 11.6 mV   1.70 %, 11.9 mV
Left to the chip                      1.35 %, 9.4 mV    1.30 %, 9.1 mV
==================  ================  ================  ================  ===================

The sums are upper bounds, since the worst places of the two levels do not
coincide. The chip's grid may therefore drop up to 9.4 mV on ``VDD`` and
9.1 mV on ``VSS`` at the block's M9 pins, at the typical corner and the
workload's power, before any cell sees more than 3 %.

6 Routing over the block
========================

Every fourth M7 track over the block, counted from the die's first M7 track
(index 0 mod 4), is reserved for the chip's nets crossing it. M7 runs
vertically. The reserved tracks are listed below, in the block's coordinates.

==================================  ============================================
Item                                Value
==================================  ============================================
M7 tracks of the block              9,302 from x = 0.016 um at a pitch of 0.064 um
Reserved tracks                     2,326, x = 0.016 + 0.256 k um (k = 0 to 2,325)
Wire on a reserved track            M7, 0.032 um wide, centred on the track
Block shapes on reserved tracks     none, signal, clock or power
==================================  ============================================

The abstract blocks M1 to M7 over the whole block and leaves the reserved M7
tracks open, so the chip's router can use them and nothing else. The
reserved-track report of run ``rule_reports_01`` lists every reserved track
with no block shape on it, the partitions' shapes taken to each of their six
placements. The block's own M7 carries its power stripes on tracks of index
1 and 5 mod 8 and its signals on the other free tracks, so the tracks next to
each reserved track may hold block metal.

7 Resets and bring-up
=====================

``rst_n`` and ``presetn`` are asynchronous to assert and synchronized inside.
The Interface Specification, section 5, gives their minimum lengths (16
``clk`` and 4 ``pclk`` cycles) and the first transfer that each port accepts
afterwards. Software can read ``STATUS.CORE_RESET`` and ``STATUS.READY``
through APB at any time, including while the core is in reset, and configure
the core-domain registers once ``STATUS.CORE_RESET`` reads zero.

8 Test
======

Every flip-flop of the block is a scan flip-flop, except the two asynchronous
stages of each of the four reset synchronizers, which stay off the chains.
The test ports select the two modes listed below.

=========  ===========  =============  ==============================================
Mode       ``scan_en``  ``test_mode``  Use
=========  ===========  =============  ==============================================
``func``   0            0              operation, ``clk`` at 1.4 GHz
``shift``  1            1              scan shift at 100 MHz on ``clk`` and ``pclk``,
                                       reset synchronizers bypassed
=========  ===========  =============  ==============================================

With ``test_mode`` at 1 the reset synchronizers are bypassed, so ``rst_n``
and ``presetn`` act at once on their registers and the tester controls them
as synchronous inputs.

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. Each chain starts with a
band of the spine's flops and passes three partition chains of 3,150 or 3,151
flops, east to west (Floorplan and Power Plan, section 2.9). The chains of
the final layout of release 1.2.1 are listed below (run ``release_06``).
Every flop inverts, so the data shifted out is the data shifted in, inverted
when the chain length is odd.

=====  =======  =========  ===================================  =========
Chain  Length   Top flops  Partition chains, in order           Out
=====  =======  =========  ===================================  =========
0      10,779   1,326      ``u_part5/1 u_part4/1 u_part3/1``    inverted
1      10,779   1,329      ``u_part5/3 u_part4/3 u_part3/3``    inverted
2      10,780   1,330      ``u_part5/2 u_part4/2 u_part3/2``    unchanged
3      10,780   1,330      ``u_part5/0 u_part4/0 u_part3/0``    unchanged
4      10,779   1,326      ``u_part2/1 u_part1/1 u_part0/1``    inverted
5      10,779   1,329      ``u_part2/0 u_part1/0 u_part0/0``    inverted
6      10,779   1,329      ``u_part2/3 u_part1/3 u_part0/3``    inverted
7      10,780   1,330      ``u_part2/2 u_part1/2 u_part0/2``    unchanged
=====  =======  =========  ===================================  =========

The chains hold 86,235 flops in all, so one load takes 10,780 shift cycles
(107.8 us at 100 MHz). The 121 flops of the ``pclk`` domain form one segment
of chain 5 (positions 26 to 146 of the layout's chain report), between two lock-up latches
(``DLLx1_ASAP7_75t_R``, transparent while their clock is low):
``scan_lockup_pclk_in`` on ``clk`` ahead of it and ``scan_lockup_pclk_out``
on ``pclk`` after it. Both ``pclk`` and ``clk`` must therefore pulse in every
shift cycle, and both scan ports of chain 5 stay on ``clk``. The simulated
shift of run ``release_06`` passed 128 bits through every chain of both
levels.

9 Hand-off files
================

``make handoff`` writes the hand-off folder. Its files are listed below.

=============================================  ===============================================  ==============================
File                                           Contents                                         Use
=============================================  ===============================================  ==============================
``gds/downlink_synth.gds``                     block layout with the six partitions merged      chip GDS, DRC and LVS
``gds/beam_pair.gds``                          partition layout                                 hierarchical DRC and LVS
``lef/downlink_synth.lef``                     outline, pins, M1 to M7 blockages with the       chip floorplan and routing
                                               reserved M7 tracks left open, M8 and M9 power
                                               pins
``lef/beam_pair.lef``                          partition abstract                               reading the block by level
``lib/downlink_synth_{SS,TT,FF}.lib``          timing views of the block in ``func``            chip timing
``lib/beam_pair_{SS,TT,FF}.lib``               timing views of the partition                    timing the block by level
``netlist/{downlink_synth,beam_pair}.v``       logical netlists                                 simulation, equivalence,
                                                                                                timing
``netlist/{downlink_synth,beam_pair}.phys.v``  netlists with fill and tap cells                 LVS, power analysis
``spef/``                                      parasitics per level and corner                  flat chip timing
``sdc/``                                       constraints by mode, and the block-boundary      chip timing of the ports
                                               constraints
``db/{downlink_synth,beam_pair}.odb``,         routed layout databases                          ECOs, extraction
``def/*.def``
``MANIFEST.tsv``                               size and checksum of every file                  check of a copy
=============================================  ===============================================  ==============================

The kit has no layout of the three SRAM macros, so they stay empty cells in
the GDS, and DRC and LVS take them as their LEF pins. The chip must add their
layouts.

10 Not checked in this release
==============================

The items below were not checked, or rest on estimates.

- The SRAM macros have timing views at the typical corner only. Timing at SS
  and FF uses them with a 10 % derate each way, so the memory paths at those
  corners are estimates.
- The DRC deck samples windows of the die: 360 of 1,800 at the top and 50 of
  247 in the partition. The other windows were not checked.
- The memories are black boxes in DRC and LVS, and their power is that of
  their Liberty views plus the specification's figure per macro.
- Flat timing of both levels meets setup and hold in both modes at SS and
  FF, by +9.2 ps of setup at the slow corner (run ``release_06``), on a
  path of the top's polyphase filter. It is the project's
  own check in the layout tool's timer, on that tool's extraction. It also
  adds a term for inputs that switch together on some adder carry arcs of
  the partitions that neither level's sign-off counts (run ``flat_02``).
- The partition's timing views (``lib/beam_pair_*.lib``) are those that the
  flow's view correction stage writes. The layout tool's timing-model writer
  builds each clock-to-output arc without the constraints' timing derates,
  so the stage adds to each output's setup and hold arcs, edge by edge, the
  difference between its arrival with the partition's 5 % derates and
  without them. The views agree with the partition's layout within 5 ps at
  every port at SS, TT and FF (``make check-partition-views``, run
  ``release_06``). Their arcs hold the partition's 5 % derates, so a chip
  that times the block by level sets the derates of those cells to 1, as
  the block's constraints do (Timing Constraints, section 2). Across the
  partition pins the top's slack through the views agrees with flat timing
  within 5 ps in both modes (``make check-boundary-paths``, run
  ``release_06``). The views are written in the functional mode only; the
  shift mode reads them at the scan ports.
- The block's constraints source the sign-off command's helper for the mean
  clock arrival. A chip flow without it reads the boundary constraints of
  ``sdc/`` instead, which give the same budgets as plain delays.
- The top's timing views (``lib/downlink_synth_*.lib``) are corrected in
  the same way, and their clock tree paths give the mean arrival at the
  top's own registers. ``make check-handoff`` times them in a one-instance
  wrapper against the top's final layout and sign-off parasitics at SS and
  FF (run ``release_06``): VIEWS PASS, 0 of 670 ports beyond tolerance,
  every output within 0.69 ps at SS and 0.40 ps at FF. TT and the shift
  mode of the top's views were not compared.
- The reserved-track report checks that no block shape overlaps a reserved
  track. The spacing of a chip wire on that track to block metal on the
  neighbouring tracks rests on the M7 track pitch and was not checked with a
  chip wire in place.
- The clock figures of section 2 come from the project's own flat timing, not
  from the released timing views.

11 Release 1.2
==============

Release 1.2 is signed off: in run ``release_04``, from a clean checkout of
``4cb18c3``, the sign-off command passed the release 1.2 top at the release
bars (SIGNOFF PASS, 31 checks), after the partition and the release 1.1
top. Release 1.2 adds ``CTRL.IQ_SWAP`` and ``CTRL.Q_NEGATE`` (Interface
Specification, section 3.1). Both reset to 0, which gives the sample order
and sign of release 1.1, so software that never writes them sees no change.
The block is an ECO of the routed release 1.1 top. Its ports, pins, pin
order and outline are those of release 1.1, which the sign-off command's
``frozen`` check confirms on the DEFs (0 changes each), and the released
abstract ``lef/downlink_synth.lef`` is equal, byte for byte, to that of
release 1.1. The partition is release 1.1's.

The hand-off files of the two releases compare as follows (``make
handoff`` of release 1.1 and ``make handoff-eco`` of release 1.2, in run
``eco_01``; the release 1.2 hand-off was built again in run ``release_04``
on equal layouts, and ``make check-handoff-eco`` passed there with 0 of 670
ports beyond tolerance).

==================================================  ===============  ==========================================
Files                                               Release 1.2      Why
==================================================  ===============  ==========================================
``lef/downlink_synth.lef``, ``lef/beam_pair.lef``   equal            pins, outline and blockages unchanged
``def/beam_pair.def``, ``db/beam_pair.odb``,        equal            partition unchanged
``netlist/beam_pair*.v``, ``lib/beam_pair_*.lib``,
``sdc/beam_pair_*.sdc``
``sdc/downlink_synth_func.sdc``,                    equal            constraints unchanged
``sdc/downlink_synth_shift.sdc``
``def/``, ``db/``, ``gds/``, ``netlist/`` of the    differ           the ECO's cells and wires
top
``lib/downlink_synth_*.lib``,                       differ           new timing arcs' values from the new
``sdc/downlink_synth_boundary_*.sdc``                                layout; the same ports and arcs
``spef/``                                           differ           extracted again by the sign-off run
``gds/beam_pair.gds``                               same layout      streamed again, so only the time stamps
                                                                     of its records differ
==================================================  ===============  ==========================================

The scan chains of the top gain the six new flops: chain 6 has 10,781 flops
(four more, after ``u_dac.enable_stage`` and ``u_dac.enable_local``) and
chain 7 10,779 (two more, after ``u_apb.out_enable``), so one load takes
10,781 shift cycles. Both chains still shift the data out inverted. The
clock, power and drop figures of sections 2 and 5 move by less than their
last digit, apart from the insertion delay at SS (422.1 ps, against 420.5
ps).

12 Release 1.3
==============

Release 1.3 is the block of release 1.2 in a smaller outline. Its function,
registers, ports and port budgets are those of release 1.2, and both levels
are laid out anew (Floorplan and Power Plan, section 14). The tree builds
its top from the sources of release 1.2.1, but the compact layouts that
this section describes (run ``compact_01``) were made from release 1.2's,
before the output gain mend, and have not been made again. Its partition is
at 89.58 % utilization, against the specification's start at 63 %. Release 1.3 is not
yet released: its first whole sign-off (run ``compact_01``) passed both
levels, and the partition views check (23 of 596 ports beyond 5 ps at SS)
and the boundary path check (14 paths) failed, so the partition's views of
this build must not be taken for timing closure at the chip level until
that is closed.

The outline is given below, beside that of release 1.2.

====================  =====================  =====================  =================================
Item                  Release 1.2            Release 1.3            Note
====================  =====================  =====================  =================================
Die                   595.296 x 294.570 um   495.936 x 249.210 um   123,592 um2, origin at the lower
                                                                    left
Partition             189.216 x 129.060 um   162.432 x 106.380 um   bottom row R0, top row MX
Spine                 590.976 x 32.130 um    491.616 x 32.130 um    between the two rows
Channels              11.664 um              2.160 um               no cells
Routing layers        M1 to M7               M1 to M7               the partitions M1 to M6
Power layers          M8, M9                 M8, M9                 supply pins on M9
====================  =====================  =====================  =================================

The partitions stand at the positions below (lower left corners in um).

============  ========  ========  ======
Instance      x         y         Orient
============  ========  ========  ======
``u_part0``   2.160     2.160     R0
``u_part1``   166.752   2.160     R0
``u_part2``   331.344   2.160     R0
``u_part3``   2.160     140.670   MX
``u_part4``   166.752   140.670   MX
``u_part5``   331.344   140.670   MX
============  ========  ========  ======

The pins keep their groups, edges and layers, within the spine's height,
which is 16.22 um lower than in release 1.2. Their positions are listed
below; the abstract gives the exact place of every pin.

=======================================================  =====  =====  ========  ====================
Pins                                                     Count  Edge   Layers    y (um)
=======================================================  =====  =====  ========  ====================
``clk``                                                  1      west   M6        124.560
``s_axis_*``                                             142    west   M4, M6    126.672 to 139.740
``time_base``, ``apb_*``, ``pclk``, ``presetn``,         165    west   M4, M6    109.116 to 123.516
``rst_n``, ``scan_*``, ``test_mode``
``dac_*``                                                33     east   M4, M6    121.808 to 126.588
``VDD``, ``VSS``                                         2      top    M9        the M9 straps
=======================================================  =====  =====  ========  ====================

Every fourth M7 track over the die stays free for the chip's nets, as in
release 1.2 (1,938 reserved tracks of the smaller die). The scan chains keep
their ports and lengths (86,223 flops on eight chains, 10,778 cycles a load).

13 Release 1.2.1
================

Release 1.2.1 is release 1.2 with one ``OUT_GAIN`` for both rails of every
output sample, as Interface Specification, section 1.5, requires of a write
while samples flow. Its registers, ports, port budgets and reset values are
those of release 1.2, and software sees no other change. The top is laid
out anew from the patched sources on the partition of release 1.1, whose
layout is unchanged (its DEF, netlist, GDS and abstract equal those of
release 1.2); the partition's timing views carry the derate correction of
section 10 in their clock-to-output arcs.

The outline, the partitions' places and every pin are those of release 1.2.
``make check-pins`` compares the final DEF's 344 pins with release 1.2's,
and the top's abstract that the hand-off writes from the final DEF is equal,
byte for byte, to the one written from the release 1.2 top's DEF. The
hand-off files that differ from release 1.2 are those of the top's new
layout (its DEF, database, GDS, netlists, parasitics, timing views and
boundary constraints) and the partition's timing views, which a chip must
read again.

The twelve ``held_gain`` flops are scan flops, and the top's chains are
stitched anew by place: 86,235 flops on the eight chains, the longest
10,780 flops, so one load takes 10,780 shift cycles. Chains 0, 1 and 4 to
6 shift the data out inverted and chains 2, 3 and 7 unchanged, which a
chip's test program must take from this release's hand-off. The clock,
power and drop figures of sections 2 and 5 change as follows (run
``release_06``).

=======================================  ====================  ====================
Figure                                   Release 1.2           Release 1.2.1
=======================================  ====================  ====================
Clock insertion at SS, pin to any flop   422.1 ps              432.1 ps
Top clock at the partition pins, SS      224.0 ps              228.1 ps
Power with the partitions (TT)           1,004.0 mW            1,003.8 mW
Static drop of the top, VDD and VSS      1.14 %, 1.15 %        1.14 %, 1.15 %
Setup and hold, sign-off of the top      +8.3 ps, +9.5 ps      +17.0 ps, +9.0 ps
=======================================  ====================  ====================
