import os

import numpy as np
import pytest

import kilkee_model as km

WIDTHS = (14, 15, 16)


# HELPERS

def to_complex(points):
    return np.array([complex(re, im) for re, im in points])


def to_points(values):
    return [(int(v.real), int(v.imag)) for v in values]


def bin_order():
    return [km.br8(p) for p in range(km.POINTS)]


def random_points(rng, amplitude, count=km.POINTS):
    values = rng.integers(-amplitude, amplitude, (count, 2))
    return [(int(i), int(q)) for i, q in values]


def direct_twiddles(W):
    top = (1 << (W - 1)) - 1
    angle = 2 * np.pi * np.arange(km.POINTS) / km.POINTS
    c = np.clip(np.floor(np.cos(angle) * (top + 1) + 0.5), -top, top)
    s = np.clip(np.floor(np.sin(angle) * (top + 1) + 0.5), -top, top)
    return c.astype(np.int64), s.astype(np.int64)


def clamp(v, W):
    return np.clip(v, -(1 << (W - 1)), (1 << (W - 1)) - 1)


def wrap(v, W):
    return ((v + (1 << (W - 1))) % (1 << W)) - (1 << (W - 1))


def forward_reference(points, W, limit):
    # vectorized array form of the forward transform, written apart from the model
    re = np.array([p[0] for p in points], dtype=np.int64)
    im = np.array([p[1] for p in points], dtype=np.int64)
    cos, sin = direct_twiddles(W)
    quarter_order = np.array([km.br2(q) for q in range(4)])

    def halve(a, b):
        return limit((a + b + 1) >> 1, W), limit((a - b + 1) >> 1, W)

    for D in (64, 16, 4, 1):
        re, im = re.reshape(-1, 2, 2 * D), im.reshape(-1, 2, 2 * D)
        re = np.stack(halve(re[:, 0], re[:, 1]), axis=1)
        im = np.stack(halve(im[:, 0], im[:, 1]), axis=1)

        re, im = re.reshape(-1, 4, D), im.reshape(-1, 4, D)
        re[:, 3], im[:, 3] = im[:, 3].copy(), limit(-re[:, 3], W)

        re, im = re.reshape(-1, 2, 2, D), im.reshape(-1, 2, 2, D)
        re = np.stack(halve(re[:, :, 0], re[:, :, 1]), axis=2)
        im = np.stack(halve(im[:, :, 0], im[:, :, 1]), axis=2)

        re, im = re.reshape(-1, 4, D), im.reshape(-1, 4, D)
        if D > 1:
            m = np.outer(quarter_order, np.arange(D)) * (64 // D)
            c, s = cos[m], sin[m]
            half_lsb = 1 << (W - 2)
            re, im = (limit((re * c + im * s + half_lsb) >> (W - 1), W),
                      limit((im * c - re * s + half_lsb) >> (W - 1), W))
        re, im = re.reshape(-1), im.reshape(-1)
    return list(zip(re.tolist(), im.tolist()))


def clipped_tone(frequency_bin):
    phase = 2 * np.pi * frequency_bin * np.arange(km.POINTS) / km.POINTS + 0.3
    i = np.where(np.cos(phase) >= 0, 32767, -32768)
    q = np.where(np.sin(phase) >= 0, 32767, -32768)
    return [(int(a), int(b)) for a, b in zip(i, q)]


def chirp(length, bandwidth=0.6, doppler=0.0):
    n = np.arange(length)
    return np.exp(1j * np.pi * bandwidth * (n - length / 2) ** 2 / length
                  + 2j * np.pi * doppler * n)


def coefficient_words(taps, gain=0.9):
    spectrum = np.fft.fft(taps, km.POINTS)
    spectrum *= gain / np.max(np.abs(spectrum))
    words = [km.pack_coef(int(round(v.real * 2048)), int(round(v.imag * 2048)))
             for v in spectrum]
    return words, spectrum


# OPERATORS

def test_operators():
    assert km.rnd(3, 1) == 2 and km.rnd(-3, 1) == -1 and km.rnd(-1, 2) == 0
    assert km.rnd(5, 0) == 5
    assert km.sat(40000, 16) == 32767 and km.sat(-40000, 16) == -32768
    assert km.sat(9000, 14) == 8191 and km.sat(-8193, 14) == -8192
    assert [km.br2(q) for q in range(4)] == [0, 2, 1, 3]
    assert km.br8(1) == 128 and km.br8(0x0F) == 0xF0 and km.br8(0x96) == 0x69


def test_packing():
    assert km.unpack_coef(km.pack_coef(-2048, 2047)) == (-2048, 2047)
    assert km.pack_coef(-1, 1) == 0xFFF001
    assert km.unpack_sample(km.pack_sample(-32768, 32767)) == (-32768, 32767)
    assert km.pack_result(1, 5, 0xABCDE) == 0xDABCDE
    assert km.unpack_result(0xDABCDE) == (1, 5, 0xABCDE)


# TWIDDLES

@pytest.mark.parametrize("W", WIDTHS)
def test_twiddle_table(W):
    table = km.twiddle_table(W)
    top = (1 << (W - 1)) - 1
    cos, sin = direct_twiddles(W)
    assert len(table) == km.POINTS
    assert table == list(zip(cos.tolist(), sin.tolist()))
    assert table[0] == (top, 0) and table[64] == (0, top)
    assert table[128] == (-top, 0) and table[192] == (0, -top)
    for m in range(km.POINTS):
        c, s = table[m]
        assert -top <= c <= top and -top <= s <= top
        assert table[(m + 128) % 256] == (-c, -s)
        assert table[(m + 64) % 256] == (-s, c)
        if m <= 64:
            assert table[64 - m] == (s, c)


# FORWARD TRANSFORM

@pytest.mark.parametrize("W", WIDTHS)
def test_forward_matches_numpy(W):
    rng = np.random.default_rng(W)
    for trial in range(4):
        points = random_points(rng, 1 << (W - 2))
        exact = np.fft.fft(to_complex(points)) / km.POINTS
        model = to_complex(km.fft_forward(points, W))
        assert np.max(np.abs(model - exact[bin_order()])) < 4.0


def test_forward_single_bins():
    for frequency_bin in (0, 1, 37, 128, 255):
        n = np.arange(km.POINTS)
        tone = 16384 * np.exp(2j * np.pi * frequency_bin * n / km.POINTS)
        spectrum = to_complex(km.fft_forward(to_points(np.round(tone)), 16))
        p = km.br8(frequency_bin)
        assert abs(spectrum[p] - 16384) < 4
        assert np.max(np.abs(np.delete(spectrum, p))) < 4


@pytest.mark.parametrize("W", WIDTHS)
def test_forward_matches_array_form(W):
    rng = np.random.default_rng(100 + W)
    points = random_points(rng, 1 << (W - 1))
    assert km.fft_forward(points, W) == forward_reference(points, W, clamp)


# INVERSE TRANSFORM

@pytest.mark.parametrize("W", WIDTHS)
def test_inverse_matches_numpy(W):
    rng = np.random.default_rng(200 + W)
    for trial in range(4):
        spectrum = random_points(rng, 1 << (W - 6))
        exact = np.fft.ifft(to_complex(spectrum)[np.argsort(bin_order())]) * 16
        model = to_complex(km.fft_inverse(spectrum, W))
        # round half up in the halving stages adds a coherent offset near outputs 0 and 255
        assert np.max(np.abs(model - exact)) < 24.0
        assert np.max(np.abs(model - exact)[32:224]) < 6.0


@pytest.mark.parametrize("W", WIDTHS)
def test_round_trip(W):
    # forward divides by 256 and inverse by 16, so inverse(forward(x)) is x / 16
    rng = np.random.default_rng(300 + W)
    for trial in range(4):
        points = random_points(rng, 1 << (W - 2))
        model = to_complex(km.fft_inverse(km.fft_forward(points, W), W))
        error = np.abs(model - to_complex(points) / 16)
        assert np.max(error) < 32.0
        assert np.max(error[32:224]) < 8.0


# SATURATION

def test_clipped_tone_saturates():
    W = 16
    points = clipped_tone(13)
    assert {v for point in points for v in point} == {32767, -32768}

    model = km.fft_forward(points, W)
    assert model == forward_reference(points, W, clamp)

    wrapped = forward_reference(points, W, wrap)
    assert wrapped != model

    # the tone bin sits beyond full scale on one axis: saturation keeps its sign, wrapping flips it
    exact = np.fft.fft(to_complex(points))[13] / km.POINTS
    p = km.br8(13)
    axis = 0 if abs(exact.real) > abs(exact.imag) else 1
    assert abs(exact.real if axis == 0 else exact.imag) > 32768
    assert np.sign(model[p][axis]) == np.sign(exact.real if axis == 0 else exact.imag)
    assert np.sign(wrapped[p][axis]) != np.sign(model[p][axis])


def test_clipped_tone_clamps_in_model(monkeypatch):
    clamps = []
    plain = km.sat

    def counting_sat(v, W):
        if plain(v, W) != v:
            clamps.append(v)
        return plain(v, W)

    monkeypatch.setattr(km, "sat", counting_sat)
    km.fft_forward(clipped_tone(13), 16)
    assert any(v > 32767 for v in clamps) and len(clamps) > 10


def test_product_saturates():
    coefs = [[km.pack_coef(-2048, -2048)] * km.POINTS]
    spectrum = [(-32768, 32767), (32767, 32767), (-32768, -32768)] + [(0, 0)] * 253
    product = km.filter_product(spectrum, coefs, 0, 16)
    assert product[:4] == [(32767, 1), (0, -32768), (0, 32767), (0, 0)]


def test_inverse_saturates_on_constant_spectrum():
    # a flat spectrum at full scale sums to 16 times full scale in output 0
    output = km.fft_inverse([(32767, -32768)] * km.POINTS, 16)
    assert output[0] == (32767, -32768)
    assert all(abs(re) < 64 and abs(im) < 64 for re, im in output[1:])


# INPUT

def test_input_rounding():
    assert km.quantize_input(32767, 16) == 32767
    assert km.quantize_input(-32768, 16) == -32768
    assert km.quantize_input(32767, 15) == 16383
    assert km.quantize_input(-32768, 15) == -16384
    assert km.quantize_input(32767, 14) == 8191
    assert km.quantize_input(-32768, 14) == -8192
    assert km.quantize_input(3, 15) == 2 and km.quantize_input(-3, 15) == -1
    assert km.quantize_input(-2, 14) == 0 and km.quantize_input(2, 14) == 1


# MAGNITUDE

@pytest.mark.parametrize("W", WIDTHS)
def test_magnitude_extremes(W):
    low, high = -(1 << (W - 1)), (1 << (W - 1)) - 1
    scale = 4 ** (20 - W)
    for re, im in ((low, low), (high, high), (low, high), (low, 0), (0, 1), (0, 0)):
        mag = km.magnitude(re, im, W)
        power = (re * re + im * im) * scale
        assert mag * mag <= power < (mag + 1) ** 2
        assert 0 <= mag < 1 << 20
    assert km.magnitude(low, low, W) == 741455
    assert km.magnitude(low, 0, W) == 1 << 19
    assert km.magnitude(1, 0, W) == 1 << (20 - W)


# OVERLAP-SAVE

@pytest.mark.parametrize("W", (16, 14))
def test_overlap_save_matches_linear_convolution(W):
    rng = np.random.default_rng(400 + W)
    dopplers = np.linspace(-1, 1, km.HYPOTHESES) / 64
    pulse = chirp(64)
    taps = [np.conj(chirp(64, doppler=d)[::-1]) * np.hanning(64) for d in dopplers]
    coefs, responses = [], []
    for hyp_taps in taps:
        words, spectrum = coefficient_words(hyp_taps)
        coefs.append(words)
        responses.append(np.fft.ifft(spectrum)[:65])

    signal = np.zeros(448, dtype=complex)
    signal[200:264] += 12000 * pulse * np.exp(2j * np.pi * dopplers[5] * np.arange(64))
    signal[20:84] += 6000 * pulse
    signal += rng.normal(0, 30, 448) + 1j * rng.normal(0, 30, 448)
    samples = to_points(np.round(signal))

    results = km.dwell_results(samples, coefs, W)
    assert len(results) == 4 * km.BLOCK
    words = [km.unpack_result(word) for word in results]
    model = np.array([mag for start, hyp, mag in words])
    assert [start for start, hyp, mag in words] == [int(n % 128 == 0) for n in range(512)]

    padded = np.concatenate([to_complex(samples), np.zeros(64)])
    direct = np.array([np.abs(np.convolve(padded, h)[:512]) for h in responses])
    expected = np.max(direct, axis=0)
    tolerance = 0.002 * np.max(expected) + 12 * 2 ** (20 - W)
    assert np.max(np.abs(model - expected)) < tolerance

    peak = int(np.argmax(expected))
    assert abs(int(np.argmax(model)) - peak) <= 1
    assert words[peak][1] == int(np.argmax(direct[:, peak])) == 5


def test_dwell_windows_and_padding():
    coefs = [[km.pack_coef(2047, 0)] * km.POINTS for hyp in range(km.HYPOTHESES)]
    samples = [(1000, -1000)] * 50
    results = km.dwell_results(samples, coefs, 16)
    assert len(results) == km.BLOCK
    assert km.dwell_results([], coefs, 16) == []
    assert len(km.dwell_results(samples * 6, coefs, 16)) == 3 * km.BLOCK

    blocks = km.dwell_blocks(samples * 6)
    assert blocks[2][:44] == samples[:44] and blocks[2][44:] == [(0, 0)] * 84
    expected = km.window_results([(0, 0)] * 128, blocks[0], coefs, 16)
    expected += km.window_results(blocks[0], blocks[1], coefs, 16)
    expected += km.window_results(blocks[1], blocks[2], coefs, 16)
    assert km.dwell_results(samples * 6, coefs, 16) == expected


# HYPOTHESIS SELECTION

def test_tie_goes_to_lower_hypothesis():
    rng = np.random.default_rng(500)
    words, spectrum = coefficient_words(np.conj(chirp(64)[::-1]))
    weaker, spectrum = coefficient_words(np.conj(chirp(64)[::-1]), gain=0.5)
    silent = [0] * km.POINTS
    block = random_points(rng, 8000, km.BLOCK)

    coefs = [silent, silent, weaker, words, silent, words, words, weaker]
    results = [km.unpack_result(w) for w in km.window_results(block, block, coefs, 16)]
    assert all(hyp == 3 for start, hyp, mag in results if mag > 0)

    coefs = [words] * km.HYPOTHESES
    results = [km.unpack_result(w) for w in km.window_results(block, block, coefs, 16)]
    assert all(hyp == 0 for start, hyp, mag in results)

    coefs = [silent] * km.HYPOTHESES
    results = km.window_results(block, block, coefs, 16)
    assert results == [1 << 23] + [0] * 127


def test_larger_magnitude_wins():
    rng = np.random.default_rng(501)
    words, spectrum = coefficient_words(np.conj(chirp(64)[::-1]))
    weaker, spectrum = coefficient_words(np.conj(chirp(64)[::-1]), gain=0.5)
    block = random_points(rng, 8000, km.BLOCK)
    coefs = [weaker] * 6 + [words, weaker]
    results = [km.unpack_result(w) for w in km.window_results(block, block, coefs, 16)]
    assert sum(hyp == 6 for start, hyp, mag in results) > 120


# COMMITTED VECTORS

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


@pytest.mark.parametrize("case", ("workload", "clipped", "partial_a", "partial_b", "partial_c", "saturate"))
def test_vectors_match_model(case):
    cases = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    own = os.path.join(cases, case, "filters.hex")
    words = read_hex(own if os.path.exists(own) else os.path.join(cases, "filters.hex"))
    coefs = [words[km.POINTS * hyp:km.POINTS * (hyp + 1)] for hyp in range(km.HYPOTHESES)]
    samples = [km.unpack_sample(word) for word in read_hex(os.path.join(cases, case, "samples.hex"))]
    expected = read_hex(os.path.join(cases, case, "expected.hex"))
    assert len(words) == km.HYPOTHESES * km.POINTS
    assert read_hex(os.path.join(cases, case, "info.hex")) == [len(samples), len(expected) // km.BLOCK]
    assert km.dwell_results(samples, coefs, km.DESIGN_WIDTH) == expected


def test_lane_vectors_match_model():
    folder = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "lane")
    words = read_hex(os.path.join(folder, "filters.hex"))
    sets = [[words[km.POINTS * (8 * s + hyp):km.POINTS * (8 * s + hyp + 1)] for hyp in range(km.HYPOTHESES)]
            for s in range(len(words) // (8 * km.POINTS))]
    frames = read_hex(os.path.join(folder, "frames.hex"))
    spectra = read_hex(os.path.join(folder, "spectra.hex"))
    neighbours = read_hex(os.path.join(folder, "neighbour.hex"))
    expected = read_hex(os.path.join(folder, "expected.hex"))
    assert read_hex(os.path.join(folder, "info.hex")) == [len(frames)]
    lanes = 4
    for frame, code in enumerate(frames):
        pass_, coefs = code & 1, sets[code >> 4]
        points = spectra[km.POINTS * frame:km.POINTS * (frame + 1)]
        spectrum = [(km.sign_extend(w >> 16, 16), km.sign_extend(w, 16)) for w in points]
        assert all(-(1 << 13) <= v < (1 << 13) for point in spectrum for v in point)
        for lane in range(lanes):
            hyp = 4 * pass_ + lane
            own = km.hypothesis_magnitudes(spectrum, coefs, hyp, km.DESIGN_WIDTH)
            base = (frame * lanes + lane) * km.BLOCK
            for cell, magnitude in enumerate(own):
                word, neighbour = expected[base + cell], neighbours[base + cell]
                start, neighbour_hyp, neighbour_magnitude = km.unpack_result(neighbour)
                if lane == 0 or magnitude > neighbour_magnitude:
                    assert word == km.pack_result(cell == 0, hyp, magnitude)
                else:
                    assert (start, neighbour_hyp) == (cell == 0, km.unpack_result(word)[1])
                    assert neighbour_hyp < hyp and neighbour_hyp // 4 == pass_
                    assert word == neighbour


# CONTROL REGISTERS

STICKY_EVENTS = {
    "overrun": ("overrun_event", km.STATUS_OVERRUN),
    "access_error": ("access_error_event", km.STATUS_ACCESS_ERROR),
    "start_refused": ("start_refused_event", km.STATUS_START_REFUSED),
    "done": ("dwell_end", km.STATUS_DONE),
}


def finished_dwell(version=2, cycles=5):
    registers = km.ControlRegisters(version)
    registers.cycle(dwell_start=True)
    for _ in range(cycles):
        registers.cycle()
    registers.cycle(dwell_end=True)
    return registers


def test_done_set_by_dwell_end_only():
    registers = km.ControlRegisters()
    registers.cycle(dwell_start=True)
    assert registers.read_status() == km.STATUS_BUSY

    registers.cycle(overrun_event=True, access_error_event=True)
    registers.cycle(start_refused_event=True)
    registers.cycle(status_write=0)
    assert registers.read_status() == 0x0F

    # busy falls and done rises at the same edge
    registers.cycle(dwell_end=True)
    assert registers.read_status() == 0x1E


def test_refused_start_does_not_set_done():
    registers = km.ControlRegisters()
    registers.cycle(dwell_start=True)
    registers.cycle(start_refused_event=True)
    assert registers.read_status() == km.STATUS_BUSY | km.STATUS_START_REFUSED

    registers.cycle(status_write=km.STATUS_START_REFUSED)
    for _ in range(3):
        registers.cycle()
    assert registers.read_status() == km.STATUS_BUSY

    registers.cycle(dwell_end=True)
    assert registers.read_status() == km.STATUS_DONE


def test_start_refused_in_cycle_busy_falls():
    registers = km.ControlRegisters()
    registers.cycle(dwell_start=True)
    registers.cycle(dwell_end=True, start_refused_event=True)
    assert registers.read_status() == km.STATUS_START_REFUSED | km.STATUS_DONE


def test_model_rejects_impossible_events():
    registers = km.ControlRegisters()
    with pytest.raises(ValueError):
        registers.cycle(dwell_end=True)
    with pytest.raises(ValueError):
        registers.cycle(start_refused_event=True)
    registers.cycle(dwell_start=True)
    with pytest.raises(ValueError):
        registers.cycle(dwell_start=True)
    with pytest.raises(ValueError):
        km.ControlRegisters(version=4)
    with pytest.raises(ValueError):
        registers.cycle(start_write=True, status_write=0)


def test_done_write_one_to_clear():
    registers = finished_dwell()
    registers.cycle(dwell_start=True)
    registers.cycle(overrun_event=True)
    registers.cycle(dwell_end=True)
    assert registers.read_status() == km.STATUS_OVERRUN | km.STATUS_DONE

    for data in (0, km.STATUS_BUSY, 0xFFFFFFE1):
        registers.cycle(status_write=data)
        assert registers.read_status() == km.STATUS_OVERRUN | km.STATUS_DONE

    registers.cycle(status_write=km.STATUS_DONE)
    assert registers.read_status() == km.STATUS_OVERRUN


@pytest.mark.parametrize("already_set", (False, True))
@pytest.mark.parametrize("name", sorted(STICKY_EVENTS))
def test_event_wins_over_clear(name, already_set):
    event, bit = STICKY_EVENTS[name]
    registers = km.ControlRegisters()
    registers.cycle(dwell_start=True)
    if already_set:
        registers.cycle(**{event: True})
        if name == "done":
            registers.cycle(dwell_start=True)
        assert registers.read_status() & bit

    registers.cycle(status_write=0xFFFFFFFF, **{event: True})
    assert registers.read_status() & bit

    registers.cycle(status_write=bit)
    assert not registers.read_status() & bit


def test_core_reset_clears_done():
    registers = finished_dwell()
    registers.cycle(core_reset=True)
    assert registers.read_status() == 0

    registers.cycle(dwell_start=True)
    registers.cycle(dwell_end=True, core_reset=True)
    assert registers.read_status() == 0


def test_port_reset_keeps_done():
    registers = finished_dwell()
    registers.cycle(port_reset=True)
    assert registers.read_status() == km.STATUS_DONE

    # a clear that the core has taken still takes effect
    registers.cycle(port_reset=True, status_write=km.STATUS_DONE)
    assert registers.read_status() == 0


def test_status_high_bits_read_zero():
    registers = finished_dwell()
    registers.cycle(dwell_start=True)
    registers.cycle(overrun_event=True, access_error_event=True, start_refused_event=True)
    assert registers.read_status() == 0x1F

    registers.cycle(status_write=0xFFFFFFFF)
    assert registers.read_status() == km.STATUS_BUSY


def test_version1_has_no_done():
    registers = finished_dwell(version=1)
    assert registers.read_status() == 0

    registers.cycle(dwell_start=True)
    registers.cycle(dwell_end=True, start_refused_event=True)
    assert registers.read_status() == km.STATUS_START_REFUSED


@pytest.mark.parametrize("version, width, value", (
    (1, 14, 0x4B50010E),
    (2, 14, 0x4B50020E),
    (2, 16, 0x4B500210),
    (3, 14, 0x4B50030E),
), ids=("v1-w14", "v2-w14", "v2-w16", "v3-w14"))
def test_id_value(version, width, value):
    assert km.ControlRegisters(version, width).read_id() == value


# VERSION 3 HELD START

BUSY_HELD = km.STATUS_BUSY | km.STATUS_START_HELD


def draining(version=3):
    registers = km.ControlRegisters(version)
    registers.cycle(start_write=True)
    registers.cycle()
    return registers


def test_start_while_draining_is_held():
    registers = draining()
    registers.cycle(start_write=True)
    assert registers.read_status() == BUSY_HELD
    registers.cycle()
    assert registers.read_status() == BUSY_HELD

    # cycle n + 1: busy falls and done is set
    registers.cycle(dwell_end=True)
    assert registers.read_status() == km.STATUS_DONE | km.STATUS_START_HELD
    assert registers.filter_access_refused()

    # cycle n + 2: the held start takes effect
    registers.cycle()
    assert registers.read_status() == km.STATUS_BUSY | km.STATUS_DONE
    assert registers.filter_access_refused()


def test_start_in_cycle_busy_falls_is_held():
    registers = draining()
    registers.cycle(start_write=True, dwell_end=True)
    assert registers.read_status() == km.STATUS_DONE | km.STATUS_START_HELD

    registers.cycle()
    assert registers.read_status() == km.STATUS_BUSY | km.STATUS_DONE


def test_version2_refuses_the_same_start():
    registers = draining(version=2)
    registers.cycle(start_write=True)
    assert registers.read_status() == km.STATUS_BUSY | km.STATUS_START_REFUSED
    registers.cycle(dwell_end=True)
    registers.cycle()
    assert registers.read_status() == km.STATUS_START_REFUSED | km.STATUS_DONE


def test_second_start_while_held_is_refused():
    registers = draining()
    registers.cycle(start_write=True)
    registers.cycle(start_write=True)
    assert registers.read_status() == BUSY_HELD | km.STATUS_START_REFUSED

    # and in the cycle in which busy falls
    registers.cycle(start_write=True, dwell_end=True)
    assert registers.read_status() == (km.STATUS_START_HELD | km.STATUS_START_REFUSED
                                       | km.STATUS_DONE)
    registers.cycle()
    assert registers.read_status() == km.STATUS_BUSY | km.STATUS_START_REFUSED | km.STATUS_DONE


def test_start_in_idle_cycle_of_held_start_is_refused():
    registers = draining()
    registers.cycle(start_write=True)
    registers.cycle(dwell_end=True)
    registers.cycle(start_write=True)
    assert registers.read_status() == km.STATUS_BUSY | km.STATUS_START_REFUSED | km.STATUS_DONE

    # exactly one dwell started, so one end leaves the block idle
    registers.cycle(dwell_end=True)
    registers.cycle()
    assert not registers.read_status() & km.STATUS_BUSY


def test_stop_cancels_held_start():
    registers = draining()
    registers.cycle(start_write=True)
    registers.cycle(stop_write=True)
    assert registers.read_status() == km.STATUS_BUSY
    registers.cycle(dwell_end=True)
    registers.cycle()
    assert registers.read_status() == km.STATUS_DONE


def test_stop_in_cycle_busy_falls_cancels_held_start():
    registers = draining()
    registers.cycle(start_write=True)
    registers.cycle(stop_write=True, dwell_end=True)
    assert registers.read_status() == km.STATUS_DONE
    registers.cycle()
    assert registers.read_status() == km.STATUS_DONE


def test_stop_in_idle_cycle_of_held_start_wins():
    registers = draining()
    registers.cycle(start_write=True)
    registers.cycle(dwell_end=True)
    registers.cycle(stop_write=True)
    assert registers.read_status() == km.STATUS_DONE
    assert not registers.filter_access_refused()


def test_status_write_leaves_start_held():
    registers = draining()
    registers.cycle(start_write=True)
    registers.cycle(status_write=0xFFFFFFFF)
    assert registers.read_status() == BUSY_HELD


@pytest.mark.parametrize("cycle_name", ("draining", "busy falls", "idle cycle"))
def test_core_reset_clears_held_start(cycle_name):
    registers = draining()
    registers.cycle(start_write=True)
    if cycle_name != "draining":
        registers.cycle(dwell_end=True)
    if cycle_name == "idle cycle":
        assert registers.read_status() == km.STATUS_DONE | km.STATUS_START_HELD
    registers.cycle(core_reset=True)
    assert registers.read_status() == 0

    # nothing starts after the reset
    registers.cycle()
    assert registers.read_status() == 0

    # a repeated start finds the block idle and starts at once
    registers.cycle(start_write=True)
    assert registers.read_status() == km.STATUS_BUSY


def test_port_reset_keeps_held_start():
    registers = draining()
    registers.cycle(start_write=True, port_reset=True)
    assert registers.read_status() == BUSY_HELD
    registers.cycle(port_reset=True)
    registers.cycle(dwell_end=True)
    registers.cycle(port_reset=True)
    assert registers.read_status() == km.STATUS_BUSY | km.STATUS_DONE


def test_filter_refused_only_while_busy_before_version3():
    registers = draining(version=2)
    assert registers.filter_access_refused()
    registers.cycle(dwell_end=True)
    assert not registers.filter_access_refused()
