#!/usr/bin/env python3
import contextlib
import io
import itertools
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import mbisr_model as model
from mbisr_model import Config, Fault, Record, RepairWord, NO_BIT, element_word

CELL, COLUMN, ROW = model.FAULT_CELL, model.FAULT_COLUMN, model.FAULT_ROW


# HELPERS
def fused_word(rows=(), columns=()):
    word = RepairWord()
    for index, row in enumerate(rows):
        word.rows[index] = row
    for index, column in enumerate(columns):
        word.columns[index] = column
    return word.encode()


def run_one(faults, fused=None, slots=(16,), addr_limit=415, depth=8, release=model.DEFAULT_RELEASE, **config_fields):
    fused_image = [0] * model.NUM_INST
    for instance, word in (fused or {}).items():
        fused_image[instance] = word
    mask = sum(1 << slot for slot in slots)
    config = Config(slot_mask=mask, addr_limit=addr_limit, **config_fields)
    return model.run(config, fused_image, faults, cand_depth=depth, release=release)


def spares(result, instance):
    word = RepairWord.decode(result.merged_image[instance])
    rows = sorted(row for row in word.rows if row is not None)
    columns = sorted(column for column in word.columns if column is not None)
    return rows, columns, word.unrepairable, word.out_of_spares


def cell(instance, row, bit, value, column=1, mux=2):
    return Fault(instance, CELL, row << mux | column, bit, value)


def feed(records, depth=8, fused=0, instance=5):
    analyzer = model.Analyzer(depth)
    analyzer.seed(instance, RepairWord.decode(fused))
    for row, first, second, multi in records:
        analyzer.apply(Record(instance, row, first, second, multi))
    return analyzer


def analyze(records, depth=8, fused=0, instance=5):
    analyzer = feed(records, depth, fused, instance)
    return analyzer, analyzer.finish()


# INSTANCE MAP AND SEQUENCE
def test_instance_map():
    rows = [model.slot_rows(slot) for slot in range(24)]
    assert rows == [1024] * 12 + [512] * 8 + [256] * 4
    assert [model.slot_mux_log2(slot) for slot in (0, 4, 8, 12, 16, 20)] == [5, 4, 3, 3, 2, 2]
    assert model.last_address(20, 0x7FFF) == 1023
    assert model.last_address(0, 63) == 63


def test_march_c_minus_order():
    config = Config(backgrounds=0x1, slot_mask=1 << 20, addr_limit=2)
    ops = [(("r" if is_read else "w") + str(polarity), address)
           for is_read, polarity, code, address in model.slot_operations(config, 20)]
    expected = [("w0", 0), ("w0", 1), ("w0", 2),
                ("r0", 0), ("w1", 0), ("r0", 1), ("w1", 1), ("r0", 2), ("w1", 2),
                ("r1", 0), ("w0", 0), ("r1", 1), ("w0", 1), ("r1", 2), ("w0", 2),
                ("r0", 2), ("w1", 2), ("r0", 1), ("w1", 1), ("r0", 0), ("w1", 0),
                ("r1", 2), ("w0", 2), ("r1", 1), ("w0", 1), ("r1", 0), ("w0", 0),
                ("r0", 0), ("r0", 1), ("r0", 2)]
    assert ops == expected
    assert model.port_operation_count(config) == 30
    assert model.port_operation_count(Config(slot_mask=0x3, addr_limit=63)) == 2 * 4 * 10 * 64


def test_element_table_ends_at_first_invalid():
    elements = [model.element_word(False, "w1"), model.element_word(True, "r1 r1 w0 r0"), 0,
                model.element_word(False, "r0")] + [0] * 12
    assert elements[:2] == [0x8001, 0xF08F]
    config = Config(backgrounds=0x5, slot_mask=1 << 21, addr_limit=9, elements=elements)
    assert len(config.valid_elements()) == 2
    assert model.port_operation_count(config) == 2 * 10 * 5
    empty = Config(slot_mask=1 << 21, elements=[0] * 16)
    result = model.run(empty, [0] * 96, [Fault(21, COLUMN, 0, 3, 1)], cand_depth=8)
    assert result.port_operations == 0
    assert [record.encode() for record in result.records[0]] == [21 << 25 | 0x7FFE]


def test_background_words():
    all_ones = (1 << 72) - 1
    odd = int("AA" * 9, 16)
    assert model.background_word(0, 1, 3, 5) == all_ones
    assert model.background_word(1, 0, 0, 0) == odd
    assert model.background_word(1, 0, 1, 0) == all_ones ^ odd
    assert model.background_word(2, 0, 1, 6) == all_ones
    assert model.background_word(3, 1, 4, 1) == odd
    for code, polarity, row, column in itertools.product(range(4), range(2), range(2), range(2)):
        word = model.background_word(code, polarity, row, column)
        bits = [model.background_bit(code, polarity, row, column, bit) for bit in range(72)]
        assert word == sum(bit << i for i, bit in enumerate(bits))


