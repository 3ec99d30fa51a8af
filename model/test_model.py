import random
from fractions import Fraction

import pytest

from egress_shaper_model import (
    Config,
    Counters,
    EgressShaperModel,
    Fault,
    IngressBeat,
    Occupancy,
    Outcome,
    Packet,
    REGISTER_OFFSETS,
    Verdict,
    admission_verdict,
    burst_bound_violations,
    effective_snap,
    frame,
    packet_beats,
    rate_register,
    register_name,
    shaper_schedule,
    smooth_step,
    smooth_trace,
    truncated_egress,
)

TIMESTAMP = 0x0123456789ABCDEF
TIMESTAMP_BYTES = bytes.fromhex("efcdab8967452301")


def payload(length, seed=0):
    return bytes((index * 7 + seed) & 0xFF for index in range(length))


def run_one(length, port=5, verdict=Verdict.FULL, registers=None, timestamp=TIMESTAMP):
    registers = {"PORT_CFG5": 0x00022600, **(registers or {})}
    model = EgressShaperModel(Config.from_registers(registers))
    data = payload(length)
    result = model.run_packets([Packet(data, timestamp, port, verdict)])
    return data, result


def check_beat(beat, data, sop, eop, empty, timestamp=TIMESTAMP, port=5):
    assert beat.data == data
    assert (beat.sop, beat.eop, beat.empty) == (sop, eop, empty)
    assert (beat.timestamp, beat.port) == (timestamp, port)


# trailer placement, port 5 in class 2

def test_trailer_offset_0():
    data, result = run_one(128)
    trailer = TIMESTAMP_BYTES + bytes.fromhex("8000 8000 05 02 00 01")
    assert result.trailers == [trailer]
    assert len(result.beats) == 2
    check_beat(result.beats[0], data, True, False, 0)
    check_beat(result.beats[1], trailer, False, True, 112)


def test_trailer_offset_1():
    data, result = run_one(1)
    trailer = TIMESTAMP_BYTES + bytes.fromhex("0100 0100 05 02 00 01")
    assert result.trailers == [trailer]
    assert len(result.beats) == 1
    check_beat(result.beats[0], data + trailer, True, True, 111)


def test_trailer_offset_111():
    data, result = run_one(111)
    trailer = TIMESTAMP_BYTES + bytes.fromhex("6f00 6f00 05 02 00 01")
    assert len(result.beats) == 1
    check_beat(result.beats[0], data + trailer, True, True, 1)


def test_trailer_offset_112():
    data, result = run_one(112)
    trailer = TIMESTAMP_BYTES + bytes.fromhex("7000 7000 05 02 00 01")
    assert len(result.beats) == 1
    check_beat(result.beats[0], data + trailer, True, True, 0)


def test_trailer_offset_113():
    data, result = run_one(113)
    trailer = TIMESTAMP_BYTES + bytes.fromhex("7100 7100 05 02 00 01")
    assert len(result.beats) == 2
    check_beat(result.beats[0], data + trailer[:15], True, False, 0)
    check_beat(result.beats[1], bytes([0x01]), False, True, 127)


def test_trailer_offset_127():
    data, result = run_one(127)
    trailer = TIMESTAMP_BYTES + bytes.fromhex("7f00 7f00 05 02 00 01")
    assert len(result.beats) == 2
    check_beat(result.beats[0], data + bytes([0xEF]), True, False, 0)
    check_beat(result.beats[1], trailer[1:], False, True, 113)


def test_trailer_offset_113_in_third_beat():
    data, result = run_one(241)
    trailer = TIMESTAMP_BYTES + bytes.fromhex("f100 f100 05 02 00 01")
    assert len(result.beats) == 3
    check_beat(result.beats[0], data[:128], True, False, 0)
    check_beat(result.beats[1], data[128:] + trailer[:15], False, False, 0)
    check_beat(result.beats[2], trailer[15:], False, True, 127)


def test_beat_word_puts_byte_0_lowest():
    _, result = run_one(1)
    word = result.beats[0].word()
    assert word & 0xFF == 0x00
    assert (word >> 8) & 0xFF == 0xEF
    assert (word >> (8 * 16)) & 0xFF == 0x01
    assert word >> (8 * 17) == 0


