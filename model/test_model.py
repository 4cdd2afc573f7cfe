# Reference model tests

import filecmp

import pytest

import gen_cases
from gen_cases import CaseBuilder
from l0tp_model import (BUILD, CAND_COUNT, CONTROL, FLAG_DISABLED, FLAG_DROPPED, FLAG_EMPTY, FLAG_ORDER,
                        FLAG_OVERFLOW, FLAG_RESTART, FRAME, FRAME_COUNT, MASK_CFG, MASK_CTRL, NUM_DETECTORS,
                        ORDER_DROPS, PACKET_ERRORS, QUEUE_DROPS, REQ_COUNT, STATUS, TRAILER_BIT, Model, ModelError,
                        check_case, detector_passes, mask_cfg_register, neighbor_bin, package_masks_per_part,
                        primitive, ring_message, signed11, window_register)

START = 0x00000100


def builder(masks_per_part=4, seed=1):
    return CaseBuilder("test", seed, masks_per_part)


def start_streams(scenario, first=START, behind=None):
    for detector in range(NUM_DETECTORS):
        scenario.tail(detector, 1)
        lag = (behind or {}).get(detector, 0)
        for header in range(first - 1 - lag, first):
            scenario.packet(detector, header, [])


def frames(scenario, contents, first=START):
    for index, content in enumerate(contents):
        for detector in range(NUM_DETECTORS):
            primitives = sorted(content.get(detector, []), key=lambda data: data >> 16 & 0xFF)
            scenario.packet(detector, first + index, primitives)


def run(scenario, scrub=True):
    return Model(scenario.masks_per_part, scrub=scrub).run(scenario.case)


def record(reference, masks, winner, frame):
    return reference | sum(1 << mask for mask in masks) << 32 | winner << 52 | (frame & 0x3F) << 57


def trailer(frame, candidates, records, flags=0):
    return TRAILER_BIT | flags | records << 42 | candidates << 32 | frame


def frame_records(result, frame):
    return next(item.records for item in result.frames if item.frame == frame)


def frame_trailer(result, frame):
    return next(item.trailer for item in result.frames if item.frame == frame)


def response_data(response):
    return int.from_bytes(response[3:7], "big")


# field helpers

def test_neighbor_rule():
    assert neighbor_bin(0, 0) == 1
    assert neighbor_bin(0, 255) == 1
    assert neighbor_bin(255, 0) == 254
    assert neighbor_bin(255, 255) == 254
    assert neighbor_bin(10, 124) == 9
    assert neighbor_bin(10, 125) == 11


def test_signed_window_fields():
    assert signed11(window_register(-1024, 1023, 0)) == -1024
    assert signed11(window_register(-1024, 1023, 0) >> 16) == 1023
    assert window_register(-1, 1, 15) == 0xF00107FF


def test_package_parameter(tmp_path):
    assert package_masks_per_part() in (None, 2, 3, 4, 5)
    package = tmp_path / "l0tp_pkg.sv"
    package.write_text("package l0tp_pkg;\n  localparam int MASKS_PER_PART = 3;\nendpackage\n")
    assert package_masks_per_part(package) == 3
    assert package_masks_per_part(tmp_path / "missing.sv") is None


def test_restart_record_first():
    scenario = builder()
    result = run(scenario)
    assert result.beats == [(0x8100_0000_FFFF_FFFF, 1, 1)]
    assert FLAG_RESTART == 1 << 56


# mask semantics

def test_neighbor_at_bins_0_and_255():
    scenario = builder()
    scenario.control(1, 0)
    scenario.mask(0, {1: (0x0001, 0, 260, 260, 1)}, priority=1)
    scenario.mask(1, {1: (0x0001, 0, -410, -410, 1)}, priority=2)
    start_streams(scenario)
    low = primitive(0x0011, 0, 20)
    high = primitive(0x0022, 255, 200)
    frames(scenario, [{0: [low, high], 1: [primitive(1, 1, 30), primitive(1, 254, 40)]}])
    result = run(scenario)
    # bin 0 pairs with bin 1: 250 + 30 - 20, bin 255 with bin 254: -250 + 40 - 200
    assert frame_records(result, START) == [record(low, [0], 0, START), record(high, [1], 1, START)]


