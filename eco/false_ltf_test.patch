--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -34,6 +34,16 @@
 
 AA_LIST = [0x8E89BED6, 0x71764129, 0x50654A6F, 0x9A3C5E17, 0x2D6B93C4, 0x6A1D0F5B]
 
+# The free trials of sweep.py multi --trials 2048 (seeds 20000 + 1000 * count + seed) that raised a false
+# wifi_ltf in the model without the long-field window, and further trials with other seeds.
+FALSE_LTF_SEEDS = {3: [23212, 23665, 23735, 23839, 24169, 24526, 24840, 24949, 25042],
+                   4: [24043, 24243, 24766, 24779, 24823, 25590, 25620, 25661, 25680, 25743]}
+FALSE_LTF_RANDOM = {3: 8, 4: 8}
+FALSE_LTF_RANDOM_SEED = 60000
+# A free trial's band is 12,460 samples. Each starts at a multiple of 160 samples, so the stored power and the
+# decimation instants keep the phase that they have in the trial alone.
+FALSE_LTF_SPACING = 12480
+
 
 @dataclass
 class Packet:
@@ -395,6 +405,98 @@
     return case
 
 
+# Samples of other bands pasted over the case's band, each from its own sample on.
+class SplicedBand(signals.Band):
+    def __init__(self, length, seed):
+        super().__init__(length, seed)
+        self.pieces = []
+
+    def paste(self, start, i, q):
+        self.pieces.append((start, i, q))
+
+    def samples(self, noise_rms):
+        i, q = super().samples(noise_rms)
+        for start, piece_i, piece_q in self.pieces:
+            i[start:start + len(piece_i)] = piece_i
+            q[start:start + len(piece_q)] = piece_q
+        return i, q
+
+
+# The free trials of sweep.py that raised a false wifi_ltf in release 1.1, and further random trials, each
+# played sample for sample as the sweep made it (channels, starts, access addresses, payload bits, phases and
+# noise), one every FALSE_LTF_SPACING samples. The lanes are off. Every trial must behave as it does alone; without
+# the window each of the listed ones must still raise a false wifi_ltf, and with it no trial raises a Wi-Fi event.
+def ble_false_ltf():
+    import sweep
+
+    trials = [(count, seed, True) for count, seeds in FALSE_LTF_SEEDS.items() for seed in seeds]
+    trials += [(count, FALSE_LTF_RANDOM_SEED + 1000 * count + k, False)
+               for count, number in FALSE_LTF_RANDOM.items() for k in range(number)]
+    case = Case("ble_false_ltf", FALSE_LTF_SPACING * len(trials), 45)
+    case.wifi = True
+    case.band = SplicedBand(case.length, case.seed)
+    config = model.decode_registers(case.registers()).wifi
+    alone = []
+    for number, (count, seed, failing) in enumerate(trials):
+        i, q, packets = sweep.free_band(count, seed)
+        offset = number * FALSE_LTF_SPACING
+        assert len(i) <= FALSE_LTF_SPACING
+        case.band.paste(offset, i, q)
+        first = offset + min(start for _, start in packets)
+        end = offset + max(start for _, start in packets) + (8 + 32 + MULTI_PAYLOAD) * signals.BLE_SYMBOL
+        case.trials.append((first, end, [mhz for mhz, _ in packets], [start - first + offset for _, start in packets]))
+        events = {}
+        for window in (None, model.LTF_WINDOW):
+            config.ltf_window = window
+            trace = model.run_wifi(i, q, config)
+            events[window] = ([offset + n for n, _ in trace.detections], [offset + n for n in trace.ltf])
+        alone.append((offset, events))
+
+    # the whole stream, without the window and with it
+    i, q = case.band.samples(NOISE_RMS)
+    problems = []
+    counts = {}
+    for window in (None, model.LTF_WINDOW):
+        config.ltf_window = window
+        trace = model.run_wifi(i, q, config)
+        dets = [n for n, _ in trace.detections]
+        for (count, seed, failing), (offset, events) in zip(trials, alone):
+            stop = offset + FALSE_LTF_SPACING
+            seen = ([n for n in dets if offset <= n < stop], [n for n in trace.ltf if offset <= n < stop])
+            if seen != events[window]:
+                problems.append(f"trial {seed} ({count} packets) from {offset}, window {window}: wifi_det and "
+                                f"wifi_ltf at {seen} in the stream, {events[window]} alone")
+            if window is None and failing and not seen[1]:
+                problems.append(f"trial {seed} ({count} packets) from {offset} raises no false wifi_ltf without "
+                                f"the window")
+            counts.setdefault((window, count), [0, 0, 0])
+            counts[window, count][0] += bool(seen[1])
+            counts[window, count][1] += bool(seen[0])
+            counts[window, count][2] += 1
+    if problems:
+        raise SystemExit("ble_false_ltf: FAILED\n  " + "\n  ".join(problems))
+
+    listed = sum(len(seeds) for seeds in FALSE_LTF_SEEDS.values())
+    case.notes.append(f"{len(trials)} trials, one every {FALSE_LTF_SPACING} samples: "
+                      + ", ".join(f"{sum(1 for t in trials if t[0] == count)} of {count} packets"
+                                  for count in sorted(FALSE_LTF_SEEDS))
+                      + "; lanes off, Wi-Fi detector on with the cases' thresholds")
+    case.notes.append(f"{listed} trials that raised a false wifi_ltf in sweep.py multi --trials 2048 without the "
+                      f"window, seeds " + "; ".join(f"{count} packets: {', '.join(map(str, seeds))}"
+                                                    for count, seeds in FALSE_LTF_SEEDS.items()))
+    case.notes.append(f"{len(trials) - listed} further trials, seeds "
+                      + "; ".join(f"{count} packets: {', '.join(str(seed) for c, seed, f in trials if c == count and not f)}"
+                                  for count in FALSE_LTF_RANDOM))
+    case.notes.append("each trial is the band that sweep.py's free_band makes for its seed, sample for sample, and "
+                      "raises the same Wi-Fi events in the stream as alone, with the window and without it")
+    for window, name in ((None, "without the window (release 1.1)"), (model.LTF_WINDOW, "with the window")):
+        case.notes.append(f"{name}: " + ", ".join(
+            f"{count} packets false wifi_ltf in {counts[window, count][0]} of {counts[window, count][2]} trials, "
+            f"false wifi_det in {counts[window, count][1]}" for count in sorted(FALSE_LTF_SEEDS))
+            + f"; {sum(counts[window, count][0] for count in FALSE_LTF_SEEDS)} in all")
+    return case
+
+
 # checks
 
 def check_case(case, events, lane_traces, wifi_trace):
