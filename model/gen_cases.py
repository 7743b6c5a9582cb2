import argparse
import dataclasses
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

import pdet_model as model
import signals

ROOT = Path(__file__).resolve().parent.parent
CASES_DIR = ROOT / "tests" / "cases"
LANES = 5

BLE_AMPLITUDE = 300
WIFI_RMS = 300
NOISE_RMS = 4
HIT_DELAY = (250, 450)
LTF_GAP = 20

LANE_THRESH = 480
WIFI_T128 = 224
WIFI_T512 = 154
WIFI_RMIN128 = 64
WIFI_RMIN512 = 256
WIFI_PLATEAU_STF = 640
WIFI_PLATEAU_LTF = 340
WIFI_VETO = 66

MULTI_CHANNELS = [37, 8, 17, 28, 39]
MULTI_TRIALS = {2: 32, 3: 32}
MULTI_PAYLOAD = 8
MULTI_GAP = 1500

AA_LIST = [0x8E89BED6, 0x71764129, 0x50654A6F, 0x9A3C5E17, 0x2D6B93C4, 0x6A1D0F5B]

# The free trials of sweep.py multi --trials 2048 (seeds 20000 + 1000 * count + seed) that raised a false
# wifi_ltf in the model without the long-field window, and further trials with other seeds.
FALSE_LTF_SEEDS = {3: [23212, 23665, 23735, 23839, 24169, 24526, 24840, 24949, 25042],
                   4: [24043, 24243, 24766, 24779, 24823, 25590, 25620, 25661, 25680, 25743]}
FALSE_LTF_RANDOM = {3: 8, 4: 8}
FALSE_LTF_RANDOM_SEED = 60000
# A free trial's band is 12,460 samples. Each starts at a multiple of 160 samples, so the stored power and the
# decimation instants keep the phase that they have in the trial alone.
FALSE_LTF_SPACING = 12480


@dataclass
class Packet:
    lane: int
    start: int
    aa_end: int
    hit: bool = True


@dataclass
class WifiFrame:
    start: int
    offset_hz: float
    stf: bool
    ltf: bool
    end: int
    tolerance_hz: float


@dataclass
class Case:
    name: str
    length: int
    seed: int
    band: signals.Band = None
    lanes: dict = field(default_factory=dict)
    wifi: bool = False
    packets: list = field(default_factory=list)
    frames: list = field(default_factory=list)
    gaps: list = field(default_factory=list)
    notes: list = field(default_factory=list)
    same_instant: bool = False
    stray_wifi: bool = False
    weak_tail: bool = False
    trials: list = field(default_factory=list)
    segments: dict = field(default_factory=dict)
    plays: list = None
    wifi_thresh512: int = WIFI_T512
    plateau_stf: int = WIFI_PLATEAU_STF
    plateau_ltf: int = WIFI_PLATEAU_LTF
    veto: int = WIFI_VETO
    ltf_alone: bool = False
    # WIFI_CTRL writes made with the stream paused, as (sample index, value)
    wifi_writes: list = field(default_factory=list)
    # WIFI_PLATEAU and WIFI_VETO writes made with the stream paused, as (sample index, address, value)
    setting_writes: list = field(default_factory=list)
    # a case's own check of the model's events, in place of check_case
    checks: object = None

    def __post_init__(self):
        self.band = signals.Band(self.length, self.seed)
        self.rng = np.random.default_rng(self.seed + 1000)

    # band sample ranges in stream order
    def played(self):
        return self.plays or [(0, self.length)]

    def stream_length(self):
        return sum(stop - start for start, stop in self.played())

    def stream(self):
        i, q = self.band.samples(NOISE_RMS)
        return tuple(np.concatenate([values[start:stop] for start, stop in self.played()]) for values in (i, q))

    def lane(self, lane, rf_mhz, aa):
        assert lane < LANES, f"lane {lane} is not built at LANES = {LANES}"
        self.lanes[lane] = (rf_mhz, aa)

    # a lane runs from sample start up to sample stop with one threshold
    def enable(self, lane, start, stop, threshold):
        self.segments.setdefault(lane, []).append((start, stop, threshold))

    def lane_segments(self, lane):
        return self.segments.get(lane, [(0, self.stream_length(), LANE_THRESH)])

    def lane_threshold(self, lane, index=0):
        return next((threshold for start, stop, threshold in self.lane_segments(lane) if start <= index < stop),
                    self.lane_segments(lane)[0][2])

    def ble(self, lane, start, payload, amplitude=BLE_AMPLITUDE, tone_us=0):
        rf_mhz, aa = self.lanes[lane]
        bits = signals.ble_packet_bits(aa, payload)
        wave = signals.gfsk(bits, tone_us * signals.SAMPLES_PER_US)
        self.band.add(wave, start, (rf_mhz - signals.BAND_CENTRE_MHZ) * 1e6, amplitude)
        self.packets.append(Packet(lane, start, start + 40 * signals.BLE_SYMBOL))
        return start + len(wave)

    def tone(self, start, count, rf_mhz, amplitude=BLE_AMPLITUDE):
        wave = signals.tone(count, signals.BLE_DEVIATION)
        self.band.add(wave, start, (rf_mhz - signals.BAND_CENTRE_MHZ) * 1e6, amplitude)

    def wifi_frame(self, start, channel, offset_hz=0.0, data_symbols=0, stf=True, ltf=True, rms=WIFI_RMS,
                   tolerance_hz=2e3):
        wave = signals.wifi_preamble(data_symbols, self.rng, stf, ltf)
        rf_hz = (signals.wifi_channel_mhz(channel) - signals.BAND_CENTRE_MHZ) * 1e6 + offset_hz
        self.band.add(wave, start, rf_hz, rms * np.sqrt(2))
        self.frames.append(WifiFrame(start, offset_hz, stf, ltf, start + len(wave), tolerance_hz))
        return start + len(wave)

    def random_gaps(self, fraction, bursts=()):
        self.gaps = [int(g) for g in self.rng.geometric(1 - fraction, self.length) - 1]
        for index, length in bursts:
            self.gaps[index] += length

    def registers(self):
        writes = []
        for lane, (rf_mhz, aa) in sorted(self.lanes.items()):
            base = 0x100 + 16 * lane
            writes.append((base, signals.lane_frequency_word(rf_mhz)))
            writes.append((base + 4, aa))
            writes.append((base + 8, self.lane_segments(lane)[0][2] & 0xFFF))
        writes.append((0x020, WIFI_T128 | self.wifi_thresh512 << 8))
        writes.append((0x024, WIFI_RMIN128))
        writes.append((0x028, WIFI_RMIN512))
        writes.append((0x02C, self.plateau_stf | self.plateau_ltf << 16))
        writes.append((0x030, self.veto))
        writes.append((0x004, sum(1 << lane for lane in self.lanes if self.lane_segments(lane)[0][0] == 0)))
        writes.append((0x008, int(self.wifi) | int(self.ltf_alone) << 1))
        return writes

    # writes made with the stream paused, disables first and enables last
    def paused_writes(self):
        writes = []
        end = self.stream_length()
        marks = sorted({index for lane in self.lanes for segment in self.lane_segments(lane) for index in segment[:2]
                        if 0 < index < end})
        enabled = {lane for lane in self.lanes if self.lane_segments(lane)[0][0] == 0}
        for index in marks:
            stopping = {lane for lane in enabled if any(stop == index for _, stop, _ in self.lane_segments(lane))}
            starting = [(lane, threshold) for lane in sorted(self.lanes)
                        for start, _, threshold in self.lane_segments(lane) if start == index]
            if stopping:
                enabled -= stopping
                writes.append((index, 0x004, sum(1 << k for k in enabled)))
            for lane, threshold in starting:
                writes.append((index, 0x108 + 16 * lane, threshold & 0xFFF))
            if starting:
                enabled |= {lane for lane, _ in starting}
                writes.append((index, 0x004, sum(1 << k for k in enabled)))
        writes += self.setting_writes
        writes += [(index, 0x008, data) for index, data in self.wifi_writes]
        return sorted(writes, key=lambda write: write[0])


# cases

def random_bits(case, count):
    return [int(b) for b in case.rng.integers(0, 2, count)]


