import pathlib
import re
import unittest

import hpp_model as m


def norm(value, ss=0):
    return 0x6000 | (ss << 10) | value


def run_frames(ctx, pointers):
    for pointer in pointers:
        ctx = m.interpret(ctx, pointer)[0]
    return ctx


class SlotOrder(unittest.TestCase):
    def test_formula_matches_spec_table(self):
        spec = pathlib.Path(__file__).resolve().parents[1] / "doc" / "interface.rst"
        text = spec.read_text()
        start = text.index("Slot order")
        table = text[start:text.index("Alignment", start)]
        rows = re.findall(r"\* - (\d+)\n((?:     - \d+\n){16})", table)
        self.assertEqual(len(rows), 12)
        for w, cells in rows:
            values = [int(v) for v in re.findall(r"- (\d+)", cells)]
            self.assertEqual(values, m.SLOT_AT[int(w)])

    def test_every_slot_once(self):
        seen = sorted(n for row in m.SLOT_AT for n in row)
        self.assertEqual(seen, list(range(192)))

    def test_offsets(self):
        self.assertEqual(m.offset(4, 3), 0)
        self.assertEqual(m.offset(4, 2), -1)
        self.assertIsNone(m.offset(4, 1))
        self.assertIsNone(m.offset(5, 2))
        self.assertEqual(m.offset(9, 89), 521)
        self.assertEqual(m.offset(1, 3), 522)
        self.assertEqual(m.offset(3, 89), 782)


class LineOrder(unittest.TestCase):
    # STS-1 numbers (from 1) in the order the bytes of one column arrive on the bus
    LISTING = list(range(1, 191, 3)) + list(range(2, 192, 3)) + list(range(3, 193, 3))

    def test_listing(self):
        self.assertEqual(self.LISTING[:5], [1, 4, 7, 10, 13])
        self.assertEqual(self.LISTING[62:66], [187, 190, 2, 5])
        self.assertEqual(self.LISTING[126:130], [188, 191, 3, 6])
        self.assertEqual(self.LISTING[-1], 192)
        self.assertEqual(sorted(self.LISTING), list(range(1, 193)))

    def test_table_follows_listing(self):
        for position, sts in enumerate(self.LISTING):
            w, lane = divmod(position, 16)
            self.assertEqual(m.SLOT_AT[w][lane], sts - 1, (w, lane))

    def pointer_words(self):
        """Pointer words by STS-1 number (from 1) and the path each number belongs to."""
        words, paths = {}, {}
        for sts in range(1, 193):
            words[sts] = norm((sts * 13) % 700 + 1)
            paths[sts] = (sts, (sts * 13) % 700 + 1)
        for first, size, ptr in ((1, 12, 500), (49, 48, 100), (148, 3, 782)):
            words[first] = norm(ptr)
            for sts in range(first, first + size):
                paths[sts] = (first, ptr)
                if sts != first:
                    words[sts] = 0x93FF
        return words, paths

    def test_concatenations_through_the_bus(self):
        words, paths = self.pointer_words()

        # H1 and H2 words of row 4, placed from the listing
        bus = []
        for k in range(24):
            shift = 8 if k < 12 else 0
            w = k % 12
            bus.append([(words[self.LISTING[16 * w + lane]] >> shift) & 0xFF for lane in range(16)])
        by_slot = [words[n + 1] for n in range(192)]
        for k in range(24):
            self.assertEqual(m.line_word(1, m.H1_FIRST + k, by_slot), bus[k], k)

        # the model takes each byte to the slot of its own table
        received = [0] * 192
        for k in range(24):
            for lane in range(16):
                n = m.SLOT_AT[k % 12][lane]
                received[n] |= bus[k][lane] << (8 if k < 12 else 0)
        contexts = [m.Context()] * 192
        for _ in range(3):
            steps = [m.interpret(contexts[n], received[n]) for n in range(192)]
            contexts = [step[0] for step in steps]
        entries = m.resolve(contexts, [(False, False)] * 192)
        for sts in range(1, 193):
            head, ptr = paths[sts]
            state = m.NORM if sts == head else m.CONC
            self.assertEqual(entries[sts - 1], m.Entry(state, True, ptr, False, False), sts)

        # J1 of STS-1 #1 at offset 500 (row 9 column 68) in lane 0 of word position 0, and
        # SPE-valid but no J1 for #2 in lane 0 of word position 4
        spe, j1 = m.lane_flags(entries, 8 * m.ROW_WORDS + 68 * 12)
        self.assertTrue(j1 & 0x8000)
        spe, j1 = m.lane_flags(entries, 8 * m.ROW_WORDS + 68 * 12 + 4)
        self.assertEqual((spe & 0x8000, j1 & 0x8000), (0x8000, 0))


