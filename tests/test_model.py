import random
import sys
from dataclasses import astuple, fields
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model.code import (GENERATOR, M1, M3, PARITY_ROWS, check_bits, check_bits_by_division,
                        codeword, codeword_ok, encode_row, syndrome)
from model.gf import alpha_power, clmul, degree, evaluate_binary, polymod
from model.interleave import BANKS, LANES, PIECES, delay, reader_of, source_of
from model.ofec_model import (COUNTER_MASK, REVISION, Counters, EncoderModel, read_register, run,
                              sustained_stimulus)
from model.pattern import evenly_spread

BEAT_BITS = 1024
SET_BITS = 888
PAYLOAD_BITS = 111


def coded_sets(records):
    return [record.coded for record in records if record.coded]


def expected_old(sets_by_index, index, row):
    # bit by bit through the map, from the emitted rows
    old = 0
    for bit in range(128):
        source_set, source_row, column = source_of(index, row, bit)
        if source_set >= 0:
            old |= (sets_by_index[source_set].rows[source_row] >> column & 1) << bit
    return old


def accepted_stream(stimulus, records):
    # beats accepted by the gearbox, in order; a beat on the ports in cycle c is decided in c+1
    stream = []
    for cycle, record in enumerate(records):
        if record.accepted:
            stream.append(stimulus[cycle - 1][2])
    return stream


def stream_bits(beats):
    value = 0
    for position, beat in enumerate(beats):
        value |= beat << (BEAT_BITS * position)
    return value


def set_payload(coded):
    return sum(payload << (PAYLOAD_BITS * row) for row, payload in enumerate(coded.payload))


def bursty_stimulus(cycles, seed, busy=0.97):
    rng = random.Random(seed)
    stimulus = []
    for _ in range(cycles):
        valid = rng.random() < busy
        stimulus.append((valid, False, rng.getrandbits(BEAT_BITS) if valid else 0))
    return stimulus


# code

def test_minimal_polynomials_have_their_roots():
    assert degree(M1) == 8 and degree(M3) == 8
    assert evaluate_binary(M1, alpha_power(1)) == 0
    assert evaluate_binary(M3, alpha_power(3)) == 0
    assert M1 != M3


def test_generator_degree_and_divides_x255_minus_1():
    assert GENERATOR == clmul(M1, M3)
    assert degree(GENERATOR) == 16
    assert polymod((1 << 255) | 1, GENERATOR) == 0


def test_parity_matrix_matches_division():
    rng = random.Random(3)
    assert len(PARITY_ROWS) == 16
    for _ in range(500):
        info = rng.getrandbits(239)
        assert check_bits(info) == check_bits_by_division(info)
    for position in range(239):
        assert check_bits(1 << position) == polymod(1 << (16 + position), GENERATOR)


def test_encoded_row_is_codeword_and_single_errors_show():
    rng = random.Random(4)
    for _ in range(50):
        old, payload = rng.getrandbits(128), rng.getrandbits(111)
        row = encode_row(old, payload)
        assert row & ((1 << 111) - 1) == payload
        word = codeword(old, row)
        assert codeword_ok(word)
        flipped = word ^ (1 << rng.randrange(255))
        assert syndrome(flipped, 1) != 0


# code and interleave over emitted sets

def test_every_emitted_codeword_checks():
    stimulus = sustained_stimulus(420, phase=0, seed=11)
    sets = coded_sets(run(stimulus))
    assert len(sets) >= 400
    by_index = {coded.index: coded for coded in sets}
    assert sorted(by_index) == list(range(len(sets)))

    for coded in sets:
        for row in range(8):
            old = expected_old(by_index, coded.index, row)
            assert coded.old[row] == old
            assert coded.rows[row] == (coded.data >> (128 * row)) & ((1 << 128) - 1)
            word = codeword(old, coded.rows[row])
            assert syndrome(word, 1) == 0
            assert syndrome(word, 3) == 0
            assert word.bit_count() % 2 == 0


