import math
from dataclasses import dataclass, field

import numpy as np

LANES = 6
DECIMATION = 20
SOFT_PERIOD = 40
CIC_BITS = 26
RING_SAMPLES = 4096
RING_WINDOW = 4032
COUNTER_MAX = 2047
VETO_WINDOW = 512
LTF_WINDOW = 2560

FIR_TAPS = np.array([
    0, -44, -86, -90, 0, 191, 381, 370, 0, -665, -1248, -1176, 0, 2273, 5044,
    7327, 8211, 7327, 5044, 2273, 0, -1176, -1248, -665, 0, 370, 381, 191, 0,
    -90, -86, -44, 0], dtype=np.int64)

KIND_HIT = 1
KIND_WIFI_DET = 2
KIND_WIFI_LTF = 3


def round_nearest(value):
    magnitude = math.floor(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high)
    return min(max(value, low), high)


def wrap_signed(value, bits):
    mask = (1 << bits) - 1
    half = 1 << (bits - 1)
    return ((value + half) & mask) - half


def bit_length(values):
    powers = np.array([1 << b for b in range(62)], dtype=np.int64)
    return np.searchsorted(powers, values, side="right")


ANGLE_STEPS = [round_nearest(math.atan(2.0 ** -i) * 2 ** 15 / math.pi) for i in range(16)]
COS_TABLE = np.array([round_nearest(511 * math.cos(2 * math.pi * a / 256)) for a in range(256)], dtype=np.int64)
SIN_TABLE = np.array([round_nearest(511 * math.sin(2 * math.pi * a / 256)) for a in range(256)], dtype=np.int64)


# cordic angle

