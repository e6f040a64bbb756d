import pathlib
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import ppx_model as model  # noqa: E402

NORMAL = 0b0110
ENABLED = 0b1001


def h(value, ndf=NORMAL):
    return ((ndf << 4) | (value >> 8), value & 0xFF)


AIS_WORD = (0xFF, 0xFF)
CI_WORD = (0x93, 0xFF)
INVALID = (0x00, 0x64)


def states(interpreter, words):
    seen = []
    for h1, h2 in words:
        interpreter.receive(h1, h2)
        seen.append(interpreter.state)
    return seen


def follows(received, sent):
    """received (byte, offset) pairs are one unbroken stretch of what the source sent"""
    assert len(received) > 64
    head = received[:32]
    for start in range(len(sent) - 32):
        if sent[start:start + 32] == head:
            return received == sent[start:start + len(received)]
    return False


# frame geometry
def test_byte_places():
    assert model.byte_index(3, 0, 0) == 3240
    assert model.byte_index(0, 1, 5) == 17
    assert model.byte_place(9719) == (8, 89, 11)
    assert model.byte_place(3252) == (3, 1, 0)


def test_spe_positions():
    assert model.spe_position(3, 3) == 0
    assert model.spe_position(8, 89) == 521
    assert model.spe_position(0, 3) == 522
    assert model.spe_position(2, 89) == 782
    assert model.position_place(0) == (0, 3, 3)
    assert model.position_place(521) == (0, 8, 89)
    assert model.position_place(522) == (1, 0, 3)
    assert model.position_place(782) == (1, 2, 89)


# pointer word
def test_pointer_bytes():
    assert model.pointer_bytes(522) == (0x62, 0x0A)
    assert model.pointer_bytes(0) == (0x60, 0x00)
    assert model.pointer_bytes(782, model.NDF_ENABLED) == (0x93, 0x0E)
    assert model.pointer_fields(0x93, 0xFF) == (0b1001, 0x3FF)


def test_ndf_decode_all_nibbles():
    enabled = {0b1001, 0b0001, 0b1101, 0b1011, 0b1000}
    normal = {0b0110, 0b1110, 0b0010, 0b0100, 0b0111}
    for nibble in range(16):
        expected = "enabled" if nibble in enabled else "normal" if nibble in normal else "invalid"
        assert model.decode_ndf(nibble) == expected, bin(nibble)


@pytest.mark.parametrize("received, expected", [
    (0x2AA, "increment"),
    (0x2A8, "increment"),
    (0x2A0, "increment"),
    (0x280, None),
    (0x155, "decrement"),
    (0x154, "decrement"),
    (0x150, "decrement"),
    (0x2A5, "increment"),
    (0x2B5, None),
    (0x3FF, None),
])
def test_majority_against_zero(received, expected):
    assert model.adjustment(received, 0) == expected


# ingress pointer interpreter
def test_acquisition_needs_three_equal_pointers():
    interpreter = model.PointerInterpreter()
    words = [h(100), h(100), h(200), h(200), h(200)]
    assert states(interpreter, words) == ["LOP", "LOP", "LOP", "LOP", "NORM"]
    assert interpreter.active == 200


def test_ndf_in_lop_does_not_acquire():
    interpreter = model.PointerInterpreter()
    words = [h(50), h(50), h(50, ENABLED), h(50), h(50), h(50)]
    assert states(interpreter, words) == ["LOP"] * 5 + ["NORM"]


def test_increments_and_decrements():
    interpreter = model.PointerInterpreter()
    words = [h(0)] * 3 + [h(0x2AA), h(1), h(1), h(1), h(1 ^ 0x155)]
    events = []
    for h1, h2 in words:
        events.append(interpreter.receive(h1, h2)[0])
    assert events == [None, None, None, "increment", None, None, None, "decrement"]
    assert interpreter.active == 0


def test_pointer_wraps_at_783():
    interpreter = model.PointerInterpreter()
    states(interpreter, [h(782)] * 3 + [h(782 ^ 0x2AA)])
    assert interpreter.active == 0
    states(interpreter, [h(0)] * 3 + [h(0x155)])
    assert interpreter.active == 782


