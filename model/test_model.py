import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import galium_model as model


def random_sample(generator):
    return generator.randint(-32768, 32767)


class RoundingTest(unittest.TestCase):
    def test_ties_to_even(self):
        cases = [
            (1, 1, 0), (3, 1, 2), (5, 1, 2), (7, 1, 4),
            (-1, 1, 0), (-3, 1, -2), (-5, 1, -2), (-7, 1, -4),
            (0x4000, 15, 0), (0xC000, 15, 2), (0x14000, 15, 2),
            (-0x4000, 15, 0), (-0xC000, 15, -2), (-0x14000, 15, -2),
        ]
        for value, shift, expected in cases:
            with self.subTest(value=value, shift=shift):
                self.assertEqual(model.rne(value, shift), expected)

    def test_non_ties(self):
        self.assertEqual(model.rne(0x4001, 15), 1)
        self.assertEqual(model.rne(0x3FFF, 15), 0)
        self.assertEqual(model.rne(-0x4001, 15), -1)
        self.assertEqual(model.rne(-0x3FFF, 15), 0)

    def test_shift_zero(self):
        for value in (0, 1, -1, 12345, -12345, (1 << 39) - 1, -(1 << 39)):
            self.assertEqual(model.rne(value, 0), value)
        self.assertEqual(model.writeback(32767, 0), 32767)
        self.assertEqual(model.writeback(32768, 0), 32767)
        self.assertEqual(model.writeback(-32768, 0), -32768)
        self.assertEqual(model.writeback(-32769, 0), -32768)

    def test_shift_31(self):
        half = 1 << 30
        self.assertEqual(model.rne(half, 31), 0)
        self.assertEqual(model.rne(3 * half, 31), 2)
        self.assertEqual(model.rne(-half, 31), 0)
        self.assertEqual(model.rne(-3 * half, 31), -2)
        self.assertEqual(model.rne(half + 1, 31), 1)
        self.assertEqual(model.rne(-half - 1, 31), -1)
        self.assertEqual(model.writeback((1 << 39) - 1, 31), 256)
        self.assertEqual(model.writeback(-(1 << 39), 31), -256)

    def test_saturation(self):
        self.assertEqual(model.sat16(40000), 32767)
        self.assertEqual(model.sat16(-40000), -32768)
        self.assertEqual(model.writeback(0x3FFFC000, 15), 32767)
        self.assertEqual(model.writeback(0x3FFF8000, 15), 32767)
        self.assertEqual(model.writeback(0x3FFF4000, 15), 32766)
        self.assertEqual(model.writeback(-0x40000000, 15), -32768)
        self.assertEqual(model.writeback(-0x40004000, 15), -32768)

    def test_accumulator_wraps(self):
        self.assertEqual(model.wrap_acc(1 << 39), -(1 << 39))
        self.assertEqual(model.wrap_acc((1 << 40) + 5), 5)
        self.assertEqual(model.wrap_acc(-(1 << 39) - 1), (1 << 39) - 1)


