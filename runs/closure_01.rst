.. ============================================================================
.. closure_01.rst : placed top, flat timing and the repair margins
.. ============================================================================

==============================================
Closure of the Placed Top and of Flat Timing
==============================================

1 Placed Top
============

The placed top read -187.7 ps (``dls_final_04``), on the paths from the
``scan_in`` ports to the ``scan_in`` pins of three partitions across the
die. The RTL ties them together until the chains are stitched, and the
clock stage stitched them, so timing-driven placement and its repair were
steered by a path that the routed top does not have. The top now has a
placement script of its own (``flow/downlink_synth/place.tcl``). The
partitions' scan inputs leave the port nets first, the timing-driven
placement runs without any scan path, and the chains are stitched by its
locations ahead of every repair. The repair may trade more area for slack
on the spine, which is mostly free, and runs once more after legalizing.

Two earlier trials stitched the chains after a first placement without
timing and then ran the timing-driven placement on the stitched netlist.
The chain nets then drew the flops of each band into a line along the
spine, and the APB event counters were stretched over 40 um. The table
below gives the placed top's worst setup slack in the functional mode at
the slow corner.

====================================================  ==========  ===============================
Layout                                                Setup (ps)  Worst end
====================================================  ==========  ===============================
``dls_final_04``, chains stitched at the tree         -187.7      ``u_part5/scan_in[1]``
stitched before timing-driven placement, one repair   -12.3       ``u_ifft.product3_low[19]``
the same, more area per period                        -5.1        ``u_ifft.b_out_q[17]``
the same, second repair after legalizing              +0.2        none failing
the same, on the partition of section 2               -33.0       ``u_apb.counter[3][31]``
stitched after timing-driven placement (final)        met         none failing
====================================================  ==========  ===============================

2 Repair Margins
================

Flat timing missed setup by 29.0 ps at the slow corner on the lanes'
Doppler adders (``own_checks_03``). ``flat_02`` shows that the layout
tool's timing adds a term for inputs that switch together to their carry
arcs whenever the partition is an instance below a level of hierarchy,
about 8 ps an arc, and that the partition alone never gets it. The
partition's repair now keeps a setup uncertainty of 75 ps (the constraints'
20 ps and 55 ps more) on the clock pins of the 60 ``frq_doppler``
registers, at placement, at the tree and at routing. The final stage, the
views and the sign-off command read the constraints alone.

The first flat run on the rebuilt layouts then met setup (+2.0 ps at SS)
but missed hold at the fast corner by 1.5 ps, on ``dac_q[9]`` and seven
other core-clock outputs. The port budgets count from the register at the
mean clock arrival. In flat timing that register is one of the partitions'
(late arrival 294.4 ps at FF), while the top alone finds one of its own,
about 38 ps earlier, because at FF the top's registers run 20 ps ahead of
the partitions' (266.5 against 286.6 ps mean). The top's repair at the tree
and at routing now sets a minimum output delay of -40 ps in place of 0 on
the core-clock outputs (``s_axis_tready``, ``dac_*``, ``scan_out``), in
both modes.

The first rule reports on these layouts failed the clock-tree layer rule in
the partition: the router reached the input of ``clkbuf_4_5__f_clk`` over a
0.35 um M4 jog from beside the cell, because the tree's double-spacing rule
left no M5 track over the pin. The partition's trunk nets now route with the
default rule, as the top's already did, and no trunk shape is off M5 and M6.

3 Results
=========

Both levels were rebuilt at their pinned thread counts from these scripts
and checked by ``make own-checks`` (run ``own_checks_04``, every line
PASS). The figures before come from ``own_checks_03`` on the layouts of
``dls_final_04``.

====================================  ==============  ==============
Figure                                Before          After
====================================  ==============  ==============
Partition final setup, flow (ps)      +10.6           +17.2
Partition final hold, flow (ps)       +7.6            +7.8
Partition cells, cell area (um2)      59,835, 9,326   59,589, 9,299
Top placed setup (ps)                 -187.7          met
Top final setup, flow (ps)            +8.6            +8.5
Top final hold, flow (ps)             +8.6            +9.3
Flat func SS setup / hold (ps)        -29.0 / +21.0   +6.4 / +20.8
Flat func FF setup / hold (ps)        +156.6 / +7.6   +133.3 / +7.8
Flat shift SS setup / hold (ps)       +115.7 / +21.0  +130.1 / +20.8
Flat shift FF setup / hold (ps)       +416.3 / +7.6   +417.4 / +7.8
Top clock to partition pins, SS (ps)  218.6           240.4 (limit 250)
Clock trunk shapes off their layers   0, 0            0, 0
====================================  ==============  ==============

Every level of every flat run passed the annotation check (no loaded net
without parasitics, none joined wrongly). The worst flat setup path is now
the top's own.

4 Not Checked
=============

The margin covers the ``frq_doppler`` registers only, where the term was
seen to cost more than the partition's slack. The term falls on other
adders too (166 of 3,114 in the partition alone), and a later change can
move it, so every flat run must be read again after a rebuild. The
``try_m`` layouts were copied into the main build folder for the record
runs of the sign-off figures. The whole sign-off runs on them are in the
closing run's record.

5 Recorded Figures
==================

The sign-off figures in ``runs/signoff.csv`` were renewed on these layouts
by ``signoff run NAME.toml --only
size,placement,routing,power,slack,constrained,exceptions --record`` at each
level (runs ``rec_bp_02`` and ``rec_dls_02``, both PARTIAL with every check
passed; ``rec_bp_01`` and ``rec_dls_01`` did the same on the trial layouts
before the changes of the partition's trunk rule and the top's placement).
The table below gives the renewed figures.

================  =======================  ==========================
Figure            beam_pair                downlink_synth
================  =======================  ==========================
Setup slack       +21.5 ps (was +14.1)     +5.0 ps (was +19.0)
Hold slack        +7.8 ps (was +7.5)       +9.0 ps (was +8.6)
Cell area         9,330.7 um2              7,380.1 um2 (was 7,166.9)
Wire length       343,287 um               466,692 um (was 433,745)
Power             163.3 mW (was 163.8)     see below
Synthesized cells 54,748                   33,845 (was 33,294)
================  =======================  ==========================

The top's run counted no partition power, because the partition's whole
run on the new GDS did not exist yet, and gave 24.2 mW for the top's own
cells alone. The top's power line therefore keeps the figure of its last
whole run (1,006.7 mW, ``dls_signoff_03``). Counted the way a whole run
counts it, six partitions at 163.3 mW and the top's 24.2 mW give
1,004.0 mW, 0.3 % below it.