def test_far_side_neighbor_is_not_read():
    scenario = builder()
    scenario.control(1, 0)
    scenario.mask(0, {1: (0x0001, 0, -505, 505, 1)})
    start_streams(scenario)
    frames(scenario, [{0: [primitive(1, 50, 124), primitive(1, 90, 125)],
                    1: [primitive(1, 51, 0), primitive(1, 89, 0)]}])
    assert frame_records(run(scenario), START) == []


def test_window_edges():
    scenario = builder()
    scenario.control(1, 0)
    scenario.mask(0, {1: (0x0001, 0, -7, 12, 1)})
    start_streams(scenario)
    references = [primitive(1, bin_index, 100) for bin_index in (10, 20, 30, 40)]
    hits = [primitive(1, 10, 92), primitive(1, 20, 93), primitive(1, 30, 112), primitive(1, 40, 113)]
    frames(scenario, [{0: references, 1: hits}])
    result = run(scenario)
    assert frame_records(result, START) == [record(references[1], [0], 0, START), record(references[2], [0], 0, START)]


def test_empty_window_never_qualifies():
    assert not detector_passes(0x0001, window_register(5, 4, 0), 10, 100, [(10, 1 << 24 | 104 << 16 | 1)])
    assert detector_passes(0x0001, window_register(4, 4, 0), 10, 100, [(10, 1 << 24 | 104 << 16 | 1)])


def test_saturation_at_15():
    scenario = builder()
    scenario.control(1, 0)
    scenario.mask(0, {3: (0, 0, -1024, 1023, 15)})
    start_streams(scenario)
    references = [primitive(1, 10, 100), primitive(1, 40, 100), primitive(1, 70, 100)]
    hits = [primitive(1, 10, 0)] * 20
    hits += [primitive(1, 40, 0)] * 8 + [primitive(1, 39, 0)] * 8
    hits += [primitive(1, 70, 0)] * 7 + [primitive(1, 69, 0)] * 7
    frames(scenario, [{0: references, 3: hits}])
    model = Model(4)
    result = model.run(scenario.case)
    assert model.memories[3][(START & 1) * 256 + 10] == (START & 0xF) << 28 | 15 << 24 | 1
    assert frame_records(result, START) == [record(references[0], [0], 0, START), record(references[1], [0], 0, START)]


def test_veto_inside_and_outside_window():
    scenario = builder()
    scenario.control(1, 0)
    scenario.mask(0, {1: (0x0001, 0x0002, -10, 10, 1)})
    start_streams(scenario)
    references = [primitive(1, 10, 100), primitive(1, 20, 100), primitive(1, 30, 100)]
    hits = [primitive(3, 10, 100), primitive(2, 19, 100), primitive(1, 20, 100), primitive(1, 30, 100),
            primitive(2, 30, 105)]
    frames(scenario, [{0: references, 1: hits}])
    assert frame_records(run(scenario), START) == [record(references[1], [0], 0, START)]


def test_required_flags_from_both_words():
    scenario = builder()
    scenario.control(1, 0)
    scenario.mask(0, {6: (0x0003, 0, -20, 20, 0)})
    start_streams(scenario)
    references = [primitive(1, 60, 240), primitive(1, 80, 240)]
    hits = [primitive(1, 60, 235), primitive(2, 61, 0), primitive(1, 80, 235), primitive(2, 81, 30)]
    frames(scenario, [{0: references, 6: hits}])
    assert frame_records(run(scenario), START) == [record(references[0], [0], 0, START)]


def test_all_zero_detector_passes():
    scenario = builder()
    scenario.control(1, 0)
    scenario.mask(0, {2: (0, 0, 100, -100, 0)})
    scenario.mask(1, {2: (0, 0, 100, -100, 1)})
    start_streams(scenario)
    references = [primitive(1, 10, 0), primitive(1, 200, 0)]
    frames(scenario, [{0: references}])
    assert frame_records(run(scenario), START) == [record(reference, [0], 0, START) for reference in references]


