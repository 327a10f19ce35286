.. ============================================================================
.. physical.rst : floorplan, power plan and placement of both levels
.. ============================================================================

===============================================
downlink_synth Floorplan and Power Plan
===============================================

1 Design
========

``downlink_synth`` is laid out in two levels. The partition ``beam_pair`` is
hardened once and placed six times, in two rows of three, and the top's own
logic lies in the spine between the rows. The partitions route on M1 to M6,
the top on M1 to M7, and M8 and M9 carry the top's power mesh. The figures in
this document are those of the present build. They move with every synthesis
until the RTL is frozen.

The outlines of the two levels are given below.

==================  =====================  ===========  ==========================
Level               Die (um)               Area (um2)   Utilization at placement
==================  =====================  ===========  ==========================
``downlink_synth``  595.296 x 294.570      175,356      89.2 % (cells and
                                                        partitions over the core)
``beam_pair``       189.216 x 129.060      24,420       59.8 %
==================  =====================  ===========  ==========================

2 Top level
===========

2.1 Partitions
--------------

The bottom row of partitions is R0 and the top row MX, so the pin edge of every
partition (north in its own view) faces the spine. Partition ``u_partN``
stands in column ``N mod 3`` from the west and in row ``N / 3``, which matches
the spine's column registers of the time base and the ingress. The scripts in
``flow/downlink_synth/`` find the partitions by their master and instance
names and read the partition's size from its abstract.

The placement of the partitions is given below. Positions are lower left
corners in microns.

============  ======  ===  ========  ========  ======
Instance      Column  Row  x         y         Orient
============  ======  ===  ========  ========  ======
``u_part0``   0       0    2.160     2.160     R0
``u_part1``   1       0    203.040   2.160     R0
``u_part2``   2       0    403.920   2.160     R0
``u_part3``   0       1    2.160     163.350   MX
``u_part4``   1       1    203.040   163.350   MX
``u_part5``   2       1    403.920   163.350   MX
============  ======  ===  ========  ========  ======

2.2 Outline
-----------

The outline follows from the partition's outline, which the floorplan stage
reads from the partition's abstract. The derivation is given below.

=============================  =====================  =======================================
Item                           Size (um)              Rule
=============================  =====================  =======================================
Partition                      189.216 x 129.060      from its abstract
Column pitch                   200.880                partition + 12, snapped down to 0.432
Channel                        11.664                 at most 12, plain
Spine                          590.976 x 32.130       at least 32, in whole rows of 0.27
Core                           590.976 x 290.250      three columns, two rows and the spine
Core margin                    2.16                   die edge to core, no rows
Die                            595.296 x 294.570      aspect 2.02
=============================  =====================  =======================================

Partition corners lie on a 0.432 um grid in x, where the partition's M1, M3
and M5 tracks and its sites meet the top's. The partitions are flush with the
core's edges, because a row strip narrower than a tap pitch gets no tap.
Soft placement blockages cover the channels, so that only the clock tree
builder and repair put cells there. Rows keep 0.27 um from every partition
edge, so that no rail runs along a partition boundary.

The plan's die of 548 x 272 um assumed a partition of 172 x 116 um. The
synthesized partition is 10 % wider and 11 % taller (section 4.1), and the
die grows with it.

The spine holds the top's 34,123 synthesized cells. After the scan swap they
take 6,104 um2 and their padding 502 um2, which is 34.8 % of the spine's
18,988 um2. After placement the top's cells take 6,502 um2 (34.2 %).

2.3 Pins
--------

Every pin of the top lies within the spine's height on the west or east edge,
because the partitions reach both edges above and below the spine. Signal
pins are on M4 and M6 at a spacing of at least two tracks. The pin placer
placed them so in the release 1.1 layout, and every later layout of the
released outline takes each signal pin's layer and shape from that layout
(``flow/downlink_synth/pins_released.tsv``, written by
``scripts/pin_table.py`` from the release 1.2 top, whose pins are release
1.1's), so that the abstract's pins stay as released. ``make check-pins``
compares the final DEF's pins with the table. The pin groups are listed
below.

=======================================================  =====  =====  ========  ===================
Pins                                                     Count  Edge   Layers    y (um)
=======================================================  =====  =====  ========  ===================
``clk``                                                  1      west   M6        147.280, spine
                                                                                 centre line
``s_axis_*``                                             142    west   M4, M6    150.396 to 162.492
``time_base``, ``apb_*``, ``pclk``, ``presetn``,         166    west   M4, M6    131.920 to 145.980
``rst_n``, ``scan_*``, ``test_mode``
``dac_*``                                                33     east   M4, M6    143.004 to 148.860
``VDD``, ``VSS``                                         2      die    M9        the M9 straps
=======================================================  =====  =====  ========  ===================

2.4 Power grid
--------------

M1 and M2 follow the rows of the spine and the channels. M5 and M6 straps feed
the spine and the channels and stop at the partitions, which own M1 to M6. An
M8 and M9 mesh covers the die. Minimum-width M7 stripes join the mesh to every
M6 strap below it, the top's own and the partitions' supply pins. The layers
are listed below.

=====  ==========  ============  ==========  ================================================
Layer  Width (um)  Pitch (um)    Direction   Connection
=====  ==========  ============  ==========  ================================================
M1     0.018       0.54          rows        cell rails
M2     0.018       0.54          rows        joined to M1 along the whole rail
M5     0.120       5.4 a pair    vertical    to M2 by V2 to V4 stacks
M6     0.288       5.4 a pair    horizontal  to M5
M7     0.032       0.512 a pair  vertical    to every M6 strap by V6 (three cuts in one
                                             column), to M8 by V7 (one column)
M8     1.6         5.4 a pair    horizontal  to M9 by V8 arrays
M9     1.6         5.4 a pair    vertical    supply pins of the top
=====  ==========  ============  ==========  ================================================

The M5 and M6 straps keep the partition's pitch of 5.4 um. At 10.8 um the
rail, via and strap terms of section 7.2 would give the spine about 2.5 % of
drop at the partition's current density, above the top's share. The cut
pitches (0.08 um for V6 and V7, 0.114 um for V8) keep the kit's via spacing.

2.5 Reserved tracks
-------------------

Every fourth M7 track over the die, from the die's first track (index 0 mod
4), is reserved for the chip's nets. The floorplan stage blocks these 2,326
of the 9,302 M7 tracks once, after the grid, because pdngen drops any M7
stripe that meets an obstruction. A wide M7 strap or a via array would cover
a reserved track, so M7 carries only minimum-width stripes. VDD takes the
tracks of index 1 mod 8 and VSS those of index 5 mod 8, one pair every
0.512 um, which leaves 4 of every 8 tracks for routing. ``scripts/check_reserved_tracks.py`` lists every M7 shape of a DEF,
power included, that comes within half a minimum width of a reserved track's
centre line, and exits with 1 if there is one.

2.6 Static drop
---------------

