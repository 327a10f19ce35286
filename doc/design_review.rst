.. ============================================================================
.. design_review.rst : findings of the plan review and their cover
.. ============================================================================

===============================================
downlink_synth Design Review
===============================================

1 Findings
==========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below was shown with a failing case
and fixed in the specification. The table gives the case, its severity, the
fix, and the test or run that covers it. Run names are those of the testbench
(Verification, section 3).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - Write-back at stage 20 and a descriptor ready at cycle 3225 for start
       frame 101: slot 31 is armed in time and slot 0 misses its write-back,
       so equal start times play a frame apart.
     - high
     - Arm as soon as the stream is idle, in the slot's own write-back; late
       unless the start frame is three frames after the read; start on
       equality of frame and start frame (specification 4.9).
     - run ``arming``: slots 0 and 31 with one start, arrival stepped over
       the cycles before the minimum lead
   * - R2
     - Slot 31 compares at 32F + 32 against a frame register that already
       holds F + 1, so a slot-31 packet starts a frame early.
     - high
     - The frame number travels down the lane pipeline with its slot
       (specification 4.2).
     - run ``latency`` (slots 0, 30, 31, spread 0); RTL assertion on one
       frame number per frame
   * - R3
     - Reset released at time base 13 mod 32 shifts every frame and the two
       blocks of the chip fall out of step.
     - medium
     - Slot counter, frame number, IFFT rotation and ``dac_valid`` phase come
       from the time base (specification 4.2, 6.3, 6.5).
     - runs ``reset_core`` and ``latency`` (equal L after every release phase);
       RTL assertion on the channel strobes
   * - R4
     - A stepped frequency register for SF12 at 125 kHz needs about 196 bits,
       which the 138-bit context cannot hold.
     - high
     - Chirp frequency from the position in the symbol, Doppler from the fine
       time in the packet, one multiplier each; field table of 137 bits
       (specification 4.3 to 4.5).
     - model test against the double-precision chirp at SF5 and SF12, every
       bandwidth; testbench matches the model bit for bit
   * - R5
     - With a hop of 8 on 16 channels a 3 MHz tone in channel 1 comes out at
       2.997 MHz unless odd frames are rotated by 8.
     - high
     - Rotation by 8 of every odd frame's IFFT output; the model's filter bank
       is also written in direct form (specification 6.3, 7).
     - model test of one tone per bin, hardware form against direct form;
       run ``workload`` bit for bit
   * - R6
     - Packet A dropped as late leaves its symbols, which packet B then sends.
     - high
     - Packet tag and word index in every symbol word; stale words discarded
       at the next fetch (specification 4.10, 5.2).
     - run ``symbol_rules``: late packet, then a good one on one stream
   * - R7
     - The prototype's first taps are 4e-5 to 6e-4 of its peak, so the first
       visibly changed sample moves by 8 to 48 cycles with amplitude.
     - medium
     - L is the waveform delay, checked by matching the model at one L
       (specification 6.6).
     - run ``latency``
   * - R8
     - A 700 Hz/s ramp over 4 s puts 2.2% of a late SF12 chirp outside its
       band when the wrap acts on the Doppler term.
     - medium
     - Only the chirp term wraps; the Doppler term is added after the wrap
       (specification 4.5).
     - model test of a long packet with a large ramp
   * - R9
     - The kit's RAM model ORs a write into the stored word, its regfile model
       does not parse, disabled reads drive X.
     - medium
     - The project's own models of the three macros (``rtl/models/``).
     - every testbench run uses them; writing zeros over ones is exercised by
       each context write-back of an idle slot
   * - R10
     - After ``rst_n`` in mid-traffic every context still says running, so old
       packets continue; at power-up they are X.
     - high
     - Live flag per slot in flops, clean write-back of idle slots,
       ``s_axis_tready`` low until the clean-up frame is done (specification
       4.2, interface 5).
     - run ``reset_core``; four-state run ``xcheck``
   * - R11
     - A credit counter behind a clock gate keeps a random value through reset
       and stalls the ingress for every stream.
     - high
     - ``clock_gate`` ORs the local synchronous reset into its enable
       (specification 2.3).
     - four-state run ``xcheck``; two-state random start ``random-start``
   * - R12
     - First half of D3 dropped on a full queue, second half accepted after an
       arm frees an entry, so a hybrid of D1 and D3 is armed.
     - high
     - First half written at once into a reserved entry, valid only with its
       own second half; a rejected first half rejects its second half
       (interface 1.2).
     - run ``ingress_rules``
   * - R13
     - A write to a gain register waits until ``rst_n`` is released, so a CPU
       that configures before release deadlocks.
     - medium
     - Core-in-reset flag in ``pclk``; core-domain accesses end at once with
       ``pslverr`` (interface 4.1, 5). A core reset of the minimum length
       could end before a request sent during it reached ``clk``, which then
       performed a write that ``pclk`` had ended with ``pslverr``. The core
       side now takes a request only after ``pclk``'s view of the reset has
       come back to ``clk`` and shown the reset's end.
     - runs ``reset_apb``: accesses in each ``pclk`` cycle around the reset;
       ``reset_pulse``: a minimum-length reset at each ``clk`` cycle of a write
   * - R14
     - The macros total 4,737 um2, not 3,330, so the planned partition starts
       at 71 to 72% utilization.
     - high
     - Partition outline from the real macro and cell area at 63%
       (Floorplan and Power Plan, section 4.1).
     - floorplan check (``scripts/check_floorplan.py``)
   * - R15
     - Power vias through M7 cover reserved tracks: a via array or a 0.544 um
       strap spans more than the 0.224 um between them.
     - high
     - M7 grid shapes only as single-cut stack pads or minimum-width stripes on
       free tracks; reserved tracks from index 0 mod 4.
     - reserved-track report after the grid and on the final layout
   * - R16
     - Stacked descriptor macros are 126 um tall; side by side the outer
       macro's pins face the inner one's back.
     - medium
     - 256x128 at the east edge, 256x64 at the south edge between lanes 1
       and 2.
     - floorplan check of orientation and pin edges; global-route overflow
   * - R17
     - A partition clock pin on M5 puts an M5 segment on the top's trunk.
     - medium
     - Partition clock pin on M6.
     - clock-layer report at the top; the partition LEF's ``clk`` on M6
   * - R18
     - Five lanes need 160 streams in 256-word queues and an odd beam split.
     - medium
     - Mapping for 2 to 5 lanes (specification 4.7).
     - sizing record of the first synthesis (run ``sizing``)
   * - R19
     - The plan does not say when queue space is free, so a packet engine that
       refills early gets drops that depend on other streams.
     - medium
     - Release rules as seen at the ports (interface 1.4).
     - run ``workload``: refills at the stated moments under the full load, no
       drop

