.. ============================================================================
.. verification.rst : testbench runs and what they check
.. ============================================================================

===============================================
downlink_synth Verification
===============================================

1 Testbench
===========

The top-level testbench (``tb/downlink_synth_tb.sv``) drives ``downlink_synth``
with stimulus that the reference model writes and checks the outputs against
the specification and the interface specification. It was written from those
documents and the model, not from the RTL. A run is selected with
``+test=RUN`` and reads its case from ``tests/cases/RUN/``. ``+period_ns`` sets
the ``clk`` period (0.714 ns when it is not given). ``pclk`` runs at 10 ns
with a phase that no ``clk`` edge shares.

Every input changes on a falling clock edge and every output is sampled at the
rising edge that ends the cycle. Cycle ``c`` of a run carries the time base
value ``T0 + c``, where ``T0`` is the case's first value, and a beat or an APB
access cycle belongs to the cycle whose rising edge takes it. Every run starts
with both resets low together for exactly their minimum lengths (16 ``clk``
cycles and 4 ``pclk`` cycles), and no output is judged before a reset has had
3 cycles to act.

1.1 Cases
---------

``tests/gen_cases.py`` writes every case from the model (``model/dls_model.py``)
and from ``L`` of ``rtl/common/dls_pkg.sv``. The bench refuses a case that was
made for another ``L``. After a change of the model, the package or the
generator, the cases are rebuilt with ``make bench-cases`` and committed with
the generator. The files of a case are listed below.

===============  ==================================================================
File             Content
===============  ==================================================================
``params.hex``   ``L``, ``T0``, the planned end and the length of each list
``beats.hex``    data, stream, kind, flags, cycle and lead deadline of each beat
``events.hex``   time, code and arguments of resets, APB accesses and sweeps
``windows.hex``  first sample, length, kind and offset of each checked window
``samples.hex``  expected I and Q of the windows
===============  ==================================================================

Packets use SF5 at bandwidth code 3 (256 samples, 8,192 cycles a symbol), so
that a run of at most 70,000 cycles holds whole packets of up to seven
symbols. Symbol values are
below 2^SF, except in four packets of ``symbol_rules`` whose values span 12
bits, because the lane takes them modulo 2^SF.

1.2 Checked windows
-------------------

A window is a range of DAC sample numbers ``n``. Sample ``n`` must be driven in
the cycle where the time base equals ``4n + L``. The three kinds of window are
given below.

===============  ==========================================================================
Kind             Rule
===============  ==========================================================================
compare          every sample equals the model's, bit for bit; mismatches are printed with
                 the sample number, the time base and both values
lag              the delay is found by matching the model within 16 samples of ``L``; it
                 must be unique and equal to ``L``
outcomes         the model gives one block for each outcome of the undecided packets; exactly
                 one block may match, and its number of late packets must equal ``CNT_LATE``
===============  ==========================================================================

2 Checks in every run
=====================

The checks below apply in every run, alongside its windows.

=======================  ==================================================================
Check                    Rule
=======================  ==================================================================
DAC phase                once ``dac_valid`` has resumed it is high exactly in the cycles of
                         phase ``L mod 4``, and the data holds while it is low
Core reset               from 3 cycles after ``rst_n`` falls, ``s_axis_tready`` and
                         ``dac_valid`` are low and the DAC data is zero; ``s_axis_tready``
                         rises within 96 cycles of the release and ``dac_valid`` within
                         ``L + 128``, with the data zero until then
Ingress                  a beat is presented from its cycle and held until taken; a beat
                         marked exact must be taken in its cycle; a second half must be taken
                         at least 320 cycles before its packet's start time
APB                      ``pclk``-domain registers answer in the first access cycle and
                         core-domain registers within 8; an unmapped address ends at once
                         with ``pslverr``; a read with ``pslverr`` returns zero
Unknown values           ``s_axis_tready``, ``dac_valid``, ``apb_pready`` and ``apb_pslverr``
                         are never unknown after reset, nor DAC data with ``dac_valid``
Watchdog                 a run ends within twice its planned length plus 20,000 cycles
=======================  ==================================================================

3 Runs
======

The runs of the sign-off configuration are listed below with what each checks,
the findings of the design review that it covers, and its planned length in
``clk`` cycles.