The static drop at the top is limited to 2 % of the supply, 14 mV at 0.7 V,
on each rail, and 1 % is left to each partition. The sign-off analysis feeds
the top over its M9 pins and draws each partition's current (about 163 mW,
234 mA at 0.7 V) from the centres of its 69 M6 supply pins of each rail, so
the top's grid must bring that current to a point on every partition strap.
Near such a point the current reaches the M6 strap through the M7 stripes on
either side, each fed from the nearest M8 strap over about 2 um of
minimum-width M7 (12.5 ohm/um) and a V6 of three cuts. Doubling the M7
stripes halves the strap length between two feeds, and an M8 strap on each
side of every M6 strap halves the M7 run, so the grid has M7 pairs every
0.512 um and M8 and M9 pairs every 5.4 um. Wide M8 and M9 straps running side
by side need 1.0 um of space, which sets their width to 1.6 um.

The results of the analysis are given below, each from a sign-off run of the
power and static drop checks.

==================================  ================  ================  ================
Grid                                Drop VDD          Drop VSS          Worst place
==================================  ================  ================  ================
M7 every 16 tracks, M8 and M9       2.33 %, 16.3 mV   2.15 %, 15.1 mV   ``u_part3`` centre
2.0 um at 10.8 um
M7 every 8 tracks, M8 and M9        1.07 %, 7.5 mV    1.08 %, 7.5 mV    ``u_part1`` centre
2.0 um at 5.4 um (router spacing
violations on M8)
M7 every 8 tracks, M8 and M9        1.15 %, 8.0 mV    1.15 %, 8.1 mV    ``u_part1`` centre
1.6 um at 5.4 um (this build)
==================================  ================  ================  ================

The first row is the whole sign-off run ``dls_signoff_01``. The other two are
trial routes of the same netlist, with the power of that run.

2.7 Placement
-------------

Global placement is timing-driven at a target density of 0.40 over the free
area. The ports are then buffered, slew, capacitance and fanout are repaired,
setup is repaired on estimated wires with ideal clocks, and the cells are
legalized. The registers of each unit settle as listed below (x of the 10th,
50th and 90th percentile in microns, with the spine's centre at 297.6).

=================  =========  ========  ========  ========
Unit               Registers  x 10 %    Median    x 90 %
=================  =========  ========  ========  ========
``u_apb``          555        14.2      38.2      84.1
``u_router``       1,455      18.5      82.0      299.9
``u_time_base``    517        15.8      167.8     494.7
``u_collector``    1,052      69.7      212.8     408.2
``u_ifft``         1,562      120.1     159.2     342.0
``u_filter``       5,180      239.3     393.0     487.1
``u_dac``          277        559.5     576.1     590.1
=================  =========  ========  ========  ========

The ingress router and APB settle at the west end and the DAC formatter at the
east end. The time base and the collector spread along the spine to their
partition columns. The IFFT settles west of the centre and the filter east of
it, so the IFFT is not yet held where the channel buses meet.

2.8 Results
-----------

The figures below are from placement at the slow corner with ideal clocks,
5 % derates and 20 ps setup uncertainty, on estimated wires. They rest on the
partition's placed views, whose SRAM timing uses the kit's typical views with
a 10 % derate, so they are estimates.

=================================  ====================  ====================
Figure                             Before setup repair   After placement
=================================  ====================  ====================
Worst setup slack                  -218.2 ps             +13.9 ps
Total negative slack               -35,685 ps            0
Failing endpoints                  497                   0
Cells                                                    38,100
Buffers                                                  3,847
Scan flops                                               10,608
SLVT share                                               18.7 %
Cell area                                                6,502 um2
=================================  ====================  ====================

Before setup repair the worst endpoints were the DAC formatter's gain product
(``u_dac.scaled_high``), where one gain register drives 36 partial-product
gates over a long buffered wire, the filter's tap sums and the IFFT's first
butterfly. Repair sizes and clones those drivers, swaps threshold voltage on
13,600 cells and rebuilds 435 small cones of logic. The worst paths after
placement are listed below.

===================================  ===================================  =====  ==========
Start                                End                                  Cells  Slack (ps)
===================================  ===================================  =====  ==========
``u_ifft.coeff_s_minus_c[10]``       ``u_ifft.product2_high[9]``          11     +13.9
``u_filter.tap1_q_low[22]``          ``u_filter.pair_q[32]``              11     +22.8
partition outputs                    ``u_apb.late_stage[0][16]``                 +146.7
spine registers                      ``u_part5/time_now[0]``                     +161.7
===================================  ===================================  =====  ==========

The twiddle product is the multiply ``k2 = a (s - c)`` of the three-multiply
form, a carry chain of full adders behind a partial-product select of 18
loads. It has 14 ps to give to the clock tree and the routes, so it stays the
path to watch.

The checks on the placed top are listed below.

===================================================  ==================================
Check                                                Result
===================================================  ==================================
Floorplan check (``scripts/check_floorplan.py``)     14 of 14 pass
M7 shapes on reserved tracks                         0 of 92,284
Power grid connectivity (``check_power_grid``)       VDD and VSS pass
Early sign-off on the placed DEF                     lock, placement, constrained,
                                                     exceptions and sdc pass
===================================================  ==================================

2.9 Scan chains
---------------

The top has eight chains, from ``scan_in[7:0]`` to ``scan_out[7:0]``. They are
stitched by location at the start of the clock stage
(``flow/downlink_synth/scan_chains.tcl``), before the tree is built, and the
cells are legalized again. Each chain starts with a band of the spine's own
scan flops and then passes three partition chains, one in each column of
partitions, from east to west. Its last partition chain lies in the west
column, near the ``scan_out`` pins.

The spine's 10,611 scan flops are cut by y into eight bands, one a chain,
and the bands are given to the chains in the order of their pins along the
west edge. A band is ordered in columns of 2.7 um from west to east,
alternately up and down, so it ends at the east end of the spine beside the
east column of partitions. The partition chains of each column are then
matched to the chain ends by the shortest hop first. The band sizes are set
so that every chain holds the same share of all 86,217 scan cells, within
one, with the lengths of the partition chains taken from the partition's own
chain table (``build/beam_pair/scan_chains.tsv``).

The chains of the present build are listed below. A partition chain is
written as instance and chain number.

=====  =======  ==========  =============================================
Chain  Length   Top flops   Partition chains, in order
=====  =======  ==========  =============================================
0      10777    1327        ``u_part5/2`` ``u_part4/2`` ``u_part3/2``
1      10777    1327        ``u_part5/3`` ``u_part4/3`` ``u_part3/3``
2      10777    1324        ``u_part5/1`` ``u_part4/1`` ``u_part3/1``
3      10778    1328        ``u_part5/0`` ``u_part4/0`` ``u_part3/0``
4      10777    1327        ``u_part2/2`` ``u_part1/2`` ``u_part0/2``
5      10777    1327        ``u_part2/0`` ``u_part1/0`` ``u_part0/0``
6      10777    1324        ``u_part2/1`` ``u_part1/1`` ``u_part0/1``
7      10777    1327        ``u_part2/3`` ``u_part1/3`` ``u_part0/3``
=====  =======  ==========  =============================================

The 121 flops of the ``pclk`` domain lie at the west end and form one
segment inside chain 5 (positions 35 to 155), at the point where its band
passes them. A lock-up
latch (``DLLx1_ASAP7_75t_R``, transparent while its clock is low) stands at
each change of clock: ``scan_lockup_pclk_in`` on ``clk`` ahead of the segment
and ``scan_lockup_pclk_out`` on ``pclk`` after it. Both scan ports of the chain stay
on ``clk``.

The second stage of every synchronizer follows its first stage in the
chain, so no segment ends on a first stage and a first stage feeds no flop
but its own second stage. The asynchronous stages of the four reset
synchronizers are not scan flops and stay off the chains.

The RTL ties each top ``scan_in`` port to the ``scan_in`` pins of three
partitions. The stitch takes every partition pin off the port nets and
removes the buffers that placement had put on them, so every partition
``scan_in`` pin is driven by the cell before it in its chain. Each top
``scan_in`` gets a buffer at the pin, and each ``scan_out`` keeps the buffer
that the RTL's tie drove. The order of every chain is written to
``build/downlink_synth/scan_chains.tsv`` for the scan shift simulation.

``scan_en`` drives 10,637 pins (10,611 SE pins, the 20 clock gates' test
enables and the six partitions) through a buffer tree of 505 cells in 13
levels, with a fanout of at most 40.

2.10 Clock tree
---------------

The trunk runs from the ``clk`` pin along the spine's centre line to the
centre column and branches to the three columns, each branch driver feeding
the two partitions of its column on M7. It has 11 cells (an SLVT BUFx16f root
and repeaters, BUFx12f branch drivers). The top's registers get a tree of
their own from the tree builder, with the partitions taken off the clock
while it works. Delay buffers between the pin and that tree's root balance
the registers to the partitions' registers, that is to the arrival at the
partition pins plus the partition's own tree delay from its timing view.

The tree of the present build is listed below.

==================================  =================================================
Item                                Value
==================================  =================================================
Sinks                               10,619 registers, two lock-up latches and the six
                                    partition clock pins
Clock gates                         20
Register tree buffers               381 (319 BUFx12f, 23 BUFx16f, 21 BUFx8, 18 BUFx4f)
Balance                             3 delay buffers, register mean 328.0 ps to 380.0 ps
                                    against a target of 386.2 ps (partition pins
                                    212.7 ps and partition tree 173.4 ps)
Trunk nets held to M6 and M7        131 in routing, 8,164 um of wire
==================================  =================================================

The M6 supply straps are 0.288 um wide pairs at a pitch of 5.4 um, and each
pair covers three rows with no free M6 track over them. A tree cell in such a
row reaches the nearest M6 track only through an M5 stack outside its own
footprint. Every cell with a pin on a net above the leaf buffers (384 cells,
the leaf buffers and clock gates included) is therefore moved to a gap in the
nearest row with a free M6 track, and then fixed. This moves 44 cells by one
or two rows.

The arrivals at the slow corner are listed below, on extracted wires.

==================================  ==================  ======
Figure                              Value               Limit
==================================  ==================  ======
Partition clock pins                220.5 ps at most    250 ps
Top registers                       69.9 to 409.9 ps,
                                    mean 391.6 ps
Latest partition register           419.1 ps (flat)     650 ps
Clock-pin slew at the typical       45.9 ps             60 ps
corner
==================================  ==================  ======

The tree builder aims its slew at register pins only. After it, a clock gate
whose clock pin is slower than 60 ps at the slow corner gets a BUFx16f as
its net's driver, or, where the driver is one already, a BUFx16f of its own
at the gates' centre (``GATE_CLOCK_BUFFER``). In the release 1.2.1 top the
IFFT column gate's clock pin was at 61.8 ps, and its leaf driver becomes a
BUFx16f; the clock-pin slew at the typical corner is then 57.1 ps (run
``release_06``).

2.11 Routing
------------

The top routes on M2 to M7 with every fourth M7 track blocked. The clock
trunk nets (the trunk, the branches to the partitions and every net of the
register tree above its leaf buffers) are held to M6 and M7 by name, with
the default rule. The tree builder's own rule doubles the spacing, and next
to a reserved track or a supply stripe that leaves no M7 track for a jog
between two M6 tracks, so the router stepped on M5 instead. A trunk net that
the router still takes off its layers loses its wires and is routed again
ahead of the others, after detailed routing and again after the repair on
extracted wires. The detailed router starts at M2. Allowed M1, it drew short
M1 jogs across the cells' pin stubs (five V0.M1.AUX.3 markers in the second
whole sign-off run), and one trunk net stepped between two M6 tracks through
M4 and M5 in that build, which no second route moved back to M6 and M7.