def test_unwritten_words_read_zero():
    elements = [model.element_word(False, "r0"), model.element_word(False, "r1")] + [0] * 14
    result = run_one([], slots=(22,), addr_limit=3, backgrounds=0x1, elements=elements)
    records = [record for record in result.records[0] if not record.is_end]
    assert [(record.row, record.first, record.second, record.multi) for record in records] == [(0, 0, 1, 1)] * 4


# RECORDS
def test_record_format():
    assert model.compare(9, 100, 1 << 20).encode() == 9 << 25 | 100 << 15 | 20 << 8 | 127 << 1
    assert model.compare(9, 3, 1 << 5 | 1 << 71).encode() == 9 << 25 | 3 << 15 | 5 << 8 | 71 << 1
    multi = model.compare(9, 3, 1 << 5 | 1 << 9 | 1 << 21)
    assert (multi.first, multi.second, multi.multi) == (5, 9, 1)
    assert model.end_record(95).encode() == 0xBE007FFE
    assert Record.decode(0xBE007FFE).is_end


def test_fault_word_format():
    fault = Fault(70, CELL, 0x1234, 45, 1)
    assert fault.encode() == 70 << 41 | 0x1234 << 24 | 45 << 17 | 1 << 16
    assert Fault.decode(fault.encode()) == fault
    row = Fault(3, ROW, 1000, 0, 0)
    assert Fault.decode(row.encode()) == row


def test_fault_conflict_rejected():
    for faults in ([Fault(16, COLUMN, 0, 4, 0), Fault(16, ROW, 7, 0, 1)],
                   [Fault(16, ROW, 7, 0, 1), cell(16, 7, 60, 0)],
                   [cell(16, 7, 60, 1), cell(16, 7, 60, 0)]):
        try:
            model.Memory(16, faults)
        except ValueError:
            continue
        raise AssertionError(f"conflict not found in {faults}")
    model.Memory(16, [Fault(16, COLUMN, 0, 4, 1), Fault(16, ROW, 7, 0, 1), cell(16, 8, 4, 1)])


def test_rd_latency_has_no_effect():
    faults = [Fault(16, COLUMN, 0, 33, 0), cell(40, 9, 3, 1)]
    words = [run_one(faults, rd_latency=latency).merged_image for latency in (2, 4, 8)]
    assert words[0] == words[1] == words[2]


# DESIGN REVIEW CASES
def test_dr1_full_column_gives_one_column():
    for depth in (6, 8, 12):
        result = run_one([Fault(16, COLUMN, 0, 33, 0)], depth=depth)
        records = [record for record in result.records[0] if not record.is_end]
        assert len({record.row for record in records}) == 104
        assert spares(result, 16) == ([], [33], 0, 0)
        assert result.repaired == 1 and result.failed == 0 and result.rc_fail == 0


def test_full_row_gives_one_row():
    result = run_one([Fault(40, ROW, 57, 0, 1)])
    assert spares(result, 40) == ([57], [], 0, 0)


def test_column_next_to_fused_row():
    result = run_one([Fault(64, COLUMN, 0, 7, 1)], fused={64: fused_word(rows=(None, 12))})
    word = RepairWord.decode(result.merged_image[64])
    assert word.rows == [None, 12] and word.columns == [7, None]


def test_dr2_two_full_rows_from_records():
    analyzer, result = analyze([(300, 0, 1, 1), (301, 0, 1, 1)] * 3)
    assert (sorted(result.rows), result.columns, result.unrepairable) == ([300, 301], [], False)


def test_dr2_two_full_rows():
    result = run_one([Fault(88, ROW, 30, 0, 0), Fault(88, ROW, 31, 0, 1)])
    assert spares(result, 88) == ([30, 31], [], 0, 0)


def test_dr2_one_cell_over_all_backgrounds():
    result = run_one([cell(17, 50, 44, 1, column=2)], slots=(17,))
    records = [record for record in result.records[0] if not record.is_end]
    assert len(records) == 12
    assert {(record.row, record.first, record.second) for record in records} == {(50, 44, NO_BIT)}
    assert spares(result, 17) == ([], [44], 0, 0)


def test_dr3_both_columns_fused():
    faults = [cell(41, 40, 10, 1), cell(41, 41, 11, 0, column=3)]
    result = run_one(faults, fused={41: fused_word(columns=(3, 60))}, slots=(17,))
    assert spares(result, 41) == ([40, 41], [3, 60], 0, 0)
    assert result.repaired == 1