def test_disabled_mask_never_hits():
    scenario = builder()
    scenario.control(1, 0)
    scenario.mask(3, {}, enable=0)
    start_streams(scenario)
    frames(scenario, [{0: [primitive(1, 10, 0)]}])
    assert frame_records(run(scenario), START) == []


@pytest.mark.parametrize("downscale, expected", [(0, [1, 2, 3, 4, 5, 6, 7]), (1, [1, 2, 3, 4, 5, 6, 7]),
                                                 (3, [3, 6]), (2, [2, 4, 6])])
def test_downscale(downscale, expected):
    scenario = builder()
    scenario.control(1, 0)
    scenario.mask(4, enable=0, autopass=1, downscale=downscale)
    start_streams(scenario)
    references = [primitive(index, 10 * index, 0) for index in range(1, 8)]
    frames(scenario, [{0: references[:4]}, {0: references[4:]}])
    result = run(scenario)
    triggered = [record_value & 0xFFFF for frame in result.frames for record_value in frame.records]
    assert triggered == expected


def test_downscale_counter_cleared_by_write():
    scenario = builder()
    scenario.control(1, 0)
    scenario.mask(4, enable=0, autopass=1, downscale=3)
    scenario.write(0, MASK_CFG + 4, mask_cfg_register(3, 1, 0))
    start_streams(scenario)
    frames(scenario, [{0: [primitive(index, 10 * index, 0) for index in range(1, 4)]}])
    assert [value & 0xFFFF for value in frame_records(run(scenario), START)] == [3]


def test_priority_and_ties():
    scenario = builder()
    scenario.control(1, 0)
    scenario.mask(2, priority=9)
    scenario.mask(5, priority=9)
    scenario.mask(7, priority=8)
    scenario.mask(9, {1: (0x0001, 0, -5, 5, 1)}, priority=30)
    scenario.mask(11, enable=0, autopass=1, priority=0)
    start_streams(scenario)
    references = [primitive(1, 10, 50), primitive(1, 20, 50)]
    frames(scenario, [{0: references, 1: [primitive(1, 20, 52)]}])
    result = run(scenario)
    assert frame_records(result, START) == [record(references[0], [2, 5, 7, 11], 2, START),
                                            record(references[1], [2, 5, 7, 9, 11], 9, START)]


def test_autopass_without_enable():
    scenario = builder()
    scenario.control(1, 0)
    scenario.mask(15, enable=0, autopass=1)
    start_streams(scenario, 0x12345678)
    reference = primitive(0xBEEF, 99, 7)
    frames(scenario, [{0: [reference]}], first=0x12345678)
    result = run(scenario)
    assert frame_records(result, 0x12345678) == [reference | 1 << 47 | 15 << 52 | 0x38 << 57]


# request stream

def chunk_marks(result, frame):
    beats = result.beats[1:]
    offset = 0
    for item in result.frames:
        length = len(item.records) + 1
        if item.frame == frame:
            return [(last, user) for _, last, user in beats[offset:offset + length]]
        offset += length
    raise AssertionError


@pytest.mark.parametrize("records, tlast_positions", [
    (0, [1]), (30, [31]), (31, [32]), (32, [32, 33]), (62, [32, 63]), (63, [32, 64]), (64, [32, 64, 65]),
    (95, [32, 64, 96]), (96, [32, 64, 96, 97])])
def test_chunk_cuts(records, tlast_positions):
    scenario = builder()
    scenario.control(1, 0)
    scenario.mask(15, enable=0, autopass=1)
    start_streams(scenario)
    frames(scenario, [{0: [primitive(1, index * 2, 0) for index in range(records)]}])
    result = run(scenario)
    marks = chunk_marks(result, START)
    assert len(marks) == records + 1
    assert [position + 1 for position, (last, _) in enumerate(marks) if last] == tlast_positions
    assert [position + 1 for position, (_, user) in enumerate(marks) if user] == [records + 1]