The routing results of the present build are listed below.

=========================================  ===================================
Figure                                     Value
=========================================  ===================================
Global route overflow                      0 (2 tracks before the last
                                           congestion iterations)
Detailed route violations, wiring faults   0, 0
Clock trunk shapes off M6 and M7           0
M7 shapes on reserved tracks               0
=========================================  ===================================

2.12 Timing after routing
-------------------------

Setup and hold are repaired after the tree and again on global routes and on
extracted wires, in four scenes at once: ``func`` and ``shift``, each at the
slow and fast corners, with 5 % derates and the partition's timing views of
its final layout, as the view correction stage writes them (their cells at
derate 1, Timing Constraints, section 2). The results are given below, in ps. Slacks after the tree
are on placement estimates.

=====================  ==========  ==========  ==========  ==========
Figure                 func slow   func fast   shift slow  shift fast
=====================  ==========  ==========  ==========  ==========
Setup WNS, after tree  +22.4       +175.1      +118.8      +417.3
Hold WNS, after tree   +20.9       +7.6        +20.9       +7.6
Setup WNS, global      +10.2       +160.9      +108.1      +415.9
route, repaired
Hold WNS, global       +24.9       +8.9        +24.9       +8.9
route, repaired
Setup WNS, final       +8.6        +164.6      +115.7      +416.3
Hold WNS, final        +28.7       +8.6        +28.7       +8.6
=====================  ==========  ==========  ==========  ==========

The table is of an earlier build of the top. The final stage of the release
1.2.1 top (run ``release_06``) reports setup of +9.2, +165.2, +139.2 and
+425.8 ps and hold of +27.8, +8.6, +27.8 and +8.6 ps in the same four
scenes, on the layout tool's extraction; its sign-off gives +17.0 ps setup
and +9.0 ps hold. The release 1.1 top (run ``release_02``) read +1.6 ps of
setup at func slow, and +8.5 ps at sign-off.

Before the chains were stitched, the twelve partition ``scan_in`` pins fed
straight from the top's ports failed setup in ``func`` by 86 ps, and in
``shift`` the bound on ``rst_n`` failed by 2,608 ps. The first is gone with
the chains, and the second is bounded by the shift period in ``shift``
(Timing Constraints, section 5).

The sign-off runs of the routed top are recorded in ``runs/``, and the items
that are still open are listed in ``signoff/pending``.

2.13 Release 1.2 ECO
--------------------

