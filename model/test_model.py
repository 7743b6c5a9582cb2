import math
import sys
from collections import deque
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import pdet_model as model
import signals


def twelve_bit(rng, count):
    return rng.integers(-2048, 2048, count), rng.integers(-2048, 2048, count)


# step-by-step references written directly from the arithmetic rules

class DirectLane:
    def __init__(self, config):
        self.config = config
        self.phi = 0
        self.integrators = [[0, 0, 0], [0, 0, 0]]
        self.combs = [[0, 0, 0], [0, 0, 0]]
        self.cic_history = [deque([0] * 33, maxlen=33), deque([0] * 33, maxlen=33)]
        self.previous = (0, 0)
        self.soft = deque([0] * 128, maxlen=128)
        self.last_sum = 0
        self.record = []

    def accept(self, n, i, q):
        a = self.phi >> 24
        c = int(model.COS_TABLE[a])
        s = int(model.SIN_TABLE[a])
        mixed = ((i * c + q * s) >> 9, (q * c - i * s) >> 9)
        self.phi = (self.phi + self.config.freq) % 2 ** 32
        mask = 2 ** 28 - 1
        for part in range(2):
            s1, s2, s3 = self.integrators[part]
            self.integrators[part] = [(s1 + mixed[part]) & mask, (s2 + s1) & mask, (s3 + s2) & mask]
        if n % 20 != 19:
            return
        for part in range(2):
            value = self.integrators[part][2]
            for stage in range(3):
                value, self.combs[part][stage] = (value - self.combs[part][stage]) & mask, value
            if value >= 2 ** 27:
                value -= 2 ** 28
            self.cic_history[part].appendleft(value >> 12)
        if n % 40 != 39:
            return
        z = []
        for part in range(2):
            total = sum(int(model.FIR_TAPS[t]) * self.cic_history[part][t] for t in range(33))
            z.append(max(-8192, min(8191, total >> 15)))
        p = self.previous
        self.previous = tuple(z)
        q_r = z[0] * p[0] + z[1] * p[1]
        q_i = z[1] * p[0] - z[0] * p[1]
        d = max(-15, min(15, model.angle(q_r, q_i, 12) >> 9))
        self.soft.append(d)
        total = 0
        for j in range(128):
            bit = (self.config.aa >> (j >> 2)) & 1
            total += self.soft[j] if bit else -self.soft[j]
        hit = total >= self.config.thresh and self.last_sum < self.config.thresh
        self.last_sum = total
        self.record.append((n, d, total, hit))


