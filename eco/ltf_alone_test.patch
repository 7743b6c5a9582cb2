diff --git a/model/gen_cases.py b/model/gen_cases.py
index 55caca8..d13d0c6 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1,4 +1,5 @@
 import argparse
+import dataclasses
 import sys
 from dataclasses import dataclass, field
 from pathlib import Path
@@ -82,6 +83,11 @@ class Case:
     segments: dict = field(default_factory=dict)
     plays: list = None
     wifi_thresh512: int = WIFI_T512
+    ltf_alone: bool = False
+    # WIFI_CTRL writes made with the stream paused, as (sample index, value)
+    wifi_writes: list = field(default_factory=list)
+    # a case's own check of the model's events, in place of check_case
+    checks: object = None
 
     def __post_init__(self):
         self.band = signals.Band(self.length, self.seed)
@@ -151,7 +157,7 @@ class Case:
         writes.append((0x02C, WIFI_PLATEAU_STF | WIFI_PLATEAU_LTF << 16))
         writes.append((0x030, WIFI_VETO))
         writes.append((0x004, sum(1 << lane for lane in self.lanes if self.lane_segments(lane)[0][0] == 0)))
-        writes.append((0x008, int(self.wifi)))
+        writes.append((0x008, int(self.wifi) | int(self.ltf_alone) << 1))
         return writes
 
     # writes made with the stream paused, disables first and enables last
@@ -173,7 +179,8 @@ class Case:
             if starting:
                 enabled |= {lane for lane, _ in starting}
                 writes.append((index, 0x004, sum(1 << k for k in enabled)))
-        return writes
+        writes += [(index, 0x008, data) for index, data in self.wifi_writes]
+        return sorted(writes, key=lambda write: write[0])
 
 
 # cases
@@ -426,12 +433,16 @@ class SplicedBand(signals.Band):
 # played sample for sample as the sweep made it (channels, starts, access addresses, payload bits, phases and
 # noise), one every FALSE_LTF_SPACING samples. The lanes are off. Every trial must behave as it does alone; without
 # the window each of the listed ones must still raise a false wifi_ltf, and with it no trial raises a Wi-Fi event.
+def false_ltf_trials():
+    trials = [(count, seed, True) for count, seeds in FALSE_LTF_SEEDS.items() for seed in seeds]
+    return trials + [(count, FALSE_LTF_RANDOM_SEED + 1000 * count + k, False)
+                      for count, number in FALSE_LTF_RANDOM.items() for k in range(number)]
+
+
 def ble_false_ltf():
     import sweep
 
-    trials = [(count, seed, True) for count, seeds in FALSE_LTF_SEEDS.items() for seed in seeds]
-    trials += [(count, FALSE_LTF_RANDOM_SEED + 1000 * count + k, False)
-               for count, number in FALSE_LTF_RANDOM.items() for k in range(number)]
+    trials = false_ltf_trials()
     case = Case("ble_false_ltf", FALSE_LTF_SPACING * len(trials), 45)
     case.wifi = True
     case.band = SplicedBand(case.length, case.seed)
@@ -497,6 +508,213 @@ def ble_false_ltf():
     return case
 
 
