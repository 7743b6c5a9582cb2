import argparse
import sys
import time
from multiprocessing import Pool

import numpy as np

import gen_cases as cases
import pdet_model as model
import signals

STF_LENGTH = 8 * signals.SAMPLES_PER_US
PREAMBLE_START = 500
PREAMBLE_LENGTH = 4500
WIFI_OFFSETS = (0.0, 40e3, -60e3, 100e3)
TONE_LENGTH = 3200
VETO_LIMIT = 511


# ltf_window None is release 1.1, which raised wifi_ltf with no wifi_det before it
WINDOW = {"value": model.LTF_WINDOW}


def wifi_config(veto, ltf_window="default", thresh512=cases.WIFI_T512, ltf_alone=False):
    if ltf_window == "default":
        ltf_window = WINDOW["value"]
    return model.WifiConfig(enable=True, thresh128=cases.WIFI_T128, thresh512=thresh512,
                            rmin128=cases.WIFI_RMIN128, rmin512=cases.WIFI_RMIN512,
                            plateau_stf=cases.WIFI_PLATEAU_STF, plateau_ltf=cases.WIFI_PLATEAU_LTF, veto=veto,
                            ltf_window=ltf_window, ltf_alone=ltf_alone)


def old_and_new(i, q, veto=cases.WIFI_VETO, thresh512=cases.WIFI_T512):
    """Traces without the long-field window (release 1.1) and with it."""
    return (model.run_wifi(i, q, wifi_config(veto, None, thresh512)),
            model.run_wifi(i, q, wifi_config(veto, model.LTF_WINDOW, thresh512)))


# signals

def preamble(channel, offset_hz, seed):
    band = signals.Band(PREAMBLE_LENGTH, seed)
    wave = signals.wifi_preamble(3, np.random.default_rng(seed))
    rf_hz = (signals.wifi_channel_mhz(channel) - signals.BAND_CENTRE_MHZ) * 1e6 + offset_hz
    band.add(wave, PREAMBLE_START, rf_hz, cases.WIFI_RMS * np.sqrt(2))
    return band.samples(cases.NOISE_RMS)


def tone_pair(first_mhz, second_mhz, deviation_hz, seed):
    band = signals.Band(TONE_LENGTH + 800, seed)
    for rf_mhz in (first_mhz, second_mhz):
        wave = signals.tone(TONE_LENGTH, deviation_hz)
        band.add(wave, 300, (rf_mhz - signals.BAND_CENTRE_MHZ) * 1e6, cases.BLE_AMPLITUDE)
    return band.samples(cases.NOISE_RMS)


def tone_pairs():
    grid = range(2402, 2481, 2)
    return [(first, first + spacing) for spacing in (4, 6) for first in grid if first + spacing <= 2480]


# thresholds

def preamble_passes(i, q, veto):
    trace = model.run_wifi(i, q, wifi_config(veto))
    ltf_start = PREAMBLE_START + STF_LENGTH
    return ([n for n, _ in trace.detections] and all(PREAMBLE_START <= n < ltf_start for n, _ in trace.detections)
            and len(trace.detections) == 1 and len(trace.ltf) == 1
            and ltf_start <= trace.ltf[0] < ltf_start + STF_LENGTH)


def tones_rejected(i, q, veto):
    trace = model.run_wifi(i, q, wifi_config(veto))
    return not trace.detections and not trace.ltf


# the veto grows monotonically as WIFI_VETO falls, so bisection finds each bound
def lowest_passing(i, q):
    low, high = 0, VETO_LIMIT
    if not preamble_passes(i, q, high):
        return None
    while low < high:
        middle = (low + high) // 2
        if preamble_passes(i, q, middle):
            high = middle
        else:
            low = middle + 1
    return low


def highest_rejecting(i, q):
    low, high = 0, VETO_LIMIT
    while low < high:
        middle = (low + high + 1) // 2
        if tones_rejected(i, q, middle):
            low = middle
        else:
            high = middle - 1
    return low


def preamble_job(key):
    channel, offset_hz, seed = key
    return key, lowest_passing(*preamble(channel, offset_hz, seed))


def tone_job(key):
    first, second, deviation_hz, seed = key
    i, q = tone_pair(first, second, deviation_hz, seed)
    trace = model.run_wifi(i, q, wifi_config(VETO_LIMIT))
    settled = trace.veto32[300 + model.VETO_WINDOW + 32:300 + TONE_LENGTH]
    return key, highest_rejecting(i, q), int(settled.min()), int(settled.max())