def angle(x, y, iterations):
    base = 0
    if x < 0:
        base = 32768 if y >= 0 else -32768
        x = -x
        y = -y
    z = 0
    for i in range(iterations):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ANGLE_STEPS[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ANGLE_STEPS[i]
    return wrap_signed(base + z, 16)


def angle_array(x, y, iterations):
    x = np.asarray(x, dtype=np.int64).copy()
    y = np.asarray(y, dtype=np.int64).copy()
    flip = x < 0
    base = np.where(flip, np.where(y >= 0, 32768, -32768), 0).astype(np.int64)
    x[flip] = -x[flip]
    y[flip] = -y[flip]
    z = np.zeros_like(x)
    for i in range(iterations):
        up = y >= 0
        x, y, z = (np.where(up, x + (y >> i), x - (y >> i)),
                   np.where(up, y - (x >> i), y + (x >> i)),
                   np.where(up, z + ANGLE_STEPS[i], z - ANGLE_STEPS[i]))
    return wrap_signed(base + z, 16)


# configuration

@dataclass
class LaneConfig:
    freq: int = 0
    aa: int = 0
    thresh: int = 0


@dataclass
class WifiConfig:
    enable: bool = False
    thresh128: int = 0
    thresh512: int = 0
    rmin128: int = 0
    rmin512: int = 0
    plateau_stf: int = 0
    plateau_ltf: int = 0
    veto: int = 0
    # samples after a detection in which a long field may be reported; None gives
    # release 1.1, which reported a long field with no detection before it
    ltf_window: int | None = LTF_WINDOW
    # WIFI_CTRL bit 1, which reports a long field outside the window too
    ltf_alone: bool = False


@dataclass
class BlockConfig:
    lanes: list = field(default_factory=lambda: [LaneConfig() for _ in range(LANES)])
    lane_enable: int = 0
    wifi: WifiConfig = field(default_factory=WifiConfig)
    priority_wifi: bool = False


def decode_registers(writes, lanes=LANES):
    config = BlockConfig(lanes=[LaneConfig() for _ in range(lanes)])
    wifi = config.wifi
    for address, data in writes:
        data &= 0xFFFFFFFF
        if address == 0x004:
            config.lane_enable = data & ((1 << lanes) - 1)
        elif address == 0x008:
            wifi.enable = bool(data & 1)
            wifi.ltf_alone = bool(data & 2)
        elif address == 0x00C:
            config.priority_wifi = bool(data & 1)
        elif address == 0x020:
            wifi.thresh128 = data & 0xFF
            wifi.thresh512 = (data >> 8) & 0xFF
        elif address == 0x024:
            wifi.rmin128 = data & 0x1FFFFFF
        elif address == 0x028:
            wifi.rmin512 = data & 0x1FFFFFF
        elif address == 0x02C:
            wifi.plateau_stf = data & 0x7FF
            wifi.plateau_ltf = (data >> 16) & 0x7FF
        elif address == 0x030:
            wifi.veto = data & 0x1FF
        elif 0x100 <= address < 0x100 + 16 * lanes:
            lane = config.lanes[(address - 0x100) >> 4]
            offset = address & 0xF
            if offset == 0x0:
                lane.freq = data
            elif offset == 0x4:
                lane.aa = data
            elif offset == 0x8:
                lane.thresh = wrap_signed(data & 0xFFF, 12)
    return config


# ble lane

@dataclass
class LaneTrace:
    times: np.ndarray
    z: np.ndarray
    soft: np.ndarray
    correlation: np.ndarray
    hits: np.ndarray


def mix(i, q, freq):
    count = len(i)
    phase = (np.arange(count, dtype=np.uint64) * np.uint64(freq)) & np.uint64(0xFFFFFFFF)
    a = (phase >> np.uint64(24)).astype(np.int64)
    u_i = (i * COS_TABLE[a] + q * SIN_TABLE[a]) >> 9
    u_q = (q * COS_TABLE[a] - i * SIN_TABLE[a]) >> 9
    return u_i, u_q


def cic(u, first_index):
    mask = (1 << CIC_BITS) - 1
    s1 = np.cumsum(u) & mask
    s2 = np.cumsum(np.concatenate(([0], s1[:-1]))) & mask
    s3 = np.cumsum(np.concatenate(([0], s2[:-1]))) & mask
    indices = first_index + np.arange(len(u))
    taken = indices % DECIMATION == DECIMATION - 1
    v = s3[taken]
    c1 = (v - np.concatenate(([0], v[:-1]))) & mask
    c2 = (c1 - np.concatenate(([0], c1[:-1]))) & mask
    c3 = (c2 - np.concatenate(([0], c2[:-1]))) & mask
    return wrap_signed(c3, CIC_BITS) >> 12, indices[taken]


def channel_fir(w, times):
    full = np.convolve(w, FIR_TAPS)[:len(w)]
    kept = times % SOFT_PERIOD == SOFT_PERIOD - 1
    return sat(full[kept] >> 15, 14), times[kept]


def discriminator(z_i, z_q):
    p_i = np.concatenate(([0], z_i[:-1]))
    p_q = np.concatenate(([0], z_q[:-1]))
    q_r = z_i * p_i + z_q * p_q
    q_i = z_q * p_i - z_i * p_q
    return np.clip(angle_array(q_r, q_i, 12) >> 9, -15, 15)


def correlation_weights(aa):
    return np.array([1 if (aa >> (j >> 2)) & 1 else -1 for j in range(128)], dtype=np.int64)


def correlate(soft, aa):
    return np.convolve(soft, correlation_weights(aa)[::-1])[:len(soft)]


# base is the number of the first array sample since reset, which a preset count
# gives. Times are those numbers, without the wrap at 2^32.
def run_lane(i, q, config, k0=0, base=0):
    i = np.asarray(i, dtype=np.int64)[k0:]
    q = np.asarray(q, dtype=np.int64)[k0:]
    u_i, u_q = mix(i, q, config.freq)
    w_i, cic_times = cic(u_i, base + k0)
    w_q, _ = cic(u_q, base + k0)
    z_i, times = channel_fir(w_i, cic_times)
    z_q, _ = channel_fir(w_q, cic_times)
    soft = discriminator(z_i, z_q)
    correlation = correlate(soft, config.aa)
    before = np.concatenate(([0], correlation[:-1]))
    hit = (correlation >= config.thresh) & (before < config.thresh)
    return LaneTrace(times=times, z=np.stack([z_i, z_q]), soft=soft,
                     correlation=correlation, hits=times[hit])


# wifi detector

@dataclass
class LagTrace:
    power: np.ndarray
    product: np.ndarray
    scaled: np.ndarray
    passes: np.ndarray
    qualifies: np.ndarray


@dataclass
class WifiTrace:
    lag128: LagTrace
    lag512: LagTrace
    veto32: np.ndarray
    veto64: np.ndarray
    vetoed: np.ndarray
    power_old: np.ndarray
    count128: np.ndarray
    count512: np.ndarray
    detections: list
    ltf: list


def delayed(values, lag):
    out = np.zeros_like(values)
    out[lag:] = values[:len(values) - lag]
    return out


def window_sum(values, length):
    total = np.cumsum(values)
    return total - delayed(total, length)


def lag_sums(i, q, lag):
    i_old = delayed(i, lag)
    q_old = delayed(q, lag)
    c_r = sat((i * i_old + q * q_old + 128) >> 8, 16)
    c_i = sat((q * i_old - i * q_old + 128) >> 8, 16)
    e = (i * i + q * q + 128) >> 8
    return window_sum(c_r, lag), window_sum(c_i, lag), window_sum(e, lag)


def metric(p_r, p_i, r, thresh):
    shift = np.maximum(0, bit_length(r) - 16)
    r_scaled = r >> shift
    p_r_scaled = sat(p_r >> shift, 18)
    p_i_scaled = sat(p_i >> shift, 18)
    m = p_r_scaled * p_r_scaled + p_i_scaled * p_i_scaled
    passes = (m << 16) >= thresh * thresh * r_scaled * r_scaled
    return np.stack([p_r_scaled, p_i_scaled]), passes


def tone_correlation(i, q, lag):
    # samples before the window start are zero, so their signs count as +1
    pad = lag + VETO_WINDOW
    sign_i = np.where(np.concatenate((np.zeros(pad, np.int64), i)) >= 0, 1, -1)
    sign_q = np.where(np.concatenate((np.zeros(pad, np.int64), q)) >= 0, 1, -1)
    old_i = delayed(sign_i, lag)
    old_q = delayed(sign_q, lag)
    old_i[:lag] = 1
    old_q[:lag] = 1
    t_r = sign_i * old_i + sign_q * old_q
    t_i = sign_q * old_i - sign_i * old_q
    v_r = window_sum(t_r, VETO_WINDOW)[pad:]
    v_i = window_sum(t_i, VETO_WINDOW)[pad:]
    a_r = np.abs(v_r)
    a_i = np.abs(v_i)
    return np.maximum(a_r, a_i) + (np.minimum(a_r, a_i) >> 1)


def stored_power(power, first_index):
    indices = first_index + np.arange(len(power))
    store = indices % 32 == 31
    values = power[store]
    earlier = np.concatenate(([0], np.cumsum(store)[:-1]))
    old = np.zeros_like(power)
    ready = earlier >= 16
    old[ready] = values[earlier[ready] - 16]
    return old


# alone gives WIFI_CTRL bit 1 at each sample from k0 on, for a bit written while the detector runs;
# by default it is the configuration's. settings does the same for plateau_stf, plateau_ltf and veto,
# each an array from k0 on, for WIFI_PLATEAU and WIFI_VETO written while the detector runs.
def run_wifi(i, q, config, k0=0, base=0, alone=None, settings=None):
    i = np.asarray(i, dtype=np.int64)[k0:]
    q = np.asarray(q, dtype=np.int64)[k0:]
    since = np.arange(len(i))
    if alone is None:
        alone = np.full(len(i), config.ltf_alone)
    setting = {name: np.full(len(i), getattr(config, name), dtype=np.int64)
               for name in ("plateau_stf", "plateau_ltf", "veto")}
    for name, values in (settings or {}).items():
        setting[name] = np.asarray(values, dtype=np.int64)[:len(i)]
    stf_length = setting["plateau_stf"].tolist()
    ltf_length = setting["plateau_ltf"].tolist()
    veto32 = tone_correlation(i, q, 32)
    veto64 = tone_correlation(i, q, 64)
    # |V| reaches 4 WIFI_VETO exactly when floor(|V| / 4) reaches WIFI_VETO; the block keeps
    # only that 9-bit quotient of each size.
    vetoed = ((veto32 >> 2) >= setting["veto"]) | ((veto64 >> 2) >= setting["veto"])

    lags = {}
    for lag, thresh, rmin in ((128, config.thresh128, config.rmin128),
                              (512, config.thresh512, config.rmin512)):
        p_r, p_i, r = lag_sums(i, q, lag)
        scaled, passes = metric(p_r, p_i, r, thresh)
        qualifies = config.enable & (since >= 2 * lag - 1) & (r >= rmin) & passes & ~vetoed
        lags[lag] = LagTrace(power=r, product=np.stack([p_r, p_i]), scaled=scaled,
                             passes=passes, qualifies=qualifies)
    power_old = stored_power(lags[512].power, base + k0)
    lags[512].qualifies &= 4 * lags[512].power >= power_old

    count128 = np.zeros(len(i), dtype=np.int64)
    count512 = np.zeros(len(i), dtype=np.int64)
    detections = []
    ltf = []
    run128 = 0
    run512 = 0
    window = 0
    q128 = lags[128].qualifies
    q512 = lags[512].qualifies
    for n in range(len(i)):
        last128 = run128
        last512 = run512
        run128 = min(run128 + 1, COUNTER_MAX) if q128[n] else 0
        run512 = min(run512 + 1, COUNTER_MAX) if q512[n] and not q128[n] else 0
        count128[n] = run128
        count512[n] = run512
        detected = run128 == stf_length[n] and run128 not in (0, last128)
        if detected:
            p_r, p_i = lags[128].scaled[:, n]
            detections.append((base + k0 + n, angle(int(p_r), int(p_i), 16)))
        if run512 == ltf_length[n] and run512 not in (0, last512):
            if config.ltf_window is None or alone[n] or window > 0:
                ltf.append(base + k0 + n)
        if detected:
            window = config.ltf_window or 0
        elif window > 0:
            window -= 1
    return WifiTrace(lag128=lags[128], lag512=lags[512], veto32=veto32, veto64=veto64,
                     vetoed=vetoed, power_old=power_old, count128=count128,
                     count512=count512, detections=detections, ltf=ltf)


# block

@dataclass
class Event:
    kind: int
    index: int
    lane: int = 0
    cfo: int = 0

    def key(self):
        return (self.index, self.kind, self.lane)

    def word(self):
        return ((self.kind & 0xF) << 60) | ((self.lane & 0xFFF) << 48) | \
               ((self.index & 0xFFFFFFFF) << 16) | (self.cfo & 0xFFFF)


def run_block(i, q, config, lane_k0=0, wifi_k0=0, base=0):
    events = []
    lane_traces = {}
    for lane, lane_config in enumerate(config.lanes):
        if not (config.lane_enable >> lane) & 1:
            continue
        trace = run_lane(i, q, lane_config, lane_k0, base)
        lane_traces[lane] = trace
        events += [Event(KIND_HIT, int(n), lane) for n in trace.hits]
    wifi_trace = None
    if config.wifi.enable:
        wifi_trace = run_wifi(i, q, config.wifi, wifi_k0, base)
        events += [Event(KIND_WIFI_DET, n, 0, cfo) for n, cfo in wifi_trace.detections]
        events += [Event(KIND_WIFI_LTF, n) for n in wifi_trace.ltf]
    events.sort(key=Event.key)
    return events, lane_traces, wifi_trace


# ring

def pack_sample(i, q):
    return ((int(i) & 0xFFF) << 12) | (int(q) & 0xFFF)


def pack_beat(i, q, first):
    return pack_sample(i[first], q[first]) | (pack_sample(i[first + 1], q[first + 1]) << 24)


def index_distance(later, earlier):
    return wrap_signed((later - earlier) & 0xFFFFFFFF, 32)


class RingModel:
    def __init__(self, base=0):
        self.base = base
        self.i = []
        self.q = []
        self.next_sample = None
        self.errors = 0

    @property
    def now(self):
        return (self.base + len(self.i)) & 0xFFFFFFFF

    @property
    def accepted(self):
        return min(self.base + len(self.i), RING_SAMPLES)

    def in_window(self, sample):
        distance = index_distance(self.now, sample)
        return 0 <= distance <= RING_WINDOW and distance <= self.accepted

    def accept(self, i, q):
        self.i.append(int(i))
        self.q.append(int(q))
        self.check()

    def start(self, pointer):
        self.next_sample = pointer & 0xFFFFFFFF
        return self.check()

    def check(self):
        if self.next_sample is not None and not self.in_window(self.next_sample):
            self.next_sample = None
            self.errors += 1
            return False
        return True

    def ready(self):
        return self.next_sample is not None and index_distance(self.now, self.next_sample) >= 2

    def take(self):
        if not self.ready():
            return None
        first = len(self.i) - index_distance(self.now, self.next_sample)
        if first < 0:
            raise ValueError("replay of a sample from before the preset count")
        beat = pack_beat(self.i, self.q, first)
        self.next_sample = (self.next_sample + 2) & 0xFFFFFFFF
        return beat


# arbiter

IDLE = 0
BLE = 1
WIFI = 2


class ArbiterModel:
    def __init__(self, priority_wifi=False):
        self.priority_wifi = priority_wifi
        self.requests = [(False, False)] * 3
        self.state = IDLE
        self.fault = False
        self.error = False

    # inject marks the cycle in which the state register holds the non-code word
    def step(self, ble_req, wifi_req, inject=False, clear_error=False):
        ble_late, wifi_late = self.requests[0]
        self.requests = self.requests[1:] + [(bool(ble_req), bool(wifi_req))]
        if clear_error:
            self.error = False
        if self.fault:
            self.state = IDLE
            self.error = True
            self.fault = False
            self.requests = [(False, False)] * 2 + [self.requests[-1]]
        elif self.state == BLE and not ble_late or self.state == WIFI and not wifi_late:
            self.state = IDLE
        elif self.state == IDLE:
            if ble_late and wifi_late:
                self.state = WIFI if self.priority_wifi else BLE
            elif ble_late:
                self.state = BLE
            elif wifi_late:
                self.state = WIFI
        if inject:
            self.fault = True
        return self.outputs()

    def outputs(self):
        return {"ble_gnt": self.state == BLE, "wifi_gnt": self.state == WIFI,
                "ant_sel": (1 if self.state == BLE else 0) | (2 if self.state == WIFI else 0),
                "ant_err": self.error}