class DirectWifi:
    def __init__(self, config):
        self.config = config
        self.accepted = 0
        self.lines = {128: deque(), 512: deque()}
        self.windows = {128: deque(), 512: deque()}
        self.powers = {128: deque(), 512: deque()}
        self.sums = {128: [0, 0, 0], 512: [0, 0, 0]}
        self.signs = deque([(1, 1)] * 64, maxlen=64)
        self.tone_terms = {lag: deque([(2, 0)] * 512, maxlen=512) for lag in (32, 64)}
        self.stored = deque([0] * 16, maxlen=16)
        self.counts = [0, 0]
        self.last_detection = None
        self.events = []
        self.record = []

    def accept(self, n, i, q):
        config = self.config
        since = self.accepted
        self.accepted += 1
        e = (i * i + q * q + 128) >> 8
        results = {}
        for lag in (128, 512):
            line = self.lines[lag]
            i_old, q_old = line.popleft() if len(line) == lag else (0, 0)
            line.append((i, q))
            c_r = max(-32768, min(32767, (i * i_old + q * q_old + 128) >> 8))
            c_i = max(-32768, min(32767, (q * i_old - i * q_old + 128) >> 8))
            window = self.windows[lag]
            leaving = window.popleft() if len(window) == lag else (0, 0)
            window.append((c_r, c_i))
            powers = self.powers[lag]
            leaving_power = powers.popleft() if len(powers) == lag else 0
            powers.append(e)
            sums = self.sums[lag]
            sums[0] += c_r - leaving[0]
            sums[1] += c_i - leaving[1]
            sums[2] += e - leaving_power
            p_r, p_i, r = sums
            shift = max(0, r.bit_length() - 16)
            scaled = (max(-2 ** 17, min(2 ** 17 - 1, p_r >> shift)),
                      max(-2 ** 17, min(2 ** 17 - 1, p_i >> shift)))
            m = scaled[0] ** 2 + scaled[1] ** 2
            thresh = config.thresh128 if lag == 128 else config.thresh512
            passes = 2 ** 16 * m >= thresh * thresh * (r >> shift) ** 2
            results[lag] = (p_r, p_i, r, scaled, passes)

        sign = (1 if i >= 0 else -1, 1 if q >= 0 else -1)
        sizes = {}
        for lag in (32, 64):
            old = self.signs[-lag]
            terms = self.tone_terms[lag]
            terms.append((sign[0] * old[0] + sign[1] * old[1], sign[1] * old[0] - sign[0] * old[1]))
            v_r = abs(sum(t[0] for t in terms))
            v_i = abs(sum(t[1] for t in terms))
            sizes[lag] = max(v_r, v_i) + (min(v_r, v_i) >> 1)
        self.signs.append(sign)
        vetoed = sizes[32] >= 4 * config.veto or sizes[64] >= 4 * config.veto

        power_old = self.stored[0]
        if n % 32 == 31:
            self.stored.append(results[512][2])
        q128 = (config.enable and since >= 255 and results[128][2] >= config.rmin128
                and results[128][4] and not vetoed)
        q512 = (config.enable and since >= 1023 and results[512][2] >= config.rmin512
                and results[512][4] and not vetoed and 4 * results[512][2] >= power_old)
        last = list(self.counts)
        self.counts[0] = min(self.counts[0] + 1, 2047) if q128 else 0
        self.counts[1] = min(self.counts[1] + 1, 2047) if q512 and not q128 else 0
        if self.counts[0] == config.plateau_stf and self.counts[0] not in (0, last[0]):
            scaled = results[128][3]
            self.events.append((model.KIND_WIFI_DET, n, model.angle(scaled[0], scaled[1], 16)))
            self.last_detection = n
        # wifi_ltf only at most ltf_window samples after a sample that raised wifi_det (None: release 1.1, no
        # window), or anywhere with WIFI_CTRL bit 1 set
        in_window = config.ltf_window is None or config.ltf_alone or (
            self.last_detection is not None and n - self.last_detection <= config.ltf_window)
        if self.counts[1] == config.plateau_ltf and self.counts[1] not in (0, last[1]) and in_window:
            self.events.append((model.KIND_WIFI_LTF, n, 0))
        self.record.append((results[128][:3], results[512][:3], sizes[32], sizes[64], q128, q512,
                            tuple(self.counts)))


def wifi_test_config():
    return model.WifiConfig(enable=True, thresh128=224, thresh512=154, rmin128=64, rmin512=256,
                            plateau_stf=300, plateau_ltf=340, veto=66)


def preamble_stream(seed, length=4200, start=500, offset_hz=30e3, stf=True):
    band = signals.Band(length, seed)
    rng = np.random.default_rng(seed)
    band.add(signals.wifi_preamble(1, rng, stf=stf), start, -30e6 + offset_hz, 300 * math.sqrt(2))
    return band.samples(4)


# cordic

def test_angle_table():
    assert model.ANGLE_STEPS[:4] == [8192, 4836, 2555, 1297]
    for i, step in enumerate(model.ANGLE_STEPS):
        assert abs(step - math.atan(2.0 ** -i) * 2 ** 15 / math.pi) <= 0.5


def test_cordic_against_atan2():
    rng = np.random.default_rng(1)
    radius = 2.0 ** rng.uniform(14, 26, 4000)
    theta = rng.uniform(-math.pi, math.pi, 4000)
    x = np.round(radius * np.cos(theta)).astype(np.int64)
    y = np.round(radius * np.sin(theta)).astype(np.int64)
    for iterations in (12, 16):
        bound = math.atan(2.0 ** (1 - iterations)) * 2 ** 15 / math.pi + iterations / 2 + 2
        vector = model.angle_array(x, y, iterations)
        for k in range(len(x)):
            got = model.angle(int(x[k]), int(y[k]), iterations)
            assert got == vector[k]
            exact = math.atan2(y[k], x[k]) * 2 ** 15 / math.pi
            error = (got - exact + 32768) % 65536 - 32768
            assert abs(error) <= bound, (x[k], y[k], iterations, got, exact)