def test_maximum_packet_egress():
    data, result = run_one(9728)
    trailer = TIMESTAMP_BYTES + bytes.fromhex("0026 0026 05 02 00 01")
    assert len(result.beats) == 77
    check_beat(result.beats[75], data[9600:], False, False, 0)
    check_beat(result.beats[76], trailer, False, True, 112)


# trimming, port 3 with snap 200 in class 1

TRIM_PORT = {"PORT_CFG3": 0x000100C8}
TRIM_TIMESTAMP = 0x1122334455667788


def test_trimmed_packet():
    model = EgressShaperModel(Config.from_registers(TRIM_PORT))
    data = payload(500, seed=1)
    result = model.run_packets([Packet(data, TRIM_TIMESTAMP, 3, Verdict.TRIM)])
    trailer = bytes.fromhex("8877665544332211 f401 c800 03 01 01 01")
    assert result.trailers == [trailer]
    assert len(result.beats) == 2
    check_beat(result.beats[0], data[:128], True, False, 0, TRIM_TIMESTAMP, 3)
    check_beat(result.beats[1], data[128:200] + trailer, False, True, 40, TRIM_TIMESTAMP, 3)
    assert result.counters["TRIM1"] == 1
    assert sum(result.counters.values) == 1


def test_trim_verdict_on_short_packet_is_admitted():
    model = EgressShaperModel(Config.from_registers(TRIM_PORT))
    data = payload(150, seed=2)
    result = model.run_packets([Packet(data, TRIM_TIMESTAMP, 3, Verdict.TRIM)])
    trailer = bytes.fromhex("8877665544332211 9600 9600 03 01 00 01")
    assert result.trailers == [trailer]
    check_beat(result.beats[0], data[:128], True, False, 0, TRIM_TIMESTAMP, 3)
    check_beat(result.beats[1], data[128:] + trailer, False, True, 90, TRIM_TIMESTAMP, 3)
    assert result.counters["ADMIT1"] == 1
    assert result.counters["TRIM1"] == 0


def test_trim_verdict_at_and_past_snap_length():
    model = EgressShaperModel(Config.from_registers(TRIM_PORT))
    result = model.run_packets([
        Packet(payload(200), 0, 3, Verdict.TRIM),
        Packet(payload(201), 0, 3, Verdict.TRIM),
    ])
    assert [packet.outcome for packet in result.packets] == [Outcome.ADMIT, Outcome.TRIM]
    assert [trailer[8:12] for trailer in result.trailers] == [
        bytes.fromhex("c800 c800"),
        bytes.fromhex("c900 c800"),
    ]
    assert result.trailers[1][14] == 0x01
    assert (result.counters["ADMIT1"], result.counters["TRIM1"]) == (1, 1)


@pytest.mark.parametrize("field_value, snap", [
    (0, 9728),
    (1, 1),
    (9727, 9727),
    (9728, 9728),
    (9729, 9728),
    (0x3000, 9728),
    (0x3FFF, 9728),
])
def test_snap_length_values(field_value, snap):
    assert effective_snap(field_value) == snap
    assert Config.from_registers({"PORT_CFG7": field_value}).snap(7) == snap


def test_snap_zero_keeps_maximum_packet_whole():
    model = EgressShaperModel(Config.from_registers({"PORT_CFG2": 0x00010000}))
    result = model.run_packets([Packet(payload(9728), 0, 2, Verdict.TRIM)])
    assert result.packets[0].outcome is Outcome.ADMIT
    assert len(result.packets[0].stored) == 9728
    assert result.trailers[0][14] == 0
    assert result.counters["ADMIT1"] == 1


# registers

def test_register_decoding_by_offset():
    config = Config.from_registers({
        0x038: 0x01230045,
        0x07C: 0xFFFFFFFF,
        0x014: 0xFF476DB7,
        0x018: 0xFFF12345,
        0x020: 0x000000F7,
        0x010: 0x00000003,
    })
    assert (config.trim_threshold(2), config.drop_threshold(2)) == (0x45, 0x123)
    assert (config.snap_field(15), config.snap(15), config.port_class(15)) == (0x3FFF, 9728, 3)
    assert config.rate == 0x476DB7
    assert config.depth == 0x12345
    assert config.smooth_weight == 7
    assert config.hold is True


