import subprocess
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from llc_ref import (  # noqa: E402
    ACK, DATA, FULL_ENABLES, MEM_READ, MEM_WRITEBACK, MEM_WRITE_PARTIAL,
    AmbiguousCase, Header, MemoryBeat, READ, Response, Sequence, Slice,
    line_address, memory_initial, words_of)


def reads(events):
    return [e.fields() for e in events
            if isinstance(e, MemoryBeat) and e.fields().opcode == MEM_READ]


class MemoryImage(unittest.TestCase):
    def test_vector_shared_with_testbench(self):
        self.assertEqual(words_of(memory_initial(1, 0x312345678))[5], 0xC86E5678C48D159D)
        self.assertEqual(words_of(memory_initial(0, 0x1C3))[0], 0x5A5A01C300000070)

    def test_domains_differ(self):
        self.assertNotEqual(memory_initial(0, 0x1234), memory_initial(1, 0x1234))


class Ages(unittest.TestCase):
    def test_aging_keeps_a_permutation(self):
        model = Slice()
        bank = model.banks[0]
        for way in (5, 2, 7, 2, 0, 6):
            model._age(bank, 0, way)
            self.assertEqual(sorted(bank.ages[0]), list(range(8)))
            self.assertEqual(bank.ages[0][way], 0)
        self.assertEqual(bank.ages[0], [1, 5, 2, 6, 7, 4, 0, 3])

    def test_oldest_guided_way_is_the_victim(self):
        seq = Sequence()
        for tag in range(4):
            seq.read(0, line_address(tag, 9, 1))
        seq.read(0, line_address(0, 9, 1))
        events = seq.read(0, line_address(9, 9, 1))
        self.assertEqual(reads(events)[0].way, 1)

    def test_revisions_differ_on_other_domain_match(self):
        ways = {}
        for revision in ("A0", "B0"):
            seq = Sequence(revision)
            for tag in range(4):
                seq.read(1, line_address(tag, 3, 2))
            seq.read(0, line_address(0, 3, 2))
            ways[revision] = reads(seq.read(1, line_address(7, 3, 2)))[0].way
        self.assertEqual(ways, {"A0": 5, "B0": 4})


class Operations(unittest.TestCase):
    def test_full_write_without_a_way_goes_to_memory(self):
        seq = Sequence()
        seq.guide(1, 0)
        events = seq.write(1, 0x40, 123)
        self.assertEqual(events[0].fields().opcode, MEM_WRITEBACK)
        self.assertEqual(events[0].data, 123)
        self.assertEqual(events[1], Response(ACK, events[1].id))

    def test_partial_miss_takes_two_beats(self):
        seq = Sequence()
        events = seq.write(0, 0x80, 1 << 70, 0xF0)
        self.assertEqual(events[0].fields().opcode, MEM_WRITE_PARTIAL)
        self.assertEqual(events[1].header, 0xF0)

    def test_old_epoch_fill_is_dropped(self):
        model = Slice()
        model.reset()
        fill = Header(2, 0, 0x100, 7, 0, 1, epoch=0)
        self.assertEqual(model.fill(fill, 0), [])
        fill.epoch = 1
        self.assertEqual(model.fill(fill, 0), [Response(DATA, 7)])

    def test_counter_saturates(self):
        seq = Sequence()
        seq.write(0, 0x8, 1)
        seq.repeat(300, 0, 0x8, 2)
        self.assertEqual(seq.counter(0x8, 0)[0].data, 255)

    def test_poison_returns_through_memory(self):
        seq = Sequence()
        seq.config(1, 0x2 | 0 << 4 | 0 << 7)
        seq.write(0, line_address(1, 0, 0), 0)
        for tag in (2, 3, 4, 5):
            seq.write(0, line_address(tag, 0, 0), 0)
        response = seq.read(0, line_address(1, 0, 0))[-1]
        self.assertEqual(response.uncorrectable, 1)

    def test_ambiguous_cases_raise(self):
        with self.assertRaises(AmbiguousCase):
            Sequence().write(0, 0x8, 0, 0)
        model = Slice()
        with self.assertRaises(AmbiguousCase):
            model.request(Header(3, 0, 1, 1), 0x3)

    def test_unknown_revision(self):
        with self.assertRaises(ValueError):
            Slice("C0")