def test_adjustment_spacing():
    # increment in frame 4, again in frames 5 to 7 ignored, frame 8 accepted
    interpreter = model.PointerInterpreter()
    words = [h(10)] * 3 + [h(10 ^ 0x2AA), h(11 ^ 0x2AA), h(11), h(11 ^ 0x2AA), h(11 ^ 0x2AA)]
    events = [interpreter.receive(*word)[0] for word in words]
    assert events == [None, None, None, "increment", None, None, None, "increment"]
    assert interpreter.active == 12


def test_adjustment_too_soon_after_ndf_counts_invalid():
    interpreter = model.PointerInterpreter()
    states(interpreter, [h(10)] * 3 + [h(20, ENABLED)])
    event, _ = interpreter.receive(*h(20 ^ 0x2AA))
    assert event is None
    assert interpreter.invalid_count == 1
    assert interpreter.active == 20


def test_adjustment_pattern_too_soon_is_a_new_pointer():
    # 684 with its I bits inverted is 6
    interpreter = model.PointerInterpreter()
    states(interpreter, [h(683)] * 3)
    assert interpreter.receive(*h(683 ^ 0x2AA)) == ("increment", False)
    seen = []
    for _ in range(3):
        seen.append(interpreter.receive(*h(684 ^ 0x2AA)))
        seen.append((interpreter.active, interpreter.invalid_count))
    assert seen == [(None, False), (684, 1), (None, False), (684, 2), (None, True), (6, 0)]


def test_ndf_accepted_at_once():
    interpreter = model.PointerInterpreter()
    states(interpreter, [h(10)] * 3)
    event, realign = interpreter.receive(*h(500, 0b1101))
    assert (event, realign, interpreter.state, interpreter.active) == ("ndf", True, "NORM", 500)


def test_ndf_out_of_range_is_invalid():
    interpreter = model.PointerInterpreter()
    states(interpreter, [h(10)] * 3)
    assert interpreter.receive(*h(783, ENABLED)) == (None, False)
    assert interpreter.active == 10
    assert interpreter.invalid_count == 1


def test_new_pointer_run_broken_then_accepted():
    interpreter = model.PointerInterpreter()
    words = [h(10)] * 3 + [h(300), h(300), h(10), h(300), h(300), h(300)]
    seen = []
    for word in words:
        interpreter.receive(*word)
        seen.append(interpreter.active)
    assert seen == [0, 0, 10, 10, 10, 10, 10, 10, 300]


def test_eight_invalid_pointers_give_lop():
    interpreter = model.PointerInterpreter()
    assert states(interpreter, [h(10)] * 3 + [INVALID] * 7) == ["LOP", "LOP"] + ["NORM"] * 8
    assert states(interpreter, [INVALID]) == ["LOP"]


def test_new_pointers_count_as_invalid():
    interpreter = model.PointerInterpreter()
    # each new value differs from 10 in one bit, so none reads as an adjustment
    words = [h(10)] * 3 + [h(11), h(14), INVALID, h(26), h(42), INVALID, h(74), h(138)]
    assert states(interpreter, words)[-2:] == ["NORM", "LOP"]


def test_eight_ndf_give_lop():
    interpreter = model.PointerInterpreter()
    words = [h(10)] * 3 + [h(20 + frame, ENABLED) for frame in range(8)]
    seen = states(interpreter, words)
    assert seen[-2:] == ["NORM", "LOP"]
    assert interpreter.active == 26


def test_new_pointers_before_lop_restart_in_lop():
    interpreter = model.PointerInterpreter()
    words = [h(100)] * 3 + [INVALID] * 6 + [h(300)] * 5
    assert states(interpreter, words) == ["LOP", "LOP"] + ["NORM"] * 8 + ["LOP"] * 3 + ["NORM"]
    assert interpreter.active == 300


def test_new_pointers_in_ais_restart_in_lop():
    interpreter = model.PointerInterpreter()
    words = [h(100)] * 3 + [AIS_WORD] * 3 + [INVALID] * 5 + [h(300)] * 2 + [h(500)] * 4
    assert states(interpreter, words) == (
        ["LOP", "LOP", "NORM", "NORM", "NORM"] + ["AIS"] * 8 + ["LOP"] * 3 + ["NORM"])
    assert interpreter.active == 500


def test_ndf_leaving_ais_is_the_first_of_eight():
    interpreter = model.PointerInterpreter()
    words = [h(100)] * 3 + [AIS_WORD] * 3 + [h(400 + frame, ENABLED) for frame in range(8)]
    assert states(interpreter, words)[5:] == ["AIS"] + ["NORM"] * 7 + ["LOP"]
    assert interpreter.active == 406


