# ============================================================================
# test_model.py : checks of the reference model
# ============================================================================

import pathlib
import sys

import numpy as np
import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "model"))

import dls_model as model  # noqa: E402

STREAM_RATE = 43.75e6
OUTPUT_RATE = 350e6

# ---------------------------------------------------------------- filter bank


def tone_bins(k, offset_hz, amplitude, frames):
    phase = 2 * np.pi * offset_hz * np.arange(frames) / STREAM_RATE
    bins_i = np.zeros((frames, model.BINS), dtype=np.int64)
    bins_q = np.zeros((frames, model.BINS), dtype=np.int64)
    bins_i[:, k] = np.round(amplitude * np.cos(phase))
    bins_q[:, k] = np.round(amplitude * np.sin(phase))
    return bins_i, bins_q


def filter_bank_check(k, offset_hz, rotate=True, frames=256, frame_first=1001):
    """Worst error of the hardware form against the direct form, and the tone's frequency."""
    bins_i, bins_q = tone_bins(k, offset_hz, 100000, frames)
    numbers = np.arange(frame_first, frame_first + frames)
    v_i, v_q = model.ifft16(bins_i, bins_q, numbers, rotate=rotate)
    acc_i, acc_q = model.synthesize(v_i, v_q)
    hardware = acc_i.reshape(-1) + 1j * acc_q.reshape(-1)

    n_first = model.HOP * frame_first
    direct = model.direct_synthesis(bins_i, bins_q, frame_first, n_first, n_first + len(hardware) - 1)
    error = np.abs(hardware - direct).max()

    # spectral peak after the filter has filled
    steady = hardware[model.HOP * 8 :]
    spectrum = np.abs(np.fft.fft(steady))
    peak = np.fft.fftfreq(len(steady), 1 / OUTPUT_RATE)[np.argmax(spectrum)]
    resolution = OUTPUT_RATE / len(steady)
    return error, peak, resolution


def filter_bank_bound():
    # Each IFFT output component is within two LSB of the exact DFT for these amplitudes.
    taps = np.abs(model.PROTOTYPE).reshape(8, model.HOP)
    return 2 * np.sqrt(2) * taps.sum(axis=0).max()


def frequency_distance(peak, k, offset_hz):
    difference = peak - model.bin_frequency(k) * 1e6 - offset_hz
    return abs((difference + OUTPUT_RATE / 2) % OUTPUT_RATE - OUTPUT_RATE / 2)


@pytest.mark.parametrize("k", range(model.BINS))
@pytest.mark.parametrize("offset_hz", [3e6, -7.1e6])
def test_filter_bank_matches_direct_form(k, offset_hz):
    error, peak, resolution = filter_bank_check(k, offset_hz)
    assert error < filter_bank_bound()
    assert frequency_distance(peak, k, offset_hz) <= resolution


def test_filter_bank_check_catches_missing_rotation():
    error, peak, resolution = filter_bank_check(1, 3e6, rotate=False)
    assert error > 100 * filter_bank_bound()
    assert frequency_distance(peak, 1, 3e6) > resolution


def test_ifft_twiddle_three_multiply_form():
    rng = np.random.default_rng(7)
    a = rng.integers(-(1 << 18), 1 << 18, 1000)
    b = rng.integers(-(1 << 18), 1 << 18, 1000)
    for e in range(1, 10):
        c, s, _, _ = model.TWIDDLES[e]
        real, imag = model.twiddle_product(a, b, e)
        assert np.array_equal(real, (a * c - b * s + (1 << 13)) >> 14)
        assert np.array_equal(imag, (a * s + b * c + (1 << 13)) >> 14)


def test_beam_to_bin_map():
    bins = [model.beam_bin(b) for b in range(model.BEAMS)]
    assert sorted(bins + list(model.GUARD_BINS)) == list(range(model.BINS))


# ---------------------------------------------------------------- lane arithmetic


def reference_frequency(packet, n):
    """Exact frequency of samples n in cycles per sample, with the chirp term alone."""
    r32, _, _ = model.BANDWIDTH[packet.bw]
    ratio = r32 / 32
    period = r32 << packet.spreading_factor
    symbol = n // packet.symbol_length
    tau_s = 32 * (n - symbol * packet.symbol_length) + packet.fraction
    u = (np.asarray(packet.symbols)[symbol] * r32 + tau_s) % period
    chirp = (u / period - 0.5) / ratio
    doppler = packet.ramp * 2.0**-49 * (n + packet.fraction / 32)
    return chirp, doppler, packet.ffix * 2.0**-22 + chirp + doppler