This tree does not build the ECO, since release 1.2.1 lays the top out anew
from the patched sources. Its scripts (``flow/downlink_synth/eco.tcl``,
``flow/common/eco_cones.py``, ``eco/dac_iq/changes.tsv``) stay in the tree and
run at commit ``89afb77``.

Release 1.2 changes the order and sign of the DAC samples (Interface
Specification, section 3.1) as an ECO of the routed and filled release 1.1
top. The start is that top's final database, rebuilt from the committed
files, whose DEF is equal to that of run ``release_02``. Every start cell
keeps its place and master, the partitions stay the release 1.1 partition,
and M8 and M9 carry only the grid, which the ECO does not touch.

The change adds six registers and changes the D logic of ``u_dac.dac_i``,
``u_dac.dac_q`` and bits 1 and 2 of ``u_apb.core_rdata``. The new cells are
placed as follows.

================================  ======================  ===============================
Cells                             Place                   Beside
================================  ======================  ===============================
``u_apb.iq_swap``,                west end, x = 51 um     ``u_apb.out_enable``
``u_apb.q_negate``
``u_dac.swap_stage``,             west, x = 86 um         ``u_dac.enable_stage``
``u_dac.negate_stage``
``u_dac.swap_local``,             east end, x = 553 um    ``u_dac.enable_local``
``u_dac.negate_local``
Gates of the new D logic          beside the register     the cells that they drive
                                  that they feed
================================  ======================  ===============================

The new registers are scan flops, placed on their anchors' rows and clocked
from the anchors' clock leaves, so no new branch of the clock tree is built.
Each joins its anchor's scan chain right after the anchor, and the chain
lengths that result are given with the results below. A new gate starts at the centre of the cells that it drives,
from the registers back, so that each cone gathers at its register. The
legalizer then takes free sites near there, with the one-site padding of
the layout rules, while every start cell is locked. Fill is not part of the
frozen layout, so it is taken out first and laid again at the end.

The bits cross the spine as ``OUT_ENABLE`` does. ``swap_stage`` and
``negate_stage`` are one cycle from ``u_apb`` at the west end, and the
next cycle takes them about 470 um east to ``swap_local`` and
``negate_local``. At 714 ps that hop needs repeaters: the release 1.1 top
carries ``enable_stage`` to ``enable_local`` through ten SLVT buffers
(BUFx3 to BUFx6f) about 50 um apart. The two new hops get theirs from the
repair on global routes, which may size, buffer and remove only the ECO's
cells and buffer only the nets that the edits touched. The D logic of
``dac_i`` and ``dac_q`` then lies within a few microns of the formatter's
output registers, and the only new path longer than a cell row is the hop.
Routing is an incremental session on M2 to M7, with the clock trunks held
to M6 and M7 and the reserved M7 tracks blocked, as in the routing stage.

The results of the first ECO (run ``eco_01``) are given below.

=====================================  ==========================================
Figure                                 Release 1.2 against release 1.1
=====================================  ==========================================
Cells added, removed                   312 (183 of the cones, 6 flops, 123
                                       repeaters and repairs), 65
Start cells moved or resized           none
Nets rerouted                          581
Setup, func SS, sign-off               +8.3 ps (release 1.1: +8.5 ps)
Hold, func FF, sign-off                +9.5 ps (+9.5 ps)
Flat timing, func SS setup             +1.7 ps (+1.6 ps), the same IFFT path
Clock insertion at SS                  422.1 ps (420.5 ps)
Scan chains 6 and 7                    10,781 and 10,779 flops (10,777 each)
=====================================  ==========================================

The cones gather at both ends of the spine, as the plan has them, and the
repeaters of the two hops line the spine between them. The picture below
marks the cells that the ECO added in red and those that it removed in
blue, and rings the first new register at each place (``iq_swap``,
``swap_stage``, ``swap_local``).

.. image:: images/eco_cells.png

3 Partition
===========

``beam_pair`` is hardened once and placed six times at the top level. Its pin
edge is north. The top row of partitions is mirrored (MX), so the pin edge of
every copy faces the spine. The partition routes on M1 to M6 and leaves M7 and
above to the top level.

The outline is given in the table below.

====================  =====================  ==========================================
Item                  Value                  Note
====================  =====================  ==========================================
Die                   189.216 x 129.060 um   24,420 um2
Core                  184.896 x 124.740 um   23,064 um2, 462 rows of 0.27 um
Core margin           2.16 um                on every side
Utilization           62.8 %                 at the floorplan, target 63 %
Aspect                0.675                  height over width of the core
====================  =====================  ==========================================

4 Partition outline
===================

4.1 Area
--------

The core is sized from the synthesized netlist as it stands after the scan
swap, at 63 % utilization. Utilization counts the cells, their placement
padding, the tap and end cells and the macros over the core. The terms are
listed below, as the floorplan stage measures them from the cell LEF.

=====================================  ============  ============================================
Term                                   Area (um2)    Derivation
=====================================  ============  ============================================
Standard cells after the scan swap     8,857         54,748 cells, 12,601 of them scan flops
Padding                                795           27,255 cells with five or more signal pins,
                                                     two sites of 0.0146 um2 each
Taps and end cells                     84            2,891 cells of 0.0292 um2
Macros                                 4,737         12 x 102.1, 2 x 1,404.5 and 1 x 702.2
Sum                                    14,473
Core at 63 %                           22,973        sum / 0.63
=====================================  ============  ============================================

The core keeps the aspect ratio of the first estimate (116 over 172). Its
width is rounded up to 0.432 um and its height to two rows (0.54 um), which
gives 184.896 x 124.740 um.

The first estimate of 172 x 116 um assumed 7,500 um2 of cells and 250 um2 of
padding. The swap adds 0.073 um2 to every flop, and padding applies to every
cell with five or more signal pins, not only to the scan flops (an AO222 or a
full adder also has five or more). The sum is 16 % above the estimate, so each
side grows by 8 %. The top's outline follows from this size (section 2.2).

The outline is derived again from every synthesis until the RTL is frozen, and
is then fixed in the partition's settings, so that the top's floorplan no
longer moves with the partition.

4.2 Grid
--------

Macro corners, the core and the pins keep to the grids below, so that the
macros' M4 pins lie on M4 tracks and the rows start on the die's track
pattern.

==========  ========  ==========================================================
Direction   Grid      Reason
==========  ========  ==========================================================
x           0.432 um  common multiple of the site (0.054 um) and the M5 pitch
                      (0.048 um)
y           2.16 um   common multiple of the row (0.27 um) and the M4 pitch
                      (0.048 um), so pins at 0.096 + 0.048 k from a macro's
                      corner land on tracks
margin      2.16 um   the core's corner is on both grids
==========  ========  ==========================================================

5 Partition macros
==================

Every macro has its pins on one edge, on M4: the west edge in R0 and the east
edge in MY. Each macro is placed so that its pin edge faces the logic that
uses it, and no pin edge faces another macro. The queue macros stand on the
south half of the partition, and the context macros of each lane are stacked
at the south edge. The scheduler lies between the two descriptor macros, and
the beam accumulators and all pins are at the north edge.