def test_lost_register_in_the_map():
    assert REGISTER_OFFSETS["LOST"] == 0x144
    assert register_name(0x144) == "LOST"
    assert register_name(0x140) == "OCCUPANCY"
    for offset in (0x146, 0x148, 0x14C):
        with pytest.raises(KeyError):
            register_name(offset)

    model = EgressShaperModel()
    assert model.read_snapshot(0x144) == 0
    with pytest.raises(KeyError):
        model.read_snapshot(0x148)
    with pytest.raises(KeyError):
        Config.from_registers({0x144: 1})


def test_register_reset_values():
    config = Config.from_registers()
    assert config.rate == 0x800000
    assert config.depth == 0x4000
    assert config.smooth_weight == 4
    assert config.hold is False
    assert (config.trim_threshold(0), config.drop_threshold(3)) == (2047, 2047)
    assert (config.snap(0), config.port_class(15)) == (9728, 0)


# verdict table, thresholds trim 100 and drop 200, snap 200 (4 cells to trim)

@pytest.mark.parametrize("smoothed, free_cells, free_descriptors, verdict", [
    (0, 1024, 2, Verdict.DROP),
    (0, 1024, 3, Verdict.FULL),
    (200, 1024, 512, Verdict.DROP),
    (250, 1024, 512, Verdict.DROP),
    (199, 1024, 512, Verdict.TRIM),
    (100, 1024, 512, Verdict.TRIM),
    (100, 4, 3, Verdict.TRIM),
    (100, 3, 3, Verdict.DROP),
    (99, 78, 3, Verdict.FULL),
    (99, 77, 3, Verdict.TRIM),
    (0, 4, 3, Verdict.TRIM),
    (0, 3, 512, Verdict.DROP),
    (0, 0, 0, Verdict.DROP),
])
def test_verdict_table(smoothed, free_cells, free_descriptors, verdict):
    assert admission_verdict(smoothed, free_cells, free_descriptors, 100, 200, 200) is verdict


@pytest.mark.parametrize("snap, free_cells, verdict", [
    (9728, 78, Verdict.TRIM),
    (9728, 77, Verdict.DROP),
    (129, 4, Verdict.TRIM),
    (129, 3, Verdict.DROP),
    (128, 3, Verdict.TRIM),
    (128, 2, Verdict.DROP),
    (1, 3, Verdict.TRIM),
])
def test_trim_reserve_follows_snap(snap, free_cells, verdict):
    assert admission_verdict(150, free_cells, 3, 100, 200, snap) is verdict


def test_reset_thresholds_never_trim_or_drop():
    assert admission_verdict(1024, 78, 3, 2047, 2047, 9728) is Verdict.FULL
    assert admission_verdict(1024, 77, 3, 2047, 2047, 9728) is Verdict.DROP


def test_verdict_from_occupancy_uses_port_class():
    registers = {**TRIM_PORT, "CLASS_THR1": 0x00C80064}
    model = EgressShaperModel(Config.from_registers(registers))
    result = model.run_packets([
        Packet(payload(300), 0, 3, Occupancy(120, 500, 100)),
        Packet(payload(300), 0, 0, Occupancy(120, 500, 100)),
        Packet(payload(300), 0, 3, Occupancy(50, 77, 100)),
        Packet(payload(300), 0, 3, Occupancy(50, 78, 2)),
    ])
    verdicts = [packet.verdict for packet in result.packets]
    assert verdicts == [Verdict.TRIM, Verdict.FULL, Verdict.TRIM, Verdict.DROP]
    assert result.counters.as_dict()["TRIM1"] == 2
    assert result.counters.as_dict()["ADMIT0"] == 1
    assert result.counters.as_dict()["DROP1"] == 1


# counters

def test_counters_over_mixed_traffic():
    registers = {**TRIM_PORT, "PORT_CFG9": 0x00032600}
    model = EgressShaperModel(Config.from_registers(registers))
    result = model.run_packets([
        Packet(payload(64), 1, 0, Verdict.FULL),
        Packet(payload(500), 2, 3, Verdict.TRIM),
        Packet(payload(100), 3, 3, Verdict.TRIM),
        Packet(payload(64), 4, 9, Verdict.DROP),
        Packet(payload(9729), 5, 0, Verdict.FULL),
        Packet(payload(500), 6, 3, Verdict.FULL),
        Packet(payload(300), 7, 9, Verdict.TRIM),
    ])
    assert result.counters.values == [
        1, 0, 1,
        2, 1, 0,
        0, 0, 0,
        1, 0, 1,
    ]
    assert len(result.trailers) == 5
    assert len(result.beats) == 1 + 2 + 1 + 5 + 3
    assert [beat.timestamp for beat in result.beats if beat.sop] == [1, 2, 3, 6, 7]