def test_dr3_both_rows_fused():
    faults = [cell(65, 40, 10, 1), cell(65, 41, 11, 0, column=3)]
    result = run_one(faults, fused={65: fused_word(rows=(5, 90))}, slots=(17,))
    assert spares(result, 65) == ([5, 90], [10, 11], 0, 0)


def test_dr11_columns_5_and_9_with_row_100():
    faults = [Fault(89, COLUMN, 0, 5, 1), Fault(89, COLUMN, 0, 9, 0), cell(89, 100, 20, 0)]
    result = run_one(faults, slots=(17,))
    assert spares(result, 89) == ([100], [5, 9], 0, 0)


def test_dr12_multi_fail_on_fused_columns():
    faults = [Fault(18, COLUMN, 0, 5, 1), Fault(18, COLUMN, 0, 9, 1), cell(18, 100, 21, 1)]
    result = run_one(faults, fused={18: fused_word(columns=(5, 9))}, slots=(18,))
    records = [record for record in result.records[0] if record.row == 100 and record.multi]
    assert records and all((record.first, record.second) == (5, 9) for record in records)
    assert spares(result, 18) == ([100], [5, 9], 0, 0)


DEPTH6_RECORDS = [(10, 60, NO_BIT, 0), (10, 61, NO_BIT, 0), (11, 62, NO_BIT, 0), (11, 63, NO_BIT, 0),
                  (12, 30, NO_BIT, 0), (13, 30, NO_BIT, 0), (14, 31, NO_BIT, 0), (15, 31, NO_BIT, 0)]


def test_dr13_depth6_no_overflow_from_records():
    analyzer = feed(DEPTH6_RECORDS, depth=6)
    assert analyzer.row_entry == [10, 11, 12, 13, 14, 15]
    assert analyzer.column_entry == [60, 61, 62, 63, 30, 31]
    analyzer.apply(Record(5, 16, 30, NO_BIT, 0))
    assert analyzer.committed_rows == [10, 11] and analyzer.committed_columns == [30, 31]
    assert not analyzer.unrepairable
    assert analyzer.row_entry == [None] * 6 and analyzer.column_entry == [None] * 6
    result = analyzer.finish()
    assert (result.rows, result.columns, result.unrepairable) == ([10, 11], [30, 31], False)


def test_dr13_depth6_no_overflow():
    cells = [(10, 60, 0), (10, 61, 1), (11, 62, 0), (11, 63, 1), (12, 30, 0), (13, 30, 0),
             (14, 31, 0), (15, 31, 0), (16, 30, 0)]
    faults = [Fault(42, CELL, row << 2 | column, bit, 1) for row, bit, column in cells]
    for depth in (6, 8):
        result = run_one(faults, slots=(18,), depth=depth)
        assert spares(result, 42) == ([10, 11], [30, 31], 0, 0)


def test_three_full_rows_unrepairable():
    faults = [Fault(66, ROW, row, 0, 1) for row in (20, 21, 22)]
    result = run_one(faults, fused={66: fused_word(columns=(8,))}, slots=(18,))
    assert result.merged_image[66] == fused_word(columns=(8,)) | 1 << 39
    assert result.failed == 1 and result.repaired == 0 and result.rc_fail == 1


# ANALYZER RULES
def test_search_prefers_one_row():
    _, result = analyze([(5, 1, 2, 0), (6, 3, NO_BIT, 0), (7, 4, NO_BIT, 0)])
    assert (result.rows, sorted(result.columns)) == ([5], [3, 4])


def test_search_pair_of_rows():
    _, result = analyze([(5, 1, 2, 0), (6, 3, 4, 0), (7, 9, NO_BIT, 0)])
    assert (result.rows, result.columns) == ([5, 6], [9])


def test_search_takes_lowest_single_row():
    _, result = analyze([(10, 1, 2, 0), (11, 3, 4, 0)])
    assert (result.rows, sorted(result.columns)) == ([10], [3, 4])


def test_entry_freed_by_a_commit_is_reused_in_the_same_record():
    analyzer = feed([(2, 17, NO_BIT, 0), (25, 50, NO_BIT, 0), (13, 17, 61, 0)], fused=fused_word(rows=(6,)))
    assert analyzer.committed_columns == [17]
    assert analyzer.row_entry[:3] == [13, 25, None]
    assert analyzer.column_entry[:3] == [61, 50, None]
    result = analyzer.finish()
    assert (result.rows, sorted(result.columns)) == ([13], [17, 50])


def test_column_settles_after_a_row_commit():
    analyzer, result = analyze([(1, 30, NO_BIT, 0), (2, 30, NO_BIT, 0), (5, 0, 1, 1)])
    assert analyzer.committed_rows == [5] and analyzer.committed_columns == [30]
    assert "commit column 30 (settling)" in analyzer.log
    assert (result.rows, result.columns) == ([5], [30])