def test_sets_pack_the_accepted_stream():
    stimulus = sustained_stimulus(300, phase=40, seed=12)
    records = run(stimulus)
    stream = stream_bits(accepted_stream(stimulus, records))
    for coded in coded_sets(records):
        assert set_payload(coded) == (stream >> (SET_BITS * coded.index)) & ((1 << SET_BITS) - 1)
        assert coded.bstart == (coded.index % 2 == 0)


def test_single_beat_takes_nine_cycles():
    model = EncoderModel()
    records = [model.step(cycle == 2, False, 0x5A5A if cycle == 2 else 0) for cycle in range(20)]
    sets = coded_sets(records)
    assert len(sets) == 1
    assert sets[0].cycle == 11 and sets[0].latency == 9
    assert sets[0].payload[0] == 0x5A5A


# admitted workload

def test_pattern_has_111_beats_in_every_window():
    for phase in range(128):
        pattern = evenly_spread(384, phase)
        for start in range(0, 256, 17):
            assert sum(pattern[start:start + 128]) == 111
        assert not any(not a and not b for a, b in zip(pattern, pattern[1:]))


def throughput_and_latency(phase, cycles=1400):
    records = run(sustained_stimulus(cycles, phase, seed=phase))
    assert records[-1].counters.dropped == 0

    startup = max(record.cycle for record in records if not record.row_valid) + 1
    windows = []
    for start in range(startup, cycles - 128 + 1, 128):
        coded_bits = 1024 * sum(record.row_valid for record in records[start:start + 128])
        windows.append(coded_bits / 128)
    worst = max(coded.latency for coded in coded_sets(records))
    return startup, windows, worst


@pytest.mark.parametrize("phase", [0, 7, 8, 22, 37, 64, 97, 112, 127])
def test_sustained_workload(phase):
    startup, windows, worst = throughput_and_latency(phase)
    print(f"phase {phase}: start-up {startup} cycles, worst latency {worst} cycles, "
          f"{min(windows):.0f} coded bits per cycle over {len(windows)} windows")
    assert startup <= 32
    assert len(windows) >= 8
    assert all(bits == 1024 for bits in windows)
    assert worst <= 12


def test_latency_bound_holds_for_every_phase():
    worst = {phase: throughput_and_latency(phase, cycles=400)[2] for phase in range(128)}
    print("worst latency by phase:", worst)
    assert max(worst.values()) <= 12


# bursts and drops

@pytest.mark.parametrize("seed,busy", [(21, 1.0), (22, 0.97), (23, 0.9)])
def test_bursts_drop_and_count(seed, busy):
    stimulus = bursty_stimulus(600, seed, busy)
    records = run(stimulus, drain=12)
    offered = sum(valid for valid, _, _ in stimulus)

    drops = sum(record.dropped for record in records)
    accepts = sum(record.accepted for record in records)
    assert drops > 0
    assert records[-1].counters.dropped == drops
    assert records[-1].counters.accepted == accepts
    assert accepts + drops == offered

    for record in records:
        if record.dropped:
            assert record.level_after_set > 2784
        if record.accepted:
            assert record.level_after_set <= 3 * BEAT_BITS

    stream = stream_bits(accepted_stream(stimulus + [(False, False, 0)] * 12, records))
    sets = coded_sets(records)
    assert len(sets) == accepts * BEAT_BITS // SET_BITS
    assert records[-1].counters.encoded == len(sets)
    for coded in sets:
        assert set_payload(coded) == (stream >> (SET_BITS * coded.index)) & ((1 << SET_BITS) - 1)


def test_enable_low_ignores_beats():
    stimulus = bursty_stimulus(100, 31, 1.0)
    records = run(stimulus, enable=False)
    assert not any(record.accepted or record.dropped or record.row_valid for record in records)
    assert records[-1].counters.accepted == 0 and records[-1].counters.dropped == 0


# alignment

