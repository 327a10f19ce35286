.. ============================================================================
.. compact_01.rst : first whole sign-off of the compact levels
.. ============================================================================

==============================================
Compact Sign-off Run 1
==============================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--record`` ran in the main build folder at
commit ``43329c6`` (documents and records of the tree uncommitted): the
compact partition and top were up to date (the top laid out again with the
clock gate driver change), then ``signoff run --record`` on
``beam_pair_compact`` (8 jobs) and ``downlink_synth_compact`` (12 jobs),
then the project's checks with ``OUTLINE=compact``. It took 4,745 s (79
minutes) and exited 2, because two of the project's checks failed. The
sign-off runs were at the daily bars, not the release's; a first attempt at
``26382e8`` was stopped during the top's sign-off, when CI found the slow
clock gate, and its partition rows equal this run's.

2 Verdicts
==========

::

  SIGNOFF PASS beam_pair_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS downlink_synth_compact: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both runs wrote their figures to ``runs/signoff.csv`` (18 and 19 rows). The
goals passed: die 17,280 um2 against at most 22,000, and 123,592 um2 against
at most 160,000. The top's equivalence check passed with a note that it did
not prove every point::

  note: not a full proof: 357 of 33527 compare points rest on 20000 random cycles (u_dac.scaled_high[10], ...

The project's own proof of the same netlist, below, is a full one.

3 Figures
=========

The figures of both levels are listed below, beside those of release 1.2
(``release_04``; its top is the ECO top).

======================================  =====================  =====================
Figure                                  Release 1.2            Release 1.3 (this run)
======================================  =====================  =====================
Partition die                           24,420 um2             17,280 um2
Top die                                 175,356 um2            123,592 um2
Partition setup, func SS, sign-off      +21.5 ps               +14.6 ps
Partition hold, func FF, sign-off       +7.8 ps                +5.2 ps
Top setup, func SS, sign-off            +8.3 ps                +9.4 ps
Top hold, func FF, sign-off             +9.5 ps                +10.1 ps
Partition cells, buffers, SLVT          59,589, 3,680, 12.0 %  58,925, 2,993, 12.4 %
Top cells, buffers, SLVT                49,575, 15,313, 18.2 % 48,584, 14,571, 15.4 %
Partition wire length                   343,287 um             318,709 um
Top wire length                         452,976 um             398,798 um
Power with the partitions               1,004.0 mW             1,002.4 mW
Static drop, partition and top          0.55 %, 1.15 %         0.63 %, 1.41 %
Flat timing, func SS setup              +1.7 ps                +4.5 ps
Clock insertion at SS; top clock at     422.1 ps; 224.0 ps     417.8 ps; 228.0 ps
the partition pins
SLVT share of the whole block           12.6 %                 12.6 %
======================================  =====================  =====================

Cells are those of the final layouts without taps and fill (``final.cells``).
The release 1.2 figures are read from ``release_04``'s build folder.

4 Project checks
================

These passed: scan shift through the partition's 4 and the top's 8 chains
(12,601 and 86,223 flops, 10,778 cycles a load), flat timing in both modes at
SS and FF (func SS +4.5 ps, func FF +136.5 ps setup and +6.1 ps hold, shift
SS +150.5 ps, shift FF +419.8 ps), the targets (SLVT 12.6 %, partition
utilization 89.58 % against at least 70 %, top utilization 91.62 %
reported, clock insertion at SS, TT and FF within the 650, 350 and 250 ps
budgets), the clock-tree layer, padding and reserved-track reports, and both
equivalence proofs (``equiv beam_pair: PASS, exit 0``, ``equiv
downlink_synth: PASS, exit 0``).

Two checks failed:

- ``make check-partition-views``: 23 of 596 partition ports beyond 5 ps at
  SS, 3 at TT and none at FF. The worst at SS are ``scan_in[0]``, whose
  required time the view gives 9.45 ps (setup) and 6.84 ps (hold) earlier
  than the layout, ``evt_stale`` (hold arrival 8.52 ps earlier) and
  ``ing_credit`` (setup arrival 5.20 ps earlier).
- ``make check-boundary-paths``: 14 paths beyond 5 ps or not compared. In the
  functional mode at SS the views read ``u_part5/beam1_i[6]`` into the
  collector 6.10 ps and ``u_part5/evt_word_drop`` 5.47 ps under flat timing;
  in the shift mode the scan hops between partitions read 8.5 to 9.3 ps over
  it, on slacks above 9,300 ps.

The functional-mode views are pessimistic where they differ, so the top's
sign-off rests on them on the safe side there, but both checks fail their
5 ps bound, and both misses stand in ``signoff/pending``. The released
partition's views passed both checks at 63 % (``release_04``). Their cause
in the compact partition was not found in this run. What was read: the
partition's port nets are short (2.7 to 5.5 um from each of these pins to
its buffer), so the port wires are not the cause. ``evt_stale`` and
``ing_credit`` are each launched by one register, and the view's arrivals
of both sides lie 4.8 to 8.5 ps after the layout's; for ``scan_in[0]`` the
view's required times lie 9.45 ps (setup) and 6.84 ps (hold) after the
layout's. Not yet examined: whether the launch table of the views stage,
which is timed on the flow's own extraction, and the sign-off parasitics
give these registers different clock arrivals, and whether the input ports'
arcs need the correction that the output arcs get.

5 IFFT
======

The compact top's clock gate change moved the IFFT's worst path back to the
column registers: ``u_ifft.column_q[3][1]`` to
``u_ifft.u_second_stage.odd_sum_q[19]``, +6.0 ps in flat timing at func SS
on the layout tool's extraction, against +1.7 ps for the same family of
paths at release 1.2. The top's worst path is the filter's
``u_filter.coeff0[11]`` to ``tap0_q_high[22]`` at +4.5 ps.

6 Not run
=========

The release bars (``--release``) and a clean checkout were not used; the
hand-off of the compact levels ran after this record's checks. Release
1.2's whole sign-off has not run since the changes for the compact outline.