.. list-table::
   :header-rows: 1
   :widths: 14 60 12 10

   * - Run
     - Checks
     - Findings
     - Cycles
   * - ``workload``
     - All 768 streams play one packet together, and every DAC sample from the restart
       to the last onset is compared. A third of the packets have 2 to 1023 symbols
       and cross their first symbol boundary. Six streams refill a descriptor entry and a
       symbol word at the release moments of the interface while the load runs, and one
       pair of packets is at the minimum gap. No counter may count. Prints
       ``dac_cycles_per_sample``, ``active_streams`` and the span of full load
       (``busy_from_ns``, ``busy_to_ns``).
     - R5, R19
     - 19,300
   * - ``latency``
     - Eight sections, each after a core reset released at another phase of the frame:
       packets in every partition and lane, slots 0, 30 and 31 with one start,
       fractions from 0 to 31, and the time base crossing 2^48. Prints
       ``start_latency_cycles`` (the largest delay found) and
       ``start_latency_spread_cycles``.
     - R2, R3, R7
     - 8,200
   * - ``arming``
     - 32 sections after core resets, each with four pairs of slots 0 and 31 of one
       lane with one start, in four partitions. The second half arrives with every lead
       from 32 to 127 cycles, every fourth below and every eighth up to 319. Then the
       shortest lead, 320, in every slot of one lane, leads of 33 to 126 on a second
       lane, and a further packet on every one of those streams. Last, the four lanes of
       slot 9 in partition 0 become idle in one frame, when packets without words abort
       at their start. Lanes 0 to 2 then hold two descriptors with ``nsym = 0`` each, and
       the packet behind the abort in lane 3 starts 8 frames later and must play.
     - R1, S2
     - 32,300
   * - ``symbol_rules``
     - Stream 7: packet A is late and leaves two words, B's only word meets the full
       queue and B aborts, C plays. Stream 8: a late packet, then a good one behind the
       stale word. Stream 300: a word with the packet's tag and a wrong index aborts
       the packet and the next one plays. Each of these also runs in a second
       partition. Packets with 12-bit symbol values in four lanes. Guard tones and an
       output gain of 1.5 lie under the packets.
     - R6, S3
     - 2,100
   * - ``long_packets``
     - One packet in every lane of every partition with 4 to 7 symbols, each count
       with bit 2 set, ends exactly after its last symbol. Each of those streams then
       loads a further packet at the release of its descriptor entry, which plays at
       ``L``. One stream per partition plays 21 symbols from two queued words, and its
       third word arrives in the exact cycle in which the first word is released after
       symbol 9. Partition 0 adds a second ending stream in lane 3 (stream 101) and a
       packet of 260 symbols on stream 52, which must play on past its fourth symbol.
       Every DAC sample is compared and no counter may count.
     - R19
     - 67,800
   * - ``ingress_rules``
     - An orphan second half as the first beat of a stream in every partition;
       interleaved halves of streams 5 and 6; a first half on a full queue whose second
       half comes after the arms have freed the entries, and a first half judged anew
       after a rejected one, both in every partition; orphan, repeated first and repeated second halves; ``nsym = 0``;
       a reserved kind and streams 768 and above; ``CNT_CLEAR``; the register map.
     - R12, S1
     - 2,200
   * - ``reset_core``
     - ``rst_n`` alone in the middle of the full load with beats arriving; a descriptor
       taken in the first ready cycle plays at ``L``; counters and core registers at
       their reset values, ``SCRATCH`` kept; releases at 0 and 8 mod 32 give the same
       ``L``. At the first reset stream 44 holds both words of a queued packet and
       stream 78 a rejected first half. After it, stream 44 takes two words again and
       plays at ``L`` with no word dropped, and an orphan second half on stream 78 is
       counted. A further reset with ``test_mode`` = 1 and ``scan_en`` = 0 acts in the cycle
       of the port and plays its descriptor at ``L``, and a functional reset after
       ``test_mode`` returns to 0 does the same.
     - R3, R10
     - 11,900
   * - ``reset_apb``
     - A write and a read in each ``pclk`` cycle from 3 before to 8 after the assertion
       of ``rst_n``, and the same around its release, with the bound and outcome of
       each access.
     - R13
     - 26,600
   * - ``reset_pulse``
     - ``rst_n`` at its minimum length asserted at each of the 84 ``clk`` falling edges
       from the setup phase of a core-domain write to just after its response, one write
       each. The bound and outcome of the write, and its register at the reset value
       once ``STATUS.READY`` is set again.
     - R13
     - 42,200
   * - ``reset_presetn``
     - ``presetn`` alone sixteen times while 96 streams play and beats arrive, the
       output compared throughout; ``presetn`` in each cycle of a transfer; accesses
       whose setup phase is in the first to fourth ``pclk`` cycle after the release;
       ``SCRATCH`` cleared, core registers and counters kept.
     - none
     - 10,700
   * - ``reset_both``
     - Both resets together at their minimum lengths in mid-traffic and released in
       either order; the first APB access after ``presetn`` and the first beat after
       ``rst_n``; the next packet at ``L``.
     - R10
     - 4,800

The sweeps of ``reset_apb`` run back to back, so its planned length is a bound,
which the run nearly reaches.

3.1 Four-state and random-start runs
------------------------------------

Two further runs use the four-state simulator named in Tools, section 2.
``make xcheck`` runs ``+test=xcheck``, a short run with six packets and APB
reads, from unknown flops and memories. No control output may be unknown after
reset and the DAC data is compared with the model. The run was seen to fail on
a scratch copy of the RTL in which the router's credit counters had lost their
reset: ``s_axis_tready`` was unknown from 119 cycles after the start.
``make random-start`` runs ``reset_both`` and ``reset_core`` from random
two-state contents of every flop and memory of the design, with seeds 1 to 3
and the design's assertions on, since each waits for a reset of six cycles.

3.2 Mutants that no port shows
------------------------------

The mutation analysis of the sign-off command reads the RTL without its
assertions, flattens the level into one netlist in which every mutant is a
switch chosen by ``+signoff_mutant=N``, and runs the sign-off bench on it.
That netlist keeps no internal names, only the instances of the memory
macros and cells. The design check allows the sign-off bench no ``bind`` and
no reference inside the design, so there a mutant can be caught only at the
top's ports. Mutants 0 to 29 are drawn over all modules and 90 to 109 in
control logic. The last whole runs (``bp_signoff_02``, ``dls_signoff_03``)
and the mutation runs of ``mutants_01`` leave the mutants below alive.

