import random
import unittest

from model.gmpd_model import (
    BEATS_PER_FRAME, BEATS_PER_ROW, FRAMES_PER_MULTIFRAME, LANES, LOST, MFAS_LANE, OMFI_LANE, PM, ROUNDS_PER_FRAME,
    SLOTS, WORD_BYTES, Demapper, JcRecord, LineSide, Slot, crc5, crc8, demap, is_data, jc_bytes, jc_omfi,
    make_slot_map, map_frames, slot_at, tributary_slots)


def polynomial_remainder(value: int, width: int, polynomial: int, degree: int) -> int:
    remainder = value << degree
    for bit in reversed(range(degree, width + degree)):
        if remainder >> bit & 1:
            remainder ^= polynomial << (bit - degree)
    return remainder


def random_bytes(rng: random.Random):
    while True:
        yield rng.randrange(256)


def random_slot_map(rng: random.Random, count: int, wrap: bool) -> list[Slot | None]:
    free = list(range(1, SLOTS + 1))
    assignment = {}
    tributaries = rng.sample(range(10), count)
    if wrap:
        assignment[tributaries[0]] = [80, 1, 2, 3, 4, 5, 6, 7]
        free = [slot for slot in free if slot not in assignment[tributaries[0]]]
        tributaries = tributaries[1:]
    for tributary in tributaries:
        slots = rng.sample(free, 8)
        assignment[tributary] = slots
        free = [slot for slot in free if slot not in slots]
    return make_slot_map(assignment)


class CrcTest(unittest.TestCase):
    def test_crc8_hand_values(self):
        self.assertEqual(crc8(0x00, 0x00), 0x00)
        self.assertEqual(crc8(0x00, 0x01), 0x0D)
        self.assertEqual(crc8(0x00, 0x02), 0x1A)
        self.assertEqual(crc8(0x00, 0x80), 0xAE)
        self.assertEqual(crc8(0x01, 0x00), 0x51)
        self.assertEqual(crc8(0x01, 0x80), 0xFF)

    def test_crc5_hand_values(self):
        self.assertEqual(crc5(0x000), 0x00)
        self.assertEqual(crc5(0x001), 0x03)
        self.assertEqual(crc5(0x002), 0x06)
        self.assertEqual(crc5(0x010), 0x13)
        self.assertEqual(crc5(0x200), 0x16)
        self.assertEqual(crc5(0x3FF), 0x04)

    def test_crc_against_division(self):
        for cnd in range(1 << 10):
            self.assertEqual(crc5(cnd), polynomial_remainder(cnd, 10, 0b100011, 5))
        rng = random.Random(8)
        for _ in range(2000):
            value = rng.randrange(1 << 16)
            self.assertEqual(crc8(value >> 8, value & 0xFF), polynomial_remainder(value, 16, 0b100001101, 8))

    def test_jc_layout(self):
        jc = jc_bytes(14651, 0x2A5, indicators=0b10)
        self.assertEqual(jc[0], 0xE4)
        self.assertEqual(jc[1], 0xEC | 0b10)
        self.assertEqual(jc[2], crc8(0xE4, 0xEE))
        self.assertEqual(jc[3], 0xA8)
        self.assertEqual(jc[4], 0x28)
        self.assertEqual(jc[5], crc5(0x2A5) << 3)


class CalendarTest(unittest.TestCase):
    def test_row_starts(self):
        self.assertEqual([slot_at(row, 17) for row in (1, 2, 3, 4)], [1, 41, 1, 41])
        self.assertIsNone(slot_at(1, 16))
        self.assertIsNone(slot_at(4, 3817))
        self.assertEqual(slot_at(4, 3816), 80)

    def test_split_beat(self):
        lanes = [slot_at(2, LANES * 3 + lane + 1) for lane in range(LANES)]
        self.assertEqual(lanes, list(range(73, 81)) + list(range(1, 9)))

    def test_illegal_maps(self):
        with self.assertRaises(ValueError):
            make_slot_map({0: [1, 2, 3, 4, 5, 6, 7]})
        slot_map = make_slot_map({0: [1, 2, 3, 4, 5, 6, 7, 8]})
        slot_map[0], slot_map[1] = slot_map[1], slot_map[0]
        with self.assertRaises(ValueError):
            tributary_slots(slot_map)