def sweep_veto(pool, seeds):
    preambles = [(channel, offset, 1000 + 97 * seed + channel)
                 for channel in range(1, 14) for offset in WIFI_OFFSETS for seed in range(seeds)]
    tones = [(first, second, deviation, 5000 + 131 * seed + first)
             for first, second in tone_pairs() for deviation in (signals.BLE_DEVIATION, -signals.BLE_DEVIATION)
             for seed in range(seeds)]
    needed = pool.map(preamble_job, preambles)
    rejected = pool.map(tone_job, tones)
    missed = [key for key, value in needed if value is None]
    if missed:
        print(f"preambles missed at every threshold: {missed}")
        return 1
    by_channel = {}
    for (channel, _, _), value in needed:
        by_channel[channel] = max(by_channel.get(channel, 0), value)
    lowest = max(value for _, value in needed)
    highest = min(value for _, value, _, _ in rejected)
    print(f"{len(needed)} preambles (channels 1 to 13, offsets {', '.join(f'{o / 1e3:+.0f}' for o in WIFI_OFFSETS)} kHz, "
          f"{seeds} seeds) pass from WIFI_VETO {lowest}")
    print("  by channel " + ", ".join(f"{channel}: {value}" for channel, value in sorted(by_channel.items())))
    print(f"{len(rejected)} tone pairs ({len(tone_pairs())} positions 4 or 6 MHz apart, +-250 kHz, {seeds} seeds) "
          f"are rejected up to WIFI_VETO {highest}")
    print(f"  settled |V_32| of the pairs {min(r[2] for r in rejected)} to {max(r[3] for r in rejected)}")
    worst = sorted(rejected, key=lambda r: r[1])[:3]
    print("  lowest " + ", ".join(f"{key[0]}/{key[1]} MHz {key[2] / 1e3:+.0f} kHz: {value}" for key, value, _, _ in worst))
    print(f"programmed {cases.WIFI_VETO}: {cases.WIFI_VETO - lowest} above the preambles, "
          f"{highest - cases.WIFI_VETO} below the tone pairs")
    return 0 if lowest <= cases.WIFI_VETO <= highest else 1


# multi-packet BLE

# The band of one free trial: packets on any of the 40 BLE channels, with random access addresses, starting
# within 8 us of each other. gen_cases.py's ble_false_ltf case replays these bands, so keep them as they are.
def free_band(count, seed):
    rng = np.random.default_rng(seed)
    channels = rng.choice(40, size=count, replace=False)
    delays = rng.integers(0, 8 * signals.BLE_SYMBOL, size=count)
    band = signals.Band(cases.multi_trial_length() + 2000, seed)
    packets = []
    for channel, delay in zip(channels, delays):
        aa = int(rng.integers(0, 1 << 32))
        bits = signals.ble_packet_bits(aa, [int(b) for b in rng.integers(0, 2, cases.MULTI_PAYLOAD)])
        rf_mhz = signals.ble_channel_mhz(int(channel))
        band.add(signals.gfsk(bits), 1000 + int(delay), (rf_mhz - signals.BAND_CENTRE_MHZ) * 1e6, cases.BLE_AMPLITUDE)
        packets.append((rf_mhz, 1000 + int(delay)))
    i, q = band.samples(cases.NOISE_RMS)
    return i, q, packets


def free_seed(count, seed):
    return 20000 + 1000 * count + seed


def free_trial(key):
    count, seed = key
    i, q, packets = free_band(count, seed)
    old, new = old_and_new(i, q)
    alone = model.run_wifi(i, q, wifi_config(cases.WIFI_VETO, model.LTF_WINDOW, ltf_alone=True))
    return (key, packets, old.ltf, new.ltf, len(old.detections), len(new.detections),
            int(old.count512.max()), int(old.count128.max()), alone.ltf)


def trials_like_case(count, number, seed):
    case = cases.ble_multi({count: number}, seed)
    i, q = case.band.samples(cases.NOISE_RMS)
    found = []
    longest = 0
    for trace in old_and_new(i, q):
        found.append(0)
        for start, end, _, _ in case.trials:
            stop = end + cases.MULTI_GAP
            found[-1] += any(start <= n < stop for n in trace.ltf)
            longest = max(longest, int(trace.count512[start:stop].max()))
    return count, number, found, longest, len(trace.detections)


