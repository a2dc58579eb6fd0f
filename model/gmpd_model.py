import dataclasses
from collections.abc import Iterator, Mapping, Sequence

ROWS = 4
ROW_BYTES = 3824
LANES = 16
BEATS_PER_ROW = 239
BEATS_PER_FRAME = ROWS * BEATS_PER_ROW
FIRST_SLOT_COLUMN = 17
LAST_SLOT_COLUMN = 3816
SLOT_BYTES_PER_ROW = LAST_SLOT_COLUMN - FIRST_SLOT_COLUMN + 1
SLOTS = 80
WORD_BYTES = 8
ROUNDS_PER_FRAME = ROWS * SLOT_BYTES_PER_ROW // SLOTS
FRAMES_PER_MULTIFRAME = 80
PM = ROUNDS_PER_FRAME * FRAMES_PER_MULTIFRAME
CM_LIMIT = 1 << 14
CND_LIMIT = 1 << 10
NO_TRIBUTARY = 15
LOST = 255

FAS = bytes([0xF6, 0xF6, 0xF6, 0x28, 0x28, 0x28])
MFAS_LANE = 6
CM_LANE = 15
CND_LANE = 14
OMFI_LANE = 15
FILLER_BYTE = 0x00


# crc

def crc(value: int, width: int, degree: int, taps: int) -> int:
    remainder = 0
    for bit in reversed(range(width)):
        feedback = (value >> bit & 1) ^ (remainder >> (degree - 1))
        remainder = (remainder << 1) & ((1 << degree) - 1)
        if feedback:
            remainder ^= taps
    return remainder


def crc8(jc1: int, jc2: int) -> int:
    return crc(jc1 << 8 | jc2, 16, 8, 0x0D)


def crc5(cnd: int) -> int:
    return crc(cnd, 10, 5, 0x03)


# justification control

def jc_bytes(cm: int, cnd: int, indicators: int = 0) -> bytes:
    if not 0 <= cm < CM_LIMIT or not 0 <= cnd < CND_LIMIT:
        raise ValueError(f"Cm {cm} or CnD {cnd} out of range")
    jc1 = cm >> 6
    jc2 = (cm & 0x3F) << 2 | (indicators & 0x3)
    jc4 = (cnd >> 5) << 3
    jc5 = (cnd & 0x1F) << 3
    return bytes([jc1, jc2, crc8(jc1, jc2), jc4, jc5, crc5(cnd) << 3])


@dataclasses.dataclass(frozen=True)
class JcRecord:
    frame: int
    omfi: int
    cm: int
    cnd: int
    cm_accepted: bool
    cnd_accepted: bool


def decode_jc(jc: bytes, frame: int, omfi: int) -> JcRecord:
    jc1, jc2, jc3, jc4, jc5, jc6 = jc
    cm = jc1 << 6 | jc2 >> 2
    cnd = (jc4 >> 3) << 5 | jc5 >> 3
    cm_accepted = crc8(jc1, jc2) == jc3 and cm <= PM
    cnd_accepted = crc5(cnd) == jc6 >> 3
    return JcRecord(frame, omfi, cm, cnd, cm_accepted, cnd_accepted)


def is_data(j: int, cm: int) -> bool:
    return (j * cm) % PM < cm


# slot map and calendar

@dataclasses.dataclass(frozen=True)
class Slot:
    tributary: int
    byte_index: int


def make_slot_map(assignment: Mapping[int, Sequence[int]]) -> list[Slot | None]:
    slot_map: list[Slot | None] = [None] * SLOTS
    for tributary, slots in assignment.items():
        for byte_index, slot in enumerate(sorted(slots)):
            if slot_map[slot - 1] is not None:
                raise ValueError(f"slot {slot} assigned twice")
            slot_map[slot - 1] = Slot(tributary, byte_index)
    tributary_slots(slot_map)
    return slot_map


def slot_register(entry: Slot | None) -> int:
    if entry is None:
        return 0
    return 0x80 | entry.tributary << 3 | entry.byte_index


def tributary_slots(slot_map: Sequence[Slot | None]) -> dict[int, list[int]]:
    if len(slot_map) != SLOTS:
        raise ValueError(f"slot map has {len(slot_map)} entries")
    owned: dict[int, list[int]] = {}
    for slot, entry in enumerate(slot_map, start=1):
        if entry is not None:
            if not 0 <= entry.tributary < NO_TRIBUTARY:
                raise ValueError(f"slot {slot} has tributary {entry.tributary}")
            owned.setdefault(entry.tributary, []).append(slot)
    for tributary, slots in owned.items():
        indices = [slot_map[slot - 1].byte_index for slot in slots]
        if indices != list(range(WORD_BYTES)):
            raise ValueError(f"tributary {tributary} has byte indices {indices} on slots {slots}")
    return dict(sorted(owned.items()))


