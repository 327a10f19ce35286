.. ============================================================================
.. specification.rst : downlink_synth functional and physical specification
.. ============================================================================

===============================================
downlink_synth Specification
===============================================

1 Design
========

``downlink_synth`` builds the feeder-link baseband of a LEO gateway modem for
twelve beams of 64 chirp streams each, 768 streams in all. Six identical
hardened partitions (``beam_pair``) generate the streams of two beams each and
sum them into two beam channels. The top level collects the twelve channels,
adds four guard channels, runs a 16-point IFFT and a 2x-oversampled polyphase
synthesis filter, and drives one complex 16-bit sample to the DAC interface
every four core cycles (350 MS/s at 1.4 GHz).

All datapath timing follows from the core clock. A lane produces one stream
sample per cycle and serves 32 stream contexts in turn, so every stream and
every beam channel runs at 1.4 GHz / 32 = 43.75 MS/s. The 32-cycle period is a
*frame*. Frame ``f`` spans the core cycles ``32f`` to ``32f + 31`` of the time
base, and every stream sample of frame ``f`` represents the instant ``32f``,
whichever slot computes it.

The number of lanes per partition is the RTL parameter ``LANES``. The product
uses ``LANES = 4``. Section 4.7 gives the mapping for the accepted values 2 to 5.

2 Levels, clocks, resets and modes
==================================

2.1 Levels
----------

The two levels are listed below.

==================  ==========  =====================================================
Level               Instances   Contents
==================  ==========  =====================================================
``downlink_synth``  1           ingress router, time-base fan-out, channel collector,
                                IFFT, synthesis filter, DAC formatter, APB registers
``beam_pair``       6           four stream lanes, scheduler, symbol queue, ingress
                                decoder, two beam accumulators, 15 SRAM macros
==================  ==========  =====================================================

2.2 Clocks
----------

The clocks are given in the table below.

=========  ============  =============  ==============================================
Clock      ``func``      ``shift``      Use
=========  ============  =============  ==============================================
``clk``    0.714 ns      10 ns          core clock, pin at mid-west
``pclk``   10 ns         10 ns          APB clock, asynchronous to ``clk``
=========  ============  =============  ==============================================

The clock uncertainty is 20 ps for setup and 8 ps for hold in every mode.
``pclk`` exists only at the top level.

2.3 Resets
----------

The resets are given in the table below.

============  ==========  ===================================================  ===================
Reset         Level       Behaviour                                            Minimum length
============  ==========  ===================================================  ===================
``rst_n``     top         asynchronous assertion, released through a           16 ``clk`` cycles
                          two-stage synchronizer in the ``clk`` domain
``rst_n``     partition   synchronous, driven by the top's synchronized reset  (from the top)
``presetn``   top         asynchronous assertion, released through a           4 ``pclk`` cycles
                          two-stage synchronizer in the ``pclk`` domain
============  ==========  ===================================================  ===================

Every flip-flop is a scan flip-flop with a synchronous reset, because the
kit's scan flip-flop has no asynchronous reset. Only the two stages of each
reset synchronizer have an asynchronous reset, and they stay off the scan
chains. ``test_mode`` bypasses the reset synchronizers so that the resets are
controllable during scan shift. The ``clock_gate`` wrapper ORs the local
synchronous reset into its enable, so that every gated register sees each
reset. ``scan_en`` drives the test enable of every clock gate.

The length of 16 ``clk`` cycles covers the synchronizer (2), the reset
distribution to the partitions (3 register stages) and the control registers,
which the reset clears directly. Datapath registers whose contents are masked
until written (the filter history, behind a live flag per entry, and the lane
pipeline, behind the live flags) have no reset. The frame-long context
clean-up of section 4.2 runs after the release.

At 16 ``clk`` cycles (11.4 ns) a core reset also lasts longer than one
``pclk`` period (10 ns), so the ``pclk`` side always sees it. The core side of
the APB handshake takes a request only after the ``pclk`` side's view of the
reset has returned to ``clk`` and shown the reset's end, and the request has
then been seen low. A request that ``pclk`` sent during a short reset, and
ended with ``pslverr``, is therefore never performed after the release.

2.4 Modes
---------