def test_trailer_counts_and_flags():
    scenario = builder()
    scenario.control(1, 0)
    scenario.mask(0, {1: (0x0001, 0, -5, 5, 1)})
    start_streams(scenario)
    references = [primitive(1, 10, 20), primitive(1, 5, 20), primitive(1, 30, 20), primitive(1, 31, 20)]
    for detector in range(NUM_DETECTORS):
        if detector == 0:
            scenario.packet(0, START, references)
        elif detector == 1:
            scenario.packet(1, START, [primitive(1, 30, 20), primitive(1, 29, 20)])
        else:
            scenario.packet(detector, START, [])
    result = run(scenario)
    # the bin-5 reference is dropped for order, and start-up drops leave no mark
    assert frame_trailer(result, START) == trailer(START, 3, 1, FLAG_ORDER)
    assert result.counters["order_drops"] == [1, 1, 0, 0, 0, 0, 0, 0]
    assert result.counters["packet_errors"] == [0] * NUM_DETECTORS


def test_disabled_frame_trailer():
    scenario = builder()
    scenario.control(0, 0)
    scenario.mask(15, enable=0, autopass=1)
    start_streams(scenario)
    frames(scenario, [{0: [primitive(1, 10, 0)]}])
    assert frame_trailer(run(scenario), START) == trailer(START, 0, 0, FLAG_DISABLED)


# header rules

def simple_packets(scenario, detector, headers, content=None):
    for header in headers:
        scenario.packet(detector, header, list(content or []))


def test_start_frame_is_highest_and_behind_stream_catches_up():
    scenario = builder()
    scenario.control(1, 0)
    scenario.mask(15, enable=0, autopass=1)
    start_streams(scenario, behind={5: 2})
    frames(scenario, [{0: [primitive(1, 3, 0)]}])
    result = run(scenario)
    assert result.start_frame == START
    assert result.counters["packet_errors"] == [0, 0, 0, 0, 0, 2, 0, 0]
    assert [item.trailer for item in result.frames] == [trailer(START, 1, 1, FLAG_DROPPED)]


def test_behind_packet_dropped():
    scenario = builder()
    scenario.control(1, 0)
    start_streams(scenario)
    for detector in range(NUM_DETECTORS):
        headers = [START, START, START + 1] if detector == 2 else [START, START + 1]
        simple_packets(scenario, detector, headers)
    result = run(scenario)
    assert frame_trailer(result, START) == trailer(START, 0, 0)
    assert frame_trailer(result, START + 1) == trailer(START + 1, 0, 0, FLAG_DROPPED)
    assert result.counters["packet_errors"] == [0, 0, 1, 0, 0, 0, 0, 0]


def test_ahead_confirmed_closes_frames_as_empty():
    scenario = builder()
    scenario.control(1, 0)
    scenario.mask(15, enable=0, autopass=1)
    start_streams(scenario)
    for detector in range(NUM_DETECTORS):
        if detector == 6:
            simple_packets(scenario, 6, [START, START + 3, START + 4], [primitive(1, 0, 0)])
        else:
            simple_packets(scenario, detector, range(START, START + 5), [primitive(1, 0, 0)] if detector == 0 else [])
    result = run(scenario)
    assert [item.trailer for item in result.frames] == [
        trailer(START, 1, 1),
        trailer(START + 1, 1, 1, FLAG_EMPTY | FLAG_DROPPED),
        trailer(START + 2, 1, 1, FLAG_EMPTY),
        trailer(START + 3, 1, 1, FLAG_EMPTY),
        trailer(START + 4, 1, 1),
    ]
    assert result.counters["packet_errors"][6] == 1 + 3