def jc_omfi(slots: Sequence[int]) -> int:
    return min(slots) - 1


def slot_at(row: int, column: int) -> int | None:
    if not FIRST_SLOT_COLUMN <= column <= LAST_SLOT_COLUMN:
        return None
    offset = (row - 1) * SLOT_BYTES_PER_ROW + column - FIRST_SLOT_COLUMN
    return offset % SLOTS + 1


# mapper

@dataclasses.dataclass
class MapResult:
    beats: list[tuple[bool, bytes]]
    words: dict[int, list[bytes]]
    word_counts: dict[int, list[int]]
    cm_applied: dict[int, list[int | None]]


def map_frames(slot_map: Sequence[Slot | None],
               cm_plan: Mapping[int, Sequence[int]],
               cnd_plan: Mapping[int, int],
               payload: Mapping[int, Iterator[int]],
               frames: int,
               omfi: int = 0,
               mfas: int = 0,
               crc8_corrupt: frozenset[int] = frozenset(),
               crc5_corrupt: frozenset[int] = frozenset(),
               indicators: Mapping[int, int] | None = None) -> MapResult:
    owned = tributary_slots(slot_map)
    jc_owner = {jc_omfi(slots): tributary for tributary, slots in owned.items()}
    placement = {tributary: [(slot - 1, slot_map[slot - 1].byte_index) for slot in slots]
                 for tributary, slots in owned.items()}

    carried: dict[int, int | None] = {tributary: None for tributary in owned}
    applied: dict[int, int | None] = dict(carried)
    words: dict[int, list[bytes]] = {tributary: [] for tributary in owned}
    word_counts: dict[int, list[int]] = {tributary: [] for tributary in owned}
    cm_applied: dict[int, list[int | None]] = {tributary: [] for tributary in owned}
    beats: list[tuple[bool, bytes]] = []
    multiframe = -1

    for frame in range(frames):
        frame_omfi = (omfi + frame) % FRAMES_PER_MULTIFRAME
        frame_mfas = (mfas + frame) % 256

        # multiframe start
        if frame == 0 or frame_omfi == 0:
            multiframe += 1
            for tributary in owned:
                applied[tributary] = carried[tributary]
                cm_applied[tributary].append(applied[tributary])
                word_counts[tributary].append(0)

        # slot bytes
        stream = bytearray([FILLER_BYTE]) * (ROUNDS_PER_FRAME * SLOTS)
        for round_index in range(ROUNDS_PER_FRAME):
            j = frame_omfi * ROUNDS_PER_FRAME + round_index + 1
            base = round_index * SLOTS
            for tributary in owned:
                cm = applied[tributary]
                if cm is None or not is_data(j, cm):
                    continue
                word = bytes(next(payload[tributary]) for _ in range(WORD_BYTES))
                words[tributary].append(word)
                word_counts[tributary][-1] += 1
                for slot_index, byte_index in placement[tributary]:
                    stream[base + slot_index] = word[byte_index]

        # overhead
        overhead = [bytearray(LANES) for _ in range(ROWS)]
        overhead[0][0:len(FAS)] = FAS
        overhead[0][MFAS_LANE] = frame_mfas
        overhead[3][OMFI_LANE] = frame_omfi
        tributary = jc_owner.get(frame_omfi)
        if tributary is not None:
            cm = cm_plan[tributary][multiframe]
            flags = indicators.get(frame, 0) if indicators else 0
            jc = bytearray(jc_bytes(cm, cnd_plan[tributary], flags))
            if frame in crc8_corrupt:
                jc[2] ^= 0xFF
            if frame in crc5_corrupt:
                jc[5] ^= 0x1F << 3
            for row in range(3):
                overhead[row][CM_LANE] = jc[row]
                overhead[row][CND_LANE] = jc[3 + row]

            # A Cm sent with a bad CRC-8, or above Pm, is not taken into use here
            # either, so that the stream stays decodable by a demapper that keeps its old Cm.
            if frame not in crc8_corrupt and cm <= PM:
                carried[tributary] = cm

        # beats
        for row in range(ROWS):
            start = row * SLOT_BYTES_PER_ROW
            line = bytes(overhead[row]) + stream[start:start + SLOT_BYTES_PER_ROW] + bytes(ROW_BYTES - LANES - SLOT_BYTES_PER_ROW)
            for beat in range(BEATS_PER_ROW):
                beats.append((row == 0 and beat == 0, line[beat * LANES:(beat + 1) * LANES]))

    return MapResult(beats, words, word_counts, cm_applied)


# demapper

