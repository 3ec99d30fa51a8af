from dataclasses import dataclass, field
from enum import Enum
from fractions import Fraction
from typing import Callable, Iterable, Sequence

BEAT_BYTES = 128
MAX_PACKET_BYTES = 9728
TRAILER_BYTES = 16
TRAILER_FORMAT = 0x01
MAX_EGRESS_BYTES = MAX_PACKET_BYTES + TRAILER_BYTES
BUFFER_CELLS = 1024
DESCRIPTORS = 512
FRACTION_BITS = 16
IN_FLIGHT_RESERVE = 2
DESCRIPTOR_MINIMUM = 3
CLASSES = 4
PORTS = 16
COUNTER_MASK = 0xFFFFFFFF
TIMESTAMP_MASK = (1 << 64) - 1

REGISTER_OFFSETS = {
    "ID": 0x000,
    "STATUS": 0x004,
    "SNAPSHOT": 0x008,
    "MAC_CTRL": 0x010,
    "RATE": 0x014,
    "DEPTH": 0x018,
    "SMOOTH": 0x020,
    **{f"CLASS_THR{c}": 0x030 + 4 * c for c in range(CLASSES)},
    **{f"PORT_CFG{p}": 0x040 + 4 * p for p in range(PORTS)},
    **{f"ADMIT{c}": 0x100 + 16 * c for c in range(CLASSES)},
    **{f"TRIM{c}": 0x104 + 16 * c for c in range(CLASSES)},
    **{f"DROP{c}": 0x108 + 16 * c for c in range(CLASSES)},
    "OCCUPANCY": 0x140,
    "LOST": 0x144,
}

CONFIG_RESET_VALUES = {
    "MAC_CTRL": 0x00000000,
    "RATE": 0x00800000,
    "DEPTH": 0x00004000,
    "SMOOTH": 0x00000004,
    **{f"CLASS_THR{c}": 0x07FF07FF for c in range(CLASSES)},
    **{f"PORT_CFG{p}": 0x00002600 for p in range(PORTS)},
}

CONFIG_FIELD_MASKS = {
    "MAC_CTRL": 0x00000001,
    "RATE": 0x00FFFFFF,
    "DEPTH": 0x000FFFFF,
    "SMOOTH": 0x0000000F,
    **{f"CLASS_THR{c}": 0x07FF07FF for c in range(CLASSES)},
    **{f"PORT_CFG{p}": 0x00033FFF for p in range(PORTS)},
}

COUNTER_NAMES = [f"{kind}{c}" for c in range(CLASSES) for kind in ("ADMIT", "TRIM", "DROP")]