def sweep_multi(pool, trials, case_trials):
    began = time.time()
    print(f"trials as in the case (lanes on channels {', '.join(str(c) for c in cases.MULTI_CHANNELS)}, seed 24)")
    for count, number, found, longest, detections in pool.starmap(trials_like_case, [(2, case_trials, 24), (3, case_trials, 24)]):
        print(f"  {count} packets: false wifi_ltf in {found[0]} of {number} without the window (release 1.1), "
              f"{found[1]} with it, wifi_det {detections}, longest 512-lag plateau {longest}")
    print("trials on any of the 40 BLE channels with random access addresses, seeds 20000 + 1000 * count + seed")
    failing = {}
    left = 0
    differ = 0
    for count in (2, 3, 4):
        results = pool.map(free_trial, [(count, free_seed(count, seed)) for seed in range(trials)])
        old = [r for r in results if r[2]]
        new = [r for r in results if r[3]]
        alone = [r for r in results if r[8]]
        unlike = [r for r in results if r[8] != r[2]]
        left += len(new)
        differ += len(unlike)
        failing[count] = [r[0][1] for r in old]
        print(f"  {count} packets: false wifi_ltf in {len(old)} of {trials} without the window (release 1.1), "
              f"{len(new)} with it, {len(alone)} with WIFI_CTRL bit 1 set; "
              f"wifi_det {sum(r[4] for r in results)} and {sum(r[5] for r in results)}, "
              f"longest 512-lag plateau {max(r[6] for r in results)}, longest 128-lag plateau {max(r[7] for r in results)}")
        for key, packets, ltf, _, _, _, longest, _, _ in old:
            first = min(start for _, start in packets)
            print(f"    seed {key[1]}: packets {', '.join(f'{mhz} MHz from {start}' for mhz, start in packets)}, "
                  f"wifi_ltf at {ltf} ({(ltf[0] - first) / signals.BLE_SYMBOL:.1f} bits after the first start), "
                  f"plateau {longest}")
        for key, _, _, ltf, _, _, _, _, _ in new:
            print(f"    seed {key[1]}: wifi_ltf at {ltf} with the window")
        for key, _, old_ltf, _, _, _, _, _, ltf in unlike:
            print(f"    seed {key[1]}: wifi_ltf at {ltf} with bit 1 set, {old_ltf} without the window")
    print("failing seeds without the window: " + "; ".join(f"{count} packets: {', '.join(map(str, seeds)) or 'none'}"
                                                           for count, seeds in failing.items()))
    print(f"{sum(len(seeds) for seeds in failing.values())} trials raise a false wifi_ltf without the window, "
          f"{left} with it; with WIFI_CTRL bit 1 set {differ} differ from release 1.1")
    print(f"multi sweep took {time.time() - began:.0f} s")
    return 1 if left or differ else 0


# real frames

FRAME_LEVELS = ((300, cases.WIFI_T512), (500, cases.WIFI_T512), (20, 160), (23, 160), (26, 160), (29, 160))
FRAME_LENGTH = 5200


# The band of one frame of the sweep. gen_cases.py's wifi_weak_alone and ltf_alone cases replay these bands,
# so keep them as they are.
def frame_band(channel, offset_hz, rms, seed):
    band = signals.Band(FRAME_LENGTH, seed)
    wave = signals.wifi_preamble(2, np.random.default_rng(seed))
    rf_hz = (signals.wifi_channel_mhz(channel) - signals.BAND_CENTRE_MHZ) * 1e6 + offset_hz
    band.add(wave, PREAMBLE_START, rf_hz, rms * np.sqrt(2))
    return band.samples(cases.NOISE_RMS)


def frame_seed(channel, rms, seed):
    return 7000 + 131 * seed + 13 * channel + rms


def frame_job(key):
    channel, offset_hz, rms, thresh512, seed = key
    i, q = frame_band(channel, offset_hz, rms, seed)
    old, new = old_and_new(i, q, thresh512=thresh512)
    alone = model.run_wifi(i, q, wifi_config(cases.WIFI_VETO, model.LTF_WINDOW, thresh512, ltf_alone=True))
    return key, old.detections, old.ltf, new.detections, new.ltf, alone.detections, alone.ltf