=========================  =======================================  ===================================  ==================================================
Mutant                     Place                                    Change                               Why no port shows it
=========================  =======================================  ===================================  ==================================================
``downlink_synth`` 15      ``time_base_fanout``, ``filled[2]``      stuck at 1, so the time-base fill    ``s_axis_tready`` also waits for every partition's
                                                                    ends 3 cycles early                  ready, which rises 44 cycles after the partition
                                                                                                         reset ends, 3 cycles after the top's. Only a core
                                                                                                         reset shorter than 4 cycles, far below the minimum
                                                                                                         of 16, would let the earlier fill show.
``downlink_synth`` 106     ``stream_lane``, ``sum_valid`` of        stuck at 1                           A few slots enter the last stages early in the
                           partition 4, lane 0                                                           first cycles after a reset. Their live bits are
                                                                                                         clear, so they give zero samples and write the clean
                                                                                                         context that the slot gets at its first regular
                                                                                                         visit. A partial first frame that this closes in the
                                                                                                         beam accumulator arrives alone at the collector,
                                                                                                         which marks the frame not live, and its sum is zero.
``downlink_synth`` 108     ``stream_lane``, ``mem_valid`` of        reset value 1                        One idle slot enters the pipeline in the first cycle
                           partition 0, lane 3                                                           after a reset, before its first regular visit, with
                                                                                                         the same zero sample and clean write-back. Lane 3
                                                                                                         drives no accumulator strobe.
``beam_pair`` 103          ``stream_lane``, ``part_valid`` of       reset value 1                        As for ``mem_valid`` above, four stages later.
                           lane 3                                                                        The slot registers of the pipeline have no reset
                                                                                                         and shift through the reset, so the extra entry
                                                                                                         carries the slot that a regular entry would carry
                                                                                                         there, with its live bit clear.
``beam_pair`` 6            ``sram_256x64`` of the scheduler,        write enable stuck at 1, so every    The macro returns the old word on a write, so the
                           ``u_descriptor_second``                  arming read also writes              read still sees the stored second half. The word
                                                                                                         written over belongs to the entry that this read
                                                                                                         frees, and an entry becomes valid again only
                                                                                                         through a new second half, which replaces it.
=========================  =======================================  ===================================  ==================================================

3.3 Checkers on the memory pins
-------------------------------

Four of these mutants break a rule of the design that the pins of a memory
macro show. Two checkers in ``tb/`` are bound to the project's memory
models and judge those rules in every instance, as listed below.

===========================  ======================  =========================================================
Checker                      Bound to                Rule and assertions
===========================  ======================  =========================================================
``context_write_check``      ``fakeregfile_32x46``   A lane writes a context word only as the write-back of its
                                                     own read of that word, at most 31 cycles after the read
                                                     (specification 4.2), so after a reset no slot is written
                                                     before its first regular visit. ``write_after_read``
                                                     fails on a write with no such read since the last reset
                                                     or write-back. The lane reads in every cycle outside
                                                     reset, so an idle read port marks the reset.
``descriptor_entry_check``   ``fakeram_256x64``      A descriptor entry is written only when a second half is
                                                     stored in it, and holds it until the arming read that frees
                                                     it (interface 1.2, specification 4.9). ``store_on_free``
                                                     fails on a store into an entry not yet read, and
                                                     ``read_on_stored`` on a read of an entry with nothing
                                                     stored. The record is cleared while ``rst_n`` is low,
                                                     because a core reset frees every entry.
===========================  ======================  =========================================================

The targets of ``tools/sim.mk`` compile every file of ``tb/``, so
``make bench``, ``make xcheck`` and ``make random-start`` run both checkers.
The bench lists of the sign-off configurations (``design.json`` and
``designs/beam_pair.json``) leave them out, because the design check counts
each ``bind`` as reaching inside the design and fails. The sign-off
mutation figures are therefore unchanged, and the mutants stay listed above.

Each mutant was applied by hand to a copy of the RTL and the eleven runs of
``make bench`` were made on it (``mutants_01``). The results are given
below. With the checkers, every run passes on the design, and so do
``make xcheck``, ``make random-start`` and three random starts of
``workload``, ``reset_core`` and ``reset_both``.

=========================  ======================  ===================  =========================================
Mutant                     Assertion               Runs failed          Notes
=========================  ======================  ===================  =========================================
``downlink_synth`` 15      none                    0 of 11              no rule holds at the ports or pins that
                                                                        the change breaks
``downlink_synth`` 106     ``write_after_read``    11 of 11             in partition 4, lane 0 alone
``downlink_synth`` 108     ``write_after_read``    11 of 11             in partition 0, lane 3 alone
``beam_pair`` 103          ``write_after_read``    11 of 11             in lane 3 of every partition
``beam_pair`` 6            ``store_on_free``       9 of 11              ``reset_apb`` and ``reset_pulse`` arm no
                                                                        descriptor
=========================  ======================  ===================  =========================================