def test_single_cell_takes_a_column():
    _, result = analyze([(5, 1, NO_BIT, 0)])
    assert (result.rows, result.columns) == ([], [1])


def test_two_cells_in_one_row_take_two_columns():
    # The empty set is tried first, so two columns win over one row.
    _, result = analyze([(5, 1, 2, 0)])
    assert (result.rows, sorted(result.columns)) == ([], [1, 2])


def test_row_test_counts_new_cells():
    analyzer, result = analyze([(5, 1, 2, 0), (5, 3, NO_BIT, 0)])
    assert analyzer.committed_rows == [5] and (result.rows, result.columns) == ([5], [])


def test_column_commit_lowers_budget_and_settles_rows():
    records = [(1, 10, 11, 0), (2, 20, NO_BIT, 0), (3, 20, NO_BIT, 0), (4, 20, NO_BIT, 0)]
    analyzer, result = analyze(records)
    assert analyzer.committed_columns == [20]
    assert analyzer.committed_rows == [1]
    assert (result.rows, result.columns, result.unrepairable) == ([1], [20], False)


def test_repeated_cell_counts_once():
    analyzer = feed([(5, 1, NO_BIT, 0)] * 10)
    assert analyzer.row_count(0) == 1 and analyzer.column_count(0) == 1


def test_overflow_marks_unrepairable():
    records = [(row, row, NO_BIT, 0) for row in range(7)]
    analyzer, result = analyze(records, depth=6)
    assert result.unrepairable and "overflow" in result.reason


def test_records_on_committed_lines_allocate_nothing():
    analyzer, result = analyze([(7, 3, NO_BIT, 0), (9, 4, 5, 1), (8, 4, NO_BIT, 0)],
                               fused=fused_word(rows=(7,), columns=(4,)))
    assert analyzer.row_entry == [None] * 8 and analyzer.committed_rows == [7, 9]
    assert (result.rows, result.columns) == ([9], [])


def test_unrepairable_stops_the_instance():
    records = [(1, 0, 1, 1), (2, 0, 1, 1), (3, 0, 1, 1), (4, 7, NO_BIT, 0)]
    analyzer, result = analyze(records)
    assert result.unrepairable and analyzer.row_entry == [None] * 8


def brute_force_repairable(records, fused):
    rows_fused = [row for row in fused.rows if row is not None]
    columns_fused = [column for column in fused.columns if column is not None]
    forced = {row for row, _, _, multi in records if multi and row not in rows_fused}
    cells = {(row, bit) for row, first, second, multi in records if not multi
             for bit in (first, second) if bit != NO_BIT}
    row_choices = sorted({row for row, _ in cells} | forced)
    column_choices = sorted({bit for _, bit in cells})
    for row_count in range(2 - len(rows_fused) + 1):
        for rows in itertools.combinations(row_choices, row_count):
            if not forced <= set(rows):
                continue
            for column_count in range(2 - len(columns_fused) + 1):
                for columns in itertools.combinations(column_choices, column_count):
                    all_rows = set(rows) | set(rows_fused)
                    all_columns = set(columns) | set(columns_fused)
                    if all(row in all_rows or bit in all_columns for row, bit in cells):
                        return True
    return False


def test_analyzer_is_exact_on_random_records():
    generator = random.Random(12)
    outcomes = {False: 0, True: 0}
    for trial in range(3000):
        row_pool = generator.sample(range(40), generator.randint(2, 9))
        bit_pool = generator.sample(range(72), generator.randint(2, 9))
        fused = RepairWord()
        for index in range(2):
            if generator.random() < 0.2:
                fused.rows[index] = generator.choice([r for r in row_pool if r not in fused.rows])
            if generator.random() < 0.2:
                fused.columns[index] = generator.choice([b for b in bit_pool if b not in fused.columns])
        records = []
        for _ in range(generator.randint(1, 14)):
            row = generator.choice(row_pool)
            bits = sorted(generator.sample(bit_pool, 2 if generator.random() < 0.3 else 1))
            multi = 1 if len(bits) == 2 and generator.random() < 0.1 else 0
            records.append((row, bits[0], bits[1] if len(bits) > 1 else NO_BIT, multi))
        results = []
        for depth in range(6, 13):
            _, result = analyze(records, depth=depth, fused=fused.encode())
            results.append((result.rows, result.columns, result.unrepairable))
        assert all(entry == results[0] for entry in results), (records, results)
        rows, columns, unrepairable = results[0]
        assert unrepairable == (not brute_force_repairable(records, fused)), (records, fused, results[0])
        outcomes[unrepairable] += 1
        if not unrepairable:
            all_rows = set(rows) | {row for row in fused.rows if row is not None}
            all_columns = set(columns) | {column for column in fused.columns if column is not None}
            assert len(all_rows) <= 2 and len(all_columns) <= 2
            for row, first, second, multi in records:
                assert row in all_rows or (not multi and all(
                    bit in all_columns for bit in (first, second) if bit != NO_BIT))
    assert min(outcomes.values()) > 300, outcomes


