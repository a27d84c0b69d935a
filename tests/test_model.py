# ===========================================================================
# test_model.py : hand-worked checks of the reference model
# ===========================================================================

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import frb_model as model

# 512 x 256 screen, gaze (256, 128), inner half 64, middle half 128
CONFIG_HOLES = model.configuration_packet(3, 1, 256, 128, 64, 128)

# 512 x 256 screen, gaze (192, 128), middle half 64 only
CONFIG_PARTIAL = model.configuration_packet(3, 1, 192, 128, 0, 64)


def box(xmin, ymin, xmax, ymax, prim_id=1, parent=1):
    return model.primitive_packet(xmin, ymin, xmax, ymax, prim_id, parent)


def run(packets):
    binner = model.Binner()
    for index, word in enumerate(packets):
        binner.accept(word, index)
    return binner


# ---------------------------------------------------------------------------
# Slot numbering
# ---------------------------------------------------------------------------

def test_slots_with_holes():
    geometry = model.Geometry(CONFIG_HOLES)
    assert geometry.rings[1] == model.Rect(128, 0, 384, 256)
    assert geometry.rings[2] == model.Rect(192, 64, 320, 192)
    assert geometry.slots == 32

    # outer row 0 keeps columns 0 and 3, the middle ring holes out columns 1 and 2
    assert geometry.slot_of[(0, 0, 0)] == 0
    assert geometry.slot_of[(0, 3, 0)] == 1
    assert geometry.slot_of[(0, 3, 1)] == 3
    assert (0, 1, 0) not in geometry.slot_of

    # middle rows 1 and 2 keep columns 2 and 5 only
    assert geometry.slot_of[(1, 2, 0)] == 4
    assert geometry.slot_of[(1, 5, 1)] == 9
    assert geometry.slot_of[(1, 2, 3)] == 12
    assert (1, 3, 1) not in geometry.slot_of
    assert geometry.slot_of[(2, 6, 2)] == 16
    assert geometry.slot_of[(2, 9, 5)] == 31


def test_rejected_configuration():
    assert model.Geometry(model.configuration_packet(31, 31, 0, 0, 0, 0)).slots == 1024
    assert not model.Geometry(model.configuration_packet(31, 31, 0, 0, 0, 0)).rejected
    assert model.Geometry(model.configuration_packet(31, 31, 100, 100, 16, 0)).rejected


# ---------------------------------------------------------------------------
# Ring test
# ---------------------------------------------------------------------------

def test_ring_test():
    geometry = model.Geometry(CONFIG_HOLES)
    assert geometry.listed_bins(200, 100, 200, 100) == [20]
    assert geometry.listed_bins(130, 10, 140, 20) == [4]
    assert geometry.listed_bins(100, 10, 130, 20) == [0, 4]
    assert geometry.listed_bins(0, 0, 511, 255) == list(range(32))
    assert geometry.listed_bins(-16384, -16384, 16383, 16383) == list(range(32))
    assert geometry.listed_bins(600, 0, 700, 100) == []
    assert geometry.listed_bins(20, 20, 10, 30) == []

    partial = model.Geometry(CONFIG_PARTIAL)
    assert partial.slots == 12
    assert partial.listed_bins(130, 70, 140, 80) == [8]
    assert partial.listed_bins(130, 10, 140, 80) == [1, 8]


# ---------------------------------------------------------------------------
# Phase, first chunk and the end of a frame
# ---------------------------------------------------------------------------

def test_phase_and_first_chunk():
    packets = [CONFIG_HOLES]
    packets += [box(200, 10, 200, 10, 100 + parent, parent) for parent in range(1, 6)]
    packets += [box(400, 200, 400, 200, 105, 9)]
    packets += [model.end_of_frame_packet()]
    binner = run(packets)
    frame = binner.frames[0]

    assert [(chunk.slot, chunk.entries, chunk.completed_by) for chunk in frame.chunks] == [
        (5, [1, 2, 3], 3),
        (3, [9], 6),
        (5, [4, 5], -1),
    ]
    assert frame.chunks[0].word == (1 << 79) | (3 << 74) | (5 << 64) | (3 << 32) | (2 << 16) | 1
    assert binner.insertions == {1: 1, 2: 1, 3: 1, 4: 1, 5: 1, 6: 1}