The placement is given below. Positions are lower left corners in microns.

=================================  ================  ========  ========  ======  ==========
Instance                           Macro             x         y         Orient  Pin edge
=================================  ================  ========  ========  ======  ==========
``u_payload``                      256x128           2.160     2.160     MY      east
``u_descriptor_first``             256x128           170.208   2.160     R0      west
``u_descriptor_second``            256x64            85.968    2.160     R0      west
``g_lane[0].u_context0..2``        32x46 (three)     46.224    2.160     R0      west
``g_lane[1].u_context0..2``        32x46 (three)     52.704    2.160     MY      east
``g_lane[2].u_context0..2``        32x46 (three)     130.032   2.160     R0      west
``g_lane[3].u_context0..2``        32x46 (three)     136.512   2.160     MY      east
=================================  ================  ========  ========  ======  ==========

The context macros of a lane are stacked at a pitch of 17.28 um (eight y grid
steps), so the stack is 51.36 um tall and the three macros stand 0.48 um
apart. The stacks of lanes 0 and 1, and of lanes 2 and 3, stand back to back,
so each lane's pipeline lies beside the pin edge of its own stack. The
descriptor second half stands between the two lane pairs, where the channels
on its two sides are of equal width.

The channels between macros are listed below.

=================================================  ==========  ======================================
Channel                                            Width (um)  Logic
=================================================  ==========  ======================================
payload pins to lane 0 stack                       27.3        symbol queue, lane 0 pipeline
lane 1 stack pins to descriptor second half pins   27.2        lane 1 pipeline, descriptor reads
descriptor second half to lane 2 stack pins        27.3        lane 2 pipeline
lane 3 stack pins to descriptor first half pins    27.6        lane 3 pipeline, scheduler
=================================================  ==========  ======================================

A keep-out of 2.0 um around every macro has no rows, so no cell is placed
there, and the power grid's macro connections use the same halo.

6 Partition pins
================

All pins are on the north edge. Signal pins are on M5 at a spacing of at least
two tracks, and at least 2.16 um from the corners. The M5 strap pairs of the
grid run to the die edge, so every signal pin keeps 0.15 um clear of each
pair, which covers the M5 spacing to a wide strap (0.072 um) and its line-end
keep-out. The clock pin ``clk`` is on M6 at the middle of the edge
(x = 94.592 um), so that the top's M7 branch drops onto it without an M5
segment. M6 shapes must be centred on a track and take a width of the layer's
width table (0.032, 0.16, 0.288 um and wider), so the pin is 0.384 um wide
and 0.16 um tall, centred on the last M6 track that keeps it inside the die
(y = 128.976 um). A 2 um stretch either side of it stays free of other pins.
The supply pins are the M6 straps of the power grid, which run the full width
of the partition.

7 Partition power grid
======================

7.1 Straps
----------

The grid is listed below. M1 and M2 follow the rows, and M5 straps join the
rails through V2 to V4 stacks. Each ``fakeregfile_32x46`` has M5 straps of
its own, which cross its M4 supply pins and replace the core straps over it.
The M6 straps are the partition's supply pins, which the top joins from
above through M7.

=====  ==========  ===========  ==========  ===============================================
Layer  Width (um)  Pitch (um)   Direction   Connection
=====  ==========  ===========  ==========  ===============================================
M1     0.018       0.54         rows        cell rails
M2     0.018       0.54         rows        joined to M1 along the whole rail
M5     0.120       2.7 a pair   vertical    from 1.35 um in, to M2 by V2 to V4 stacks, to
                                            the queue macros' M4 pins (two cuts)
M5     0.504       2.0 a pair   vertical    over each context macro only, three pairs, to
                                            its M4 pins (eight cuts) and to M6 (nine cuts)
M6     0.288       5.4 a pair   horizontal  to M5, partition supply pins
=====  ==========  ===========  ==========  ===============================================

The context straps are placed from the macro's lower left corner, with the
first strap's centre 0.752 um in, so the middle pair stands astride the
macro's centre line in R0 and MY alike. The M6 straps keep their pitch and
places (VDD from y = 5.1 um, VSS from y = 5.484 um, every 5.4 um), which the
top's via stacks follow.

7.2 Static drop
---------------

The partition's share of the static drop is 1 % of the supply on each rail,
7.0 mV at the typical corner (0.7 V) at which the drop is analysed, and the
drop must also stay below 6.3 mV, 1 % of the slow corner's 0.63 V. The M6
pins are fed by the top, so the drop inside the partition is that of the
paths from M6 down to the cells and the macros.

The power of the workload is listed below. The kit's Liberty views of the
macros carry internal power of their own, and the specification's figure
per macro is added to it, so the macros draw most of the current.

==========================  =========  ==========  ============================
Load                        Count      Power (mW)  Current at 0.7 V
==========================  =========  ==========  ============================
``fakeregfile_32x46``       12         106.4       12.7 mA each (7.67 mW from
                                                   Liberty and 1.2 mW)
``fakeram_256x128``         2          14.8        10.6 mA each
``fakeram_256x64``          1          6.4         9.1 mA
Logic                                  35.7        51 mA
Sum                                    163.3       233 mA
==========================  =========  ==========  ============================

A context macro takes its 12.7 mA in a footprint of 6.08 x 16.8 um, which is
124 uA/um2, against 2.8 uA/um2 for the logic spread over the rows. The IR
analysis joins a macro's supply pins at the macro's centre, so the current
of each pin runs along the M4 pin from the nearest straps to the centre line.
The path of one rail of a context macro is given below, from the resistances
of the IR analysis (11.8 ohm a V4 or V5 cut, 5.07 ohm/um along a 0.096 um M4
pin). The sum is an upper estimate, because the M4 pins also share current
between the straps.

===========================  ==============================  =============
Part                         Resistance                      Drop
===========================  ==============================  =============
V4 and M4 to the centre,     1.94 ohm a pin (straps 0.29,    2.2 mV
11 pins in parallel          1.71 and 2.29 um from the
                             centre), 0.18 ohm
V5, 3 straps x 3 M6 straps   1.31 ohm each, 0.15 ohm         1.9 mV
M5 between M6 straps         0.92 ohm/um, 1.4 mA a strap     0.9 mV
                             over 5.4 um, I R L / 8
Sum                                                          5.0 mV at most
===========================  ==============================  =============

For the logic, the terms for a uniform current density J are listed below,
with the M5 pitch Lx = 2.7 um and the M6 pitch Ly = 5.4 um.

==========================  ====================  ======================  ===============
Part                        Resistance            Drop                    Per uA/um2
==========================  ====================  ======================  ===============
M1 and M2 rail              27.9 ohm/um           J 0.54 r Lx^2 / 8       13.7 uV
V2 to V4 stack at a strap   20.2 ohm (3, 2, 2     J 0.54 Lx R             29.5 uV
                            cuts)
M5 strap                    3.86 ohm/um           J Lx r Ly^2 / 8         38.0 uV
V5 at an M6 strap           5.9 ohm (2 cuts)      J Lx Ly R               86 uV
Sum                                                                       167 uV
==========================  ====================  ======================  ===============