# MERGER, IMAGE AND CHAINS
def test_merge_places_soft_lines_in_free_slots():
    fused = fused_word(rows=(None, 12), columns=(40,))
    result = model.AnalyzerResult(3, [300], [7], False)
    word, repaired, failed = model.merge(fused, result)
    assert RepairWord.decode(word) == RepairWord([300, 12], [40, 7])
    assert (repaired, failed) == (True, False)
    word, _, _ = model.merge(0, model.AnalyzerResult(3, [9, 4], [], False))
    assert RepairWord.decode(word).rows == [4, 9]
    word, repaired, failed = model.merge(fused, model.AnalyzerResult(3, [1, 2], [], False))
    assert word == fused | 1 << 38 and (repaired, failed) == (False, True)
    word, repaired, failed = model.merge(fused, model.AnalyzerResult(3, [], [], True))
    assert word == fused | 1 << 39 and (repaired, failed) == (False, True)
    word, repaired, failed = model.merge(fused, model.AnalyzerResult(3, [], [], False))
    assert word == fused and (repaired, failed) == (False, False)


def test_repair_word_fields():
    word = RepairWord([1023, 5], [71, None]).encode()
    assert word == (1 << 10 | 1023) | (1 << 10 | 5) << 11 | (1 << 7 | 71) << 22


def test_masked_slots_copy_the_fused_word():
    fused = {0: fused_word(rows=(3,)), 16: fused_word(columns=(2,))}
    result = run_one([Fault(0, COLUMN, 0, 1, 1)], fused=fused)
    assert result.merged_image[0] == fused[0]
    assert result.merged_image[16] == fused[16]
    assert result.rc_fail == 0 and result.repaired == 0


def test_fuse_failure_takes_the_image_as_zero():
    fused_image = [0] * 96
    fused_image[0] = fused_word(rows=(3,))
    fused_image[16] = fused_word(rows=(7,))
    config = Config(slot_mask=1 << 16, addr_limit=63)
    faults = [Fault(16, ROW, 7, 0, 1)]
    normal = model.run(config, fused_image, faults, cand_depth=8)
    assert normal.merged_image[16] == fused_image[16] and normal.rc_fail == 0 and normal.repaired == 0
    failed = model.run(config, fused_image, faults, cand_depth=8, fuse_failed=True)
    assert failed.merged_image[0] == 0
    assert failed.merged_image[16] == fused_word(rows=(7,))
    assert failed.rc_fail == 1 and failed.repaired == 1 and failed.failed == 0


def test_chain_streams():
    image = [(instance * 0x9E3779B97F4A7C15 + 1) & ((1 << 38) - 1) for instance in range(96)]
    streams = model.chain_streams(image)
    assert all(len(stream) == 1536 for stream in streams)
    assert streams[2][0] == image[71] >> 63 & 1 and streams[2][63] == image[71] & 1
    assert streams[2][1535] == image[48] & 1
    for port, stream in enumerate(streams):
        register = model.receiver_image(stream)
        for slot in range(24):
            for bit in range(64):
                assert register[64 * slot + bit] == image[24 * port + slot] >> bit & 1


def test_package_depth_is_read():
    assert 6 <= model.package_cand_depth() <= 12


# RELEASES
def test_id_tells_the_releases_apart():
    assert model.register_map()[0x000].reset == 0x4D420001
    assert model.register_map("1.1")[0x000].reset == 0x4D420002


def test_release_1_0_is_the_default():
    result = run_one([])
    assert result.release == "1.0"
    assert result.peak_fill is None
    for address in range(0x008, 0x00C):
        assert address not in model.register_map()
        assert model.access_refused(address, False)


def test_peak_fill_registers_are_read_only():
    registers = model.register_map("1.1")
    for port in range(4):
        register = registers[0x008 + port]
        assert (register.name, register.access, register.reset, register.mask) == (f"PEAK_FILL{port}", "R", 0, 0x3FF)
        assert not model.access_refused(0x008 + port, False, "1.1")
        assert model.access_refused(0x008 + port, True, "1.1")
    assert model.access_refused(0x00C, False, "1.1")
    assert set(registers) - set(model.register_map()) == {0x008, 0x009, 0x00A, 0x00B}