class Decoding(unittest.TestCase):
    def test_events(self):
        c = m.classify
        self.assertEqual(c(0xFFFF, m.NORM, 5), "AIS")
        self.assertEqual(c(0x93FF, m.NORM, 5), "CI")
        self.assertEqual(c(0x13FF, m.LOP, 0), "CI")
        self.assertEqual(c(0x9000 | 100, m.NORM, 5), "NDF")
        self.assertEqual(c(0x1000 | 100, m.NORM, 5), "NDF")
        self.assertEqual(c(0x9000 | 900, m.NORM, 5), "INV")
        self.assertEqual(c(norm(5, 2), m.NORM, 5), "NORMP")
        self.assertEqual(c(0x7000 | 5, m.NORM, 5), "NORMP")
        self.assertEqual(c(norm(5 ^ m.I_BITS), m.NORM, 5), "INC")
        self.assertEqual(c(norm(5 ^ m.D_BITS), m.NORM, 5), "DEC")
        self.assertEqual(c(norm(5 ^ 0x2A0 ^ 0x005), m.NORM, 5), "INC")
        self.assertEqual(c(norm(5 ^ 0x2A0 ^ 0x015), m.NORM, 5), "NEW")
        self.assertEqual(c(norm(5 ^ 0x150 ^ 0x00A), m.NORM, 5), "DEC")
        self.assertEqual(c(norm(5 ^ m.I_BITS), m.LOP, 5), "NEW")
        self.assertEqual(c(norm(900), m.LOP, 0), "INV")
        self.assertEqual(c(0x0000 | 5, m.NORM, 5), "INV")
        self.assertEqual(c(0xFFFE, m.NORM, 5), "INV")