def test_ais_entry_and_exits():
    interpreter = model.PointerInterpreter()
    words = [h(10)] * 3 + [AIS_WORD] * 3 + [h(40), h(40), h(40)] + [AIS_WORD] * 3 + [h(60, ENABLED)]
    assert states(interpreter, words) == (
        ["LOP", "LOP", "NORM", "NORM", "NORM", "AIS", "AIS", "AIS", "NORM", "NORM", "NORM", "AIS", "NORM"])
    assert interpreter.active == 60


def test_ais_to_lop_and_back():
    interpreter = model.PointerInterpreter()
    words = [AIS_WORD] * 3 + [INVALID] * 8 + [AIS_WORD] * 3
    assert states(interpreter, words) == ["LOP", "LOP", "AIS"] + ["AIS"] * 7 + ["LOP"] + ["LOP", "LOP", "AIS"]


def test_concatenation_indication_is_invalid_for_a_single_path():
    interpreter = model.PointerInterpreter()
    assert states(interpreter, [h(10)] * 3 + [CI_WORD] * 8)[-1] == "LOP"


def test_member_states():
    member = model.ConcatInterpreter()
    words = [CI_WORD] * 3 + [h(10)] * 7 + [CI_WORD] + [h(10)] * 8 + [AIS_WORD] * 3 + [CI_WORD] * 3
    expected = (["LOPC", "LOPC", "CONC"] + ["CONC"] * 8 + ["CONC"] * 7 + ["LOPC"]
                + ["LOPC", "LOPC", "AISC"] + ["AISC", "AISC", "CONC"])
    assert states(member, words) == expected


def test_member_ci_accepts_one_ndf_bit_error():
    member = model.ConcatInterpreter()
    assert states(member, [(0x83, 0xFF)] * 3) == ["LOPC", "LOPC", "CONC"]


# store writer
def test_write_pointer_and_offset_by_hand():
    source = model.LineSource([10] * 12)
    port = model.IngressPort()
    for actions in ({}, {}, {}):
        port.receive_frame(source.frame(actions))
    # accepted in the third frame, positions 0 to 521 written from offset 783 - 10
    assert port.write_pointer[0] == 522 % 256
    assert port.offset[0] == (773 + 522) % 783
    port.receive_frame(source.frame({0: "increment"}))
    # 261 bytes end the window, then the stuff byte is skipped and positions 1 to 521 follow
    assert port.write_pointer[0] == (10 + 261 + 521) % 256
    assert port.offset[0] == 521 - 11 + 1
    assert port.pointer_value(0) == 11
    assert port.write_pointer[1] == (10 + 261 + 522) % 256
    assert port.events == [(0, "increment")]


def test_decrement_writes_h3():
    source = model.LineSource([5] * 12)
    port = model.IngressPort()
    for actions in ({}, {}, {}, {0: "decrement"}):
        port.receive_frame(source.frame(actions))
    assert port.write_pointer[0] == (522 + 261 + 1 + 522) % 256
    assert port.write_pointer[1] == (522 + 261 + 522) % 256
    assert port.pointer_value(0) == 4


def test_j1_byte_has_offset_zero():
    source = model.LineSource([200] * 12)
    port = model.IngressPort()
    for _ in range(2):
        port.receive_frame(source.frame())
    frame = source.frame()
    for index in range(6 * model.ROW_BYTES):
        port.receive(*model.byte_place(index), frame[index])
    # rows 3 to 5 hold positions 0 to 260, so address 200 still holds position 200
    assert port.store_offset[0][200] == 0
    assert port.store_offset[0][199] == 782


def test_invalid_path_is_not_written():
    source = model.LineSource([10] * 12)
    port = model.IngressPort()
    port.receive_frame(source.frame())
    port.receive_frame(source.frame())
    assert port.write_pointer == [0] * 12
    port.receive_frame(source.frame({3: "ais"}))
    assert port.write_pointer[3] == 0
    assert port.write_pointer[4] == 522 % 256