# Below the levels of the cases the short field no longer raises wifi_det while the long field
# still passes at lag 512, so the window costs those frames their wifi_ltf. Reported, not judged.
WEAK_LEVELS = ((8, 160), (10, 160), (12, 160), (14, 160), (16, 160), (18, 160))


def sweep_frames(pool, seeds):
    began = time.time()
    weak = pool.map(frame_job, [(channel, offset, rms, thresh512, frame_seed(channel, rms, seed))
                                for channel in range(1, 14) for offset in WIFI_OFFSETS
                                for rms, thresh512 in WEAK_LEVELS for seed in range(seeds)])
    print("below the cases' levels, frames with wifi_det, and with wifi_ltf without the window (release 1.1), "
          "with it, and with WIFI_CTRL bit 1 set")
    for rms, thresh512 in WEAK_LEVELS:
        some = [r for r in weak if r[0][2] == rms]
        print(f"  {rms} rms: wifi_det {sum(bool(r[3]) for r in some)}, wifi_ltf {sum(bool(r[2]) for r in some)}, "
              f"{sum(bool(r[4]) for r in some)} and {sum(bool(r[6]) for r in some)} of {len(some)}")
    # bit 1 set gives release 1.1's events
    unlike = [r for r in weak if r[1] != r[5] or r[2] != r[6]]
    for r in unlike:
        print(f"  BIT 1 DIFFERS channel {r[0][0]} offset {r[0][1] / 1e3:+.0f} kHz {r[0][2]} rms seed {r[0][4]}: "
              f"without the window {r[1]} {r[2]}, with bit 1 set {r[5]} {r[6]}")
    keys = [(channel, offset, rms, thresh512, frame_seed(channel, rms, seed))
            for channel in range(1, 14) for offset in WIFI_OFFSETS for rms, thresh512 in FRAME_LEVELS
            for seed in range(seeds)]
    results = pool.map(frame_job, keys)
    differ = [r for r in results if r[1] != r[3] or r[2] != r[4]]
    print(f"{len(results)} legacy preambles: channels 1 to 13, offsets "
          f"{', '.join(f'{o / 1e3:+.0f}' for o in WIFI_OFFSETS)} kHz, {seeds} seeds, at "
          + ", ".join(f"{rms} rms (lag 512 threshold {thresh512})" for rms, thresh512 in FRAME_LEVELS))
    ltf_start = PREAMBLE_START + STF_LENGTH
    for rms, thresh512 in FRAME_LEVELS:
        some = [r for r in results if r[0][2] == rms]
        dets = sum(len(r[3]) == 1 and PREAMBLE_START <= r[3][0][0] < ltf_start for r in some)
        ltfs = sum(len(r[4]) == 1 and ltf_start <= r[4][0] < ltf_start + STF_LENGTH for r in some)
        gaps = [r[4][0] - r[3][0][0] for r in some if r[3] and r[4]]
        print(f"  {rms} rms: wifi_det in the short field {dets} of {len(some)}, wifi_ltf in the long field "
              f"{ltfs} of {len(some)}, other events {sum(len(r[3]) + len(r[4]) for r in some) - dets - ltfs}, "
              f"wifi_ltf {min(gaps, default=0)} to {max(gaps, default=0)} samples after wifi_det")
    for key, old_det, old_ltf, new_det, new_ltf, _, _ in differ:
        print(f"  DIFFERS channel {key[0]} offset {key[1] / 1e3:+.0f} kHz {key[2]} rms seed {key[4]}: "
              f"without the window wifi_det {old_det} wifi_ltf {old_ltf}, with it {new_det} {new_ltf}")
    print(f"{len(differ)} of {len(results)} frames differ with the window")
    print(f"frame sweep took {time.time() - began:.0f} s")
    return 1 if differ or unlike else 0


# BLE bursts and tone pairs just after a real frame, which the window alone does not stop
AFTER_FRAME_START = 400
AFTER_STARTS = (3000, 3400, 3800, 4200)
AFTER_WINDOWS = (None, 4095, model.LTF_WINDOW)