def test_cordic_fixed_points():
    assert model.angle(0, 0, 12) == sum(model.ANGLE_STEPS[:12])
    assert abs(model.angle(1 << 20, 0, 16)) <= 2
    assert abs(model.angle(0, 1 << 20, 16) - 16384) <= 2
    assert abs(model.angle(-(1 << 20), 0, 16)) >= 32766
    assert abs(model.angle(0, -(1 << 20), 16) + 16384) <= 2


# lane arithmetic

def test_mixer_tables():
    for a in range(256):
        assert abs(model.COS_TABLE[a] - 511 * math.cos(2 * math.pi * a / 256)) <= 0.5
        assert abs(model.SIN_TABLE[a] - 511 * math.sin(2 * math.pi * a / 256)) <= 0.5


def test_cic_against_boxcar_formula():
    rng = np.random.default_rng(2)
    for first_index in (0, 7, 19, 33):
        u = rng.integers(-4096, 4096, 2000)
        w, times = model.cic(u, first_index)
        kernel = np.convolve(np.convolve(np.ones(20, np.int64), np.ones(20, np.int64)), np.ones(20, np.int64))
        direct = np.convolve(np.concatenate(([0, 0], u)), kernel)
        assert len(w) == len(times) and len(w) > 90
        for value, n in zip(w, times):
            assert n % 20 == 19
            assert value == direct[n - first_index] >> 12


def test_cic_impulse_response():
    u = np.zeros(400, np.int64)
    u[5] = 4096
    w, times = model.cic(u, 0)
    total = 0
    for value, n in zip(w, times):
        total += value
        expected = sum(1 for a in range(20) for b in range(20) for c in range(20) if 5 + 2 + a + b + c == n)
        assert value == expected
    assert total == 8000 // 20


def test_fir_impulse_response():
    for position in (0, 1, 6, 7):
        w = np.zeros(80, np.int64)
        w[position] = 9000
        times = 19 + 20 * np.arange(80)
        z, kept = model.channel_fir(w, times)
        assert np.all(kept % 40 == 39)
        for value, n in zip(z, kept):
            k = (n - 19) // 20
            tap = k - position
            expected = (int(model.FIR_TAPS[tap]) * 9000) >> 15 if 0 <= tap <= 32 else 0
            assert value == max(-8192, min(8191, expected))
    assert model.FIR_TAPS.sum() == 32765
    assert np.all(model.FIR_TAPS == model.FIR_TAPS[::-1])


def test_correlator_weights():
    weights = model.correlation_weights(0x8E89BED6)
    assert weights.sum() == 4 * (2 * bin(0x8E89BED6).count("1") - 32)
    soft = np.zeros(300, np.int64)
    soft[100:228] = weights * 8
    correlation = model.correlate(soft, 0x8E89BED6)
    assert correlation.max() == 128 * 8 and int(np.argmax(correlation)) == 227


def test_lane_matches_direct_steps():
    rng = np.random.default_rng(3)
    band = signals.Band(9000, 3)
    aa = 0x71764129
    band.add(signals.gfsk(signals.ble_packet_bits(aa, [1, 0, 1, 1])), 300, 16e6, 400)
    i, q = band.samples(30)
    k0 = 57
    i[:k0], q[:k0] = twelve_bit(rng, k0)
    config = model.LaneConfig(signals.lane_frequency_word(2458), aa, 400)
    trace = model.run_lane(i, q, config, k0)
    direct = DirectLane(config)
    for n in range(k0, len(i)):
        direct.accept(n, int(i[n]), int(q[n]))
    assert [r[0] for r in direct.record] == list(trace.times)
    assert [r[1] for r in direct.record] == list(trace.soft)
    assert [r[2] for r in direct.record] == list(trace.correlation)
    assert [r[0] for r in direct.record if r[3]] == list(trace.hits)
    assert len(trace.hits) == 1