def test_group_members_follow_the_master():
    source = model.LineSource([30] * 12, concat=0b0010)
    port = model.IngressPort(concat=0b0010)
    for actions in ({}, {}, {}, {1: "increment"}):
        port.receive_frame(source.frame(actions))
    assert port.path_valid(1) and port.path_valid(5) and port.path_valid(9)
    assert port.write_pointer[5] == port.write_pointer[1] == port.write_pointer[9]
    assert port.offset[9] == port.offset[1]
    assert port.pointer_value(9) == 31
    assert port.alarm(5) is None


def test_group_invalid_while_a_member_is_in_lopc():
    source = model.LineSource([30] * 12, concat=0b0001)
    port = model.IngressPort(concat=0b0001)
    for _ in range(3):
        port.receive_frame(source.frame())
    assert port.path_valid(0)
    for _ in range(8):
        port.interpreters[8].receive(*h(30))
    assert port.interpreters[0].state == "NORM"
    assert not port.path_valid(0)
    assert not port.path_valid(4)
    assert port.alarm(0) == "LOP"
    assert port.alarm(4) == "LOP"
    assert port.alarm(8) == "LOP"


def test_group_becomes_valid_in_an_increment_frame():
    source = model.LineSource([30] * 12, concat=0b0001)
    port = model.IngressPort()
    for _ in range(3):
        port.receive_frame(source.frame())
    port.set_concat(0b0001)
    for actions in ({}, {}, {0: "increment"}):
        port.receive_frame(source.frame(actions))
    # the group is valid from the third CI, and positions 1 to 521 follow the stuff byte with J1 at 31
    assert port.path_valid(0)
    assert port.offset[0] == 521 - 31 + 1
    assert port.offset[4] == port.offset[0]


# offset held to the frame position, members 6 and 10 with their master's pointer
REFRAME_POINTERS = [0, 1, 782, 750, 400, 10, 782, 522, 261, 100, 782, 5]


def test_reframe_with_unchanged_pointers_realigns_once():
    # slot 2 is a group master with members 6 and 10, slot 11 stays in AIS
    source = model.LineSource(REFRAME_POINTERS, seed=11, concat=0b0100)
    port = model.IngressPort(concat=0b0100, record=True)
    actions = {11: "ais"}
    for _ in range(4):
        port.receive_frame(source.frame(actions))
    valid = [slot for slot in range(12) if port.path_valid(slot)]
    assert valid == list(range(11))
    before = list(port.realign_count)

    # the line starts a new frame in row 6, so the rest of that frame never arrives
    frame = source.frame(actions)
    for index in range(6 * model.ROW_BYTES + 500):
        port.receive(*model.byte_place(index), frame[index])

    # position 0 of every slot, then the rest
    frame = source.frame(actions)
    checked = model.byte_index(3, 3, 11) + 1
    for index in range(checked):
        port.receive(*model.byte_place(index), frame[index])
    settled = [len(port.received[slot]) for slot in range(12)]
    for index in range(checked, model.FRAME_BYTES):
        port.receive(*model.byte_place(index), frame[index])
    for _ in range(2):
        port.receive_frame(source.frame(actions))

    for slot in valid:
        assert follows(port.received[slot][settled[slot]:], source.paths[slot].sent), slot
    realigns = [after - earlier for earlier, after in zip(before, port.realign_count)]
    assert realigns == [1, 1, 1, 1, 1, 1, 0, 1, 1, 1, 0, 0]


def test_steady_run_raises_no_offset_realign():
    source = model.LineSource(REFRAME_POINTERS, seed=13, concat=0b0100)
    port = model.IngressPort(concat=0b0100, record=True)
    for _ in range(3):
        port.receive_frame(source.frame())
    before = list(port.realign_count)

    # adjustments four frames apart, across the wrap of 0 and 782
    plan = {
        1: {0: "decrement", 2: "increment", 3: "increment"},
        5: {1: "decrement", 2: "decrement", 4: "increment"},
        9: {0: "increment", 2: "increment", 3: "decrement", 5: "decrement"},
        13: {1: "increment", 2: "decrement", 7: "decrement", 11: "increment"},
    }
    for number in range(16):
        port.receive_frame(source.frame(plan.get(number, {})))

    assert len(port.events) == sum(len(actions) for actions in plan.values())
    assert port.realign_count == before
    assert [port.pointer_value(slot) for slot in range(4)] == [0, 1, 782, 750]
    for slot in range(12):
        assert follows(port.received[slot], source.paths[slot].sent), slot


