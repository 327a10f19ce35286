.. ============================================================================
.. interface.rst : downlink_synth ports, registers and their behaviour
.. ============================================================================

===============================================
downlink_synth Interface Specification
===============================================

1 Ingress
=========

1.1 Transfers
-------------

The ingress port is an AXI4-Stream slave without ``tlast``, ``tkeep`` or
``tstrb``. A beat is transferred in a cycle where ``s_axis_tvalid`` and
``s_axis_tready`` are both high. ``s_axis_tready`` is driven from a register
and depends only on the ingress pipeline, never on ``s_axis_tvalid``, the
beat's stream or the state of any stream, so one stalled stream cannot block
the others. It is low while the core is in reset and until the design is
ready (section 5). The router holds three beats. A beat waits at the head of
the router while its partition's ingress buffer is full, and the beats behind
it wait too, so a busy partition can slow the others. A partition takes at
most one beat every two cycles.

``s_axis_tdest`` is the stream number, 0 to ``6 S_p - 1``, and ``s_axis_tuser``
the beat kind of the specification's section 5.1 (symbol word, descriptor first
half, second half). Beats of kind 3 and beats with a stream number of ``6 S_p``
or more (specification section 4.7, 768 at ``LANES = 4`` and 960 at
``LANES = 5``) are dropped and counted in ``CNT_BAD_BEAT``.

1.2 Descriptors
---------------

A descriptor is sent as its first half followed, at any later time, by its
second half with the same stream number. Halves of different streams may
interleave in any order, and each stream's halves pair up on their own. A
first half takes the stream's pending entry if there is one, else the head
entry if it is free, else the other entry. Each
stream holds two descriptor entries, which are armed in the order in which
their descriptors completed.

The table below gives the outcome of each half.

=================================================  ==============================================
Case                                               Outcome
=================================================  ==============================================
First half, a free entry exists                    stored in that entry, which becomes pending
First half, an entry of the stream is pending      the pending descriptor is dropped and counted,
                                                   the new first half takes its entry
First half, both entries hold descriptors          dropped and counted; the stream's next second
                                                   half is dropped without a second count, unless
                                                   another first half comes first, which is judged
                                                   anew
Second half, the stream has a pending entry        stored; the descriptor becomes valid
Second half, no pending entry (orphan)             dropped and counted
Descriptor with ``nsym = 0``                       dropped when it is read for arming and counted
                                                   once, in ``CNT_DESC_DROP``, also when it is
                                                   late
=================================================  ==============================================

Every count above goes to ``CNT_DESC_DROP``. A descriptor that is late at
arming (start frame less than three frames after the frame of the arming read)
goes to ``CNT_LATE``, and so does an armed packet whose start frame has passed.

1.3 Symbol words
----------------

Symbol words of a stream are stored in arrival order, two per stream. A word
that arrives when both of its stream's words are held is dropped and counted
in ``CNT_WORD_DROP``. The word's packet tag and index (specification section
5.2) tie it to its packet. A word with another packet's tag is discarded when
the stream next asks for a symbol and counted in ``CNT_STALE``. A packet whose
next word is missing, or whose symbol is not held at its boundary, is aborted
and counted in ``CNT_UNDERRUN``. Only the damaged packet is lost, and the
stream's next packet starts normally.

1.4 Release of queue space
--------------------------

The packet engine can refill at the moments below without drops. All times
are in cycles of the time base, as seen at the port: a beat accepted at or
after the moment is stored.