=========  ===========  =============  ==========================================
Mode       ``scan_en``  ``test_mode``  Timing
=========  ===========  =============  ==========================================
``func``   0            0              ``clk`` at 0.714 ns, ``pclk`` at 10 ns
``shift``  1            1              both clocks at 10 ns, scan shift
=========  ===========  =============  ==========================================

3 Ports
=======

The ports of the top level are listed below, grouped by interface. Budgets
count from the mean clock arrival at the registers.

==========================  ====  =======  =========================================  =============
Port                        Dir   Width    Function                                   Budget
==========================  ====  =======  =========================================  =============
``clk``                     in    1        core clock                                 
``rst_n``                   in    1        core reset, active low                     
``pclk``                    in    1        APB clock                                  
``presetn``                 in    1        APB reset, active low                      
``s_axis_tdata``            in    128      ingress beat                               285 ps
``s_axis_tvalid``           in    1        ingress beat valid                         285 ps
``s_axis_tready``           out   1        ingress ready                              285 ps
``s_axis_tdest``            in    10       stream number 0 to ``6 S_p - 1``           285 ps
                                           (section 4.7)
``s_axis_tuser``            in    2        beat kind (section 5.1)                    285 ps
``time_base``               in    64       time base in ``clk`` cycles                390 ps
``dac_i``                   out   16       DAC in-phase sample                        250 ps
``dac_q``                   out   16       DAC quadrature sample                      250 ps
``dac_valid``               out   1        DAC sample strobe                          250 ps
``apb_psel`` ...            in    1 each   APB select, enable, write                  5 ns
``apb_paddr``               in    12       APB byte address                           5 ns
``apb_pwdata``              in    32       APB write data                             5 ns
``apb_prdata``              out   32       APB read data                              5 ns
``apb_pready``              out   1        APB ready                                  5 ns
``apb_pslverr``             out   1        APB error                                  5 ns
``scan_en``                 in    1        scan shift enable                          
``test_mode``               in    1        test mode                                  
``scan_in``                 in    8        scan chain inputs                          
``scan_out``                out   8        scan chain outputs                         
==========================  ====  =======  =========================================  =============

The Interface Specification gives the behaviour at the ports and registers.
This document gives the function behind them.

4 Partition
===========

4.1 Streams, lanes and beams
----------------------------

Partition ``p`` serves 128 streams. Stream number ``s = 128p + 32l + k`` is
served by lane ``l`` in slot ``k``. Lanes 0 and 1 feed beam ``2p`` and lanes 2
and 3 feed beam ``2p + 1``.

4.2 Slots, frames and the context pipeline
------------------------------------------

The partition receives ``time_now``, the time base corrected for the depth of
its distribution, so that ``time_now`` equals the value at the ``time_base``
port in the same cycle. In the cycle where ``time_now = 32f + k``, every lane
reads the context of slot ``k`` and tags it with frame number ``f``. The frame
number travels down the lane pipeline with its slot, so all 32 compares of a
frame see the same frame number. The lane writes the context back before the
next read of the same slot, so no bypass is needed and the read and write
ports of a context macro never address the same word in one cycle.

Each lane keeps one *live* flag per slot in flip-flops. ``rst_n`` clears every
live flag. A slot whose live flag is clear is idle, its sample is zero and its
context is written back clean (all zero), so every context is clean one frame
after reset whatever the SRAM held.

The scheduler and the symbol queue reach a context only through the lane's
write-back merge, in the write-back cycle of the slot that they serve. Each
context therefore has one writer.

4.3 Context fields
------------------

A context is 138 bits, held as three 46-bit words in three
``fakeregfile_32x46`` macros per lane. Every field is listed below. Bit 0 is
the least significant bit of word 0.

========  ==========  =====  ========================================================
Word      Bits        Name   Meaning
========  ==========  =====  ========================================================
0         21:0        phase  phase accumulator, unsigned, 2^-22 cycles per LSB
0         42:22       pos    sample position within the current symbol, 0 to N-1
0         43          run    1 when the packet is running, 0 when it is armed
0         44          nxv    1 when ``nxt`` holds the next symbol
0         45          --     reserved, written 0
1         9:0         sym    index of the current symbol in the packet
1         19:10       nsym   number of symbols in the packet, 1 to 1023
1         31:20       cur    value of the current symbol
1         43:32       nxt    value of the next symbol
1         45:44       bw     bandwidth code
2         21:0        ffix   fixed frequency (centre plus Doppler offset), signed
2         31:22       ramp   Doppler ramp, signed
2         36:32       frac   start fraction ``d``, in 1/32 sample
2         39:37       sf     spreading factor code, SF = sf + 5
2         45:40       gain   stream gain, unsigned
========  ==========  =====  ========================================================