class Interpreter(unittest.TestCase):
    def test_acquisition_takes_three_frames(self):
        ctx = run_frames(m.Context(), [norm(40)] * 2)
        self.assertEqual(ctx.state, m.LOP)
        ctx = run_frames(ctx, [norm(40)])
        self.assertEqual((ctx.state, ctx.ptr, ctx.match, ctx.loss), (m.NORM, 40, 0, 0))

    def test_increment_wraps_at_782(self):
        ctx = run_frames(m.Context(), [norm(782)] * 3)
        ctx, inc, dec, event = m.interpret(ctx, norm(782 ^ m.I_BITS))
        self.assertEqual((event, ctx.ptr, inc, dec), ("INC", 0, True, False))

    def test_decrement_wraps_at_0(self):
        ctx = run_frames(m.Context(), [norm(0)] * 3)
        ctx, inc, dec, event = m.interpret(ctx, norm(0 ^ m.D_BITS))
        self.assertEqual((event, ctx.ptr, inc, dec), ("DEC", 782, False, True))

    def test_ais_needs_three(self):
        ctx = run_frames(m.Context(), [norm(7)] * 3 + [0xFFFF] * 2)
        self.assertEqual(ctx.state, m.NORM)
        ctx = run_frames(ctx, [0xFFFF])
        self.assertEqual(ctx.state, m.AIS)
        ctx = run_frames(ctx, [0x9000 | 300])
        self.assertEqual((ctx.state, ctx.ptr), (m.NORM, 300))

    def test_lop_after_eight_invalid(self):
        ctx = run_frames(m.Context(), [norm(7)] * 3 + [0] * 7)
        self.assertEqual((ctx.state, ctx.loss), (m.NORM, 7))
        self.assertEqual(run_frames(ctx, [norm(7)]).loss, 0)
        self.assertEqual(run_frames(ctx, [0]).state, m.LOP)

    def test_old_pointer_is_new_outside_norm(self):
        norm_ctx = run_frames(m.Context(), [norm(7)] * 3)
        for lost in (run_frames(norm_ctx, [0] * 8), run_frames(norm_ctx, [0xFFFF] * 3)):
            self.assertIn(lost.state, (m.LOP, m.AIS))
            self.assertEqual(lost.ptr, 7)
            self.assertEqual(m.classify(norm(7), lost.state, lost.ptr), "NEW")
            again = run_frames(lost, [norm(7)] * 2)
            self.assertEqual((again.state, again.match), (lost.state, 2))
            again = run_frames(again, [norm(7)])
            self.assertEqual((again.state, again.ptr), (m.NORM, 7))

    def test_new_pointer_in_norm(self):
        ctx = run_frames(m.Context(), [norm(7)] * 3 + [norm(600)] * 2)
        self.assertEqual((ctx.state, ctx.ptr, ctx.match), (m.NORM, 7, 2))
        ctx = run_frames(ctx, [norm(600)])
        self.assertEqual((ctx.state, ctx.ptr, ctx.match), (m.NORM, 600, 0))

    def test_member_paths(self):
        ctx = run_frames(m.Context(), [0x93FF] * 3)
        self.assertEqual(ctx.state, m.CONC)
        self.assertEqual(run_frames(ctx, [0xFFFF] * 3).state, m.AISC)
        self.assertEqual(run_frames(ctx, [0xFFFF] * 3 + [0x93FF]).state, m.CONC)
        self.assertEqual(run_frames(ctx, [0] * 8).state, m.LOPC)
        self.assertEqual(run_frames(ctx, [0x9000 | 10] * 8).state, m.LOPC)
        self.assertEqual(run_frames(ctx, [norm(100 + k) for k in range(8)]).state, m.LOPC)
        lost = run_frames(ctx, [0] * 8)
        self.assertEqual(run_frames(lost, [0x93FF] * 3).state, m.CONC)
        self.assertEqual(run_frames(lost, [0xFFFF] * 3).state, m.AISC)
        head = run_frames(ctx, [norm(444)] * 3)
        self.assertEqual((head.state, head.ptr), (m.NORM, 444))

    def test_wandering_pointer_reaches_lop(self):
        # NEW on every frame, never the same value three times
        wander = [norm(value) for value in (101, 102, 96, 108, 116, 68, 36, 228, 356, 612)]
        for start in ([norm(100)] * 3, [0xFFFF] * 3):
            ctx = run_frames(m.Context(), start)
            self.assertIn(ctx.state, (m.NORM, m.AIS))
            before = ctx.state
            ctx = run_frames(ctx, wander[:7])
            self.assertEqual((ctx.state, ctx.loss), (before, 7))
            ctx, _, _, event = m.interpret(ctx, wander[7])
            self.assertEqual((event, ctx.state, ctx.loss), ("NEW", m.LOP, 0))
            self.assertEqual(run_frames(ctx, wander[8:]).state, m.LOP)

    def test_ndf_and_invalid_runs_apart(self):
        ctx = run_frames(m.Context(), [norm(100)] * 3)
        for k in range(10):
            value = 600 + 16 * k
            ctx = run_frames(ctx, [0x9000 | value if k % 2 == 0 else 0x0000])
            self.assertEqual((ctx.state, ctx.loss), (m.NORM, 1), k)
            if k % 2 == 0:
                self.assertEqual(ctx.ptr, value)

        # an indication of the other kind starts its own run at 1
        ctx = run_frames(m.Context(), [norm(100)] * 3 + [0] * 7)
        self.assertEqual((ctx.loss, ctx.run), (7, "invalid"))
        ctx = run_frames(ctx, [0x9000 | 300])
        self.assertEqual((ctx.state, ctx.ptr, ctx.loss, ctx.run), (m.NORM, 300, 1, "NDF"))
        ctx = run_frames(ctx, [norm(300 ^ (1 << j)) for j in range(7)])
        self.assertEqual((ctx.state, ctx.loss, ctx.run), (m.NORM, 7, "invalid"))
        self.assertEqual(run_frames(ctx, [norm(300)]).loss, 0)
        self.assertEqual(run_frames(ctx, [norm(300 ^ 0x100)]).state, m.LOP)

    def test_eight_ndfs_reach_lop_with_the_last_value(self):
        ctx = run_frames(m.Context(), [norm(200)] * 3)
        ctx = run_frames(ctx, [0x9000 | (300 + 10 * k) for k in range(7)])
        self.assertEqual((ctx.state, ctx.ptr, ctx.loss), (m.NORM, 360, 7))
        ctx, inc, dec, event = m.interpret(ctx, 0x9000 | 370)
        self.assertEqual((event, ctx.state, ctx.ptr, inc, dec), ("NDF", m.LOP, 370, False, False))
        entries = m.resolve([ctx] + [m.Context(m.NORM, 5)] * 191, [(False, False)] * 192)
        self.assertEqual(entries[0], m.Entry(m.LOP, False, 370, False, False))

    def test_three_new_on_the_eighth_invalid(self):
        ctx = run_frames(m.Context(), [norm(150)] * 3 + [0] * 5 + [norm(400)] * 2)
        self.assertEqual((ctx.state, ctx.loss, ctx.match), (m.NORM, 7, 2))
        won = run_frames(ctx, [norm(400)])
        self.assertEqual((won.state, won.ptr, won.loss, won.match), (m.NORM, 400, 0, 0))
        lost = run_frames(ctx, [0])
        self.assertEqual((lost.state, lost.ptr), (m.LOP, 150))

    def test_member_mixed_run_reaches_lop_c(self):
        conc = run_frames(m.Context(), [0x93FF] * 3)
        mixed = [0, 0x9000 | 80, norm(105)] * 3
        ctx = run_frames(conc, mixed[:7])
        self.assertEqual((ctx.state, ctx.loss), (m.CONC, 7))
        self.assertEqual(run_frames(ctx, mixed[7:8]).state, m.LOPC)
        self.assertEqual(run_frames(ctx, [0x93FF]).loss, 0)
        self.assertEqual(run_frames(ctx, [0xFFFF]).loss, 0)

    def test_head_to_member(self):
        ctx = run_frames(m.Context(), [norm(7)] * 3 + [0x93FF] * 3)
        self.assertEqual(ctx.state, m.CONC)
        ais = run_frames(m.Context(), [0xFFFF] * 3)
        self.assertEqual(ais.state, m.AIS)
        self.assertEqual(run_frames(ais, [0x93FF] * 3).state, m.CONC)
        self.assertEqual(run_frames(ais, [norm(77)] * 3).state, m.NORM)

    def test_saturating_counts_are_equivalent(self):
        conc = run_frames(m.Context(), [0x93FF] * 3)
        self.assertTrue(m.equivalent(conc, m.interpret(conc, 0x93FF)[0]))
        norm_ctx = run_frames(m.Context(), [norm(9)] * 3)
        self.assertTrue(m.equivalent(norm_ctx, m.interpret(norm_ctx, norm(9))[0]))
        self.assertFalse(m.equivalent(norm_ctx, m.interpret(norm_ctx, 0)[0]))