@@ -598,6 +700,8 @@
 
 CASES = [workload, ble_adjacent, ble_tone, wifi_channels, wifi_legacy, wifi_tail, two_tones, ble_basic,
          lane_enable, wifi_levels, wifi_center, ble_multi]
+# made only when named, as in gen_cases.py --out DIR ble_false_ltf; not part of tests/cases
+NAMED_CASES = [ble_false_ltf]
 
 
 def main():
@@ -606,9 +710,12 @@
     parser.add_argument("--verbose", action="store_true")
     parser.add_argument("names", nargs="*")
     args = parser.parse_args()
+    unknown = [name for name in args.names if name not in [make.__name__ for make in CASES + NAMED_CASES]]
+    if unknown:
+        parser.error(f"no case {', '.join(unknown)}")
     failed = 0
-    for make in CASES:
-        if args.names and make.__name__ not in args.names:
+    for make in CASES + NAMED_CASES:
+        if make in NAMED_CASES and make.__name__ not in args.names or args.names and make.__name__ not in args.names:
             continue
         case = make()
         problems, text = write_case(case, args.out)
--- a/tb/pdet_tb.sv
+++ b/tb/pdet_tb.sv
@@ -156,7 +156,9 @@
 
   // run state
   string test_name;
+  string cases_dir;
   int errors;
+  int max_errors;
   int cycle;
   int watchdog_cycles;
   int lanes;
@@ -292,6 +294,7 @@
   int ble_latency_max;
   int lane_hits [8];
   int unsigned det_times [EXPECT_MAX];
+  int unsigned ltf_times [EXPECT_MAX];
 
   // register shadow
   logic [31:0] shadow [1024];
@@ -362,7 +365,7 @@
   function automatic void fail(string message);
     errors++;
     $display("ERROR cycle %0d (%0t): %s", cycle, $realtime, message);
-    if (errors >= MAX_ERRORS)
+    if (errors >= max_errors)
       finish_run();
   endfunction
 