While a packet is armed (live = 1, run = 0), word 0 bits 42:0 hold the start
frame ``F0`` modulo 2^43 in place of phase and pos. The context of a live slot
is its packet; the live flag distinguishes it from an idle slot.

4.4 Chirp parameters
--------------------

The bandwidth code selects the oversampling ratio ``R`` of the stream rate
(43.75 MS/s) over the chirp bandwidth ``B``. The table below gives the
constants that the lane uses. ``R32 = 32 R``, ``K = round(2^35 / R^2)`` and
``H = round(2^21 / R)``.

=======  ============  ========  =======  ===============  =========
``bw``   B             R         R32      K                H
=======  ============  ========  =======  ===============  =========
0        125 kHz       350       11200    280488           5992
1        250 kHz       175       5600     1121951          11984
2        500 kHz       87.5      2800     4487803          23967
3        5.46875 MHz   8         256      536870912        262144
=======  ============  ========  =======  ===============  =========

A symbol of spreading factor SF lasts ``N = 2^SF R`` samples, and ``N32 =
2^SF R32`` in units of 1/32 sample. SF runs from 5 to 12. The shortest symbol
(SF5, code 3) is 256 samples (5.85 us) and the longest (SF12, code 0) is
1,433,600 samples (32.8 ms).

4.5 Stream arithmetic
---------------------

Sample ``n`` of a packet (``n = 0`` in the start frame ``F0``) lies ``n + d/32``
samples after the packet's start time. With ``j`` the symbol index and
``pos = n - jN``:

1. Fine position in the symbol: ``tau_s = 32 pos + d``.
2. Chirp position: ``u = s_j R32 + tau_s``, less ``N32`` if it is ``N32`` or
   more, where ``s_j`` is the value of symbol ``j`` modulo 2^SF (the lane
   ignores the higher bits of the 12-bit field).
3. Chirp frequency: ``fc = ((u K + 2^(SF+17)) >> (SF+18)) - H``.
4. Fine time in the packet: ``tau = ((j R32) << SF) + tau_s``.
5. Doppler ramp term: ``fd = (ramp tau) >>> 32`` (arithmetic shift, rounding
   toward minus infinity).
6. Frequency: ``F = (ffix + fc + fd) mod 2^22``, read as a signed 22-bit value
   where a signed value is needed.
7. Phase: ``phase_0 = (F_0 d) >>> 5 mod 2^22`` with ``F_0`` signed;
   ``phase_(n+1) = (phase_n + F_n) mod 2^22``.
8. Sine and cosine (section 4.6) of ``phase_n``, scaled by gain:
   ``I = (cos gain) >>> 4``, ``Q = (sin gain) >>> 4``, each 16-bit signed.

Only the chirp term wraps at the band edge. The Doppler term is kept apart,
so a ramp moves the whole chirp and never folds it. An idle or armed slot gives
``I = Q = 0``.

The frequency LSB is 43.75 MHz / 2^22 = 10.43 Hz and the ramp LSB is
2^-27 frequency LSB per sample, 3.40 Hz/s. The supported ranges follow from
the field widths: ``ffix`` within +-21.875 MHz, ramp within +-1.74 kHz/s.
Because the chirp frequency is recomputed from the position every sample, its
error stays within half an LSB for the rounding of ``fc``, plus the rounding
of ``H`` (0.14, 0.28, 0.45 and 0 LSB for codes 0 to 3) and of ``K`` (below
0.1 LSB), at most 0.96 LSB in all, for every symbol of every packet, and it
never accumulates. A quarter bin is 7.6 Hz (0.73 LSB) at SF12 and 125 kHz,
and the error there is at most 0.65 LSB.