The RTL's own assertion ``lanes_in_step`` of ``beam_pair`` also fails under
mutants 103, 106 and 108, because one lane's sample strobe leaves step with
the others. The mutation analysis drops the RTL's assertions, so it does not
count there either.

Mutant 15 stays listed without a checker. The four stages of the time-base
pipeline have no reset, so they fill during any core reset of the minimum
length, and ``s_axis_tready`` waits for the partitions besides. A check of
the fill flag could only restate that it is a four-stage shift register.

3.4 Five lanes
--------------

The product is built with ``LANES = 4``, and every run above runs that
build. ``LANES`` is a value of the package ``dls_pkg``, and the sign-off
command's design check allows a bench no parameter override, so the code
that another lane count switches on runs in no sign-off run, and the
sign-off's coverage and mutant figures do not count it. At five lanes that
code is: one descriptor entry and one symbol word per stream, the lane
rotations over five lanes, three lanes on beam ``2p``, and stream numbers up
to 959.

``make bench-lanes5`` writes a copy of the patched sources' ``rtl/`` (those
of ``make eco-src``, section "Changes of the top") with ``LANES = 5`` into
``build/lanes5/src`` (``scripts/rtl_variant.py``; the checkout's package
keeps 4), builds the bench on it with the patched ``tb/`` and runs
``lanes5``, whose cases ``tests/gen_cases.py`` writes for five lanes. The run
has 48,136 cycles and three windows:

* a compared window in which every lane of every partition plays (streams
  768 to 959 among them); the 96 streams of beam 6 play one waveform at gain
  63, whose sum passes the channel range both ways and saturates
  (specification 4.8; the generator fails if it does not); one stream in
  each lane and stream 959 play three packets back to back, the later
  descriptors and words placed at the release times of specification 4.11;
  while the second packet waits behind the first, a further descriptor and
  a further word for its stream must be dropped and counted; beats to
  streams 960 and 1023 are counted as bad. The counters are then read.
* ``lane_rotation``: in partition 1, slots 0 to 4, the five lanes of a slot
  become idle in one frame (their packets abort at the start for lack of
  words), each with a descriptor waiting, in five frames in a row. The
  scheduler reads one lane a frame, and the waiting packets start so that
  only the first reads are in time. The window lists every outcome of the
  rotation's phase, of a first read 0 to 3 frames after the abort and of a
  step of the read frame between two slots (100 outcomes); exactly one must
  match the output and ``CNT_LATE``.
* ``fetch_rotation``: in partition 2, slots 8 to 12, five armed packets of a
  slot wait for their first symbol, and their five words arrive two cycles
  apart in one frame, in five frames in a row. The symbol queue answers one
  lane a frame, and a packet whose symbol is not there at its start aborts.
  The window lists every outcome of the rotation's phase, of a margin of 0
  to 3 frames and of the split of the five arrivals between two look-ups
  (96 outcomes); exactly one must match. ``CNT_LATE`` must stay zero;
  ``CNT_UNDERRUN`` depends on the outcome and is not judged here.

``make bench-faults`` builds one such copy for each row of
``tests/faults.txt``, each with ``LANES = 5`` and one line changed, and
fails unless the row's run fails with the bench's error lines or a failed
assertion of its checkers. A row whose line no longer holds its text, a
bench that does not build, a crash, a watchdog end or a pass fails the
target. It was seen to fail on a fault that five lanes switch off, on a row
whose line had moved and on an empty list. The eleven rows and how
``lanes5`` sees each:

====================================  ========================================  ====================================================
Place                                 Change                                    Seen as
====================================  ========================================  ====================================================
``packet_scheduler.sv`` line 175      ``ENTRIES > 1`` to ``ENTRIES > 0``        the head moves to the entry that the decoder never
                                                                                writes, so the chains' second and third packets
                                                                                never play: samples and both drop counters differ
``packet_scheduler.sv`` line 149      ``ENTRIES == 1`` to ``!= 1``              ``read_on_stored``: arming reads at another address
``packet_scheduler.sv`` line 211      ``(ENTRIES == 1)`` to ``!= 1``            ``read_on_stored``: stores at another address
``packet_scheduler.sv`` line 104      ``LANES - 1`` to ``LANES - 2``            ``lane_rotation``: no outcome matches
``ingress_decoder.sv`` line 160       ``entry < ENTRIES`` to ``<=``             ``store_on_free``: the further descriptor is
                                                                                stored over the waiting one
``ingress_decoder.sv`` line 166       ``free_entry`` 0 to 1                     samples and counters differ
``symbol_queue.sv`` line 72           ``== WORDS`` to ``== 2``                  the further word is taken over the waiting one:
                                                                                samples differ and no word drop is counted
``symbol_queue.sv`` line 136          ``WORDS == 1`` to ``!= 1``                samples and counters differ
``symbol_queue.sv`` line 175          ``(WORDS == 1)`` to ``!= 1``              samples and counters differ
``symbol_queue.sv`` line 91           ``LANES - 1`` to ``LANES - 2``            ``fetch_rotation``: no outcome matches
``beam_pair.sv`` line 41              ``(LANES + 1) / 2`` to ``LANES / 2``      samples differ (lane 2 on the wrong beam)
====================================  ========================================  ====================================================