class Entries(unittest.TestCase):
    def build(self, pointers_per_slot, frames=3):
        contexts = [m.Context()] * 192
        flags = [(False, False)] * 192
        for f in range(frames):
            out = []
            for n in range(192):
                ctx, inc, dec, _ = m.interpret(contexts[n], pointers_per_slot[n][f])
                out.append((ctx, (inc, dec)))
            contexts = [c for c, _ in out]
            flags = [fl for _, fl in out]
        return m.resolve(contexts, flags)

    def test_member_without_head(self):
        pointers = [[0x93FF] * 3 for _ in range(192)]
        pointers[5] = [norm(10)] * 3
        entries = self.build(pointers)
        self.assertEqual(entries[0], m.Entry(m.CONC, False, 0, False, False))
        self.assertEqual(entries[4].valid, False)
        self.assertEqual(entries[6], m.Entry(m.CONC, True, 10, False, False))

    def test_errored_h1_keeps_concatenation(self):
        pointers = [[norm(300)] * 4 for _ in range(192)]
        for n in range(25, 36):
            pointers[n] = [0x93FF] * 4
        pointers[24] = [norm(500)] * 4
        pointers[29][3] = 0x92FF
        entries = self.build(pointers, frames=4)
        for n in range(25, 36):
            self.assertEqual((entries[n].state, entries[n].valid, entries[n].ptr), (m.CONC, True, 500))

    def test_path_is_valid_only_as_a_whole(self):
        pointers = [[norm(300)] * 8 for _ in range(192)]
        for head, size, ptr in ((40, 6, 20), (46, 12, 600), (58, 3, 90)):
            pointers[head] = [norm(ptr)] * 8
            for n in range(head + 1, head + size):
                pointers[n] = [0x93FF] * 8
        pointers[57][3:6] = [0xFFFF] * 3
        pointers[46][7] = norm(600 ^ m.I_BITS)
        entries = self.build(pointers, frames=6)
        for n in range(46, 58):
            self.assertEqual(entries[n].valid, False, n)
            self.assertEqual(entries[n].ptr, 600)
        self.assertEqual(entries[57].state, m.AISC)
        for n in list(range(40, 46)) + list(range(58, 61)):
            self.assertEqual(entries[n].valid, True, n)

        # back to CONC on one CI, with the head's increment on every entry
        entries = self.build(pointers, frames=8)
        for n in range(46, 58):
            self.assertEqual(entries[n], m.Entry(m.NORM if n == 46 else m.CONC, True, 601, True, False), n)

    def test_head_outside_norm_invalidates_members(self):
        pointers = [[norm(300)] * 6 for _ in range(192)]
        pointers[11] = [norm(300)] * 3 + [0xFFFF] * 3
        for n in (12, 13):
            pointers[n] = [0x93FF] * 6
        entries = self.build(pointers, frames=6)
        self.assertEqual(entries[11], m.Entry(m.AIS, False, 300, False, False))
        self.assertEqual(entries[12], m.Entry(m.CONC, False, 300, False, False))
        self.assertEqual(entries[14].valid, True)

    def test_invalid_path_keeps_flags(self):
        pointers = [[norm(300)] * 6 for _ in range(192)]
        pointers[20] = [norm(782)] * 5 + [norm(782 ^ m.I_BITS)]
        pointers[21] = [0x93FF] * 3 + [0xFFFF] * 3
        entries = self.build(pointers, frames=6)
        self.assertEqual(entries[20], m.Entry(m.NORM, False, 0, True, False))
        self.assertEqual(entries[21], m.Entry(m.AISC, False, 0, True, False))

    def test_j1_at_782_and_0(self):
        entries = [m.Entry(m.NORM, True, 0, True, False)] + [m.Entry()] * 191
        start = m.H1_FIRST + 36
        spe, j1 = m.lane_flags(entries, start)
        self.assertEqual((spe & 0x8000, j1), (0, 0))
        entries = [m.Entry(m.NORM, True, 782, False, True)] + [m.Entry()] * 191
        spe, j1 = m.lane_flags(entries, m.H3_FIRST)
        self.assertEqual((spe & 0x8000, j1 & 0x8000), (0x8000, 0x8000))
        spe, j1 = m.lane_flags(entries, 2 * m.ROW_WORDS + 89 * 12)
        self.assertEqual(j1 & 0x8000, 0x8000)

    def test_member_gets_no_j1(self):
        entries = [m.Entry(m.NORM, True, 5, False, False), m.Entry(m.CONC, True, 5, False, False)]
        entries += [m.Entry()] * 190
        w1, lane1 = m.slot_place(1)
        idx = m.H1_FIRST + (3 + 5) * 12 + w1
        spe, j1 = m.lane_flags(entries, idx)
        self.assertEqual(spe, 1 << (15 - lane1))
        self.assertEqual(j1, 0)


class FastFlags(unittest.TestCase):
    def test_table_summary_matches_rules(self):
        import random
        from make_cases import TableFlags
        rng = random.Random(5)
        tables = []
        for _ in range(4):
            entries = []
            for n in range(192):
                state = rng.choice([m.NORM, m.AIS, m.LOP, m.CONC, m.AISC, m.LOPC])
                ptr = rng.choice([0, 1, 521, 522, 781, 782, rng.randrange(783)])
                entries.append(m.Entry(state, rng.random() < 0.8, ptr, rng.random() < 0.3, rng.random() < 0.3))
            tables.append(tuple(entries))
        fast = TableFlags(tables)
        for t in range(4):
            for idx in list(range(0, 60)) + list(range(3230, 3400)) + [rng.randrange(9720) for _ in range(300)]:
                self.assertEqual(fast.get(t, idx), m.lane_flags(tables[t], idx), (t, idx))