def test_member_alarm_follows_master_lop():
    port = model.IngressPort(concat=0b0100)
    for word in [CI_WORD] * 3:
        port.interpreters[6].receive(*word)
    assert port.interpreters[6].state == "CONC"
    assert port.alarm(6) == "LOP"
    assert port.alarm(10) == "LOP"


def test_loss_of_signal_and_clear_put_every_path_in_lop():
    source = model.LineSource([10] * 12, concat=0b1000)
    port = model.IngressPort(concat=0b1000)
    for _ in range(3):
        port.receive_frame(source.frame())
    assert all(port.path_valid(slot) for slot in range(12))
    port.loss_of_signal()
    assert [port.alarm(slot) for slot in range(12)] == ["LOP"] * 12
    assert port.interpreters[7].state == "LOPC"
    for _ in range(3):
        port.receive_frame(source.frame())
    assert all(port.path_valid(slot) for slot in range(12))
    realigns = list(port.realign_count)
    port.clear()
    assert [port.alarm(slot) for slot in range(12)] == ["LOP"] * 12
    assert all(after == before + 1 for before, after in zip(realigns, port.realign_count))


# egress pointer generator
def started_lane(write_pointer, offset, fill_low=96, fill_high=160, j1_stored=True):
    port = model.IngressPort()
    port.interpreters[0].state = "NORM"
    port.write_pointer[0] = write_pointer
    port.offset[0] = offset
    port.j1_stored[0] = j1_stored
    lane = model.EgressLane([port], fill_low, fill_high)
    lane.write_map(0, (0, 0))
    lane.commit()
    return lane


def pointer_row(lane):
    lane.send(0, 0, 0)
    return lane.send(3, 0, 0), lane.send(3, 1, 0)


def test_recentre_by_hand():
    # R = 200 - 128 = 72, o = 300 - 128 = 172, P = 783 - 172 = 611 = 0x263
    lane = started_lane(200, 300)
    assert pointer_row(lane) == (0x92, 0x63)
    assert lane.slots[0].read_pointer == 72
    assert lane.slots[0].pointer == 611


def test_recentre_wraps():
    # R = 50 - 128 + 256 = 178, o = 100 - 128 + 783 = 755, P = 28
    lane = started_lane(50, 100)
    assert pointer_row(lane) == (0x90, 0x1C)
    assert lane.slots[0].read_pointer == 178


def test_recentre_held_until_j1_is_stored():
    # O = 100: the byte sent as J1 would be at W - 100, which the store has not written since the realign
    lane = started_lane(50, 100, j1_stored=False)
    assert pointer_row(lane) == (0xFF, 0xFF)
    assert pointer_row(lane) == (0xFF, 0xFF)
    assert lane.slots[0].recentre_pending
    assert lane.events == []
    lane.ports[0].j1_stored[0] = True
    assert pointer_row(lane) == (0x90, 0x1C)
    assert lane.slots[0].read_pointer == 178


@pytest.mark.parametrize("offset, word", [(0, (0x90, 0x80)), (129, (0x93, 0x0E))])
def test_recentre_not_held_outside_offsets_1_to_128(offset, word):
    # P = 783 - (O - 128) modulo 783, 128 and 782
    lane = started_lane(50, offset, j1_stored=False)
    assert pointer_row(lane) == word


def test_generated_increments_keep_spacing():
    # fill stays 128, below a low threshold of 200: an increment every fourth frame
    lane = started_lane(200, 300, fill_low=200)
    words = [pointer_row(lane) for _ in range(9)]
    assert words[0] == (0x92, 0x63)
    assert words[1:4] == [(0x62, 0x63)] * 3
    assert words[4] == (0x60, 0xC9)
    assert words[5:8] == [(0x62, 0x64)] * 3
    assert words[8] == (0x60, 0xCE)


def test_generated_decrement():
    # 611 ^ 0x155 = 0x336
    lane = started_lane(200, 300, fill_high=100)
    words = [pointer_row(lane) for _ in range(5)]
    assert words[4] == (0x63, 0x36)
    assert lane.slots[0].pointer == 610


def test_underflow_recentres_with_store_event():
    lane = started_lane(200, 300)
    pointer_row(lane)
    # fill 80 - 72 = 8 is an underflow: R = 208, o = 400 - 128 = 272, P = 511
    lane.ports[0].write_pointer[0] = 80
    lane.ports[0].offset[0] = 400
    assert pointer_row(lane) == (0x91, 0xFF)
    assert lane.slots[0].read_pointer == 208
    assert (0, "store") in lane.events