Three more one-line changes of those lines were tried and no run sees them;
no output can show them, by the reasoning below (no formal proof was run):

* ``symbol_queue.sv`` line 160, ``WORDS > 1`` to ``WORDS > 0``: a stream's
  head flag then toggles, but with one word the read address is the stream
  alone (line 136) and so is the write address (line 175).
* ``symbol_queue.sv`` line 174, the write word 0 to 1: with one word the write
  address does not use it.
* ``ingress_decoder.sv`` line 159, ``entry < ENTRIES`` to ``<=`` for the
  pending flags: entry 1 is written only through ``write_entry = 1``, which
  with one entry neither the pending nor the free choice gives, so its state
  stays free from the reset on and its pending flag stays low.

Both targets run in CI. The lane counts 2 and 3 are built by no bench, and
no layout, synthesis or sign-off is made at five lanes.

4 Review findings
=================

The table below gives the cover of each finding of the design review in the
testbench.

=======  ===========================================================================
Finding  Cover
=======  ===========================================================================
R1       ``arming``: every pair of slots 0 and 31 starts at ``L`` together or is
         counted late together, over leads from 0 to 319 cycles
R2       ``latency``: slots 0, 30 and 31 with one start, in one lane and across
         partitions, give a spread of 0
R3       ``reset_core`` and ``latency``: ``L`` is the same after releases at every
         phase of the frame, 0 and 8 mod 32 among them
R4       model tests; the bench compares the lane's output bit for bit
R5       ``workload``: the bin of every beam carries streams, and the output is
         compared bit for bit over odd and even frames; ``symbol_rules`` adds guard
         tones in bins 0, 8 and 9
R6       ``symbol_rules``, streams 8 and 360
R7       ``latency``: the delay is found by matching the model, not by the first
         changed sample
R8       model tests
R9       every run uses the project's models of the three macros, and an idle slot
         writes zeros over its context in every frame
R10      ``reset_core``, ``reset_both``; ``xcheck`` from unknown memories
R11      ``xcheck`` from unknown flops, ``random-start``
R12      ``ingress_rules``, in every partition, with orphan and repeated halves
R13      ``reset_apb``, ``reset_pulse``
R14-R18  floorplan, grid and layout checks, not the bench
R19      ``workload``: refills at the release moments under the full load;
         ``long_packets``: a word refilled at its release after symbol 9
S1       ``ingress_rules``, streams 5 and 6
S2       ``arming``: shortest lead in every slot, then a further packet on each stream
S3       ``symbol_rules``, streams 7 and 423
=======  ===========================================================================

5 Rules the bench applies
=========================

Where the specification leaves a choice, the bench holds the design to the
rules below.

* A pair of slots 0 and 31 with one start time has one outcome, as the review
  asks, although the late test of specification 4.9 reads each slot in its own
  cycle.
* A descriptor reaches its macro 12 cycles after its second half is taken, and
  a stream that no other lane contests is read at its first chance after that,
  within 40 cycles. A packet is therefore certain to be late when even a read
  12 cycles after the arrival falls less than three frames before its start
  frame, and certain to play when a read 40 cycles later does not, or when its
  lead is 320 cycles or more. Between the two, either outcome passes.
* A packet that aborts at its start plays no sample, and its stream is idle from
  that frame. With the four lanes of its slot contending, the stream is read within
  four frames of its first chance (specification 4.9), so a packet queued behind
  the abort plays when it starts 8 frames after the abort frame. The bench does not
  rely on the phase of the lane rotation.
* A core-domain access may end normally up to 3 ``pclk`` cycles after the
  assertion of ``rst_n`` (the synchronizer into ``pclk`` and one cycle), and
  then returns the value from before the reset. Later it must end with
  ``pslverr``. An access that starts after ``STATUS.CORE_RESET`` was seen at 1
  and before the release must end in its first access cycle with ``pslverr``.
* A write that meets a core reset holds its register at the reset value once
  ``STATUS.READY`` is set again, whether the write ended with ``pslverr`` or not,
  also when the reset is shorter than the write.
* A stream becomes idle at the end of the last frame of its packet, 32 cycles
  after the last sample. A one-symbol packet frees its word at the latest 256
  cycles after the latest release of its descriptor entry.
* The release of a reset and the assertion of ``presetn`` fall in the second
  half of the ``clk`` or ``pclk`` cycle that they are said to be in.
* With ``test_mode`` = 1, ``rst_n`` acts on the core without the synchronizer.
  ``s_axis_tready`` must be low one cycle after the assertion, and it must rise
  exactly two cycles sooner after the release than after a functional release
  at the same phase of the frame.

6 Running
=========

``tools/sim.mk`` holds the targets below. Every target writes its logs to
``build/bench/``, except the last two, whose folders are named.

=================  ==============================================================
Target             Action
=================  ==============================================================
``bench``          builds the bench and runs every sign-off run, with its verdict
                   and CPU time
``bench-RUN``      one run, with its figures and first errors
``bench-cases``    rebuilds ``tests/cases/`` from the model
``xcheck``         the four-state run
``random-start``   the reset runs from random contents
``bench-lanes5``   the bench at ``LANES = 5`` and its run ``lanes5``, in
                   ``build/lanes5/`` (section 3.4)