def test_lane_ignores_samples_before_enable():
    rng = np.random.default_rng(4)
    i, q = twelve_bit(rng, 3000)
    other_i, other_q = i.copy(), q.copy()
    other_i[:100], other_q[:100] = twelve_bit(rng, 100)
    config = model.LaneConfig(0x12345678, 0x50654A6F, 0)
    first = model.run_lane(i, q, config, 100)
    second = model.run_lane(other_i, other_q, config, 100)
    assert np.array_equal(first.correlation, second.correlation)
    assert first.times[0] == 119


def test_lane_decimates_through_the_wrap():
    band = signals.Band(9000, 3)
    aa = 0x71764129
    band.add(signals.gfsk(signals.ble_packet_bits(aa, [1, 0, 1, 1])), 300, 16e6, 400)
    i, q = band.samples(30)
    config = model.LaneConfig(signals.lane_frequency_word(2458), aa, 400)
    base = 2 ** 32 - 5000
    wrapped = model.run_lane(i, q, config, 0, base)
    aligned = model.run_lane(i, q, config, 0, base % 40)
    assert np.array_equal(wrapped.soft, aligned.soft)
    assert np.array_equal(wrapped.times - aligned.times, np.full(len(aligned.times), base - base % 40))
    assert set(np.diff(wrapped.times)) == {40}
    assert len(wrapped.hits) == 1 and wrapped.hits[0] > 2 ** 32
    assert (wrapped.hits[0] & 0xFFFFFFFF) % 40 == 23 and (wrapped.hits[0] & 0xFFFFFFFF) % 8 == 7
    direct = DirectLane(config)
    for n in range(len(i)):
        direct.accept(base + n, int(i[n]), int(q[n]))
    assert [r[0] for r in direct.record] == list(wrapped.times)
    assert [r[1] for r in direct.record] == list(wrapped.soft)


def test_ring_window_through_the_wrap():
    ring = model.RingModel(base=2 ** 32 - 4096)
    for n in range(4096 + 16):
        ring.accept(n & 0x7FF, (n >> 11) & 0x7FF)
    assert ring.now == 16
    assert ring.in_window(0xFFFFFFF0) and ring.in_window(0xFFFFF050)
    assert not ring.in_window(0xFFFFF04E) and not ring.in_window(0x00000012)
    assert ring.start(0xFFFFFFF0)
    first = ring.take()
    assert first == model.pack_beat(ring.i, ring.q, 4096 + 16 - 32)
    for _ in range(7):
        ring.take()
    assert ring.next_sample == 0
    assert ring.take() == model.pack_beat(ring.i, ring.q, 4096)


def test_packet_hits_its_lane_only():
    band = signals.Band(8000, 5)
    aa = signals.ADVERTISING_AA
    band.add(signals.gfsk(signals.ble_packet_bits(aa, [0, 1] * 8)), 200, -40e6, 200)
    i, q = band.samples(4)
    freq = signals.lane_frequency_word(2402)
    assert freq == 0xC0000000
    hits = model.run_lane(i, q, model.LaneConfig(freq, aa, 480)).hits
    assert len(hits) == 1 and 200 + 6400 + 200 <= hits[0] <= 200 + 6400 + 450
    assert len(model.run_lane(i, q, model.LaneConfig(freq, 0x50654A6F, 480)).hits) == 0
    assert len(model.run_lane(i, q, model.LaneConfig(signals.lane_frequency_word(2426), aa, 480)).hits) == 0


# wifi detector