+# WIFI_CTRL bit 1
+
+ALONE_LEVELS = (14, 16)
+ALONE_THRESH512 = 160
+# A frame band of sweep.py has 5,200 samples. Each slot starts at a multiple of 160 samples, so the stored power
+# keeps the phase that it has in the frame alone.
+FRAME_SPACING = 5280
+# no WIFI_CTRL write this near an event, so that no sample in the pipeline meets the write
+WRITE_MARGIN = 32
+
+
+def pin_ltf(case):
+    _, (events, _, _) = run_model(case, *case.stream())
+    case.gaps = [0] * case.stream_length()
+    for e in events:
+        if e.kind == model.KIND_WIFI_LTF:
+            case.gaps[e.index] = LTF_GAP
+            case.gaps[e.index + 1] = LTF_GAP
+
+
+def wifi_events(events, start, stop):
+    return ([e.index for e in events if e.kind == model.KIND_WIFI_DET and start <= e.index < stop],
+            [e.index for e in events if e.kind == model.KIND_WIFI_LTF and start <= e.index < stop])
+
+
+def writes_apart(case, events):
+    return [f"WIFI_CTRL write at {index} is {abs(e.index - index)} samples from an event"
+            for index, _ in case.wifi_writes for e in events if abs(e.index - index) < WRITE_MARGIN]
+
+
+# Bands played twice, first with bit 1 set and then, after a write of 1 to WIFI_CTRL with the detector running,
+# with it clear. In each pass every band must raise the events that it raises alone, and with bit 1 set those
+# are the events of release 1.1.
+def two_passes(name, seed, bands, spacing, thresh512):
+    pass_length = spacing * len(bands)
+    case = Case(name, pass_length, seed)
+    case.wifi = True
+    case.ltf_alone = True
+    case.wifi_thresh512 = thresh512
+    case.band = SplicedBand(pass_length, seed)
+    case.plays = [(0, pass_length), (0, pass_length)]
+    case.wifi_writes = [(pass_length, 1)]
+    config = model.decode_registers(case.registers()).wifi
+    alone = []
+    for number, (i, q) in enumerate(bands):
+        offset = number * spacing
+        case.band.paste(offset, i, q)
+        found = {}
+        for window, bit in ((None, False), (model.LTF_WINDOW, True), (model.LTF_WINDOW, False)):
+            trace = model.run_wifi(i, q, dataclasses.replace(config, ltf_window=window, ltf_alone=bit))
+            found[window, bit] = ([offset + n for n, _ in trace.detections], [offset + n for n in trace.ltf])
+        alone.append(found)
+
+    def checks(case, events, lane_traces, runs):
+        problems = writes_apart(case, events)
+        for number, found in enumerate(alone):
+            if found[model.LTF_WINDOW, True] != found[None, False]:
+                problems.append(f"band {number} alone: {found[model.LTF_WINDOW, True]} with bit 1 set, "
+                                f"{found[None, False]} without the window")
+            for part, bit in ((0, True), (1, False)):
+                start = number * spacing + part * pass_length
+                seen = tuple([n - part * pass_length for n in indices]
+                             for indices in wifi_events(events, start, start + spacing))
+                if seen != found[model.LTF_WINDOW, bit]:
+                    problems.append(f"band {number} from {start}, bit 1 {int(bit)}: wifi_det and wifi_ltf at {seen} in "
+                                    f"the stream, {found[model.LTF_WINDOW, bit]} alone")
+        counts = [len(wifi_events(events, part * pass_length, (part + 1) * pass_length)[1]) for part in range(2)]
+        if counts[0] <= counts[1]:
+            problems.append(f"{counts[0]} wifi_ltf with bit 1 set, {counts[1]} with it clear")
+        summary = [f"wifi_ltf in the first pass (bit 1 set) {counts[0]}, in the second (bit 1 clear) {counts[1]}"]
+        return problems, summary
+
+    case.checks = checks
+    case.notes.append(f"{len(bands)} bands, one every {spacing} samples, played twice: first with WIFI_CTRL 3, then "
+                      f"from sample {pass_length} with WIFI_CTRL 1, written with the stream paused")
+    return case, alone
+
+
+def ltf_alone_weak():
+    import sweep
+
+    keys = [(channel, sweep.WIFI_OFFSETS[(channel + 2 * k) % len(sweep.WIFI_OFFSETS)], rms,
+             sweep.frame_seed(channel, rms, k)) for rms in ALONE_LEVELS for channel in range(1, 14) for k in range(2)]
+    case, alone = two_passes("ltf_alone_weak", 46, [sweep.frame_band(*key) for key in keys], FRAME_SPACING,
+                             ALONE_THRESH512)
+    case.notes.append("frames of sweep.py frames (channel, offset, rms, seed): "
+                      + ", ".join(f"{c} {o / 1e3:+.0f} kHz {r} {s}" for c, o, r, s in keys))
+    for rms in ALONE_LEVELS:
+        some = [found for key, found in zip(keys, alone) if key[2] == rms]
+        case.notes.append(f"{rms} rms, lag 512 threshold {ALONE_THRESH512}: {len(some)} frames, wifi_det in "
+                          f"{sum(bool(f[model.LTF_WINDOW, False][0]) for f in some)}, wifi_ltf in "
+                          f"{sum(bool(f[model.LTF_WINDOW, True][1]) for f in some)} with bit 1 set and in "
+                          f"{sum(bool(f[model.LTF_WINDOW, False][1]) for f in some)} with it clear")
+    pin_ltf(case)
+    case.notes.append(f"{LTF_GAP} idle cycles before each wifi_ltf sample and the sample after it")
+    return case
+
+
+def ltf_alone_false():
+    import sweep
+
+    trials = false_ltf_trials()
+    case, alone = two_passes("ltf_alone_false", 45, [sweep.free_band(count, seed)[:2] for count, seed, _ in trials],
+                             FALSE_LTF_SPACING, WIFI_T512)
+    listed = [found for (_, _, failing), found in zip(trials, alone) if failing]
+    missing = sum(not found[model.LTF_WINDOW, True][1] for found in listed)
+    if missing:
+        raise SystemExit(f"ltf_alone_false: FAILED\n  {missing} listed trials raise no wifi_ltf with bit 1 set")
+    case.notes.append(f"the {len(trials)} trials of ble_false_ltf, sample for sample")
+    for count in sorted(FALSE_LTF_SEEDS):
+        some = [found for trial, found in zip(trials, alone) if trial[0] == count]
+        case.notes.append(f"{count} packets: false wifi_ltf in {sum(bool(f[model.LTF_WINDOW, True][1]) for f in some)} "
+                          f"of {len(some)} trials with bit 1 set and in "
+                          f"{sum(bool(f[model.LTF_WINDOW, False][1]) for f in some)} with it clear, false wifi_det in "
+                          f"{sum(bool(f[model.LTF_WINDOW, False][0]) for f in some)}")
+    pin_ltf(case)
+    case.notes.append(f"{LTF_GAP} idle cycles before each wifi_ltf sample and the sample after it")
+    return case
+
+
+# A frame of sweep.py at 14 rms whose short field raises no wifi_det, and whose long field's 512-lag plateau runs
+# from 339 samples before its wifi_ltf to 337 after it, and a frame at 300 rms.
+ALONE_WEAK_FRAME = (10, 0.0, 14, 7144)
+ALONE_STRONG_FRAME = (6, 0.0, 300, 7378)
+
+# Slots of FRAME_SPACING samples: the frame, the WIFI_CTRL writes, and the events wanted, D for wifi_det and
+# L for wifi_ltf. A write is made at a sample of the slot, or at the sample at which the weak frame's 512-lag
+# plateau reaches a count.
+ALONE_SLOTS = [
+    ("weak", [], ""),
+    ("weak", [("sample", 0, 3)], "L"),
+    ("weak", [("sample", 0, 1), ("plateau", 150, 3)], "L"),
+    ("weak", [("plateau", 150, 1)], ""),
+    ("weak", [("plateau", WIFI_PLATEAU_LTF + 110, 3)], ""),
+    ("strong", [("sample", 0, 2)], ""),
+    ("weak", [], ""),
+    ("weak", [("sample", 0, 3)], "L"),
+    ("strong", [], "DL"),
+    ("strong", [("sample", 0, 1)], "DL"),
+    ("strong", [("sample", 0, 0), ("sample", 1400, 1)], ""),
+    ("strong", [("sample", 0, 2), ("sample", 1400, 3)], "L"),
+]
+
+
+def alone_slots(name, slots, first_control):
+    import sweep
+
+    case = Case(name, FRAME_SPACING * len(slots), 47)
+    case.wifi = bool(first_control & 1)
+    case.ltf_alone = bool(first_control & 2)
+    case.wifi_thresh512 = ALONE_THRESH512
+    case.band = SplicedBand(case.length, case.seed)
+    frames = {"weak": sweep.frame_band(*ALONE_WEAK_FRAME), "strong": sweep.frame_band(*ALONE_STRONG_FRAME)}
+    config = dataclasses.replace(model.decode_registers(case.registers()).wifi, enable=True, ltf_alone=True)
+    weak = model.run_wifi(*frames["weak"], config)
+    if weak.detections or len(weak.ltf) != 1:
+        raise SystemExit(f"{name}: FAILED\n  the weak frame raises wifi_det {weak.detections} and wifi_ltf {weak.ltf}")
+    crossing = weak.ltf[0]
+    for number, (frame, writes, _) in enumerate(slots):
+        offset = number * FRAME_SPACING
+        case.band.paste(offset, *frames[frame])
+        for where, number, data in writes:
+            position = number if where == "sample" else crossing + number - WIFI_PLATEAU_LTF
+            if where == "plateau" and weak.count512[position] != number:
+                raise SystemExit(f"{name}: FAILED\n  the weak frame's plateau is {weak.count512[position]} at {position}, "
+                                 f"not {number}")
+            case.wifi_writes.append((offset + position, data))
+
+    def checks(case, events, lane_traces, runs):
+        problems = writes_apart(case, events)
+        summary = []
+        for number, (frame, writes, wanted) in enumerate(slots):
+            offset = number * FRAME_SPACING
+            dets, ltfs = wifi_events(events, offset, offset + FRAME_SPACING)
+            seen = "D" * len(dets) + "L" * len(ltfs)
+            if seen != wanted:
+                problems.append(f"slot {number}: events {seen or 'none'}, {wanted or 'none'} wanted")
+            if frame == "weak" and ltfs and ltfs != [offset + crossing]:
+                problems.append(f"slot {number}: wifi_ltf at {ltfs}, at {offset + crossing} with bit 1 set throughout")
+            summary.append(f"slot {number} from {offset}: {frame} frame, WIFI_CTRL writes "
+                           + (", ".join(f"{data} at {index}" for index, data in case.wifi_writes
+                                        if offset <= index < offset + FRAME_SPACING) or "none")
+                           + f", wifi_det at {dets}, wifi_ltf at {ltfs}")
+        return problems, summary
+
+    case.checks = checks
+    case.notes.append(f"frames of sweep.py frames (channel, offset, rms, seed): weak {ALONE_WEAK_FRAME}, "
+                      f"strong {ALONE_STRONG_FRAME}; the weak frame alone with bit 1 set raises wifi_ltf at {crossing} "
+                      f"and its 512-lag plateau is {weak.count512[crossing - WIFI_PLATEAU_LTF + 1]} to "
+                      f"{weak.count512.max()}")
+    case.notes.append(f"slots of {FRAME_SPACING} samples: {len(slots)}, WIFI_CTRL {first_control} from the configuration")
+    if case.wifi_writes:
+        case.notes.append("WIFI_CTRL written with the stream paused at "
+                          + ", ".join(f"{index} ({data})" for index, data in case.wifi_writes))
+    pin_ltf(case)
+    return case
+
+
+def ltf_alone_writes():
+    return alone_slots("ltf_alone_writes", ALONE_SLOTS, 1)
+
+
+# one weak frame with bit 1 set from the configuration, for the bench's tests of resets and of the first write
+def ltf_alone_probe():
+    return alone_slots("ltf_alone_probe", [("weak", [], "L")], 3)
+
+
 # checks
 
 def check_case(case, events, lane_traces, wifi_trace):