def test_counter_wraps_and_snapshot_clear():
    counters = Counters([0xFFFFFFFF] + [0] * 11)
    model = EgressShaperModel(Config.from_registers(), counters)
    model.run_packets([Packet(payload(10), 0, 0, Verdict.FULL)])
    assert counters["ADMIT0"] == 0
    model.run_packets([Packet(payload(10), 0, 0, Verdict.DROP)])
    taken = counters.snapshot(clear=True)
    assert (taken["ADMIT0"], taken["DROP0"]) == (0, 1)
    assert counters.values == [0] * 12


# framing faults

def beat(sop, eop, empty=0, port=0, timestamp=0, fill=0xAA):
    return IngressBeat(bytes([fill]) * 128, sop, eop, empty, timestamp, port)


def test_beats_outside_a_packet_are_discarded_without_count():
    beats = [
        beat(False, False),
        beat(False, True, 5),
        beat(True, True, 100, timestamp=9, fill=0x11),
        beat(False, True, 0),
        beat(False, False),
    ]
    model = EgressShaperModel()
    result = model.run_beats(beats, [Verdict.FULL])
    assert result.discarded_beats == 4
    assert result.counters.values == [1] + [0] * 11
    assert result.beats[0].data == bytes([0x11]) * 28 + result.trailers[0]
    assert result.beats[0].empty == 128 - 44


def test_sop_inside_open_packet_drops_it():
    registers = {"PORT_CFG3": 0x00010000}
    beats = [
        beat(True, False, port=3, timestamp=1),
        beat(False, False, port=3),
        beat(True, True, 64, port=0, timestamp=2, fill=0x22),
    ]
    model = EgressShaperModel(Config.from_registers(registers))
    result = model.run_beats(beats, [Verdict.FULL, Verdict.FULL])
    assert [packet.packet.fault for packet in result.packets] == [Fault.CUT, Fault.NONE]
    assert result.counters["DROP1"] == 1
    assert result.counters["ADMIT0"] == 1
    assert len(result.beats) == 1
    assert result.trailers[0][8:12] == bytes.fromhex("4000 4000")


def test_over_length_packet_is_dropped_whole():
    tail_empty = 127
    beats = [beat(True, False)] + [beat(False, False)] * 75 + [beat(False, True, tail_empty)]
    model = EgressShaperModel()
    result = model.run_beats(beats, [Verdict.TRIM])
    assert result.packets[0].packet.fault is Fault.OVERLENGTH
    assert result.packets[0].packet.length == 9729
    assert result.beats == []
    assert result.counters["DROP0"] == 1


def test_maximum_length_from_beats_is_kept():
    beats = [beat(True, False)] + [beat(False, False)] * 74 + [beat(False, True, 0)]
    result = EgressShaperModel().run_beats(beats, [Verdict.FULL])
    assert result.packets[0].packet.length == 9728
    assert result.counters["ADMIT0"] == 1
    assert len(result.beats) == 77


def test_over_length_packet_cut_by_sop_is_counted_once():
    beats = [beat(True, False)] + [beat(False, False)] * 80 + [beat(True, True, 0)]
    result = EgressShaperModel().run_beats(beats, [Verdict.FULL, Verdict.FULL])
    assert result.counters["DROP0"] == 1
    assert result.counters["ADMIT0"] == 1


def test_open_packet_at_end_is_not_counted():
    packets, discarded = frame([beat(True, False), beat(False, False)])
    assert packets == [] and discarded == 0


# truncated packet

def test_truncated_trailer_follows_waiting_beat():
    data = payload(300)
    beats = truncated_egress(data, TIMESTAMP, 300, 5, 2, False, beats_sent=1)
    trailer = TIMESTAMP_BYTES + bytes.fromhex("2c01 8000 05 02 02 01")
    assert len(beats) == 2
    check_beat(beats[0], data[:128], True, False, 0)
    check_beat(beats[1], trailer, False, True, 112)


# link error and lost packets, port 3 in class 1 with snap 200, port 9 in class 3

LINK_PORTS = {**TRIM_PORT, "PORT_CFG9": 0x00032600}