def test_wifi_matches_direct_steps():
    i, q = preamble_stream(6)
    rng = np.random.default_rng(6)
    k0 = 45
    i[:k0], q[:k0] = twelve_bit(rng, k0)
    config = wifi_test_config()
    trace = model.run_wifi(i, q, config, k0)
    direct = DirectWifi(config)
    for n in range(k0, len(i)):
        direct.accept(n, int(i[n]), int(q[n]))
    for j, (lag128, lag512, v32, v64, q128, q512, counts) in enumerate(direct.record):
        assert lag128 == (trace.lag128.product[0][j], trace.lag128.product[1][j], trace.lag128.power[j])
        assert lag512 == (trace.lag512.product[0][j], trace.lag512.product[1][j], trace.lag512.power[j])
        assert (v32, v64) == (trace.veto32[j], trace.veto64[j])
        assert (q128, q512) == (trace.lag128.qualifies[j], trace.lag512.qualifies[j])
        assert counts == (trace.count128[j], trace.count512[j])
    events = [(model.KIND_WIFI_DET, n, cfo) for n, cfo in trace.detections]
    events += [(model.KIND_WIFI_LTF, n, 0) for n in trace.ltf]
    assert sorted(direct.events, key=lambda e: e[1]) == sorted(events, key=lambda e: e[1])
    assert len(trace.detections) == 1 and len(trace.ltf) == 1


def test_window_sums_against_brute_force():
    rng = np.random.default_rng(7)
    i, q = twelve_bit(rng, 1500)
    k0 = 200
    trace = model.run_wifi(i, q, wifi_test_config(), k0)
    x_i = np.where(np.arange(1500) >= k0, i, 0)
    x_q = np.where(np.arange(1500) >= k0, q, 0)

    def sign(k):
        if k < 0:
            return 1, 1
        return (1 if x_i[k] >= 0 else -1, 1 if x_q[k] >= 0 else -1)

    for n in rng.integers(k0, 1500, 60):
        for lag, lag_trace in ((128, trace.lag128), (512, trace.lag512)):
            power = 0
            product_r = 0
            product_i = 0
            for k in range(max(k0, n - lag + 1), n + 1):
                power += (int(x_i[k]) ** 2 + int(x_q[k]) ** 2 + 128) >> 8
                old_i = int(x_i[k - lag]) if k - lag >= 0 else 0
                old_q = int(x_q[k - lag]) if k - lag >= 0 else 0
                product_r += model.sat((int(x_i[k]) * old_i + int(x_q[k]) * old_q + 128) >> 8, 16)
                product_i += model.sat((int(x_q[k]) * old_i - int(x_i[k]) * old_q + 128) >> 8, 16)
            assert lag_trace.power[n - k0] == power
            assert lag_trace.product[0][n - k0] == product_r
            assert lag_trace.product[1][n - k0] == product_i
        for lag, sizes in ((32, trace.veto32), (64, trace.veto64)):
            total_r = 0
            total_i = 0
            for k in range(n - 511, n + 1):
                now = sign(k)
                old = sign(k - lag)
                total_r += now[0] * old[0] + now[1] * old[1]
                total_i += now[1] * old[0] - now[0] * old[1]
            a, b = abs(total_r), abs(total_i)
            assert sizes[n - k0] == max(a, b) + (min(a, b) >> 1)


def test_stored_power_queue():
    power = np.arange(1000, dtype=np.int64) * 3 + 1
    for first_index in (0, 5, 31):
        old = model.stored_power(power, first_index)
        stored = [(j, power[j]) for j in range(len(power)) if (first_index + j) % 32 == 31]
        for j in range(len(power)):
            earlier = [value for position, value in stored if position < j]
            assert old[j] == (earlier[-16] if len(earlier) >= 16 else 0)


def test_detection_and_offset():
    for offset in (-60e3, 0.0, 45e3):
        i, q = preamble_stream(8, offset_hz=offset)
        trace = model.run_wifi(i, q, wifi_test_config())
        assert len(trace.detections) == 1
        index, cfo = trace.detections[0]
        assert 500 <= index < 500 + 1280
        assert abs(cfo * 160e6 / 128 / 65536 - offset) < 1e3
        assert len(trace.ltf) == 1 and 500 + 1280 <= trace.ltf[0] < 500 + 2560
    i, q = signals.Band(4000, 9).samples(30)
    quiet = model.run_wifi(i, q, wifi_test_config())
    assert not quiet.detections and not quiet.ltf and quiet.count128.max() == 0


def test_zero_length_never_matches():
    i, q = preamble_stream(10)
    config = wifi_test_config()
    config.plateau_stf = 0
    config.plateau_ltf = 0
    trace = model.run_wifi(i, q, config)
    assert trace.count128.max() > 300 and not trace.detections and not trace.ltf