class FirTest(unittest.TestCase):
    def test_fir_matches_convolution(self):
        generator = random.Random(7)
        threads = model.THREADS
        coef_banks = [[generator.getrandbits(64) for _ in range(model.BANK_WORDS)] for _ in range(2)]
        state_banks = [[generator.getrandbits(64) for _ in range(model.BANK_WORDS)] for _ in range(2)]
        # Moderate taps so that some outputs saturate and most do not
        for thread in range(threads):
            base = (thread >> 1) * model.bank_region_words(threads)
            for word in range(8):
                taps = [int(generator.gauss(0, 0.14) * 32768) for _ in range(4)]
                coef_banks[thread & 1][base + word] = model.pack([model.sat16(tap) for tap in taps])
        machine = model.workload_machine(coef_banks, state_banks)

        history = []
        coefficients = []
        for thread in range(threads):
            base = (thread >> 1) * model.bank_region_words(threads)
            words = [state_banks[thread & 1][base + 56 + index] for index in range(8)]
            history.append([sample for word in words for sample in model.unpack(word)])
            taps = [sample for word in coef_banks[thread & 1][base:base + 8] for sample in model.unpack(word)]
            coefficients.append(taps)

        saturated = 0
        checked = 0
        for frame in range(5):
            bands = list(range(threads))
            generator.shuffle(bands)
            for band in bands:
                samples = [random_sample(generator) for _ in range(16)]
                beats = [model.pack(samples[4 * word:4 * word + 4]) for word in range(4)]
                output = machine.offer_frame(band, beats)
                history[band] += samples
                expected = []
                for index in range(16):
                    position = len(history[band]) - 16 + index
                    total = sum(coefficients[band][tap] * history[band][position - tap] for tap in range(32))
                    value = model.writeback(total, 15)
                    saturated += value in (32767, -32768)
                    expected.append(value)
                actual = [sample for word in output for sample in model.unpack(word)]
                self.assertEqual(actual, expected, f"band {band} frame {frame}")
                checked += 16
        self.assertGreater(saturated, 0)
        self.assertLess(saturated, checked // 10)

    def test_fir_issue_count(self):
        self.assertEqual(model.program_issues(model.fir_program()), 147)
        self.assertEqual(len(model.fir_program()), 20)


class FrameTest(unittest.TestCase):
    def build(self, enable):
        generator = random.Random(11)
        coef_banks = [[generator.getrandbits(64) for _ in range(model.BANK_WORDS)] for _ in range(2)]
        state_banks = [[generator.getrandbits(64) for _ in range(model.BANK_WORDS)] for _ in range(2)]
        machine = model.workload_machine(coef_banks, state_banks)
        machine.enable = enable
        return machine

    def test_discarded_frames(self):
        generator = random.Random(12)
        all_threads = (1 << model.THREADS) - 1
        valid = [(band, [generator.getrandbits(64) for _ in range(4)]) for band in (0, 3, 0, 4, 3, 0)]
        reference = self.build(all_threads)
        expected = [reference.offer_frame(band, beats) for band, beats in valid]
        self.assertNotIn(None, expected)

        machine = self.build(all_threads & ~(1 << 5))
        outputs = []
        for band, beats in valid:
            for length in (1, 2, 3, 5, 6):
                junk = [generator.getrandbits(64) for _ in range(length)]
                self.assertIsNone(machine.offer_frame(band, junk))
            self.assertIsNone(machine.offer_frame(5, beats))
            for other in range(model.THREADS, 16):
                self.assertIsNone(machine.offer_frame(other, beats))
            outputs.append(machine.offer_frame(band, beats))
        self.assertEqual(outputs, expected)
        self.assertEqual(machine.issues, reference.issues)
        self.assertEqual(machine.traces[5], [])

    def test_slots_alternate(self):
        machine = self.build((1 << model.THREADS) - 1)
        words = [[0x1111 * (frame + 1)] * 4 for frame in range(3)]
        for frame, beats in enumerate(words):
            machine.offer_frame(2, beats)
            self.assertIsNone(machine.offer_frame(2, beats[:3]))
            slot = frame % 2
            self.assertEqual(machine.frame_buffer[2 * 16 + slot * 4], beats[0])
            self.assertEqual(machine.write_slot[2], (frame + 1) % 2)
            self.assertEqual(machine.output_half[2], (frame + 1) % 2)

    def test_frame_buffer_use(self):
        machine = self.build((1 << model.THREADS) - 1)
        generator = random.Random(13)
        for frame in range(2):
            for band in range(model.THREADS):
                machine.offer_frame(band, [generator.getrandbits(64) for _ in range(4)])
        used = [index for index, word in enumerate(machine.frame_buffer) if word is not None]
        self.assertEqual(used, list(range(16 * model.THREADS)))
        self.assertLessEqual(len(used), model.BANK_WORDS)

    def test_discard_count(self):
        generator = random.Random(14)
        enable = generator.getrandbits(model.THREADS)
        machine = self.build(enable)
        frames = []
        discarded = 0
        for _ in range(200):
            band = generator.randrange(16)
            beats = generator.choice((1, 2, 3, 4, 4, 4, 5, 6))
            frames.append((band, beats, bool(band < model.THREADS and enable >> band & 1)))
            if machine.offer_frame(band, [generator.getrandbits(64) for _ in range(beats)]) is None:
                discarded += 1
        self.assertGreater(discarded, 0)
        self.assertLess(discarded, len(frames))
        self.assertEqual(model.discarded_frames(frames), discarded)


class DiscardCountTest(unittest.TestCase):
    def test_valid_frames(self):
        self.assertEqual(model.discarded_frames([(band, 4, True) for band in range(model.THREADS)]), 0)
        self.assertEqual(model.discarded_frames([]), 0)

    def test_each_kind(self):
        threadless = [(band, 4, True) for band in range(model.THREADS, 16)]
        self.assertEqual(model.discarded_frames(threadless), 16 - model.THREADS)
        disabled = [(band, 4, False) for band in range(model.THREADS)]
        self.assertEqual(model.discarded_frames(disabled), model.THREADS)
        lengths = [(0, beats, True) for beats in (1, 2, 3, 5, 6)]
        self.assertEqual(model.discarded_frames(lengths), 5)

    def test_counted_once(self):
        self.assertEqual(model.discarded_frames([(15, 1, False), (5, 6, False), (model.THREADS, 2, True)]), 3)

    def test_waiting_frames(self):
        # a frame disabled while it waited at the head, and a short frame that waited
        self.assertEqual(model.discarded_frames([(0, 4, True)] * 4 + [(0, 4, False), (0, 2, True)]), 2)

    def test_rest_of_cut_frame(self):
        # beats 3 and 4 after a core reset end a two-beat frame
        self.assertEqual(model.discarded_frames([(2, 2, True), (2, 4, True)]), 1)

    def test_thread_count(self):
        self.assertEqual(model.discarded_frames([(7, 4, True)], threads=8), 0)
        self.assertEqual(model.discarded_frames([(8, 4, True)], threads=8), 1)


class WriteThroughTest(unittest.TestCase):
    def lone_count(self, program):
        # the frame's four output words, stored after the pair under test
        program = program[:-1] + [model.st(register, 0) for register in range(4)] + program[-1:]
        op_list = [0] * model.OP_LIST_WORDS
        op_list[:len(program)] = program
        banks = [[0] * model.BANK_WORDS for _ in range(2)]
        machine = model.Machine(op_list, banks, banks, threads=model.THREADS)
        record = {"band": 0, "beats": 4, "data": [0] * 4, "set": 0}
        machine.offer_frame(0, record["data"])
        schedule = model.Schedule(model.THREADS, machine.enable, machine.traces)
        return schedule.run([record], paced=True)["write_throughs"]

    def test_store_after_writeback(self):
        # LD v0 to v3, WB to v1, then a store of v1 five cycles later reads the row being written
        loads = [model.ld(register, 1) for register in range(4)]
        self.assertEqual(self.lone_count(loads + [model.wb(1, 0), model.st(1, 3), model.eof()]), 1)
        self.assertEqual(self.lone_count(loads + [model.wb(1, 0), model.st(2, 3), model.eof()]), 0)

    def test_window_after_writeback(self):
        # The MAC window reads v[WP[3:2]] and the register after it
        loads = [model.ld(register, 1) for register in range(4)]
        program = loads + [model.setp(wp=8), model.wb(3, 0), model.mac(2), model.eof()]
        self.assertEqual(self.lone_count(program), 1)
        program = loads + [model.setp(wp=12), model.wb(0, 0), model.mac(1), model.eof()]
        self.assertEqual(self.lone_count(program), 1)
        program = loads + [model.setp(wp=4), model.wb(3, 0), model.mac(1), model.eof()]
        self.assertEqual(self.lone_count(program), 0)


if __name__ == "__main__":
    unittest.main()