The phase seed counts the whole first-sample frequency over the start
fraction, so the packet's phase at its start time is zero to within the
first-order term that the rectangle rule leaves (at most 0.5 LSB of frequency
change over 1/32 sample).

4.6 Sine and cosine
-------------------

The table ``Q[i] = round(8191 sin(2 pi (i + 0.5) / 1024))`` for ``i = 0..255``
is a generated constant (``model/gen_tables.py``). With ``a = phase[21:12]``,
quadrant ``q = a[9:8]`` and ``i = a[7:0]``:

=====  ================  ================
q      sin               cos
=====  ================  ================
0      ``Q[i]``          ``Q[255-i]``
1      ``Q[255-i]``      ``-Q[i]``
2      ``-Q[i]``         ``-Q[255-i]``
3      ``-Q[255-i]``     ``Q[i]``
=====  ================  ================

Sine and cosine are 14-bit signed values.

4.7 Lane counts
---------------

``LANES`` sets the streams per partition, ``S_p = 32 LANES``, and the stream
number ``s = S_p p + 32 l + k``. Lanes ``0`` to ``ceil(LANES/2) - 1`` feed beam
``2p`` and the others beam ``2p + 1``. Each stream has ``Qw`` symbol words and
``Qd`` descriptor entries in the 256-word queue macros, as listed below.

=========  =========  =======  ====  ====  ===========================
``LANES``  Streams    Beams    Qw    Qd    Macros per partition
=========  =========  =======  ====  ====  ===========================
2          384        1 + 1    2     2     6 + 3
3          576        2 + 1    2     2     9 + 3
4          768        2 + 2    2     2     12 + 3
5          960        3 + 2    1     1     15 + 3
=========  =========  =======  ====  ====  ===========================

Stream numbers at or above ``6 S_p`` are dropped by the ingress router and
counted in ``CNT_BAD_BEAT``. With three lanes on a beam the beam sum can exceed
the channel range and saturates.

4.8 Beam accumulators
---------------------

For frame ``f`` each beam accumulator adds the I and Q samples of the slots of
its lanes tagged with frame ``f`` (64 streams) exactly, and gives the channel
sample ``C = sat18((S + 8) >>> 4)``. ``sat18`` limits to -131072 to 131071. At
four lanes the sum needs 22 bits and cannot exceed the channel range; three
lanes on a beam (``LANES = 5``) need 23 bits and can saturate.

The partition drives the two channel samples of frame ``f`` with
``beam_valid`` in the cycle where ``time_now = 32f + P``. ``P`` is the
partition latency, a constant of the RTL given in ``rtl/common/dls_pkg.sv``
(``BEAM_LATENCY``).

4.9 Scheduler and arming
------------------------

Each stream has ``Qd`` descriptor entries. The first half of an entry is held
in the ``fakeram_256x128`` macro, the second half in the ``fakeram_256x64``
macro, both at address ``2 k' + e`` where ``k' = 32 l + k`` and ``e`` is the
entry. The entry's state (free, pending, valid) is held in flip-flops.

In each cycle, the scheduler considers the ``LANES`` streams (one per lane)
whose slot will be written back when its read data is ready. One of those that
is idle and has a valid descriptor at its head entry is chosen, by a lane
priority that advances by one lane every frame, and both halves are read in
that cycle. ``Fr`` below is the frame of the cycle in which the read address
is presented. The descriptor
entry is free from that read on. The scheduler computes:

* ``F0 = ceil(T / 32)`` and ``d = 32 F0 - T`` from the start time ``T``;
* ``ffix = (fcentre + fdoppler) mod 2^22``;
* the late test. A descriptor is *late* if ``F0 < Fr + 3``, where ``Fr`` is
  the frame of the cycle of the read (64-bit comparison).

A descriptor with ``nsym = 0`` is dropped and counted as a descriptor drop,
whether or not it is also late. A late descriptor is dropped and counted late.
In both cases the stream stays idle. Otherwise the arming write lands
in the slot's write-back at most 32 cycles after the read, which is before the
slot's read in frame ``Fr + 2``, and sets live = 1, run = 0, nxv = 0,
``F0``, and the packet constants. The symbol queue takes the packet tag.