def test_next_frame_after_a_drop():
    scenario = builder()
    scenario.control(1, 0)
    start_streams(scenario)
    for detector in range(NUM_DETECTORS):
        headers = [START, (START + 1) | 1 << 30, START + 2] if detector == 4 else range(START, START + 3)
        simple_packets(scenario, detector, headers)
    result = run(scenario)
    assert frame_trailer(result, START + 1) == trailer(START + 1, 0, 0, FLAG_EMPTY | FLAG_DROPPED)
    assert frame_trailer(result, START + 2) == trailer(START + 2, 0, 0)
    assert result.counters["packet_errors"][4] == 2


def test_unconfirmed_ahead_then_expected_header():
    scenario = builder()
    scenario.control(1, 0)
    start_streams(scenario)
    for detector in range(NUM_DETECTORS):
        headers = [START, START + 9, START + 1] if detector == 1 else range(START, START + 2)
        simple_packets(scenario, detector, headers)
    result = run(scenario)
    assert frame_trailer(result, START + 1) == trailer(START + 1, 0, 0, FLAG_DROPPED)


def test_wrapped_distance_is_behind():
    scenario = builder()
    scenario.control(1, 0)
    start_streams(scenario)
    for detector in range(NUM_DETECTORS):
        headers = [START, START + 1 + (1 << 31), START + 1] if detector == 1 else range(START, START + 2)
        simple_packets(scenario, detector, headers)
    result = run(scenario)
    assert frame_trailer(result, START + 1) == trailer(START + 1, 0, 0, FLAG_DROPPED)
    assert result.counters["packet_errors"][1] == 1


def test_corrupted_first_header_costs_two_packets():
    scenario = builder()
    scenario.control(1, 0)
    scenario.mask(0, {3: (0x0004, 0, -10, 10, 1)})
    for detector in range(NUM_DETECTORS):
        scenario.tail(detector, 2)
        if detector == 3:
            scenario.packet(3, (START - 2) | 1 << 30, [primitive(4, 10, 0)])
        scenario.packet(detector, START - 1, [primitive(4, 10, 0)] if detector == 3 else [])
    reference = primitive(1, 10, 0)
    frames(scenario, [{0: [reference], 3: [primitive(4, 10, 3)]}])
    result = run(scenario)
    assert result.start_frame == START
    assert result.counters["packet_errors"] == [0] * NUM_DETECTORS
    assert frame_records(result, START) == [record(reference, [0], 0, START)]
    assert frame_trailer(result, START) == trailer(START, 1, 1)


def test_first_frame_needs_confirmation():
    scenario = builder()
    scenario.control(1, 0)
    for detector in range(NUM_DETECTORS):
        scenario.tail(detector, 1)
        headers = [START - 1, START + 1, START + 2] if detector == 7 else [START - 1, START, START + 1, START + 2]
        simple_packets(scenario, detector, headers)
    result = run(scenario)
    # stream 7 finds frame START + 2, and the others drop START and START + 1 to catch up
    assert result.start_frame == START + 2
    assert result.counters["packet_errors"] == [2, 2, 2, 2, 2, 2, 2, 0]
    assert [item.trailer for item in result.frames] == [trailer(START + 2, 0, 0, FLAG_DROPPED)]


# slots and clearing

def once_hit_case(frames_count, scrub=True):
    scenario = builder()
    scenario.control(1, 0)
    scenario.mask(0, {2: (0x0100, 0, -400, 400, 1)})
    start_streams(scenario)
    contents = []
    for index in range(frames_count):
        content = {0: [primitive(1, 77, 10)], 2: [primitive(1, (index * 37) % 60 + 100, 0)]}
        if index == 0:
            content[2].append(primitive(0x0100, 77, 12))
        contents.append(content)
    frames(scenario, contents)
    return Model(4, scrub=scrub).run(scenario.case)


def test_bin_hit_once_is_never_stale():
    result = once_hit_case(40)
    assert len(frame_records(result, START)) == 1
    assert all(not item.records for item in result.frames[1:])


def test_stale_word_shows_without_clearing():
    with pytest.raises(ModelError, match="stale word"):
        once_hit_case(17, scrub=False)