2 Second review
===============

A second reading of the plan gave three more cases. Each held for the plan and
is fixed in the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - S1
     - First halves of streams 5 and 6, then their second halves: one holding
       register overwrites stream 5's half, and one per stream costs 16,384
       flops.
     - high
     - A first half is written at once into its stream's reserved entry of the
       256x128 macro; the entry becomes valid with its own second half
       (interface 1.2).
     - run ``ingress_rules``: interleaved halves of streams 5 and 6
   * - S2
     - A descriptor read at 32F + 31 with start frame F + 2 is not late, but
       its arming lands after slot 0's read of frame F + 2, so the stream
       never starts and hangs.
     - high
     - Late limit of three frames, arming within 32 cycles of the read, and a
       lane that drops and counts an armed packet whose start frame has passed
       (specification 4.9).
     - run ``arming``: shortest lead at the last cycle of a frame in several
       slots, then a further packet on each stream
   * - S3
     - One dropped symbol word shifts the payload of every later packet of the
       stream, because words carry nothing that ties them to a packet.
     - high
     - Packet tag and word index in the spare bits; words of another tag are
       stale, a missing index aborts only its packet (specification 4.10).
     - run ``symbol_rules``: stream 7 with packets A, B, C and one word of B
       dropped

3 Release 1.2
=============