def workload():
    case = Case("workload", 12000, 11)
    case.wifi = True
    lanes = [(37, 0), (38, 1), (39, 2), (5, 3), (30, 4)]
    for channel, lane in lanes:
        case.lane(lane, signals.ble_channel_mhz(channel), AA_LIST[lane])
    amplitudes = [80, 60, 100, 40, 70]
    for lane, start in zip(range(5), (300, 800, 1400, 2100, 2900)):
        case.ble(lane, start, random_bits(case, 48 - lane * 4), amplitudes[lane])
    case.wifi_frame(4200, 6, 25e3, data_symbols=4, rms=500, tolerance_hz=4e3)
    case.random_gaps(0.03, bursts=[(5000, 24), (9000, 7)])
    return case


def ble_adjacent():
    case = Case("ble_adjacent", 8400, 12)
    case.wifi = True
    case.lane(0, signals.ble_channel_mhz(37), AA_LIST[0])
    case.lane(1, signals.ble_channel_mhz(0), AA_LIST[2])
    case.ble(1, 200, random_bits(case, 24), BLE_AMPLITUDE * signals.db(10) / 2)
    case.ble(0, 600, random_bits(case, 8), BLE_AMPLITUDE / 2)
    return case


def ble_tone():
    case = Case("ble_tone", 12400, 13)
    case.wifi = True
    case.lane(0, signals.ble_channel_mhz(38), AA_LIST[0])
    payload = random_bits(case, 2) + [1] * 12 + random_bits(case, 2)
    end = case.ble(0, 100, payload, tone_us=18)
    case.notes.append(f"payload with a run of 12 ones, constant tone extension of 18 us ending at {end}")
    return case


def wifi_channels():
    case = Case("wifi_channels", 11800, 14)
    case.wifi = True
    start = 400
    for channel, offset in ((1, 0), (1, 40e3), (6, 0), (6, -60e3), (13, 0), (13, 100e3)):
        start = case.wifi_frame(start, channel, offset, ltf=False) + 560
    return case


def wifi_legacy():
    case = Case("wifi_legacy", 6400, 15)
    case.wifi = True
    case.wifi_frame(500, 11, -20e3, data_symbols=4)
    case.random_gaps(0.05, bursts=[(1900, 40), (3300, 5)])
    return case


def wifi_tail():
    case = Case("wifi_tail", 9600, 16)
    case.wifi = True
    case.weak_tail = True
    case.wifi_frame(300, 3, 0, data_symbols=10, rms=500 * signals.db(-30), tolerance_hz=10e3)
    case.wifi_frame(3100, 3, 0, data_symbols=3, rms=500, tolerance_hz=4e3)
    return case


def two_tones():
    case = Case("two_tones", 8000, 17)
    case.wifi = True
    for start, first, second in ((300, 2404, 2408), (4100, 2440, 2446)):
        for rf_mhz in (first, second):
            case.tone(start, 3200, rf_mhz)
        case.notes.append(f"tones at {first} and {second} MHz plus 250 kHz from sample {start} for 3200 samples")
    return case


def ble_basic():
    case = Case("ble_basic", 8000, 18)
    case.wifi = True
    case.same_instant = True
    for lane, channel in ((0, 37), (1, 38), (2, 39), (3, 17)):
        case.lane(lane, signals.ble_channel_mhz(channel), AA_LIST[lane])
    payloads = [random_bits(case, 16) for _ in range(3)]
    config = model.decode_registers(case.registers())

    # place once, then shift each packet by whole soft samples onto the latest hit
    def place(starts):
        case.band = signals.Band(case.length, case.seed)
        case.packets = []
        for lane in range(3):
            case.ble(lane, starts[lane], payloads[lane])

    place([400] * 3)
    i, q = case.band.samples(NOISE_RMS)
    hits = [model.run_lane(i, q, config.lanes[lane]).hits for lane in range(3)]
    first = [int(lane_hits[0]) if len(lane_hits) else 0 for lane_hits in hits]
    starts = [400 + max(first) - hit for hit in first]
    place(starts)
    case.random_gaps(0.02, bursts=[(3000, 12)])
    case.notes.append(f"packets start at {starts} so that the three hits coincide")
    case.notes.append("lane 3 (channel 17) receives no packet")
    return case


def lane_enable():
    length = 10400
    channels = [37, 38, 39, 5, 30]
    starts = [200, 500, 800, 1100, 1400]
    enables = [1845, 2129, 2447, 2733, 3051]
    rounds = [(0, "peak"), (0, "before"), (0, "above"), (1, "peak"), (1, "above")]

    def build(thresholds=None):
        case = Case("lane_enable", 2 * length, 19)
        case.wifi = True
        case.plays = [(block * length, (block + 1) * length) for block, _ in rounds]
        for lane, channel in enumerate(channels):
            case.lane(lane, signals.ble_channel_mhz(channel), AA_LIST[lane])
        for block in range(2):
            for lane in range(len(channels)):
                case.ble(lane, block * length + starts[lane], random_bits(case, 16))
        blocks = case.packets
        case.packets = []
        for number, (block, kind) in enumerate(rounds):
            shift = (number - block) * length
            for packet in blocks[block * len(channels):(block + 1) * len(channels)]:
                lane = packet.lane
                case.packets.append(Packet(lane, packet.start + shift, packet.aa_end + shift, hit=kind != "above"))
                threshold = thresholds[number][lane] if thresholds else LANE_THRESH
                case.enable(lane, number * length + enables[lane], (number + 1) * length, threshold)
        return case

    # Every round of a block sees the same samples at the same phase of the 40-sample instant. The threshold is
    # the largest correlation, one above the largest before it or one above the largest, so the first two need
    # the exact sum for a hit and the third must give none. The second block repeats the peak and the one above
    # it with other payloads, because a small error in the correlation can leave a single peak unchanged.
    probe = build()
    i, q = probe.stream()
    config = model.decode_registers(probe.registers())
    thresholds = [[0] * len(channels) for _ in rounds]
    for lane in range(len(channels)):
        for number, (start, stop, _) in enumerate(probe.lane_segments(lane)):
            correlation = model.run_lane(i[:stop], q[:stop], config.lanes[lane], start).correlation
            peak = int(np.argmax(correlation))
            thresholds[number][lane] = {"peak": int(correlation[peak]), "before": int(correlation[:peak].max()) + 1,
                                        "above": int(correlation[peak]) + 1}[rounds[number][1]]
    case = build(thresholds)
    case.notes.append(f"band samples 0 to {length} are played three times and samples {length} to {2 * length} "
                      f"twice, and lanes are written with the stream paused at "
                      + ", ".join(sorted({str(index) for index, _, _ in case.paused_writes()}, key=int)))
    case.notes.append("thresholds " + ", ".join(f"{lane}: " + " then ".join(str(values[lane]) for values in thresholds)
                                                for lane in range(len(channels))))
    return case


def wifi_levels():
    levels = [20, 23, 26, 29]
    spacing = 4400

    def build():
        case = Case("wifi_levels", 300 + spacing * len(levels), 21)
        case.wifi = True
        case.wifi_thresh512 = 160
        for k, rms in enumerate(levels):
            case.wifi_frame(300 + spacing * k, 6, 0, data_symbols=2, rms=rms, tolerance_hz=6e3)
        return case

    # wifi_ltf carries no time, so idle cycles before its sample and the next one pin it to one sample
    probe = build()
    i, q = probe.band.samples(NOISE_RMS)
    _, (events, _, _) = run_model(probe, i, q)
    case = build()
    case.gaps = [0] * case.length
    for e in events:
        if e.kind == model.KIND_WIFI_LTF:
            case.gaps[e.index] = LTF_GAP
            case.gaps[e.index + 1] = LTF_GAP
    case.notes.append(f"frames on channel 6 at {', '.join(str(rms) for rms in levels)} rms, "
                      f"lag 512 threshold {case.wifi_thresh512}, "
                      f"{LTF_GAP} idle cycles before each wifi_ltf sample and the sample after it")
    return case


def wifi_center():
    case = Case("wifi_center", 14400, 44)
    case.wifi = True
    start = 400
    for offset in (0, 100e3, -60e3):
        start = case.wifi_frame(start, 7, offset, data_symbols=2) + 800
    case.random_gaps(0.02, bursts=[(6000, 16)])
    case.notes.append("legacy preambles on channel 7 (2442 MHz, the band centre) with offsets of 0, +100 and -60 kHz")
    return case


# one trial: packets on distinct lanes, each starting within the preamble of the first
def multi_trial(case, start, count):
    lanes = sorted(int(lane) for lane in case.rng.choice(len(MULTI_CHANNELS), size=count, replace=False))
    delays = [int(d) for d in case.rng.integers(0, 8 * signals.BLE_SYMBOL, size=count)]
    delays = [d - min(delays) for d in delays]
    end = start
    for lane, delay in zip(lanes, delays):
        end = max(end, case.ble(lane, start + delay, random_bits(case, MULTI_PAYLOAD)))
    case.trials.append((start, end, lanes, delays))
    return end