At 2.8 uA/um2 the logic's share is 0.5 mV. Rows end 2 um from every macro,
and a row beside a macro is fed from one side only, over the distance to the
first strap inside it. The memories' clock buffers (about 30 uA each) stand
at those row ends. With the pairs at 2.7 um from 1.35 um in, no such distance
exceeds 2.2 um, against 4.4 um beside lane 2's stack at 5.4 um. That end of a
row reads 4.9 mV (0.70 %), the worst of the partition.

The first grid had the core straps alone, at 5.4 um. Its estimate of 0.55 %
assumed the macros at the specification's 23.9 mW and all current spread
evenly over the core. Each context macro then hung on a single 0.12 um M5
pair, through 11 two-cut V4 (5.9 ohm) and up to 2.1 um of M4 pin (10.6 ohm)
a pin, and two-cut V5 (5.9 ohm). The IR analysis read 4.20 % (VDD) and
4.44 % (VSS) at lane 1's first context macro. With the present grid the
context macros read 3.6 mV (0.51 %) and 3.7 mV (0.53 %), and the row ends
beside the stacks 4.9 mV (0.70 %) and 4.4 mV (0.63 %). The run records in
``runs/`` give the steps.

8 Routing and product rules
===========================

The rules below are set by the flow on top of the kit, and checked on the
placed design of each level by ``scripts/check_floorplan.py``.

=================================  ===============================  ===============================
Rule                               Top                              Partition
=================================  ===============================  ===============================
Signal routing                     M2 to M7                         M2 to M6, M7 stays free over
                                                                    the whole partition
Clock nets above the leaf buffers  M6 and M7                        M5 and M6, held by name in
                                                                    routing (section 11.1)
Padding                            one site each side of every      as the top
                                   cell with five or more signal
                                   pins (273 masters of the three
                                   threshold voltages)
Reserved M7 tracks                 index 0 mod 4 over the die       none inside the partition,
                                   (section 2.5)                    since it has no M7 metal
Scan                               every flop is a scan flop, SE    as the top
                                   on ``scan_en``
=================================  ===============================  ===============================

Padding is a placement setting and is not stored in the database, so every
placement and legalization step applies it again. In the final layouts
27,248 of the partition's 59,835 core cells (88 masters) and 17,024 of the
top's 44,371 (93 masters) carry it, and none of them has less free space
beside it in its row than the padding asks (clock-tree layer report, run
``rule_reports_01``).

9 Partition placement results
=============================

The results of the partition's placement stage are given below. Timing is at
the slow corner with ideal clocks, 5 % derates and 20 ps setup uncertainty,
on estimated wires. SRAM timing rests on the kit's typical views with a 10 %
derate and is an estimate.

==============================  ==================
Figure                          Value
==============================  ==================
Cells                           57,101
Cells without buffers           55,868
Buffers                         1,233
Scan flops                      12,601
SLVT share                      10.1 %
Cell area                       9,052 um2
Utilization                     59.8 %
Worst setup slack               +7.6 ps
Total negative slack            0
Failing endpoints               0
==============================  ==================

Utilization after placement is below the floorplan's 62.8 % because padding
is counted in the outline but is not cell area. Before setup repair one
endpoint failed by 0.4 ps. The worst paths, before and after repair, lie in
the stream lanes' partial-product stages of the chirp multiply
(``mul_k`` to ``part_chirp``).

10 Partition scan chains
========================

The chains are stitched by location after placement, at the start of the
clock tree stage, and the cells are legalized again before the tree. The
12,601 scan flops are cut by x into four stripes of equal count, one chain a
stripe. Each chain runs down the west half of its stripe and back up the east
half, in bands of ten rows (2.7 um) taken alternately from west and east, so
both of its ends lie near the pin edge. Chains are given to stripes in the
order of their pins along the edge, and each chain starts at the end nearer
its ``scan_in`` pin. The kit's SDFH has a QN output only, so each chain
inverts once per flop, and the data shifted out is the data shifted in,
inverted when the chain length is odd.

The chains of the present build are listed below.

=====  =======  =============  ==============  ======================================
Chain  Flops    ``scan_in`` x  ``scan_out`` x  Stripe
=====  =======  =============  ==============  ======================================
1      3,150    2.460 um       131.196 um      first from the west
2      3,150    2.364 um       131.388 um      second
3      3,150    2.268 um       131.676 um      third
0      3,151    186.300 um     129.852 um      east
=====  =======  =============  ==============  ======================================

The order of every chain is written to ``build/beam_pair/scan_chains.tsv``
for the scan shift simulation. No chain may end on the first stage of a
synchronizer, and the stitch swaps the last two flops where one would. The
partition has no synchronizer, since its reset arrives synchronous from the
top. Each ``scan_in`` pin gets a buffer at the pin, and each ``scan_out`` pin
keeps the buffer that the RTL's tie drove, now fed by the last flop.

``scan_en`` drives 12,605 pins (12,601 SE pins and the four clock gates' test
enables) through a buffer tree of 734 cells in 12 levels, with a fanout of at
most 45. The enable is held by case analysis in both modes, so the tree is
built for load and slew alone.

11 Partition clock tree
=======================

11.1 Structure
--------------

The tree is built from the M6 pin at the middle of the north edge. Its nets
above the leaf buffers run on M5 and M6, which the router is given for each of
these nets by name, because a net into a clock gate otherwise counts as a leaf
net and takes the signal layers. Leaf nets may use M2 to M6 to reach the clock
pins. The tree is balanced for a slew of 60 ps at the register pins at the
slow corner and a skew of 30 ps.

The memories' clock pins are taken off the clock before the tree is built,
because the tree builder would otherwise give the 15 memories a tree of their
own, whose arrival bears no relation to the registers'. After the tree each
memory gets a BUFx12f of its own, placed beside its pin edge and fed from the
net above the nearest ungated leaf buffer. The memories then see the
registers' latency with a sharp edge. Taps one level higher clocked the
memories 40 ps early and saved hold buffers, but they loaded one trunk net
with nine memory buffers, whose slew rose to 90 ps at the typical corner.

The tree of the present build is listed below.

==================================  =================================================
Item                                Value
==================================  =================================================
Sinks                               12,601 registers and 27 memory clock pins
Clock gates                         4, each ahead of its own sub-tree
Buffers                             320 in the tree (292 leaf buffers), 15 memory
Depth                               4 to 5 buffers, 5 behind a clock gate
Trunk nets                          34, 3,149 um of wire on M5 and M6
==================================  =================================================

11.2 Insertion delay and skew
-----------------------------

The insertion delay is budgeted at 250 ps at the top, to the partition pins,
and 350 ps inside the partition, at the slow corner. That leaves 50 ps of the
650 ps across both levels (Integration Notes, section 2). The figures below
are late arrivals at the clock pins on the extracted final layout, derates
included, from ``scripts/check_clock_layers.py``. Spread is the largest minus
the smallest arrival of the kind.