class PointerWraps(unittest.TestCase):
    """J1 spacing of head slots in the mapper stream of the pointer_events run."""

    @classmethod
    def setUpClass(cls):
        from make_cases import pointer_events
        run = pointer_events()
        run.finish()
        cls.block = m.Block(run.program, run.pointers, run.requests)
        cls.block.run_line()

    def slot_bytes(self, n):
        """Per segment, the (SPE-valid, J1, offset) of every byte of slot n."""
        w, lane = m.slot_place(n)
        bit = 1 << (15 - lane)
        segments = []
        for segment in self.block.segments:
            found = []
            for e in segment.words:
                if e.idx % 12 != w:
                    continue
                spe, j1 = m.lane_flags(self.block.tables[e.table], e.idx)
                row, column, _ = m.position(e.idx)
                found.append((bool(spe & bit), bool(j1 & bit), m.offset(row, column)))
            segments.append(found)
        return segments

    def j1_gaps(self, n):
        """Offsets of the J1 bytes of the longest segment, and the SPE-valid bytes from each to the next."""
        data = max(self.slot_bytes(n), key=len)
        marks = [k for k, (spe, j1, _) in enumerate(data) if j1]
        gaps = [sum(spe for spe, _, _ in data[a:b]) for a, b in zip(marks, marks[1:])]
        return [data[k][2] for k in marks], gaps

    def test_increment_from_782(self):
        # slot 12 steps in frame 4, slot 150 in frame 5
        self.assertEqual(self.j1_gaps(12), ([782, 0, 0], [783, 783]))
        self.assertEqual(self.j1_gaps(150), ([782, 782, 0], [783, 783]))

    def test_decrement_from_0(self):
        # slot 15 steps in frame 4, slot 151 in frame 5; H3 is offset -1
        self.assertEqual(self.j1_gaps(15), ([-1, 782, 782], [783, 783]))
        self.assertEqual(self.j1_gaps(151), ([0, -1, 782], [783, 783]))

    def test_every_j1_pair_in_the_run(self):
        for n in (12, 15, 150, 151):
            for data in self.slot_bytes(n):
                marks = [k for k, (spe, j1, _) in enumerate(data) if j1]
                for a, b in zip(marks, marks[1:]):
                    self.assertEqual(sum(spe for spe, _, _ in data[a:b]), 783, (n, a, b))


class EarlySwap(unittest.TestCase):
    START = 316

    def block(self, swap_word, window, reads=()):
        """Aligned from START for two frames, with one swap at swap_word of the first."""
        program = [("D", 8, 0, 0, m.LINE_RESET | m.SYS_RESET | m.NO_MARKS),
                   ("D", 8, 0, 0, m.SYS_RESET | m.NO_MARKS), ("D", 300, 0, 0, m.NO_MARKS),
                   ("D", m.FRAME_WORDS, 1, 0, 0), ("D", m.FRAME_WORDS, 2, 0, 0), ("D", 400, 3, 0, 0)]
        pointers = {fid: [0] * 192 for fid in range(4)}
        requests = [{"at": 200, "words": [m.MAP_WRITE << 28, 0, 0]},
                    {"at": self.START + swap_word, "words": [m.SWAP << 28], "window": window}]
        requests += [{"at": self.START + at, "words": [m.FLAGS_READ << 28]} for at in reads]
        return m.Block(program, pointers, requests).run()

    @staticmethod
    def effect(block):
        return [swap for swap in block.swaps if swap[0] == "swap"][0][3]

    def test_answered_before_word_180(self):
        block = self.block(150, 20, reads=[160, 260])
        first = self.START + m.DELAY
        effect = self.effect(block)
        self.assertEqual((effect["frames"], effect["either"]), ([first], False))
        self.assertEqual(block.frame_pages()[first], (1,))

        # pending may clear at once, and has cleared once the first frame is under way
        early, later = block.responses[2:]
        self.assertEqual(early["mask"] & 0x500, 0)
        self.assertEqual((later["a"] >> 8) & 0x5, 0x4)

    def test_answered_from_word_180(self):
        block = self.block(182, 8)
        first = self.START + m.DELAY
        effect = self.effect(block)
        self.assertEqual((effect["frames"], effect["either"]), ([first, first + m.FRAME_WORDS], True))
        pages = block.frame_pages()
        self.assertEqual((pages[first], pages[first + m.FRAME_WORDS]), ((0, 1), (1,)))

    def test_after_the_first_word_sent(self):
        block = self.block(300, 20)
        effect = self.effect(block)
        self.assertEqual((effect["frames"], effect["either"]), ([self.START + m.DELAY + m.FRAME_WORDS], False))


class ResetFalls(unittest.TestCase):
    def test_fall_is_read_one_word_ahead(self):
        from make_cases import Run, layout
        run = Run("falls")
        run.slots = layout([])
        run.power_on()
        fid = run.frame(end=600, spans=[(400, 600, m.LINE_RESET)], falls={400: 3000})
        k = run.program.index(("R", 3000))
        self.assertEqual(run.program[k + 1], ("D", 1, fid, 399, 0))
        self.assertEqual(run.program[k + 2], ("D", 200, fid, 400, m.LINE_RESET))

        # the model takes no notice of the fall time
        timed = m.Block(run.program, run.pointers, []).run()
        plain = m.Block([c for c in run.program if c[0] != "R"], run.pointers, []).run()
        self.assertEqual(timed.end_cycle, plain.end_cycle)
        self.assertEqual([s.words for s in timed.segments], [s.words for s in plain.segments])


