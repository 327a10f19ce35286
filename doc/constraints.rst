.. ============================================================================
.. constraints.rst : timing constraints of both levels, by mode
.. ============================================================================

===============================================
downlink_synth Timing Constraints
===============================================

1 Design
========

Each level has one SDC file per mode, in ``constraints/LEVEL/MODE.sdc``.
Sign-off reads them from the project root on the flat layout. The flow reads
them after synthesis and again between clock tree synthesis and timing repair,
with ``::clock_tree_built`` set to 1, so that the port budgets then count from
the mean clock arrival at the registers. The files name only ports, clocks,
library cells and leaf pins. Times are in ps and loads in fF, as the kit's
Liberty gives them.

2 Clocks and modes
==================

The clocks of each mode are listed below. ``pclk`` exists only at the top.

=========  =======  ===========  ===========  ===================================
Clock      Level    ``func``     ``shift``    Source
=========  =======  ===========  ===========  ===================================
``clk``    both     714 ps       10,000 ps    port ``clk``
``pclk``   top      10,000 ps    10,000 ps    port ``pclk``, asynchronous to clk
=========  =======  ===========  ===========  ===================================

Every clock has an uncertainty of 20 ps for setup and 8 ps for hold. Cell and
net delays are derated by 5% early and late on the whole design. The SRAM
views of the partition exist at one corner only, so those three library cells
are derated by 10% each way. At the top, the six partitions are cells of the
partition's timing views, whose arcs were written under the partition's own
5% derates; both top modes set the cell derates of those cells to 1, so that
the variation is counted once. Flat timing of both netlists has no such cell
and keeps the 5% on every cell of the partition.

The modes are set by case analysis on the two test ports.

=========  ===========  =============  ==========================================
Mode       ``scan_en``  ``test_mode``  Purpose
=========  ===========  =============  ==========================================
``func``   0            0              operation at 1.4 GHz
``shift``  1            1              scan shift at 100 MHz, reset bypass on
=========  ===========  =============  ==========================================

Neither reset port is held by case analysis in any mode.

3 Ports of the top
==================

3.1 Electrical
--------------

Every input, the clock ports included, is driven by ``BUFx4_ASAP7_75t_L`` and
every output drives 5 fF. The driving cells are left out when a level's timing
views are written (``::timing_views`` set to 1), because a view would count the
cell into every arc.

3.2 Budgets
-----------

Port delays are set through ``at_mean_arrival`` of the sign-off helper, so
that they count from the mean arrival of their clock at the registers. The
table below gives the ``func`` budgets. Every minimum delay is 0.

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

In ``func`` the last flop of each scan chain still drives its ``scan_out``
pin, so the scan pins are timed like the ingress. In ``shift`` the functional
ports keep the budgets above, and the tester's pins take 3,000 ps each way
against their clock, which leaves 4,000 ps of the shift period for the chain
inside the block.

================================  ====  ======  ========
Ports in ``shift``                Dir   Clock   Max (ps)
================================  ====  ======  ========
``scan_in``, ``rst_n``            in    clk     3,000
``presetn``                       in    pclk    3,000
``scan_out``                      out   clk     3,000
================================  ====  ======  ========

4 Ports of the partition
========================

The partition has only ``clk``. Every pin of ``beam_pair`` meets exactly one
register stage of the top's spine pipeline, and the partition registers its
inputs and drives its outputs from flops. The top places each stage next to
the pins that it serves, within the spine (32 um) and half the partition's pin
span. The budget of a pin is split between that stage and the partition as
derived below, at the slow corner.

==========================================  ===========  ==============
Part of the path                            Top (ps)     Partition (ps)
==========================================  ===========  ==============
clock to output of the spine flop           70
route to the pin, up to 100 um, buffered    60
skew of the flop to the partition's mean    30
route from the pin to the first flop                     30
setup of the first flop                                  35
skew of that flop to the partition's mean                30
clock uncertainty                                        20
derate of 5%                                8            4
Needed                                      168          119
Allotted                                    428          286
==========================================  ===========  ==============