def multi_trial_length():
    return (8 + 8 + 32 + MULTI_PAYLOAD) * signals.BLE_SYMBOL + MULTI_GAP


def ble_multi(trials=MULTI_TRIALS, seed=23, name="ble_multi"):
    length = 600 + sum(trials.values()) * multi_trial_length()
    case = Case(name, length, seed)
    case.wifi = True
    case.stray_wifi = True
    aa_rng = np.random.default_rng(seed + 3002)
    for lane, channel in enumerate(MULTI_CHANNELS):
        case.lane(lane, signals.ble_channel_mhz(channel), int(aa_rng.integers(0, 1 << 32)))
    start = 600
    for count, number in trials.items():
        for _ in range(number):
            multi_trial(case, start, count)
            start += multi_trial_length()
    case.notes.append(f"{', '.join(f'{number} trials of {count} packets' for count, number in trials.items())}, "
                      f"one every {multi_trial_length()} samples, lanes on channels "
                      f"{', '.join(str(c) for c in MULTI_CHANNELS)}, packets starting within 8 us of each other, "
                      f"{MULTI_PAYLOAD} payload bits")
    return case


# Samples of other bands pasted over the case's band, each from its own sample on.
class SplicedBand(signals.Band):
    def __init__(self, length, seed):
        super().__init__(length, seed)
        self.pieces = []

    def paste(self, start, i, q):
        self.pieces.append((start, i, q))

    def samples(self, noise_rms):
        i, q = super().samples(noise_rms)
        for start, piece_i, piece_q in self.pieces:
            i[start:start + len(piece_i)] = piece_i
            q[start:start + len(piece_q)] = piece_q
        return i, q


# The free trials of sweep.py that raised a false wifi_ltf in release 1.1, and further random trials, each
# played sample for sample as the sweep made it (channels, starts, access addresses, payload bits, phases and
# noise), one every FALSE_LTF_SPACING samples. The lanes are off. Every trial must behave as it does alone; without
# the window each of the listed ones must still raise a false wifi_ltf, and with it no trial raises a Wi-Fi event.
def false_ltf_trials():
    trials = [(count, seed, True) for count, seeds in FALSE_LTF_SEEDS.items() for seed in seeds]
    return trials + [(count, FALSE_LTF_RANDOM_SEED + 1000 * count + k, False)
                      for count, number in FALSE_LTF_RANDOM.items() for k in range(number)]


def ble_false_ltf():
    import sweep

    trials = false_ltf_trials()
    case = Case("ble_false_ltf", FALSE_LTF_SPACING * len(trials), 45)
    case.wifi = True
    case.band = SplicedBand(case.length, case.seed)
    config = model.decode_registers(case.registers()).wifi
    alone = []
    for number, (count, seed, failing) in enumerate(trials):
        i, q, packets = sweep.free_band(count, seed)
        offset = number * FALSE_LTF_SPACING
        assert len(i) <= FALSE_LTF_SPACING
        case.band.paste(offset, i, q)
        first = offset + min(start for _, start in packets)
        end = offset + max(start for _, start in packets) + (8 + 32 + MULTI_PAYLOAD) * signals.BLE_SYMBOL
        case.trials.append((first, end, [mhz for mhz, _ in packets], [start - first + offset for _, start in packets]))
        events = {}
        for window in (None, model.LTF_WINDOW):
            config.ltf_window = window
            trace = model.run_wifi(i, q, config)
            events[window] = ([offset + n for n, _ in trace.detections], [offset + n for n in trace.ltf])
        alone.append((offset, events))

    # the whole stream, without the window and with it
    i, q = case.band.samples(NOISE_RMS)
    problems = []
    counts = {}
    for window in (None, model.LTF_WINDOW):
        config.ltf_window = window
        trace = model.run_wifi(i, q, config)
        dets = [n for n, _ in trace.detections]
        for (count, seed, failing), (offset, events) in zip(trials, alone):
            stop = offset + FALSE_LTF_SPACING
            seen = ([n for n in dets if offset <= n < stop], [n for n in trace.ltf if offset <= n < stop])
            if seen != events[window]:
                problems.append(f"trial {seed} ({count} packets) from {offset}, window {window}: wifi_det and "
                                f"wifi_ltf at {seen} in the stream, {events[window]} alone")
            if window is None and failing and not seen[1]:
                problems.append(f"trial {seed} ({count} packets) from {offset} raises no false wifi_ltf without "
                                f"the window")
            counts.setdefault((window, count), [0, 0, 0])
            counts[window, count][0] += bool(seen[1])
            counts[window, count][1] += bool(seen[0])
            counts[window, count][2] += 1
    if problems:
        raise SystemExit("ble_false_ltf: FAILED\n  " + "\n  ".join(problems))

    listed = sum(len(seeds) for seeds in FALSE_LTF_SEEDS.values())
    case.notes.append(f"{len(trials)} trials, one every {FALSE_LTF_SPACING} samples: "
                      + ", ".join(f"{sum(1 for t in trials if t[0] == count)} of {count} packets"
                                  for count in sorted(FALSE_LTF_SEEDS))
                      + "; lanes off, Wi-Fi detector on with the cases' thresholds")
    case.notes.append(f"{listed} trials that raised a false wifi_ltf in sweep.py multi --trials 2048 without the "
                      f"window, seeds " + "; ".join(f"{count} packets: {', '.join(map(str, seeds))}"
                                                    for count, seeds in FALSE_LTF_SEEDS.items()))
    case.notes.append(f"{len(trials) - listed} further trials, seeds "
                      + "; ".join(f"{count} packets: {', '.join(str(seed) for c, seed, f in trials if c == count and not f)}"
                                  for count in FALSE_LTF_RANDOM))
    case.notes.append("each trial is the band that sweep.py's free_band makes for its seed, sample for sample, and "
                      "raises the same Wi-Fi events in the stream as alone, with the window and without it")
    for window, name in ((None, "without the window (release 1.1)"), (model.LTF_WINDOW, "with the window")):
        case.notes.append(f"{name}: " + ", ".join(
            f"{count} packets false wifi_ltf in {counts[window, count][0]} of {counts[window, count][2]} trials, "
            f"false wifi_det in {counts[window, count][1]}" for count in sorted(FALSE_LTF_SEEDS))
            + f"; {sum(counts[window, count][0] for count in FALSE_LTF_SEEDS)} in all")
    return case


# WIFI_CTRL bit 1

ALONE_LEVELS = (14, 16)
ALONE_THRESH512 = 160
# A frame band of sweep.py has 5,200 samples. Each slot starts at a multiple of 160 samples, so the stored power
# keeps the phase that it has in the frame alone.
FRAME_SPACING = 5280
# no WIFI_CTRL write this near an event, so that no sample in the pipeline meets the write
WRITE_MARGIN = 32


def pin_ltf(case):
    _, (events, _, _) = run_model(case, *case.stream())
    case.gaps = [0] * case.stream_length()
    for e in events:
        if e.kind == model.KIND_WIFI_LTF:
            case.gaps[e.index] = LTF_GAP
            case.gaps[e.index + 1] = LTF_GAP


def wifi_events(events, start, stop):
    return ([e.index for e in events if e.kind == model.KIND_WIFI_DET and start <= e.index < stop],
            [e.index for e in events if e.kind == model.KIND_WIFI_LTF and start <= e.index < stop])


def writes_apart(case, events):
    return [f"WIFI_CTRL write at {index} is {abs(e.index - index)} samples from an event"
            for index, _ in case.wifi_writes for e in events if abs(e.index - index) < WRITE_MARGIN]