class Stream(unittest.TestCase):
    def program(self, *frames):
        program = [("D", 8, 0, 0, m.LINE_RESET | m.SYS_RESET | m.NO_MARKS),
                   ("D", 8, 0, 0, m.SYS_RESET | m.NO_MARKS), ("D", 20, 0, 0, m.NO_MARKS)]
        for fid, count in frames:
            program.append(("D", count, fid, 0, 0))
        pointers = {fid: [0] * 192 for fid in range(4)}
        return m.Block(program, pointers, []).run()

    def test_delay_of_192_words(self):
        block = self.program((1, 400))
        self.assertEqual(len(block.segments), 1)
        words = block.segments[0].words
        self.assertEqual([w.idx for w in words], list(range(207)))
        self.assertEqual(words[0].arrival, 36)
        self.assertEqual(block.segments[0].optional, 0)

    def cut_after_pass(self, pointer):
        program = [("D", 8, 0, 0, m.LINE_RESET | m.SYS_RESET | m.NO_MARKS),
                   ("D", 8, 0, 0, m.SYS_RESET | m.NO_MARKS), ("D", 20, 0, 0, m.NO_MARKS),
                   ("D", m.H2_LAST + 25, 1, 0, 0), ("D", 40, 1, m.H2_LAST + 25, m.LINE_RESET),
                   ("D", 4, 0, 0, m.NO_MARKS)]
        pointers = {0: [0] * 192, 1: [pointer] * 192}
        return m.Block(program, pointers, []).run()

    def test_line_reset_just_after_a_pass(self):
        block = self.cut_after_pass(0)
        self.assertEqual([e[0] for e in block.flags["ABORT"].events], ["maybe"])
        self.assertFalse(block.pass_done[-1][2])
        with self.assertRaises(m.ModelError):
            self.cut_after_pass(norm(40))

    def test_realignment_discards_and_restarts(self):
        block = self.program((1, 1000), (2, 600))
        first, second = block.segments
        self.assertEqual(first.words[-1].idx, 808)
        self.assertEqual(first.optional, 1)
        self.assertEqual([w.idx for w in second.words], list(range(407)))
        self.assertEqual(second.words[0].fid, 2)


