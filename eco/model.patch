diff --git a/model/hpp_model.py b/model/hpp_model.py
index f5389bf..366cfeb 100644
--- a/model/hpp_model.py
+++ b/model/hpp_model.py
@@ -19,6 +19,7 @@ NORM, AIS, LOP, CONC, AISC, LOPC = 0, 1, 2, 4, 5, 6
 HEAD_STATES = (NORM, AIS, LOP)
 MEMBER_STATES = (CONC, AISC, LOPC)
 STATE_NAMES = {NORM: "NORM", AIS: "AIS", LOP: "LOP", CONC: "CONC", AISC: "AIS-C", LOPC: "LOP-C"}
+ALARM_STATES = {"LOP": (LOP, LOPC), "AIS": (AIS, AISC)}
 
 I_BITS = 0x2AA
 D_BITS = 0x155
@@ -296,6 +297,12 @@ def resolve(contexts, flags):
     return tuple(entries)
 
 
+def pass_alarms(states):
+    """Path alarm flags that a pass sets when it leaves slots in these states."""
+    states = set(states)
+    return [name for name, alarm in ALARM_STATES.items() if states & set(alarm)]
+
+
 def lane_flags(entries, idx):
     """SPE-valid and J1 masks of the word at frame word idx (bit 15 is lane 0)."""
     row, column, w = position(idx)
@@ -382,12 +389,18 @@ class StickyFlag:
             return None
         return self.value
 
-    def clear(self, r0, r1):
+    def clear(self, r0, r1, on_set=False):
         for a, b in self.levels:
             if a - SETTLE <= r1 and r0 <= b:
                 raise ModelError(f"flag bit {self.bit} cleared at {r0} while it is being set")
         self.settle(r0)
         moving = self.moving(r1)
+
+        # A clear that the case places in the cycle of a pass's last set leaves the flag set.
+        if on_set:
+            if not any(kind == "pulse" for kind, a, b in moving):
+                raise ModelError(f"flag bit {self.bit} cleared on a set at {r0}, but no pass sets it then")
+            return
         for event in moving:
             self.events.remove(event)
         self.value = None if moving else 0
@@ -430,7 +443,8 @@ class Block:
 
     # LINE SIDE
     def run_line(self):
-        self.flags = {"LOA": StickyFlag(0), "DROP": StickyFlag(1), "ABORT": StickyFlag(2)}
+        self.flags = {"LOA": StickyFlag(0), "DROP": StickyFlag(1), "ABORT": StickyFlag(2),
+                      "LOP": StickyFlag(4), "AIS": StickyFlag(5)}
         self.aligned_line = Timeline(0)
         self.active_line = Timeline(0)
         self.count_line = [Timeline((0, 0)) for _ in range(SLOTS)]
@@ -487,6 +501,8 @@ class Block:
                         raise ModelError(f"{kind} at cycle {at} just after a pass that changes slot {n}")
                 current_pass["done"][2] = False
                 self.flags["ABORT"].add("maybe", at, at + SETTLE)
+                for event in current_pass["alarms"]:
+                    event[0] = "maybe"
                 current_pass = None
                 return
             if kind == "sys reset":
@@ -494,10 +510,16 @@ class Block:
                 return
             certain = kind in ("realign", "loss") or at - current_pass["start"] >= 8
             self.flags["ABORT"].add("pulse" if certain else "maybe", at, at + SETTLE)
+            states = set()
             for n in range(SLOTS):
                 advanced = interpret(contexts[n], current_pass["pointers"][n])[0]
                 if not equivalent(contexts[n], advanced):
                     raise ModelError(f"aborted pass at cycle {at} leaves slot {n} undefined")
+                states.add(advanced.state)
+
+            # any slot interpreted before the abort may set its flag
+            for name in pass_alarms(states):
+                self.flags[name].add("maybe", current_pass["start"], at + SETTLE)
             current_pass = None
 
         def drop_alignment(at, kind):
@@ -612,6 +634,12 @@ class Block:
                                 pass_flags.append((inc, dec))
                             entries = resolve(contexts, pass_flags)
                             pass_result = (fid, entries)
+
+                            # path alarms, set before the pass ends
+                            current_pass["alarms"] = []
+                            for name in pass_alarms(ctx.state for ctx in contexts):
+                                self.flags[name].add("pulse", current_pass["start"], cycle + PASS_QUIET)
+                                current_pass["alarms"].append(self.flags[name].events[-1])
                             for n in range(SLOTS):
                                 e = entries[n]
                                 if e.state in HEAD_STATES and (e.inc or e.dec):