def test_unknown_release_refused():
    for call in (lambda: model.register_map("1.2"), lambda: run_one([], release="2.0")):
        try:
            call()
        except ValueError:
            continue
        raise AssertionError("release 1.2 and 2.0 accepted")


def test_peak_fill_without_records_is_zero():
    result = run_one([], slots=(), release="1.1")
    assert result.peak_fill == [0] * 4


def test_peak_fill_of_end_records_only_is_one():
    result = run_one([], slots=(16, 17), addr_limit=63, release="1.1",
                     elements=[element_word(False, "w0")] + [0] * 15)
    assert result.peak_fill == [1] * 4


def test_peak_fill_of_short_slots_counts_the_waiting_end_records():
    # Slots of four writes: the end records come every five cycles, faster than the
    # merger serves the seeds and results of four analyzers and the copy of 21 masked
    # slots, so they wait in the buffers. The values were read back from the RTL.
    result = run_one([], slots=(16, 17, 18), addr_limit=3, release="1.1",
                     elements=[element_word(False, "w0")] + [0] * 15)
    assert result.peak_fill == [2, 2, 2, 3]


def test_peak_fill_never_above_the_reserve():
    faults = [Fault(16, COLUMN, 0, bit, 1) for bit in (3, 9)]
    result = run_one(faults, addr_limit=2047, release="1.1")
    assert len(result.records[0]) > 512
    assert result.peak_fill[0] <= model.FBUF_NEAR_FULL + 4 + 5
    assert result.peak_fill[1] == 1


# BOOT TIMELINE
def timeline(faults, slots=(23,), depth=12, fused=None, last_served=model.COPY_SOURCE, **config_fields):
    fused_image = [0] * model.NUM_INST
    for instance, word in (fused or {}).items():
        fused_image[instance] = word
    config = Config(slot_mask=sum(1 << slot for slot in slots), **config_fields)
    return model.run(config, fused_image, faults, cand_depth=depth, last_served=last_served).timing


def ring(instance, rows, bits):
    """Cells over len(rows) rows and as many bits, two per row, each bit in two rows: no
    line is must-repair and no pair of rows leaves two columns or fewer."""
    faults = []
    for index, row in enumerate(rows):
        faults.append(cell(instance, row, bits[index], 1, column=0))
        faults.append(cell(instance, row, bits[(index + 1) % len(rows)], 1, column=1))
    return faults


def test_first_operation_three_edges_after_the_clear():
    timing = timeline([], addr_limit=63)
    assert timing.first_offset == 3
    assert timing.span == timing.operations - 1


def test_end_of_slot_costs_one_idle_cycle():
    timing = timeline([], slots=(20, 21, 22), addr_limit=63)
    per_slot = 4 * 10 * 64
    assert timing.gaps == [(per_slot, 1), (2 * per_slot, 1)]
    assert timing.span == 3 * per_slot + 2 - 1


def test_load_offset_without_fails():
    # End op in cycle a + 1, head at a + 1 + RD_LATENCY + 7 + 4, seed requests in the next
    # cycle, four seeds and four results one job apart, then the load start.
    latency = 4
    head = 1 + latency + model.RECORD_VISIBLE + 4
    last_grant = head + 1 + 7 * model.JOB_CYCLES
    image_done = last_grant + model.JOB_ANSWER
    expected = image_done + model.FIRST_SHIFT_SAMPLED - model.STROBE_SAMPLED
    assert expected == 72
    assert timeline([], addr_limit=63, rd_latency=latency).load_offset == expected


def test_read_latency_moves_the_tail():
    short = timeline([], addr_limit=63, rd_latency=2).load_offset
    long = timeline([], addr_limit=63, rd_latency=8).load_offset
    assert long - short == 6


def test_full_search_adds_its_sets_to_the_tail():
    # Every port's instance of slot 23 opens early with the same pattern. A single cell is
    # covered by the empty set, the ring by no set, after 1 + D + D(D-1)/2 sets.
    for depth in (8, 12):
        single = []
        full = []
        for port in range(4):
            instance = 24 * port + 23
            single.append(cell(instance, 5, 40, 1))
            full += ring(instance, [250, 251, 252, 253, 254, 255], [10, 20, 30, 40, 50, 60])
        quick = timeline(single, depth=depth, addr_limit=1023)
        slow = timeline(full, depth=depth, addr_limit=1023)
        assert slow.load_offset - quick.load_offset == depth + depth * (depth - 1) // 2
    assert slow.load_offset == 127


def test_overflow_ends_the_search_at_once():
    # Thirteen rows of one cell each overflow the row table at depth 12, so the end record
    # finds the instance unrepairable and the search ends in its first cycle.
    overflow = []
    single = []
    for port in range(4):
        instance = 24 * port + 23
        overflow += [cell(instance, row, 5 * row, 1) for row in range(13)]
        single.append(cell(instance, 5, 40, 1))
    assert timeline(overflow, addr_limit=1023).load_offset == timeline(single, addr_limit=1023).load_offset