# long-field window: wifi_ltf only within ltf_window samples after a sample that raised wifi_det

def test_long_field_without_detection():
    i, q = preamble_stream(12, stf=False)
    old_config = wifi_test_config()
    old_config.ltf_window = None
    old = model.run_wifi(i, q, old_config)
    new = model.run_wifi(i, q, wifi_test_config())
    assert not old.detections and not new.detections
    assert len(old.ltf) == 1 and 500 <= old.ltf[0] < 500 + 1280, old.ltf
    assert new.ltf == [], new.ltf
    assert np.array_equal(old.count512, new.count512)
    alone_config = wifi_test_config()
    alone_config.ltf_alone = True
    alone = model.run_wifi(i, q, alone_config)
    assert alone.ltf == old.ltf and np.array_equal(alone.count512, old.count512)
    for config, trace in ((old_config, old), (wifi_test_config(), new), (alone_config, alone)):
        direct = DirectWifi(config)
        for n in range(len(i)):
            direct.accept(n, int(i[n]), int(q[n]))
        assert direct.events == [(model.KIND_WIFI_LTF, n, 0) for n in trace.ltf]


# Zero samples with R_MIN of zero and WIFI_VETO at its top pass every rule but the metric, which the test
# replaces with hand-made masks, so the plateau counters see a chosen qualifying sequence.
def run_masks(masks, length, window=model.LTF_WINDOW, alone=None, plateau_ltf=340):
    config = model.WifiConfig(enable=True, thresh128=1, thresh512=2, rmin128=0, rmin512=0,
                              plateau_stf=300, plateau_ltf=plateau_ltf, veto=511, ltf_window=window)
    original = model.metric

    def chosen(p_r, p_i, r, thresh):
        scaled, _ = original(p_r, p_i, r, thresh)
        return scaled, masks[{1: 128, 2: 512}[thresh]][:len(r)].copy()

    model.metric = chosen
    try:
        zeros = np.zeros(length, np.int64)
        return model.run_wifi(zeros, zeros, config, alone=alone)
    finally:
        model.metric = original


def plateau_masks(length, stf_starts, ltf_ends):
    masks = {128: np.zeros(length, bool), 512: np.zeros(length, bool)}
    for start in stf_starts:
        masks[128][start:start + 300] = True
    for end in ltf_ends:
        masks[512][end - 339:end + 1] = True
    return masks


def test_long_field_window_boundary():
    length = 12000
    detection = 1000 + 299
    # the long field's counter reaches its length this many samples after the detection
    window = model.LTF_WINDOW
    for after, reported in ((340, True), (window, True), (window + 1, False), (window + 2000, False)):
        masks = plateau_masks(length, [1000], [detection + after])
        trace = run_masks(masks, length)
        assert [n for n, _ in trace.detections] == [detection]
        assert trace.count512[detection + after] == 340
        assert trace.ltf == ([detection + after] if reported else []), (after, trace.ltf)
        assert run_masks(masks, length, None).ltf == [detection + after]


def test_long_field_window_restarts():
    length = 16000
    first, second = 1299, 1299 + 3000
    # a second detection starts the window again, and each long field in it is reported
    window = model.LTF_WINDOW
    trace = run_masks(plateau_masks(length, [1000, 4000], [second + 1600, second + window, second + window + 401]), length)
    assert [n for n, _ in trace.detections] == [first, second]
    assert trace.ltf == [second + 1600, second + window]
    # without the second detection the window of the first has closed
    trace = run_masks(plateau_masks(length, [1000], [second + 2000]), length)
    assert trace.ltf == []
    # a long field before any detection, or before the next one, is not reported
    trace = run_masks(plateau_masks(length, [6000], [3000, 12000]), length)
    assert [n for n, _ in trace.detections] == [6299] and trace.ltf == []
    assert run_masks(plateau_masks(length, [6000], [3000, 12000]), length, None).ltf == [3000, 12000]