``bench-faults``   each fault of ``tests/faults.txt`` in a copy of its own, in
                   ``build/faults/`` (section 3.4)
=================  ==============================================================

A run that fails on the RTL is listed in ``tb/pending`` with its reason. At
present every run passes, so the file is absent.

7 Checks on the final layouts
=============================

Sign-off does not trace scan chains, time the two levels flat, or measure
some of the targets. ``make own-checks`` runs the project's checks for these
on the final layouts of both levels. It first removes their earlier results,
so a level without a final layout fails rather than passing on an old run.
Every check prints one ``PASS`` or ``FAIL`` line per item with its figure, a
missing file or an unread report fails, and the target exits with 1 when any
item fails. The tools behind each check are named in Tools, section 2.

The checks are listed below.

==================  ===================================  ==================================================
Target              Script                               Items
==================  ===================================  ==================================================
``scan-shift``      ``scripts/check_scan_shift.py``      each chain of each level, and the flops on chains
``flat-timing``     ``scripts/flat_timing.tcl``,         setup and hold of each mode at the slow and fast
                    ``scripts/check_flat_timing.py``     corners
``check-targets``   ``scripts/check_targets.py``         SLVT share, clock insertion, partition
                                                         utilization and the two rule reports
==================  ===================================  ==================================================

7.1 Scan shift
--------------

The chains are traced in the level's final netlist, back from each
``scan_out`` port through buffers, inverters, scan flops (``QN`` to ``SI``)
and, at the top, the partitions' own chains, until the chain reaches its
``scan_in`` port. The chain count, the lengths and the number of inversions
are taken from this trace. The kit's SDFH has only ``QN``, so a chain inverts
once per flop. The netlist is then simulated from unknown flops with the kit's
cell models, which exist for RVT only, so the copy that is simulated names
every cell by its RVT twin. The project's models stand in for the memories.
``scan_en``, ``test_mode``, ``rst_n`` and ``presetn`` are held at 1, every
other input at 0, and ``clk`` and ``pclk`` run at 10 ns.

A random pattern is shifted into every ``scan_in`` at once. After rising edge
``k`` a chain of length ``L`` must show the bit of edge ``k - L + 1`` at its
``scan_out``, inverted when ``L`` plus the inverters on the path is odd. The
first 128 bits out of each chain are compared. A chain passes when all 128
match, and the level passes when every chain passes and the chain lengths
add up to the level's scan flops.

7.2 Flat timing
---------------

The top's final netlist is linked with the partition's final netlist, and
each partition instance (``u_part0`` to ``u_part5``) reads the partition's
parasitics with its instance as the path. The parasitics are
extracted from each level's final database with the kit's extraction rules
into ``build/checks/LEVEL/parasitics/``. Once a whole sign-off run of a level
has left its own netlist and parasitics, the make variables ``FLAT_*`` can
name those instead. ASAP7 has one set of rules, so one SPEF
serves every corner. The top's constraints are read for each mode with
``::clock_tree_built`` set, and the memories take the 10 % derate of their
typical-only views, as in the partition's constraints. Each mode and corner
is timed in a session of its own, as sign-off times them.

An item passes when both the worst setup slack and the worst hold slack are
0 or more. The top's own figures on the partition's views (its
``final.scenes``) are printed beside the flat ones.

7.3 Targets
-----------

The targets that ``check-targets`` judges, with their limits, are given
below.

==========================  ==========  ===================================================
Item                        Limit       Measure
==========================  ==========  ===================================================
``slvt_share``              28 %        SLVT cells over all cells of the top and the six
                                        partitions, fill, taps and macros left out
``clock_insertion_C``       650 ps      late arrival from ``clk`` to every flop, flat, at
                                        corner ``C`` (SS, TT, FF)
``partition_insertion_C``   350 ps      from a partition's ``clk`` pin to its registers and
                                        memories, flat
``top_insertion_C``         250 ps      from ``clk`` to the partitions' ``clk`` pins, flat
``partition_utilization``   the         the floorplan's measure: cells after the scan swap,
                            outline's   padding, taps and end cells and macros of the
                            bound       partition's floorplan DEF over its core; at most
                                        63 % for the released outline, at least 70 % for
                                        the compact one (``UTILIZATION_BOUND``)
``top_utilization``         none        the same measure for the top, with its six
                                        partitions, over the bounding box of its rows and
                                        blocks; reported only
``clock_layers_partition``  none        trunk shapes off M5 and M6 (``check_clock_layers.py``)
``clock_layers_top``        none        trunk shapes off M6 and M7 (``check_clock_layers.py``)
``reserved_tracks``         none        M7 shapes on reserved tracks in the top's final DEF
                                        (``check_reserved_tracks.py``)
==========================  ==========  ===================================================

The partition and top insertion limits are the budgets of the two tree
levels, and the limit across both levels is the specification's. Arrivals
include the 5 % derates.

7.4 Failures seen
-----------------

Each check was seen to fail on a bad input, as listed below. The damaged
copies were made under ``build/checks/`` only.

================  ===========================================================  ==============================
Check             Bad input                                                    Result
================  ===========================================================  ==============================
scan shift        partition netlist with the ``SI`` of the middle flop of      chain 2 broken, 128 of 128
                  chain 2 left open (``check_scan_shift.py cut``)              bits wrong, 9,451 of 12,601
                                                                               flops on chains