def test_search_tries_unused_indices():
    # Rows 1, 4 and 7 fail on two bits each, so only a pair of rows leaves two columns.
    # The pair of entries 0 and 1 is set number 1 + D, after every single index in use or not.
    faults = []
    for port in range(4):
        instance = 24 * port + 23
        faults += [cell(instance, 1, 10, 1), cell(instance, 1, 20, 1, column=2),
                   cell(instance, 4, 30, 1), cell(instance, 4, 40, 1, column=2),
                   cell(instance, 7, 50, 1), cell(instance, 7, 60, 1, column=2)]
    single = [cell(24 * port + 23, 5, 40, 1) for port in range(4)]
    for depth in (8, 12):
        pair = timeline(faults, depth=depth, addr_limit=1023).load_offset
        assert pair - timeline(single, depth=depth, addr_limit=1023).load_offset == 1 + depth


def reserve_faults(slots):
    faults = []
    for slot in slots:
        for port in range(4):
            instance = 24 * port + slot
            faults += [Fault(instance, COLUMN, 0, 0, 0), Fault(instance, COLUMN, 0, 2, 1)]
    return faults


RESERVE_ELEMENTS = ([element_word(False, "w0")]
                    + [element_word(index % 2 == 1, "r0 r0 r0 r0") for index in range(7)]
                    + [element_word(False, "r0 r0 r0 w1")]
                    + [element_word(index % 2 == 1, "r1 r1 r1 r1") for index in range(7)])


def test_reserve_stalls_and_keeps_the_level_below_the_buffer():
    timing = timeline(reserve_faults(range(24)), slots=range(24), addr_limit=0, rd_latency=8,
                      elements=RESERVE_ELEMENTS)
    assert timing.stall_cycles > 0
    assert max(timing.peak_fill) >= model.FBUF_NEAR_FULL
    assert max(timing.peak_fill) <= model.FBUF_NEAR_FULL + 8 + 5
    idle = sum(length for _, length in timing.gaps)
    assert idle == timing.stall_cycles + 23


def test_pointer_rotates_the_first_grant():
    # Four ports with the same records raise their first seed requests together. The
    # analyzer after the pointer is served first, so the peaks rotate with it; the RTL
    # gave the same values with the pointer left at 0 and 1 by an earlier run.
    runs = {pointer: timeline(reserve_faults(range(24)), slots=range(24), addr_limit=0, rd_latency=8,
                              elements=RESERVE_ELEMENTS, last_served=pointer) for pointer in (0, 1, 4)}
    assert runs[4].peak_fill == [495, 501, 506, 508]
    assert runs[0].peak_fill == [508, 495, 501, 506]
    assert runs[1].peak_fill == [506, 508, 495, 501]
    assert len({tuple(run.words()[:4] + run.words()[8:]) for run in runs.values()}) == 1


def test_pointer_does_nothing_with_a_masked_slot():
    # The copy's request in cycle 1 is the only one, so it sets the pointer for the run.
    slots = range(1, 24)
    words = {tuple(timeline(reserve_faults(slots), slots=slots, addr_limit=0, rd_latency=8,
                            elements=RESERVE_ELEMENTS, last_served=pointer).words()) for pointer in (0, 1, 2, 3, 4)}
    assert len(words) == 1


def test_run_without_slots_copies_every_word():
    timing = timeline([], slots=())
    assert timing.operations == 0
    assert timing.image_done == 1 + 95 * model.JOB_CYCLES + model.JOB_ANSWER
    assert timing.first_shift == 587


def test_compare_catches_a_wrong_timing_word():
    import tempfile
    import gen_cases
    built = gen_cases.one_port()
    result = model.run(built.config, built.fused, built.faults, release="1.1")
    with tempfile.TemporaryDirectory() as scratch:
        folder = Path(scratch) / built.name
        gen_cases.write_case(folder, built, result)
        with contextlib.redirect_stdout(io.StringIO()):
            assert model.main([str(folder), "--compare"]) == 0
        lines = (folder / "timing.hex").read_text().splitlines()
        lines[2] = f"{int(lines[2], 16) + 1:08x}"
        (folder / "timing.hex").write_text("\n".join(lines) + "\n")
        with contextlib.redirect_stdout(io.StringIO()):
            assert model.main([str(folder), "--compare"]) == 1



def test_ring_range_is_the_same_at_both_clocks():
    assert model.ring_period_range(12.5) == (25.0, 50.0)
    assert model.ring_period_range(10.0) == (20.0, 50.0)
    for clk_period in model.FLAG_HOLD:
        assert 4.0 * model.RING_PERIOD_MAX_NS <= model.flag_hold(clk_period) * clk_period