In the lane, an armed slot whose frame number ``f`` equals ``F0`` (modulo
2^43) starts the packet in that sample: ``cur <- nxt``, ``sym <- 0``,
``pos <- 0``, ``nxv <- 0``, ``run <- 1``, phase from the seed of 4.5. If
``nxv = 0`` at the start, the packet is aborted and counted as an underrun.
An armed slot whose frame number is past ``F0`` (``(f - F0) mod 2^43`` in
``1`` to ``2^42 - 1``) is dropped and counted late. Start times more than
``2^42`` frames ahead are not supported.

Because a stream can be chosen in one cycle of each frame, in rotation with
the other ``LANES - 1`` lanes, an idle stream with a valid descriptor is armed
within ``LANES`` frames of the read opportunity, plus the read-to-merge time.
The minimum lead and gap of section 4.11 follow from this bound.

4.10 Symbol queue
-----------------

Each stream has ``Qw`` symbol words in the ``fakeram_256x128`` payload macro at
addresses ``2 k' + w``. A word carries ten 12-bit symbols, its packet tag and
its word index within the packet (section 5.2). The word state (valid, read and
write pointers) and the current packet tag of each stream are held in
flip-flops.

In each frame, a live slot with ``nxv = 0`` that still needs a symbol asks
for it: symbol 0 while armed, symbol ``sym + 1`` while running if
``sym + 1 < nsym``. The request names the symbol index ``j``. As with the
scheduler, one of the ``LANES`` lanes' requests is served per cycle, in
rotation, and the others ask again in the next frame. The queue reads the head
word:

* If its tag differs from the stream's packet tag, the word is stale. It is
  freed and counted, and the request is not answered in this frame.
* If the tag matches and its word index is ``(j div 10) mod 16``, symbol
  ``j mod 10`` is written into ``nxt`` with ``nxv = 1``. The word is freed
  once symbol 9 or the packet's last symbol is taken.
* If the tag matches and the word index differs, a word is missing. The
  packet is aborted in that write-back and counted as an underrun. How many
  samples of the current symbol are output before the abort is free, within
  ``LANES`` frames of the first request that finds the word held. The word
  stays held and is discarded as stale when the stream's next packet asks for
  its first symbol.
* If the stream has no valid word, the request waits for the next frame.

At a symbol boundary (``pos = N - 1``), the next sample starts symbol
``sym + 1`` if ``sym + 1 < nsym``: ``cur <- nxt``, ``sym <- sym + 1``,
``pos <- 0``, ``nxv <- 0``. If ``nxv = 0`` then, the packet is aborted and
counted as an underrun. After the last symbol the live flag is cleared and
the context is written back clean. The sample in which an abort or the end of
a packet is found is still output; a start that finds ``nxv = 0`` and a
missed start output nothing.

A read of either queue macro takes priority over an ingress write to the same
macro in the same cycle. The write waits in the partition's ingress buffer.

4.11 Lead time, gap and release
-------------------------------

The figures below bound the behaviour at the ports. They follow from section
4.9 and 4.10 with the ingress pipeline of 12 cycles from the port to the
queue macros, at most ``LANES`` frames of rotation (four in the product,
five at most), and the three-frame late limit.

==========================================  ===============================================
Rule                                        Value
==========================================  ===============================================
Minimum lead from the second half's         320 cycles (10 frames)
acceptance at the port to the start time
Minimum gap from a packet's last sample     320 cycles (10 frames)
to the next packet's start time
Descriptor entry free, as seen at the       at the latest 256 cycles after the stream
ports                                       became idle with this entry at its head
Symbol word free, as seen at the ports      at the latest 256 cycles after the first
                                            sample of symbol ``10w + 8``; for the
                                            packet's last word, after the first sample
                                            of its last symbol but one, or after the
                                            release of its descriptor entry if the
                                            packet has one symbol
==========================================  ===============================================

A beat accepted at the port at or after the release time of its word or
entry is stored. The packet engine refills from these rules without drops.

5 Formats
=========

5.1 Ingress beat kinds
----------------------

``s_axis_tuser`` gives the kind of a beat.

==========  ====================================================
``tuser``   Beat
==========  ====================================================
0           symbol word
1           descriptor, first half (128 bits)
2           descriptor, second half (64 bits in ``tdata[63:0]``,
            ``tdata[127:64]`` is ignored)