======  =========  ============  ==========  ============  ============
Corner  Kind       Arrival (ps)  Mean (ps)   Spread (ps)   Slew (ps)
======  =========  ============  ==========  ============  ============
SS      registers  180.4-202.3   190.9       21.9          57.0
SS      memories   171.8-198.9   191.6       27.1          49.5
TT      registers  131.9-152.0   141.7       20.1          40.8
TT      memories   126.3-148.9   142.6       22.6          35.7
FF      registers  105.1-124.1   114.5       19.0          35.3
FF      memories   101.4-121.3   115.6       20.0          28.6
======  =========  ============  ==========  ============  ============

The largest insertion delay, 202.3 ps at the slow corner, leaves 148 ps of
the partition's budget. The largest clock-pin slew at the typical corner is
41.2 ps against 60 ps. The arrival of every register and memory at each
corner is written to ``build/beam_pair/clock/insertion.tsv``.

12 Partition timing closure and routing
=======================================

After the tree the constraints are read again with ``::clock_tree_built``
set, so that the pin budgets count from the mean clock arrival. Setup and hold
are then repaired in three scenes at once: ``func`` at the slow and fast
corners and ``shift`` at the fast corner. Hold is repaired to a margin of
6 ps, because hold inside a block reads 4 to 6 ps worse in flat timing than in
the block alone. Global routing is followed by a second repair on the routed
estimates, and detailed routing by a repair on exact extraction.

The results of each stage are given below. Slacks after the tree are on
placement estimates, and after routing on extraction. SRAM timing rests on
the kit's typical views with a 10 % derate and is an estimate.

===========================  ==========  ============  ============  ==========
Figure                       After tree  Global route  Repaired on   Routed and
                                                       global route  extracted
===========================  ==========  ============  ============  ==========
Worst setup slack (slow)     +14.2 ps    -44.6 ps      +7.2 ps       +10.6 ps
Total negative slack         0           -44.6 ps      0             0
Worst hold slack (fast)      +6.3 ps     -3.9 ps       +7.4 ps       +7.6 ps
Worst hold slack (shift)     +6.3 ps     -3.9 ps       +7.4 ps       +7.6 ps
Hold buffers added           1,641                     877           0
Cells                        58,966                    59,835        59,835
Cell area                    9,256 um2                 9,326 um2     9,326 um2
===========================  ==========  ============  ============  ==========

The sign-off command's own extraction and timing of the layout before the
present power grid read a worst setup slack of +17.9 ps at the slow corner,
a worst hold slack of +7.8 ps at the fast corner in both modes, a clock skew
of 19.6 ps and a clock-pin slew of 40.0 ps at the typical corner. The
present layout has not been timed by it yet.

Global routing ends without overflow. The first routes overflow on 1,467
gcell edges, which the router clears. Layer use is 11 to 23 %, and the
tightest area, at the pin edge of lane 2's context stack (130 um, 41 um),
asks for 104 % of what detailed routing fills with ease. Setup reads 45 ps
short on the global routes, and the repair on them recovers it. Detailed routing on M2 to M6 ends with no violation
and no open. The router reaches the cells' M1 pins by vias only, because its
own M1 jogs across a cell's pin stub break the kit's V0 rules.

13 Partition final layout
=========================

Filler cells of the three threshold voltages fill every row, and the layout
is written as ``build/beam_pair/final.odb`` and ``final.def``, with the
netlist ``final.v`` (fillers and taps left out). ``final.gds`` is streamed
with KLayout and the platform's layer map, with every cell an instance of the
kit's layout. The memories have no layout in the kit and stay empty cells.

The clock-layer rule is checked on the final DEF by
``scripts/check_clock_layers.py``. A wire, patch or via of a trunk net off M5
and M6 passes only as pin access, inside the footprint of a cell on that net
grown by 0.3 um. The present layout has 3,323 such shapes, none longer than
0.309 um, and no other. Moving one M6 segment of a trunk net to M4 in a copy
of the DEF makes the check fail on exactly that segment.

14 Compact outline
==================

14.1 Purpose
------------

Release 1.3 carries the function of release 1.2 in a smaller outline, since
the chip holds two of these blocks. Both levels are laid out anew from the
same sources: the partition from the frozen RTL's synthesis and the top from
the sources of release 1.2 (``rtl/`` with the patches of ``eco/dac_iq/``).
The compact layouts are built in ``build/compact`` with ``OUTLINE=compact``,
which reads ``outline_compact.tcl`` of each level after its ``config.tcl``.
The outlines of the two releases are given below.

==================  =====================  ===========  ===================  ===========
Level               Release 1.2 die (um)   Area (um2)   Release 1.3 die      Area (um2)
                                                        (um)
==================  =====================  ===========  ===================  ===========
``beam_pair``       189.216 x 129.060      24,420       162.432 x 106.380    17,280
``downlink_synth``  595.296 x 294.570      175,356      495.936 x 249.210    123,592
==================  =====================  ===========  ===================  ===========

14.2 Partition area
-------------------

The partition is sized by the measure of section 4.1, from the same
netlist, at 90 % utilization. The terms are listed below, as the floorplan
stage of the compact partition measures them.

=====================================  ============  ============================================
Term                                   Area (um2)    Derivation
=====================================  ============  ============================================
Standard cells after the scan swap     8,857         54,748 cells, 12,601 of them scan flops
Padding                                795           27,255 cells with five or more signal pins,
                                                     two sites of 0.0146 um2 each
Taps and end cells                     68            2,319 cells of 0.0292 um2
Macros                                 4,737         as in section 4.1
Sum                                    14,456
Core                                   16,137        158.112 x 102.060 um, 89.6 %
=====================================  ============  ============================================

The aspect of the core follows from the top's outline (section 14.5). The
utilization was chosen from nine trial floorplans, judged on placement and
global routes (run ``compact_trials``). Trials from 72 % to 90 % placed with
setup in hand and had no overflow and no failing endpoint after the repair
on global routes, and the trial at 93 % did not place, because its cells
and padding took 100.7 % of the rows. The densest trial that passed is the
outline. Its rows are 97.5 % full with padding before the clock tree and the
repairs, and every later stage fitted. The routing demand map of that
trial, from its route guides (run ``compact_trials``, trial 8), is shown
below; red marks gcells near what their tracks hold, and the grey boxes are
the macros.

.. image:: images/beam_pair_compact_congestion.png

14.3 Partition macros and channels
----------------------------------

The macros keep the arrangement of section 5 in the shorter outline: the
queue macros on the side edges, the descriptor second half between the lane
groups, and each lane's three context macros stacked at the south edge, the
stacks of lanes 0 and 1 and of lanes 2 and 3 back to back, so that each
lane's pipeline lies beside the pin edge of its own stack. Lanes 0 and 3
share their channels with the symbol queue and the scheduler, so their
slots take 58 % of each group's span. The placement is given below.

