import io
import struct
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model import engine_model as em  # noqa: E402
from model import fp32  # noqa: E402


def f(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def row(*pairs):
    return [(column, f(value)) for column, value in pairs]


def descriptor(pivot, pivot_length, *targets):
    return em.encode_descriptor(pivot, pivot_length, list(targets))


ZERO = 0x00000000
MINUS_ZERO = 0x80000000


# ENTRIES AND BEATS

def test_entry_layout():
    assert em.pack_entry(0x1234, 0xDEADBEEF) == 0x1234DEADBEEF
    assert em.unpack_entry(0x1234DEADBEEF) == (0x1234, 0xDEADBEEF)


def test_beats_of_seven_entries():
    entries = [(i, 0x3F800000 + i) for i in range(7)]
    beats = em.pack_beats(entries)
    assert [mask for _, mask in beats] == [0x1F, 0x03]
    first, _ = beats[0]
    assert (first >> 192) & ((1 << 48) - 1) == em.pack_entry(4, 0x3F800004)
    assert first >> 240 == 0
    second, _ = beats[1]
    assert second & ((1 << 48) - 1) == em.pack_entry(5, 0x3F800005)
    assert second >> 96 == 0
    assert em.unpack_beats([data for data, _ in beats], 7) == entries


def test_full_row_takes_26_beats():
    assert em.beat_count(128) == 26
    assert em.beat_count(125) == 25
    assert em.beat_count(1) == 1
    assert len(em.pack_beats([(i, 0) for i in range(128)])) == 26


def test_row_addresses_wrap():
    assert em.row_address(0, 3) == 3 * 1024
    assert em.row_address(0xFFFFFC00, 1) == 0
    writes = em.row_writes(0x10000, 2, [(i, 0) for i in range(6)])
    assert [(address, mask) for address, _, mask in writes] == [(0x10800, 0x1F), (0x10820, 0x01)]


# DESCRIPTORS

def test_descriptor_fields():
    words = descriptor(0x12345, 17, (0xABCDE, 128), (7, 1))
    assert words == [(17 << 20) | 0x12345, (128 << 20) | 0xABCDE, (1 << 20) | 7]
    parsed = em.parse_descriptor([word | (0xFFFFFFFFF << 28) for word in words])
    assert (parsed.pivot, parsed.pivot_length) == (0x12345, 17)
    assert parsed.targets == [(0xABCDE, 128), (7, 1)]
    assert parsed.rejected is None


@pytest.mark.parametrize("words, reason", [
    ([(4 << 20) | 1], "no target"),
    (descriptor(1, 4, *[(10 + i, 4) for i in range(13)]), "too many targets"),
    (descriptor(1, 0, (2, 4)), "length out of range"),
    (descriptor(1, 129, (2, 4)), "length out of range"),
    (descriptor(1, 4, (2, 4), (3, 0)), "length out of range"),
    (descriptor(1, 4, (2, 255)), "length out of range"),
    (descriptor(1, 4, (2, 4), (3, 4), (2, 4)), "target named twice"),
    (descriptor(1, 4, (2, 4), (1, 4)), "pivot named as a target"),
])
def test_rejections(words, reason):
    assert em.parse_descriptor(words).rejected == reason


def test_twelve_targets_and_full_lengths_accepted():
    words = descriptor(1, 128, *[(10 + i, 128) for i in range(12)])
    assert em.parse_descriptor(words).rejected is None


def test_rejected_descriptor_changes_nothing():
    memory = {1: row((0, 1.0), (1, 1.0)), 2: row((0, 1.0), (1, 5.0))}
    engine = em.execute(memory, [descriptor(1, 2, (2, 2), (2, 2))])
    assert engine.memory == memory
    assert engine.counters["ERR_DESC"] == 1
    assert engine.counters["DESC_DONE"] == 0
    assert engine.counters["ROWS_DONE"] == 0
    assert engine.trace == [0x30000001]


# MERGE

def test_merge_hand_case():
    # r = 1/2, m = 1 * r = 1/2
    pivot = row((3, 2.0), (5, 4.0), (9, 1.0))
    target = row((3, 1.0), (5, 3.0), (7, 5.0))
    engine = em.execute({1: pivot, 2: target}, [descriptor(1, 3, (2, 3))])
    assert engine.memory[2] == row((5, 1.0), (7, 5.0), (9, -0.5))
    assert engine.memory[1] == pivot
    assert engine.trace == [0x10300002, 0x40000001]
    assert engine.counters["ROWS_DONE"] == 1
    assert engine.counters["DESC_DONE"] == 1


def test_exact_cancellation_keeps_entry():
    pivot = row((0, 1.0), (4, 2.0))
    target = row((0, 1.0), (4, 2.0))
    engine = em.execute({1: pivot, 2: target}, [descriptor(1, 2, (2, 2))])
    assert engine.memory[2] == [(4, ZERO), (4, f(2.0))]
    assert engine.length(2) == 1


def test_target_only_entries_copied_bit_for_bit():
    pivot = row((0, 1.0), (8, 1.0))
    target = [(0, f(1.0)), (2, 0x00000001), (3, 0x7F800001), (5, MINUS_ZERO)]
    engine = em.execute({1: pivot, 2: target}, [descriptor(1, 2, (2, 4))])
    assert engine.memory[2] == [(2, 0x00000001), (3, 0x7F800001), (5, MINUS_ZERO), (8, f(-1.0))]


@pytest.mark.parametrize("value", [ZERO, MINUS_ZERO, 0x00000005])
def test_fill_in_uses_positive_zero(value):
    # fms(+0, m, p) with m * p = +0 gives +0 - (+0) = +0, where -0 would give -0
    pivot = [(0, f(1.0)), (6, value)]
    target = row((0, 2.0))
    engine = em.execute({1: pivot, 2: target}, [descriptor(1, 2, (2, 1))])
    assert engine.memory[2] == [(6, ZERO)]


def test_multiply_subtract_is_fused():
    # m = 1 + 2^-23 and p = 1 + 2^-23, so m * p = 1 + 2^-22 + 2^-46 is not representable
    pivot = [(0, f(1.0)), (1, 0x3F800001)]
    target = [(0, 0x3F800001), (1, 0x3F800002)]
    engine = em.execute({1: pivot, 2: target}, [descriptor(1, 2, (2, 2))])
    assert engine.memory[2] == [(1, 0xA8800000), (1, 0x3F800002)]


def test_multiplier_uses_rounded_reciprocal():
    # recip(3) = 0x3EAAAAAB, and 3 * 0x3EAAAAAB rounds to exactly 1
    assert fp32.recip(f(3.0)) == (0x3EAAAAAB, 0)
    pivot = row((0, 3.0), (1, 6.0))
    target = row((0, 3.0), (1, 5.0))
    engine = em.execute({1: pivot, 2: target}, [descriptor(1, 2, (2, 2))])
    assert engine.memory[2][:engine.length(2)] == row((1, -1.0))


def test_pivot_of_one_entry_copies_target_tail():
    pivot = row((2, 4.0))
    target = row((2, 1.0), (3, 7.0), (9, -2.0))
    engine = em.execute({1: pivot, 2: target}, [descriptor(1, 1, (2, 3))])
    assert engine.memory[2] == row((3, 7.0), (9, -2.0), (9, -2.0))
    assert engine.length(2) == 2


def test_empty_result_writes_nothing():
    memory = {1: row((2, 4.0)), 2: row((2, 1.0))}
    engine = em.execute(memory, [descriptor(1, 1, (2, 1))])
    assert engine.memory == memory
    assert engine.length(2) == 0
    assert engine.trace == [0x10000002, 0x40000001]
    assert engine.outcomes[0].results[0].written is False


def test_lead_error_leaves_target_unchanged():
    pivot = row((3, 2.0), (5, 4.0))
    good = row((3, 2.0), (5, 4.0))
    bad = row((4, 1.0), (5, 3.0))
    engine = em.execute({1: pivot, 2: bad, 3: good}, [descriptor(1, 2, (2, 2), (3, 2))])
    assert engine.memory[2] == bad
    assert engine.memory[3] == [(5, ZERO), (5, f(4.0))]
    assert engine.counters["ERR_LEAD"] == 1
    assert engine.counters["ROWS_DONE"] == 2
    assert engine.trace == [0x20000002, 0x10100003, 0x40000001]


@pytest.mark.parametrize("lead", [ZERO, MINUS_ZERO, 0x00000001, 0x807FFFFF, 0x7F800000, 0xFF800000, 0x7FC00000])
def test_pivot_error_leaves_every_target(lead):
    pivot = [(0, lead), (1, f(1.0))]
    memory = {1: pivot, 2: row((0, 1.0), (1, 1.0)), 3: row((5, 1.0), (6, 1.0))}
    engine = em.execute(memory, [descriptor(1, 2, (2, 2), (3, 2))])
    assert engine.memory == memory
    assert engine.counters["ERR_PIVOT"] == 1
    assert engine.counters["ERR_LEAD"] == 0
    assert engine.counters["ROWS_DONE"] == 2
    assert engine.counters["DESC_DONE"] == 1
    assert engine.trace == [0x20100002, 0x20100003, 0x40000001]


def test_overflow_writes_first_128_entries():
    pivot = [(0, f(1.0))] + [(c, f(1.0)) for c in range(1, 101)]
    target = [(0, f(1.0))] + [(c, f(2.0)) for c in range(101, 130)]
    assert len(pivot) - 1 + len(target) - 1 == 129
    engine = em.execute({1: pivot, 2: target}, [descriptor(1, 101, (2, 30))])
    result = engine.outcomes[0].results[0]
    assert (result.length, result.error) == (128, em.ERROR_OVERFLOW)
    assert engine.memory[2] == [(c, f(-1.0)) for c in range(1, 101)] + [(c, f(2.0)) for c in range(101, 129)]
    assert engine.counters["ERR_OVERFLOW"] == 1
    assert engine.trace == [0x20200002, 0x40000001]


def test_result_of_exactly_128_is_not_an_overflow():
    pivot = [(0, f(1.0))] + [(c, f(1.0)) for c in range(1, 101)]
    target = [(0, f(1.0))] + [(c, f(2.0)) for c in range(101, 129)]
    engine = em.execute({1: pivot, 2: target}, [descriptor(1, 101, (2, 29))])
    assert engine.outcomes[0].results[0].error == em.ERROR_NONE
    assert engine.trace[0] == 0x18000002


# SEQUENTIAL EXECUTION

def test_chain_reads_updated_pivot():
    memory = {
        0xA: row((0, 1.0), (1, 1.0)),
        0xB: row((0, 2.0), (1, 3.0), (2, 1.0)),
        0xC: row((1, 4.0), (2, 4.0)),
    }
    # B' = [(1, 3 - 2*1), (2, 1)]; then C' = [(2, 4 - 4*1)]
    engine = em.execute(memory, [descriptor(0xA, 2, (0xB, 3)), descriptor(0xB, 2, (0xC, 2))])
    assert engine.memory[0xB] == row((1, 1.0), (2, 1.0), (2, 1.0))
    assert engine.length(0xB) == 2
    assert engine.memory[0xC] == [(2, ZERO), (2, f(4.0))]
    assert engine.memory[0xA] == memory[0xA]
    assert engine.exact


def test_continuation_reuses_pivot_and_order_matters():
    memory = {
        1: row((0, 1.0), (3, 2.0)),
        2: row((0, 1.0), (3, 1.0)),
        3: row((0, 2.0), (3, 1.0)),
        4: row((3, 2.0), (7, 1.0)),
    }
    descriptors = [descriptor(1, 2, (2, 2)), descriptor(1, 2, (3, 2)), descriptor(2, 1, (4, 2))]
    engine = em.execute(memory, descriptors)
    assert engine.memory[2][0] == (3, f(-1.0))
    assert engine.memory[3][0] == (3, f(-3.0))
    # pivot 2 is now [(3, -1)], so m = -2 and row 4 keeps its tail
    assert engine.memory[4][0] == (7, f(1.0))
    assert engine.counters["DESC_DONE"] == 3
    assert engine.trace[-1] == 0x40000002


def test_rows_not_named_are_untouched():
    memory = {1: row((0, 1.0), (1, 1.0)), 2: row((0, 1.0), (2, 1.0)), 9: row((0, 5.0))}
    engine = em.execute(memory, [descriptor(1, 2, (2, 2))])
    assert engine.memory[9] == memory[9]


def test_row_base_selects_regions():
    memory = {em.region(0x400, 1): row((0, 2.0), (1, 2.0)), em.region(0x400, 2): row((0, 1.0), (1, 3.0))}
    engine = em.execute(memory, [descriptor(1, 2, (2, 2))], row_base=0x7FF)
    assert em.region(0x400, 2) == 3
    assert engine.memory[3] == row((1, 2.0), (1, 3.0))


def test_trace_disabled_still_counts():
    memory = {1: row((0, 1.0), (1, 1.0)), 2: row((0, 1.0), (1, 1.0))}
    engine = em.execute(memory, [descriptor(1, 2, (2, 2))], trace_enable=False)
    assert engine.trace == []
    assert engine.outcomes[0].events == [0x10100002, 0x40000001]
    assert engine.counters["ROWS_DONE"] == 1


def test_counters_wrap_or_saturate():
    engine = em.Engine({1: row((0, 1.0)), 2: row((0, 1.0))})
    engine.counters["DESC_DONE"] = em.COUNTER_MAX
    engine.counters["ERR_DESC"] = em.COUNTER_MAX
    engine.submit(descriptor(1, 1, (2, 1)))
    engine.submit(descriptor(1, 1, (1, 1)))
    assert engine.counters["DESC_DONE"] == 0
    assert engine.counters["ERR_DESC"] == em.COUNTER_MAX


def test_length_beyond_memory_is_unchecked():
    memory = {1: row((0, 1.0), (1, 1.0)), 2: row((0, 1.0), (1, 1.0)), 3: row((0, 1.0))}
    engine = em.execute(memory, [descriptor(1, 2, (2, 4), (3, 1))])
    assert engine.unchecked == {2}
    assert not engine.exact


def test_pivot_length_that_differs_from_last_result_is_unchecked():
    # row 2 becomes empty, so a later pivot read of it depends on forwarding
    memory = {1: row((0, 1.0)), 2: row((0, 1.0)), 3: row((0, 1.0), (1, 1.0))}
    engine = em.execute(memory, [descriptor(1, 1, (2, 1)), descriptor(2, 1, (3, 2))])
    assert engine.length(2) == 0
    assert 3 in engine.unchecked
    assert not engine.exact


# COMMAND LINE

def test_generated_workload_is_consistent(tmp_path):
    generator = em.WorkloadGenerator(seed=5, dependent=0.3)
    memory, descriptors = generator.generate(12)
    lengths = {key: len(entries) for key, entries in memory.items()}
    per_pivot = {}
    named = set()
    reused = 0
    engine = em.Engine(memory)
    previous_pivot = None
    for words in descriptors:
        parsed = em.parse_descriptor(words)
        assert parsed.rejected is None
        reused += sum(target in named for target, _ in parsed.targets)
        named.update(target for target, _ in parsed.targets)
        assert parsed.pivot_length == lengths[parsed.pivot]
        for target, length in parsed.targets:
            assert length == lengths[target]
            assert 16 <= length <= 128
        if parsed.pivot != previous_pivot:
            per_pivot[parsed.pivot] = 0
        per_pivot[parsed.pivot] += len(parsed.targets)
        previous_pivot = parsed.pivot
        outcome = engine.submit(words)
        for result in outcome.results:
            assert result.error == em.ERROR_NONE
            lengths[result.row] = result.length
    assert all(count >= 8 for count in per_pivot.values())
    assert reused > 0
    assert engine.exact


def test_pivot_is_in_last_descriptor_of_previous_pivot():
    generator = em.WorkloadGenerator(seed=2, min_targets=13, max_targets=20)
    _, descriptors = generator.generate(6)
    parsed = [em.parse_descriptor(words) for words in descriptors]
    for previous, current in zip(parsed, parsed[1:]):
        if current.pivot != previous.pivot:
            assert current.pivot in [target for target, _ in previous.targets]


def test_command_line_round_trip(tmp_path, capsys):
    workload = tmp_path / "workload.txt"
    assert em.main(["generate", "--out", str(workload), "--seed", "7", "--pivots", "3"]) == 0
    generated = capsys.readouterr().out
    assert em.main(["run", str(workload)]) == 0
    assert capsys.readouterr().out == generated
    assert "exact 1" in generated
    memory, descriptors, row_base = em.read_workload(io.StringIO(workload.read_text()))
    assert row_base == 0 and len(descriptors) >= 3


def test_beat_output_matches_packing(tmp_path, capsys):
    workload = tmp_path / "small.txt"
    with open(workload, "w") as handle:
        em.write_workload(handle, {1: row((0, 2.0), (1, 2.0)), 2: row((0, 1.0), (1, 3.0))},
                          [descriptor(1, 2, (2, 2))], row_base=0x800)
    em.main(["run", str(workload), "--beats"])
    lines = capsys.readouterr().out.splitlines()
    beat = [line.split() for line in lines if line.startswith("beat 00001000")]
    assert beat == [["beat", "00001000", f"{em.pack_entry(1, f(2.0)) | (em.pack_entry(1, f(3.0)) << 48):064x}", "03"]]


# CONTROL REGISTERS

def test_register_map():
    registers = em.Registers()
    assert registers.read(0x000) == (0x52554531, em.RESP_OKAY)
    assert registers.read(0x02C) == (0, em.RESP_SLVERR)
    assert registers.read(0x002) == (0, em.RESP_SLVERR)
    assert registers.write(0x100, 1) == em.RESP_SLVERR
    assert registers.write(0x000, 0) == em.RESP_OKAY
    assert registers.read(0x000)[0] == 0x52554531


def test_register_byte_strobes_and_masks():
    registers = em.Registers()
    assert registers.write(0x008, 0xFFFFFFFF, strobe=0x2) == em.RESP_OKAY
    assert registers.read(0x008)[0] == 0x0000FC00
    registers.write(0x008, 0x12345678)
    assert registers.read(0x008)[0] == 0x12345400
    registers.write(0x004, 0xFFFFFFFF, strobe=0x1)
    assert registers.read(0x004)[0] == 0x3
    assert registers.enable and registers.trace_enable
    registers.write(0x004, 0x0, strobe=0x0)
    assert registers.read(0x004)[0] == 0x3


def test_error_counters_clear_on_any_write():
    memory = {1: row((0, 1.0), (1, 1.0)), 2: row((4, 1.0))}
    registers = em.Registers(em.Engine(memory))
    registers.submit(descriptor(1, 2, (2, 1)))
    registers.submit(descriptor(1, 2, (1, 2)))
    assert registers.read(0x020)[0] == 1
    assert registers.read(0x018)[0] == 1
    assert registers.read(0x010)[0] == 1
    registers.write(0x020, 0, strobe=0x0)
    registers.write(0x010, 0)
    assert registers.read(0x020)[0] == 0
    assert registers.read(0x018)[0] == 1
    assert registers.read(0x010)[0] == 1


def test_descriptor_takes_row_base_at_acceptance():
    memory = {em.region(0x800, 1): row((0, 2.0), (1, 2.0)), em.region(0x800, 2): row((0, 1.0), (1, 3.0)),
              1: row((0, 9.0)), 2: row((0, 9.0))}
    registers = em.Registers(em.Engine(memory))
    registers.write(0x008, 0x800)
    registers.submit(descriptor(1, 2, (2, 2)))
    registers.write(0x008, 0)
    engine = registers.engine
    assert engine.memory[em.region(0x800, 2)][0] == (1, f(2.0))
    assert engine.memory[2] == row((0, 9.0))


def test_trace_follows_trace_enable():
    memory = {1: row((0, 1.0), (1, 1.0)), 2: row((0, 1.0), (1, 1.0)), 3: row((0, 1.0), (1, 2.0))}
    registers = em.Registers(em.Engine(memory))
    registers.submit(descriptor(1, 2, (2, 2)))
    registers.write(0x004, 0x3)
    registers.submit(descriptor(1, 2, (3, 2)))
    assert registers.engine.trace == [0x10100003, 0x40000001]