@@ -817,6 +820,7 @@
     end
     detect_history = {detect_history[30:0], det_now};
     if (wifi_ltf === 1'b1) begin
+      ltf_times[ltfs_seen % EXPECT_MAX] = now_index;
       ltfs_seen++;
       event_pulse(3);
       if (event_mode == EVENTS_NONE)
@@ -1519,13 +1523,13 @@
       expect_mem[i] = 64'hFFFF_FFFF_FFFF_FFFF;
     for (int i = 0; i < PAUSE_MAX; i++)
       pause_mem[i] = '1;
-    $readmemh({"tests/cases/", name, "/stim.hex"}, stim_mem);
-    $readmemh({"tests/cases/", name, "/config.hex"}, config_mem);
-    $readmemh({"tests/cases/", name, "/expect.hex"}, expect_mem);
+    $readmemh({cases_dir, name, "/stim.hex"}, stim_mem);
+    $readmemh({cases_dir, name, "/config.hex"}, config_mem);
+    $readmemh({cases_dir, name, "/expect.hex"}, expect_mem);
     if (!case_file_exists(name, "pause.hex"))
       fail($sformatf("case %s has no pause.hex", name));
     else
-      $readmemh({"tests/cases/", name, "/pause.hex"}, pause_mem);
+      $readmemh({cases_dir, name, "/pause.hex"}, pause_mem);
     case_lines = 0;
     while (case_lines < STIM_MAX && stim_mem[case_lines][31:25] == 0)
       case_lines++;
@@ -1736,7 +1740,7 @@
 
   function automatic bit case_file_exists(string name, string file);
     int fd;
-    fd = $fopen({"tests/cases/", name, "/", file}, "r");
+    fd = $fopen({cases_dir, name, "/", file}, "r");
     if (fd == 0)
       return 0;
     $fclose(fd);
@@ -2907,7 +2911,7 @@
     int found;
     set_watchdog(200000);
     preambles = 0;
-    fd = $fopen("tests/cases/wifi_center/summary.txt", "r");
+    fd = $fopen({cases_dir, "wifi_center/summary.txt"}, "r");
     if (fd == 0) begin
       fail("case wifi_center has no summary.txt");
     end else begin
@@ -2950,7 +2954,7 @@
     set_watchdog(1000000);
     two = 0;
     three = 0;
-    fd = $fopen("tests/cases/ble_multi/summary.txt", "r");
+    fd = $fopen({cases_dir, "ble_multi/summary.txt"}, "r");
     if (fd == 0) begin
       fail("case ble_multi has no summary.txt");
     end else begin
@@ -2977,6 +2981,48 @@
       fail($sformatf("%0d false wifi_det in %0d trials", false_det, two + three));
   endtask
 
+  // simultaneous BLE packets that raised a false wifi_ltf in release 1.1
+  // The case ble_false_ltf, which the model makes only when named, plays the trials of three and four packets
+  // that raised wifi_ltf without any wifi_det in the model of release 1.1, and further random trials. With the
+  // long-field window of the specification it expects no Wi-Fi event. Every event is checked against
+  // expect.hex, and the error limit is raised for the case so that every wifi_ltf pulse is counted.
+  task automatic run_false_ltf();
+    int fd;
+    string line;
+    int trials;
+    int false_ltf;
+    int dets_before;
+    int ltfs_before;
+    set_watchdog(1500000);
+    trials = 0;
+    fd = $fopen({cases_dir, "ble_false_ltf/summary.txt"}, "r");
+    if (fd == 0) begin
+      fail($sformatf("case ble_false_ltf has no summary.txt in %s", cases_dir));
+    end else begin
+      while ($fgets(line, fd) > 0) begin
+        if ($sscanf(line, "%d trials, one every", trials) == 1)
+          break;
+      end
+      $fclose(fd);
+    end
+    if (trials <= 0)
+      fail("the summary of ble_false_ltf gives no trial count");
+    dets_before = dets_seen;
+    ltfs_before = ltfs_seen;
+    max_errors = errors + MAX_ERRORS + 4 * trials;
+    run_case("ble_false_ltf");
+    false_ltf = ltfs_seen - ltfs_before;
+    for (int n = ltfs_before; n < ltfs_seen; n++)
+      $display("wifi_ltf before sample %0d", ltf_times[n % EXPECT_MAX]);
+    $display("FIGURE false_ltf %0d", false_ltf);
+    $display("%0d trials of three or four BLE packets: %0d wifi_ltf, %0d wifi_det", trials, false_ltf, dets_seen - dets_before);
+    if (det_count != 0 || ltf_count != 0)
+      fail($sformatf("case ble_false_ltf expects %0d wifi_det and %0d wifi_ltf, none are wanted", det_count, ltf_count));
+    if (false_ltf > 0)
+      fail($sformatf("%0d false wifi_ltf in %0d trials", false_ltf, trials));
+    max_errors = MAX_ERRORS;
+  endtask
+
   // count wrap
   // The interface has no preset, so the surrounding wrap bench deposits the count and the registers that
   // follow it. The stream is stopped, lanes and detector are off and no grant is held, as the deposit requires.
@@ -3150,6 +3196,7 @@
       "testmode": run_testmode();
       "center": run_center();
       "multi": run_multi();
+      "false_ltf": run_false_ltf();
       "wrap": run_wrap();
       default: fail($sformatf("unknown test %s", name));
     endcase
@@ -3166,6 +3213,12 @@
       random_state = seed_state(run_seed);
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
+    // +cases=DIR names the folder that holds the case folders
+    if (!$value$plusargs("cases=%s", cases_dir) || cases_dir.len() == 0)
+      cases_dir = "tests/cases/";
+    else if (cases_dir[cases_dir.len() - 1] != "/")
+      cases_dir = {cases_dir, "/"};
+    max_errors = MAX_ERRORS;
     watchdog_cycles = 400000;
     rst_cmd = 0;
     areset_cmd = 0;