# WIFI_CTRL bit 1: every long field, inside the window or not, read at each compare
def test_long_field_alone():
    length = 16000
    detection = 1299
    ends = [detection + 2000, detection + 4000, 9000, 12000]
    masks = plateau_masks(length, [1000], ends)
    assert run_masks(masks, length).ltf == [ends[0]]
    assert run_masks(masks, length, alone=np.ones(length, bool)).ltf == ends
    # set while a plateau runs, before and after it reaches its length, and cleared before it does
    bit = np.zeros(length, bool)
    bit[ends[1] - 100:ends[2] - 100] = True
    bit[ends[3] + 1:] = True
    assert run_masks(masks, length, alone=bit).ltf == [ends[0], ends[1]]
    # the window counts on while the bit is set
    bit = np.zeros(length, bool)
    bit[:detection + 100] = True
    trace = run_masks(plateau_masks(length, [1000], [detection + 2000, detection + 2600]), length, alone=bit)
    assert trace.ltf == [detection + 2000]
    assert np.array_equal(run_masks(masks, length, alone=bit).count512, run_masks(masks, length).count512)


# one pulse for each plateau at the ends of the length's range, also where the counter saturates
def test_long_field_lengths_at_the_ends():
    length = 9000
    masks = {128: np.zeros(length, bool), 512: np.zeros(length, bool)}
    masks[512][1500:5000] = True
    masks[512][6000] = True
    masks[512][6002] = True
    alone = np.ones(length, bool)
    wanted = {0: [], 1: [1500, 6000, 6002], 2: [1501], 2046: [1500 + 2045], 2047: [1500 + 2046]}
    for plateau, ltf in wanted.items():
        trace = run_masks(masks, length, alone=alone, plateau_ltf=plateau)
        assert trace.ltf == ltf, (plateau, trace.ltf)
        assert trace.count512.max() == model.COUNTER_MAX and (trace.count512 == model.COUNTER_MAX).sum() == 3500 - 2046


# WIFI_PLATEAU and WIFI_VETO written while the detector runs act from the first sample that reads them
def test_settings_written_while_running():
    config = wifi_test_config()
    config.ltf_alone = True
    i, q = preamble_stream(12)
    trace = model.run_wifi(i, q, config)
    detection = trace.detections[0][0]
    crossing = trace.ltf[0]
    writes = [("plateau_ltf", 2047, crossing, []), ("plateau_ltf", 2047, crossing + 1, [crossing]),
              ("veto", 5, crossing - 200, []), ("plateau_stf", 2047, detection, []),
              ("plateau_stf", 2047, detection + 1, [detection])]
    for name, after, first, wanted in writes:
        values = np.full(len(i), getattr(config, name))
        values[first:] = after
        trace = model.run_wifi(i, q, config, settings={name: values})
        if name == "plateau_stf":
            assert [n for n, _ in trace.detections] == wanted, (name, first)
        else:
            assert trace.ltf == wanted, (name, first)
        direct = DirectWifi(model.WifiConfig(**vars(config)))
        for n in range(len(i)):
            if n == first:
                setattr(direct.config, name, after)
            direct.accept(n, int(i[n]), int(q[n]))
        events = [(model.KIND_WIFI_DET, n, cfo) for n, cfo in trace.detections] + \
                 [(model.KIND_WIFI_LTF, n, 0) for n in trace.ltf]
        assert sorted(direct.events) == sorted(events), (name, first)


def test_register_decoding():
    writes = [(0x108, 0xFFFFF800), (0x104, 0x8E89BED6), (0x118, 0x1E0), (0x020, 0x9AE0),
              (0x02C, 0x0154_0280), (0x030, 0xFFFF), (0x004, 0xFF), (0x008, 3), (0x160, 1)]
    config = model.decode_registers(writes)
    assert config.lanes[0].thresh == -2048 and config.lanes[1].thresh == 480
    assert config.lanes[0].aa == 0x8E89BED6
    assert (config.wifi.thresh128, config.wifi.thresh512) == (0xE0, 0x9A)
    assert (config.wifi.plateau_stf, config.wifi.plateau_ltf) == (640, 340)
    assert config.wifi.veto == 0x1FF and config.wifi.enable and config.wifi.ltf_alone
    wifi = model.decode_registers([(0x008, 3), (0x008, 0xFFFFFFFE)]).wifi
    assert wifi.ltf_alone and not wifi.enable
    wifi = model.decode_registers([(0x008, 2), (0x008, 0xFFFFFFFD)]).wifi
    assert wifi.enable and not wifi.ltf_alone
    assert config.lane_enable == 0x3F


