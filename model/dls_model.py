# ============================================================================
# dls_model.py : bit-exact reference model of downlink_synth
# ============================================================================
"""Reference model of the stream lanes, beam sums, IFFT, synthesis filter and DAC
formatter, with the ingress rules, the timing bounds and the beat encoders."""

import collections
import dataclasses
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import gen_tables  # noqa: E402

# ---------------------------------------------------------------- constants

SLOTS = 32
PARTITIONS = 6
BEAMS = 12
BINS = 16
HOP = 8
PHASE_BITS = 22
PHASE_MASK = (1 << PHASE_BITS) - 1

SINE = np.array(gen_tables.sine_quarter(), dtype=np.int64)
TWIDDLES = gen_tables.twiddles()
PROTOTYPE = np.array(gen_tables.prototype(), dtype=np.int64)
BANDWIDTH = gen_tables.BANDWIDTH

GUARD_BINS = (0, 7, 8, 9)

COUNTERS = (
    "CNT_WORD_DROP",
    "CNT_DESC_DROP",
    "CNT_LATE",
    "CNT_UNDERRUN",
    "CNT_STALE",
    "CNT_BAD_BEAT",
)

KIND_SYMBOL = 0
KIND_FIRST_HALF = 1
KIND_SECOND_HALF = 2
KIND_RESERVED = 3

INGRESS_LEAD = 320
PACKET_GAP = 320
RELEASE_DELAY = 256
LATE_FRAMES = 3


def signed(value, bits):
    """Two's-complement reading of the low ``bits`` of ``value`` (int or array)."""
    mask = (1 << bits) - 1
    half = 1 << (bits - 1)
    return ((value + half) & mask) - half