# Bands played twice, first with bit 1 set and then, after a write of 1 to WIFI_CTRL with the detector running,
# with it clear. In each pass every band must raise the events that it raises alone, and with bit 1 set those
# are the events of release 1.1.
def two_passes(name, seed, bands, spacing, thresh512):
    pass_length = spacing * len(bands)
    case = Case(name, pass_length, seed)
    case.wifi = True
    case.ltf_alone = True
    case.wifi_thresh512 = thresh512
    case.band = SplicedBand(pass_length, seed)
    case.plays = [(0, pass_length), (0, pass_length)]
    case.wifi_writes = [(pass_length, 1)]
    config = model.decode_registers(case.registers()).wifi
    alone = []
    for number, (i, q) in enumerate(bands):
        offset = number * spacing
        case.band.paste(offset, i, q)
        found = {}
        for window, bit in ((None, False), (model.LTF_WINDOW, True), (model.LTF_WINDOW, False)):
            trace = model.run_wifi(i, q, dataclasses.replace(config, ltf_window=window, ltf_alone=bit))
            found[window, bit] = ([offset + n for n, _ in trace.detections], [offset + n for n in trace.ltf])
        alone.append(found)

    def checks(case, events, lane_traces, runs):
        problems = writes_apart(case, events)
        for number, found in enumerate(alone):
            if found[model.LTF_WINDOW, True] != found[None, False]:
                problems.append(f"band {number} alone: {found[model.LTF_WINDOW, True]} with bit 1 set, "
                                f"{found[None, False]} without the window")
            for part, bit in ((0, True), (1, False)):
                start = number * spacing + part * pass_length
                seen = tuple([n - part * pass_length for n in indices]
                             for indices in wifi_events(events, start, start + spacing))
                if seen != found[model.LTF_WINDOW, bit]:
                    problems.append(f"band {number} from {start}, bit 1 {int(bit)}: wifi_det and wifi_ltf at {seen} in "
                                    f"the stream, {found[model.LTF_WINDOW, bit]} alone")
        counts = [len(wifi_events(events, part * pass_length, (part + 1) * pass_length)[1]) for part in range(2)]
        if counts[0] <= counts[1]:
            problems.append(f"{counts[0]} wifi_ltf with bit 1 set, {counts[1]} with it clear")
        summary = [f"wifi_ltf in the first pass (bit 1 set) {counts[0]}, in the second (bit 1 clear) {counts[1]}"]
        return problems, summary

    case.checks = checks
    case.notes.append(f"{len(bands)} bands, one every {spacing} samples, played twice: first with WIFI_CTRL 3, then "
                      f"from sample {pass_length} with WIFI_CTRL 1, written with the stream paused")
    return case, alone


def ltf_alone_weak():
    import sweep

    keys = [(channel, sweep.WIFI_OFFSETS[(channel + 2 * k) % len(sweep.WIFI_OFFSETS)], rms,
             sweep.frame_seed(channel, rms, k)) for rms in ALONE_LEVELS for channel in range(1, 14) for k in range(2)]
    case, alone = two_passes("ltf_alone_weak", 46, [sweep.frame_band(*key) for key in keys], FRAME_SPACING,
                             ALONE_THRESH512)
    case.notes.append("frames of sweep.py frames (channel, offset, rms, seed): "
                      + ", ".join(f"{c} {o / 1e3:+.0f} kHz {r} {s}" for c, o, r, s in keys))
    for rms in ALONE_LEVELS:
        some = [found for key, found in zip(keys, alone) if key[2] == rms]
        case.notes.append(f"{rms} rms, lag 512 threshold {ALONE_THRESH512}: {len(some)} frames, wifi_det in "
                          f"{sum(bool(f[model.LTF_WINDOW, False][0]) for f in some)}, wifi_ltf in "
                          f"{sum(bool(f[model.LTF_WINDOW, True][1]) for f in some)} with bit 1 set and in "
                          f"{sum(bool(f[model.LTF_WINDOW, False][1]) for f in some)} with it clear")
    pin_ltf(case)
    case.notes.append(f"{LTF_GAP} idle cycles before each wifi_ltf sample and the sample after it")
    return case


def ltf_alone_false():
    import sweep

    trials = false_ltf_trials()
    case, alone = two_passes("ltf_alone_false", 45, [sweep.free_band(count, seed)[:2] for count, seed, _ in trials],
                             FALSE_LTF_SPACING, WIFI_T512)
    listed = [found for (_, _, failing), found in zip(trials, alone) if failing]
    missing = sum(not found[model.LTF_WINDOW, True][1] for found in listed)
    if missing:
        raise SystemExit(f"ltf_alone_false: FAILED\n  {missing} listed trials raise no wifi_ltf with bit 1 set")
    case.notes.append(f"the {len(trials)} trials of ble_false_ltf, sample for sample")
    for count in sorted(FALSE_LTF_SEEDS):
        some = [found for trial, found in zip(trials, alone) if trial[0] == count]
        case.notes.append(f"{count} packets: false wifi_ltf in {sum(bool(f[model.LTF_WINDOW, True][1]) for f in some)} "
                          f"of {len(some)} trials with bit 1 set and in "
                          f"{sum(bool(f[model.LTF_WINDOW, False][1]) for f in some)} with it clear, false wifi_det in "
                          f"{sum(bool(f[model.LTF_WINDOW, False][0]) for f in some)}")
    pin_ltf(case)
    case.notes.append(f"{LTF_GAP} idle cycles before each wifi_ltf sample and the sample after it")
    return case


# A frame of sweep.py at 14 rms whose short field raises no wifi_det, and whose long field's 512-lag plateau runs
# from 339 samples before its wifi_ltf to 337 after it, and a frame at 300 rms.
ALONE_WEAK_FRAME = (10, 0.0, 14, 7144)
ALONE_STRONG_FRAME = (6, 0.0, 300, 7378)

# Slots of FRAME_SPACING samples: the frame, the WIFI_CTRL writes, and the events wanted, D for wifi_det and
# L for wifi_ltf. A write is made at a sample of the slot, or at the sample at which the weak frame's 512-lag
# plateau reaches a count.
ALONE_SLOTS = [
    ("weak", [], ""),
    ("weak", [("sample", 0, 3)], "L"),
    ("weak", [("sample", 0, 1), ("plateau", 150, 3)], "L"),
    ("weak", [("plateau", 150, 1)], ""),
    ("weak", [("plateau", WIFI_PLATEAU_LTF + 110, 3)], ""),
    ("strong", [("sample", 0, 2)], ""),
    ("weak", [], ""),
    ("weak", [("sample", 0, 3)], "L"),
    ("strong", [], "DL"),
    ("strong", [("sample", 0, 1)], "DL"),
    ("strong", [("sample", 0, 0), ("sample", 1400, 1)], ""),
    ("strong", [("sample", 0, 2), ("sample", 1400, 3)], "L"),
]


def alone_slots(name, slots, first_control, pin=True):
    import sweep

    case = Case(name, FRAME_SPACING * len(slots), 47)
    case.wifi = bool(first_control & 1)
    case.ltf_alone = bool(first_control & 2)
    case.wifi_thresh512 = ALONE_THRESH512
    case.band = SplicedBand(case.length, case.seed)
    frames = {"weak": sweep.frame_band(*ALONE_WEAK_FRAME), "strong": sweep.frame_band(*ALONE_STRONG_FRAME)}
    config = dataclasses.replace(model.decode_registers(case.registers()).wifi, enable=True, ltf_alone=True)
    weak = model.run_wifi(*frames["weak"], config)
    if weak.detections or len(weak.ltf) != 1:
        raise SystemExit(f"{name}: FAILED\n  the weak frame raises wifi_det {weak.detections} and wifi_ltf {weak.ltf}")
    crossing = weak.ltf[0]
    for number, (frame, writes, _) in enumerate(slots):
        offset = number * FRAME_SPACING
        case.band.paste(offset, *frames[frame])
        for where, number, data in writes:
            position = number if where == "sample" else crossing + number - WIFI_PLATEAU_LTF
            if where == "plateau" and weak.count512[position] != number:
                raise SystemExit(f"{name}: FAILED\n  the weak frame's plateau is {weak.count512[position]} at {position}, "
                                 f"not {number}")
            case.wifi_writes.append((offset + position, data))

    def checks(case, events, lane_traces, runs):
        problems = writes_apart(case, events)
        summary = []
        for number, (frame, writes, wanted) in enumerate(slots):
            offset = number * FRAME_SPACING
            dets, ltfs = wifi_events(events, offset, offset + FRAME_SPACING)
            seen = "D" * len(dets) + "L" * len(ltfs)
            if seen != wanted:
                problems.append(f"slot {number}: events {seen or 'none'}, {wanted or 'none'} wanted")
            if frame == "weak" and ltfs and ltfs != [offset + crossing]:
                problems.append(f"slot {number}: wifi_ltf at {ltfs}, at {offset + crossing} with bit 1 set throughout")
            summary.append(f"slot {number} from {offset}: {frame} frame, WIFI_CTRL writes "
                           + (", ".join(f"{data} at {index}" for index, data in case.wifi_writes
                                        if offset <= index < offset + FRAME_SPACING) or "none")
                           + f", wifi_det at {dets}, wifi_ltf at {ltfs}")
        return problems, summary

    case.checks = checks
    case.notes.append(f"frames of sweep.py frames (channel, offset, rms, seed): weak {ALONE_WEAK_FRAME}, "
                      f"strong {ALONE_STRONG_FRAME}; the weak frame alone with bit 1 set raises wifi_ltf at {crossing} "
                      f"and its 512-lag plateau is {weak.count512[crossing - WIFI_PLATEAU_LTF + 1]} to "
                      f"{weak.count512.max()}")
    case.notes.append(f"slots of {FRAME_SPACING} samples: {len(slots)}, WIFI_CTRL {first_control} from the configuration")
    if case.wifi_writes:
        case.notes.append("WIFI_CTRL written with the stream paused at "
                          + ", ".join(f"{index} ({data})" for index, data in case.wifi_writes))
    if pin:
        pin_ltf(case)
    return case