=================================  ================  ========  ========  ======  ==========
Instance                           Macro             x         y         Orient  Pin edge
=================================  ================  ========  ========  ======  ==========
``u_payload``                      256x128           2.160     2.160     MY      east
``g_lane[0].u_context0..2``        32x46 (three)     43.632    2.160     R0      west
``g_lane[1].u_context0..2``        32x46 (three)     50.112    2.160     MY      east
``u_descriptor_second``            256x64            72.576    2.160     R0      west
``g_lane[2].u_context0..2``        32x46 (three)     105.840   2.160     R0      west
``g_lane[3].u_context0..2``        32x46 (three)     112.320   2.160     MY      east
``u_descriptor_first``             256x128           143.424   2.160     R0      west
=================================  ================  ========  ========  ======  ==========

The channels between the macros are listed below, beside those of release
1.2 (section 5).

=================================================  ===========  ===========  ==============================
Channel                                            Release 1.2  Release 1.3  Logic
                                                   (um)         (um)
=================================================  ===========  ===========  ==============================
payload pins to lane 0 stack                       27.3         24.8         symbol queue, lane 0 pipeline
lane 1 stack pins to descriptor second half pins   27.2         16.4         lane 1 pipeline, descriptor
                                                                             reads
descriptor second half to lane 2 stack pins        27.3         16.5         lane 2 pipeline
lane 3 stack pins to descriptor first half pins    27.6         25.0         lane 3 pipeline, scheduler
=================================================  ===========  ===========  ==============================

The placed partition still puts part of lanes 0 and 3 on the far side of
their stacks (654 and 564 of their 1,698 and 1,609 registers beside the
stacks), where they reach their own pins over the stacks. The tightest
place of the global routes moved from lane 2's pin edge (117 % at 84 % with
equal slots) to lane 1's channel (114 %), and no gcell edge overflowed.

14.4 Partition pins
-------------------

The rules of section 6 hold on the shorter north edge of 162.432 um. Its 300
signal pins lie on M5 from x = 2.172 to 159.900 um, and the clock pin is on M6
at the middle of the edge (x = 81.216 um, y = 106.176 um).

14.5 Top outline
----------------

The top keeps two rows of three partitions with the spine between them. The
derivation is given below.

=============================  =====================  ==============================================
Item                           Size (um)              Rule
=============================  =====================  ==============================================
Partition                      162.432 x 106.380      from its abstract
Column pitch                   164.592                partition + channel, on the 0.432 grid
Channel                        2.160                  plain, no rows, no core straps
Spine                          491.616 x 32.130       its height held by the 307 west pins
Core                           491.616 x 244.890
Core margin                    2.16                   as release 1.2
Die                            495.936 x 249.210      aspect 1.99
=============================  =====================  ==============================================

Nothing but the spine's own wires crosses between two partitions of a row.
In the routed release 1.2 top the channels held only fillers and taps, and
the wires in them were 104 segments of 32 spine nets that dip less than
1.2 um below or above the spine's edge. The compact channels are as wide as
the core margin, the rows are cut across them from each partition
(``MACRO_HALO_X``), and the core grid's M5 and M6 straps stop 2.16 um short
of the partitions (``PARTITION_GRID_HALO``), because an M6 strap that ended
0.069 um from a partition's M6 pin of the same net broke metal spacing at
the first compact top. The spine keeps its height of 32.13 um, since the 307
west pins, at two tracks on M4 and M6, take 30.6 um of it. The clock pin
stays at mid-west on the spine's centre line. The aspect of the partition's
core is chosen so that the die is about 2:1: with a partition core of w x h,
3 (w + 4.32) + 2 x 2.16 + 4.32 = 2 (2 (h + 4.32) + 32.13 + 4.32), so
w = (4 h + 68.58) / 3.

14.6 IFFT placement
-------------------

At release 1.2 the thinnest path of flat timing at func SS, +1.7 ps on the
layout tool's extraction, ran from ``u_ifft.column_q[2][5]`` to
``u_ifft.u_second_stage.even_diff_q[19]``. Its time went to three causes.
The column registers sit behind the IFFT's column clock gate, whose branch
reached them 55 ps after the capture register's clock. Two hold buffers of
61 ps stood at the capture register's D pin, although at the fast corner the
hold slack of that pin was still +52.6 ps with them, so they were left from
the repair on global routes. And the IFFT's registers spread over 222 um of
the spine (10th to 90th percentile, x = 120.1 to 342.0 um), west of the
spine's centre, where the twelve channel buses of the partitions meet.

The compact top was laid out anew without any setting for the IFFT. Its
IFFT registers still settle west of the centre (x = 88.9, 130.6 and 284.7 um
at the 10th, 50th and 90th percentile, with the centre at 248.0 um). Flat
timing at func SS on the same extraction reads the figures below, for the
first compact top and for the compact top as signed off in run
``compact_01``, whose clock stage changed the driver of two IFFT clock gates
(section 14.7).

===================================  ============  ===============  ===============
Figure                               Release 1.2   Release 1.3,     Release 1.3,
                                                   first layout     ``compact_01``
===================================  ============  ===============  ===============
``column_q[2][5]`` to                +1.7 ps       +101.2 ps        +71.0 ps
``u_second_stage.even_diff_q[19]``
Worst path into the IFFT             +1.7 ps       +8.6 ps          +6.0 ps
                                                   (``coeff_c_plus  (``column_q[3][1]``
                                                   _s`` to          to ``u_second_
                                                   ``product3``)    stage.odd_sum_q``)
Worst path of the top's registers    +1.7 ps       +5.5 ps          +4.5 ps (filter
                                                   (filter tap)     tap)
Flat timing                          +1.7 ps       +5.5 ps          +4.5 ps
===================================  ============  ===============  ===============

In the signed-off compact top the column registers again end the IFFT's
worst path, 4.3 ps better than at release 1.2. Its launch through the column
clock gate reaches ``column_q[3][1]`` 47 ps after the capture register's
clock, and a hold buffer of 27.7 ps stands on the path, the same two causes
as at release 1.2. Balancing the column gate's branch against the second
stage's registers is the next step for it.

The IFFT was also held to the middle of the spine in a trial (a placement
region from x = 205.7 to 290.3 um for its 1,562 registers and the 7,295
cells whose loads all lie in it, released before repair and the clock
tree). The IFFT's registers then settled at x = 213 to 281 um, the worst
path of the top's own registers rose to +9.1 ps and flat timing to +6.4 ps,
where a lane path of the partition limits it. The routed top of that trial
had three M1 loops on two clock leaf nets, each a second via onto one clock
pin, which the flow's routing check counts as wiring faults, and routing
those nets again left them as they were. The trial was not taken.

14.7 Top clock tree
-------------------

The top's tree is built as in section 2.10. In the first compact top the
tree builder drove the clock gates of ``u_ifft.g_a_row[0]`` and ``[1]``,
with three BUFx12f of the next level, from one BUFx4f 33 um away, and their
clock pins saw 99.0 ps of slew at the slow corner and 72.2 ps at the typical
one, against the tree's 60 ps. The builder aims its slew at register pins
only, so the compact top's clock stage then changes the driver of every net
into a clock gate whose clock pin is over 60 ps at the slow corner to a
BUFx16f (``GATE_CLOCK_BUFFER``). It changed that one driver, and the worst
clock-pin slew of registers, memories and gates fell to 54.2 ps at the
typical corner.