def link_error_traffic(open_packet=True):
    """Timestamp 1 leaves whole, 2 is trimmed and on the egress, 3 is
    dropped, 4 to 6 are waiting (admitted, trimmed, admitted), 7 is over
    length and 8 is open at the ingress."""
    beats = []
    verdicts = []
    for length, timestamp, port, verdict in [
        (64, 1, 0, Verdict.FULL),
        (500, 2, 3, Verdict.TRIM),
        (64, 3, 9, Verdict.DROP),
        (300, 4, 0, Verdict.FULL),
        (500, 5, 3, Verdict.TRIM),
        (100, 6, 3, Verdict.TRIM),
        (9729, 7, 0, Verdict.FULL),
    ]:
        beats += packet_beats(payload(length, seed=timestamp), timestamp, port)
        verdicts.append(verdict)
    if open_packet:
        beats += packet_beats(payload(300), 8, 9)[:2]
    return beats, verdicts


def delivered_and_counted(beats, taken):
    delivered = sum(1 for beat in beats if beat.sop)
    counted = sum(taken[f"ADMIT{c}"] + taken[f"TRIM{c}"] for c in range(4))
    return delivered + taken["LOST"], counted


def test_link_error_loses_waiting_packets():
    model = EgressShaperModel(Config.from_registers(LINK_PORTS))
    beats, verdicts = link_error_traffic()
    result = model.run_link_error(beats, verdicts, started=2, beats_sent=1)

    assert [packet.packet.timestamp for packet in result.started] == [1, 2]
    assert [packet.packet.timestamp for packet in result.lost] == [4, 5, 6]
    assert result.counters["LOST"] == 3
    assert result.counters.values == [
        2, 0, 1,
        1, 2, 0,
        0, 0, 0,
        0, 0, 2,
    ]

    trailer = bytes.fromhex("0200000000000000 f401 8000 03 01 03 01")
    assert result.trailers[1] == trailer
    assert len(result.beats) == 3
    check_beat(result.beats[1], payload(500, seed=2)[:128], True, False, 0, 2, 3)
    check_beat(result.beats[2], trailer, False, True, 112, 2, 3)

    taken = model.snapshot()
    assert taken["LOST"] == 3
    delivered, counted = delivered_and_counted(result.beats, taken)
    assert delivered == counted == 5

    after = model.run_packets([
        Packet(payload(64), 9, 3, Verdict.TRIM),
        Packet(payload(700), 10, 0, Verdict.FULL),
    ])
    taken = model.snapshot()
    assert delivered_and_counted(result.beats + after.beats, taken) == (7, 7)


@pytest.mark.parametrize("started, beats_sent, lost", [
    (0, None, 5),
    (1, None, 4),
    (3, 2, 2),
    (2, None, 3),
    (4, 1, 1),
    (5, None, 0),
])
def test_link_error_keeps_delivered_plus_lost(started, beats_sent, lost):
    model = EgressShaperModel(Config.from_registers(LINK_PORTS))
    beats, verdicts = link_error_traffic()
    result = model.run_link_error(beats, verdicts, started, beats_sent)
    taken = model.snapshot()
    assert taken["LOST"] == lost
    assert sum(1 for beat in result.beats if beat.sop) == started
    assert sum(1 for beat in result.beats if beat.eop) == started
    delivered, counted = delivered_and_counted(result.beats, taken)
    assert delivered == counted == 5


@pytest.mark.parametrize("clear, lost_after", [(False, 8), (True, 0)])
def test_snapshot_in_the_cycle_of_a_link_error(clear, lost_after):
    model = EgressShaperModel(Config.from_registers(LINK_PORTS), Counters(lost=5))
    beats, verdicts = link_error_traffic(open_packet=False)
    result = model.run_link_error(beats, verdicts, started=2, beats_sent=1,
                                  snapshot=True, clear=clear)
    assert result.snapshot["LOST"] == 8
    assert result.snapshot["TRIM1"] == 2
    assert model.read_snapshot(0x144) == 8
    assert model.counters.lost == lost_after

    model.run_link_error(packet_beats(payload(64), 11, 0), [Verdict.FULL], started=0)
    assert model.counters.lost == lost_after + 1
    assert model.read_snapshot("LOST") == 8