def test_empty_frames_also_clear_their_slot():
    scenario = builder()
    scenario.control(1, 0)
    scenario.mask(0, {4: (0x0200, 0, -400, 400, 1)})
    start_streams(scenario)
    for detector in range(NUM_DETECTORS):
        if detector == 4:
            scenario.packet(4, START, [primitive(0x0200, 200, 70)])
            simple_packets(scenario, 4, [START + 18, START + 19, START + 20])
        elif detector == 0:
            simple_packets(scenario, 0, range(START, START + 21), [primitive(1, 200, 60)])
        else:
            simple_packets(scenario, detector, range(START, START + 21))
    result = run(scenario)
    assert [len(item.records) for item in result.frames] == [1] + [0] * 20
    assert result.counters["packet_errors"][4] == 1 + 18


def test_slot_limits_streams_to_two_frames_apart():
    scenario = builder()
    scenario.control(1, 0)
    start_streams(scenario)
    for detector in range(NUM_DETECTORS):
        simple_packets(scenario, detector, range(START, START + (5 if detector else 2)))
    with pytest.raises(ModelError, match="stream [1-7] stuck"):
        run(scenario)


# reference queue

def test_overflow_of_a_600_primitive_frame():
    scenario = builder()
    scenario.control(1, 0)
    scenario.mask(15, enable=0, autopass=1)
    start_streams(scenario)
    references = [primitive(index & 0xFFFF, index * 256 // 600, index & 0xFF) for index in range(600)]
    frames(scenario, [{0: [primitive(1, 1, 1)]}, {0: references}, {0: [primitive(1, 1, 1)]}])
    scenario.barrier(3)
    scenario.read(0, QUEUE_DROPS)
    result = run(scenario)
    assert frame_trailer(result, START + 1) == trailer(START + 1, 512, 512, FLAG_OVERFLOW)
    assert [value & 0xFFFFFFFF for value in frame_records(result, START + 1)] == references[:512]
    assert result.counters["queue_drops"] == 88
    assert response_data(result.responses[-1]) == 0


def test_full_queue_of_an_older_frame_waits():
    scenario = builder()
    scenario.control(1, 0)
    scenario.mask(15, enable=0, autopass=1)
    start_streams(scenario)
    first = [primitive(1, index * 256 // 400, 0) for index in range(400)]
    second = [primitive(2, index * 256 // 300, 0) for index in range(300)]
    frames(scenario, [{0: first}, {0: second}])
    result = run(scenario)
    assert [item.candidates for item in result.frames] == [400, 300]
    assert result.counters["queue_drops"] == 0


# control changes

def test_reference_change_applies_from_frame_s():
    scenario = builder()
    scenario.control(1, 0)
    scenario.mask(15, enable=0, autopass=1)
    start_streams(scenario, behind={4: 1, 5: 1, 6: 1, 7: 1})
    contents = [{0: [primitive(0, 10, index)], 3: [primitive(3, 20, index)]} for index in range(6)]
    frames(scenario, contents)
    # at packet 4 streams 0 to 3 have opened START + 1, streams 4 to 7 only START
    scenario.barrier(4)
    scenario.read(0, FRAME)
    scenario.control(1, 6)
    scenario.control(1, 3)
    scenario.read(0, STATUS)
    result = run(scenario)
    references = [[value & 0xFFFF for value in item.records] for item in result.frames]
    assert references == [[0], [0], [3], [3], [3], [3]]
    assert response_data(result.responses[-4]) == START + 1
    assert response_data(result.responses[-1]) == 3 << 16 | 1


def test_enable_change_applies_from_frame_s():
    scenario = builder()
    scenario.control(1, 2)
    scenario.mask(15, enable=0, autopass=1)
    start_streams(scenario, behind={0: 1})
    frames(scenario, [{2: [primitive(1, 10, 0)]} for _ in range(5)])
    scenario.barrier(5)
    scenario.control(0, 2)
    scenario.barrier(6)
    scenario.control(1, 2)
    result = run(scenario)
    assert [item.candidates for item in result.frames] == [1, 1, 1, 0, 1]
    assert result.frames[3].trailer & FLAG_DISABLED


def lagging_start(scenario, lag):
    # unrelated start-up headers let a stream reach a barrier with the others' packet count but fewer frames
    for detector in range(NUM_DETECTORS):
        scenario.tail(detector, 1)
        for offset in range(lag.get(detector, 0)):
            scenario.packet(detector, START + 0x100 + 2 * offset, [])
        scenario.packet(detector, START - 1, [])


def test_old_reference_stream_never_waits_for_the_new_one():
    scenario = builder()
    scenario.control(1, 2)
    scenario.mask(15, enable=0, autopass=1)
    lagging_start(scenario, {1: 2, 2: 1})
    frames(scenario, [{2: [primitive(2, 10, index)], 5: [primitive(5, 20, index)]} for index in range(6)])
    # Stream 1 has closed START, stream 2 START + 1 and the others START + 2, so the
    # switch applies from START + 3. Stream 1 then opens START + 3 before stream 2
    # asks for START + 2.
    scenario.barrier(5)
    scenario.read(0, FRAME)
    scenario.control(1, 5)
    result = run(scenario)
    assert response_data(result.responses[-2]) == START + 2
    references = [[value & 0xFFFF for value in item.records] for item in result.frames]
    assert references == [[2], [2], [2], [5], [5], [5]]


def test_old_reference_one_behind_closes_frame_s_minus_1_as_empty():
    scenario = builder()
    scenario.control(1, 6)
    scenario.mask(15, enable=0, autopass=1)
    lagging_start(scenario, {6: 1})
    contents = [{0: [primitive(0, 10, index)], 6: [primitive(6, 20, index)]} for index in range(5)]
    for index, content in enumerate(contents):
        for detector in range(NUM_DETECTORS):
            if (detector, index) == (6, 2):
                # a repeated header, then frame START + 3 closes START + 2 as empty
                scenario.packet(6, START + 1, [primitive(6, 30, 0)])
                continue
            scenario.packet(detector, START + index, content.get(detector, []))
    scenario.barrier(5)
    scenario.control(1, 0)
    result = run(scenario)
    references = [[value & 0xFFFF for value in item.records] for item in result.frames]
    assert references == [[6], [6], [], [0], [0]]
    assert result.frames[2].trailer == trailer(START + 2, 0, 0, FLAG_EMPTY | FLAG_DROPPED)
    assert result.counters["packet_errors"][6] == 2


def test_barrier_before_start_is_a_deadlock():
    scenario = builder()
    for detector in range(NUM_DETECTORS):
        scenario.tail(detector, 1)
        if detector == 3:
            scenario.packet(3, (START - 2) | 1 << 30, [])
        simple_packets(scenario, detector, [START - 1, START])
    scenario.barrier(3)
    with pytest.raises(ModelError, match="barrier 3"):
        run(scenario)


def test_mask_write_at_a_barrier_is_timing_dependent():
    scenario = builder()
    scenario.control(1, 0)
    scenario.mask(1, priority=1)
    start_streams(scenario)
    frames(scenario, [{0: [primitive(1, 10, 0)]}, {0: [primitive(1, 10, 0)]}])
    scenario.barrier(3)
    scenario.write(1, 64 + MASK_CTRL, 0)
    assert run(scenario).timing_notes


# configuration ring

def ring_case(messages, masks_per_part=4):
    scenario = builder(masks_per_part)
    for message in messages:
        scenario.raw(message)
    return run(scenario).responses


def test_ring_top_registers():
    responses = ring_case([
        ring_message(1, 0, CONTROL, 0xFFFFFFFF),
        ring_message(0, 0, CONTROL, 0x12345678),
        ring_message(1, 0, STATUS, 0xFFFFFFFF),
        ring_message(0, 0, BUILD),
        ring_message(1, 0, MASK_CFG + 3, 0xFFFFFFFF),
        ring_message(1, 0, MASK_CFG + 16, 0xFFFFFFFF),
        ring_message(0, 0, FRAME),
        ring_message(1, 0, FRAME_COUNT, 5),
        ring_message(0, 0, 0x0044),
    ])
    assert [response_data(response) for response in responses] == [
        0x701, 0x701, 1 << 16, 0x1004, 0x1F01FFFF, 0, 0, 0, 0]
    assert responses[0][:3] == bytes([0xC0, 0x00, 0x00])
    assert responses[1][:3] == bytes([0x40, 0x00, 0x00])


def test_ring_partition_registers():
    responses = ring_case([
        ring_message(1, 1, 0, 0xFFFFFFFF),
        ring_message(1, 2, 64 + 1, 0xFFFFFFFF),
        ring_message(1, 3, 128 + MASK_CTRL, 0xFFFFFFFF),
        ring_message(1, 4, 192 + 17, 0xFFFFFFFF),
        ring_message(1, 4, 256, 0xFFFFFFFF),
        ring_message(0, 2, 64 + 1),
    ])
    assert [response_data(response) for response in responses] == [0xFFFFFFFF, 0xF7FF07FF, 1, 0, 0, 0xF7FF07FF]
    assert responses[1][:3] == bytes([0xC0, 0x00, 0x41])
    assert responses[4][:3] == bytes([0xC0, 0x01, 0x00])
    assert responses[5][:3] == bytes([0x40, 0x00, 0x41])


def test_ring_stations_beyond_the_ring_and_responses():
    messages = [ring_message(0, 5, 0x1234, 0xCAFEF00D), ring_message(1, 63, 0x0001, 7),
                ring_message(1, 2, 0x0005, 9, response=1)]
    responses = ring_case(messages)
    assert responses[0] == ring_message(0, 0, 0x1234, 0xCAFEF00D)
    assert responses[1] == ring_message(1, 58, 0x0001, 7)
    assert responses[2] == messages[2]


def test_sizing_follows_masks_per_part():
    responses = ring_case([ring_message(0, 0, BUILD), ring_message(1, 4, 4 * 64 + 1, 0xFFFFFFFF),
                           ring_message(1, 0, MASK_CFG + 19, 0xFFFFFFFF)], masks_per_part=5)
    assert [response_data(response) for response in responses] == [0x1405, 0xF7FF07FF, 0x1F01FFFF]
    scenario = builder(masks_per_part=2)
    scenario.control(1, 0)
    scenario.mask(7, enable=0, autopass=1)
    start_streams(scenario)
    reference = primitive(1, 10, 0)
    frames(scenario, [{0: [reference]}])
    assert frame_records(run(scenario), START) == [record(reference, [7], 7, START)]


def test_final_counters():
    scenario = builder()
    scenario.control(1, 1)
    scenario.mask(0, {2: (0x0001, 0, -5, 5, 1)})
    start_streams(scenario)
    frames(scenario, [{1: [primitive(1, 10, 0), primitive(1, 20, 0)], 2: [primitive(1, 10, 0)]}, {}])
    for address in (FRAME_COUNT, CAND_COUNT, REQ_COUNT, ORDER_DROPS, PACKET_ERRORS + 1):
        scenario.final_read(0, address)
    assert run(scenario).reads == [2, 2, 1, 0, 0]


# committed cases

def test_committed_cases_match_the_model():
    for name in gen_cases.CASE_FUNCTIONS:
        assert check_case(gen_cases.CASES / name, None) == [], name


def test_generator_reproduces_committed_cases(tmp_path):
    masks_per_part = package_masks_per_part() or 4
    for name, function in gen_cases.CASE_FUNCTIONS.items():
        function(tmp_path, masks_per_part)
        committed = gen_cases.CASES / name
        files = sorted(path.name for path in (tmp_path / name).iterdir())
        assert files == sorted(path.name for path in committed.iterdir())
        match, mismatch, errors = filecmp.cmpfiles(tmp_path / name, committed, files, shallow=False)
        assert not mismatch and not errors, (name, mismatch, errors)