@@ -650,9 +868,40 @@ def stimulus_lines(case, i, q):
     return lines
 
 
+# WIFI_CTRL at each sample of the stream
+def wifi_control(case, length):
+    control = np.full(length, int(case.wifi) | int(case.ltf_alone) << 1)
+    for index, data in case.wifi_writes:
+        control[index:] = data & 3
+    return control
+
+
+# Each stretch with bit 0 set is one run of the detector from its own enable, since a write that leaves
+# bit 0 set is no new enable. Bit 1 is read at every sample's compare. Returns the events and the runs'
+# traces with their first samples.
+def run_wifi_writes(case, i, q, config):
+    control = wifi_control(case, len(i))
+    edges = np.diff(np.concatenate(([0], control & 1, [0])))
+    wifi = dataclasses.replace(config, enable=True)
+    events = []
+    runs = []
+    for start, stop in zip(np.flatnonzero(edges == 1), np.flatnonzero(edges == -1)):
+        trace = model.run_wifi(i[:stop], q[:stop], wifi, int(start), alone=(control[start:stop] & 2) > 0)
+        events += [model.Event(model.KIND_WIFI_DET, n, 0, cfo) for n, cfo in trace.detections]
+        events += [model.Event(model.KIND_WIFI_LTF, n) for n in trace.ltf]
+        runs.append((int(start), trace))
+    return events, runs
+
+
 def run_model(case, i, q):
     writes = case.registers()
     config = model.decode_registers(writes)
+    if case.wifi_writes:
+        assert not case.segments, "lane segments and WIFI_CTRL writes in one case"
+        config.wifi.enable = False
+        events, lane_traces, _ = model.run_block(i, q, config)
+        wifi_events, runs = run_wifi_writes(case, i, q, config.wifi)
+        return writes, (sorted(events + wifi_events, key=model.Event.key), lane_traces, runs)
     if not case.segments:
         return writes, model.run_block(i, q, config)
     config.lane_enable = 0
@@ -672,7 +921,7 @@ def run_model(case, i, q):
 def write_case(case, directory):
     i, q = case.stream()
     writes, (events, lane_traces, wifi_trace) = run_model(case, i, q)
-    problems, summary = check_case(case, events, lane_traces, wifi_trace)
+    problems, summary = (case.checks or check_case)(case, events, lane_traces, wifi_trace)
 
     folder = directory / case.name
     folder.mkdir(parents=True, exist_ok=True)
@@ -701,7 +950,7 @@ def write_case(case, directory):
 CASES = [workload, ble_adjacent, ble_tone, wifi_channels, wifi_legacy, wifi_tail, two_tones, ble_basic,
          lane_enable, wifi_levels, wifi_center, ble_multi]
 # made only when named, as in gen_cases.py --out DIR ble_false_ltf; not part of tests/cases