flat timing       the present top, whose ``scan_in`` ports reach the           ``flat_timing_func_SS`` fails
                  partitions' first flops unregistered                         at -111.2 ps
targets           partition DEF with every cell on SLVT and half its rows      every own item fails
                  removed, flat clock reports with one flop 500 ps late, a
                  partition flop 200 ps late and one partition pin 60 ps late
utilization       the released partition's 63 % floorplan judged with the      ``partition_utilization`` fails,
                  compact outline's bound (``--outline compact``)              62.75 % against min 70 %
                                                                               (run ``targets_02``)
release digests   the digest list of ``release_04`` with one digest changed    that file FAIL, exit 1 (run
                  by a character                                               ``release12_rebuild_01``)
================  ===========================================================  ==============================

8 Equivalence
=============

``make equiv LEVEL=beam_pair`` and ``make equiv LEVEL=downlink_synth``
prove the last netlist of a level (``build/LEVEL/final.v``, or the netlist
written from the placed database before the level has a final stage) equal
to the level's RTL. The memories and, at the top, the six partitions are
read as cells of their Liberty views and compared at their pins. The
registers are matched by their behaviour, not by name, and every power-up
state of the netlist must act as some state of the RTL. ``scan_en`` and
``test_mode`` are held at 0, so the scan path and the test-mode reset bypass
are not proved, and the ``scan_out`` ports are left out of both designs.

The search is guided by the inner stages of a second run of the level's
synthesis, with the same script and inputs as the flow. The checker does
not trust these stages, so they only make the proof quicker. The make
target reports when the second run's netlist differs from the flow's.