def chirp_error_bound(packet):
    """Rounding of fc, of H and of K, in frequency LSB."""
    r32, k, h = model.BANDWIDTH[packet.bw]
    ratio = r32 / 32
    k_error = abs(k - 2**35 / ratio**2) * (r32 << packet.spreading_factor) / 2 ** (packet.spreading_factor + 18)
    return 0.5 + abs(h - 2**21 / ratio) + k_error + 1e-6


def wrap_cycles(x):
    return (x + 0.5) % 1.0 - 0.5


EXTREMES = [
    (2**21 - 1, 0, 511),
    (-(2**21), 0, -512),
    (2**21 - 1, 2**21 - 1, -512),
    (-(2**21), -(2**21), 511),
]


@pytest.mark.parametrize("sf", [0, 7])
@pytest.mark.parametrize("bw", range(4))
@pytest.mark.parametrize("fcentre, fdoppler, ramp", EXTREMES)
def test_lane_against_double_precision(sf, bw, fcentre, fdoppler, ramp):
    top = (1 << (sf + 5)) - 1
    packet = model.Packet(
        stream=5,
        start=32 * 1000 - 13,
        fcentre=fcentre,
        fdoppler=fdoppler,
        ramp=ramp,
        gain=63,
        sf=sf,
        bw=bw,
        symbols=[top, 0, top // 3],
    )
    if packet.length > 3_000_000:
        packet.symbols = packet.symbols[:2]
    everywhere = np.arange(packet.length)
    phase, frequency = model.lane_phase(packet, 0, packet.length)
    n = everywhere
    if packet.length > 100_000:
        # sampled positions, with every symbol edge
        edges = np.arange(packet.nsym) * packet.symbol_length
        n = np.unique(np.concatenate([n[::997], edges, edges + 1, edges[1:] - 1, [packet.length - 1]]))

    # frequency terms against the exact chirp and ramp
    fc, fd, _ = model.lane_frequency(packet, n)
    chirp, doppler, _ = reference_frequency(packet, n)
    chirp_bound = chirp_error_bound(packet)
    bin_width = 2**22 * 32 / (model.BANDWIDTH[bw][0] << (sf + 5))
    assert np.abs(fc - chirp * 2**22).max() <= chirp_bound
    assert chirp_bound < bin_width / 4
    assert (doppler * 2**22 - fd).min() >= -1e-6
    assert (doppler * 2**22 - fd).max() < 1

    _, _, exact = reference_frequency(packet, everywhere)
    error = frequency - exact * 2**22
    error = (error + 2**21) % 2**22 - 2**21
    frequency_bound = chirp_bound + 1
    assert np.abs(error).max() <= frequency_bound

    # phase against the double-precision waveform, summed in extended precision
    exact = wrap_cycles(exact).astype(np.longdouble)
    reference = np.empty(packet.length, dtype=np.longdouble)
    reference[0] = exact[0] * packet.fraction / 32
    reference[1:] = reference[0] + np.cumsum(exact[:-1])
    phase_error = wrap_cycles(phase[n] / np.longdouble(2**22) - reference[n]) * 2**22
    seed_error = phase_error[0]
    assert abs(seed_error) <= 1 + frequency_bound * packet.fraction / 32
    drift = np.concatenate([[0], np.cumsum(error.astype(np.longdouble))[:-1]])[n]
    assert np.abs(phase_error - seed_error - drift).max() < 0.01
    assert (np.abs(phase_error) <= 1 + frequency_bound * (n + 1)).all()

    # waveform against the table everywhere, and against the exact chirp while the phase bound is tight
    sine, cosine = model.sine_cosine(phase[n])
    scale = 63 * 8191 / 16
    angle = 2 * np.pi * phase[n] / 2**22
    table_bound = scale * np.pi / 1024 + 3
    assert np.abs((cosine * 63 >> 4) - scale * np.cos(angle)).max() <= table_bound
    assert np.abs((sine * 63 >> 4) - scale * np.sin(angle)).max() <= table_bound
    early = everywhere[:10000]
    sine, cosine = model.sine_cosine(phase[early])
    angle = 2 * np.pi * reference[early].astype(float)
    sample_bound = table_bound + scale * 2 * np.pi * (1 + frequency_bound * (early + 1)) / 2**22
    assert (np.abs((cosine * 63 >> 4) - scale * np.cos(angle)) <= sample_bound).all()
    assert (np.abs((sine * 63 >> 4) - scale * np.sin(angle)) <= sample_bound).all()


def test_long_packet_ramp_stays_in_chirp_band():
    # 700 Hz/s is 206 ramp LSB. 122 symbols of SF12 at 125 kHz last 4 s.
    rng = np.random.default_rng(3)
    packet = model.Packet(
        stream=100,
        start=64 * 12345 + 7,
        fcentre=-12000,
        fdoppler=4500,
        ramp=206,
        gain=40,
        sf=7,
        bw=0,
        symbols=[int(v) for v in rng.integers(0, 4096, 122)],
    )
    assert packet.length / STREAM_RATE > 3.9
    r32, _, h = model.BANDWIDTH[packet.bw]
    length = packet.symbol_length
    period = r32 << packet.spreading_factor

    # both band edges of every symbol, and spread positions
    j = np.arange(packet.nsym)
    values = np.asarray(packet.symbols)
    top = (period - 1 - values * r32 - packet.fraction) // 32
    bottom = np.where(values == 0, 0, top + 1) % length
    n = np.concatenate([j * length + top, j * length + bottom, rng.integers(0, packet.length, 2000)])

    fc, fd, frequency = model.lane_frequency(packet, n)
    chirp, doppler, _ = reference_frequency(packet, n)
    assert fc.min() >= -h and fc.max() <= h
    assert (frequency == model.signed(packet.ffix + fc + fd, 22)).all()
    assert (np.abs(fd - doppler * 2**22) < 1).all()

    # the chirp band moves with the Doppler term, which goes past the band edge unfolded
    centre = packet.ffix + doppler * 2**22
    half_band = 2**21 / (r32 / 32)
    relative = frequency - centre
    assert relative.min() >= -half_band - chirp_error_bound(packet) - 1
    assert relative.max() <= half_band + chirp_error_bound(packet) + 1
    assert (frequency - packet.ffix).max() > half_band + 200


# ---------------------------------------------------------------- beam sums


def test_beam_sum_cannot_saturate_at_four_lanes():
    phase = np.arange(1 << 22, step=1 << 12)
    sine, cosine = model.sine_cosine(phase)
    samples = np.concatenate([(sine * 63) >> 4, (cosine * 63) >> 4])
    largest = np.abs(samples).max()
    streams = 2 * model.SLOTS
    assert streams * largest < 1 << 21
    for total in (streams * samples.max(), streams * samples.min()):
        assert model.beam_channel(total) == (total + 8) >> 4


def test_beam_sum_of_equal_streams():
    streams = [model.stream_number(2, lane, slot) for lane in (2, 3) for slot in range(model.SLOTS)]
    packets = [model.Packet(stream=s, start=3200, gain=63, sf=0, bw=3, symbols=[5, 17]) for s in streams]
    total_i, total_q = model.beam_sums(packets, 90, 700)
    single_frames, single_i, single_q = model.stream_samples(packets[0])
    rows = single_frames - 90
    assert np.array_equal(total_i[rows, 5], 64 * single_i)
    assert np.array_equal(total_q[rows, 5], 64 * single_q)
    assert not total_i[:, [0, 1, 2, 3, 4, 6, 7, 8, 9, 10, 11]].any()
    channel_i, _ = model.beam_channels(packets, 90, 700)
    assert np.array_equal(channel_i[:, 5], (total_i[:, 5] + 8) >> 4)


@pytest.mark.parametrize("lanes, counts", [(2, (1, 1)), (3, (2, 1)), (4, (2, 2)), (5, (3, 2))])
def test_lane_to_beam_map(lanes, counts):
    total = model.PARTITIONS * model.streams_per_partition(lanes)
    beams = np.array([model.stream_beam(s, lanes) for s in range(total)])
    assert beams.max() == model.BEAMS - 1
    for p in range(model.PARTITIONS):
        assert (beams == 2 * p).sum() == model.SLOTS * counts[0]
        assert (beams == 2 * p + 1).sum() == model.SLOTS * counts[1]
    for s in (0, 31, 32, total - 1):
        assert model.stream_number(*model.stream_location(s, lanes), lanes) == s


# ---------------------------------------------------------------- output chain


def test_dac_rounding_gain_and_enable():
    acc = np.array([0, 2047, 2048, -2048, -2049, 1 << 40, -(1 << 40)])
    dac, _ = model.dac_format(acc, acc)
    assert dac.tolist() == [0, 0, 1, 0, -1, 32767, -32768]
    dac, _ = model.dac_format(acc, acc, model.Registers(out_gain=0x200))
    assert dac.tolist() == [0, 1, 1, -1, -1, 32767, -32768]
    dac, _ = model.dac_format(acc, acc, model.Registers(out_enable=0))
    assert not dac.any()


def test_ctrl_fields_and_read_back():
    assert model.Registers.from_words() == model.Registers()
    regs = model.Registers.from_words(ctrl=0xFFFFFFFF)
    assert (regs.out_enable, regs.iq_swap, regs.q_negate, regs.ctrl) == (1, 1, 1, 0x7)
    assert model.Registers.from_words(ctrl=0xFFFFFFF8).ctrl == 0
    for ctrl in range(8):
        assert model.Registers.from_words(ctrl=ctrl).ctrl == ctrl


DAC_ACC = np.array([5 << 12, -(7 << 12), 1 << 40, -(1 << 40), 0, 123 << 12])
DAC_OTHER = np.array([-(3 << 12), 9 << 12, 11 << 12, -(1 << 40), 1 << 40, -(123 << 12)])


def test_dac_iq_swap():
    plain_i, plain_q = model.dac_format(DAC_OTHER, DAC_ACC)
    dac_i, dac_q = model.dac_format(DAC_OTHER, DAC_ACC, model.Registers.from_words(ctrl=0x3))
    assert dac_i.tolist() == plain_q.tolist() and dac_q.tolist() == plain_i.tolist()


def test_dac_q_negate():
    plain_i, plain_q = model.dac_format(DAC_OTHER, DAC_ACC)
    assert plain_q.tolist() == [5, -7, 32767, -32768, 0, 123]
    dac_i, dac_q = model.dac_format(DAC_OTHER, DAC_ACC, model.Registers.from_words(ctrl=0x5))
    assert dac_i.tolist() == plain_i.tolist()
    assert dac_q.tolist() == [-5, 7, -32767, 32767, 0, -123]


def test_dac_negate_before_swap():
    plain_i, _ = model.dac_format(DAC_OTHER, DAC_ACC)
    dac_i, dac_q = model.dac_format(DAC_OTHER, DAC_ACC, model.Registers.from_words(ctrl=0x7))
    assert dac_i.tolist() == [-5, 7, -32767, 32767, 0, -123]
    assert dac_q.tolist() == plain_i.tolist()


def test_dac_saturated_rails_under_negate():
    # -32768 becomes +32767, because 16 bits hold no +32768, and +32767 becomes -32767
    acc = np.array([-(1 << 40), 1 << 40, -(32768 << 12), 32767 << 12])
    _, plain_q = model.dac_format(acc, acc)
    _, dac_q = model.dac_format(acc, acc, model.Registers(q_negate=1))
    assert plain_q.tolist() == [-32768, 32767, -32768, 32767]
    assert dac_q.tolist() == [32767, -32767, 32767, -32767]
    dac_i, _ = model.dac_format(acc, acc, model.Registers(q_negate=1, iq_swap=1))
    assert dac_i.tolist() == [32767, -32767, 32767, -32767]


@pytest.mark.parametrize("ctrl", [0x0, 0x2, 0x4, 0x6])
def test_dac_disabled_is_zero_whatever_the_order(ctrl):
    dac_i, dac_q = model.dac_format(DAC_OTHER, DAC_ACC, model.Registers.from_words(ctrl=ctrl))
    assert not dac_i.any() and not dac_q.any()


def test_render_order_bits_change_only_the_output():
    packets = [model.Packet(stream=s, start=700 + 37 * s, gain=50, sf=0, symbols=[s % 32]) for s in range(0, 768, 7)]
    plain_i, plain_q = model.render(packets, 8 * 40, 8 * 200 - 1)
    dac_i, dac_q = model.render(packets, 8 * 40, 8 * 200 - 1, model.Registers.from_words(ctrl=0x7))
    assert np.array_equal(dac_i, np.minimum(-plain_q, 32767)) and np.array_equal(dac_q, plain_i)
    assert np.abs(plain_q).max() > 1000


def test_guard_bins():
    regs = model.Registers.from_words(guard_level=(0xFFFF << 16) | 0x1234, guard_mask=0b0101)
    assert (regs.guard_i, regs.guard_q) == (0x1234, -1)
    zero = np.zeros((3, model.BEAMS), dtype=np.int64)
    bins_i, bins_q = model.collect(zero, zero, regs)
    assert bins_i[:, 0].tolist() == [0x1234 << 2] * 3 and bins_q[:, 8].tolist() == [-4] * 3
    assert not bins_i[:, [7, 9]].any()


def test_render_matches_chain_and_history():
    packets = [model.Packet(stream=s, start=700 + 37 * s, gain=50, sf=0, symbols=[s % 32]) for s in range(0, 768, 5)]
    dac_i, dac_q = model.render(packets, 8 * 40, 8 * 500 - 1)
    numbers = np.arange(33, 500)
    channel_i, channel_q = model.beam_channels(packets, 33, 499)
    v_i, v_q = model.ifft16(*model.collect(channel_i, channel_q), numbers)
    acc_i, acc_q = model.synthesize(v_i, v_q)
    expect_i, expect_q = model.dac_format(acc_i[7:].reshape(-1), acc_q[7:].reshape(-1))
    assert np.array_equal(dac_i, expect_i) and np.array_equal(dac_q, expect_q)
    assert np.abs(dac_i).max() > 1000

    regs = model.Registers(guard_i=1000, guard_mask=1)
    settled, _ = model.render([], 800, 807, regs)
    restarted, _ = model.render([], 800, 807, regs, first_frame=100)
    before, _ = model.render([], 800, 807, regs, first_frame=101)
    assert settled.any() and not np.array_equal(settled, restarted) and not before.any()


# ---------------------------------------------------------------- formats


def random_packet(rng, stream):
    sf = int(rng.integers(0, 8))
    return model.Packet(
        stream=stream,
        start=int.from_bytes(rng.bytes(8), "little"),
        fcentre=int(rng.integers(-(1 << 21), 1 << 21)),
        fdoppler=int(rng.integers(-(1 << 21), 1 << 21)),
        ramp=int(rng.integers(-512, 512)),
        gain=int(rng.integers(0, 64)),
        sf=sf,
        bw=int(rng.integers(0, 4)),
        symbols=[int(v) for v in rng.integers(0, 1 << (sf + 5), int(rng.integers(1, 1024)))],
        tag=int(rng.integers(0, 16)),
    )


def test_encoders_round_trip():
    rng = np.random.default_rng(11)
    for stream in range(0, 768, 37):
        packet = random_packet(rng, stream)
        first, second = model.encode_descriptor(packet)
        assert first >> 111 == 0 and second >> 32 == 0
        fields = model.decode_descriptor(first, second, stream)
        assert fields.pop("nsym") == packet.nsym
        assert model.Packet(symbols=packet.symbols, **fields) == packet
        symbols = []
        for w, word in enumerate(model.encode_symbol_words(packet)):
            tag, index, values = model.decode_symbol_word(word)
            assert word >> 128 == 0 and (tag, index) == (packet.tag, w % 16)
            symbols += values
        assert symbols[: packet.nsym] == packet.symbols and not any(symbols[packet.nsym :])


def test_descriptor_bit_positions():
    packet = model.Packet(stream=0, start=0x0123456789ABCDEF, fcentre=-1, gain=63, sf=7, bw=2, symbols=[0] * 1023, tag=9)
    first, second = model.encode_descriptor(packet)
    assert first & ((1 << 64) - 1) == 0x0123456789ABCDEF
    assert (first >> 64) & 0x3FFFFF == 0x3FFFFF
    assert (first >> 86) & 0x3F == 63 and (first >> 92) & 7 == 7 and (first >> 95) & 3 == 2
    assert (first >> 97) & 0x3FF == 1023 and (first >> 107) & 0xF == 9
    _, second = model.encode_descriptor(model.Packet(stream=0, start=0, fdoppler=-2, ramp=-1))
    assert second == (0x3FFFFE | 0x3FF << 22)


# ---------------------------------------------------------------- ingress rules


def halves(packet):
    first, second = model.encode_descriptor(packet)
    return (packet.stream, model.KIND_FIRST_HALF, first), (packet.stream, model.KIND_SECOND_HALF, second)


def descriptor_fields(packet):
    first, second = model.encode_descriptor(packet)
    return model.decode_descriptor(first, second, packet.stream)


def words(packet):
    return [(packet.stream, model.KIND_SYMBOL, word) for word in model.encode_symbol_words(packet)]


def test_first_half_on_full_queue_is_never_armed():
    d1, d2, d3 = (model.Packet(stream=9, start=1000 * i, symbols=[i], tag=i) for i in (1, 2, 3))
    events = [*halves(d1), *halves(d2), halves(d3)[0], ("arm", 9), halves(d3)[1], *words(d1), ("play", 9), *words(d2)]
    result = model.ingress_outcome(events)
    assert result.outcomes[4:7] == ["queue full", descriptor_fields(d1), "rejected second half"]
    assert result.played == [d1, d2]
    assert result.counters["CNT_DESC_DROP"] == 1


def test_orphan_and_repeated_halves():
    a, b = (model.Packet(stream=700, start=5000 * i, symbols=[i, i], tag=i) for i in (4, 5))
    events = [halves(a)[1], halves(a)[0], halves(b)[0], halves(b)[1], halves(b)[1], *words(b)]
    result = model.ingress_outcome(events)
    assert result.outcomes[:5] == ["orphan", "pending", "replaced pending", "valid", "orphan"]
    assert result.played == [b]
    assert result.counters["CNT_DESC_DROP"] == 3


def test_late_packet_leaves_no_symbols_behind():
    late = model.Packet(stream=3, start=32 * 50, symbols=list(range(7)), tag=1)
    good = model.Packet(stream=3, start=32 * 900, symbols=list(range(20, 33)), tag=2)
    events = [*halves(late), *words(late), ("arm", 3, 48), *halves(good), words(good)[0], ("arm", 3, 800)]
    events += [("take", 3, 10), words(good)[1]]
    result = model.ingress_outcome(events)
    assert result.played == [good]
    assert result.counters["CNT_LATE"] == 1 and result.counters["CNT_STALE"] == 1
    assert result.counters["CNT_UNDERRUN"] == 0


def test_missing_word_and_underrun():
    packet = model.Packet(stream=1, start=0, symbols=list(range(25)), tag=6)
    sent = words(packet)
    result = model.ingress_outcome([*halves(packet), sent[0], sent[2], sent[1]])
    assert result.counters["CNT_UNDERRUN"] == 1 and result.counters["CNT_WORD_DROP"] == 1
    assert result.aborted[0][1] == "missing word" and result.aborted[0][0].symbols == list(range(10))

    result = model.ingress_outcome([*halves(packet), sent[0], ("arm", 1), ("take", 1, 12)])
    assert result.aborted[0][1] == "boundary underrun" and result.played == []


def test_bad_beats():
    result = model.ingress_outcome([(768, 0, 0), (5, 3, 0), (1023, 1, 0)])
    assert result.counters["CNT_BAD_BEAT"] == 3


# ---------------------------------------------------------------- timing rules


def test_timing_bounds():
    assert model.is_late(32 * 102 + 1, 100) is False
    assert model.is_late(32 * 102, 100) is True
    packet = model.Packet(stream=0, start=32 * 100 - 5, sf=0, bw=3, symbols=[0] * 25)
    assert model.symbol_start_cycle(packet, 1) == 32 * (100 + 256)
    assert model.word_release_cycle(packet, 0) == 32 * (100 + 8 * 256) + 256
    assert model.word_release_cycle(packet, 2) == 32 * (100 + 23 * 256) + 256
    assert model.earliest_start(1000, packet) == 32 * (100 + 25 * 256 - 1) + 320