def ltf_alone_writes():
    return alone_slots("ltf_alone_writes", ALONE_SLOTS, 1)


# one weak frame with bit 1 set from the configuration, for the bench's tests of resets and of the first write
def ltf_alone_probe():
    return alone_slots("ltf_alone_probe", [("weak", [], "L")], 3)


# The strong frame, then the weak frame once for each WIFI_CTRL or WIFI_PLATEAU write that the bench times in
# cycles against the weak frame's crossing. The stream has no idle cycle, so the samples in the pipeline at a
# write are those of the running stream.
EDGE_TRIALS = 48
EDGE_REACH = 16


def ltf_alone_edge():
    import sweep

    case = alone_slots("ltf_alone_edge", [("strong", [], "DL")] + [("weak", [], "L")] * EDGE_TRIALS, 3, pin=False)
    i, q = sweep.frame_band(*ALONE_WEAK_FRAME)
    config = dataclasses.replace(model.decode_registers(case.registers()).wifi, enable=True)
    trace = model.run_wifi(i, q, config)
    crossing = trace.ltf[0]
    if trace.count512[crossing + EDGE_REACH] != WIFI_PLATEAU_LTF + EDGE_REACH:
        raise SystemExit(f"ltf_alone_edge: FAILED\n  the weak frame's plateau ends within {EDGE_REACH} samples "
                         f"of its crossing")

    # a write read from sample first on changes the compare of the crossing exactly when first <= crossing
    problems = []
    for first in range(crossing - EDGE_REACH, crossing + EDGE_REACH + 1):
        after = np.arange(len(i)) >= first
        lengths = np.where(after, model.COUNTER_MAX, WIFI_PLATEAU_LTF)
        changed = [] if first <= crossing else [crossing]
        outcomes = {"bit 1 set": (model.run_wifi(i, q, config, alone=after).ltf, [crossing] if first <= crossing else []),
                    "bit 1 cleared": (model.run_wifi(i, q, config, alone=~after).ltf, changed),
                    "length 2047": (model.run_wifi(i, q, config, settings={"plateau_ltf": lengths}).ltf, changed)}
        problems += [f"{name} from sample {first}: wifi_ltf at {seen}, {wanted} wanted"
                     for name, (seen, wanted) in outcomes.items() if seen != wanted]
    if problems:
        raise SystemExit("ltf_alone_edge: FAILED\n  " + "\n  ".join(problems))
    case.notes.append(f"the weak frame reaches the long-field length at sample {crossing} of its slot; bit 1 set, "
                      f"bit 1 cleared or WIFI_PLATEAU.LTF written from 340 to 2047 changes that compare when read "
                      f"from the crossing or an earlier sample, and leaves it when read from up to {EDGE_REACH} "
                      f"samples later, while the plateau runs on")
    return case


# Bands played one after another, each with its own WIFI_PLATEAU, WIFI_VETO and WIFI_CTRL, which are written
# with the stream paused at the band's first sample where they change. Every band must raise the events in
# the stream that it raises alone with its registers. A slot is (i, q, registers), and registers holds
# plateau_stf, plateau_ltf, veto and control.
def register_slots(name, seed, slots, thresh512=WIFI_T512):
    offsets = [0]
    for i, _, _ in slots:
        assert len(i) % 160 == 0, "a band of a length that moves the stored power's phase"
        offsets.append(offsets[-1] + len(i))
    case = Case(name, offsets[-1], seed)
    case.wifi_thresh512 = thresh512
    case.band = SplicedBand(case.length, seed)
    first = slots[0][2]
    case.plateau_stf, case.plateau_ltf, case.veto = first["plateau_stf"], first["plateau_ltf"], first["veto"]
    case.wifi = bool(first["control"] & 1)
    case.ltf_alone = bool(first["control"] & 2)
    base = model.decode_registers(case.registers()).wifi
    alone = []
    previous = first
    for (i, q, registers), offset in zip(slots, offsets):
        assert registers["control"] & 1, "a slot with the detector disabled"
        case.band.paste(offset, i, q)
        lengths = (registers["plateau_stf"], registers["plateau_ltf"])
        if lengths != (previous["plateau_stf"], previous["plateau_ltf"]):
            case.setting_writes.append((offset, 0x02C, lengths[0] | lengths[1] << 16))
        if registers["veto"] != previous["veto"]:
            case.setting_writes.append((offset, 0x030, registers["veto"]))
        if registers["control"] != previous["control"]:
            case.wifi_writes.append((offset, registers["control"]))
        config = dataclasses.replace(base, enable=True, plateau_stf=lengths[0], plateau_ltf=lengths[1],
                                     veto=registers["veto"], ltf_alone=bool(registers["control"] & 2))
        trace = model.run_wifi(i, q, config)
        alone.append(([offset + n for n, _ in trace.detections], [offset + n for n in trace.ltf], trace))
        previous = registers

    def checks(case, events, lane_traces, runs):
        problems = writes_apart(case, events)
        for number, ((i, _, _), offset, (dets, ltfs, _)) in enumerate(zip(slots, offsets, alone)):
            seen = wifi_events(events, offset, offset + len(i))
            if seen != (dets, ltfs):
                problems.append(f"band {number} from {offset}: wifi_det and wifi_ltf at {seen} in the stream, "
                                f"{(dets, ltfs)} alone")
        return problems, []

    case.checks = checks
    return case, alone, offsets


def registers(control=3, plateau_stf=WIFI_PLATEAU_STF, plateau_ltf=WIFI_PLATEAU_LTF, veto=WIFI_VETO):
    return {"control": control, "plateau_stf": plateau_stf, "plateau_ltf": plateau_ltf, "veto": veto}


# lengths of the runs of qualifying samples, which the counter shows only up to 2047
def run_lengths(counts):
    edges = np.diff(np.concatenate(([0], (counts > 0).astype(np.int64), [0])))
    return [int(stop - start) for start, stop in zip(np.flatnonzero(edges == 1), np.flatnonzero(edges == -1))]


# A long training field of LONG_FIELD samples, the long symbol repeated, twice in a band. Its 512-lag plateau
# outlasts the counter, which saturates at 2047.
LONG_FIELD = 3600
LONG_FIELD_STARTS = (500, 5000)
LONG_FIELD_BAND = 9760
PLATEAU_ENDS = (0, 1, 2046, 2047)


def long_field_band(seed):
    band = signals.Band(LONG_FIELD_BAND, seed)
    for start in LONG_FIELD_STARTS:
        wave = signals.ofdm(signals.LTF_VALUES, LONG_FIELD, 1.6) / np.sqrt(52)
        band.add(wave, start, (signals.wifi_channel_mhz(6) - signals.BAND_CENTRE_MHZ) * 1e6, WIFI_RMS * np.sqrt(2))
    return band.samples(NOISE_RMS)


def padded(i, q, length):
    extra = signals.Band(length - len(i), 0).samples(NOISE_RMS)
    return np.concatenate((i, extra[0])), np.concatenate((q, extra[1]))