def test_source_realign_and_restart_recentre():
    lane = started_lane(200, 300)
    pointer_row(lane)
    assert pointer_row(lane) == (0x62, 0x63)
    lane.ports[0].realign_count[0] += 1
    lane.ports[0].offset[0] = 228
    # o = 100, P = 683 = 0x2AB
    assert pointer_row(lane) == (0x92, 0xAB)
    assert pointer_row(lane) == (0x62, 0xAB)
    lane.restart()
    assert pointer_row(lane) == (0x92, 0xAB)
    assert (0, "store") not in lane.events


def test_invalid_source_sends_ais_then_recentres():
    lane = started_lane(200, 300)
    pointer_row(lane)
    lane.ports[0].interpreters[0].state = "AIS"
    assert pointer_row(lane) == (0xFF, 0xFF)
    lane.ports[0].interpreters[0].state = "NORM"
    assert pointer_row(lane) == (0x92, 0x63)


def test_egress_overhead_and_ais():
    lane = model.EgressLane([model.IngressPort()])
    frame = lane.send_frame()
    for slot in range(12):
        assert frame[model.byte_index(0, 0, slot)] == 0xF6
        assert frame[model.byte_index(0, 1, slot)] == 0x28
        assert frame[model.byte_index(0, 2, slot)] == slot + 1
        assert [frame[model.byte_index(3, column, slot)] for column in range(3)] == [0xFF] * 3
        assert frame[model.byte_index(1, 1, slot)] == 0x00
        assert frame[model.byte_index(8, 2, slot)] == 0x00
        assert frame[model.byte_index(5, 40, slot)] == 0xFF


def test_map_takes_effect_at_the_frame_boundary_after_commit():
    lane = started_lane(200, 300)
    lane.commit_pending = False
    lane.map = [None] * 12
    assert pointer_row(lane) == (0xFF, 0xFF)
    lane.commit()
    assert pointer_row(lane) == (0x92, 0x63)


def test_member_or_misplaced_master_sends_ais():
    port = model.IngressPort(concat=0b0001)
    port.interpreters[0].state = "NORM"
    port.interpreters[4].state = "CONC"
    port.interpreters[8].state = "CONC"
    lane = model.EgressLane([port])
    lane.write_map(0, (0, 0))
    lane.write_map(5, (0, 0))
    lane.write_map(1, (0, 4))
    lane.commit()
    frame = lane.send_frame()
    assert frame[model.byte_index(3, 0, 0)] == 0x90
    assert frame[model.byte_index(3, 0, 4)] == 0x93
    assert frame[model.byte_index(3, 0, 5)] == 0xFF
    assert frame[model.byte_index(3, 0, 1)] == 0xFF


# through the chip
def test_paths_through_ingress_and_egress():
    source = model.LineSource([100 + 10 * slot for slot in range(12)], seed=3)
    port = model.IngressPort()
    lane = model.EgressLane([port])
    for slot in range(12):
        lane.write_map(slot, (0, (slot + 5) % 12))
    lane.commit()
    actions = [{}] * 4 + [{5: "increment"}] + [{}] * 4 + [{5: "decrement", 2: ("ndf", 700)}] + [{}] * 4
    output = model.run_line(port, lane, [source.frame(step) for step in actions], lag=3000)
    receiver = model.IngressPort(record=True)
    for frame in output:
        receiver.receive_frame(frame)
    for slot in range(12):
        assert follows(receiver.received[slot][-2500:], source.paths[(slot + 5) % 12].sent), slot


def test_egress_justification_through_the_chip():
    source = model.LineSource([400] * 12, seed=5)
    port = model.IngressPort()
    lane = model.EgressLane([port], fill_low=131)
    lane.write_map(0, (0, 7))
    lane.commit()
    output = model.run_line(port, lane, [source.frame() for _ in range(14)], lag=5000)
    increments = [event for event in lane.events if event == (0, "increment")]
    assert 1 <= len(increments) <= 3
    receiver = model.IngressPort(record=True)
    for frame in output:
        receiver.receive_frame(frame)
    assert receiver.events.count((0, "increment")) == len(increments)
    assert follows(receiver.received[0], source.paths[7].sent)