def test_repeated_parent_drop():
    parents = [0, 0, 7, 7, 8, 7]
    packets = [CONFIG_HOLES] + [box(200, 100, 200, 100, 1, parent) for parent in parents]
    packets += [model.end_of_frame_packet()]
    frame = run(packets).frames[0]
    assert [(chunk.slot, chunk.entries, chunk.completed_by) for chunk in frame.chunks] == [(20, [0, 7, 8, 7], 6)]


def test_count_step():
    binner = run([CONFIG_HOLES])
    parents = []

    def insert(parent):
        binner.accept(box(200, 10, 200, 10, 1, parent), 1 + len(parents))
        parents.append(parent)

    # slot 5, phase 1, alternating parents up to a count of 65,535
    for step in range(65535):
        insert(0x100 + step % 2)
    state = binner.bins[5]
    assert state.count == 65535 and state.last == 0x100

    # repeated parents are dropped on both sides of the step from 65,535 to 4
    insert(0x100)
    assert state.count == 65535
    insert(0x200)
    assert state.count == 4
    insert(0x200)
    insert(0x200)
    assert state.count == 4
    insert(0x300)
    assert state.count == 5 and state.last == 0x300
    binner.accept(model.end_of_frame_packet(), 1 + len(parents))

    # entries run on unbroken across the step, the partial chunk holds (5 + 1) mod 4 of them
    chunks = binner.frames[0].chunks
    written = [parent for index, parent in enumerate(parents) if index == 0 or parent != parents[index - 1]]
    assert [parent for chunk in chunks for parent in chunk.entries] == written
    assert [len(chunk.entries) for chunk in chunks[:2]] == [3, 4]
    assert [len(chunk.entries) for chunk in chunks[-2:]] == [4, 2]
    assert chunks[-1].entries == [0x200, 0x300] and chunks[-1].completed_by == -1
    assert binner.frames[0].trailer == (32 << 32) | ((len(parents) & 0xFFFF) << 16) | 1


# ---------------------------------------------------------------------------
# Trailers
# ---------------------------------------------------------------------------

def test_trailers():
    rejected = model.configuration_packet(31, 31, 100, 100, 16, 0)
    packets = [
        box(0, 0, 10, 10, 0x0011, 1),
        model.end_of_frame_packet(),
        box(0, 0, 10, 10, 0x0021, 2),
        CONFIG_HOLES,
        box(0, 0, 10, 10, 0x0022, 3),
        model.configuration_packet(3, 1, 256, 128, 64, 128, reserved=0x2AAAAAAAA),
        rejected,
        box(0, 0, 10, 10, 0x0041, 4),
        box(0, 0, 10, 10, 0x0042, 5),
        model.end_of_frame_packet(0xFFFF),
        model.end_of_frame_packet(),
    ]
    binner = run(packets)
    trailers = [frame.trailer for frame in binner.frames[:-1]]
    assert trailers == [
        (1 << 44) | (1 << 16) | 0x0011,
        (1 << 46) | (32 << 32) | (2 << 16) | 0x0022,
        (1 << 46) | (32 << 32),
        (1 << 45) | (1 << 44) | (2 << 16) | 0x0042,
        (1 << 45) | (1 << 44),
    ]
    assert binner.frames[0].trailer_word == (1 << 79) | (1 << 77) | trailers[0]


def test_reset_cuts_frame():
    binner = model.Binner()
    binner.accept(CONFIG_HOLES, 0)
    binner.accept(box(400, 200, 400, 200, 5, 9), 1)
    binner.reset()
    binner.accept(model.end_of_frame_packet(), 2)
    assert binner.frames[0].cut and binner.frames[0].trailer is None
    assert len(binner.frames[0].chunks) == 1
    assert binner.frames[1].trailer == 1 << 44


def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
        except AssertionError as error:
            failed += 1
            print(f"FAIL {test.__name__} {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