-NAMED_CASES = [ble_false_ltf]
+NAMED_CASES = [ble_false_ltf, ltf_alone_weak, ltf_alone_false, ltf_alone_writes, ltf_alone_probe]
 
 
 def main():
diff --git a/model/pdet_model.py b/model/pdet_model.py
index 3429eaf..73e6217 100644
--- a/model/pdet_model.py
+++ b/model/pdet_model.py
@@ -107,6 +107,8 @@ class WifiConfig:
     # samples after a detection in which a long field may be reported; None gives
     # release 1.1, which reported a long field with no detection before it
     ltf_window: int | None = LTF_WINDOW
+    # WIFI_CTRL bit 1, which reports a long field outside the window too
+    ltf_alone: bool = False
 
 
 @dataclass
@@ -126,6 +128,7 @@ def decode_registers(writes, lanes=LANES):
             config.lane_enable = data & ((1 << lanes) - 1)
         elif address == 0x008:
             wifi.enable = bool(data & 1)
+            wifi.ltf_alone = bool(data & 2)
         elif address == 0x00C:
             config.priority_wifi = bool(data & 1)
         elif address == 0x020:
@@ -310,10 +313,14 @@ def stored_power(power, first_index):
     return old
 
 
-def run_wifi(i, q, config, k0=0, base=0):
+# alone gives WIFI_CTRL bit 1 at each sample from k0 on, for a bit written while the detector runs;
+# by default it is the configuration's
+def run_wifi(i, q, config, k0=0, base=0, alone=None):
     i = np.asarray(i, dtype=np.int64)[k0:]
     q = np.asarray(q, dtype=np.int64)[k0:]
     since = np.arange(len(i))
+    if alone is None:
+        alone = np.full(len(i), config.ltf_alone)
     veto32 = tone_correlation(i, q, 32)
     veto64 = tone_correlation(i, q, 64)
     # |V| reaches 4 WIFI_VETO exactly when floor(|V| / 4) reaches WIFI_VETO; the block keeps
@@ -352,7 +359,7 @@ def run_wifi(i, q, config, k0=0, base=0):
             p_r, p_i = lags[128].scaled[:, n]
             detections.append((base + k0 + n, angle(int(p_r), int(p_i), 16)))
         if run512 == config.plateau_ltf and run512 not in (0, last512):
-            if config.ltf_window is None or window > 0:
+            if config.ltf_window is None or alone[n] or window > 0:
                 ltf.append(base + k0 + n)
         if detected:
             window = config.ltf_window or 0
diff --git a/model/sweep.py b/model/sweep.py
index 9429430..759cbfe 100644
--- a/model/sweep.py
+++ b/model/sweep.py
@@ -21,13 +21,13 @@ VETO_LIMIT = 511
 WINDOW = {"value": model.LTF_WINDOW}
 
 
-def wifi_config(veto, ltf_window="default", thresh512=cases.WIFI_T512):
+def wifi_config(veto, ltf_window="default", thresh512=cases.WIFI_T512, ltf_alone=False):
     if ltf_window == "default":
         ltf_window = WINDOW["value"]
     return model.WifiConfig(enable=True, thresh128=cases.WIFI_T128, thresh512=thresh512,
                             rmin128=cases.WIFI_RMIN128, rmin512=cases.WIFI_RMIN512,
                             plateau_stf=cases.WIFI_PLATEAU_STF, plateau_ltf=cases.WIFI_PLATEAU_LTF, veto=veto,
-                            ltf_window=ltf_window)
+                            ltf_window=ltf_window, ltf_alone=ltf_alone)
 
 
 def old_and_new(i, q, veto=cases.WIFI_VETO, thresh512=cases.WIFI_T512):
@@ -170,8 +170,9 @@ def free_trial(key):
     count, seed = key
     i, q, packets = free_band(count, seed)
     old, new = old_and_new(i, q)
+    alone = model.run_wifi(i, q, wifi_config(cases.WIFI_VETO, model.LTF_WINDOW, ltf_alone=True))
     return (key, packets, old.ltf, new.ltf, len(old.detections), len(new.detections),
-            int(old.count512.max()), int(old.count128.max()))
+            int(old.count512.max()), int(old.count128.max()), alone.ltf)
 
 
 def trials_like_case(count, number, seed):
@@ -197,28 +198,35 @@ def sweep_multi(pool, trials, case_trials):
     print("trials on any of the 40 BLE channels with random access addresses, seeds 20000 + 1000 * count + seed")
     failing = {}
     left = 0
+    differ = 0
     for count in (2, 3, 4):
         results = pool.map(free_trial, [(count, free_seed(count, seed)) for seed in range(trials)])
         old = [r for r in results if r[2]]
         new = [r for r in results if r[3]]
+        alone = [r for r in results if r[8]]
+        unlike = [r for r in results if r[8] != r[2]]
         left += len(new)
+        differ += len(unlike)
         failing[count] = [r[0][1] for r in old]
         print(f"  {count} packets: false wifi_ltf in {len(old)} of {trials} without the window (release 1.1), "
-              f"{len(new)} with it; wifi_det {sum(r[4] for r in results)} and {sum(r[5] for r in results)}, "
+              f"{len(new)} with it, {len(alone)} with WIFI_CTRL bit 1 set; "
+              f"wifi_det {sum(r[4] for r in results)} and {sum(r[5] for r in results)}, "
               f"longest 512-lag plateau {max(r[6] for r in results)}, longest 128-lag plateau {max(r[7] for r in results)}")
-        for key, packets, ltf, _, _, _, longest, _ in old:
+        for key, packets, ltf, _, _, _, longest, _, _ in old:
             first = min(start for _, start in packets)
             print(f"    seed {key[1]}: packets {', '.join(f'{mhz} MHz from {start}' for mhz, start in packets)}, "
                   f"wifi_ltf at {ltf} ({(ltf[0] - first) / signals.BLE_SYMBOL:.1f} bits after the first start), "
                   f"plateau {longest}")
-        for key, _, _, ltf, _, _, _, _ in new:
+        for key, _, _, ltf, _, _, _, _, _ in new:
             print(f"    seed {key[1]}: wifi_ltf at {ltf} with the window")