class PathAlarms(unittest.TestCase):
    FRAME = 3700
    START = 36
    INVALID = [0] * 192
    STEADY = [norm(100)] * 192

    def block(self, frames, tail=(), requests=()):
        """Frames of FRAME words from START, each realigning the one before, then tail commands."""
        program = [("D", 8, 0, 0, m.LINE_RESET | m.SYS_RESET | m.NO_MARKS),
                   ("D", 8, 0, 0, m.SYS_RESET | m.NO_MARKS), ("D", 20, 0, 0, m.NO_MARKS)]
        pointers = {0: [0] * 192}
        for fid, frame in enumerate(frames, 1):
            words, count = frame if isinstance(frame[0], list) else (frame, self.FRAME)
            pointers[fid] = words
            program.append(("D", count, fid, 0, 0))
        program += list(tail)
        return m.Block(program, pointers, [dict(r) for r in requests]).run()

    def at(self, frame, idx):
        return self.START + self.FRAME * frame + idx

    @staticmethod
    def read(at):
        return {"at": at, "words": [m.FLAGS_READ << 28]}

    @staticmethod
    def clear(at, bits, **options):
        return {"at": at, "words": [(m.FLAGS_CLEAR << 28) | bits], **options}

    @staticmethod
    def alarms(response):
        """LOP and AIS of a FLAGS_READ response, None where either value is accepted."""
        return tuple(None if not response["mask"] & bit else int(bool(response["a"] & bit))
                     for bit in (0x10, 0x20))

    def test_states_that_set_each_flag(self):
        self.assertEqual(m.pass_alarms([m.NORM, m.CONC]), [])
        self.assertEqual(m.pass_alarms([m.NORM, m.LOP]), ["LOP"])
        self.assertEqual(m.pass_alarms([m.CONC, m.LOPC]), ["LOP"])
        self.assertEqual(m.pass_alarms([m.AIS, m.NORM]), ["AIS"])
        self.assertEqual(m.pass_alarms([m.AISC]), ["AIS"])
        self.assertEqual(m.pass_alarms([m.LOPC, m.AIS]), ["LOP", "AIS"])

    def test_first_passes_after_reset_set_lop(self):
        requests = []
        for k in range(4):
            requests += [self.read(self.at(k, 3450)), self.clear(self.at(k, 3470), 0x31)]
        block = self.block([self.STEADY] * 4, requests=requests)
        reads = [self.alarms(r) for r in block.responses[0::2]]
        self.assertEqual(reads, [(1, 0), (1, 0), (0, 0), (0, 0)])

    def test_slot_in_alarm_sets_every_pass(self):
        frames = [list(self.STEADY) for _ in range(5)]
        for frame in frames:
            frame[40] = 0xFFFF
        requests = [self.clear(self.at(2, 3470), 0x3F), self.read(self.at(3, 3000)), self.read(self.at(3, 3450)),
                    self.clear(self.at(3, 3470), 0x20), self.read(self.at(3, 3490)), self.read(self.at(4, 3450))]
        block = self.block(frames, requests=requests)
        reads = [self.alarms(r) for r in block.responses if r["data"]]
        self.assertEqual(reads, [(0, 0), (0, 1), (0, 0), (0, 1)])

    def test_clear_meeting_a_set(self):
        flag = m.StickyFlag(4)
        flag.add("pulse", 100, 250)
        flag.clear(150, 214)
        self.assertIsNone(flag.read(300, 364))

        # placed in the cycle of the set, the clear leaves the flag set
        flag = m.StickyFlag(4)
        flag.add("pulse", 100, 250)
        flag.clear(150, 214, on_set=True)
        self.assertEqual(flag.read(300, 364), 1)
        flag.clear(400, 464)
        self.assertEqual(flag.read(500, 564), 0)
        with self.assertRaises(m.ModelError):
            flag.clear(600, 664, on_set=True)

    def test_bit3_and_single_bits(self):
        frames = [list(self.INVALID) for _ in range(3)]
        for frame in frames:
            frame[60] = 0xFFFF
        end = self.at(2, 3450)
        requests = [self.read(end), self.clear(end, 0x0F), self.read(end), self.clear(end, 0x20), self.read(end),
                    self.clear(end, 0x10), self.read(end)]
        block = self.block(frames, requests=requests)
        reads = [self.alarms(r) for r in block.responses if r["data"]]
        self.assertEqual(reads, [(1, 1), (1, 1), (1, 0), (0, 0)])
        self.assertEqual(block.responses[0]["a"] & 0x08, 0)

    def test_clear_as_read(self):
        end = self.at(2, 3450)
        frames = [self.INVALID] * 3
        requests = [self.clear(100, 0x3F), self.read(end), {"at": end, "words": [m.FLAGS_CLEAR << 28], "echo": True},
                    self.read(end)]
        block = self.block(frames, requests=requests)
        self.assertEqual(block.responses[1]["a"] & 0xFF, 0x11)
        self.assertEqual(block.responses[2]["words"], [(m.FLAGS_CLEAR << 28) | 0x11])
        self.assertEqual(block.responses[3]["a"] & 0xFF, 0)
        with self.assertRaises(m.ModelError):
            self.block(frames, requests=[{"at": 100, "words": [m.FLAGS_CLEAR << 28], "echo": True}])

    def test_line_reset_keeps_and_sys_reset_clears(self):
        frames = [self.INVALID] * 2
        after = self.at(2, 0)
        tail = [("D", 100, 0, 0, m.LINE_RESET | m.NO_MARKS), ("D", 200, 0, 0, m.NO_MARKS),
                ("D", 40, 0, 0, m.SYS_RESET | m.NO_MARKS), ("D", 400, 0, 0, m.NO_MARKS)]
        requests = [self.read(after + 50), self.read(after + 100), self.read(after + 310)]
        block = self.block(frames, tail=tail, requests=requests)
        self.assertEqual([self.alarms(r) for r in block.responses], [(1, 0), (1, 0), (0, 0)])

    def test_aborted_pass(self):
        # every slot is in LOP after sys_rst_n and stays there on invalid words
        cut = [list(self.INVALID), m.H2_FIRST + 5]
        after = self.START + m.H2_FIRST + 5
        requests = [self.read(after + 100), self.clear(after + 200, 0x10), self.read(after + 300)]
        block = self.block([cut, self.INVALID], requests=requests)
        self.assertEqual([self.alarms(r) for r in block.responses if r["data"]], [(None, 0), (0, 0)])

        # set before the aborted pass, the flag stays set; cleared before it, either value is right
        after += self.FRAME
        requests = [self.read(after + 100)]
        block = self.block([self.INVALID, cut, self.INVALID], requests=requests)
        self.assertEqual(self.alarms(block.responses[0]), (1, 0))
        requests = [self.clear(self.at(0, 3470), 0x10), self.read(after + 100)]
        block = self.block([self.INVALID, cut, self.INVALID], requests=requests)
        self.assertEqual(self.alarms(block.responses[1]), (None, 0))

    def test_pass_that_may_have_ended(self):
        tail = [("D", 40, 1, m.H2_LAST + 25, m.LINE_RESET), ("D", 400, 0, 0, m.NO_MARKS)]
        block = self.block([[list(self.INVALID), m.H2_LAST + 25]], tail=tail)
        self.assertEqual([e[0] for e in block.flags["LOP"].events], ["maybe"])
        self.assertEqual(block.flags["AIS"].events, [])

    def test_pass_not_started_sets_nothing(self):
        tail = [("D", 40, 1, m.H1_FIRST + 6, m.LINE_RESET), ("D", 400, 0, 0, m.NO_MARKS)]
        block = self.block([[list(self.INVALID), m.H1_FIRST + 6]], tail=tail)
        self.assertEqual(block.flags["LOP"].events, [])