Release 1.2 adds ``CTRL.IQ_SWAP`` and ``CTRL.Q_NEGATE`` (Interface Specification, section 3.1) as an
ECO of the routed release 1.1 top. The change touches ``apb_regs``,
``dac_formatter`` and their wiring in ``downlink_synth``, and leaves
``beam_pair`` unchanged. The table below gives the cases of the change and
the test or run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - E1
     - The bits are held in ``u_apb`` at the west end of the spine and used
       at the DAC registers at the east end. Taken straight to those
       registers, they would cross the spine and the new output logic in one
       714 ps cycle.
     - high
     - Two pipeline registers in the formatter (``u_dac.swap_stage``,
       ``swap_local``, ``negate_stage``, ``negate_local``), as for
       ``OUT_ENABLE`` (Specification, section 6.7).
     - timing sign-off of the ECO layout; flat timing of the changed top at
       SS and FF (run ``eco_01``)
   * - E2
     - On a path of another depth than ``OUT_ENABLE``, one ``CTRL`` write
       that sets ``OUT_ENABLE`` and ``IQ_SWAP`` together puts out a sample
       with the new enable and the old order.
     - medium
     - Every ``CTRL`` bit takes the same two registers, so a write applies
       from one output sample on (Interface Specification, sections 1.5 and 3.1).
     - run ``dac_order``: writes while samples flow, each pinned to the
       sample where it applies
   * - E3
     - ``Q = -32768`` has no 16-bit negation, so a plain negation drives
       -32768 where the conjugate needs +32767. Negating after the
       saturation also lengthens the output register's path.
     - high
     - The negated value is clamped from the rounded sum beside the
       saturation compare and equals ``min(32767, -Q)`` (Specification, section 6.7).
     - run ``dac_order``: saturated samples of both signs at ``OUT_GAIN``
       0xFFF, with and without the swap
   * - E4
     - New bits without a reset come up in a random order and sign, so the
       output differs from release 1.1 after power-up or a core reset.
     - medium
     - ``u_apb.iq_swap`` and ``u_apb.q_negate`` are reset to 0 by the core
       reset, the formatter's four registers by the formatter's reset.
     - run ``dac_order`` (a core reset clears both bits); the reset runs
   * - E5
     - The six new flops join the top's scan chains, so a shift check with
       release 1.1's chain lengths reads the wrong bits.
     - medium
     - The new flops are scan flops, stitched into the chains of the ECO top.
     - scan shift check of the changed top (``make eco-checks``, which runs
       ``make own-checks`` in ``build/eco``): eight chains, 6 and 7 four and
       two flops longer (run ``eco_01``)
   * - E6
     - An ECO that rebuilds or moves ``beam_pair`` would ship a partition
       that differs from the signed-off release 1.1 partition.
     - high
     - The change is in the top's RTL only, and the ECO starts from the
       routed release 1.1 top.
     - the ECO sign-off's ``[frozen]`` check; the partition DEF and GDS of
       release 1.1, read by the ECO's build folder (run ``eco_01``)

4 Release 1.3
=============

Release 1.3 lays both levels of release 1.2 out anew in a compact outline
(Physical Description, section 14), from the same sources. The table below
gives the risks of the derivative and the test or run that answers each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - C1
     - Utilization read by a measure without padding passes a partition
       that the floorplan sized differently, and a fixed 63 % ceiling fails
       any compact outline.
     - medium
     - ``scripts/check_targets.py`` measures utilization as the floorplan
       stage does (cells after the scan swap, padding, taps and end cells,
       macros, over the core) from the floorplan DEF, against the bound of
       the outline's settings (at most 63 %, at least 70 %), and reports the
       top's by the same measure.
     - run ``targets_02``: the check passes the released partition at
       62.75 %, fails it against the compact bound (exit 1) and passes a
       compact trial at 77.91 %
   * - C2
     - A trial outline that places with little or no setup in hand, or that
       overflows on global routes, does not close after the clock tree and
       routing, and the sign-off run is lost.
     - high
     - Trials are taken only with placed setup at SS of at least 0 and, after
       the repair on global routes with hold buffers in, no overflow and no
       failing setup endpoint; the densest trial that passes is taken.
     - run ``compact_trials``: nine trials, four of them also routed in
       detail; run ``compact_01``: SIGNOFF PASS at both compact levels
   * - C3
     - The top's ``[[macro]] beam_pair`` entry in the shared top settings
       points every top configuration at one partition, so the compact top
       would be signed off on the released partition's views.
     - high
     - The entry stands in each top configuration, and the compact top's
       names the compact partition's views, GDS and sign-off report.
     - ``signoff validate`` of all five configurations; the compact top's
       sign-off in run ``compact_01`` read the compact partition's views,
       GDS and report
   * - C4
     - A flow or constraint change for the compact outline moves a layout of
       release 1.2, which stays a released product.
     - high
     - Every change is a setting whose released value leaves the flow's
       commands as they were; ``make release12-layouts`` rebuilds release
       1.2's three layouts from the current tree and compares them with the
       digests of ``release_04``'s files.
     - ``make release12-layouts`` (final DEFs, netlists, GDS, partition views
       and abstract against ``runs/release_04.digest``; runs
       ``release12_rebuild_01`` and ``02``, 13 of 13 equal, and
       ``release12_rebuild_03`` at ``89afb77``, the last commit that builds
       release 1.2); a whole sign-off of release 1.2 after the changes has
       not run
   * - C5
     - CI that lays out three layouts of release 1.2 beside two of release
       1.3 takes about 45 minutes.
     - low
     - CI lays out and early-checks one release only and keeps its other
       steps: release 1.3 up to ``89afb77``, whose ``make release12-layouts``
       covers release 1.2's layouts, and release 1.2.1 after it, with the
       compact partition's utilization judged from its floorplan.
     - run ``ci_13``: 25 passed beside the compact sign-off ``compact_01``,
       1,745 s