class LineSide:
    def __init__(self) -> None:
        self.locked = False
        self.falling = False
        self.beat = 0
        self.position = 0
        self.frame_mfas = 0
        self.frame_bad = False
        self.previous_bad = False
        self.last_start: tuple[int, int] | None = None
        self.lock_losses = 0

    def lose_lock(self) -> None:
        self.locked = False
        self.falling = True
        self.lock_losses += 1

    def column(self, sof: bool, mfas: int) -> int:
        # Each beat is judged a line cycle after it is written, so the beat that ends lock and the
        # beat after it still carry their own index.
        column = self.position % BEATS_PER_ROW if self.locked or self.falling else LOST
        if self.locked:
            if self.position == 0:
                start_good = sof and mfas == (self.frame_mfas + 1) % 256
                if not start_good and self.frame_bad:
                    self.lose_lock()
                self.previous_bad = self.frame_bad
                self.frame_bad = not start_good
                # Judged against the sequence from lock, so one wrong MFAS byte is one bad frame.
                self.frame_mfas = (self.frame_mfas + 1) % 256
            elif sof:
                # A frame start elsewhere makes the frame it falls in bad, not the next one.
                if self.previous_bad:
                    self.lose_lock()
                self.frame_bad = True
        else:
            self.falling = False
            if sof and self.last_start is not None:
                last_beat, last_mfas = self.last_start

                # Lock takes effect from the beat after the frame start that completes it.
                if self.beat - last_beat == BEATS_PER_FRAME and mfas == (last_mfas + 1) % 256:
                    self.locked = True
                    self.position = 0
                    self.frame_mfas = mfas
                    self.frame_bad = False
                    self.previous_bad = False
        self.position = (self.position + 1) % BEATS_PER_FRAME

        if sof:
            self.last_start = (self.beat, mfas)
        self.beat += 1
        return column


@dataclasses.dataclass
class DemapResult:
    words: dict[int, list[bytes]]
    sequence: list[tuple[int, bytes]]
    jc: dict[int, list[JcRecord]]
    applied: dict[int, list[tuple[int, int | None, int | None]]]
    crc8_errors: dict[int, int]
    crc5_errors: dict[int, int]
    aligned_frames: list[int]
    lock_losses: int