The top is given 60% of the period (428 ps) because the spine's routes cross
the channel buses, the ingress and the time base with a quarter of M7
reserved, while the partition registers at the pin. Every input of the
partition (``rst_n``, ``time_now``, ``ing_*`` and ``scan_in``) therefore has
an input delay of 428 ps and every output (``ing_credit``, ``beam_*``,
``part_ready``, ``evt_*`` and ``scan_out``) an output delay of 428 ps, with
minimum delays of 0. ``rst_n`` of the partition is synchronous and is timed
like any other input. In ``shift`` the scan pins take 3,000 ps each way,
because a chain leaves one partition and enters the next through the spine.

5 Exceptions
============

The table below lists every exception with its reason and what covers it. The
partition has no exception beyond its case analysis.

======================================  =====  ===========================================  ===========================
Exception                               Level  Reason                                       Covered by
======================================  =====  ===========================================  ===========================
``set_max_delay 714`` from ``rst_n``,   top    asynchronous assertion that only clears      sign-off ``constrained``
``set_false_path -hold``                       the core reset synchronizer; one clk         and ``crossings``
                                               period lets both stages clear together
``set_max_delay 10000`` from            top    as above, for the APB reset synchronizer     sign-off ``constrained``
``presetn``, ``set_false_path -hold``                                                       and ``crossings``
``set_max_delay 714`` between ``pclk``  top    asynchronous clocks; every crossing          sign-off ``crossings``,
and ``clk`` both ways,                         passes a two-stage synchronizer (APB         the APB reset tests
``set_false_path -hold``                       request and acknowledge, core-in-reset
                                               flag, reset release) or is data held across
                                               that handshake, which must settle before
                                               the synchronized strobe
``set_input_delay 0`` on ``rst_n``      top    keeps every input constrained; the bounds    ``check_setup``
and ``presetn`` in ``func``                    above replace it on every path
``set_max_delay 10000`` from ``rst_n``  top    in ``shift`` the synchronizers are           sign-off ``constrained``
to ``pclk``, in ``shift``                      bypassed, so the core reset also reaches     and ``crossings``, shift
                                               the core-in-reset flag on ``pclk``; both     slack at both corners
                                               clocks shift at 10 ns, so the bound is the
                                               shift period
======================================  =====  ===========================================  ===========================

All crossings use ``set_max_delay -ignore_clock_latency`` with
``set_false_path -hold``. No clock groups and no full false paths are used.
The bound on the crossings includes the port delay of a path that starts at a
port, so an APB input must land on a ``pclk`` register before it crosses.

The crossing bounds stay in ``shift``. A path from a tester reset to a
register of the other clock would otherwise be held to 714 ps, counted from
the 3,000 ps input delay of the reset, and fail by about 2,600 ps. The reset
bound of ``shift`` takes the place of the crossing bound on this path alone,
so ``func`` is unchanged. ``presetn`` reaches no ``clk`` register in
``shift``, and a bound on it would match no path.

The crossing bounds also remove the hold check between the two clocks. The
one scan chain that passes the ``pclk`` registers therefore enters and leaves
them through a lock-up latch (``DLLx1``), which is clocked by the clock of
the flop before it and is transparent while that clock is low. Data shifted
across the change of clock is then held until the falling edge, which gives
half a shift period (5,000 ps) of hold margin against the skew between the
two trees.

6 Checks
========

Each file is checked with ``signoff run signoff/NAME.toml --early`` on the
level's netlist or placed DEF, and with ``check_setup`` in the flow. The
sign-off configuration needs ``[[timing.port]]`` entries for the budgets that
the locked limits leave to the project (the partition's pins, the scan pins
and the ``shift`` mode), with the values of sections 3 and 4.