3           reserved, dropped and counted
==========  ====================================================

5.2 Symbol word
---------------

==========  ======================================================
Bits        Field
==========  ======================================================
119:0       symbols ``10w`` to ``10w + 9``, symbol ``10w + i`` at bits ``12i + 11:12i``
123:120     packet tag
127:124     word index ``w`` modulo 16
==========  ======================================================

5.3 Descriptor
--------------

=====  ==========  =========  =========================================================
Half   Bits        Field      Meaning
=====  ==========  =========  =========================================================
1      63:0        start      start time ``T`` in ``clk`` cycles of the time base
1      85:64       fcentre    stream centre frequency, signed, 10.43 Hz LSB
1      91:86       gain       stream gain, 0 to 63
1      94:92       sf         spreading factor code, SF = sf + 5
1      96:95       bw         bandwidth code (section 4.4)
1      106:97      nsym       number of symbols, 1 to 1023
1      110:107     tag        packet tag, one more (modulo 16) than the stream's previous packet
1      127:111     --         reserved, 0
2      21:0        fdoppler   Doppler offset, signed, 10.43 Hz LSB
2      31:22       ramp       Doppler ramp, signed, 3.40 Hz/s LSB
2      63:32       --         reserved, 0
=====  ==========  =========  =========================================================

6 Top level
===========

6.1 Time base and ingress distribution
--------------------------------------

``time_base`` is registered at the west edge and delivered to all six
partitions through the same number of stages, then corrected by that depth so
that each partition sees ``time_now`` equal to the port value. The time base
must count up by one in every ``clk`` cycle.

The ingress router registers the port beat, decodes the partition from
``s_axis_tdest`` and sends the beat along the spine with a per-partition valid.
Each partition returns a credit for each beat that leaves its ingress buffer.

6.2 Channel collection and bins
-------------------------------

The twelve channel samples of a frame reach the collector in one cycle. Beam
``b`` goes to IFFT bin ``k = 10 + b`` for ``b < 6`` and ``k = b - 5`` for
``b >= 6``. Bins 0, 7, 8 and 9 are guard channels. A guard bin whose bit is set
in ``GUARD_MASK`` carries ``(GUARD_I << 2, GUARD_Q << 2)``, the others zero.
Bin ``k`` lies at ``k 21.875`` MHz for ``k < 8`` and ``(k - 16) 21.875`` MHz
above.

6.3 IFFT
--------

For frame ``f`` with bins ``X[k]`` (18-bit signed I and Q), the IFFT computes
``w[i] = (1/16) sum_k X[k] e^(+j 2 pi k i / 16)`` in two radix-4 stages, with
``k = 4 k1 + k2`` and ``i = i1 + 4 i2``:

1. ``A[k2][i1] = (sum_k1 X[4 k1 + k2] j^(k1 i1) + 2) >>> 2``, 19-bit signed.
2. ``B[k2][i1] = A[k2][i1] W^(k2 i1)``, ``W = e^(j 2 pi / 16)``, 20-bit signed.
3. ``w[i1 + 4 i2] = (sum_k2 B[k2][i1] j^(k2 i2) + 2) >>> 2``, 20-bit signed.

The twiddle product uses three real multiplies and five additions (the
three-multiply form of the Karatsuba algorithm, section "How it works"). For
``A = a + jb`` and ``W^e = c + js`` with ``c = round(2^14 cos(2 pi e / 16))``
and ``s = round(2^14 sin(2 pi e / 16))``:

* ``k1 = c (a + b)``, ``k2 = a (s - c)``, ``k3 = b (c + s)``;
* ``Re B = (k1 - k3 + 2^13) >>> 14``, ``Im B = (k1 + k2 + 2^13) >>> 14``.

``s - c`` and ``c + s`` are constants of the table. For ``e = 0`` the product
is ``B = A``.

Because the hop (8 output samples) is half the channel count, every odd frame's
output is rotated by 8: ``v_f[i] = w_f[(i + 8 (f mod 2)) mod 16]``. The frame
number is that of the time base, so the rotation does not depend on reset.

6.4 Synthesis filter
--------------------