def test_lost_counter_wraps():
    model = EgressShaperModel(Config.from_registers(LINK_PORTS), Counters(lost=0xFFFFFFFE))
    beats, verdicts = link_error_traffic()
    model.run_link_error(beats, verdicts, started=2, beats_sent=1)
    assert model.counters["LOST"] == 1
    model.run_link_error(beats, verdicts, started=0)
    assert model.counters["LOST"] == 6
    assert model.snapshot()["LOST"] == 6


def test_core_reset_clears_lost_count():
    model = EgressShaperModel(Config.from_registers(LINK_PORTS))
    beats, verdicts = link_error_traffic()
    model.run_link_error(beats, verdicts, started=2, beats_sent=1)
    model.snapshot()
    assert model.read_snapshot("LOST") == 3

    model.run_link_error(beats, verdicts, started=0)
    model.reset_core()
    assert model.counters["LOST"] == 0
    assert model.counters.values == [0] * 12
    assert model.read_snapshot(0x144) == 0
    assert model.read_snapshot("TRIM1") == 0
    assert model.config.snap(3) == 200

    model.run_link_error(beats, verdicts, started=1)
    assert model.snapshot()["LOST"] == 4


# smoothed occupancy

def test_smoothing_rises_towards_used_cells():
    assert smooth_trace([16, 16], 4) == [0x10000, 0x1F000]


def test_smoothing_weight_zero_follows_at_once():
    assert smooth_trace([37, 5], 0) == [37 << 16, 5 << 16]


def test_smoothing_falls_and_rounds_down():
    assert smooth_step(16 << 16, 0, 4) == 15 << 16
    assert smooth_step(1, 0, 4) == 0


def test_smoothing_stalls_below_a_steady_level():
    average = (16 << 16) - 15
    assert smooth_step(average, 16, 4) == average
    assert average >> 16 == 15


# shaper

def test_rate_for_400_gigabits():
    assert rate_register(400) == 0x476DB7
    assert rate_register(Fraction("716.8")) == 0x800000


def test_shaper_steady_rate():
    schedule = shaper_schedule([48] * 3, rate=0x100000, depth=64)
    assert schedule.starts == [0, 4, 8]
    assert [level >> 16 for level in schedule.levels[:5]] == [0, -48, -32, -16, 0]


def test_shaper_hold_then_burst_of_depth():
    schedule = shaper_schedule([48] * 4, rate=0x100000, depth=64, hold=[True] * 10)
    assert schedule.starts == [10, 11, 14, 18]
    assert schedule.levels[10] == 64 << 16
    assert schedule.levels[12] == -32 << 16


def test_shaper_at_400_gigabits():
    schedule = shaper_schedule([128] * 4, rate=0x476DB7, depth=0x4000)
    assert schedule.starts == [0, 3, 5, 7]
    assert schedule.levels[1] == -4756041
    assert schedule.levels[3] == 4606245
    assert schedule.levels[5] == 4531347


def test_rate_128_never_holds_back_even_without_depth():
    schedule = shaper_schedule([300, 1, 112, 113], rate=0x800000, depth=0)
    assert schedule.starts == [0, 3, 4, 5]


def test_shaper_waits_for_a_late_packet_with_credit():
    schedule = shaper_schedule([9728, 48], rate=0x100000, depth=0x4000, ready=[0, 2000])
    assert schedule.starts == [0, 2000]


def test_jumbo_spacing_and_burst_bound():
    schedule = shaper_schedule([9728, 9728], rate=0x100000, depth=0)
    assert schedule.starts == [0, 609]
    assert burst_bound_violations([0, 608], [9728, 9728], 0x100000, 0) == []
    violations = burst_bound_violations([0, 607], [9728, 9728], 0x100000, 0)
    assert [(first, last, total, int(bound)) for first, last, total, bound in violations] == [
        (0, 1, 19488, 19472),
    ]


def test_schedule_keeps_burst_bound_property():
    generator = random.Random(7)
    for _ in range(20):
        lengths = [generator.choice([1, 64, 113, 1500, 9728]) for _ in range(40)]
        rate = generator.randrange(0x10000, 0x900000)
        depth = generator.randrange(0, 0x5000)
        hold = [generator.random() < 0.3 for _ in range(2000)]
        schedule = shaper_schedule(lengths, rate, depth, hold=hold)
        assert burst_bound_violations(schedule.starts, lengths, rate, depth) == []