def ltf_alone_lengths():
    import sweep

    slots = [(*long_field_band(48 + k), registers(plateau_ltf=length)) for k, length in enumerate(PLATEAU_ENDS)]
    slots.append((*padded(*sweep.frame_band(*ALONE_STRONG_FRAME), LONG_FIELD_BAND), registers(plateau_ltf=1)))
    case, alone, offsets = register_slots("ltf_alone_lengths", 48, slots)
    problems = []
    for (_, _, chosen), offset, (dets, ltfs, trace) in zip(slots, offsets, alone):
        length = chosen["plateau_ltf"]
        plateaus = run_lengths(trace.count512)
        reaching = [n for n in plateaus if n >= length] if length else []
        saturated = int((trace.count512 == model.COUNTER_MAX).sum())
        if len(ltfs) != len(reaching) or any(trace.count512[n - offset] != length for n in ltfs):
            problems.append(f"band from {offset}, length {length}: wifi_ltf at {ltfs}, plateaus {plateaus}")
        case.notes.append(f"band from {offset}, WIFI_PLATEAU.LTF {length}: 512-lag plateaus of "
                          f"{', '.join(map(str, plateaus))} samples ({saturated} samples at 2047), wifi_ltf at "
                          f"{', '.join(map(str, ltfs)) or 'none'}, wifi_det at {', '.join(map(str, dets)) or 'none'}")
    long_plateaus = [n for trace in alone[:len(PLATEAU_ENDS)] for n in run_lengths(trace[2].count512) if n > 1000]
    if len(long_plateaus) != 2 * len(PLATEAU_ENDS) or min(long_plateaus) < model.COUNTER_MAX + 100:
        problems.append(f"long-field plateaus {long_plateaus}, each must pass 2047 by 100 samples")
    if problems:
        raise SystemExit("ltf_alone_lengths: FAILED\n  " + "\n  ".join(problems))
    case.notes.insert(0, f"{len(PLATEAU_ENDS)} bands with two long fields of {LONG_FIELD} samples (the long symbol "
                         f"repeated) on channel 6 at {WIFI_RMS} rms from {' and '.join(map(str, LONG_FIELD_STARTS))}, "
                         f"then the strong frame, one band every {LONG_FIELD_BAND} samples, WIFI_CTRL 3 and "
                         f"WIFI_PLATEAU.LTF written with the stream paused at each band")
    pin_ltf(case)
    case.notes.append(f"{LTF_GAP} idle cycles before each wifi_ltf sample and the sample after it")
    return case


# A frame of sweep.py at 500 rms whose long field's 512-lag plateau runs for 704 samples, 1,880 samples after
# the start of its short field's 128-lag plateau. With WIFI_PLATEAU.STF of 1, wifi_det comes at that start,
# and a long-field length of 680 meets the window's last sample, 2,560 samples later.
LATE_FRAME = (8, 0.0, 500, 7866)
LATE_STF = 1
LATE_SLOTS = [(680, 1), (681, 1), (681, 3), (700, 1), (700, 3)]


def ltf_alone_late():
    import sweep

    band = sweep.frame_band(*LATE_FRAME)
    slots = [(*padded(*band, FRAME_SPACING), registers(control, LATE_STF, length)) for length, control in LATE_SLOTS]
    case, alone, offsets = register_slots("ltf_alone_late", 49, slots)
    problems = []
    for (length, control), offset, (dets, ltfs, trace) in zip(LATE_SLOTS, offsets, alone):
        reach = int(np.flatnonzero(trace.count512 == length)[0]) + offset
        if len(dets) != 1:
            problems.append(f"band from {offset}: wifi_det at {dets}")
            continue
        after = reach - dets[0]
        wanted = [reach] if control & 2 or after <= model.LTF_WINDOW else []
        if ltfs != wanted or length - LATE_STF <= 630:
            problems.append(f"band from {offset}: wifi_ltf at {ltfs}, {wanted} wanted")
        case.notes.append(f"band from {offset}: WIFI_PLATEAU.STF {LATE_STF} and LTF {length}, WIFI_CTRL {control}, "
                          f"wifi_det at {dets[0]}, the long field reaches its length {after} samples later, "
                          f"wifi_ltf {'at ' + str(ltfs[0]) if ltfs else 'none'}")
    if problems:
        raise SystemExit("ltf_alone_late: FAILED\n  " + "\n  ".join(problems))
    case.notes.insert(0, f"the frame of sweep.py frames (channel, offset, rms, seed) {LATE_FRAME}, one every "
                         f"{FRAME_SPACING} samples, WIFI_PLATEAU and WIFI_CTRL written with the stream paused")
    pin_ltf(case)
    case.notes.append(f"{LTF_GAP} idle cycles before each wifi_ltf sample and the sample after it")
    return case


# The tone pairs of sweep.py veto with bit 1 set: one seed of every pair and deviation at WIFI_VETO 102, the
# bound up to which the sweep rejects every pair, then at 150, and last the one pair of the sweep that raises
# wifi_ltf at 103.
TONE_VETOES = (102, 150)
TONE_BOUND = 102


def ltf_alone_tones():
    import sweep

    keys = [(first, second, deviation, 5000 + 131 * seed + first) for first, second in sweep.tone_pairs()
            for deviation in (signals.BLE_DEVIATION, -signals.BLE_DEVIATION) for seed in range(4)]
    bands = {key: sweep.tone_pair(*key) for key in keys}
    config = dataclasses.replace(sweep.wifi_config(TONE_BOUND), ltf_alone=True)
    swept = {veto: [key for key in keys if model.run_wifi(*bands[key], dataclasses.replace(config, veto=veto)).ltf]
             for veto in (TONE_BOUND, TONE_BOUND + 1)}
    if swept[TONE_BOUND] or len(swept[TONE_BOUND + 1]) != 1:
        raise SystemExit(f"ltf_alone_tones: FAILED\n  {len(swept[TONE_BOUND])} of {len(keys)} pairs raise wifi_ltf at "
                         f"WIFI_VETO {TONE_BOUND} and {len(swept[TONE_BOUND + 1])} at {TONE_BOUND + 1}, 0 and 1 wanted")
    boundary = swept[TONE_BOUND + 1][0]
    played = [key for key in keys if key[3] == 5000 + key[0]] + [boundary]
    slots = [(*bands[key], registers(veto=veto)) for veto in TONE_VETOES for key in played]
    slots.append((*bands[boundary], registers(veto=TONE_BOUND + 1)))
    case, alone, offsets = register_slots("ltf_alone_tones", 50, slots)
    if any(dets for dets, _, _ in alone):
        raise SystemExit("ltf_alone_tones: FAILED\n  a tone pair raises wifi_det")
    case.notes.append(f"tone pairs of sweep.py veto (first MHz, second MHz, deviation Hz, seed), {len(played) - 1} of "
                      f"seed 0 and {boundary}, {len(played)} bands of {len(bands[boundary][0])} samples played at "
                      + " and then at ".join(f"WIFI_VETO {veto}" for veto in TONE_VETOES)
                      + f", and {boundary} again at {TONE_BOUND + 1}, with WIFI_CTRL 3; WIFI_VETO written with the "
                        f"stream paused at " + ", ".join(str(index) for index, _, _ in case.setting_writes))
    case.notes.append(f"all {len(keys)} pairs of the sweep (4 seeds) with bit 1 set: wifi_ltf from "
                      f"{len(swept[TONE_BOUND])} at WIFI_VETO {TONE_BOUND} and from {len(swept[TONE_BOUND + 1])} at "
                      f"{TONE_BOUND + 1}")
    for number, veto in enumerate(TONE_VETOES):
        some = alone[number * len(played):(number + 1) * len(played)]
        case.notes.append(f"WIFI_VETO {veto}: wifi_ltf from {sum(bool(ltfs) for _, ltfs, _ in some)} of {len(some)} "
                          f"pairs, {sum(len(ltfs) for _, ltfs, _ in some)} in all")
    case.notes.append(f"WIFI_VETO {TONE_BOUND + 1}: wifi_ltf at {alone[-1][1]}")
    pin_ltf(case)
    case.notes.append(f"{LTF_GAP} idle cycles before each wifi_ltf sample and the sample after it")
    return case


# The bands of sweep.py after with bit 1 set: a frame, then the bursts of the failing trials or a tone pair,
# each cut 1,500 samples after the last event that the band raises in any variant below. The bursts and the
# tone pairs are played at WIFI_VETO 66, then the tone pairs again at 150.
AFTER_TAIL = 1500
AFTER_VETOES = (WIFI_VETO, 150)