At the partition the proof starts from ``rst_n`` held for 16 ``clk`` cycles.
At the top, with ``clk`` and ``pclk``, the checker counts no clock cycle of
``rst_n`` and ``presetn``, so the top's proof does not rest on the reset
length. Glitches on clocks and resets and the crossings between ``clk`` and
``pclk`` are not checked there, and the crossings are left to the
clock-domain check. The partitions' ``scan_in`` pins are left open at the
top, in the RTL, in the stages and in the netlist, because the top's chains
drive them from its own flops, and the partition's own proof covers the
logic behind them. At the top an unknown value of the RTL may take any
value in the netlist, because the RTL reads a few arrays past their end
there (the ingress router's entry and credit tables and the APB counters).

Only a proof passes. A difference or a run that ends without an answer
fails the target. A copy of the partition netlist with one XOR2 cell turned
into an XNOR2 was seen to fail, with the difference at ``beam1_q[3]``.

5 Changes of the top
====================

``rtl/`` and ``tb/`` stay those of release 1.1. Each later change of the top
is a set of patches in ``eco/``, which ``make eco-src`` applies in turn to
copies of ``rtl/`` and ``tb/`` in the build folder. The sets are listed
below.

=============  =======  ==========================================================  ==============
Set            Release  Change                                                      Run
=============  =======  ==========================================================  ==============
``dac_iq``     1.2      ``CTRL.IQ_SWAP`` and ``CTRL.Q_NEGATE`` (Interface            ``dac_order``
                        Specification, section 3.1)
``out_gain``   1.2.1    one ``OUT_GAIN`` for both rails of an output sample           ``gain_order``,
                        (Interface Specification, section 1.5)                      ``gain_round``
=============  =======  ==========================================================  ==============

The model takes both ``CTRL`` bits, with 0 as their default, and one gain for
each sample, so every case of release 1.1 is generated unchanged.

5.1 The runs of the changes
---------------------------

The bench of the patched top has the eleven runs of section 3 and those of
each set, described below.

.. list-table::
   :header-rows: 1
   :widths: 14 60 12 10

   * - Run
     - Checks
     - Findings
     - Cycles
   * - ``dac_order``
     - Windows compared bit for bit after ``CTRL`` is set to 0x1, 0x3, 0x5 and 0x7;
       six writes while samples flow (0x1 to 0x3, 0x3 to 0x5, 0x5 to 0x7, 0x7 to
       0x1, 0x1 to 0x6, 0x0 to 0x7), each judged by one outcome for each possible first new
       sample, where exactly one must match and its first new sample must leave after
       the write's setup phase and no later than the cycle in which the write ends;
       at ``OUT_GAIN`` 0xFFF a window for each setting that holds both -32768 and
       +32767 on the quadrature rail; zero windows for 0x6, 0x2, 0x4 and 0xFFFFFFF8;
       read-back of every write (0xFFFFFFFF reads 0x7); ``CTRL`` at 0x7, then a core
       reset, after which ``CTRL`` reads 0x1 and packets leave in release 1.1's order
     - none
     - 14,000
   * - ``gain_order``
     - Guard bins 0, 7 and 8 at (5000, -4000) and no packet, so that both rails carry
       a signal that each gain tells apart; 40 writes of ``OUT_GAIN`` (0x100 to 0x155,
       then 0x0AA and 0x155 in turn, which differ in both six-bit halves of the gain)
       36 ``pclk`` cycles apart, so that their setup phases fall 9 to 11 times in each
       cycle of the sample period; each write judged as in ``dac_order``, and a sample
       that takes one rail from each gain reported as split; the samples between the
       writes compared bit for bit
     - none
     - 22,200
   * - ``gain_round``
     - The writes, phases and checks of ``gain_order``, with a guard level of bins 0, 7
       and 8 and eight gains that ``tests/gen_cases.py`` chooses so that, at each gain,
       some samples of the settled guard pattern lie within 64 of a rounding step of
       the output on the side where one more or one less in the lowest bit of the
       upper six-bit partial product (weight 64) moves the rounded sample; the samples
       stay at least 300 from zero at unity gain and below saturation, and each gain
       differs from the next in both six-bit halves
     - none
     - 22,200

The bench patch records the cycles of each APB write's setup phase and end,
and reads the first new sample of a write from the outcome's header word,
which is zero in every release 1.1 case. The register checks expect a write
of 0xFFFFFFFF to ``CTRL`` to read back 0x7.

``make eco-bench`` runs all fourteen runs on the patched RTL. ``make
eco-bench-frozen`` runs each set's run with the patched bench on the RTL
before that set's change, and passes only when the run fails there with
errors of its own checks: ``dac_order`` on the frozen RTL, where it ends with
24 errors, the first of them the read-back of 0x3 as 0x1 and the swapped
samples of window 2, and ``gain_order`` and ``gain_round`` on the RTL of
release 1.2, where the ten writes of each whose setup phase falls in the
last cycle of the sample period each split one sample, ``dac_i`` at the old
gain and ``dac_q`` at the new (20 errors each).

The sign-off command takes a bench of twelve runs at most, so the bench of
its top configuration has the eleven runs of section 3 and ``dac_order``.
``gain_order`` and ``gain_round`` run in ``make eco-bench`` and ``make
eco-bench-frozen``, which ``make signoff`` runs, and not in the sign-off
command's bench, coverage and mutant checks.

5.2 Mutants of the changed lines
--------------------------------

The mutant check of the sign-off command draws over the whole design, so it
places few mutants on the changed lines. ``make eco-mutants``
(``scripts/eco_mutants.py``) draws mutants only on the lines that each set's
RTL patch adds or changes, on the RTL that ends with that set's change: each
operator, condition, select, constant and register bit inverted or stuck,
and each lost reset, also on lines with ``$signed`` or ``$unsigned``; a
changed line with any other system function stops the check with a
failure. Every mutant sits behind one run-time select of an instrumented
copy, so the bench is built once a set, and the runs are tried in turn
until one fails or hangs: ``dac_order``, ``reset_both``, ``reset_core``,
``ingress_rules``, ``reset_presetn``, ``reset_apb`` and ``reset_pulse``, with
``gain_order`` and ``gain_round`` first for ``out_gain``. The results
against the bars of the sign-off command's check are given below.

=============  =================  ========  ======  =====
Set            Mutants            Caught    Share   Bar
=============  =================  ========  ======  =====
``dac_iq``     All                64 of 74  86.5 %  85 %
``dac_iq``     Control logic      43 of 53  81.1 %  70 %
``out_gain``   All                7 of 8    87.5 %  85 %
``out_gain``   Control logic      none      N/A     70 %
=============  =================  ========  ======  =====

The lines of ``out_gain`` are the ``held_gain`` register, which takes the
gain with each sample and has no reset, like ``held_i`` and ``held_q``, and
the two partial products that read it; none is control logic, so the set
draws no control mutant and its control bar has nothing to judge. Its
mutants invert bit 0 and bit 11 of ``held_gain``, set the sign bit that
``$signed`` puts above each six-bit half, and invert bit 0 and bit 42 of
each partial product. ``gain_round`` catches the inverted bit 0 of the
upper partial product, which moves the sum by 64; the others fall to
``gain_order``. The survivor inverts bit 0 of the lower partial product:
the rounding sum adds it to the upper product shifted by six and to 2^19,
both zero in bits 5 to 0, so the bit never carries and is dropped by the
shift by 20, and no output can show it. This was found by reasoning on the
RTL; no formal proof was run.

The ten survivors of ``dac_iq`` are listed as misses in the README, since no
test was found that reveals them. Eight invert or drop the reset of ``swap_stage``,
``swap_local``, ``negate_stage`` and ``negate_local``. These registers reload
from ``u_apb``, whose reset has cleared the bits, within two cycles of the
formatter's reset, and ``dac_i`` and ``dac_q`` are reset themselves and load
only on an output sample, at least four cycles later. The other two change
the bound 32767 to 32766 in the two compares of the clamped negation, where
the clamp and the plain negation give the same value (-32767 and +32767).

The check was seen to fail on a bad input. With the cases that
``tests/gen_cases.py --without-windows`` writes, which judge no DAC sample,
it caught 17 of 74 (23.0 %) and 13 of 53 in control logic, and ended with
ECO MUTANTS FAIL. It also fails on a missing patch, on sources that do not
match the patch and on a patch without RTL lines.

5.3 Coverage
------------

On the patched RTL the twelve runs reach 99.3 % of the lines (1,369 of
1,379) and 97.8 % of the branches (392 of 401) in the sign-off command's
coverage check; none of the points missed is on a changed line. The
figures are of a run of ``--only design,bench,coverage`` of the release 1.2
configuration before its first layout sign-off.