# ring and arbiter

def filled_ring(count):
    ring = model.RingModel()
    rng = np.random.default_rng(11)
    i, q = twelve_bit(rng, count)
    for a, b in zip(i, q):
        ring.accept(a, b)
    return ring, i, q


def test_ring_replay_beats():
    ring, i, q = filled_ring(5000)
    pointer = 5000 - 300 + 1
    assert ring.start(pointer)
    for j in range(149):
        beat = ring.take()
        first = pointer + 2 * j
        assert beat == model.pack_sample(i[first], q[first]) | model.pack_sample(i[first + 1], q[first + 1]) << 24
    assert ring.take() is None
    ring.accept(5, -6)
    beat = ring.take()
    assert beat >> 24 == model.pack_sample(5, -6)
    assert ring.take() is None
    assert model.pack_sample(-1, 1) == 0xFFF001


def test_ring_restart():
    ring, i, q = filled_ring(3000)
    assert ring.start(1000)
    ring.take()
    ring.take()
    assert ring.start(2001)
    assert ring.take() == model.pack_beat(i, q, 2001)
    assert not ring.start(3001) and ring.take() is None
    assert ring.start(2999)
    assert ring.take() is None
    ring.accept(0, 0)
    assert ring.take() == model.pack_beat(list(i) + [0], list(q) + [0], 2999)


def test_ring_window_limits():
    ring, _, _ = filled_ring(5000)
    assert ring.start(5000 - 4032) and ring.errors == 0
    assert not ring.start(5000 - 4033) and ring.errors == 1
    assert not ring.start(5001) and ring.errors == 2
    assert ring.start(5000) and ring.errors == 2
    short, _, _ = filled_ring(100)
    assert short.start(0) and not short.start(0xFFFFFFFF)
    held, _, _ = filled_ring(5000)
    assert held.start(5000 - 4030)
    held.accept(0, 0)
    held.accept(0, 0)
    assert held.errors == 0
    held.accept(0, 0)
    assert held.errors == 1 and held.take() is None


def run_arbiter(requests, priority_wifi=False, inject_at=None):
    arbiter = model.ArbiterModel(priority_wifi)
    out = []
    for t, (ble, wifi) in enumerate(requests):
        out.append(arbiter.step(ble, wifi, inject=(t == inject_at)))
    return out


def test_arbiter_grant_timing_and_priority():
    out = run_arbiter([(0, 0)] * 2 + [(1, 1)] * 8 + [(0, 1)] * 10)
    assert [o["ble_gnt"] for o in out].index(True) == 5
    assert [o["wifi_gnt"] for o in out].index(True) == 14
    assert [o["ble_gnt"] for o in out][5:13] == [True] * 8 and not out[13]["ble_gnt"]
    assert out[13]["ant_sel"] == 0
    assert all(o["ant_sel"] in (0, 1, 2) for o in out)
    assert all(not (o["ble_gnt"] and o["wifi_gnt"]) for o in out)
    out = run_arbiter([(1, 1)] * 6, priority_wifi=True)
    assert out[3]["wifi_gnt"] and not out[3]["ble_gnt"] and out[3]["ant_sel"] == 2


def test_arbiter_injection():
    out = run_arbiter([(1, 0)] * 20, inject_at=8)
    grants = [o["ble_gnt"] for o in out]
    assert grants[3:9] == [True] * 6
    assert grants[9:12] == [False] * 3 and grants[12]
    assert [o["ant_err"] for o in out][9:] == [True] * 11 and not out[8]["ant_err"]


TESTS = [value for name, value in sorted(globals().items()) if name.startswith("test_")]


def main(names):
    failed = 0
    for test in TESTS:
        if names and test.__name__ not in names:
            continue
        try:
            test()
            print(f"pass {test.__name__}")
        except AssertionError as error:
            failed += 1
            print(f"FAIL {test.__name__} {error}")
    print(f"{failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