def ltf_alone_after():
    import sweep

    keys = [("burst", count, seed, start) for count, seeds in sweep.FAILING_SEEDS.items() for seed in seeds
            for start in sweep.AFTER_STARTS]
    keys += [("tones", 0, 9100 + k, start) for k in range(4) for start in sweep.AFTER_STARTS]
    config = dataclasses.replace(sweep.wifi_config(WIFI_VETO), ltf_alone=True)
    bands = {}
    problems = []
    for key in keys:
        i, q = sweep.after_band(key)
        variants = [dataclasses.replace(config, veto=veto, ltf_alone=bit) for veto in AFTER_VETOES for bit in (False, True)]
        full = [model.run_wifi(i, q, variant) for variant in variants]
        last = max(n for trace in full for n in [d for d, _ in trace.detections] + trace.ltf)
        length = -(-(last + AFTER_TAIL) // 160) * 160
        for variant, trace in zip(variants, full):
            cut = model.run_wifi(i[:length], q[:length], variant)
            if (cut.detections, cut.ltf) != (trace.detections, trace.ltf):
                problems.append(f"{key}: the band cut at {length} raises other events")
        bands[key] = (i[:length], q[:length])
    if problems:
        raise SystemExit("ltf_alone_after: FAILED\n  " + "\n  ".join(problems))
    tones = [key for key in keys if key[0] == "tones"]
    slots = [(*bands[key], registers(veto=AFTER_VETOES[0])) for key in keys]
    slots += [(*bands[key], registers(veto=AFTER_VETOES[1])) for key in tones]
    case, alone, offsets = register_slots("ltf_alone_after", 51, slots)
    frame_end = sweep.AFTER_FRAME_START + 2 * sweep.STF_LENGTH + 200
    played = [(key, AFTER_VETOES[0]) for key in keys] + [(key, AFTER_VETOES[1]) for key in tones]
    counts = {}
    for (key, veto), offset, (dets, ltfs, _) in zip(played, offsets, alone):
        count = counts.setdefault((key[0], veto), [0, 0, 0, 0])
        count[0] += 1
        count[1] += not [n for n in ltfs if n < offset + frame_end]
        count[2] += bool([n for n in ltfs if n >= offset + frame_end])
        count[3] += sum(not any(0 <= n - d <= model.LTF_WINDOW for d in dets) for n in ltfs)
    case.notes.append(f"bands of sweep.py after (kind, packets, seed, start), cut {AFTER_TAIL} samples after their "
                      f"last event: " + ", ".join(f"{key} {len(bands[key][0])}" for key in keys))
    case.notes.append(f"played with WIFI_CTRL 3 at WIFI_VETO {AFTER_VETOES[0]}, then the tone pairs again at "
                      f"{AFTER_VETOES[1]}, WIFI_VETO written with the stream paused at "
                      + ", ".join(str(index) for index, _, _ in case.setting_writes))
    for (kind, veto), (number, lost, further, outside) in counts.items():
        case.notes.append(f"{kind} at WIFI_VETO {veto}: {number} bands, the frame's own wifi_ltf missing in {lost}, "
                          f"a further wifi_ltf in {further}, {outside} wifi_ltf more than {model.LTF_WINDOW} samples "
                          f"after a wifi_det")
    pin_ltf(case)
    case.notes.append(f"{LTF_GAP} idle cycles before each wifi_ltf sample and the sample after it")
    return case


# checks

def check_case(case, events, lane_traces, wifi_trace):
    problems = []
    summary = []
    hits = [e for e in events if e.kind == model.KIND_HIT]
    dets = [e for e in events if e.kind == model.KIND_WIFI_DET]
    ltfs = [e for e in events if e.kind == model.KIND_WIFI_LTF]

    # ble hits
    expected = set()
    for packet in case.packets:
        trace = lane_traces[packet.lane]
        window = (trace.times >= packet.aa_end + HIT_DELAY[0]) & (trace.times <= packet.aa_end + HIT_DELAY[1])
        peak = trace.correlation[window].max()
        found = [e for e in hits if e.lane == packet.lane
                 and packet.aa_end + HIT_DELAY[0] <= e.index <= packet.aa_end + HIT_DELAY[1]]
        threshold = case.lane_threshold(packet.lane, packet.aa_end)
        summary.append(f"lane {packet.lane} packet from {packet.start}: peak correlation {peak}, "
                       f"threshold {threshold}, ratio {peak / threshold:.2f}, hit at "
                       f"{[e.index for e in found]} ({[e.index - packet.aa_end for e in found]} after the access address)")
        if len(found) != int(packet.hit):
            problems.append(f"lane {packet.lane}: {len(found)} hits for the packet from {packet.start}, "
                            f"{int(packet.hit)} expected")
        expected.update((packet.lane, e.index) for e in found)
    for lane, trace in lane_traces.items():
        outside = np.ones(len(trace.times), dtype=bool)
        for packet in case.packets:
            if packet.lane == lane:
                outside &= ~((trace.times >= packet.aa_end - 200) & (trace.times <= packet.aa_end + 600))
        if outside.any():
            summary.append(f"lane {lane}: largest correlation away from its packets {trace.correlation[outside].max()}")
    for e in hits:
        if (e.lane, e.index) not in expected:
            problems.append(f"unexpected hit on lane {e.lane} at {e.index}")
    if case.same_instant and len({e.index for e in hits}) != 1:
        problems.append("the hits do not coincide")

    # wifi
    if wifi_trace is not None:
        problems += check_wifi(case, dets, ltfs, wifi_trace, summary)
    elif dets or ltfs:
        problems.append("Wi-Fi events with the detector disabled")
    return problems, summary


def runs(mask):
    count = 0
    out = np.zeros(len(mask), dtype=np.int64)
    for n, value in enumerate(mask):
        count = count + 1 if value else 0
        out[n] = count
    return out


def check_wifi(case, dets, ltfs, trace, summary):
    problems = []
    stf_frames = [f for f in case.frames if f.stf]
    ltf_frames = [f for f in case.frames if f.ltf]
    stf_len = 8 * signals.SAMPLES_PER_US
    claimed = set()
    for frame in stf_frames:
        found = [e for e in dets if frame.start <= e.index < frame.start + stf_len]
        if len(found) != 1:
            problems.append(f"{len(found)} detections in the short training field from {frame.start}")
            continue
        det = found[0]
        claimed.add(det.index)
        measured = det.cfo * 160e6 / 128 / 65536
        summary.append(f"wifi_det at {det.index}, {det.index - frame.start} into the short training field "
                       f"({frame.start + stf_len - det.index} samples to spare), wifi_cfo {det.cfo} "
                       f"= {measured / 1e3:.2f} kHz for {frame.offset_hz / 1e3:.2f} kHz")
        if abs(measured - frame.offset_hz) > frame.tolerance_hz:
            problems.append(f"offset {measured:.0f} Hz for {frame.offset_hz:.0f} Hz")
    stray = []
    for e in dets:
        if e.index not in claimed:
            stray.append(e)
    claimed = set()
    for frame in ltf_frames:
        ltf_start = frame.start + (stf_len if frame.stf else 0)
        found = [n.index for n in ltfs if ltf_start <= n.index < ltf_start + stf_len]
        if len(found) != 1:
            problems.append(f"{len(found)} wifi_ltf in the long training field from {ltf_start}")
            continue
        claimed.add(found[0])
        summary.append(f"wifi_ltf at {found[0]}, {found[0] - ltf_start} into the long training field "
                       f"({ltf_start + stf_len - found[0]} samples to spare)")
    stray += [e for e in ltfs if e.index not in claimed]
    names = {model.KIND_WIFI_DET: "wifi_det", model.KIND_WIFI_LTF: "wifi_ltf"}
    if not case.stray_wifi:
        problems += [f"unexpected {names[e.kind]} at {e.index}" for e in stray]
    for start, end, lanes, _ in case.trials:
        found = [e for e in stray if start <= e.index < end + MULTI_GAP]
        if found:
            summary.append(f"trial of {len(lanes)} packets from {start} on lanes {lanes}: "
                           + ", ".join(f"false {names[e.kind]} at {e.index}" for e in found))
    for count in sorted({len(lanes) for _, _, lanes, _ in case.trials}):
        spans = [(start, end + MULTI_GAP) for start, end, lanes, _ in case.trials if len(lanes) == count]
        false_ltf = sum(any(start <= e.index < stop for e in stray if e.kind == model.KIND_WIFI_LTF)
                        for start, stop in spans)
        false_det = sum(any(start <= e.index < stop for e in stray if e.kind == model.KIND_WIFI_DET)
                        for start, stop in spans)
        longest = max(trace.count512[start:stop].max() for start, stop in spans)
        summary.append(f"{count}-packet trials: false wifi_ltf in {false_ltf} of {len(spans)}, "
                       f"false wifi_det in {false_det} of {len(spans)}, longest 512-lag plateau {longest}")

    # plateau counts where no event is wanted
    inside128 = np.zeros(len(trace.count128), dtype=bool)
    inside512 = np.zeros(len(trace.count512), dtype=bool)
    for frame in stf_frames:
        inside128[frame.start:frame.start + stf_len + 200] = True
    for frame in ltf_frames:
        ltf_start = frame.start + (stf_len if frame.stf else 0)
        inside512[ltf_start + 512:ltf_start + stf_len + 300] = True
    if (~inside128).any():
        summary.append(f"longest 128-lag plateau away from short training fields "
                       f"{trace.count128[~inside128].max()} of {WIFI_PLATEAU_STF}")
    if (~inside512).any():
        summary.append(f"longest 512-lag plateau away from long training fields "
                       f"{trace.count512[~inside512].max()} of {WIFI_PLATEAU_LTF}")
    if inside128.any():
        summary.append(f"longest 128-lag plateau in short training fields {trace.count128[inside128].max()}")
    if inside512.any():
        summary.append(f"longest 512-lag plateau in long training fields {trace.count512[inside512].max()}")
    summary.append(f"largest tone correlation {max(trace.veto32.max(), trace.veto64.max())}, "
                   f"threshold {4 * WIFI_VETO} (WIFI_VETO {WIFI_VETO})")
    for frame in case.frames:
        inside = slice(frame.start + 256, frame.start + (2 if frame.stf and frame.ltf else 1) * stf_len)
        summary.append(f"largest tone correlation in the preamble from {frame.start}: "
                       f"{max(trace.veto32[inside].max(), trace.veto64[inside].max())}")
    if case.weak_tail:
        end = case.frames[-1].end
        unguarded = (trace.lag512.passes & ~trace.vetoed & (trace.lag512.power >= WIFI_RMIN512)
                     & ~trace.lag128.qualifies)
        summary.append(f"after the strong frame ends at {end}: longest 512-lag plateau "
                       f"{trace.count512[end:].max()}, {runs(unguarded)[end:].max()} without the stored power rule")
    return problems


# files

def stimulus_lines(case, i, q):
    lines = []
    junk = np.random.default_rng(case.seed + 2000)
    gaps = case.gaps or [0] * len(i)
    for n in range(len(i)):
        for _ in range(gaps[n]):
            lines.append(f"{int(junk.integers(0, 1 << 24)):07x}")
        lines.append(f"{1 << 24 | (int(i[n]) & 0xFFF) << 12 | (int(q[n]) & 0xFFF):07x}")
    return lines


# WIFI_CTRL at each sample of the stream
def wifi_control(case, length):
    control = np.full(length, int(case.wifi) | int(case.ltf_alone) << 1)
    for index, data in case.wifi_writes:
        control[index:] = data & 3
    return control


# WIFI_PLATEAU's lengths and WIFI_VETO at each sample of the stream
def wifi_settings(case, config, length):
    values = {name: np.full(length, getattr(config, name)) for name in ("plateau_stf", "plateau_ltf", "veto")}
    for index, address, data in sorted(case.setting_writes, key=lambda write: write[0]):
        assert address in (0x02C, 0x030), f"write of {address:03x} with the stream paused"
        written = model.decode_registers([(address, data)]).wifi
        for name in ("plateau_stf", "plateau_ltf") if address == 0x02C else ("veto",):
            values[name][index:] = getattr(written, name)
    return values


# Each stretch with bit 0 set is one run of the detector from its own enable, since a write that leaves
# bit 0 set is no new enable. Bit 1, the lengths and the veto threshold are read at every sample. Returns
# the events and the runs' traces with their first samples.
def run_wifi_writes(case, i, q, config):
    control = wifi_control(case, len(i))
    settings = wifi_settings(case, config, len(i))
    edges = np.diff(np.concatenate(([0], control & 1, [0])))
    wifi = dataclasses.replace(config, enable=True)
    events = []
    runs = []
    for start, stop in zip(np.flatnonzero(edges == 1), np.flatnonzero(edges == -1)):
        trace = model.run_wifi(i[:stop], q[:stop], wifi, int(start), alone=(control[start:stop] & 2) > 0,
                               settings={name: values[start:stop] for name, values in settings.items()})
        events += [model.Event(model.KIND_WIFI_DET, n, 0, cfo) for n, cfo in trace.detections]
        events += [model.Event(model.KIND_WIFI_LTF, n) for n in trace.ltf]
        runs.append((int(start), trace))
    return events, runs


def run_model(case, i, q):
    writes = case.registers()
    config = model.decode_registers(writes)
    if case.wifi_writes or case.setting_writes:
        assert not case.segments, "lane segments and Wi-Fi writes in one case"
        config.wifi.enable = False
        events, lane_traces, _ = model.run_block(i, q, config)
        wifi_events, runs = run_wifi_writes(case, i, q, config.wifi)
        return writes, (sorted(events + wifi_events, key=model.Event.key), lane_traces, runs)
    if not case.segments:
        return writes, model.run_block(i, q, config)
    config.lane_enable = 0
    events, lane_traces, wifi_trace = model.run_block(i, q, config)
    for lane in sorted(case.lanes):
        parts = []
        for start, stop, threshold in case.lane_segments(lane):
            config.lanes[lane].thresh = model.wrap_signed(threshold & 0xFFF, 12)
            parts.append(model.run_lane(i[:stop], q[:stop], config.lanes[lane], start))
        lane_traces[lane] = model.LaneTrace(*(np.concatenate([getattr(part, name) for part in parts], axis=-1)
                                              for name in ("times", "z", "soft", "correlation", "hits")))
        events += [model.Event(model.KIND_HIT, int(n), lane) for n in lane_traces[lane].hits]
    events.sort(key=model.Event.key)
    return writes, (events, lane_traces, wifi_trace)


def write_case(case, directory):
    i, q = case.stream()
    writes, (events, lane_traces, wifi_trace) = run_model(case, i, q)
    problems, summary = (case.checks or check_case)(case, events, lane_traces, wifi_trace)

    folder = directory / case.name
    folder.mkdir(parents=True, exist_ok=True)
    stim = stimulus_lines(case, i, q)
    (folder / "stim.hex").write_text("\n".join(stim) + "\n")
    config_lines = [f"{address:03x}{data & 0xFFFFFFFF:08x}" for address, data in writes] + ["fff00000000"]
    (folder / "config.hex").write_text("\n".join(config_lines) + "\n")
    pause_lines = [f"{index:08x}{address:03x}{data & 0xFFFFFFFF:08x}" for index, address, data in case.paused_writes()]
    (folder / "pause.hex").write_text("\n".join(pause_lines + ["fffffffffff00000000"]) + "\n")
    expect_lines = [f"{e.word():016x}" for e in events] + ["f000000000000000"]
    (folder / "expect.hex").write_text("\n".join(expect_lines) + "\n")

    names = {model.KIND_HIT: "ble hit", model.KIND_WIFI_DET: "wifi_det", model.KIND_WIFI_LTF: "wifi_ltf"}
    text = [f"samples {len(i)}, clock cycles {len(stim)}",
            "lanes " + (", ".join(f"{lane}: {mhz} MHz aa {aa:08x}" for lane, (mhz, aa) in sorted(case.lanes.items()))
                        or "none"),
            f"wifi detector {'enabled' if case.wifi else 'disabled'}"]
    text += case.notes
    text += [f"{names[e.kind]} index {e.index}" + (f" lane {e.lane}" if e.kind == model.KIND_HIT else "")
             + (f" cfo {e.cfo}" if e.kind == model.KIND_WIFI_DET else "") for e in events]
    text += summary
    (folder / "summary.txt").write_text("\n".join(text) + "\n")
    return problems, text


CASES = [workload, ble_adjacent, ble_tone, wifi_channels, wifi_legacy, wifi_tail, two_tones, ble_basic,
         lane_enable, wifi_levels, wifi_center, ble_multi]
# made only when named, as in gen_cases.py --out DIR ble_false_ltf; not part of tests/cases
NAMED_CASES = [ble_false_ltf, ltf_alone_weak, ltf_alone_false, ltf_alone_writes, ltf_alone_probe, ltf_alone_edge,
               ltf_alone_lengths, ltf_alone_late, ltf_alone_tones, ltf_alone_after]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=CASES_DIR)
    parser.add_argument("--verbose", action="store_true")
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()
    unknown = [name for name in args.names if name not in [make.__name__ for make in CASES + NAMED_CASES]]
    if unknown:
        parser.error(f"no case {', '.join(unknown)}")
    failed = 0
    for make in CASES + NAMED_CASES:
        if make in NAMED_CASES and make.__name__ not in args.names or args.names and make.__name__ not in args.names:
            continue
        case = make()
        problems, text = write_case(case, args.out)
        print(f"{case.name}: {'ok' if not problems else 'FAILED'}")
        if args.verbose:
            print("  " + "\n  ".join(text))
        for problem in problems:
            print(f"  {problem}")
        failed += bool(problems)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