class SigmaDeltaTest(unittest.TestCase):
    def test_accumulator_matches_rule(self):
        for cm in (0, 1, 7600, 14600, 14651, PM - 1, PM):
            acc = 0
            data = 0
            for j in range(1, PM + 1):
                total = acc + cm
                wraps = total >= PM
                acc = total - PM if wraps else total
                self.assertEqual(wraps, is_data(j, cm))
                data += wraps
            self.assertEqual(data, cm)
            self.assertEqual(acc, 0)


class RoundTripTest(unittest.TestCase):
    def run_case(self, seed: int, count: int, wrap: bool, skip_beats: int = 0, corrupt: bool = True):
        rng = random.Random(seed)
        slot_map = random_slot_map(rng, count, wrap)
        owned = tributary_slots(slot_map)
        jc_frames = {jc_omfi(slots): tributary for tributary, slots in owned.items()}

        # no JC in the frames before alignment
        clear = [omfi for omfi in range(30, 72) if not any((omfi + frame) in jc_frames for frame in range(8))]
        start = rng.choice(clear)
        frames = FRAMES_PER_MULTIFRAME - start + 2 * FRAMES_PER_MULTIFRAME + 10

        cm_plan = {tributary: [rng.randint(14000, PM) for _ in range(4)] for tributary in owned}
        cnd_plan = {tributary: rng.randrange(1 << 10) for tributary in owned}
        order = [tributary for tributary, slots in owned.items() if SLOTS not in slots]
        cm_plan[order[0]][1] = PM
        cm_plan[order[1]][1] = 0
        cm_plan[order[2]][1] = 1
        cm_plan[order[3]][1] = 16000

        stream_jc = [frame for frame in range(frames) if (start + frame) % FRAMES_PER_MULTIFRAME in jc_frames]
        crc8_corrupt = frozenset(rng.sample(stream_jc, 3)) if corrupt else frozenset()
        crc5_corrupt = frozenset(rng.sample(stream_jc, 3)) if corrupt else frozenset()
        indicators = {frame: rng.randrange(4) for frame in range(frames)}

        mapped = map_frames(slot_map, cm_plan, cnd_plan, {tributary: random_bytes(rng) for tributary in owned},
                            frames, omfi=start, mfas=rng.randrange(256),
                            crc8_corrupt=crc8_corrupt, crc5_corrupt=crc5_corrupt, indicators=indicators)
        result = demap(mapped.beats[skip_beats:], slot_map)
        frame_shift = 1 if skip_beats else 0

        # data words
        for tributary in owned:
            self.assertEqual(len(result.words[tributary]), len(mapped.words[tributary]))
            self.assertEqual(result.words[tributary], mapped.words[tributary])
            self.assertEqual([word for owner, word in result.sequence if owner == tributary], mapped.words[tributary])
            for multiframe in (1, 2):
                self.assertEqual(mapped.word_counts[tributary][multiframe], mapped.cm_applied[tributary][multiframe] or 0)
        self.assertGreater(sum(len(words) for words in mapped.words.values()), 0)
        if wrap:
            self.assertTrue(next(words for tributary, words in mapped.words.items() if SLOTS in owned[tributary]))
        self.assertEqual(len(result.aligned_frames), 1)
        self.assertLessEqual(result.aligned_frames[0], 5)

        # justification control
        for tributary, slots in owned.items():
            expected = []
            cnd_seen = None
            applied = []
            multiframe = 0
            for frame in range(frames):
                omfi = (start + frame) % FRAMES_PER_MULTIFRAME
                if omfi == 0 and frame > 0:
                    multiframe += 1
                    applied.append((frame - frame_shift, mapped.cm_applied[tributary][multiframe], cnd_seen))
                if omfi != jc_omfi(slots):
                    continue
                cm = cm_plan[tributary][multiframe]
                cnd_accepted = frame not in crc5_corrupt
                if cnd_accepted:
                    cnd_seen = cnd_plan[tributary]
                expected.append(JcRecord(frame - frame_shift, omfi, cm, cnd_plan[tributary],
                                         frame not in crc8_corrupt and cm <= PM, cnd_accepted))
            self.assertEqual(result.jc[tributary], expected)
            self.assertEqual(result.applied[tributary], applied)
            self.assertEqual(result.crc8_errors[tributary], sum(not record.cm_accepted for record in expected))
            self.assertEqual(result.crc5_errors[tributary], sum(not record.cnd_accepted for record in expected))
        above_pm = FRAMES_PER_MULTIFRAME - start + jc_omfi(owned[order[3]])
        self.assertIn(JcRecord(above_pm - frame_shift, jc_omfi(owned[order[3]]), 16000, cnd_plan[order[3]], False,
                               above_pm not in crc5_corrupt),
                      result.jc[order[3]])
        self.assertEqual(sum(result.crc8_errors.values()), len(crc8_corrupt | {above_pm}))
        self.assertEqual(sum(result.crc5_errors.values()), len(crc5_corrupt))
        return slot_map, mapped, result

    def test_ten_tributaries_with_wrap(self):
        self.run_case(seed=1, count=10, wrap=True)

    def test_six_tributaries(self):
        self.run_case(seed=2, count=6, wrap=False)

    def test_start_inside_frame(self):
        self.run_case(seed=3, count=8, wrap=True, skip_beats=500, corrupt=False)

    def test_wrong_slot_map_mismatches(self):
        slot_map, mapped, result = self.run_case(seed=4, count=5, wrap=True, corrupt=False)
        owned = tributary_slots(slot_map)
        tributary = next(tributary for tributary in owned if mapped.words[tributary])
        free = next(slot for slot in range(SLOTS, 0, -1) if slot_map[slot - 1] is None)

        # highest slot of one tributary moved to a free slot
        assignment = dict(owned)
        assignment[tributary] = owned[tributary][:-1] + [free]
        moved = make_slot_map(assignment)
        self.assertEqual(jc_omfi(assignment[tributary]), jc_omfi(owned[tributary]))
        wrong_result = demap(mapped.beats, moved)
        self.assertEqual(len(wrong_result.words[tributary]), len(mapped.words[tributary]))
        self.assertNotEqual(wrong_result.words[tributary], mapped.words[tributary])

    def test_payload_error_mismatches(self):
        slot_map = make_slot_map({3: range(60, 68)})
        mapped = map_frames(slot_map, {3: [15000, 15000]}, {3: 5}, {3: random_bytes(random.Random(5))}, 34, omfi=50)
        beats = list(mapped.beats)
        for index in range(31 * BEATS_PER_FRAME + 100, 31 * BEATS_PER_FRAME + 110):
            sof, data = beats[index]
            beats[index] = (sof, bytes(byte ^ 0x01 for byte in data))
        self.assertTrue(mapped.words[3])
        self.assertEqual(demap(mapped.beats, slot_map).words, mapped.words)
        self.assertNotEqual(demap(beats, slot_map).words, mapped.words)

    def test_jc_error_counted(self):
        slot_map = make_slot_map({0: range(60, 68)})
        mapped = map_frames(slot_map, {0: [15000, 15000]}, {0: 5}, {0: random_bytes(random.Random(6))}, 34, omfi=50)
        beats = list(mapped.beats)
        sof, data = beats[9 * BEATS_PER_FRAME]
        beats[9 * BEATS_PER_FRAME] = (sof, data[:15] + bytes([data[15] ^ 0x20]))
        result = demap(beats, slot_map)
        self.assertEqual(result.crc8_errors[0], 1)
        self.assertEqual(result.words[0], [])