class Squelch(unittest.TestCase):
    START = 36

    def block(self, requests, frame=3000, tail=()):
        """One unaligned stretch, then one frame of `frame` words from START, then tail commands."""
        program = [("D", 8, 0, 0, m.LINE_RESET | m.SYS_RESET | m.NO_MARKS),
                   ("D", 8, 0, 0, m.SYS_RESET | m.NO_MARKS), ("D", 20, 0, 0, m.NO_MARKS),
                   ("D", frame, 1, 0, 0)] + list(tail)
        pointers = {0: [0] * 192, 1: [0] * 192}
        return m.Block(program, pointers, [dict(r) for r in requests]).run()

    @staticmethod
    def request(at, *words):
        return {"at": at, "words": list(words)}

    def test_op_7_is_squelch_and_8_to_15_stay_bad(self):
        requests = [self.request(500, 0x70000001), self.request(520, 0x700000FE), self.request(540, 0x70000001, 0),
                    self.request(560, 0x70000000, 1, 2), self.request(580, 0x00000001),
                    self.request(600, 0x80000001), self.request(620, 0xF0000001)]
        block = self.block(requests)
        headers = [r["header"] for r in block.responses]
        self.assertEqual(headers, [0x70000001, 0x700000FE, 0x72000001, 0x72000000, 0x01000001, 0x81000001,
                                   0xF1000001])
        self.assertFalse(any(r["data"] for r in block.responses))

    def test_flags_read_bit_11(self):
        read = self.request(0, m.FLAGS_READ << 28)
        requests = [dict(read, at=400), self.request(420, 0x70000003), dict(read, at=440),
                    self.request(460, 0x70000000, 0), dict(read, at=480), self.request(500, 0x700000FE),
                    dict(read, at=520), self.request(540, 0x70000001, 1, 2), dict(read, at=560)]
        block = self.block(requests)
        reads = [r for r in block.responses if r["data"]]
        self.assertTrue(all(r["mask"] & (1 << 11) for r in reads))
        self.assertEqual([(r["a"] >> 11) & 1 for r in reads], [0, 1, 1, 0, 0])

    def test_mapper_words_around_a_change(self):
        block = self.block([self.request(1000, 0x70000001)])
        r1 = block.responses[0]["r1"]
        states = {e.arrival + m.DELAY: e.squelch for e in block.segments[0].words}
        self.assertEqual(states[1000 - m.SQUELCH_LEAD - 1], 0)
        self.assertIsNone(states[1000 - m.SQUELCH_LEAD])
        self.assertIsNone(states[r1 + 2])
        self.assertEqual(states[r1 + 3], 1)
        self.assertEqual(block.squelch_at(2000), 1)

    def test_wrong_length_changes_no_word(self):
        block = self.block([self.request(1000, 0x70000001, 0), self.request(1100, 0x70000001, 1, 2)])
        self.assertEqual({e.squelch for e in block.segments[0].words}, {0})

    def test_line_reset_keeps_and_sys_reset_clears(self):
        tail = [("D", 100, 0, 0, m.LINE_RESET | m.NO_MARKS), ("D", 200, 0, 0, m.NO_MARKS),
                ("D", 40, 0, 0, m.SYS_RESET | m.NO_MARKS), ("D", 400, 0, 0, m.NO_MARKS)]
        after = self.START + 1000
        read = {"words": [m.FLAGS_READ << 28]}
        requests = [self.request(500, 0x70000001), dict(read, at=after + 50), dict(read, at=after + 150),
                    dict(read, at=after + 310)]
        block = self.block(requests, frame=1000, tail=tail)
        self.assertEqual([(r["a"] >> 11) & 1 for r in block.responses[1:]], [1, 1, 0])
        self.assertEqual(block.squelch_at(after + 200), 1)
        self.assertEqual(block.squelch_at(after + 310), 0)

    def test_first_request_after_sys_reset(self):
        tail = [("D", 40, 0, 0, m.SYS_RESET | m.NO_MARKS), ("D", 400, 0, 0, m.NO_MARKS)]
        reset = self.START + 1000
        requests = [self.request(500, 0x70000001), self.request(reset + 20, 0x70000001),
                    {"at": reset + 20, "words": [m.FLAGS_READ << 28]}]
        block = self.block(requests, frame=1000, tail=tail)
        self.assertEqual(block.responses[1]["header"], 0x70000001)
        self.assertEqual((block.responses[2]["a"] >> 11) & 1, 1)
        self.assertEqual(block.squelch_at(reset - m.SQUELCH_LEAD - 1), 1)
        self.assertIsNone(block.squelch_at(reset + 40))
        self.assertEqual(block.squelch_at(reset + 420), 1)

    def test_change_across_sys_reset_is_refused(self):
        tail = [("D", 40, 0, 0, m.SYS_RESET | m.NO_MARKS), ("D", 400, 0, 0, m.NO_MARKS)]
        with self.assertRaises(m.ModelError):
            self.block([self.request(self.START + 990, 0x70000001)], frame=1000, tail=tail)


class SquelchRun(unittest.TestCase):
    """Responses and mapper words of the squelch run."""

    @classmethod
    def setUpClass(cls):
        from make_cases import squelch
        run = squelch()
        run.finish()
        cls.block = m.Block(run.program, run.pointers, run.requests).run()

    def test_statuses(self):
        squelches = [r for r in self.block.responses if r["words"][0] >> 28 == m.SQUELCH]
        statuses = [(len(r["words"]), (r["header"] >> 24) & 0xF) for r in squelches]
        self.assertEqual(statuses, [(1, m.OK), (2, m.BAD_LENGTH), (1, m.OK), (3, m.BAD_LENGTH)] + [(1, m.OK)] * 6)

    def test_flags_reads(self):
        reads = [r["a"] for r in self.block.responses if r["note"].startswith("flags") and r["data"]]
        self.assertEqual([(a >> 11) & 1 for a in reads], [1, 0, 0, 1, 1, 1, 1, 0, 0])

        # the read after the set that meets a pending swap sees both
        pending = reads[6]
        self.assertEqual((pending >> 8) & 1, 1)

    def test_each_change_reaches_the_mapper(self):
        states = [e.squelch for segment in self.block.segments for e in segment.words]
        settled = [s for k, s in enumerate(states) if s is not None and (k == 0 or states[k - 1] != s)]
        self.assertEqual(settled, [0, 1, 0, 1, 0, 1, 0])

    def test_set_and_clear_back_to_back(self):
        squelches = [r for r in self.block.responses if r["words"] in ([0x70000001], [0x70000000])]
        pair = [(a, b) for a, b in zip(squelches, squelches[1:]) if a["at"] == b["at"]]
        self.assertEqual(len(pair), 1)
        first, second = pair[0]
        self.assertIsNone(self.block.squelch_at(first["at"] + 10))
        self.assertEqual(self.block.squelch_at(second["r1"] + 3), 0)


if __name__ == "__main__":
    unittest.main()