def aligned_stimulus(beats, sof_at, seed, lead=0):
    """Evenly spread beats, sof on the beats whose number is in sof_at; lead beats before them."""
    rng = random.Random(seed)
    pattern = evenly_spread(3 * (beats + lead) // 2 + 8, 0)
    stimulus, number = [], -lead
    for carries in pattern:
        if carries and number < beats:
            stimulus.append((True, number in sof_at, rng.getrandbits(BEAT_BITS)))
            number += 1
        else:
            stimulus.append((False, False, 0))
    return stimulus


def test_align_locks_on_first_sof():
    stimulus = aligned_stimulus(400, {0, 111, 222, 333}, seed=41, lead=5)
    records = run(stimulus, align=True, drain=12)

    first_accept = next(record.cycle for record in records if record.accepted)
    assert stimulus[first_accept - 1][1]
    assert not any(record.locked for record in records[:first_accept])
    assert all(record.locked for record in records[first_accept:])
    assert not any(record.dropped for record in records)
    assert records[-1].counters.slips == 0
    assert records[-1].counters.accepted == 400

    sets = coded_sets(records)
    assert sets[0].index == 0 and sets[0].bstart
    assert sets[0].payload[0] == stimulus[first_accept - 1][2] & ((1 << PAYLOAD_BITS) - 1)
    assert [coded.index for coded in sets] == list(range(len(sets)))


def test_slip_with_relock_restarts_at_the_beat():
    stimulus = aligned_stimulus(400, {0, 111, 150, 261, 372}, seed=42)
    records = run(stimulus, align=True, relock=True, drain=12)
    assert records[-1].counters.slips == 1
    assert records[-1].counters.dropped == 0

    slip = next(record for record in records if record.slip)
    assert slip.relocked and slip.accepted
    slip_beat = stimulus[slip.cycle - 1][2]
    sets = coded_sets(records)
    restart = next(position for position, coded in enumerate(sets) if position and coded.index == 0)
    assert sets[restart].bstart
    assert sets[restart].payload[0] == slip_beat & ((1 << PAYLOAD_BITS) - 1)

    # every set before the restart comes from beats ahead of the slip beat
    beats_ahead = sum(record.accepted for record in records[:slip.cycle])
    assert restart <= beats_ahead * BEAT_BITS // SET_BITS
    after = accepted_stream(stimulus, records)[beats_ahead:]
    stream = stream_bits(after)
    for coded in sets[restart:]:
        assert set_payload(coded) == (stream >> (SET_BITS * coded.index)) & ((1 << SET_BITS) - 1)


def test_slip_without_relock_only_counts():
    stimulus = aligned_stimulus(400, {0, 111, 150, 222, 261, 333}, seed=43)
    records = run(stimulus, align=True, relock=False, drain=12)
    assert records[-1].counters.slips == 2
    assert not any(record.relocked for record in records)
    sets = coded_sets(records)
    assert [coded.index for coded in sets] == list(range(len(sets)))
    assert records[-1].counters.accepted == 400


# restart

def restart_run(restart_by_align):
    rng = random.Random(51)
    model = EncoderModel()
    records = []
    sof_sent = False
    for cycle, carries in enumerate(evenly_spread(700, 3)):
        data = rng.getrandbits(BEAT_BITS) if carries else 0
        if restart_by_align:
            # sof on the first beat after the change, so the gearbox locks at once
            sof = carries and cycle >= 250 and not sof_sent
            sof_sent |= sof
            records.append(model.step(carries, sof, data, enable=True, align=cycle >= 250))
        else:
            records.append(model.step(carries, False, data, enable=not 250 <= cycle < 254))
    assert not any(record.slip for record in records)
    return records


@pytest.mark.parametrize("restart_by_align", [False, True])
def test_restart_zeroes_the_history(restart_by_align):
    sets = coded_sets(restart_run(restart_by_align))
    restart = next(position for position, coded in enumerate(sets) if position and coded.index == 0)
    assert sets[restart - 1].index > 128
    assert sets[restart].bstart

    # every piece is zero until its own source set exists in the new run, then it is that set's
    new_run = {coded.index: coded for coded in sets[restart:]}
    zeroed = 0
    for coded in sets[restart:restart + 130]:
        for row in range(8):
            assert coded.old[row] == expected_old(new_run, coded.index, row)
            zeroed += sum(source_of(coded.index, row, bit)[0] < 0 for bit in range(128))
            assert codeword_ok(codeword(coded.old[row], coded.rows[row]))
    assert sets[restart].old == [0] * 8
    assert sets[restart + 116].old[0] != 0
    assert zeroed == 8 * 128 * sum(delay(lane, bank) + piece for lane in range(LANES)
                                   for bank in range(BANKS) for piece in range(PIECES)) // 64


def test_reset_loses_sets_in_flight_and_clears_counters():
    stimulus = sustained_stimulus(400, phase=9, seed=61)
    stimulus[215] = (True, False, 1)
    stimulus[216] = (True, False, 2)
    model = EncoderModel()
    records = []
    for cycle, (valid, sof, data) in enumerate(stimulus):
        records.append(model.step(valid, sof, data, reset=200 <= cycle < 216))

    after = records[216:]
    assert records[215].counters.accepted == 0 and records[216].counters.encoded == 0
    assert not any(record.row_valid for record in records[201:220])
    first = next(record.coded for record in after if record.coded)
    assert first.index == 0 and first.bstart
    assert all(old == 0 for old in first.old)
    assert first.payload[0] == 2
    assert first.earliest_cycle == 216
    assert not records[216].accepted and records[217].accepted


# counters and snapshots

COUNTER_NAMES = [counter.name for counter in fields(Counters)]


def counted_events(records):
    return Counters(sum(record.accepted for record in records), sum(record.row_valid for record in records),
                    sum(record.dropped for record in records), sum(record.slip for record in records))


def counter_stimulus(name):
    # slips come from an aligned stream, the other three from a burst that overruns the buffer
    if name == "slips":
        return aligned_stimulus(400, {0, 111, 150, 222, 261, 333}, seed=43), {"align": True, "relock": False}
    return bursty_stimulus(400, 71, 1.0), {}


def test_snapshot_copies_and_restarts_the_counters():
    stimulus = bursty_stimulus(600, 72, 1.0)
    plain = run(stimulus, drain=12)
    records = run(stimulus, drain=12, snapshots={300})

    taken = records[300]
    assert [record.cycle for record in records if record.snapshot is not None] == [300]
    assert taken.snapshot == plain[299].counters == counted_events(records[:300])
    assert min(astuple(taken.snapshot)[:3]) > 0
    assert taken.counters == counted_events(records[300:301])
    assert records[-1].counters == counted_events(records[300:])
    assert records[-1].counters != plain[-1].counters
    assert [record.coded for record in records] == [record.coded for record in plain]


@pytest.mark.parametrize("name", COUNTER_NAMES)
def test_event_in_the_snapshot_cycle_counts_once(name):
    stimulus, options = counter_stimulus(name)
    plain = run(stimulus, drain=12, **options)
    cycle = next(record.cycle for record in plain[100:] if getattr(counted_events([record]), name))
    records = run(stimulus, drain=12, snapshots={cycle}, **options)

    before = getattr(records[cycle].snapshot, name)
    assert before == getattr(plain[cycle - 1].counters, name)
    assert getattr(records[cycle].counters, name) == 1
    assert before + getattr(records[-1].counters, name) == getattr(plain[-1].counters, name)


@pytest.mark.parametrize("name", COUNTER_NAMES)
def test_counter_holds_at_all_ones(name):
    stimulus, options = counter_stimulus(name)
    plain = run(stimulus, drain=12, **options)
    assert getattr(plain[-1].counters, name) >= 2

    model = EncoderModel()
    setattr(model.counters, name, COUNTER_MASK - 1)
    records = run(stimulus, drain=12, model=model, **options)
    for record, reference in zip(records, plain):
        expected = min(COUNTER_MASK - 1 + getattr(reference.counters, name), COUNTER_MASK)
        assert getattr(record.counters, name) == expected
        for other in COUNTER_NAMES:
            if other != name:
                assert getattr(record.counters, other) == getattr(reference.counters, other)
    assert getattr(records[-1].counters, name) == COUNTER_MASK

    taken = model.step(False, False, 0, snapshot=True, **options)
    assert getattr(taken.snapshot, name) == COUNTER_MASK
    assert taken.counters == counted_events([taken])

    setattr(model.counters, name, COUNTER_MASK)
    model.step(False, False, 0, reset=True, **options)
    assert getattr(model.step(False, False, 0, **options).counters, name) == 0


def test_snapshots_add_up_to_the_total():
    stimulus = bursty_stimulus(600, 73, 1.0)
    snapshots = {200, 201, 202, 599} | set(random.Random(74).sample(range(612), 40))
    plain = run(stimulus, drain=12)
    records = run(stimulus, drain=12, snapshots=snapshots)

    copies = [record for record in records if record.snapshot is not None]
    assert [record.cycle for record in copies] == sorted(snapshots)
    assert records[201].snapshot == counted_events(records[200:201])
    assert records[202].snapshot == counted_events(records[201:202])
    previous = 0
    for record in copies:
        assert record.snapshot == counted_events(records[previous:record.cycle])
        previous = record.cycle

    intervals = [astuple(record.snapshot) for record in copies] + [astuple(records[-1].counters)]
    assert Counters(*map(sum, zip(*intervals))) == plain[-1].counters == counted_events(plain)
    assert min(astuple(plain[-1].counters)[:3]) > 0


# registers

def test_revision_reads_metal_0_on_base_5():
    assert REVISION == 0x0000_0500
    for address in range(0x020, 0x024):
        assert read_register(address) == REVISION


def test_revision_is_decoded_in_full():
    neighbours = sorted(0x020 ^ 1 << bit for bit in range(2, 12))
    assert neighbours == [0x000, 0x024, 0x028, 0x030, 0x060, 0x0A0, 0x120, 0x220, 0x420, 0x820]
    for address in neighbours[1:]:
        assert read_register(address) == 0
    assert all(read_register(address) == 0 for address in range(0x024, 0x1000))
    for address in range(0x000, 0x020, 4):
        with pytest.raises(ValueError, match="hclk side"):
            read_register(address)
    with pytest.raises(ValueError, match="haddr"):
        read_register(0x1020)


# interleave map

def column_group_source(set_index, row, old_bit):
    # the map before design review R2-1, the bad input of the sharing check
    group, half = divmod(row, 2)
    lane, bit = divmod(old_bit, 32)
    return set_index - (8 + 7 * (4 * group + lane)), 2 * lane + half, 32 * group + bit


def map_readers(source_map, sets):
    readers = {}
    for index in range(sets):
        for row in range(8):
            for bit in range(128):
                readers.setdefault(source_map(index, row, bit), []).append((index, row, bit))
    return readers


def most_shared_bits(source_map, sets=256):
    shared = {}
    for (source_set, source_row, _), readers in map_readers(source_map, sets).items():
        for reader_set, reader_row, _ in readers:
            pair = ((source_set, source_row), (reader_set, reader_row))
            shared[pair] = shared.get(pair, 0) + 1
    return max(shared.values())


def test_piece_delays_are_distinct():
    for lane in range(LANES):
        delays = sorted(delay(lane, bank) + piece for bank in range(BANKS) for piece in range(PIECES))
        assert len(set(delays)) == 16
        assert delays[0] >= 8
    assert max(delay(lane, bank) for lane in range(LANES) for bank in range(BANKS)) + PIECES - 1 == 116


def test_every_stored_bit_lies_in_two_codewords():
    readers = map_readers(source_of, 256)
    for source_set in range(0, 256 - 116):
        for row in range(8):
            for column in range(128):
                found = readers.get((source_set, row, column), [])
                assert len(found) == 1
                assert found[0] == reader_of(source_set, row, column)
                assert found[0][0] > source_set


def test_codewords_share_at_most_one_bit():
    worst = most_shared_bits(source_of)
    assert worst <= 1, f"two codewords share {worst} bits"


def test_sharing_check_fails_on_the_column_group_map():
    assert most_shared_bits(column_group_source) == 32


# testbench cases

def test_cases_match_the_generator():
    sys.path.insert(0, str(Path(__file__).resolve().parent / "cases"))
    from make_cases import CASES, HERE, make_case

    for name in CASES:
        inputs, rows = make_case(name)
        assert (HERE / f"{name}_in.hex").read_text() == inputs
        assert (HERE / f"{name}_rows.hex").read_text() == rows
