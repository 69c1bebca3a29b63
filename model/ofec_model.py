import argparse
import random
from dataclasses import astuple, dataclass, field

from .code import PAYLOAD_BITS, ROW_BITS, encode_row
from .gearbox import BEAT_BITS, BLOCK_BEATS, Beat, Gearbox
from .interleave import ROWS_PER_SET, old_halves
from .pattern import evenly_spread

HISTORY_SETS = 128
COUNTER_MASK = (1 << 32) - 1
PAYLOAD_MASK = (1 << PAYLOAD_BITS) - 1

# cycles from the set valid register to the output port register
LANE_TO_PORT = 5


@dataclass
class CodedSet:
    index: int
    bstart: bool
    data: int
    rows: list
    old: list
    payload: list
    earliest_cycle: int
    emit_cycle: int
    cycle: int = 0

    @property
    def latency(self):
        return self.cycle - self.earliest_cycle


@dataclass
class Counters:
    accepted: int = 0
    encoded: int = 0
    dropped: int = 0
    slips: int = 0

    def counted(self, events):
        return Counters(*(min(count + int(event), COUNTER_MASK)
                          for count, event in zip(astuple(self), astuple(events))))


@dataclass
class Cycle:
    cycle: int
    row_valid: bool
    row_bstart: bool
    row_data: int
    coded: CodedSet | None
    accepted: bool
    dropped: bool
    slip: bool
    relocked: bool
    emitted: bool
    level_after_set: int
    locked: bool
    counters: Counters = field(default_factory=Counters)
    snapshot: Counters | None = None


class Lanes:
    """The four lanes as one: they share the set count and see every set on the same adv edge."""

    def __init__(self):
        self.set_count = 0
        self.history = {}

    def encode(self, payload_set):
        if payload_set.restart:
            self.set_count = 0
            self.history.clear()

        index = self.set_count
        payload = [(payload_set.data >> (PAYLOAD_BITS * row)) & PAYLOAD_MASK for row in range(ROWS_PER_SET)]
        old = old_halves(index, self.history)
        rows = [encode_row(old[row], payload[row]) for row in range(ROWS_PER_SET)]

        self.history[index] = rows
        self.history.pop(index - HISTORY_SETS, None)
        self.set_count += 1

        data = 0
        for row, value in enumerate(rows):
            data |= value << (ROW_BITS * row)
        return CodedSet(index, index % 2 == 0, data, rows, old, payload,
                        payload_set.earliest_cycle, payload_set.emit_cycle)


class EncoderModel:
    def __init__(self):
        self.cycle = 0
        self.row_bstart = False
        self.row_data = 0
        self._clear()

    def _clear(self):
        self.station = None
        self.gearbox = Gearbox()
        self.lanes = Lanes()
        self.in_flight = []
        self.counters = Counters()

    def step(self, valid, sof, data, enable=True, align=False, relock=True, reset=False, snapshot=False):
        cycle = self.cycle

        # output port register
        coded = None
        if self.in_flight and self.in_flight[0].cycle == cycle:
            coded = self.in_flight.pop(0)
            self.row_bstart = coded.bstart
            self.row_data = coded.data

        gear = self.gearbox.step(self.station, enable, align, relock, cycle)

        # lanes load pay_q on adv
        if gear.set_out is not None:
            result = self.lanes.encode(gear.set_out)
            result.cycle = cycle + LANE_TO_PORT
            self.in_flight.append(result)

        # counters
        copy = None
        if snapshot:
            copy = self.counters
            self.counters = Counters()
        events = Counters(gear.accepted, coded is not None, gear.dropped, gear.slip)
        self.counters = self.counters.counted(events)

        record = Cycle(cycle, coded is not None, self.row_bstart, self.row_data, coded,
                       gear.accepted, gear.dropped, gear.slip, gear.relocked, gear.emitted,
                       gear.level_after_set, gear.locked, Counters(**vars(self.counters)), copy)

        # input station
        self.station = Beat(data, sof, cycle) if valid else None

        if reset:
            self._clear()
            self.row_bstart = False
            self.row_data = 0
        self.cycle += 1
        return record


# register map by haddr[11:2]
REGISTERS = ("MODE", "BLOCK_ALIGN", "STATUS", "SNAPSHOT", "ACCEPTED", "ENCODED", "DROPPED", "SLIPS", "REVISION")
REVISION = 0x0000_0500


def read_register(address):
    """Read data at a byte address, for the registers that hold no hclk-side state: REVISION, and 0 at
    every address that the map does not list. The other registers raise, since the model has no hclk side."""
    if not 0 <= address <= 0xFFF:
        raise ValueError(f"address {address:#x} is not on haddr[11:0]")
    index = address >> 2
    if index >= len(REGISTERS):
        return 0
    if REGISTERS[index] == "REVISION":
        return REVISION
    raise ValueError(f"{REGISTERS[index]} is held on the hclk side, which the model leaves out")


def sustained_stimulus(cycles, phase, seed=1):
    rng = random.Random(seed)
    stimulus = []
    beats = 0
    for carries in evenly_spread(cycles, phase):
        if carries:
            stimulus.append((True, beats % BLOCK_BEATS == 0, rng.getrandbits(BEAT_BITS)))
            beats += 1
        else:
            stimulus.append((False, False, 0))
    return stimulus


def run(stimulus, enable=True, align=False, relock=True, drain=0, model=None, snapshots=()):
    model = model or EncoderModel()
    stimulus = list(stimulus) + [(False, False, 0)] * drain
    return [model.step(valid, sof, data, enable, align, relock, snapshot=model.cycle in snapshots)
            for valid, sof, data in stimulus]


def main():
    parser = argparse.ArgumentParser(description="run the encoder model on the evenly spread pattern")
    parser.add_argument("--phase", type=int, default=0)
    parser.add_argument("--cycles", type=int, default=2000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    records = run(sustained_stimulus(args.cycles, args.phase, args.seed))
    sets = [record.coded for record in records if record.coded]
    print(f"phase {args.phase}: {len(sets)} sets in {args.cycles} cycles, "
          f"accepted {records[-1].counters.accepted}, dropped {records[-1].counters.dropped}")
    print(f"latency: min {min(s.latency for s in sets)}, max {max(s.latency for s in sets)} cycles")


if __name__ == "__main__":
    main()