def ceil_div(numerator: int, denominator: int) -> int:
    return -(-numerator // denominator)


def cells_for(length: int) -> int:
    return ceil_div(length, BEAT_BYTES)


def register_name(offset: int) -> str:
    """An offset not listed, or not a multiple of 4, completes with
    apb_pslverr and raises KeyError here."""
    for name, listed in REGISTER_OFFSETS.items():
        if listed == offset:
            return name
    raise KeyError(f"no register at offset 0x{offset:03x}")


# configuration

@dataclass(frozen=True)
class Config:
    registers: dict

    @classmethod
    def from_registers(cls, registers: dict | None = None) -> "Config":
        """Registers by name or offset. Missing ones take their reset value,
        bits outside the fields read 0."""
        names_by_offset = {offset: name for name, offset in REGISTER_OFFSETS.items()}
        values = dict(CONFIG_RESET_VALUES)
        for key, value in (registers or {}).items():
            name = names_by_offset.get(key, key) if isinstance(key, int) else key
            if name not in CONFIG_FIELD_MASKS:
                raise KeyError(f"not a configuration register: {key!r}")
            values[name] = value & CONFIG_FIELD_MASKS[name]
        return cls(values)

    @property
    def smooth_weight(self) -> int:
        return self.registers["SMOOTH"] & 0xF

    @property
    def rate(self) -> int:
        return self.registers["RATE"] & 0xFFFFFF

    @property
    def depth(self) -> int:
        return self.registers["DEPTH"] & 0xFFFFF

    @property
    def hold(self) -> bool:
        return bool(self.registers["MAC_CTRL"] & 1)

    def trim_threshold(self, traffic_class: int) -> int:
        return self.registers[f"CLASS_THR{traffic_class}"] & 0x7FF

    def drop_threshold(self, traffic_class: int) -> int:
        return (self.registers[f"CLASS_THR{traffic_class}"] >> 16) & 0x7FF

    def snap_field(self, port: int) -> int:
        return self.registers[f"PORT_CFG{port}"] & 0x3FFF

    def snap(self, port: int) -> int:
        return effective_snap(self.snap_field(port))

    def port_class(self, port: int) -> int:
        return (self.registers[f"PORT_CFG{port}"] >> 16) & 0x3


def effective_snap(snap_field: int) -> int:
    if snap_field == 0 or snap_field > MAX_PACKET_BYTES:
        return MAX_PACKET_BYTES
    return snap_field


# admission

class Verdict(Enum):
    FULL = "full"
    TRIM = "trim"
    DROP = "drop"


class Outcome(Enum):
    ADMIT = 0
    TRIM = 1
    DROP = 2


@dataclass(frozen=True)
class Occupancy:
    """What the verdict sees at a packet head: integer part of the smoothed
    occupancy, free cells and free descriptors."""
    smoothed: int
    free_cells: int
    free_descriptors: int


def full_cells_needed() -> int:
    return cells_for(MAX_PACKET_BYTES) + IN_FLIGHT_RESERVE


def trim_cells_needed(snap: int) -> int:
    return cells_for(snap) + IN_FLIGHT_RESERVE


def admission_verdict(smoothed: int, free_cells: int, free_descriptors: int,
                      trim_threshold: int, drop_threshold: int, snap: int) -> Verdict:
    if free_descriptors < DESCRIPTOR_MINIMUM or smoothed >= drop_threshold:
        return Verdict.DROP
    if smoothed >= trim_threshold:
        return Verdict.TRIM if free_cells >= trim_cells_needed(snap) else Verdict.DROP
    if free_cells >= full_cells_needed():
        return Verdict.FULL
    if free_cells >= trim_cells_needed(snap):
        return Verdict.TRIM
    return Verdict.DROP


def smooth_step(average: int, used_cells: int, weight: int) -> int:
    """One clk_core cycle of the smoothed occupancy, 16 fraction bits.
    The step is an arithmetic shift, so it rounds towards minus infinity."""
    return average + (((used_cells << FRACTION_BITS) - average) >> weight)


def smooth_trace(used_cells: Iterable[int], weight: int, average: int = 0) -> list[int]:
    trace = []
    for used in used_cells:
        average = smooth_step(average, used, weight)
        trace.append(average)
    return trace


def smoothed_integer(average: int) -> int:
    return average >> FRACTION_BITS


# trailer and egress beats

def trailer(timestamp: int, original_length: int, sent_length: int, port: int,
            traffic_class: int, trimmed: bool = False, truncated: bool = False) -> bytes:
    flags = (1 if trimmed else 0) | (2 if truncated else 0)
    return (
        (timestamp & TIMESTAMP_MASK).to_bytes(8, "little")
        + (original_length & 0xFFFF).to_bytes(2, "little")
        + (sent_length & 0xFFFF).to_bytes(2, "little")
        + bytes([port & 0xF, traffic_class & 0x3, flags, TRAILER_FORMAT])
    )


@dataclass(frozen=True)
class EgressBeat:
    """data holds the used bytes only (128 - empty of them). The unused bytes
    of a last beat are not specified and never compared."""
    data: bytes
    sop: bool
    eop: bool
    empty: int
    timestamp: int
    port: int

    def word(self, fill: int = 0) -> int:
        padded = self.data + bytes([fill]) * (BEAT_BYTES - len(self.data))
        return int.from_bytes(padded, "little")


def split_beats(payload: bytes, timestamp: int, port: int) -> list[EgressBeat]:
    beats = []
    count = cells_for(len(payload))
    for index in range(count):
        chunk = payload[index * BEAT_BYTES:(index + 1) * BEAT_BYTES]
        last = index == count - 1
        beats.append(EgressBeat(
            data=chunk,
            sop=index == 0,
            eop=last,
            empty=BEAT_BYTES - len(chunk) if last else 0,
            timestamp=timestamp,
            port=port,
        ))
    return beats


def egress_beats(stored: bytes, packet_trailer: bytes, timestamp: int, port: int) -> list[EgressBeat]:
    return split_beats(stored + packet_trailer, timestamp, port)


def truncated_egress(stored: bytes, timestamp: int, original_length: int, port: int,
                     traffic_class: int, trimmed: bool, beats_sent: int) -> list[EgressBeat]:
    """A packet ended by a clk_core reset or a link parity error after its
    first beats_sent beats of stored bytes (the waiting beat included)."""
    if beats_sent < 1 or beats_sent * BEAT_BYTES > len(stored):
        raise ValueError("truncation must follow whole beats of stored bytes")
    sent = stored[:beats_sent * BEAT_BYTES]
    beats = split_beats(sent, timestamp, port)
    beats[-1] = EgressBeat(beats[-1].data, beats[-1].sop, False, 0, timestamp, port)
    ending = trailer(timestamp, original_length, len(sent), port, traffic_class,
                     trimmed=trimmed, truncated=True)
    beats.append(EgressBeat(ending, False, True, BEAT_BYTES - TRAILER_BYTES, timestamp, port))
    return beats


# ingress framing

@dataclass(frozen=True)
class IngressBeat:
    data: bytes
    sop: bool
    eop: bool
    empty: int = 0
    timestamp: int = 0
    port: int = 0

    def used_bytes(self) -> bytes:
        padded = self.data[:BEAT_BYTES] + bytes(BEAT_BYTES - min(len(self.data), BEAT_BYTES))
        return padded[:BEAT_BYTES - self.empty] if self.eop else padded


class Fault(Enum):
    NONE = "none"
    CUT = "cut"
    OVERLENGTH = "overlength"


@dataclass
class FramedPacket:
    data: bytes
    timestamp: int
    port: int
    fault: Fault = Fault.NONE
    length: int = 0


@dataclass
class Packet:
    data: bytes
    timestamp: int
    port: int
    verdict: Verdict | Occupancy = Verdict.FULL


def packet_beats(data: bytes, timestamp: int, port: int) -> list[IngressBeat]:
    if not data:
        raise ValueError("a packet holds at least one byte")
    beats = []
    count = cells_for(len(data))
    for index in range(count):
        chunk = data[index * BEAT_BYTES:(index + 1) * BEAT_BYTES]
        last = index == count - 1
        beats.append(IngressBeat(
            data=chunk,
            sop=index == 0,
            eop=last,
            empty=BEAT_BYTES - len(chunk) if last else 0,
            timestamp=timestamp,
            port=port,
        ))
    return beats


def frame(beats: Iterable[IngressBeat]) -> tuple[list[FramedPacket], int]:
    """Packets in the order their outcome is decided, and the count of beats
    discarded outside a packet. A packet still open at the end is left out."""
    packets, discarded, _ = frame_with_open_packet(beats)
    return packets, discarded


def frame_with_open_packet(beats: Iterable[IngressBeat]) -> tuple[list[FramedPacket], int, FramedPacket | None]:
    packets = []
    discarded = 0
    open_packet = None
    for beat in beats:
        if beat.sop:
            if open_packet is not None:
                open_packet.fault = Fault.CUT
                packets.append(open_packet)
            open_packet = FramedPacket(b"", beat.timestamp & TIMESTAMP_MASK, beat.port & 0xF)
        elif open_packet is None:
            discarded += 1
            continue

        chunk = beat.used_bytes()
        open_packet.length += len(chunk)
        # keep only what a trim or a full verdict can store
        if len(open_packet.data) <= MAX_PACKET_BYTES:
            open_packet.data += chunk

        if beat.eop:
            if open_packet.length > MAX_PACKET_BYTES:
                open_packet.fault = Fault.OVERLENGTH
                open_packet.data = open_packet.data[:MAX_PACKET_BYTES]
            packets.append(open_packet)
            open_packet = None
    return packets, discarded, open_packet


# counters

class Counters:
    """values holds the packet counters in register order. The lost counter
    of change lost_count is kept apart, so values keeps its twelve entries."""

    def __init__(self, values: Sequence[int] | None = None, lost: int = 0):
        self.values = list(values) if values is not None else [0] * (3 * CLASSES)
        self.lost = lost

    def increment(self, traffic_class: int, outcome: Outcome) -> None:
        index = 3 * traffic_class + outcome.value
        self.values[index] = (self.values[index] + 1) & COUNTER_MASK

    def add_lost(self, count: int) -> None:
        self.lost = (self.lost + count) & COUNTER_MASK

    def __getitem__(self, name: str) -> int:
        if name == "LOST":
            return self.lost
        return self.values[COUNTER_NAMES.index(name)]

    def as_dict(self) -> dict:
        return {**dict(zip(COUNTER_NAMES, self.values)), "LOST": self.lost}

    def clear(self) -> None:
        self.values = [0] * (3 * CLASSES)
        self.lost = 0

    def snapshot(self, clear: bool = False) -> dict:
        taken = self.as_dict()
        if clear:
            self.clear()
        return taken


# whole block

@dataclass
class PacketResult:
    packet: FramedPacket
    traffic_class: int
    verdict: Verdict
    outcome: Outcome
    stored: bytes = b""
    trailer: bytes | None = None
    beats: list = field(default_factory=list)


@dataclass
class ModelResult:
    packets: list
    beats: list
    trailers: list
    counters: Counters
    discarded_beats: int


@dataclass
class LinkErrorResult(ModelResult):
    started: list = field(default_factory=list)
    lost: list = field(default_factory=list)
    snapshot: dict | None = None


VerdictSource = Verdict | Occupancy | Callable[[FramedPacket, int, int], Verdict]


class EgressShaperModel:
    def __init__(self, config: Config | None = None, counters: Counters | None = None):
        self.config = config or Config.from_registers()
        self.counters = counters or Counters()
        self.snapshot_registers = Counters().as_dict()

    def snapshot(self, clear: bool = False) -> dict:
        self.snapshot_registers = self.counters.snapshot(clear)
        return dict(self.snapshot_registers)

    def read_snapshot(self, register: str | int) -> int:
        """A packet counter or LOST at the last snapshot, by name or offset.
        OCCUPANCY is not modelled."""
        name = register_name(register) if isinstance(register, int) else register
        if name not in self.snapshot_registers:
            raise KeyError(f"not a counter register: {register!r}")
        return self.snapshot_registers[name]

    def reset_core(self) -> None:
        """rst_core_n clears the counters, the lost counter and the snapshot
        registers. The configuration image is kept."""
        self.counters.clear()
        self.snapshot_registers = Counters().as_dict()

    def resolve_verdict(self, source: VerdictSource, packet: FramedPacket) -> Verdict:
        traffic_class = self.config.port_class(packet.port)
        snap = self.config.snap(packet.port)
        if isinstance(source, Verdict):
            return source
        if isinstance(source, Occupancy):
            return admission_verdict(source.smoothed, source.free_cells, source.free_descriptors,
                                     self.config.trim_threshold(traffic_class),
                                     self.config.drop_threshold(traffic_class), snap)
        return source(packet, traffic_class, snap)

    def decide(self, packet: FramedPacket, source: VerdictSource) -> PacketResult:
        traffic_class = self.config.port_class(packet.port)
        snap = self.config.snap(packet.port)
        verdict = self.resolve_verdict(source, packet)

        if packet.fault is not Fault.NONE or verdict is Verdict.DROP:
            outcome = Outcome.DROP
            stored = b""
        elif verdict is Verdict.TRIM and packet.length > snap:
            outcome = Outcome.TRIM
            stored = packet.data[:snap]
        else:
            outcome = Outcome.ADMIT
            stored = packet.data

        self.counters.increment(traffic_class, outcome)
        result = PacketResult(packet, traffic_class, verdict, outcome)
        if outcome is Outcome.DROP:
            return result

        result.stored = stored
        result.trailer = trailer(packet.timestamp, packet.length, len(stored), packet.port,
                                 traffic_class, trimmed=outcome is Outcome.TRIM)
        result.beats = egress_beats(stored, result.trailer, packet.timestamp, packet.port)
        return result

    def run_beats(self, beats: Iterable[IngressBeat], verdicts: Iterable[VerdictSource]) -> ModelResult:
        """verdicts gives one entry for every packet head, in order, cut and
        over-length packets included."""
        packets, discarded = frame(beats)
        results = self.decide_all(packets, verdicts)
        return ModelResult(
            packets=results,
            beats=[beat for result in results for beat in result.beats],
            trailers=[result.trailer for result in results if result.trailer is not None],
            counters=self.counters,
            discarded_beats=discarded,
        )

    def decide_all(self, packets: Iterable[FramedPacket], verdicts: Iterable[VerdictSource]) -> list[PacketResult]:
        sources = iter(verdicts)
        results = []
        for packet in packets:
            try:
                source = next(sources)
            except StopIteration:
                raise ValueError("fewer verdicts than packet heads") from None
            results.append(self.decide(packet, source))
        return results

    def run_link_error(self, beats: Iterable[IngressBeat], verdicts: Iterable[VerdictSource],
                       started: int, beats_sent: int | None = None,
                       snapshot: bool = False, clear: bool = False) -> LinkErrorResult:
        """A link parity error right after beats, which start from an empty
        buffer. verdicts is as for run_beats, for the packets that ended
        before the error.

        Of the admitted and trimmed packets, the first started ones have
        started on the egress. The last of them is on the egress and ends
        truncated after beats_sent beats of stored bytes, or has left whole
        when beats_sent is None. The others were waiting and are added to the
        lost counter. A packet still open at the ingress is dropped whatever
        its verdict. snapshot and clear are the SNAPSHOT bits take and clear
        written in the cycle of the error."""
        packets, discarded, open_packet = frame_with_open_packet(beats)
        results = self.decide_all(packets, verdicts)
        if open_packet is not None:
            open_packet.fault = Fault.CUT
            results.append(self.decide(open_packet, Verdict.DROP))

        leaving = [result for result in results if result.outcome is not Outcome.DROP]
        if not 0 <= started <= len(leaving):
            raise ValueError("more packets started than were admitted or trimmed")
        if beats_sent is not None and started == 0:
            raise ValueError("no packet on the egress to truncate")
        sent = leaving[:started]
        lost = leaving[started:]

        if beats_sent is not None:
            last = sent[-1]
            ending = truncated_egress(last.stored, last.packet.timestamp, last.packet.length,
                                      last.packet.port, last.traffic_class,
                                      last.outcome is Outcome.TRIM, beats_sent)
            last.trailer = ending[-1].data
            last.beats = ending

        # lost packets are added before a snapshot of the same cycle
        self.counters.add_lost(len(lost))
        taken = self.snapshot(clear) if snapshot else None

        return LinkErrorResult(
            packets=results,
            beats=[beat for result in sent for beat in result.beats],
            trailers=[result.trailer for result in sent],
            counters=self.counters,
            discarded_beats=discarded,
            started=sent,
            lost=lost,
            snapshot=taken,
        )

    def run_packets(self, packets: Iterable[Packet]) -> ModelResult:
        packets = list(packets)
        beats = [beat for packet in packets
                 for beat in packet_beats(packet.data, packet.timestamp, packet.port)]
        return self.run_beats(beats, [packet.verdict for packet in packets])


# shaper

def rate_register(gigabits_per_second: float | Fraction, mac_megahertz: int = 700) -> int:
    bytes_per_cycle = Fraction(gigabits_per_second) * 1000 / (8 * mac_megahertz)
    return round(bytes_per_cycle * (1 << FRACTION_BITS))


@dataclass
class ShaperSchedule:
    starts: list
    levels: list


def shaper_schedule(stored_lengths: Sequence[int], rate: int, depth: int,
                    hold: bool | Sequence[bool] | Callable[[int], bool] = False,
                    ready: Sequence[int] | None = None,
                    max_cycles: int = 10_000_000) -> ShaperSchedule:
    """Earliest clk_mac cycle at which each packet may start, counted from the
    first cycle after a clk_mac reset, with out_ready high. levels[t] is the
    bucket level (16 fraction bits) at the start of cycle t.

    A packet is ready at ready[i] and no earlier than the cycle after the
    previous packet's last beat, since the port sends one beat a cycle.
    The start's charge and the cycle's refill are applied together as
    min(B - length + RATE, DEPTH), which is the reading under which a RATE
    of 128.0 never holds a packet back at any DEPTH."""
    if callable(hold):
        held = hold
    elif isinstance(hold, bool):
        held = lambda cycle: hold
    else:
        held = lambda cycle: cycle < len(hold) and bool(hold[cycle])

    ready = list(ready) if ready is not None else [0] * len(stored_lengths)
    ceiling = depth << FRACTION_BITS
    level = 0
    port_free = 0
    starts = []
    levels = []
    cycle = 0
    while len(starts) < len(stored_lengths):
        if cycle >= max_cycles:
            raise RuntimeError("shaper made no progress within max_cycles")
        index = len(starts)
        levels.append(level)
        egress = stored_lengths[index] + TRAILER_BYTES
        charge = 0
        if cycle >= ready[index] and cycle >= port_free and level >= 0 and not held(cycle):
            starts.append(cycle)
            charge = egress << FRACTION_BITS
            port_free = cycle + cells_for(egress)
        level = min(level - charge + rate, ceiling)
        cycle += 1
    levels.append(level)
    return ShaperSchedule(starts, levels)


def burst_bound_violations(starts: Sequence[int], stored_lengths: Sequence[int],
                           rate: int, depth: int) -> list[tuple]:
    """Windows of T clk_mac cycles, from one start to a later one, in which
    the egress bytes started exceed DEPTH + RATE x T + 9,744. Each entry is
    (first packet, last packet, bytes, bound in bytes)."""
    violations = []
    egress = [length + TRAILER_BYTES for length in stored_lengths]
    for first in range(len(starts)):
        total = 0
        for last in range(first, len(starts)):
            if starts[last] < starts[first]:
                raise ValueError("start cycles must not decrease")
            total += egress[last]
            window = starts[last] - starts[first] + 1
            bound = (depth << FRACTION_BITS) + rate * window + (MAX_EGRESS_BYTES << FRACTION_BITS)
            if total << FRACTION_BITS > bound:
                violations.append((first, last, total, Fraction(bound, 1 << FRACTION_BITS)))
    return violations