# The band of one case of the after-frame sweep. gen_cases.py's ltf_alone_after case replays these bands,
# so keep them as they are.
def after_band(key):
    kind, count, seed, start = key
    length = start + cases.multi_trial_length() + 2000
    band = signals.Band(length, seed)
    if kind == "burst":
        rng = np.random.default_rng(seed)
        channels = rng.choice(40, size=count, replace=False)
        delays = rng.integers(0, 8 * signals.BLE_SYMBOL, size=count)
        for channel, delay in zip(channels, delays):
            aa = int(rng.integers(0, 1 << 32))
            bits = signals.ble_packet_bits(aa, [int(b) for b in rng.integers(0, 2, cases.MULTI_PAYLOAD)])
            rf_mhz = signals.ble_channel_mhz(int(channel))
            band.add(signals.gfsk(bits), start - 1000 + int(delay), (rf_mhz - signals.BAND_CENTRE_MHZ) * 1e6,
                     cases.BLE_AMPLITUDE)
    else:
        for rf_mhz in (2420, 2424):
            band.add(signals.tone(1500, signals.BLE_DEVIATION), start, (rf_mhz - signals.BAND_CENTRE_MHZ) * 1e6,
                     cases.BLE_AMPLITUDE)
    wave = signals.wifi_preamble(0, np.random.default_rng(seed))
    band.add(wave, AFTER_FRAME_START, (signals.wifi_channel_mhz(6) - signals.BAND_CENTRE_MHZ) * 1e6,
             cases.WIFI_RMS * np.sqrt(2))
    return band.samples(cases.NOISE_RMS)


def after_job(key):
    i, q = after_band(key)
    frame_end = AFTER_FRAME_START + STF_LENGTH + STF_LENGTH
    found = []
    for window, bit in [(window, False) for window in AFTER_WINDOWS] + [(model.LTF_WINDOW, True)]:
        trace = model.run_wifi(i, q, wifi_config(cases.WIFI_VETO, window, ltf_alone=bit))
        own = [n for n in trace.ltf if n < frame_end + 200]
        found.append((len(own), len(trace.ltf) - len(own)))
    return key, found


def sweep_after(pool, failing):
    began = time.time()
    keys = [("burst", count, seed, start) for count, seeds in failing.items() for seed in seeds
            for start in AFTER_STARTS]
    keys += [("tones", 0, 9100 + k, start) for k in range(4) for start in AFTER_STARTS]
    results = pool.map(after_job, keys)
    print(f"a legacy preamble on channel 6 from sample {AFTER_FRAME_START}, then the bursts of the "
          f"{sum(len(s) for s in failing.values())} failing trials or a tone pair at 2420 and 2424 MHz, "
          f"starting at {', '.join(map(str, AFTER_STARTS))}")
    worst = 0
    variants = [(f"window {window}" if window else "no window (release 1.1)", window == model.LTF_WINDOW)
                for window in AFTER_WINDOWS]
    for index, (name, judged) in enumerate(variants + [("WIFI_CTRL bit 1 set", False)]):
        for kind in ("burst", "tones"):
            some = [r for r in results if r[0][0] == kind]
            lost = sum(r[1][index][0] == 0 for r in some)
            extra = sum(r[1][index][1] > 0 for r in some)
            print(f"  {name}, {kind}: the frame's own wifi_ltf missing in {lost} of {len(some)}, "
                  f"a further wifi_ltf in {extra}")
            if judged:
                worst += extra
    print(f"after-frame sweep took {time.time() - began:.0f} s")
    return 1 if worst else 0


FAILING_SEEDS = {3: [23212, 23665, 23735, 23839, 24169, 24526, 24840, 24949, 25042],
                 4: [24043, 24243, 24766, 24779, 24823, 25590, 25620, 25661, 25680, 25743]}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("what", choices=["veto", "multi", "frames", "after"])
    parser.add_argument("--seeds", type=int, default=4)
    parser.add_argument("--trials", type=int, default=256)
    parser.add_argument("--case-trials", type=int, default=256)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--no-window", action="store_true", help="veto sweep of release 1.1, without the long-field window")
    args = parser.parse_args()
    if args.no_window:
        WINDOW["value"] = None
    with Pool(args.threads) as pool:
        if args.what == "veto":
            return sweep_veto(pool, args.seeds)
        if args.what == "frames":
            return sweep_frames(pool, args.seeds)
        if args.what == "after":
            return sweep_after(pool, FAILING_SEEDS)
        return sweep_multi(pool, args.trials, args.case_trials)


if __name__ == "__main__":
    sys.exit(main())
