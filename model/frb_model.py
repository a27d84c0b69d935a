# ===========================================================================
# frb_model.py : reference model of the tile binner at its ports
# ===========================================================================

import argparse
import sys
from dataclasses import dataclass, field

# ---------------------------------------------------------------------------
# Sizes
# ---------------------------------------------------------------------------

NUM_BANKS = 5
MAX_SLOTS = 1024
BIN_SIZE  = (128, 64, 32)
RING_NAME = ("outer", "middle", "inner")

TYPE_PRIMITIVE     = 0x1
TYPE_CONFIGURATION = 0x2
TYPE_END_OF_FRAME  = 0x3

STATUS_NO_CONFIGURATION = 1 << 44
STATUS_REJECTED         = 1 << 45
STATUS_ENDED_BY_CONFIG  = 1 << 46

WORD_KIND_TRAILER = 1 << 77
WORD_OCCUPIED     = 1 << 79


def floor_to(value, grid):
    return (value // grid) * grid


def ceil_to(value, grid):
    return -((-value) // grid) * grid


def signed15(value):
    value &= 0x7FFF
    return value - 0x8000 if value & 0x4000 else value


# ---------------------------------------------------------------------------
# Packets
# ---------------------------------------------------------------------------

def packet_type(word):
    return (word >> 92) & 0xF


def primitive_packet(xmin, ymin, xmax, ymax, prim_id, parent):
    word = TYPE_PRIMITIVE << 92
    word |= (parent & 0xFFFF) << 76
    word |= (prim_id & 0xFFFF) << 60
    word |= (ymax & 0x7FFF) << 45
    word |= (xmax & 0x7FFF) << 30
    word |= (ymin & 0x7FFF) << 15
    word |= xmin & 0x7FFF
    return word


def configuration_packet(width_m1, height_m1, gaze_x, gaze_y, inner_half, middle_half, reserved=0):
    word = TYPE_CONFIGURATION << 92
    word |= (reserved & ((1 << 34) - 1)) << 58
    word |= (middle_half & 0xFFF) << 46
    word |= (inner_half & 0xFFF) << 34
    word |= (gaze_y & 0xFFF) << 22
    word |= (gaze_x & 0xFFF) << 10
    word |= (height_m1 & 0x1F) << 5
    word |= width_m1 & 0x1F
    return word


def end_of_frame_packet(reserved=0):
    return (TYPE_END_OF_FRAME << 92) | (reserved & ((1 << 92) - 1))


def decode_box(word):
    return (signed15(word), signed15(word >> 15), signed15(word >> 30), signed15(word >> 45))


def chunk_word(slot, entries):
    word = WORD_OCCUPIED | (len(entries) << 74) | (slot << 64)
    for position, parent in enumerate(entries):
        word |= parent << (16 * position)
    return word


# ---------------------------------------------------------------------------
# Rings, holes and slots
# ---------------------------------------------------------------------------

@dataclass(frozen=True)
class Rect:
    x0: int
    y0: int
    x1: int
    y1: int

    def contains(self, x0, y0, x1, y1):
        # inclusive pixel range inside the half-open rectangle
        return self.x0 <= x0 and x1 < self.x1 and self.y0 <= y0 and y1 < self.y1


class Geometry:
    def __init__(self, word):
        width_m1    = word & 0x1F
        height_m1   = (word >> 5) & 0x1F
        gaze_x      = (word >> 10) & 0xFFF
        gaze_y      = (word >> 22) & 0xFFF
        inner_half  = (word >> 34) & 0xFFF
        middle_half = (word >> 46) & 0xFFF
        self.width  = 128 * (width_m1 + 1)
        self.height = 128 * (height_m1 + 1)

        outer  = Rect(0, 0, self.width, self.height)
        middle = self.snapped_ring(gaze_x, gaze_y, max(middle_half, inner_half), 64)
        inner  = self.snapped_ring(gaze_x, gaze_y, inner_half, 32)
        self.rings = (outer, middle, inner)

        # slot numbering: ring, then row, then column, holes skipped
        self.slot_of = {}
        self.bin_of = []
        for ring, rect in enumerate(self.rings):
            if rect is None:
                continue
            size = BIN_SIZE[ring]
            for row in range(rect.y0 // size, rect.y1 // size):
                for column in range(rect.x0 // size, rect.x1 // size):
                    if self.is_hole(ring, column, row):
                        continue
                    self.slot_of[(ring, column, row)] = len(self.bin_of)
                    self.bin_of.append((ring, column, row))
        self.slots = len(self.bin_of)
        self.rejected = self.slots > MAX_SLOTS

    def snapped_ring(self, gaze_x, gaze_y, half, grid):
        if half == 0:
            return None
        x0 = max(floor_to(gaze_x - half, grid), 0)
        y0 = max(floor_to(gaze_y - half, grid), 0)
        x1 = min(ceil_to(gaze_x + half, grid), self.width)
        y1 = min(ceil_to(gaze_y + half, grid), self.height)
        if x0 >= x1 or y0 >= y1:
            return None
        return Rect(x0, y0, x1, y1)

    def finer(self, ring):
        return self.rings[ring + 1] if ring < 2 else None

    def is_hole(self, ring, column, row):
        finer = self.finer(ring)
        size = BIN_SIZE[ring]
        if finer is None:
            return False
        return finer.contains(column * size, row * size, column * size + size - 1, row * size + size - 1)

    def listed_bins(self, xmin, ymin, xmax, ymax):
        """Slots of the bins that a box lists, in insertion order."""
        slots = []
        for ring, rect in enumerate(self.rings):
            if rect is None:
                continue
            size = BIN_SIZE[ring]
            finer = self.finer(ring)
            x0 = max(xmin, rect.x0)
            y0 = max(ymin, rect.y0)
            x1 = min(xmax, rect.x1 - 1)
            y1 = min(ymax, rect.y1 - 1)
            if x0 > x1 or y0 > y1:
                continue
            for row in range(y0 // size, y1 // size + 1):
                for column in range(x0 // size, x1 // size + 1):
                    touched = (max(x0, column * size), max(y0, row * size),
                               min(x1, column * size + size - 1), min(y1, row * size + size - 1))
                    if finer is not None and finer.contains(*touched):
                        continue
                    slots.append(self.slot_of[(ring, column, row)])
        return slots


# ---------------------------------------------------------------------------
# Frames and bins
# ---------------------------------------------------------------------------

@dataclass
class Chunk:
    slot: int
    entries: list
    completed_by: int        # packet index of the completing primitive, -1 at the end of a frame

    @property
    def word(self):
        return chunk_word(self.slot, self.entries)


@dataclass
class Frame:
    chunks: list = field(default_factory=list)
    trailer: int = None      # trailer fields (entries of the trailer word)
    cut: bool = False        # abandoned by reset, no trailer

    @property
    def trailer_word(self):
        return WORD_OCCUPIED | WORD_KIND_TRAILER | self.trailer

    def chunks_by_slot(self):
        lists = {}
        for chunk in self.chunks:
            lists.setdefault(chunk.slot, []).append(chunk)
        return lists


@dataclass
class BinState:
    count: int = 0
    last: int = 0
    pending: list = field(default_factory=list)


class Binner:
    def __init__(self):
        self.frames = [Frame()]
        self.insertions = {}
        self.clear_state()

    def clear_state(self):
        self.geometry = None
        self.rejected = False
        self.primitives = 0
        self.last_id = 0
        self.bins = {}

    @property
    def configured(self):
        return self.geometry is not None

    @property
    def frame(self):
        return self.frames[-1]

    # reset
    def reset(self):
        self.frame.cut = True
        self.frames.append(Frame())
        self.clear_state()

    # one accepted packet
    def accept(self, word, index):
        kind = packet_type(word)
        if kind == TYPE_PRIMITIVE:
            self.primitive(word, index)
        elif kind == TYPE_CONFIGURATION:
            if self.configured:
                self.end_frame(ended_by_config=True)
            geometry = Geometry(word)
            self.rejected = geometry.rejected
            self.geometry = None if geometry.rejected else geometry
        elif kind == TYPE_END_OF_FRAME:
            self.end_frame(ended_by_config=False)

    def owes_trailer(self, word):
        kind = packet_type(word)
        return kind == TYPE_END_OF_FRAME or (kind == TYPE_CONFIGURATION and self.configured)

    def primitive(self, word, index):
        self.primitives = (self.primitives + 1) & 0xFFFF
        self.last_id = (word >> 60) & 0xFFFF
        parent = (word >> 76) & 0xFFFF
        slots = self.geometry.listed_bins(*decode_box(word)) if self.configured else []
        self.insertions[index] = len(slots)
        for slot in slots:
            self.insert(slot, parent, index)

    def insert(self, slot, parent, index):
        state = self.bins.setdefault(slot, BinState())
        if state.count != 0 and parent == state.last:
            return
        phase = slot % 4
        position = (state.count + phase) % 4
        state.pending.append(parent)
        state.count = state.count + 1 if state.count < 0xFFFF else 4
        state.last = parent
        if position == 3:
            self.frame.chunks.append(Chunk(slot, state.pending, index))
            state.pending = []

    def end_frame(self, ended_by_config):
        slots = 0
        status = 0
        if self.configured:
            slots = self.geometry.slots
            for slot in sorted(self.bins):
                state = self.bins[slot]
                if state.count != 0 and (state.count + slot % 4) % 4 != 0:
                    self.frame.chunks.append(Chunk(slot, state.pending, -1))
            self.bins = {}
        else:
            status |= STATUS_NO_CONFIGURATION
            if self.rejected:
                status |= STATUS_REJECTED
        if ended_by_config:
            status |= STATUS_ENDED_BY_CONFIG
        self.frame.trailer = self.last_id | (self.primitives << 16) | (slots << 32) | status
        self.frames.append(Frame())
        self.primitives = 0
        self.last_id = 0


# ---------------------------------------------------------------------------
# Command line
# ---------------------------------------------------------------------------

def run_stream(lines):
    """Each line holds a packet in hex, or the word reset."""
    binner = Binner()
    index = 0
    for line in lines:
        text = line.split("#")[0].strip()
        if not text:
            continue
        if text == "reset":
            binner.reset()
            continue
        binner.accept(int(text, 16), index)
        index += 1
    return binner


def main():
    parser = argparse.ArgumentParser(description="Bin a packet stream and print every frame's output.")
    parser.add_argument("stream", help="file with one packet in hex per line, or 'reset'")
    arguments = parser.parse_args()
    with open(arguments.stream) as handle:
        binner = run_stream(handle)
    for number, frame in enumerate(binner.frames):
        if not frame.chunks and frame.trailer is None and not frame.cut:
            continue
        print(f"frame {number}" + (" cut by reset" if frame.cut else ""))
        for chunk in frame.chunks:
            entries = " ".join(f"{parent:04x}" for parent in chunk.entries)
            print(f"  slot {chunk.slot:4d}  {entries:<19}  completed by {chunk.completed_by}")
        if frame.trailer is not None:
            print(f"  trailer {frame.trailer_word:020x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