The prototype ``g[0..63]`` is a generated constant (``model/gen_tables.py``):
``h[n] = sinc((n - 31.5)/8) kaiser(64, 7)[n]``, ``g[n] = round(2^17 h[n] /
sum h)``, 16-bit signed. For output sample ``n = 8f + r`` (``r = 0..7``):

``acc[n] = sum_(l=0..7) g[r + 8l] v_(f-l)[r + 8 (l mod 2)]`` (complex, exact).

The history holds the ``v`` vectors of the last eight frames at 19 bits, which
is exact because ``|v| <= 2^17 sqrt(2)``. Entries from before a core reset
count as zero.

6.5 DAC formatter
-----------------

``dac = sat16((acc OUT_GAIN + 2^19) >>> 20)`` for I and Q, where ``OUT_GAIN`` is
the 12-bit register of the interface specification (0x100 is the reset value).
Output sample ``n`` is driven with ``dac_valid`` in the cycle where the time
base equals ``4n + L``, so ``dac_valid`` is high in one cycle of four, in the
phase ``L mod 4`` of the time base.

6.6 Latency
-----------

The latency ``L`` is the delay of the packet's waveform. The DAC output equals
the reference waveform of the model, whose time origin is each packet's start
time, delayed by exactly ``L`` cycles. ``L`` is a constant of the pipeline, the
same for every partition, lane, slot and start fraction. ``L = P + Tc`` where
``Tc`` is the top's delay from ``beam_valid`` to the output of sample ``8f``.
Both are in ``rtl/common/dls_pkg.sv``: ``P = 46`` and ``Tc = 29``, so
``L = 75`` cycles, against the limit of 192.

The first visibly changed sample is not the latency, because the prototype's
outer taps are 4e-5 to 6e-4 of its peak, so the testbench measures ``L`` by
matching the model.

6.7 I/Q order and spectral inversion
------------------------------------

Release 1.1 drives the in-phase sample of section 6.5 on ``dac_i`` and the
quadrature sample on ``dac_q``, in that fixed order and without inversion.
``CTRL`` has only ``OUT_ENABLE`` (bit 0), and bits 31:1 read zero.

Release 1.2 lets software set the order and the spectral sense of the
samples, so that one block can serve a DAC interface with either I/Q mapping
and either mixer sideband. ``CTRL`` gains ``IQ_SWAP`` (bit 1) and
``Q_NEGATE`` (bit 2). With ``I`` and ``Q`` the saturated samples of section
6.5, the formatter applies them in the order below.

1. ``Q_NEGATE`` replaces ``Q`` by ``min(32767, -Q)``. This is the complex
   conjugate, which inverts the spectrum. ``Q = -32768`` has no 16-bit
   negation and gives +32767.
2. ``IQ_SWAP`` exchanges the rails, so that ``dac_i`` carries the quadrature
   sample and ``dac_q`` the in-phase sample.
3. ``OUT_ENABLE`` clear gives zero samples, whatever the two bits.

Both bits are reset to 0 by the core reset, so that the output equals release
1.1's, sample for sample, until software sets them. They read back in
``CTRL``, and bits 31:3 read zero. The bits are held beside ``OUT_ENABLE`` in
the APB registers at the west end of the spine and reach the formatter at the
east end through the same two pipeline registers. A write therefore applies
from one output sample on, and a write that changes ``OUT_ENABLE`` and either
bit applies all of them to the same sample.

To keep the output register's path short, the negated value is taken from the
30-bit rounded sum ``x`` beside the saturation compare, not from the
saturated sample. ``x > 32767`` gives -32767, ``x < -32767`` gives +32767, and
any other ``x`` gives the 16-bit negation of ``x``, which equals
``min(32767, -sat16(x))`` for every ``x``. One 2:1 select per bit then sets the
order. The latency, the ``dac_valid`` timing and the behaviour of the resets
and of the APB port are those of release 1.1. The interface specification,
section 3.1, gives the behaviour at the ports and the register.

7 Verification
==============

The Python model (``model/``) is bit-exact to this specification. The filter
bank is also written in its direct form, ``y[n] = (1/16) sum_f g[n - 8f] sum_k X_f[k]
e^(j 2 pi k n / 16)``, and the model's two forms are compared on
every channel's tones. The testbench drives the design from stimulus that the
model writes into ``tests/cases/`` and compares every DAC sample.