+        for key, _, old_ltf, _, _, _, _, _, ltf in unlike:
+            print(f"    seed {key[1]}: wifi_ltf at {ltf} with bit 1 set, {old_ltf} without the window")
     print("failing seeds without the window: " + "; ".join(f"{count} packets: {', '.join(map(str, seeds)) or 'none'}"
                                                            for count, seeds in failing.items()))
     print(f"{sum(len(seeds) for seeds in failing.values())} trials raise a false wifi_ltf without the window, "
-          f"{left} with it")
+          f"{left} with it; with WIFI_CTRL bit 1 set {differ} differ from release 1.1")
     print(f"multi sweep took {time.time() - began:.0f} s")
-    return 1 if left else 0
+    return 1 if left or differ else 0
 
 
 # real frames
@@ -227,14 +235,26 @@ FRAME_LEVELS = ((300, cases.WIFI_T512), (500, cases.WIFI_T512), (20, 160), (23,
 FRAME_LENGTH = 5200
 
 
-def frame_job(key):
-    channel, offset_hz, rms, thresh512, seed = key
+# The band of one frame of the sweep. gen_cases.py's wifi_weak_alone and ltf_alone cases replay these bands,
+# so keep them as they are.
+def frame_band(channel, offset_hz, rms, seed):
     band = signals.Band(FRAME_LENGTH, seed)
     wave = signals.wifi_preamble(2, np.random.default_rng(seed))
     rf_hz = (signals.wifi_channel_mhz(channel) - signals.BAND_CENTRE_MHZ) * 1e6 + offset_hz
     band.add(wave, PREAMBLE_START, rf_hz, rms * np.sqrt(2))
-    old, new = old_and_new(*band.samples(cases.NOISE_RMS), thresh512=thresh512)
-    return key, old.detections, old.ltf, new.detections, new.ltf
+    return band.samples(cases.NOISE_RMS)
+
+
+def frame_seed(channel, rms, seed):
+    return 7000 + 131 * seed + 13 * channel + rms
+
+
+def frame_job(key):
+    channel, offset_hz, rms, thresh512, seed = key
+    i, q = frame_band(channel, offset_hz, rms, seed)
+    old, new = old_and_new(i, q, thresh512=thresh512)
+    alone = model.run_wifi(i, q, wifi_config(cases.WIFI_VETO, model.LTF_WINDOW, thresh512, ltf_alone=True))
+    return key, old.detections, old.ltf, new.detections, new.ltf, alone.detections, alone.ltf
 
 
 # Below the levels of the cases the short field no longer raises wifi_det while the long field
@@ -244,16 +264,21 @@ WEAK_LEVELS = ((8, 160), (10, 160), (12, 160), (14, 160), (16, 160), (18, 160))
 
 def sweep_frames(pool, seeds):
     began = time.time()
-    weak = pool.map(frame_job, [(channel, offset, rms, thresh512, 7000 + 131 * seed + 13 * channel + rms)
+    weak = pool.map(frame_job, [(channel, offset, rms, thresh512, frame_seed(channel, rms, seed))
                                 for channel in range(1, 14) for offset in WIFI_OFFSETS
                                 for rms, thresh512 in WEAK_LEVELS for seed in range(seeds)])
-    print("below the cases' levels, frames with wifi_det, and with wifi_ltf without the window (release 1.1) "
-          "and with it")
+    print("below the cases' levels, frames with wifi_det, and with wifi_ltf without the window (release 1.1), "
+          "with it, and with WIFI_CTRL bit 1 set")
     for rms, thresh512 in WEAK_LEVELS:
         some = [r for r in weak if r[0][2] == rms]
-        print(f"  {rms} rms: wifi_det {sum(bool(r[3]) for r in some)}, wifi_ltf {sum(bool(r[2]) for r in some)} "
-              f"and {sum(bool(r[4]) for r in some)} of {len(some)}")
-    keys = [(channel, offset, rms, thresh512, 7000 + 131 * seed + 13 * channel + rms)
+        print(f"  {rms} rms: wifi_det {sum(bool(r[3]) for r in some)}, wifi_ltf {sum(bool(r[2]) for r in some)}, "
+              f"{sum(bool(r[4]) for r in some)} and {sum(bool(r[6]) for r in some)} of {len(some)}")
+    # bit 1 set gives release 1.1's events
+    unlike = [r for r in weak if r[1] != r[5] or r[2] != r[6]]
+    for r in unlike:
+        print(f"  BIT 1 DIFFERS channel {r[0][0]} offset {r[0][1] / 1e3:+.0f} kHz {r[0][2]} rms seed {r[0][4]}: "
+              f"without the window {r[1]} {r[2]}, with bit 1 set {r[5]} {r[6]}")
+    keys = [(channel, offset, rms, thresh512, frame_seed(channel, rms, seed))
             for channel in range(1, 14) for offset in WIFI_OFFSETS for rms, thresh512 in FRAME_LEVELS
             for seed in range(seeds)]
     results = pool.map(frame_job, keys)
@@ -270,12 +295,12 @@ def sweep_frames(pool, seeds):
         print(f"  {rms} rms: wifi_det in the short field {dets} of {len(some)}, wifi_ltf in the long field "
               f"{ltfs} of {len(some)}, other events {sum(len(r[3]) + len(r[4]) for r in some) - dets - ltfs}, "
               f"wifi_ltf {min(gaps, default=0)} to {max(gaps, default=0)} samples after wifi_det")
-    for key, old_det, old_ltf, new_det, new_ltf in differ:
+    for key, old_det, old_ltf, new_det, new_ltf, _, _ in differ:
         print(f"  DIFFERS channel {key[0]} offset {key[1] / 1e3:+.0f} kHz {key[2]} rms seed {key[4]}: "
               f"without the window wifi_det {old_det} wifi_ltf {old_ltf}, with it {new_det} {new_ltf}")
     print(f"{len(differ)} of {len(results)} frames differ with the window")
     print(f"frame sweep took {time.time() - began:.0f} s")
-    return 1 if differ else 0
+    return 1 if differ or unlike else 0
 
 
 # BLE bursts and tone pairs just after a real frame, which the window alone does not stop
diff --git a/model/test_model.py b/model/test_model.py
index 1b3c0e1..83fa180 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -142,9 +142,10 @@ class DirectWifi:
             scaled = results[128][3]
             self.events.append((model.KIND_WIFI_DET, n, model.angle(scaled[0], scaled[1], 16)))
             self.last_detection = n
-        # wifi_ltf only at most ltf_window samples after a sample that raised wifi_det (None: release 1.1, no window)
-        in_window = config.ltf_window is None or (self.last_detection is not None
-                                                   and n - self.last_detection <= config.ltf_window)
+        # wifi_ltf only at most ltf_window samples after a sample that raised wifi_det (None: release 1.1, no
+        # window), or anywhere with WIFI_CTRL bit 1 set
+        in_window = config.ltf_window is None or config.ltf_alone or (
+            self.last_detection is not None and n - self.last_detection <= config.ltf_window)
         if self.counts[1] == config.plateau_ltf and self.counts[1] not in (0, last[1]) and in_window:
             self.events.append((model.KIND_WIFI_LTF, n, 0))
         self.record.append((results[128][:3], results[512][:3], sizes[32], sizes[64], q128, q512,
@@ -444,7 +445,11 @@ def test_long_field_without_detection():
     assert len(old.ltf) == 1 and 500 <= old.ltf[0] < 500 + 1280, old.ltf
     assert new.ltf == [], new.ltf
     assert np.array_equal(old.count512, new.count512)
-    for config, trace in ((old_config, old), (wifi_test_config(), new)):
+    alone_config = wifi_test_config()
+    alone_config.ltf_alone = True
+    alone = model.run_wifi(i, q, alone_config)
+    assert alone.ltf == old.ltf and np.array_equal(alone.count512, old.count512)
+    for config, trace in ((old_config, old), (wifi_test_config(), new), (alone_config, alone)):
         direct = DirectWifi(config)
         for n in range(len(i)):
             direct.accept(n, int(i[n]), int(q[n]))
@@ -453,7 +458,7 @@ def test_long_field_without_detection():
 
 # Zero samples with R_MIN of zero and WIFI_VETO at its top pass every rule but the metric, which the test
 # replaces with hand-made masks, so the plateau counters see a chosen qualifying sequence.
-def run_masks(masks, length, window=model.LTF_WINDOW):
+def run_masks(masks, length, window=model.LTF_WINDOW, alone=None):
     config = model.WifiConfig(enable=True, thresh128=1, thresh512=2, rmin128=0, rmin512=0,
                               plateau_stf=300, plateau_ltf=340, veto=511, ltf_window=window)
     original = model.metric
@@ -465,7 +470,7 @@ def run_masks(masks, length, window=model.LTF_WINDOW):
     model.metric = chosen
     try:
         zeros = np.zeros(length, np.int64)
-        return model.run_wifi(zeros, zeros, config)
+        return model.run_wifi(zeros, zeros, config, alone=alone)
     finally:
         model.metric = original
 
@@ -510,6 +515,27 @@ def test_long_field_window_restarts():
     assert run_masks(plateau_masks(length, [6000], [3000, 12000]), length, None).ltf == [3000, 12000]
 
 
+# WIFI_CTRL bit 1: every long field, inside the window or not, read at each compare
+def test_long_field_alone():
+    length = 16000
+    detection = 1299
+    ends = [detection + 2000, detection + 4000, 9000, 12000]
+    masks = plateau_masks(length, [1000], ends)
+    assert run_masks(masks, length).ltf == [ends[0]]
+    assert run_masks(masks, length, alone=np.ones(length, bool)).ltf == ends
+    # set while a plateau runs, before and after it reaches its length, and cleared before it does
+    bit = np.zeros(length, bool)
+    bit[ends[1] - 100:ends[2] - 100] = True
+    bit[ends[3] + 1:] = True
+    assert run_masks(masks, length, alone=bit).ltf == [ends[0], ends[1]]
+    # the window counts on while the bit is set
+    bit = np.zeros(length, bool)
+    bit[:detection + 100] = True
+    trace = run_masks(plateau_masks(length, [1000], [detection + 2000, detection + 2600]), length, alone=bit)
+    assert trace.ltf == [detection + 2000]
+    assert np.array_equal(run_masks(masks, length, alone=bit).count512, run_masks(masks, length).count512)
+
+
 def test_register_decoding():
     writes = [(0x108, 0xFFFFF800), (0x104, 0x8E89BED6), (0x118, 0x1E0), (0x020, 0x9AE0),
               (0x02C, 0x0154_0280), (0x030, 0xFFFF), (0x004, 0xFF), (0x008, 3), (0x160, 1)]
@@ -518,7 +544,11 @@ def test_register_decoding():
     assert config.lanes[0].aa == 0x8E89BED6
     assert (config.wifi.thresh128, config.wifi.thresh512) == (0xE0, 0x9A)
     assert (config.wifi.plateau_stf, config.wifi.plateau_ltf) == (640, 340)
-    assert config.wifi.veto == 0x1FF and config.wifi.enable
+    assert config.wifi.veto == 0x1FF and config.wifi.enable and config.wifi.ltf_alone
+    wifi = model.decode_registers([(0x008, 3), (0x008, 0xFFFFFFFE)]).wifi
+    assert wifi.ltf_alone and not wifi.enable
+    wifi = model.decode_registers([(0x008, 2), (0x008, 0xFFFFFFFD)]).wifi
+    assert wifi.enable and not wifi.ltf_alone
     assert config.lane_enable == 0x3F
 
 
diff --git a/tb/pdet_tb.sv b/tb/pdet_tb.sv
index 339657c..3ea57ea 100644
--- a/tb/pdet_tb.sv
+++ b/tb/pdet_tb.sv
@@ -426,7 +426,7 @@ module pdet_tb;
     case (addr)
       12'h000: return 32'hFFFF_000F;
       12'h004: return (32'd1 << lanes) - 1;
-      12'h008: return 32'h1;
+      12'h008: return 32'h3;
       12'h00C: return 32'h1;
       12'h010: return 32'h3F;
       12'h014: return 32'h3F;
@@ -3023,6 +3023,200 @@ module pdet_tb;
     max_errors = MAX_ERRORS;
   endtask
 
+  // WIFI_CTRL bit 1, the long field alone
+  // The cases ltf_alone_* are made only when named. Every event is checked against expect.hex, and the error
+  // limit is raised for the test so that every missing or extra pulse is counted.
+  function automatic logic [31:0] case_config(logic [11:0] addr);
+    for (int n = 0; n < CONFIG_MAX && config_mem[n][43:32] != 12'hFFF; n++) begin
+      if (config_mem[n][43:32] == addr)
+        return config_mem[n][31:0];
+    end
+    fail($sformatf("the case writes no %h", addr));
+    return 0;
+  endfunction
+
+  task automatic alone_registers();
+    logic [1:0] resp;
+    reset_both();
+    read_id();
+    expect_read(12'h008, 32'h0);
+
+    // each bit on its own
+    expect_write(12'h008, 32'h2, 2'b00);
+    expect_read(12'h008, 32'h2);
+    expect_write(12'h008, 32'h3, 2'b00);
+    expect_read(12'h008, 32'h3);
+    expect_write(12'h008, 32'h1, 2'b00);
+    expect_read(12'h008, 32'h1);
+    expect_write(12'h008, 32'hFFFF_FFFE, 2'b00);
+    expect_read(12'h008, 32'h2);
+    expect_write(12'h008, 32'hFFFF_FFFF, 2'b00);
+    expect_read(12'h008, 32'h3);
+
+    // byte strobes
+    axi_write(12'h008, 32'h0, 4'b1110, resp);
+    expect_read(12'h008, 32'h3);
+    axi_write(12'h008, 32'h0, 4'b0000, resp);
+    expect_read(12'h008, 32'h3);
+    axi_write(12'h008, 32'h1, 4'b0001, resp);
+    expect_read(12'h008, 32'h1);
+    axi_write(12'h008, 32'hFFFF_FFFE, 4'b1110, resp);
+    expect_read(12'h008, 32'h1);
+    axi_write(12'h008, 32'h0, 4'b0001, resp);
+    expect_read(12'h008, 32'h0);
+    axi_write(12'h008, 32'hFFFF_FFFF, 4'b1110, resp);
+    expect_read(12'h008, 32'h0);
+    axi_write(12'h008, 32'h2, 4'b0001, resp);
+    expect_read(12'h008, 32'h2);
+
+    // one reset at a time
+    expect_write(12'h008, 32'h3, 2'b00);
+    pulse_rst(8);
+    wait_running();
+    expect_read(12'h008, 32'h3);
+    pulse_areset(8);
+    wait_running();
+    expect_read(12'h008, 32'h0);
+    expect_write(12'h008, 32'h2, 2'b00);
+    pulse_areset(8);
+    wait_running();
+    expect_read(12'h008, 32'h0);
+    read_all_regs();
+  endtask
+
+  // The probe's WIFI_CTRL write is held at the pins through aresetn, so it is the first write that the block
+  // accepts. The other registers follow while rst_n holds the clk domain, and the stream starts at E3.
+  task automatic alone_first_write();
+    logic [31:0] control;
+    int edge_seen;
+    load_case("ltf_alone_probe");
+    control = case_config(12'h008);
+    if (control !== 32'h3)
+      fail($sformatf("case ltf_alone_probe writes %h to WIFI_CTRL, 3 is wanted", control));
+    @(posedge clk);
+    event_mode = EVENTS_ANY;
+    stim_mode = 0;
+    rst_cmd = 0;
+    areset_cmd = 0;
+    wait_cycles(16);
+    write_addr = 12'h008;
+    write_data = control;
+    write_strb = 4'hF;
+    write_issued++;
+    wait_cycles(2);
+    areset_cmd = 1;
+    while (write_done != write_issued)
+      @(posedge clk);
+    edge_seen = write_accept_high_edges + 1;
+    if (edge_seen < 5 || edge_seen > 6)
+      fail($sformatf("the WIFI_CTRL write held through aresetn was accepted at A%0d, expected A5 or A6", edge_seen));
+    if (write_resp !== 2'b00)
+      fail($sformatf("the first WIFI_CTRL write was answered %0d", write_resp));
+    read_id();
+    expect_read(12'h008, control);
+    for (int n = 0; n < CONFIG_MAX && config_mem[n][43:32] != 12'hFFF; n++) begin
+      if (config_mem[n][43:32] != 12'h008)
+        expect_write(config_mem[n][43:32], config_mem[n][31:0], 2'b00);
+    end
+    @(posedge clk);
+    gap_percent = 0;
+    case_line = 0;
+    case_done = 0;
+    stim_mode = 2;
+    event_mode = EVENTS_CASE;
+    rst_cmd = 1;
+    end_case("ltf_alone_probe");
+  endtask
+
+  // the probe again after rst_n alone, with the configuration of the last run
+  task automatic alone_after_rst();
+    load_case("ltf_alone_probe");
+    @(posedge clk);
+    rst_cmd = 0;
+    wait_cycles(6);
+    expect_read(12'h008, 32'h3);
+    @(posedge clk);
+    gap_percent = 0;
+    case_line = 0;
+    case_done = 0;
+    stim_mode = 2;
+    event_mode = EVENTS_CASE;
+    rst_cmd = 1;
+    end_case("ltf_alone_probe");
+    expect_read(12'h008, 32'h3);
+  endtask
+
+  // WIFI_CTRL is read back after each write made with the stream paused
+  task automatic alone_writes();
+    begin_case("ltf_alone_writes");
+    if (pause_count == 0)
+      fail("case ltf_alone_writes has no paused writes");
+    while (!case_done) begin
+      @(posedge clk);
+      if (stream_held) begin
+        serve_pause();
+        expect_read(12'h008, shadow[2]);
+      end
+    end
+    end_case("ltf_alone_writes");
+  endtask
+
+  // A case of two passes, bit 1 set and then cleared by its one paused write. Gives the wifi_ltf pulses of
+  // each pass and the number that expect.hex holds for it.
+  task automatic alone_passes(string name, output int seen [2], output int wanted [2]);
+    int unsigned boundary;
+    int ltfs_before;
+    begin_case(name);
+    boundary = 0;
+    if (pause_count != 1 || pause_mem[0][43:32] != 12'h008 || pause_mem[0][31:0] != 32'h1 || case_config(12'h008) != 32'h3)
+      fail($sformatf("case %s does not clear WIFI_CTRL bit 1 between two passes", name));
+    else
+      boundary = pause_mem[0][75:44];
+    for (int k = 0; k < 2; k++) begin
+      seen[k] = 0;
+      wanted[k] = 0;
+    end
+    for (int k = 0; k < ltf_count; k++)
+      wanted[expect_mem[ltf_expect[k]][47:16] < boundary ? 0 : 1]++;
+    ltfs_before = ltfs_seen;
+    end_case(name);
+    for (int n = ltfs_before; n < ltfs_seen; n++)
+      seen[ltf_times[n % EXPECT_MAX] <= boundary ? 0 : 1]++;
+    $display("case %s: wifi_ltf %0d with bit 1 set and %0d with it clear, %0d and %0d expected", name, seen[0], seen[1], wanted[0], wanted[1]);
+    if (seen[0] != wanted[0] || seen[1] != wanted[1])
+      fail($sformatf("case %s: wifi_ltf %0d and %0d, expected %0d and %0d", name, seen[0], seen[1], wanted[0], wanted[1]));
+  endtask
+
+  task automatic run_ltf_alone();
+    int weak_seen [2];
+    int weak_wanted [2];
+    int false_seen [2];
+    int false_wanted [2];
+    set_watchdog(2000000);
+    max_errors = errors + 400;
+    alone_registers();
+    alone_first_write();
+    alone_after_rst();
+    alone_writes();
+
+    // weak frames, then the simultaneous BLE packets of ble_false_ltf
+    alone_passes("ltf_alone_weak", weak_seen, weak_wanted);
+    if (weak_wanted[0] <= weak_wanted[1])
+      fail($sformatf("case ltf_alone_weak expects %0d wifi_ltf with bit 1 set, not more than the %0d with it clear", weak_wanted[0], weak_wanted[1]));
+    alone_passes("ltf_alone_false", false_seen, false_wanted);
+    if (false_wanted[0] == 0 || false_wanted[1] != 0)
+      fail($sformatf("case ltf_alone_false expects %0d false wifi_ltf with bit 1 set and %0d with it clear", false_wanted[0], false_wanted[1]));
+    $display("FIGURE weak_ltf_alone %0d", weak_seen[0]);
+    $display("FIGURE false_ltf_window %0d", false_seen[1]);
+    $display("weak frames: %0d wifi_ltf with bit 1 set (the model %0d), %0d with it clear (the model %0d)", weak_seen[0], weak_wanted[0], weak_seen[1], weak_wanted[1]);
+    $display("simultaneous BLE packets: %0d false wifi_ltf with bit 1 set (the model %0d), %0d with it clear", false_seen[0], false_wanted[0], false_seen[1]);
+    if (false_seen[1] > 0)
+      fail($sformatf("%0d false wifi_ltf with bit 1 clear", false_seen[1]));
+    max_errors = MAX_ERRORS;
+    if (errors >= max_errors)
+      finish_run();
+  endtask
+
   // count wrap
   // The interface has no preset, so the surrounding wrap bench deposits the count and the registers that
   // follow it. The stream is stopped, lanes and detector are off and no grant is held, as the deposit requires.
@@ -3197,6 +3391,7 @@ module pdet_tb;
       "center": run_center();
       "multi": run_multi();
       "false_ltf": run_false_ltf();
+      "ltf_alone": run_ltf_alone();
       "wrap": run_wrap();
       default: fail($sformatf("unknown test %s", name));
     endcase
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index 9d3821e..be652ae 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -161,3 +161,49 @@ Cases
        over the trials
      - a hit for every packet, and any false Wi-Fi event of the model (none
        in these trials)
+
+Cases made when named
+---------------------
+
+The cases below are made only when their names are given, as in
+``python3 model/gen_cases.py --out DIR ltf_alone_weak``. The cases for bit 1
+of ``WIFI_CTRL`` set the threshold of lag 512 to 160, as ``wifi_levels``
+does, except ``ltf_alone_false``. They replay the frames of
+``model/sweep.py frames`` and the trials of ``ble_false_ltf`` sample for
+sample, one every 5,280 or 12,480 samples, and the generator checks that
+each raises the same events in the stream as alone. ``wifi_ltf`` is pinned to
+its sample by idle cycles, as in ``wifi_levels``.
+
+.. list-table::
+   :header-rows: 1
+
+   * - case
+     - stimulus
+     - expected events
+   * - ``ble_false_ltf``
+     - the 19 trials of three or four simultaneous BLE packets that raised a
+       false ``wifi_ltf`` without the long-field window, and 16 random
+       trials, with the lanes off
+     - none
+   * - ``ltf_alone_weak``
+     - 52 legacy preambles at 14 and 16 rms, two on each channel from 1 to
+       13 at each level, played first with ``WIFI_CTRL`` 3 and again after a
+       write of 1 made with the stream paused
+     - ``wifi_ltf`` of every frame in the first pass, and in the second only
+       after a ``wifi_det``
+   * - ``ltf_alone_false``
+     - the trials of ``ble_false_ltf``, played in the same two passes
+     - the false ``wifi_ltf`` of release 1.1 in the first pass, none in the
+       second
+   * - ``ltf_alone_writes``
+     - twelve slots with a weak frame (14 rms, no ``wifi_det``) or a strong
+       one (300 rms), and writes of ``WIFI_CTRL`` made with the stream
+       paused: bit 1 set and cleared with the detector running, also while
+       the 512-lag plateau of the long field runs, before and after it
+       reaches its length, then the detector disabled with bit 1 kept and
+       enabled again, and last enabled in the short field of a strong frame
+       with bit 1 clear and set
+     - as the summary lists for each slot
+   * - ``ltf_alone_probe``
+     - one weak frame with ``WIFI_CTRL`` 3
+     - ``wifi_ltf`` only