class Demapper:
    def __init__(self, slot_map: Sequence[Slot | None]) -> None:
        owned = tributary_slots(slot_map)
        self.tributaries = list(owned)
        self.jc_owner = {jc_omfi(slots): tributary for tributary, slots in owned.items()}
        self.calendar = self.build_calendar(slot_map)
        self.line = LineSide()

        self.frame = -1
        self.aligned = False
        self.tracking = False
        self.active = False
        self.row = 0
        self.previous_column: int | None = None
        self.reference_omfi: int | None = None
        self.matches = 0
        self.frame_omfi = 0
        self.candidate_omfi: int | None = None
        self.jc = bytearray(6)

        self.assembly = {tributary: bytearray(WORD_BYTES) for tributary in owned}
        self.cm_next: dict[int, int | None] = {tributary: None for tributary in owned}
        self.cnd_next: dict[int, int | None] = dict(self.cm_next)
        self.cm_used: dict[int, int | None] = dict(self.cm_next)
        self.cnd_used: dict[int, int | None] = dict(self.cm_next)
        self.running = {tributary: False for tributary in owned}
        self.acc = {tributary: 0 for tributary in owned}

        self.result = DemapResult(
            words={tributary: [] for tributary in owned},
            sequence=[],
            jc={tributary: [] for tributary in owned},
            applied={tributary: [] for tributary in owned},
            crc8_errors={tributary: 0 for tributary in owned},
            crc5_errors={tributary: 0 for tributary in owned},
            aligned_frames=[],
            lock_losses=0)

    @staticmethod
    def build_calendar(slot_map: Sequence[Slot | None]) -> list[list[tuple[int, int | None, int, bool]]]:
        calendar = []
        for row in range(1, ROWS + 1):
            for beat in range(BEATS_PER_ROW):
                lanes = []
                for lane in range(LANES):
                    slot = slot_at(row, LANES * beat + lane + 1)
                    if slot is None:
                        continue
                    entry = slot_map[slot - 1]
                    closes = slot == SLOTS
                    if entry is not None or closes:
                        tributary = entry.tributary if entry is not None else None
                        byte_index = entry.byte_index if entry is not None else 0
                        lanes.append((lane, tributary, byte_index, closes))
                calendar.append(lanes)
        return calendar

    def clear_alignment(self) -> None:
        self.aligned = False
        self.tracking = False
        self.active = False
        self.previous_column = None
        self.reference_omfi = None
        self.candidate_omfi = None
        self.matches = 0
        for tributary in self.tributaries:
            # A Cm from before the loss describes no later multiframe; CnD in use stays.
            self.cm_next[tributary] = None
            self.cnd_next[tributary] = self.cnd_used[tributary]
            self.assembly[tributary] = bytearray(WORD_BYTES)
            self.running[tributary] = False
            self.acc[tributary] = 0

    def push(self, sof: bool, data: bytes) -> None:
        if sof:
            self.frame += 1
        column = self.line.column(sof, data[MFAS_LANE])

        # frame track
        if column == LOST:
            self.clear_alignment()
            return
        if self.previous_column is not None and column != (self.previous_column + 1) % BEATS_PER_ROW:
            self.clear_alignment()
        self.previous_column = column
        if column == 0:
            # Once tracking, rows follow the column index and a start elsewhere is ignored.
            if sof and (not self.tracking or self.row == ROWS - 1):
                self.tracking = True
                self.row = 0
            elif self.tracking:
                self.row = (self.row + 1) % ROWS
            if self.tracking:
                self.overhead(data)
        elif self.active:
            self.payload(column, data)

    def overhead(self, data: bytes) -> None:
        if self.row == 0:
            self.start_frame()

        # justification control
        tributary = self.jc_owner.get(self.frame_omfi)
        if self.active and tributary is not None and self.row < 3:
            self.jc[self.row] = data[CM_LANE]
            self.jc[3 + self.row] = data[CND_LANE]
            if self.row == 2:
                self.accept_jc(tributary)

        # multiframe indicator
        if self.row == 3:
            omfi = data[OMFI_LANE]
            if not self.aligned:
                if self.reference_omfi is not None and omfi == (self.reference_omfi + 1) % FRAMES_PER_MULTIFRAME:
                    self.matches += 1
                else:
                    self.matches = 0
                if self.matches == 2:
                    self.aligned = True
                    self.result.aligned_frames.append(self.frame)
                self.reference_omfi = omfi if omfi < FRAMES_PER_MULTIFRAME else None
            elif omfi == self.frame_omfi:
                self.reference_omfi = omfi
                self.candidate_omfi = None
            elif self.candidate_omfi is not None and omfi == (self.candidate_omfi + 1) % FRAMES_PER_MULTIFRAME:
                # A new sequence is taken once the next frame confirms it.
                self.reference_omfi = omfi
                self.candidate_omfi = None
            else:
                self.reference_omfi = self.frame_omfi
                self.candidate_omfi = omfi if omfi < FRAMES_PER_MULTIFRAME else None

    def start_frame(self) -> None:
        self.active = self.aligned
        if not self.active:
            return
        self.frame_omfi = (self.reference_omfi + 1) % FRAMES_PER_MULTIFRAME
        if self.frame_omfi != 0:
            return
        for tributary in self.tributaries:
            self.cm_used[tributary] = self.cm_next[tributary]
            self.cnd_used[tributary] = self.cnd_next[tributary]
            self.running[tributary] = self.cm_used[tributary] is not None
            self.acc[tributary] = 0
            self.result.applied[tributary].append((self.frame, self.cm_used[tributary], self.cnd_used[tributary]))

    def accept_jc(self, tributary: int) -> None:
        record = decode_jc(bytes(self.jc), self.frame, self.frame_omfi)
        self.result.jc[tributary].append(record)
        if record.cm_accepted:
            self.cm_next[tributary] = record.cm
        else:
            self.result.crc8_errors[tributary] += 1
        if record.cnd_accepted:
            self.cnd_next[tributary] = record.cnd
        else:
            self.result.crc5_errors[tributary] += 1

    def payload(self, column: int, data: bytes) -> None:
        for lane, tributary, byte_index, closes in self.calendar[self.row * BEATS_PER_ROW + column]:
            if tributary is not None:
                self.assembly[tributary][byte_index] = data[lane]
            if closes:
                self.close_round()

    def close_round(self) -> None:
        for tributary in self.tributaries:
            word = bytes(self.assembly[tributary])
            self.assembly[tributary] = bytearray(WORD_BYTES)
            if not self.running[tributary]:
                continue
            total = self.acc[tributary] + self.cm_used[tributary]
            if total >= PM:
                self.acc[tributary] = total - PM
                self.result.words[tributary].append(word)
                self.result.sequence.append((tributary, word))
            else:
                self.acc[tributary] = total

    def finish(self) -> DemapResult:
        self.result.lock_losses = self.line.lock_losses
        return self.result


def demap(beats: Sequence[tuple[bool, bytes]], slot_map: Sequence[Slot | None]) -> DemapResult:
    demapper = Demapper(slot_map)
    for sof, data in beats:
        demapper.push(sof, data)
    return demapper.finish()
