from collections import deque
from dataclasses import dataclass

BEAT_BITS = 1024
SET_BITS = 888
BLOCK_BEATS = 111
ENTRIES = 4
BEAT_MASK = (1 << BEAT_BITS) - 1
SET_MASK = (1 << SET_BITS) - 1


@dataclass
class Beat:
    data: int
    sof: bool
    cycle: int


@dataclass
class PayloadSet:
    data: int
    restart: bool
    earliest_cycle: int
    emit_cycle: int


@dataclass
class GearboxCycle:
    set_out: PayloadSet | None
    emitted: bool = False
    accepted: bool = False
    dropped: bool = False
    slip: bool = False
    relocked: bool = False
    level_after_set: int = 0
    locked: bool = False


class Gearbox:
    def __init__(self):
        self.entries = deque()
        self.offset = 0
        self.enable_q = False
        self.align_q = False
        self.locked = False
        self.stream_beats = 0
        self.restart_pending = False
        self.packing = None
        self.output = None

    def level(self):
        return BEAT_BITS * len(self.entries) - self.offset

    def _empty(self):
        self.entries.clear()
        self.offset = 0

    def _restart(self):
        self._empty()
        self.locked = False
        self.stream_beats = 0
        self.restart_pending = True

    def _take_set(self, cycle):
        first = self.entries[0]
        window = first.data
        if len(self.entries) > 1:
            window |= self.entries[1].data << BEAT_BITS
        taken = PayloadSet((window >> self.offset) & SET_MASK, self.restart_pending, first.cycle, cycle)
        self.restart_pending = False

        self.offset += SET_BITS
        while self.offset >= BEAT_BITS:
            self.entries.popleft()
            self.offset -= BEAT_BITS
        return taken

    def _accept(self, beat):
        self.entries.append(beat)
        self.stream_beats += 1

    def step(self, beat, enable, align, relock, cycle):
        """One cycle: beat is the input station's content (or None); registers update at the end."""
        result = GearboxCycle(set_out=self.output)
        taken = None
        discard_packing = False

        if not enable:
            self._empty()
            self.locked = False
        else:
            if not self.enable_q or align != self.align_q:
                self._restart()
                restarted = True
            else:
                restarted = False

            # alignment check ahead of the drop decision
            if beat is not None and align and self.locked and beat.sof:
                if self.stream_beats % BLOCK_BEATS != 0:
                    result.slip = True
                    result.relocked = relock

            # no set leaves in a restart cycle, its bits belong to the old stream
            if result.relocked:
                self._restart()
                self.locked = True
                discard_packing = True
            elif not restarted and self.level() >= SET_BITS:
                taken = self._take_set(cycle)
                result.emitted = True
            result.level_after_set = self.level()

            if beat is not None:
                if result.relocked:
                    self._accept(beat)
                    result.accepted = True
                elif align and not self.locked:
                    if beat.sof:
                        self.locked = True
                        self._accept(beat)
                        result.accepted = True
                elif len(self.entries) <= ENTRIES - 1:
                    self._accept(beat)
                    result.accepted = True
                else:
                    result.dropped = True

        # packing and output registers
        self.output = None if discard_packing else self.packing
        self.packing = taken
        self.enable_q = enable
        self.align_q = align
        result.locked = self.locked
        return result