def test_group_through_the_chip():
    source = model.LineSource([250] * 12, seed=7, concat=0b0010)
    port = model.IngressPort(concat=0b0010)
    lane = model.EgressLane([port], fill_high=127)
    lane.write_map(2, (0, 1))
    lane.write_map(6, (0, 3))
    lane.commit()
    actions = [{}] * 5 + [{1: "increment"}] + [{}] * 7
    output = model.run_line(port, lane, [source.frame(step) for step in actions], lag=2000)
    assert output[-1][model.byte_index(3, 0, 6)] == 0x93
    assert output[-1][model.byte_index(3, 1, 10)] == 0xFF
    receiver = model.IngressPort(concat=0b0100, record=True)
    for frame in output:
        receiver.receive_frame(frame)
    assert receiver.path_valid(2)
    for slot, path in ((2, 1), (6, 5), (10, 9)):
        assert follows(receiver.received[slot], source.paths[path].sent), slot


@pytest.mark.parametrize("pointer, centred, held", [(750, 71, 1), (600, 704, 0), (10, 114, 0)])
def test_recentre_after_ndf_sends_the_source_j1(pointer, centred, held):
    # the lane decides 24 SPE bytes after position 0, with O = 783 - P + 24: 57 (J1 not yet stored),
    # 207, and 14 (J1 at position 10 already stored), so P out = 783 - (O - 128) modulo 783
    source = model.LineSource([100] * 12, seed=17)
    port = model.IngressPort()
    lane = model.EgressLane([port])
    lane.write_map(0, (0, 0))
    lane.commit()
    frames = [source.frame() for _ in range(5)]
    start = len(source.paths[0].sent)
    frames.append(source.frame({0: ("ndf", pointer)}))
    frames += [source.frame() for _ in range(3)]
    output = model.run_line(port, lane, frames, lag=318)

    words = [(frame[model.byte_index(3, 0, 0)], frame[model.byte_index(3, 1, 0)]) for frame in output]
    assert model.pointer_fields(*words[4])[0] == model.NDF_NORMAL
    first = next(number for number in range(5, len(words)) if words[number][0] >> 4 == model.NDF_ENABLED)
    assert model.pointer_fields(*words[first]) == (model.NDF_ENABLED, centred)

    # J1 and the bytes after it, against the source from its first J1 after the NDF
    j1 = next(index for index in range(start, len(source.paths[0].sent)) if source.paths[0].sent[index][1] == 0)
    carried = [value for value, _ in source.paths[0].sent[j1:j1 + 32]]
    sent = []
    for position in range(centred, centred + 32):
        step, row, column = model.position_place(position)
        sent.append(output[first + step][model.byte_index(row, column, 0)])
    assert sent == carried

    # path AIS while held, with no store event, then the new pointer
    assert first == 5 + held
    for number in range(5, first):
        assert words[number] == (0xFF, 0xFF)
        window = [output[number][model.byte_index(3, 2, 0)]]
        for position in range(model.SPE_BYTES):
            step, row, column = model.position_place(position)
            window.append(output[number + step][model.byte_index(row, column, 0)])
        assert window == [0xFF] * (model.SPE_BYTES + 1)
    assert words[first + 1] == model.pointer_bytes(centred)
    assert (0, "store") not in lane.events


# case file
def test_case_file_is_current():
    lines = model.CASE_FILE.read_text().splitlines()
    assert lines == model.case_lines()


def test_case_file_by_hand():
    lines = model.CASE_FILE.read_text().splitlines()
    assert lines[0].startswith("// generated by model/ppx_model.py")
    words = [int(line.split()[0], 16) for line in lines[1:]]
    assert len(words) <= 64
    by_frame = dict(enumerate(words, start=1))
    assert by_frame[2] == 0x60644000
    assert by_frame[3] == 0x60640064
    assert by_frame[5] == 0x62CE2065
    assert by_frame[6] == 0x62CF0065
    assert by_frame[13] == 0x62C62067
    assert by_frame[21] == 0x63321065
    assert by_frame[25] == 0x62E50065
    assert by_frame[27] == 0x912C012C
    assert by_frame[43] == 0xFFFF8000
    assert by_frame[57] & 0xC000 == 0
    assert by_frame[58] == 0x028A4000
    assert by_frame[61] == 0x62BC02BC
