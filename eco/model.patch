diff --git a/model/hpp_model.py b/model/hpp_model.py
index 366cfeb..1302c68 100644
--- a/model/hpp_model.py
+++ b/model/hpp_model.py
@@ -25,9 +25,10 @@ I_BITS = 0x2AA
 D_BITS = 0x155
 
 # REQUEST OPS AND STATUS CODES
-MAP_WRITE, SWAP, COUNT_READ, STATUS_READ, FLAGS_READ, FLAGS_CLEAR = 1, 2, 3, 4, 5, 6
+MAP_WRITE, SWAP, COUNT_READ, STATUS_READ, FLAGS_READ, FLAGS_CLEAR, SQUELCH = 1, 2, 3, 4, 5, 6, 7
 OK, BAD_OP, BAD_LENGTH, BUSY, BAD_INDEX = 0, 1, 2, 3, 4
-OP_WORDS = {MAP_WRITE: 3, SWAP: 1, COUNT_READ: 1, STATUS_READ: 1, FLAGS_READ: 1, FLAGS_CLEAR: 1}
+OP_WORDS = {MAP_WRITE: 3, SWAP: 1, COUNT_READ: 1, STATUS_READ: 1, FLAGS_READ: 1, FLAGS_CLEAR: 1, SQUELCH: 1}
+SQUELCH_BIT = 11
 
 # LINE PROGRAM WORD FLAGS
 LINE_RESET = 1
@@ -46,6 +47,7 @@ SWEEP_WINDOW = 400     # counters updated after the last H2 word
 LOAD_WINDOW = 40       # table load after its trigger word arrives
 INIT_WINDOW = 160      # init sweep after sys_rst_n
 UNALIGNED_SWAP = 40    # swap while not aligned
+SQUELCH_LEAD = 50      # mapper words already on their way when a squelch request is sent
 IDENTITY = 0xFEDCBA9876543210
 
 
@@ -416,6 +418,7 @@ class Emitted:
     idx: int
     arrival: int
     table: int
+    squelch: int = 0    # None where either state is right
 
 
 @dataclass
@@ -703,6 +706,8 @@ class Block:
         max_cleared = (-1, -1)
         resets_done = 0
         flags_seen = None
+        squelch = 0
+        self.squelch_changes = []
         self.responses = []
 
         def version(words):
@@ -734,6 +739,7 @@ class Block:
                 for flag in self.flags.values():
                     flag.reset(start)
                 max_cleared = (start, start)
+                squelch = 0
                 resets_done += 1
 
             # swap pending
@@ -745,7 +751,7 @@ class Block:
                 pending = None
 
             status = OK
-            if op == 0 or op >= 7:
+            if op == 0 or op > SQUELCH:
                 status = BAD_OP
             elif len(words) != OP_WORDS[op]:
                 status = BAD_LENGTH
@@ -791,6 +797,7 @@ class Block:
                 else:
                     shown = active_page if pending == 0 else 1 - active_page
                     value |= (pending << 8) | (shown << 10)
+                value |= squelch << SQUELCH_BIT
                 first, last = self.aligned_line.window(r0, r1, "aligned")
                 if first != last:
                     mask &= ~(1 << 9)
@@ -806,8 +813,36 @@ class Block:
                         flag.clear(r0, r1, on_set=bool(on_set & (1 << flag.bit)))
                 if index & 8:
                     max_cleared = (r0, r1)
+            elif status == OK and op == SQUELCH:
+                squelch = index & 1
+                self.squelch_change(at, r0, r1, squelch)
             self.responses.append(response)
 
+    def squelch_change(self, at, r0, r1, value):
+        """A squelch change that takes effect on the mapper words emitted in [a, b]."""
+        starts = [start for start, end in self.sys_resets]
+        if any(at < start <= r1 for start in starts):
+            raise ModelError(f"squelch at {at} is pending across a system reset")
+        a = max([r0 - SQUELCH_LEAD] + [start for start in starts if start <= at])
+        self.squelch_changes.append((at, value, a, r1 + 2))
+
+    def squelch_at(self, cycle):
+        """Squelch of a mapper word emitted in this line cycle, None where either state is right."""
+        changes = [(start, 0, start, start) for start, end in self.sys_resets] + self.squelch_changes
+        changes.sort(key=lambda change: change[0])
+        value, moving = 0, set()
+        for at, new, a, b in changes:
+            if b < cycle:
+                value, moving = new, set()
+            elif a <= cycle:
+                moving.add(new)
+        return value if moving <= {value} else None
+
+    def mark_squelch(self):
+        for segment in self.segments:
+            for e in segment.words:
+                e.squelch = self.squelch_at(e.arrival + DELAY)
+
     def pass_checks(self, r0, r1, max_cleared):
         """Bits: 1 last >= 1, 2 largest >= last, 4 largest is 0, 8 last is 0."""
         reset_start = max([s for s, e in self.sys_resets if s <= r0], default=-1)