@@ -674,6 +702,7 @@ class Block:
         self.swaps = []
         max_cleared = (-1, -1)
         resets_done = 0
+        flags_seen = None
         self.responses = []
 
         def version(words):
@@ -685,6 +714,12 @@ class Block:
 
         for request in self.requests:
             at, words = request["at"], request["words"]
+
+            # clear as read, with the low byte of the last FLAGS_READ data word
+            if request.get("echo"):
+                if flags_seen is None or flags_seen[1] & 0xFF != 0xFF:
+                    raise ModelError(f"clear at {at} echoes a read whose low byte is not known")
+                words = [(FLAGS_CLEAR << 28) | (flags_seen[0] & 0xFF)]
             header = words[0]
             op = header >> 28
             index = header & 0xFF
@@ -763,10 +798,12 @@ class Block:
                     value |= first << 9
                 response.update(data=True, mask=mask, a=value, b=value,
                                 passes=self.pass_checks(r0, r1, max_cleared))
+                flags_seen = (value, mask)
             elif status == OK and op == FLAGS_CLEAR:
+                on_set = request.get("on_set", 0)
                 for flag in self.flags.values():
                     if index & (1 << flag.bit):
-                        flag.clear(r0, r1)
+                        flag.clear(r0, r1, on_set=bool(on_set & (1 << flag.bit)))
                 if index & 8:
                     max_cleared = (r0, r1)
             self.responses.append(response)
