#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import mbisr_model as model
from mbisr_model import NUM_PORTS, Record, RepairWord

ROW_BITS = model.ROW_WIDTH
COLUMN_BITS = 7
INSTANCE_BITS = 7


# Fields are packed from bit 0 up, so they follow the bench's packed structs from their last member.
class Packer:
    def __init__(self):
        self.value = 0
        self.width = 0

    def add(self, value, width):
        if value >> width:
            raise ValueError(f"{value} does not fit in {width} bits")
        self.value |= value << self.width
        self.width += width


def add_lines(packer, lines, width):
    chosen = sorted(lines)
    if len(chosen) > 2:
        raise ValueError(f"more than two lines: {chosen}")
    for index in range(2):
        packer.add(chosen[index] if index < len(chosen) else 0, width)
    for index in range(2):
        packer.add(int(index < len(chosen)), 1)


# STATE BEFORE A RECORD
def state_word(analyzer):
    packer = Packer()
    depth = analyzer.depth
    packer.add(int(analyzer.unrepairable), 1)
    if analyzer.unrepairable:
        # Tables after an overflow or a failed commit are left unspecified, so only the flag is compared.
        packer.add(0, 2 * (ROW_BITS + 1) + 2 * (COLUMN_BITS + 1) + depth * (ROW_BITS + COLUMN_BITS + 2) + depth * depth)
        return packer
    add_lines(packer, analyzer.committed_rows, ROW_BITS)
    add_lines(packer, analyzer.committed_columns, COLUMN_BITS)
    for entry in analyzer.row_entry:
        packer.add(0 if entry is None else entry, ROW_BITS)
    for entry in analyzer.row_entry:
        packer.add(int(entry is not None), 1)
    for entry in analyzer.column_entry:
        packer.add(0 if entry is None else entry, COLUMN_BITS)
    for entry in analyzer.column_entry:
        packer.add(int(entry is not None), 1)
    for row in range(depth):
        for column in range(depth):
            packer.add(int(analyzer.bitmap[row][column]), 1)
    return packer


def result_word(result):
    packer = Packer()
    add_lines(packer, result.rows, ROW_BITS)
    add_lines(packer, result.columns, COLUMN_BITS)
    packer.add(int(result.unrepairable), 1)
    packer.add(result.instance, INSTANCE_BITS)
    return packer


# REPLAY
def replay(records, fused_image, depth):
    """Return the state before each record, each instance's result, and the records that commit a column
    by the column test while every row entry is in use."""
    analyzer = model.Analyzer(depth)
    states = []
    results = []
    full_commits = []
    open_instance = None
    for record in records:
        if open_instance is None:
            open_instance = record.instance
            analyzer.seed(open_instance, fused_image[open_instance])
        if record.instance != open_instance:
            raise ValueError(f"record of instance {record.instance} inside instance {open_instance}")
        states.append(state_word(analyzer))
        if record.is_end:
            results.append(analyzer.finish())
            open_instance = None
            continue
        table_full = all(entry is not None for entry in analyzer.row_entry)
        logged = len(analyzer.log)
        analyzer.apply_rules(record)
        if table_full and not analyzer.unrepairable and any(
                line.endswith("(column test)") for line in analyzer.log[logged:]):
            full_commits.append((record.instance, record))
        analyzer.settle()
    if open_instance is not None:
        raise ValueError(f"records of instance {open_instance} end without an end record")
    return states, results, full_commits


def write_words(path, words, width):
    digits = (width + 3) // 4
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the model's analyzer states and results for a case.")
    parser.add_argument("--case", type=Path, required=True, help="case folder with fused.hex and records_p*.hex")
    parser.add_argument("--depth", type=int, required=True, help="candidate-table depth")
    parser.add_argument("--out", type=Path, required=True, help="folder for the expected files")
    parser.add_argument("--full-table-commit", type=int, action="append", default=[],
                        help="fail unless this instance commits a column by the column test while its row table "
                             "is full, without an overflow")
    parser.add_argument("--wrong-result", type=int, action="append", default=[],
                        help="write this instance's result with the unrepairable flag inverted and no lines")
    args = parser.parse_args(argv)

    fused_words = model.read_hex(args.case / "fused.hex")
    fused_image = [RepairWord.decode(word) for word in fused_words]
    args.out.mkdir(parents=True, exist_ok=True)
    write_words(args.out / "fused.hex", fused_words, 64)
    problems = []
    found = set()
    for port in range(NUM_PORTS):
        records = [Record.decode(word) for word in model.read_hex(args.case / f"records_p{port}.hex")]
        states, results, full_commits = replay(records, fused_image, args.depth)
        reference = model.analyze_port(records, fused_image, args.depth)
        if [(r.instance, r.rows, r.columns, r.unrepairable) for r in results] != \
                [(r.instance, r.rows, r.columns, r.unrepairable) for r in reference]:
            problems.append(f"port {port}: the replay differs from the model's own analysis")
        for result in results:
            if result.instance in args.wrong_result:
                result.unrepairable = not result.unrepairable
                result.rows, result.columns = [], []
        write_words(args.out / f"records_p{port}.hex", [record.encode() for record in records], 32)
        write_words(args.out / f"states_p{port}.hex", [state.value for state in states], states[0].width)
        write_words(args.out / f"results_p{port}.hex", [result_word(result).value for result in results],
                    result_word(results[0]).width)
        with open(args.out / f"counts_p{port}.hex", "w") as handle:
            handle.write(f"{len(records):08x}\n{len(results):08x}\n{args.depth:08x}\n")
        for instance, record in full_commits:
            found.add(instance)
            print(f"instance {instance}: row table full ({args.depth} of {args.depth}) at {record.describe()}, "
                  "column committed by the column test")
        for result in results:
            state = "unrepairable" if result.unrepairable else (
                "rows " + (",".join(map(str, result.rows)) or "-") + " columns " + (",".join(map(str, result.columns)) or "-"))
            print(f"port {port} instance {result.instance:2d}: {state}" + (f" ({result.reason})" if result.reason else ""))
    for instance in args.full_table_commit:
        if instance not in found:
            problems.append(f"instance {instance} never commits a column by the column test with its row table full "
                            f"at CAND_DEPTH {args.depth}")
    for problem in problems:
        print(problem)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