class LockTest(unittest.TestCase):
    def test_lock_loss_and_realignment(self):
        slot_map = make_slot_map({0: range(40, 48), 1: range(61, 76, 2)})
        rng = random.Random(7)
        mapped = map_frames(slot_map, {0: [14700, 14700], 1: [15100, 15100]}, {0: 1, 1: 2},
                            {0: random_bytes(rng), 1: random_bytes(rng)}, 64, omfi=20)
        cut = 6 * BEATS_PER_FRAME + 300
        beats = mapped.beats[:cut] + mapped.beats[cut + 100:]
        result = demap(beats, slot_map)
        self.assertEqual(result.lock_losses, 1)
        self.assertEqual(len(result.aligned_frames), 2)
        self.assertLess(result.aligned_frames[1], 39 - 20)
        self.assertEqual(result.words, mapped.words)
        self.assertEqual(len(result.words[0]), 14700 * 4 * 190 // PM)

    @staticmethod
    def late_starts(beats, frames, late):
        moved = list(beats)
        for frame in frames:
            start = frame * BEATS_PER_FRAME
            moved[start] = (False, moved[start][1])
            moved[start + late] = (True, moved[start + late][1])
        return moved

    @classmethod
    def setUpClass(cls):
        cls.slot_map = make_slot_map({0: [1, 2, 3, 4, 5, 6, 7, 80], 1: range(61, 76, 2)})
        rng = random.Random(9)
        cls.mapped = map_frames(cls.slot_map, {0: [14650] * 3, 1: [14652] * 3}, {0: 3, 1: 4},
                                {0: random_bytes(rng), 1: random_bytes(rng)}, 104, omfi=72)

    def test_single_misplaced_start_keeps_lock(self):
        result = demap(self.late_starts(self.mapped.beats, [94], 7), self.slot_map)
        self.assertEqual(result.lock_losses, 0)
        self.assertEqual(len(result.aligned_frames), 1)
        self.assertEqual(result.words, self.mapped.words)
        self.assertEqual(len(result.words[0]), 14650 * 16 * 190 // PM)

    @staticmethod
    def columns(beats):
        line = LineSide()
        return [line.column(sof, data[MFAS_LANE]) for sof, data in beats]

    def test_loss_at_second_start_keeps_two_indices(self):
        beats = self.late_starts(self.mapped.beats, [94], 20)
        lost = 95 * BEATS_PER_FRAME + 9
        beats[lost] = (True, beats[lost][1])
        columns = self.columns(beats)
        self.assertEqual(columns[lost - 1:lost + 3], [8, 9, 10, LOST])
        self.assertEqual(columns.count(LOST) - self.columns(self.mapped.beats).count(LOST), 2 * BEATS_PER_FRAME - 10)

    def test_loss_at_missing_start_keeps_two_indices(self):
        beats = list(self.mapped.beats)
        for frame in (94, 95):
            start = frame * BEATS_PER_FRAME
            beats[start] = (False, beats[start][1])
        columns = self.columns(beats)
        lost = 95 * BEATS_PER_FRAME
        self.assertEqual(columns[lost - 1:lost + 3], [238, 0, 1, LOST])
        self.assertEqual(columns[lost + 3:lost + 2 * BEATS_PER_FRAME].count(LOST), 2 * BEATS_PER_FRAME - 3)
        self.assertEqual(columns[lost + 2 * BEATS_PER_FRAME + 1], 1)

    def test_starts_one_beat_late_take_lock_at_once(self):
        # the beat after the one that ends lock completes it again, and no beat carries 255
        beats = list(self.mapped.beats)
        for frame in (94, 95):
            start = frame * BEATS_PER_FRAME
            mfas = beats[start][1][MFAS_LANE]
            beats[start] = (False, beats[start][1])
            data = bytearray(beats[start + 1][1])
            data[MFAS_LANE] = mfas
            beats[start + 1] = (True, bytes(data))
        columns = self.columns(beats)
        lost = 95 * BEATS_PER_FRAME
        self.assertEqual(columns[lost - 1:lost + 4], [238, 0, 1, 1, 2])
        result = demap(beats, self.slot_map)
        self.assertEqual(result.lock_losses, 2)
        # lane 6 of beat 1 is slot 7, which tributary 0 holds
        words = result.words[1]
        self.assertEqual(words, self.mapped.words[1][:len(words)])

    def test_two_misplaced_starts_lose_lock(self):
        result = demap(self.late_starts(self.mapped.beats, [94, 95], 7), self.slot_map)
        self.assertEqual(result.lock_losses, 1)
        self.assertEqual(len(result.aligned_frames), 2)
        for tributary, words in result.words.items():
            self.assertLess(len(words), len(self.mapped.words[tributary]))
            self.assertEqual(words, self.mapped.words[tributary][:len(words)])


def set_start(beats, frame, beat, sof):
    position = frame * BEATS_PER_FRAME + beat
    beats[position] = (sof, beats[position][1])


def set_byte(beats, frame, beat, lane, value):
    position = frame * BEATS_PER_FRAME + beat
    sof, data = beats[position]
    beats[position] = (sof, data[:lane] + bytes([value % 256]) + data[lane + 1:])


class LineErrorTest(unittest.TestCase):
    # multiframes start at frames 0, 22, 102 and 182, and the JC of tributaries 2 and 5 is in
    # frames 6, 7, 86, 87, 166 and 167 (OMFI 64 and 65). Cm changes in every multiframe, so a
    # missed multiframe start or a lost JC changes the words.
    slot_map = make_slot_map({2: range(65, 80, 2), 5: range(66, 81, 2)})
    cm_plan = {2: [13732, 13733, 13734, 13735], 5: [13740, 13741, 13742, 13743]}
    cnd = {2: 17, 5: 900}

    @classmethod
    def map(cls, frames):
        rng = random.Random(28)
        payload = {tributary: iter(rng.randbytes(frames * ROUNDS_PER_FRAME * WORD_BYTES)) for tributary in (2, 5)}
        return map_frames(cls.slot_map, cls.cm_plan, cls.cnd, payload, frames, omfi=58, mfas=250)

    @classmethod
    def setUpClass(cls):
        cls.short = cls.map(110)
        cls.long = cls.map(190)

    def assert_clean(self, beats, aligned_frames=(4,)):
        result = demap(beats, self.slot_map)
        self.assertEqual(result.lock_losses, 0)
        self.assertEqual(result.aligned_frames, list(aligned_frames))
        self.assertEqual(result.words, self.short.words)
        self.assertEqual(result.crc8_errors, {2: 0, 5: 0})
        for tributary, plan in self.cm_plan.items():
            self.assertEqual([(cm, cnd) for frame, cm, cnd in result.applied[tributary]],
                             [(cm, self.cnd[tributary]) for cm in plan[:2]])

    def assert_resumed(self, result, applied):
        # words up to the loss, none in multiframe 2, then all of multiframe 3
        for tributary, words in result.words.items():
            counts = self.long.word_counts[tributary]
            tail = self.long.words[tributary][sum(counts[:3]):]
            head = len(words) - len(tail)
            self.assertTrue(tail)
            self.assertTrue(0 <= head <= counts[1])
            self.assertEqual(words, self.long.words[tributary][:head] + tail)
            # the CnD in use is kept over the loss
            plan = self.cm_plan[tributary]
            self.assertEqual([(cm, cnd) for frame, cm, cnd in result.applied[tributary]],
                             [(None if multiframe is None else plan[multiframe], self.cnd[tributary])
                              for multiframe in applied])

    def test_alignment_loss_discards_pending_cm(self):
        # JC frames 86 and 87 pass while the port is not aligned, so multiframe 2 is stuff
        with self.subTest("missing frame starts"):
            beats = list(self.long.beats)
            for frame in (83, 84):
                set_start(beats, frame, 0, False)
            result = demap(beats, self.slot_map)
            self.assertEqual(result.lock_losses, 1)
            self.assertEqual(len(result.aligned_frames), 2)
            self.assert_resumed(result, [0, None, 2])

        # line reset from frame 85 to 88, as dropped beats and a new line side
        with self.subTest("line reset"):
            demapper = Demapper(self.slot_map)
            for position, (sof, data) in enumerate(self.long.beats):
                if position == 89 * BEATS_PER_FRAME:
                    demapper.line = LineSide()
                if not 85 * BEATS_PER_FRAME <= position < 89 * BEATS_PER_FRAME:
                    demapper.push(sof, data)
            result = demapper.finish()
            self.assertEqual(len(result.aligned_frames), 2)
            self.assert_resumed(result, [0, None, 2])

    def test_misplaced_start_while_tracking(self):
        # frame 86 carries the JC of tributary 2, and frame 101 ends multiframe 1
        for row in (2, 3, 4):
            with self.subTest(row=row):
                beats = list(self.short.beats)
                for frame in (86, 101):
                    set_start(beats, frame, 0, False)
                    set_start(beats, frame, (row - 1) * BEATS_PER_ROW, True)
                self.assert_clean(beats)
        with self.subTest("second start in row 2"):
            beats = list(self.short.beats)
            for frame in (86, 101):
                set_start(beats, frame, BEATS_PER_ROW, True)
            self.assert_clean(beats)

    def test_single_wrong_omfi(self):
        row_4 = 3 * BEATS_PER_ROW
        with self.subTest("frame before a multiframe start"):
            beats = list(self.short.beats)
            set_byte(beats, 101, row_4, OMFI_LANE, 40)
            self.assert_clean(beats)

        # OMFI 64 in frame 85 would give the JC of tributary 2 to tributary 5
        with self.subTest("frame before a JC frame"):
            beats = list(self.short.beats)
            set_byte(beats, 85, row_4, OMFI_LANE, 64)
            self.assert_clean(beats)

        # the frame after the first error confirms the old sequence, so 31 is no confirmation of 30
        with self.subTest("two errors ten frames apart"):
            beats = list(self.short.beats)
            set_byte(beats, 91, row_4, OMFI_LANE, 30)
            set_byte(beats, 101, row_4, OMFI_LANE, 31)
            self.assert_clean(beats)

        # 120 is 40 modulo 80, and 41 follows it
        with self.subTest("above 79 while aligned"):
            beats = list(self.short.beats)
            set_byte(beats, 100, row_4, OMFI_LANE, 120)
            set_byte(beats, 101, row_4, OMFI_LANE, 41)
            self.assert_clean(beats)

        # 140 is 60 modulo 80 and frame 3 carries OMFI 61, so alignment comes one frame later
        with self.subTest("above 79 while acquiring"):
            beats = list(self.short.beats)
            set_byte(beats, 2, row_4, OMFI_LANE, 140)
            self.assert_clean(beats, aligned_frames=(5,))

        # lock falls at frame 175 and alignment returns in frame 180, so 31 in frame 181 must not
        # confirm the 30 of frame 174. The demapper numbers frames by their starts, so after the
        # missing ones its numbers are two lower.
        with self.subTest("candidate before a lock loss"):
            beats = list(self.long.beats)
            for frame in (174, 175):
                set_start(beats, frame, 0, False)
            set_byte(beats, 174, row_4, OMFI_LANE, 30)
            set_byte(beats, 181, row_4, OMFI_LANE, 31)
            result = demap(beats, self.slot_map)
            self.assertEqual(result.lock_losses, 1)
            self.assertEqual(result.aligned_frames, [4, 178])
            for tributary, plan in self.cm_plan.items():
                self.assertEqual([(frame, cm) for frame, cm, cnd in result.applied[tributary]],
                                 [(22, plan[0]), (102, plan[1]), (180, None)])
                words = result.words[tributary]
                self.assertEqual(words, self.long.words[tributary][:len(words)])

    def test_omfi_jump_taken_after_confirmation(self):
        # from frame 8 on the OMFI runs 10 ahead, so multiframe 1 starts at frame 12, not 22.
        # Frame 10 repeats the OMFI of frame 9, which must not count as a confirmation.
        beats = list(self.short.beats[:24 * BEATS_PER_FRAME])
        for frame in range(8, 24):
            set_byte(beats, frame, 3 * BEATS_PER_ROW, OMFI_LANE, (58 + frame + 10) % FRAMES_PER_MULTIFRAME)
        set_byte(beats, 10, 3 * BEATS_PER_ROW, OMFI_LANE, 77)
        result = demap(beats, self.slot_map)
        self.assertEqual(result.aligned_frames, [4])
        for tributary, plan in self.cm_plan.items():
            self.assertEqual([(frame, cm) for frame, cm, cnd in result.applied[tributary]], [(12, plan[0])])

    def test_single_wrong_mfas(self):
        with self.subTest("one frame"):
            beats = list(self.short.beats)
            set_byte(beats, 101, 0, MFAS_LANE, beats[101 * BEATS_PER_FRAME][1][MFAS_LANE] + 5)
            self.assert_clean(beats)

        # two wrong bytes in a row that count on by one are still two bad frames
        with self.subTest("two frames"):
            beats = list(self.long.beats)
            for frame in (100, 101):
                set_byte(beats, frame, 0, MFAS_LANE, beats[frame * BEATS_PER_FRAME][1][MFAS_LANE] + 5)
            result = demap(beats, self.slot_map)
            self.assertEqual(result.lock_losses, 1)
            self.assertEqual(len(result.aligned_frames), 2)
            self.assert_resumed(result, [0, 2])


if __name__ == "__main__":
    unittest.main()