diff --git a/model/make_cases.py b/model/make_cases.py
index e061497..e767921 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -193,8 +193,8 @@ class Run:
         percent, and in `hold` percent of cycles a low period of 1 to hold_max cycles."""
         self.items.append((at, len(self.items), ("BP", backpressure, gaps, hold, hold_max)))
 
-    def request(self, at, words, window=None, note=""):
-        request = {"at": at, "words": list(words), "window": window, "note": note}
+    def request(self, at, words, window=None, note="", **options):
+        request = {"at": at, "words": list(words), "window": window, "note": note, **options}
         self.items.append((at, len(self.items), request))
 
     def finish(self):
@@ -232,8 +232,12 @@ class Run:
     def flags_read(self, at):
         self.request(at, [m.FLAGS_READ << 28], note="flags")
 
-    def flags_clear(self, at, bits=0xF):
-        self.request(at, [(m.FLAGS_CLEAR << 28) | bits], note="flags clear")
+    def flags_clear(self, at, bits=0xF, on_set=0):
+        self.request(at, [(m.FLAGS_CLEAR << 28) | bits], note="flags clear", on_set=on_set)
+
+    def flags_echo(self, at):
+        """FLAGS_CLEAR with the low byte of the last FLAGS_READ as its index."""
+        self.request(at, [m.FLAGS_CLEAR << 28], note="flags clear as read", echo=True)
 
     def reads_at_end(self, slots, status=True, counts=True):
         end = self.cycle
@@ -503,6 +507,11 @@ def pointer_events():
     for fid in fids[1:4]:
         for k, n in enumerate(members):
             run.status_read(run.at(fid, 1500 + 12 * k), n)
+
+    # path alarms of each pass, cleared as read
+    for fid in fids:
+        run.flags_read(run.at(fid, 3450))
+        run.flags_echo(run.at(fid, 3470))
     run.reads_at_end(range(SLOTS))
     return run
 
@@ -521,6 +530,10 @@ def reset_line():
     sweep_moves = {24: "INC", 30: "DEC", 47: "INC", 58: "DEC", 150: "INC", 191: "DEC"}
     for n, action in sweep_moves.items():
         run.slots[n].on(9, action)
+
+    # a head that never leaves LOP and one in AIS from the third pass, steady through every cut
+    run.slots[70].on(range(11), "INV")
+    run.slots[160].on(range(11), "AIS")
     run.power_on()
     fids = [run.frame(end=QUIET) for _ in range(3)]
 
@@ -563,10 +576,13 @@ def reset_line():
     run.status_read(run.at(fids[3], 4600), 12)
     run.count_read(run.at(fids[3], 4610), 12)
     run.flags_read(run.at(fids[3], 4660))
+    run.flags_read(run.at(fids[3], 4700))
     run.status_read(run.at(fids[4], 1000), 12)
     run.status_read(run.at(fids[4], 1010), 13)
     run.flags_read(run.at(fids[4], 5000))
-    run.flags_clear(run.at(fids[4], 5100), 2)
+
+    # AIS is cleared before the cut pass, which may or may not set it again; LOP stays set
+    run.flags_clear(run.at(fids[4], 5100), 0x22)
 
     # after the cut passes: nothing loaded or counted, flags of the last region cleared
     for fid, at in ((fids[5], cut + 50), (fids[6], 100), (fids[6], 3000)):
@@ -576,6 +592,9 @@ def reset_line():
         run.flags_read(run.at(fid, at))
     run.flags_clear(run.at(fids[6], 3100), 0x7)
     run.flags_read(run.at(fids[6], 3200))
+
+    # no pass starts in the frame cut during its H1 words, so nothing sets the path alarms
+    run.flags_clear(run.at(fids[6], 3600), 0x30)
     for n in (30, 31, 96, 100, 24):
         run.status_read(run.at(fids[6], 3560), n)
     for fid, at in ((fids[7], h1_cut + 50), (fids[8], 100), (fids[8], 3000)):
@@ -585,6 +604,7 @@ def reset_line():
         run.flags_read(run.at(fid, at))
     for n in (0, 1, 150, 30):
         run.status_read(run.at(fids[8], 3560), n)
+    run.flags_read(run.at(fids[8], 3580))
 
     # counts around the cut after the pass
     run.flags_clear(run.at(fids[8], 3600), 0x7)
@@ -596,15 +616,18 @@ def reset_line():
     for k, n in enumerate(sorted(sweep_moves) + [25]):
         run.count_read(run.at(fids[10], 100 + 20 * k), n)
     run.flags_read(run.at(fids[10], 300))
-    run.reads_at_end([0, 1, 12, 13, 24, 25, 30, 31, 47, 58, 84, 90, 96, 100, 150, 191])
+    run.reads_at_end([0, 1, 12, 13, 24, 25, 30, 31, 47, 58, 70, 84, 90, 96, 100, 150, 160, 191])
     return run
 
 
 def reset_sys():
     run = Run("reset_sys", backpressure=10, seed=16)
     run.slots = layout([(0, 12, 400), (12, 12, 90), (96, 48, 333)])
+
+    # a head in AIS from the third pass, so both path alarms are set when the reset comes
+    run.slots[60].on([0, 1, 2], "AIS")
     run.power_on(idle=600)
-    fids = [run.frame(end=QUIET)]
+    fids = [run.frame(end=QUIET), run.frame(end=QUIET)]
 
     # system reset in mid-traffic; line_frame on the third line edge after it
     fids.append(run.frame(end=4040, spans=[(4000, 4040, SYS_RESET)]))
@@ -614,20 +637,26 @@ def reset_sys():
 
     run.flags_clear(150)
     run.swap(run.map_page(200, MAP_A, step=20))
-    run.flags_read(run.at(fids[1], 3800))
-    run.wait_responses(run.at(fids[1], 3800))
+    run.flags_read(run.at(fids[2], 3800))
+    run.wait_responses(run.at(fids[2], 3800))
 
     # offered during the reset, taken in the first cycle cfg_req_ready is 1
-    during = run.at(fids[1], 4020)
-    run.map_write(during, 5, MAP_B[5], note="first request after sys_rst_n")
+    during = run.at(fids[2], 4020)
+    run.request(during, [m.FLAGS_READ << 28], note="first request after sys_rst_n")
+    run.map_write(during, 5, MAP_B[5])
     run.map_write(during, 6, MAP_B[6])
     run.count_read(during, 12)
     run.status_read(during, 12)
-    run.flags_clear(run.at(fids[2], 100), 0x3)
-    run.flags_read(run.at(fids[2], 300))
-    run.swap(run.at(fids[2], 2000))
-    run.flags_read(run.at(fids[3], 2000))
-    run.reads_at_end([0, 5, 12, 13, 96, 100])
+    run.flags_clear(run.at(fids[3], 100), 0x3)
+    run.flags_read(run.at(fids[3], 300))
+    run.swap(run.at(fids[3], 2000))
+    run.flags_read(run.at(fids[4], 2000))
+
+    # every slot starts in LOP, so the first two passes after the reset set LOP
+    for fid in fids[3:]:
+        run.flags_read(run.at(fid, 3450))
+        run.flags_echo(run.at(fid, 3470))
+    run.reads_at_end([0, 5, 12, 13, 60, 96, 100])
     return run
 
 
@@ -641,6 +670,10 @@ def alignment():
     run.slots[15].on(6, "DEC")
     run.slots[120].on(6, "DEC")
     run.slots[24].on(6, "DEC")
+
+    # a head that never leaves LOP and one in AIS from the third pass, through both aborts
+    run.slots[140].on(range(9), "INV")
+    run.slots[170].on(range(9), "AIS")
     run.idle(12, LINE_RESET | SYS_RESET)
     run.idle(12, SYS_RESET)
     run.idle(100)
@@ -660,20 +693,27 @@ def alignment():
     fids += [run.frame(end=QUIET), run.frame(end=QUIET)]
 
     run.flags_clear(150)
+
+    # One alarm is cleared before each aborted pass, which may or may not set it again. The
+    # other was set by the pass before and must survive the abort.
+    run.flags_clear(run.at(fids[2], 3500), 0x10)
     run.flags_read(run.at(fids[4], 1000))
     run.flags_clear(run.at(fids[4], 1100), 0x5)
     run.flags_read(run.at(fids[4], 1200))
+    run.flags_read(run.at(fids[4], 3450))
     run.status_read(run.at(fids[4], 3600), 6)
     run.flags_read(run.at(fids[4], 3900))
     run.flags_clear(run.at(fids[4], 4000), 0x1)
     run.flags_read(run.at(fids[5], 500))
+    run.flags_clear(run.at(fids[5], 550), 0x20)
     run.status_read(run.at(fids[5], 600), 6)
     run.status_read(run.at(fids[5], 610), 48)
     run.status_read(run.at(fids[5], 620), 49)
     run.flags_read(run.at(fids[6], 1000))
     run.flags_clear(run.at(fids[6], 1100), 0xF)
     run.flags_read(run.at(fids[6], 1200))
-    run.reads_at_end([0, 1, 6, 15, 24, 25, 48, 49, 90, 96, 120])
+    run.flags_read(run.at(fids[6], 3450))
+    run.reads_at_end([0, 1, 6, 15, 24, 25, 48, 49, 90, 96, 120, 140, 170])
     return run
 
 
@@ -686,6 +726,7 @@ def config():
         run.slots[n].on(3, "INC")
     for n in dec_slots:
         run.slots[n].on(3, "DEC")
+    run.slots[170].on(range(5), "AIS")
     run.power_on(idle=800)
     fids = [run.frame(end=QUIET), run.frame(end=QUIET), run.frame()]
 
@@ -745,6 +786,12 @@ def config():
     run.flags_read(end)
     run.flags_clear(end, 0x8)
     run.flags_read(end)
+
+    # bit 3 leaves the path alarms set; then AIS alone, then the rest as read
+    run.flags_clear(end, 0x20)
+    run.flags_read(end)
+    run.flags_echo(end)
+    run.flags_read(end)
     run.reads_at_end(range(SLOTS))
     return run
 
@@ -784,7 +831,38 @@ def swap_stopped():
     return run
 
 
-RUNS = [workload, full_rate, concat, pointer_events, reset_line, reset_sys, alignment, config, swap_stopped]
+def alarms():
+    run = Run("alarms", backpressure=15, seed=20)
+    run.slots = layout([(0, 3, 30), (12, 12, 400), (96, 3, 700)])
+
+    # one alarm at a time after the acquisition, each from a single slot
+    head_ais, member_ais, head_lop, member_lop = 90, 17, 150, 98
+    run.slots[head_ais].on([3, 4, 5], "AIS").on(6, ("NDF", 321))
+    run.slots[member_ais].on([6, 7, 8, 9], "AIS")
+    run.slots[head_lop].on(range(3, 11), "INV")
+    run.slots[member_lop].on(range(6, 14), "INV")
+    run.power_on()
+    fids = [run.frame(end=QUIET) for _ in range(14)]
+    run.flags_clear(150, 0x3F)
+
+    # Clears placed so that they take effect in the cycle in which the only slot in alarm
+    # sets its flag (slot 17 in pass 9, slot 150 in pass 11). These times come from the RTL's
+    # pass timing at equal clock periods and must be placed again if that timing changes.
+    on_set = {9: (3325, 0x20), 11: (3283, 0x10)}
+    for k, fid in enumerate(fids):
+        if k in on_set:
+            at, bits = on_set[k]
+            run.flags_clear(run.at(fid, at), bits, on_set=bits)
+        run.flags_read(run.at(fid, 3450))
+        if k == 11:
+            run.flags_clear(run.at(fid, 3470), 0xF)
+            run.flags_read(run.at(fid, 3490))
+        run.flags_echo(run.at(fid, 3520))
+    run.reads_at_end([0, 2, 12, member_ais, head_ais, 96, member_lop, head_lop])
+    return run
+
+
+RUNS = [workload, full_rate, concat, pointer_events, reset_line, reset_sys, alignment, config, swap_stopped, alarms]
 
 
 # WRITERS
diff --git a/model/test_hpp_model.py b/model/test_hpp_model.py
index 6c68575..cd4ca57 100644
--- a/model/test_hpp_model.py
+++ b/model/test_hpp_model.py
@@ -411,5 +411,144 @@ class Stream(unittest.TestCase):
         self.assertEqual(second.words[0].fid, 2)
 
 
+class PathAlarms(unittest.TestCase):
+    FRAME = 3700
+    START = 36
+    INVALID = [0] * 192
+    STEADY = [norm(100)] * 192
+
+    def block(self, frames, tail=(), requests=()):
+        """Frames of FRAME words from START, each realigning the one before, then tail commands."""
+        program = [("D", 8, 0, 0, m.LINE_RESET | m.SYS_RESET | m.NO_MARKS),
+                   ("D", 8, 0, 0, m.SYS_RESET | m.NO_MARKS), ("D", 20, 0, 0, m.NO_MARKS)]
+        pointers = {0: [0] * 192}
+        for fid, frame in enumerate(frames, 1):
+            words, count = frame if isinstance(frame[0], list) else (frame, self.FRAME)
+            pointers[fid] = words
+            program.append(("D", count, fid, 0, 0))
+        program += list(tail)
+        return m.Block(program, pointers, [dict(r) for r in requests]).run()
+
+    def at(self, frame, idx):
+        return self.START + self.FRAME * frame + idx
+
+    @staticmethod
+    def read(at):
+        return {"at": at, "words": [m.FLAGS_READ << 28]}
+
+    @staticmethod
+    def clear(at, bits, **options):
+        return {"at": at, "words": [(m.FLAGS_CLEAR << 28) | bits], **options}
+
+    @staticmethod
+    def alarms(response):
+        """LOP and AIS of a FLAGS_READ response, None where either value is accepted."""
+        return tuple(None if not response["mask"] & bit else int(bool(response["a"] & bit))
+                     for bit in (0x10, 0x20))
+
+    def test_states_that_set_each_flag(self):
+        self.assertEqual(m.pass_alarms([m.NORM, m.CONC]), [])
+        self.assertEqual(m.pass_alarms([m.NORM, m.LOP]), ["LOP"])
+        self.assertEqual(m.pass_alarms([m.CONC, m.LOPC]), ["LOP"])
+        self.assertEqual(m.pass_alarms([m.AIS, m.NORM]), ["AIS"])
+        self.assertEqual(m.pass_alarms([m.AISC]), ["AIS"])
+        self.assertEqual(m.pass_alarms([m.LOPC, m.AIS]), ["LOP", "AIS"])
+
+    def test_first_passes_after_reset_set_lop(self):
+        requests = []
+        for k in range(4):
+            requests += [self.read(self.at(k, 3450)), self.clear(self.at(k, 3470), 0x31)]
+        block = self.block([self.STEADY] * 4, requests=requests)
+        reads = [self.alarms(r) for r in block.responses[0::2]]
+        self.assertEqual(reads, [(1, 0), (1, 0), (0, 0), (0, 0)])
+
+    def test_slot_in_alarm_sets_every_pass(self):
+        frames = [list(self.STEADY) for _ in range(5)]
+        for frame in frames:
+            frame[40] = 0xFFFF
+        requests = [self.clear(self.at(2, 3470), 0x3F), self.read(self.at(3, 3000)), self.read(self.at(3, 3450)),
+                    self.clear(self.at(3, 3470), 0x20), self.read(self.at(3, 3490)), self.read(self.at(4, 3450))]
+        block = self.block(frames, requests=requests)
+        reads = [self.alarms(r) for r in block.responses if r["data"]]
+        self.assertEqual(reads, [(0, 0), (0, 1), (0, 0), (0, 1)])
+
+    def test_clear_meeting_a_set(self):
+        flag = m.StickyFlag(4)
+        flag.add("pulse", 100, 250)
+        flag.clear(150, 214)
+        self.assertIsNone(flag.read(300, 364))
+
+        # placed in the cycle of the set, the clear leaves the flag set
+        flag = m.StickyFlag(4)
+        flag.add("pulse", 100, 250)
+        flag.clear(150, 214, on_set=True)
+        self.assertEqual(flag.read(300, 364), 1)
+        flag.clear(400, 464)
+        self.assertEqual(flag.read(500, 564), 0)
+        with self.assertRaises(m.ModelError):
+            flag.clear(600, 664, on_set=True)
+
+    def test_bit3_and_single_bits(self):
+        frames = [list(self.INVALID) for _ in range(3)]
+        for frame in frames:
+            frame[60] = 0xFFFF
+        end = self.at(2, 3450)
+        requests = [self.read(end), self.clear(end, 0x0F), self.read(end), self.clear(end, 0x20), self.read(end),
+                    self.clear(end, 0x10), self.read(end)]
+        block = self.block(frames, requests=requests)
+        reads = [self.alarms(r) for r in block.responses if r["data"]]
+        self.assertEqual(reads, [(1, 1), (1, 1), (1, 0), (0, 0)])
+        self.assertEqual(block.responses[0]["a"] & 0x08, 0)
+
+    def test_clear_as_read(self):
+        end = self.at(2, 3450)
+        frames = [self.INVALID] * 3
+        requests = [self.clear(100, 0x3F), self.read(end), {"at": end, "words": [m.FLAGS_CLEAR << 28], "echo": True},
+                    self.read(end)]
+        block = self.block(frames, requests=requests)
+        self.assertEqual(block.responses[1]["a"] & 0xFF, 0x11)
+        self.assertEqual(block.responses[2]["words"], [(m.FLAGS_CLEAR << 28) | 0x11])
+        self.assertEqual(block.responses[3]["a"] & 0xFF, 0)
+        with self.assertRaises(m.ModelError):
+            self.block(frames, requests=[{"at": 100, "words": [m.FLAGS_CLEAR << 28], "echo": True}])
+
+    def test_line_reset_keeps_and_sys_reset_clears(self):
+        frames = [self.INVALID] * 2
+        after = self.at(2, 0)
+        tail = [("D", 100, 0, 0, m.LINE_RESET | m.NO_MARKS), ("D", 200, 0, 0, m.NO_MARKS),
+                ("D", 40, 0, 0, m.SYS_RESET | m.NO_MARKS), ("D", 400, 0, 0, m.NO_MARKS)]
+        requests = [self.read(after + 50), self.read(after + 100), self.read(after + 310)]
+        block = self.block(frames, tail=tail, requests=requests)
+        self.assertEqual([self.alarms(r) for r in block.responses], [(1, 0), (1, 0), (0, 0)])
+
+    def test_aborted_pass(self):
+        # every slot is in LOP after sys_rst_n and stays there on invalid words
+        cut = [list(self.INVALID), m.H2_FIRST + 5]
+        after = self.START + m.H2_FIRST + 5
+        requests = [self.read(after + 100), self.clear(after + 200, 0x10), self.read(after + 300)]
+        block = self.block([cut, self.INVALID], requests=requests)
+        self.assertEqual([self.alarms(r) for r in block.responses if r["data"]], [(None, 0), (0, 0)])
+
+        # set before the aborted pass, the flag stays set; cleared before it, either value is right
+        after += self.FRAME
+        requests = [self.read(after + 100)]
+        block = self.block([self.INVALID, cut, self.INVALID], requests=requests)
+        self.assertEqual(self.alarms(block.responses[0]), (1, 0))
+        requests = [self.clear(self.at(0, 3470), 0x10), self.read(after + 100)]
+        block = self.block([self.INVALID, cut, self.INVALID], requests=requests)
+        self.assertEqual(self.alarms(block.responses[1]), (None, 0))
+
+    def test_pass_that_may_have_ended(self):
+        tail = [("D", 40, 1, m.H2_LAST + 25, m.LINE_RESET), ("D", 400, 0, 0, m.NO_MARKS)]
+        block = self.block([[list(self.INVALID), m.H2_LAST + 25]], tail=tail)
+        self.assertEqual([e[0] for e in block.flags["LOP"].events], ["maybe"])
+        self.assertEqual(block.flags["AIS"].events, [])
+
+    def test_pass_not_started_sets_nothing(self):
+        tail = [("D", 40, 1, m.H1_FIRST + 6, m.LINE_RESET), ("D", 400, 0, 0, m.NO_MARKS)]
+        block = self.block([[list(self.INVALID), m.H1_FIRST + 6]], tail=tail)
+        self.assertEqual(block.flags["LOP"].events, [])
+
+
 if __name__ == "__main__":
     unittest.main()