def test_window_keeps_the_flag_low_as_long_as_at_80_mhz():
    assert model.window_for(12.5) == model.flag_hold(12.5)
    assert model.window_for(10.0) == model.flag_hold(10.0)


def test_reset_error_window_moves_with_the_flag_hold():
    assert model.reset_error_window(12.5, 40.0) == (17, 345.0)
    assert model.reset_error_window(10.0, 40.0) == (22, 350.0)



# RING CHANNEL WITH SEVERAL CALLERS
PHASES = [index / 16 + 0.013 for index in range(16)]
RING_RANGES = {12.5: (25.01, 40.0, 50.0), 10.0: (20.01, 40.0, 50.0)}


def test_first_collect_edge_follows_the_clock_ratio():
    for clk_period, ring_periods in ((12.5, (25.01, 30.0, 37.5, 40.0, 50.0)), (10.0, (20.01, 25.0, 30.0, 40.0, 50.0))):
        for ring_period in ring_periods:
            seen = set()
            for phase in PHASES:
                _, collect = model.ring_channel(clk_period, ring_period, [(0, 4, ["read"])], phase=phase, edges=40)
                seen |= set(collect)
            least, most = model.first_collect_edges(clk_period, ring_period)
            assert seen and least <= min(seen) and max(seen) <= most, (clk_period, ring_period, seen)
            if ring_period >= 3 * clk_period:
                assert seen == {7}, (clk_period, ring_period, seen)
            assert max(seen) <= 9
            assert model.first_collect_edges(clk_period, ring_period, silicon=True)[1] <= 11


def test_alternating_callers_starve_without_the_keep_time():
    for spacing in (2, 3):
        callers = [(0, spacing, [("read", 0x016)]), (1, spacing, [("read", 0x01B)])]
        answers, _ = model.ring_channel(12.5, 40.0, callers, keep=0, edges=2000)
        assert answers == [[], []], answers


def test_alternating_callers_are_answered_within_the_bound():
    for clk_period, ring_periods in RING_RANGES.items():
        for ring_period in ring_periods:
            for spacing in (2, 3):
                bound = model.answer_bound(1, spacing, 9)
                for phase in PHASES[::4]:
                    callers = [(0, spacing, [("read", 6), ("read", 7), ("read", 8)]),
                               (1, spacing, [("read", 11), ("read", 12), ("read", 13)])]
                    answers, _ = model.ring_channel(clk_period, ring_period, callers, phase=phase, edges=600)
                    for caller in answers:
                        assert len(caller) == 3, (clk_period, ring_period, spacing, answers)
                        for first, answered in caller:
                            assert answered - first < bound, (clk_period, ring_period, spacing, first, answered)


def test_callers_at_random_spacings_are_answered_within_the_bound():
    generator = random.Random(16)
    for trial in range(60):
        clk_period = generator.choice((12.5, 10.0))
        ring_period = generator.uniform(2.0 * clk_period + 0.01, 50.0)
        count = generator.randint(2, 4)
        spacings = [generator.randint(1, 15) for _ in range(count)]
        offsets = list(range(count))
        callers = [(offsets[index], spacings[index] * count, [("read", 16 + index)]) for index in range(count)]
        answers, _ = model.ring_channel(clk_period, ring_period, callers, phase=generator.random(), edges=3000)
        for index, caller in enumerate(answers):
            repeat = max(spacing * count for spacing in spacings)
            assert len(caller) == 1, (trial, callers, answers)
            first, answered = caller[0]
            if repeat <= model.KEEP_EDGES:
                assert answered - first < model.answer_bound(count - 1, repeat, 9), (trial, callers, answers)


def test_flag_hold_matches_the_rtl():
    released = (model.REPO / "eco" / "release_1_1" / "rtl.patch").read_text()
    counts = [int(value) + 1 for value in re.findall(r"^\+.*release_count == 4'd(\d+);", released, re.M)]
    assert counts == [model.flag_hold(12.5)], counts
    patch = (model.REPO / "eco" / "release_1_5" / "flag_hold.patch").read_text()
    values = [int(value) for value in re.findall(r"^\+\s*localparam int\s+RING_FLAG_HOLD = (\d+);", patch, re.M)]
    assert values == [model.flag_hold(10.0)], values


def main():
    tests = [(name, function) for name, function in globals().items()
             if name.startswith("test_") and callable(function)]
    failures = 0
    for name, function in tests:
        try:
            function()
        except Exception as error:
            failures += 1
            print(f"FAIL {name}: {type(error).__name__}: {error}")
        else:
            print(f"pass {name}")
    print(f"{len(tests) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