=========================================  =========================================================
Space                                      Free at the latest
=========================================  =========================================================
Descriptor entry of packet P               256 cycles after the stream becomes idle with P next
                                           (the instant ``32f`` of the previous packet's last
                                           sample, or P's second half if the stream was idle)
Word ``w`` of a packet                     256 cycles after the first sample of symbol
                                           ``10w + 8``; for the packet's last word, 256 cycles
                                           after the first sample of its last symbol but one,
                                           or after its descriptor entry is free if the packet
                                           has one symbol
Words of a dropped or aborted packet       256 cycles after the next packet of the stream is armed,
                                           unless that packet has their tag
=========================================  =========================================================

A packet must start at least 320 cycles after its second half is accepted and
at least 320 cycles after the last sample of the stream's previous packet, and
its first symbol word must be accepted at least 320 cycles before its start
time. Each packet of a stream must carry the tag of the stream's previous
packet plus one, modulo 16, whether or not that packet was played, so that the
words of a dropped packet never match the next fifteen packets. If those
fifteen are dropped too, the sixteenth packet takes the held words as its own.

1.5 Requests that meet
----------------------

The table below gives the outcome wherever two requests meet on one address
or resource.

==================================================  ============================================
Requests                                            Outcome
==================================================  ============================================
Ingress write and symbol fetch on the payload       the fetch is served; the write waits in the
macro in one cycle                                  partition's ingress buffer
Ingress write and arming read on a descriptor       the read is served; the write waits
macro in one cycle
Second half and the arming read of one stream       they address different entries; both proceed
Word written to a stream whose head word is read    the read takes the head word, the write the
                                                    other word
A word accepted at its release time                 stored (the release precedes the write)
APB write to ``CNT_CLEAR`` and a counted event      the counter is 0 afterwards; the event is lost
in the same cycle
APB read of a counter while events are counted      the value in the cycle of the core-side read;
                                                    which of the concurrent events it includes is
                                                    free
APB write of a core-side register while samples     the new value applies from one output sample
flow                                                on, and ``GUARD_LEVEL`` and ``GUARD_MASK``
                                                    from the bins of one frame on, both halves
                                                    of ``GUARD_LEVEL`` together; which sample or
                                                    frame is free within the access
==================================================  ============================================

2 Time base
===========

``time_base`` counts ``clk`` cycles and must increase by one in every cycle.
Frame ``f`` is the cycles ``32f`` to ``32f + 31``. A descriptor's start time
is on this time base. If the time base jumps, the frame timing follows the new
value after the distribution depth, and packets armed or running at that moment
may start early, start late or be dropped as late.

3 DAC output
============

``dac_i`` and ``dac_q`` are 16-bit signed samples, valid in the cycle where
``dac_valid`` is high. ``dac_valid`` is high in one cycle of four, in the cycle
where the time base equals ``4n + L`` for output sample ``n``. Outside those
cycles the data holds its last value. With ``CTRL.OUT_ENABLE`` clear the
samples are zero and ``dac_valid`` keeps its pattern.

3.1 I/Q order and spectral inversion
------------------------------------

In release 1.1 ``dac_i`` carries the in-phase sample and ``dac_q`` the
quadrature sample, in that fixed order and without spectral inversion, and
``CTRL`` bits 31:1 read zero.

Release 1.2 adds ``CTRL.IQ_SWAP`` (bit 1) and ``CTRL.Q_NEGATE`` (bit 2). The
table below gives the samples for each setting, where ``I`` and ``Q`` are the
saturated samples that release 1.1 drives on ``dac_i`` and ``dac_q``
(specification section 6.5).

===========  ============  ==================  ==================
``IQ_SWAP``  ``Q_NEGATE``  ``dac_i``           ``dac_q``
===========  ============  ==================  ==================
0            0             I                   Q
0            1             I                   min(32767, -Q)
1            0             Q                   I
1            1             min(32767, -Q)      I
===========  ============  ==================  ==================

``Q_NEGATE`` gives the complex conjugate, which inverts the spectrum. It acts
before the swap, and a sample ``Q = -32768`` gives +32767. With both bits 0 the
output equals release 1.1's, sample for sample.

Both bits are reset to 0 by ``rst_n`` and read back as written. A write
applies from one output sample on, as for the other core-domain registers
(section 1.5). A write that changes ``OUT_ENABLE`` and either bit in one access
applies all three to the same sample. With ``OUT_ENABLE`` clear the samples are
zero, whatever the two bits. The latency, the ``dac_valid`` pattern and the
reset and error behaviour of the APB port are unchanged, so an access while the
core is in reset still ends with ``pslverr`` and no effect.

4 APB registers
===============

4.1 Access
----------

The APB port follows the APB protocol with wait states and error response
(AMBA APB, ``pready`` and ``pslverr``). Addresses are byte addresses of 32-bit
registers; ``apb_paddr[1:0]`` is ignored. Registers in the ``pclk`` domain
complete in the first access cycle. Registers in the core domain cross to
``clk`` by a request and acknowledge handshake with held data and complete in
at most 8 ``pclk`` cycles of access phase. While the core is in reset, as seen
in the ``pclk`` domain through ``STATUS.CORE_RESET``, every access to a
core-domain register completes in its first access cycle with ``pslverr``
high, read data zero and no effect. An access to an unmapped address completes
in its first access cycle with ``pslverr`` high and read data zero.

4.2 Register map
----------------

The registers are listed below.

=========  =================  ======  ======  ============  ==================================================
Address    Name               Domain  Access  Reset         Function
=========  =================  ======  ======  ============  ==================================================
0x000      ``ID``             pclk    RO      0x444C5301    identification
0x004      ``STATUS``         pclk    RO      see below     bit 0 CORE_RESET, bit 1 READY
0x008      ``SCRATCH``        pclk    RW      0x00000000    free for software
0x100      ``CTRL``           clk     RW      0x00000001    bit 0 OUT_ENABLE, and in release 1.2 also bit 1
                                                            IQ_SWAP and bit 2 Q_NEGATE (section 3.1)
0x104      ``OUT_GAIN``       clk     RW      0x00000100    bits 11:0, unsigned output gain, 0x100 is unity
0x108      ``GUARD_LEVEL``    clk     RW      0x00000000    bits 15:0 GUARD_I, bits 31:16 GUARD_Q, signed
0x10C      ``GUARD_MASK``     clk     RW      0x00000000    bit 0 bin 0, bit 1 bin 7, bit 2 bin 8, bit 3 bin 9
0x110      ``CNT_WORD_DROP``  clk     RO      0x00000000    symbol words dropped on a full queue
0x114      ``CNT_DESC_DROP``  clk     RO      0x00000000    descriptors dropped (section 1.2)
0x118      ``CNT_LATE``       clk     RO      0x00000000    late descriptors and missed starts
0x11C      ``CNT_UNDERRUN``   clk     RO      0x00000000    packets aborted for a missing symbol
0x120      ``CNT_STALE``      clk     RO      0x00000000    stale symbol words discarded
0x124      ``CNT_BAD_BEAT``   clk     RO      0x00000000    beats of kind 3 or stream ``6 S_p`` and above
0x128      ``CNT_CLEAR``      clk     WO      --            write 1 to bit n to clear counter n (0x110 + 4n)
=========  =================  ======  ======  ============  ==================================================

Unused bits read zero. Counters count modulo 2^32. ``STATUS.CORE_RESET`` is
1 while the core is in reset, including the synchronizer delay into ``pclk``,
and reads 0 at most 3 ``pclk`` cycles after ``rst_n`` is released.
``STATUS.READY`` is 1 once ``s_axis_tready`` has been enabled after the last
core reset. A read of ``CNT_CLEAR`` returns zero. A write to a read-only
register has no effect and completes without error.

5 Resets
========

5.1 What each reset does
------------------------

The table below gives the effect of each reset alone.

=================  ================================================================================
Reset              Effect
=================  ================================================================================
``rst_n`` alone    Clears every core-domain register and live flag, so every packet, descriptor
                   and queued symbol is lost and every counter and core-domain register returns
                   to its reset value. ``s_axis_tready`` falls within 3 cycles of the assertion.
                   DAC samples are zero and ``dac_valid`` low from 3 cycles after the assertion
                   until the pipeline restarts. APB accesses to core-domain registers end with
                   ``pslverr``; ``pclk``-domain registers are served.
``presetn`` alone  Clears the ``pclk``-domain registers (``SCRATCH``) and the APB side of the
                   handshake. A core-domain access in flight ends without a response, and the
                   core-domain registers keep their values; whether a write in flight took effect
                   is free. Ingress and DAC output continue.
Both               Each does the above.
=================  ================================================================================

5.2 Minimum lengths and first transfers
---------------------------------------

The table below gives each reset's minimum length and the first cycle in
which each port accepts a transfer after it ends.

==============  ====================  =======================================================
Reset           Minimum length        First transfer after release
==============  ====================  =======================================================
``rst_n``       16 ``clk`` cycles     ``s_axis_tready`` rises at most 96 cycles after the
                                      release (one frame of context clean-up after the
                                      synchronizer, distribution and time-base pipeline);
                                      a beat in that cycle is accepted. APB core-domain
                                      accesses are served once ``STATUS.CORE_RESET`` reads 0.
                                      ``dac_valid`` resumes within ``L + 128`` cycles.
``presetn``     4 ``pclk`` cycles     An APB access whose setup phase is in the first
                                      ``pclk`` cycle after the release completes normally.
                                      One to a ``pclk``-domain register or an unmapped
                                      address completes in its second access cycle, one
                                      to a core-domain register within the 8 cycles of
                                      section 4.1.
==============  ====================  =======================================================

A core-domain access that meets the start of a core reset ends with
``pslverr`` within 8 ``pclk`` cycles; whether its write took effect does not
matter, because the reset returns the register to its reset value. This also
holds for a core reset that starts and ends within one access, so such a write
is never performed after the release. An access that the core had already
served when the reset began may instead end normally, within 4 ``pclk`` cycles
of the assertion. Its write was performed before the reset, and a read returns
the value from before the reset. An access that meets the end of a core
reset either ends with ``pslverr`` (no effect) or is performed normally,
depending on whether ``STATUS.CORE_RESET`` had cleared when its access phase
began.