@@ -890,4 +925,5 @@ class Block:
     def run(self):
         self.run_line()
         self.run_config()
+        self.mark_squelch()
         return self
diff --git a/model/make_cases.py b/model/make_cases.py
index e767921..ba64a74 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -133,6 +133,7 @@ class Run:
         self.measure = None
         self.slots = None
         self.frame_count = 0
+        self.exact_squelch = 0
 
     # line side
     def drive(self, count, fid, idx, flags=0):
@@ -235,6 +236,10 @@ class Run:
     def flags_clear(self, at, bits=0xF, on_set=0):
         self.request(at, [(m.FLAGS_CLEAR << 28) | bits], note="flags clear", on_set=on_set)
 
+    def squelch(self, at, value, window=None, words=None):
+        header = (m.SQUELCH << 28) | value
+        self.request(at, [header] + (words or []), window, note="squelch set" if value & 1 else "squelch clear")
+
     def flags_echo(self, at):
         """FLAGS_CLEAR with the low byte of the last FLAGS_READ as its index."""
         self.request(at, [m.FLAGS_CLEAR << 28], note="flags clear as read", echo=True)
@@ -746,7 +751,7 @@ def config():
 
     # malformed packets
     t = run.at(fids[0], 200)
-    bad = [[0x00000005], [0x70000001], [0xF00000FF], [0x00000000, 1, 2],
+    bad = [[0x00000005], [0x70000001, 0], [0xF00000FF], [0x00000000, 1, 2],
            [0x10000003, 0x12345678], [0x10000003, 1, 2, 3], [0x10000003],
            [0x20000000, 0], [0x30000005, 0], [0x50000000, 1, 2], [0x60000007, 0],
            [0x1000000C, 1, 2], [0x100000FF, 1, 2], [0x300000C0], [0x400000C8],
@@ -862,7 +867,102 @@ def alarms():
     return run
 
 
-RUNS = [workload, full_rate, concat, pointer_events, reset_line, reset_sys, alignment, config, swap_stopped, alarms]
+def squelch():
+    run = Run("squelch", seed=21)
+    run.slots = layout([(0, 3, 30), (96, 12, 700)])
+    run.power_on(idle=600)
+    fids = [run.frame(end=QUIET) for _ in range(3)]
+    fids += [run.frame(), run.frame(end=QUIET)]
+    run.flags_clear(150)
+
+    # Set and clear with nothing else in flight and every response taken at once, so the
+    # bench holds each change to its exact mapper word. Other index bits are ignored.
+    frame = fids[3]
+    run.squelch(run.at(frame, 1500), 1)
+    run.flags_read(run.at(frame, 1700))
+    run.squelch(run.at(frame, 1900), 0, words=[0])
+    run.squelch(run.at(frame, 2600), 0xFE)
+    run.flags_read(run.at(frame, 2800))
+    run.squelch(run.at(frame, 3000), 1, words=[1, 2])
+    run.flags_read(run.at(frame, 3100))
+    run.exact_squelch = 5
+
+    # behind a counter read that waits for the update after the pass
+    busy = run.at(frame, m.H2_LAST + 110)
+    run.count_read(busy, 5)
+    run.squelch(busy, 1, window=700)
+    run.flags_read(run.at(frame, 4000))
+
+    # behind two responses that the receiver holds for 300 cycles, which fill the response buffer
+    hold = run.at(frame, 6000)
+    run.pace(hold, 100, 0)
+    for _ in range(2):
+        run.request(hold, [m.FLAGS_READ << 28], window=600, note="flags, response held")
+    run.squelch(hold, 0, window=600)
+    run.wait_sys(hold, 300)
+    run.pace(hold, 0, 0)
+
+    # a set and a clear back to back, the set on its exact word and the clear in its window
+    run.squelch(run.at(frame, 6500), 1)
+    run.squelch(run.at(frame, 6500), 0)
+
+    # set while a swap is pending, which still takes effect at the next frame
+    run.swap(run.map_page(run.at(frame, 6700), MAP_B))
+    run.squelch(run.at(frame, 7600), 1)
+    run.flags_read(run.at(frame, 7800))
+    run.squelch(run.at(fids[4], 1000), 0)
+    run.flags_read(run.at(fids[4], 1200))
+    run.reads_at_end([5, 96])
+    return run
+
+
+def squelch_resets():
+    run = Run("squelch_resets", backpressure=10, seed=22)
+    run.slots = layout([(0, 12, 400), (96, 48, 333)])
+    run.power_on(idle=600)
+    fids = [run.frame(end=QUIET) for _ in range(3)]
+    run.flags_clear(150)
+    run.squelch(300, 1)
+
+    def restart():
+        run.idle(1)
+        run.drive(1, 0, 0, NO_MARKS | FORCE_FRAME)
+
+    # line_rst_n in mid-traffic keeps the squelch
+    fids.append(run.frame(end=4700, spans=[(4500, 4700, LINE_RESET)]))
+    restart()
+    run.flags_read(run.at(fids[3], 4000))
+    run.flags_read(run.at(fids[3], 4600))
+
+    # a clear as the first request after a second line reset
+    fids.append(run.frame(end=3000, spans=[(2800, 3000, LINE_RESET)]))
+    restart()
+    run.flags_read(run.at(fids[4], 1000))
+    run.squelch(run.at(fids[4], 3000), 0)
+
+    # sys_rst_n in mid-traffic clears it; a FLAGS_READ offered during the reset is the first request
+    fids.append(run.frame(end=4040, spans=[(4000, 4040, SYS_RESET)]))
+    restart()
+    run.squelch(run.at(fids[5], 1500), 1)
+    run.flags_read(run.at(fids[5], 3800))
+    run.wait_responses(run.at(fids[5], 3800))
+    run.flags_read(run.at(fids[5], 4020))
+
+    # The entries start in LOP after the reset, so SPE-valid shows the squelch again only after
+    # the acquisition. A set offered during a second reset is the first request after it.
+    fids += [run.frame(end=QUIET) for _ in range(3)]
+    fids.append(run.frame(end=3640, spans=[(3600, 3640, SYS_RESET)]))
+    restart()
+    run.flags_read(run.at(fids[9], 3000))
+    run.wait_responses(run.at(fids[9], 3000))
+    run.squelch(run.at(fids[9], 3620), 1)
+    fids += [run.frame(end=QUIET) for _ in range(4)]
+    run.flags_read(run.at(fids[13], 1000))
+    return run
+
+
+RUNS = [workload, full_rate, concat, pointer_events, reset_line, reset_sys, alignment, config, swap_stopped, alarms,
+        squelch, squelch_resets]
 
 
 # WRITERS
@@ -901,6 +1001,8 @@ def write_run(run, folder, debug=None):
     # configuration script
     backpressure, gaps, seed = run.options
     lines = [f"# {GENERATED}", f"O {backpressure} {gaps} {seed}"]
+    if run.exact_squelch:
+        lines.append(f"SX {run.exact_squelch}")
     for item in run.script:
         if item[0] == "Q":
             r = block.responses[item[1]]
@@ -921,6 +1023,7 @@ def write_run(run, folder, debug=None):
     flags_of = TableFlags(block.tables)
     debug_lines = []
     words_total = 0
+    squelch = 0
     for segment in block.segments:
         required = len(segment.words) - segment.optional
         lines.append(f"SEG {required} {segment.optional}")
@@ -930,11 +1033,14 @@ def write_run(run, folder, debug=None):
         for k, e in enumerate(segment.words):
             frame_start = e.arrival - e.idx + m.DELAY
             pages = allowed.get(frame_start, (0,))
-            key = (e.fid, e.table, pages, e.idx // ROW_WORDS)
+            key = (e.fid, e.table, pages, e.idx // ROW_WORDS, e.squelch)
             if current is None or key != current["key"] or e.idx != current["next"] or k == required:
                 if current is not None:
                     lines.append(run_line(current))
                 current = {"first": e, "count": 0, "key": key, "pages": pages}
+                if e.squelch != squelch:
+                    squelch = e.squelch
+                    lines.append(f"SQ {2 if squelch is None else squelch}")
             current["count"] += 1
             current["next"] = e.idx + 1
             if e.idx % ROW_WORDS == 0:
@@ -1024,7 +1130,8 @@ def word_value(fid, idx, pointers):
 
 
 def debug_word(block, e, data, spe, j1, pages, optional):
-    out = [f"{e.fid} {e.idx} {e.arrival} t{e.table}" + (" optional" if optional else "")]
+    out = [f"{e.fid} {e.idx} {e.arrival} t{e.table}" + (" optional" if optional else "")
+           + {0: "", 1: " squelched", None: " squelch either"}[e.squelch]]
     for v in pages:
         sel = block.versions[v][e.idx % 12]
         lanes = [(data >> (8 * (15 - k))) & 0xFF for k in range(16)]
diff --git a/model/test_hpp_model.py b/model/test_hpp_model.py
index cd4ca57..658abf2 100644
--- a/model/test_hpp_model.py
+++ b/model/test_hpp_model.py
@@ -550,5 +550,121 @@ class PathAlarms(unittest.TestCase):
         self.assertEqual(block.flags["LOP"].events, [])
 
 
+class Squelch(unittest.TestCase):
+    START = 36
+
+    def block(self, requests, frame=3000, tail=()):
+        """One unaligned stretch, then one frame of `frame` words from START, then tail commands."""
+        program = [("D", 8, 0, 0, m.LINE_RESET | m.SYS_RESET | m.NO_MARKS),
+                   ("D", 8, 0, 0, m.SYS_RESET | m.NO_MARKS), ("D", 20, 0, 0, m.NO_MARKS),
+                   ("D", frame, 1, 0, 0)] + list(tail)
+        pointers = {0: [0] * 192, 1: [0] * 192}
+        return m.Block(program, pointers, [dict(r) for r in requests]).run()
+
+    @staticmethod
+    def request(at, *words):
+        return {"at": at, "words": list(words)}
+
+    def test_op_7_is_squelch_and_8_to_15_stay_bad(self):
+        requests = [self.request(500, 0x70000001), self.request(520, 0x700000FE), self.request(540, 0x70000001, 0),
+                    self.request(560, 0x70000000, 1, 2), self.request(580, 0x00000001),
+                    self.request(600, 0x80000001), self.request(620, 0xF0000001)]
+        block = self.block(requests)
+        headers = [r["header"] for r in block.responses]
+        self.assertEqual(headers, [0x70000001, 0x700000FE, 0x72000001, 0x72000000, 0x01000001, 0x81000001,
+                                   0xF1000001])
+        self.assertFalse(any(r["data"] for r in block.responses))
+
+    def test_flags_read_bit_11(self):
+        read = self.request(0, m.FLAGS_READ << 28)
+        requests = [dict(read, at=400), self.request(420, 0x70000003), dict(read, at=440),
+                    self.request(460, 0x70000000, 0), dict(read, at=480), self.request(500, 0x700000FE),
+                    dict(read, at=520), self.request(540, 0x70000001, 1, 2), dict(read, at=560)]
+        block = self.block(requests)
+        reads = [r for r in block.responses if r["data"]]
+        self.assertTrue(all(r["mask"] & (1 << 11) for r in reads))
+        self.assertEqual([(r["a"] >> 11) & 1 for r in reads], [0, 1, 1, 0, 0])
+
+    def test_mapper_words_around_a_change(self):
+        block = self.block([self.request(1000, 0x70000001)])
+        r1 = block.responses[0]["r1"]
+        states = {e.arrival + m.DELAY: e.squelch for e in block.segments[0].words}
+        self.assertEqual(states[1000 - m.SQUELCH_LEAD - 1], 0)
+        self.assertIsNone(states[1000 - m.SQUELCH_LEAD])
+        self.assertIsNone(states[r1 + 2])
+        self.assertEqual(states[r1 + 3], 1)
+        self.assertEqual(block.squelch_at(2000), 1)
+
+    def test_wrong_length_changes_no_word(self):
+        block = self.block([self.request(1000, 0x70000001, 0), self.request(1100, 0x70000001, 1, 2)])
+        self.assertEqual({e.squelch for e in block.segments[0].words}, {0})
+
+    def test_line_reset_keeps_and_sys_reset_clears(self):
+        tail = [("D", 100, 0, 0, m.LINE_RESET | m.NO_MARKS), ("D", 200, 0, 0, m.NO_MARKS),
+                ("D", 40, 0, 0, m.SYS_RESET | m.NO_MARKS), ("D", 400, 0, 0, m.NO_MARKS)]
+        after = self.START + 1000
+        read = {"words": [m.FLAGS_READ << 28]}
+        requests = [self.request(500, 0x70000001), dict(read, at=after + 50), dict(read, at=after + 150),
+                    dict(read, at=after + 310)]
+        block = self.block(requests, frame=1000, tail=tail)
+        self.assertEqual([(r["a"] >> 11) & 1 for r in block.responses[1:]], [1, 1, 0])
+        self.assertEqual(block.squelch_at(after + 200), 1)
+        self.assertEqual(block.squelch_at(after + 310), 0)
+
+    def test_first_request_after_sys_reset(self):
+        tail = [("D", 40, 0, 0, m.SYS_RESET | m.NO_MARKS), ("D", 400, 0, 0, m.NO_MARKS)]
+        reset = self.START + 1000
+        requests = [self.request(500, 0x70000001), self.request(reset + 20, 0x70000001),
+                    {"at": reset + 20, "words": [m.FLAGS_READ << 28]}]
+        block = self.block(requests, frame=1000, tail=tail)
+        self.assertEqual(block.responses[1]["header"], 0x70000001)
+        self.assertEqual((block.responses[2]["a"] >> 11) & 1, 1)
+        self.assertEqual(block.squelch_at(reset - m.SQUELCH_LEAD - 1), 1)
+        self.assertIsNone(block.squelch_at(reset + 40))
+        self.assertEqual(block.squelch_at(reset + 420), 1)
+
+    def test_change_across_sys_reset_is_refused(self):
+        tail = [("D", 40, 0, 0, m.SYS_RESET | m.NO_MARKS), ("D", 400, 0, 0, m.NO_MARKS)]
+        with self.assertRaises(m.ModelError):
+            self.block([self.request(self.START + 990, 0x70000001)], frame=1000, tail=tail)
+
+
+class SquelchRun(unittest.TestCase):
+    """Responses and mapper words of the squelch run."""
+
+    @classmethod
+    def setUpClass(cls):
+        from make_cases import squelch
+        run = squelch()
+        run.finish()
+        cls.block = m.Block(run.program, run.pointers, run.requests).run()
+
+    def test_statuses(self):
+        squelches = [r for r in self.block.responses if r["words"][0] >> 28 == m.SQUELCH]
+        statuses = [(len(r["words"]), (r["header"] >> 24) & 0xF) for r in squelches]
+        self.assertEqual(statuses, [(1, m.OK), (2, m.BAD_LENGTH), (1, m.OK), (3, m.BAD_LENGTH)] + [(1, m.OK)] * 6)
+
+    def test_flags_reads(self):
+        reads = [r["a"] for r in self.block.responses if r["note"].startswith("flags") and r["data"]]
+        self.assertEqual([(a >> 11) & 1 for a in reads], [1, 0, 0, 1, 1, 1, 1, 0, 0])
+
+        # the read after the set that meets a pending swap sees both
+        pending = reads[6]
+        self.assertEqual((pending >> 8) & 1, 1)
+
+    def test_each_change_reaches_the_mapper(self):
+        states = [e.squelch for segment in self.block.segments for e in segment.words]
+        settled = [s for k, s in enumerate(states) if s is not None and (k == 0 or states[k - 1] != s)]
+        self.assertEqual(settled, [0, 1, 0, 1, 0, 1, 0])
+
+    def test_set_and_clear_back_to_back(self):
+        squelches = [r for r in self.block.responses if r["words"] in ([0x70000001], [0x70000000])]
+        pair = [(a, b) for a, b in zip(squelches, squelches[1:]) if a["at"] == b["at"]]
+        self.assertEqual(len(pair), 1)
+        first, second = pair[0]
+        self.assertIsNone(self.block.squelch_at(first["at"] + 10))
+        self.assertEqual(self.block.squelch_at(second["r1"] + 3), 0)
+
+
 if __name__ == "__main__":
     unittest.main()