class SecondPass(unittest.TestCase):
    def lost_way(self, second_pass_first):
        seq = Sequence()
        seq.guide(0, 0x01)
        a = line_address(1, 4, 3)
        b = line_address(2, 4, 3)
        seq.write(0, a, 11)
        seq.config(1, 0x8 | 3 << 4)
        events = seq.overlap((seq.write_header(0, b), 22, FULL_ENABLES),
                             (seq.write_header(0, a), 33, FULL_ENABLES), 1, second_pass_first)
        return seq, a, b, events

    def test_newer_write_keeps_the_way(self):
        seq, a, b, events = self.lost_way(False)
        beats = [(e.fields().address, e.data) for e in events if isinstance(e, MemoryBeat)]
        self.assertEqual(beats, [(a, 11), (b, 22)])
        flags = [e.uncorrectable for e in events if isinstance(e, Response)]
        self.assertEqual(flags, [1, 0])
        self.assertEqual(seq.read(0, a)[-1].data, 33)
        self.assertEqual(seq.read(0, b)[-1].data, 22)

    def test_second_pass_meeting_the_error_writes_back(self):
        seq, a, b, events = self.lost_way(True)
        flags = [e.uncorrectable for e in events if isinstance(e, Response)]
        self.assertEqual(flags, [1, 0])
        self.assertEqual(seq.read(0, a)[-1].data, 33)
        self.assertEqual(seq.read(0, b)[-1].data, 22)

    def test_overlap_needs_two_passes(self):
        seq = Sequence()
        with self.assertRaises(ValueError):
            seq.overlap((seq.write_header(0, 0x8), 1, FULL_ENABLES),
                        (seq.write_header(0, 0x10), 2, FULL_ENABLES), 1)


class Batches(unittest.TestCase):
    def requests(self, seq, order):
        made = {
            "read": (seq.read_header(0, line_address(5, 1, 2)), 0, 0),
            "write": (seq.write_header(1, line_address(6, 2, 2)), 77, FULL_ENABLES),
            "partial": (seq.write_header(0, line_address(7, 3, 2)), 5, 0xF0),
            "counter": (seq.counter_header(line_address(0, 4, 2), 0), 0, 0),
        }
        return [made[name] for name in order]

    def test_outcome_does_not_depend_on_order(self):
        names = ["read", "write", "partial", "counter"]
        outcomes = []
        for order in (names, names[::-1]):
            seq = Sequence()
            seq.write(0, line_address(7, 3, 2), 1)
            found = seq.batch(self.requests(seq, order))
            outcomes.append({name: [type(e).__name__ for e in events]
                             for name, events in zip(order, found)})
        self.assertEqual(outcomes[0], outcomes[1])

    def test_one_set_twice_is_refused(self):
        seq = Sequence()
        requests = [(seq.read_header(0, line_address(1, 9, 0)), 0, 0),
                    (seq.read_header(1, line_address(2, 9, 0)), 0, 0)]
        with self.assertRaises(ValueError):
            seq.batch(requests)

    def test_second_touch_of_a_fresh_set_is_timed(self):
        seq = Sequence()
        seq.read(0, line_address(3, 5, 1))
        seq.read(0, line_address(3, 5, 1))
        self.assertEqual([step.argument for step in seq.steps], [0, 10])
        seq.guide(0, 0x0F)
        seq.read(0, line_address(3, 5, 1))
        seq.read(0, line_address(3, 5, 1))
        self.assertEqual([step.argument for step in seq.steps[-2:]], [0, 10])


class Cases(unittest.TestCase):
    def test_committed_cases_are_current(self):
        generator = Path(__file__).resolve().parent / "gen_cases.py"
        result = subprocess.run([sys.executable, str(generator), "--check"],
                                capture_output=True, text=True)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)


if __name__ == "__main__":
    unittest.main()