def saturate(value, bits):
    """Limit to the signed range of ``bits`` bits."""
    return np.clip(value, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


# ---------------------------------------------------------------- packets


@dataclasses.dataclass
class Packet:
    """One packet of one stream, with the field values of the descriptor.

    ``start`` is the start time T in core cycles. ``fcentre`` and ``fdoppler``
    are signed 22-bit frequencies (10.43 Hz LSB), ``ramp`` a signed 10-bit
    Doppler ramp (3.40 Hz/s LSB), ``gain`` 0 to 63, ``sf`` the code (SF = sf + 5),
    ``bw`` the bandwidth code, ``symbols`` the symbol values (12 bits each) and
    ``tag`` the 4-bit packet tag.
    """

    stream: int
    start: int
    fcentre: int = 0
    fdoppler: int = 0
    ramp: int = 0
    gain: int = 32
    sf: int = 0
    bw: int = 3
    symbols: list = dataclasses.field(default_factory=lambda: [0])
    tag: int = 0

    @property
    def nsym(self):
        return len(self.symbols)

    @property
    def spreading_factor(self):
        return self.sf + 5

    @property
    def start_frame(self):
        """F0 = ceil(T / 32)."""
        return -(-self.start // SLOTS)

    @property
    def fraction(self):
        """Start fraction d = 32 F0 - T, in 1/32 sample."""
        return SLOTS * self.start_frame - self.start

    @property
    def symbol_length(self):
        """N, samples per symbol."""
        return (BANDWIDTH[self.bw][0] << self.spreading_factor) // SLOTS

    @property
    def length(self):
        """Samples in the packet, nsym N."""
        return self.nsym * self.symbol_length

    @property
    def last_frame(self):
        return self.start_frame + self.length - 1

    @property
    def ffix(self):
        return signed(self.fcentre + self.fdoppler, PHASE_BITS)


# ---------------------------------------------------------------- stream lane


def lane_frequency(packet, n):
    """Integer frequency terms of samples ``n`` (array) of a packet.

    Returns (fc, fd, F): the chirp term, the Doppler ramp term and the signed
    22-bit frequency of the sample, in 2^-22 cycles per sample.
    """
    n = np.asarray(n, dtype=np.int64)
    r32, k, h = BANDWIDTH[packet.bw]
    sf = packet.spreading_factor
    length = packet.symbol_length
    period = r32 << sf

    symbol = n // length
    position = n - symbol * length
    tau_s = SLOTS * position + packet.fraction
    values = np.asarray(packet.symbols, dtype=np.int64)[symbol] & ((1 << sf) - 1)

    # the lane keeps the low SF bits of a symbol value, so one subtraction wraps u
    u = values * r32 + tau_s
    u = np.where(u >= period, u - period, u)
    fc = ((u * k + (1 << (sf + 17))) >> (sf + 18)) - h

    tau = ((symbol * r32) << sf) + tau_s
    fd = (packet.ramp * tau) >> 32

    frequency = signed(packet.ffix + fc + fd, PHASE_BITS)
    return fc, fd, frequency


def _phase_sum(packet, first, last, chunk=1 << 22):
    total = 0
    for start in range(first, last, chunk):
        stop = min(start + chunk, last)
        _, _, frequency = lane_frequency(packet, np.arange(start, stop, dtype=np.int64))
        total = (total + int((frequency & PHASE_MASK).sum())) & PHASE_MASK
    return total


def lane_phase(packet, first, stop):
    """Phase accumulator and frequency of samples ``first`` to ``stop - 1``."""
    _, _, frequency = lane_frequency(packet, np.arange(first, stop, dtype=np.int64))
    _, _, frequency0 = lane_frequency(packet, np.zeros(1, dtype=np.int64))
    seed = (int(frequency0[0]) * packet.fraction) >> 5
    seed = (seed + _phase_sum(packet, 0, first)) & PHASE_MASK

    increments = frequency & PHASE_MASK
    phase = np.empty_like(increments)
    if len(phase):
        phase[0] = seed
        np.cumsum(increments[:-1], out=phase[1:])
        phase[1:] += seed
    return phase & PHASE_MASK, frequency


def sine_cosine(phase):
    """14-bit signed (sin, cos) of a 22-bit phase from the quarter-wave table."""
    address = np.asarray(phase, dtype=np.int64) >> 12
    quadrant = address >> 8
    index = address & 255
    direct = SINE[index]
    mirror = SINE[255 - index]
    odd = (quadrant & 1) == 1
    sine = np.where(odd, mirror, direct) * np.where(quadrant >= 2, -1, 1)
    cosine = np.where(odd, direct, mirror) * np.where((quadrant == 1) | (quadrant == 2), -1, 1)
    return sine, cosine


def stream_samples(packet, frame_first=None, frame_last=None):
    """Stream samples of a packet, one per frame from its start frame.

    Returns (frames, I, Q) as int64 arrays. The optional window limits the
    frames returned (inclusive); the phase still runs from the packet start.
    """
    begin = packet.start_frame
    end = packet.last_frame
    if frame_first is not None:
        begin = max(begin, frame_first)
    if frame_last is not None:
        end = min(end, frame_last)
    if end < begin:
        empty = np.zeros(0, dtype=np.int64)
        return empty, empty, empty

    first = begin - packet.start_frame
    stop = end - packet.start_frame + 1
    phase, _ = lane_phase(packet, first, stop)
    sine, cosine = sine_cosine(phase)
    frames = np.arange(begin, end + 1, dtype=np.int64)
    return frames, (cosine * packet.gain) >> 4, (sine * packet.gain) >> 4


# ---------------------------------------------------------------- stream mapping


def streams_per_partition(lanes=4):
    return SLOTS * lanes


def stream_location(stream, lanes=4):
    """(partition, lane, slot) of a stream number."""
    per_partition = streams_per_partition(lanes)
    partition, rest = divmod(stream, per_partition)
    lane, slot = divmod(rest, SLOTS)
    return partition, lane, slot


def stream_number(partition, lane, slot, lanes=4):
    return streams_per_partition(lanes) * partition + SLOTS * lane + slot


def stream_beam(stream, lanes=4):
    """Beam fed by a stream: lanes below ceil(LANES/2) feed beam 2p, the others 2p + 1."""
    partition, lane, _ = stream_location(stream, lanes)
    return 2 * partition + (0 if lane < (lanes + 1) // 2 else 1)


def queue_depths(lanes=4):
    """(Qw, Qd), symbol words and descriptor entries per stream."""
    return (1, 1) if lanes == 5 else (2, 2)


def beam_bin(beam):
    """IFFT bin of a beam channel."""
    return 10 + beam if beam < 6 else beam - 5


def bin_frequency(k):
    """Centre frequency of IFFT bin ``k`` in MHz at the DAC."""
    return 21.875 * (k if k < 8 else k - 16)


# ---------------------------------------------------------------- beam sums


def _check_packets(packets, lanes):
    limit = PARTITIONS * streams_per_partition(lanes)
    by_stream = collections.defaultdict(list)
    for packet in packets:
        if not 0 <= packet.stream < limit:
            raise ValueError(f"stream {packet.stream} is outside 0 to {limit - 1}")
        by_stream[packet.stream].append(packet)
    for stream, items in by_stream.items():
        items.sort(key=lambda p: p.start_frame)
        for before, after in zip(items, items[1:]):
            if after.start_frame <= before.last_frame:
                raise ValueError(f"packets of stream {stream} overlap")


def beam_sums(packets, frame_first, frame_last, lanes=4):
    """Raw beam sums S of frames ``frame_first`` to ``frame_last``, shape (frames, 12)."""
    _check_packets(packets, lanes)
    count = frame_last - frame_first + 1
    total_i = np.zeros((count, BEAMS), dtype=np.int64)
    total_q = np.zeros((count, BEAMS), dtype=np.int64)
    for packet in packets:
        frames, sample_i, sample_q = stream_samples(packet, frame_first, frame_last)
        if len(frames) == 0:
            continue
        beam = stream_beam(packet.stream, lanes)
        rows = slice(frames[0] - frame_first, frames[-1] - frame_first + 1)
        total_i[rows, beam] += sample_i
        total_q[rows, beam] += sample_q
    return total_i, total_q


def beam_channel(total):
    """Channel sample sat18((S + 8) >>> 4) of a beam sum."""
    return saturate((np.asarray(total) + 8) >> 4, 18)


def beam_channels(packets, frame_first, frame_last, lanes=4):
    """Beam channel samples (18-bit I and Q), shape (frames, 12)."""
    total_i, total_q = beam_sums(packets, frame_first, frame_last, lanes)
    return beam_channel(total_i), beam_channel(total_q)


# ---------------------------------------------------------------- registers


@dataclasses.dataclass
class Registers:
    """Core-side control registers that shape the output."""

    out_enable: int = 1
    out_gain: int = 0x100
    guard_i: int = 0
    guard_q: int = 0
    guard_mask: int = 0
    iq_swap: int = 0
    q_negate: int = 0

    @classmethod
    def from_words(cls, ctrl=0x1, out_gain=0x100, guard_level=0, guard_mask=0):
        """Registers from the 32-bit words written to CTRL, OUT_GAIN, GUARD_LEVEL, GUARD_MASK."""
        return cls(
            out_enable=ctrl & 1,
            out_gain=out_gain & 0xFFF,
            guard_i=signed(guard_level & 0xFFFF, 16),
            guard_q=signed((guard_level >> 16) & 0xFFFF, 16),
            guard_mask=guard_mask & 0xF,
            iq_swap=(ctrl >> 1) & 1,
            q_negate=(ctrl >> 2) & 1,
        )

    @property
    def ctrl(self):
        """CTRL as it reads back, bits 31:3 zero."""
        return (self.q_negate & 1) << 2 | (self.iq_swap & 1) << 1 | (self.out_enable & 1)


# ---------------------------------------------------------------- synthesis bank


def collect(channel_i, channel_q, regs=None):
    """IFFT bins X (18-bit I and Q), shape (frames, 16), from the beam channels."""
    regs = regs or Registers()
    count = channel_i.shape[0]
    bins_i = np.zeros((count, BINS), dtype=np.int64)
    bins_q = np.zeros((count, BINS), dtype=np.int64)
    for beam in range(BEAMS):
        bins_i[:, beam_bin(beam)] = channel_i[:, beam]
        bins_q[:, beam_bin(beam)] = channel_q[:, beam]
    for bit, k in enumerate(GUARD_BINS):
        if (regs.guard_mask >> bit) & 1:
            bins_i[:, k] = regs.guard_i << 2
            bins_q[:, k] = regs.guard_q << 2
    return bins_i, bins_q


def _times_j(real, imag, power):
    power %= 4
    if power == 0:
        return real, imag
    if power == 1:
        return -imag, real
    if power == 2:
        return -real, -imag
    return imag, -real


def _radix4(inputs, width):
    outputs = []
    for digit in range(4):
        total_i = 0
        total_q = 0
        for m, (a, b) in enumerate(inputs):
            x, y = _times_j(a, b, m * digit)
            total_i = total_i + x
            total_q = total_q + y
        outputs.append((signed((total_i + 2) >> 2, width), signed((total_q + 2) >> 2, width)))
    return outputs


def twiddle_product(a, b, exponent):
    """A W^e by three multiplies, rounded to the IFFT's 14-bit twiddle scale."""
    if exponent == 0:
        return a, b
    cosine, _, sine_minus_cosine, cosine_plus_sine = TWIDDLES[exponent]
    k1 = cosine * (a + b)
    k2 = a * sine_minus_cosine
    k3 = b * cosine_plus_sine
    return (k1 - k3 + (1 << 13)) >> 14, (k1 + k2 + (1 << 13)) >> 14


def ifft16(bins_i, bins_q, frames, rotate=True):
    """Radix-4 IFFT of each frame with the odd-frame rotation by 8.

    ``frames`` holds the absolute frame number of each row. Returns v (20-bit I
    and Q), shape (frames, 16).
    """
    frames = np.asarray(frames, dtype=np.int64)
    stage_a = {}
    for k2 in range(4):
        inputs = [(bins_i[:, 4 * k1 + k2], bins_q[:, 4 * k1 + k2]) for k1 in range(4)]
        for i1, value in enumerate(_radix4(inputs, 19)):
            stage_a[k2, i1] = value

    stage_b = {}
    for (k2, i1), (a, b) in stage_a.items():
        real, imag = twiddle_product(a, b, k2 * i1)
        stage_b[k2, i1] = (signed(real, 20), signed(imag, 20))

    out_i = np.zeros_like(bins_i)
    out_q = np.zeros_like(bins_q)
    for i1 in range(4):
        inputs = [stage_b[k2, i1] for k2 in range(4)]
        for i2, (real, imag) in enumerate(_radix4(inputs, 20)):
            out_i[:, i1 + 4 * i2] = real
            out_q[:, i1 + 4 * i2] = imag

    if rotate:
        odd = (frames % 2) == 1
        out_i[odd] = np.roll(out_i[odd], -HOP, axis=1)
        out_q[odd] = np.roll(out_q[odd], -HOP, axis=1)
    return out_i, out_q


def synthesize(v_i, v_q):
    """Polyphase sum acc[8f + r] over the rows of v, frames before row 0 taken as zero.

    Returns acc I and Q, shape (frames, 8), exact.
    """
    count = v_i.shape[0]
    acc_i = np.zeros((count, HOP), dtype=np.int64)
    acc_q = np.zeros((count, HOP), dtype=np.int64)
    for l in range(8):
        if l >= count:
            break
        column = slice(HOP * (l % 2), HOP * (l % 2) + HOP)
        taps = PROTOTYPE[np.arange(HOP) + HOP * l]
        acc_i[l:] += taps * v_i[: count - l, column]
        acc_q[l:] += taps * v_q[: count - l, column]
    return acc_i, acc_q


def dac_format(acc_i, acc_q, regs=None):
    """16-bit DAC samples sat16((acc OUT_GAIN + 2^19) >>> 20), zero without OUT_ENABLE.

    Q_NEGATE replaces the saturated Q sample q by min(32767, -q), and IQ_SWAP
    then exchanges the rails.
    """
    regs = regs or Registers()
    gain = regs.out_gain & 0xFFF
    dac_i = saturate((np.asarray(acc_i) * gain + (1 << 19)) >> 20, 16)
    dac_q = saturate((np.asarray(acc_q) * gain + (1 << 19)) >> 20, 16)
    if regs.q_negate:
        dac_q = np.minimum(-dac_q, (1 << 15) - 1)
    if regs.iq_swap:
        dac_i, dac_q = dac_q, dac_i
    if not regs.out_enable:
        dac_i = np.zeros_like(dac_i)
        dac_q = np.zeros_like(dac_q)
    return dac_i, dac_q


def accumulators(packets, n_first, n_last, regs=None, lanes=4, first_frame=None):
    """Synthesis sums acc, before OUT_GAIN, of samples n_first to n_last (inclusive) as int64 arrays (I, Q).

    Frames before ``first_frame`` (default: all history that reaches n_first)
    enter the filter as zero, as after a pipeline restart; samples before it
    come out as zero.
    """
    count = n_last - n_first + 1
    frame_first = n_first // HOP - 7
    frame_last = n_last // HOP
    if first_frame is not None:
        frame_first = max(frame_first, first_frame)
    if frame_first > frame_last:
        return np.zeros(count, dtype=np.int64), np.zeros(count, dtype=np.int64)
    frames = np.arange(frame_first, frame_last + 1, dtype=np.int64)

    channel_i, channel_q = beam_channels(packets, frame_first, frame_last, lanes)
    bins_i, bins_q = collect(channel_i, channel_q, regs)
    v_i, v_q = ifft16(bins_i, bins_q, frames)
    acc_i, acc_q = synthesize(v_i, v_q)
    acc_i, acc_q = acc_i.reshape(-1), acc_q.reshape(-1)

    # samples before frame_first come out as zero when first_frame cuts the window
    offset = n_first - HOP * frame_first
    acc_i = np.concatenate([np.zeros(max(-offset, 0), dtype=np.int64), acc_i[max(offset, 0) :]])
    acc_q = np.concatenate([np.zeros(max(-offset, 0), dtype=np.int64), acc_q[max(offset, 0) :]])
    return acc_i[:count], acc_q[:count]


def render(packets, n_first, n_last, regs=None, lanes=4, first_frame=None):
    """DAC samples n_first to n_last (inclusive) as int64 arrays (I, Q).

    Sample n = 8f + r leaves the DAC with dac_valid when the time base equals
    4n + L. Frames before ``first_frame`` (default: all history that reaches
    n_first) enter the filter as zero, as after a pipeline restart. A zero sum
    formats to a zero sample under every setting, so the samples that
    ``accumulators`` gives as zero stay zero.
    """
    acc_i, acc_q = accumulators(packets, n_first, n_last, regs, lanes, first_frame)
    return dac_format(acc_i, acc_q, regs)


def direct_synthesis(bins_i, bins_q, frame_first, n_first, n_last):
    """Direct-form filter bank in floating point, complex y[n] for n_first to n_last.

    y[n] = (1/16) sum_f g[n - 8f] sum_k X_f[k] e^(j 2 pi k n / 16), with row 0
    of the bins being frame ``frame_first`` and earlier frames zero.
    """
    bins = np.asarray(bins_i, dtype=float) + 1j * np.asarray(bins_q, dtype=float)
    samples = np.arange(n_first, n_last + 1, dtype=np.int64)
    k = np.arange(BINS)
    y = np.zeros(len(samples), dtype=complex)
    for tap in range(len(PROTOTYPE)):
        source = samples - tap
        usable = source % HOP == 0
        row = source // HOP - frame_first
        usable &= (row >= 0) & (row < bins.shape[0])
        if not usable.any():
            continue
        exponent = np.exp(2j * np.pi * np.outer(samples[usable], k) / BINS)
        y[usable] += PROTOTYPE[tap] * (bins[row[usable]] * exponent).sum(axis=1)
    return y / BINS


# ---------------------------------------------------------------- beat formats


def _field(value, bits):
    return value & ((1 << bits) - 1)


def encode_descriptor(packet):
    """(first half, second half) of a packet's descriptor as 128-bit integers."""
    first = (
        _field(packet.start, 64)
        | _field(packet.fcentre, 22) << 64
        | _field(packet.gain, 6) << 86
        | _field(packet.sf, 3) << 92
        | _field(packet.bw, 2) << 95
        | _field(packet.nsym, 10) << 97
        | _field(packet.tag, 4) << 107
    )
    second = _field(packet.fdoppler, 22) | _field(packet.ramp, 10) << 22
    return first, second


def decode_descriptor(first, second, stream=0):
    """Descriptor fields as a dict (nsym included), the inverse of encode_descriptor."""
    return {
        "stream": stream,
        "start": _field(first, 64),
        "fcentre": signed(_field(first >> 64, 22), 22),
        "gain": _field(first >> 86, 6),
        "sf": _field(first >> 92, 3),
        "bw": _field(first >> 95, 2),
        "nsym": _field(first >> 97, 10),
        "tag": _field(first >> 107, 4),
        "fdoppler": signed(_field(second, 22), 22),
        "ramp": signed(_field(second >> 22, 10), 10),
    }


def encode_symbol_words(packet):
    """The packet's symbol words as 128-bit integers, ten symbols each, unused symbols zero."""
    words = []
    for w in range((packet.nsym + 9) // 10):
        word = _field(packet.tag, 4) << 120 | _field(w, 4) << 124
        for i, value in enumerate(packet.symbols[10 * w : 10 * w + 10]):
            word |= _field(value, 12) << (12 * i)
        words.append(word)
    return words


def decode_symbol_word(word):
    """(tag, word index modulo 16, ten symbol values) of a symbol word."""
    symbols = [_field(word >> (12 * i), 12) for i in range(10)]
    return _field(word >> 120, 4), _field(word >> 124, 4), symbols


def packet_beats(packet):
    """Ingress beats (tdest, tuser, tdata) of a packet: both descriptor halves, then its words."""
    first, second = encode_descriptor(packet)
    beats = [(packet.stream, KIND_FIRST_HALF, first), (packet.stream, KIND_SECOND_HALF, second)]
    beats += [(packet.stream, KIND_SYMBOL, word) for word in encode_symbol_words(packet)]
    return beats


# ---------------------------------------------------------------- timing bounds


def is_late(start, read_frame):
    """True if a descriptor read for arming in frame ``read_frame`` is late."""
    return -(-start // SLOTS) < read_frame + LATE_FRAMES


def symbol_start_cycle(packet, j):
    """Time base of the first sample of symbol j (packet start for j = 0)."""
    return SLOTS * (packet.start_frame + j * packet.symbol_length)


def last_sample_cycle(packet):
    return SLOTS * packet.last_frame


def earliest_start(second_half_cycle, previous=None):
    """Earliest start time allowed after the second half's acceptance and the previous packet."""
    earliest = second_half_cycle + INGRESS_LEAD
    if previous is not None:
        earliest = max(earliest, last_sample_cycle(previous) + PACKET_GAP)
    return earliest


def entry_release_cycle(idle_cycle):
    """Latest release of a descriptor entry whose stream became idle with it at the head."""
    return idle_cycle + RELEASE_DELAY


def word_release_cycle(packet, w):
    """Latest release of the queue space of word w of a running packet.

    The word is freed when its last symbol is taken, which is requested from
    the first sample of the symbol before it.
    """
    last_word = (packet.nsym - 1) // 10
    if w == last_word:
        taken_after = max(packet.nsym - 2, 0)
    else:
        taken_after = 10 * w + 8
    return symbol_start_cycle(packet, taken_after) + RELEASE_DELAY


# ---------------------------------------------------------------- ingress rules


class StreamQueues:
    """Descriptor entries and symbol words of one stream, without timing.

    Events are applied in order: ``beat`` for an accepted ingress beat, ``arm``
    when the scheduler reads the head descriptor, and ``take`` when the running
    packet must hold its next symbols (at their boundaries).
    """

    def __init__(self, stream, lanes=4, counters=None):
        self.stream = stream
        self.words_held, self.entry_count = queue_depths(lanes)
        self.entries = []
        self.pending = None
        self.reject_second = False
        self.words = collections.deque()
        self.tag = 0
        self.active = None
        self.played = []
        self.aborted = []
        self.counters = counters if counters is not None else dict.fromkeys(COUNTERS, 0)

    def _count(self, name):
        self.counters[name] += 1

    def beat(self, kind, data):
        """Apply one beat. Returns its outcome as a short label."""
        if kind == KIND_FIRST_HALF:
            if self.pending is not None:
                self._count("CNT_DESC_DROP")
                self.pending = data
                self.reject_second = False
                return "replaced pending"
            if len(self.entries) < self.entry_count:
                self.pending = data
                self.reject_second = False
                return "pending"
            self._count("CNT_DESC_DROP")
            self.reject_second = True
            return "queue full"

        if kind == KIND_SECOND_HALF:
            if self.pending is not None:
                self.entries.append(decode_descriptor(self.pending, data, self.stream))
                self.pending = None
                return "valid"
            if self.reject_second:
                self.reject_second = False
                return "rejected second half"
            self._count("CNT_DESC_DROP")
            return "orphan"

        if kind == KIND_SYMBOL:
            if len(self.words) >= self.words_held:
                self._count("CNT_WORD_DROP")
                return "queue full"
            self.words.append(decode_symbol_word(data))
            return "stored"

        self._count("CNT_BAD_BEAT")
        return "bad beat"

    def arm(self, read_frame=None):
        """Read the head descriptor while idle. Returns its fields, or None if none is armed.

        With ``read_frame`` given, the late test of the scheduler is applied.
        """
        if self.active is not None or not self.entries:
            return None
        fields = self.entries.pop(0)
        if fields["nsym"] == 0:
            self._count("CNT_DESC_DROP")
            return None
        if read_frame is not None and is_late(fields["start"], read_frame):
            self._count("CNT_LATE")
            return None
        self.tag = fields["tag"]
        self.active = {"fields": fields, "symbols": []}
        self._discard_stale()
        return fields

    def _discard_stale(self):
        # The requests for symbol 0 that follow the arming free every stale head word.
        while self.words and self.words[0][0] != self.tag:
            self.words.popleft()
            self._count("CNT_STALE")

    def _packet(self, symbols):
        fields = dict(self.active["fields"])
        del fields["nsym"]
        return Packet(symbols=list(symbols), **fields)

    def _abort(self, reason):
        self._count("CNT_UNDERRUN")
        self.aborted.append((self._packet(self.active["symbols"]), reason))
        self.active = None

    def take(self, count=None):
        """The running packet takes its next ``count`` symbols (default all).

        A symbol that is not held when it is needed aborts the packet. Returns
        the number of symbols still to take, or None once the packet has ended.
        """
        if self.active is None:
            return None
        nsym = self.active["fields"]["nsym"]
        taken = self.active["symbols"]
        remaining = nsym - len(taken)
        count = remaining if count is None else min(count, remaining)

        for _ in range(count):
            j = len(taken)
            self._discard_stale()
            if not self.words:
                self._abort("start underrun" if j == 0 else "boundary underrun")
                return None
            _, index, values = self.words[0]
            if index != (j // 10) % 16:
                self._abort("missing word")
                return None
            taken.append(values[j % 10])
            if j % 10 == 9 or j == nsym - 1:
                self.words.popleft()

        if len(taken) == nsym:
            self.played.append(self._packet(taken))
            self.active = None
            return None
        return nsym - len(taken)

    def arm_next(self, read_frame=None):
        """Arm descriptors from the head until one is armed or none is left, as an idle stream does."""
        while self.active is None and self.entries:
            self.arm(read_frame)
        return self.active is not None

    def play(self, read_frame=None):
        """Arm the next descriptor if idle and run the packet to its end."""
        self.arm_next(read_frame)
        return self.take()


@dataclasses.dataclass
class IngressResult:
    """Outcome of a beat sequence: packets played in full, aborted packets and counters."""

    played: list
    aborted: list
    counters: dict
    outcomes: list


def ingress_outcome(events, lanes=4):
    """Apply a sequence of events to the ingress rules of every stream.

    An event is a beat ``(tdest, tuser, tdata)`` or one of ``("arm", stream)``,
    ``("arm", stream, read_frame)``, ``("take", stream, count)`` and
    ``("play", stream)``. ``take`` and ``play`` arm the next descriptor of an
    idle stream first. After the last event each stream runs its packet and
    then its remaining descriptors in order. Aborted packets are listed as
    (packet with the symbols taken, reason).
    """
    limit = PARTITIONS * streams_per_partition(lanes)
    counters = dict.fromkeys(COUNTERS, 0)
    streams = {}
    outcomes = []

    def queues(stream):
        if stream not in streams:
            streams[stream] = StreamQueues(stream, lanes, counters)
        return streams[stream]

    for event in events:
        if event[0] == "arm":
            outcomes.append(queues(event[1]).arm(*event[2:]))
        elif event[0] == "take":
            queues(event[1]).arm_next()
            outcomes.append(queues(event[1]).take(event[2]))
        elif event[0] == "play":
            outcomes.append(queues(event[1]).play(*event[2:]))
        else:
            stream, kind, data = event
            if kind == KIND_RESERVED or not 0 <= stream < limit:
                counters["CNT_BAD_BEAT"] += 1
                outcomes.append("bad beat")
            else:
                outcomes.append(queues(stream).beat(kind, data))

    for stream_queues in streams.values():
        stream_queues.take()
        while stream_queues.entries:
            stream_queues.play()

    played = [p for q in streams.values() for p in q.played]
    aborted = [a for q in streams.values() for a in q.aborted]
    return IngressResult(played, aborted, counters, outcomes)
