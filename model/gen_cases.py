#!/usr/bin/env python3
import argparse
import filecmp
import random
import sys
import tempfile
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import mbisr_model as model
from mbisr_model import Config, Fault, RepairWord, NUM_INST, NUM_PORTS

CELL, COLUMN, ROW = model.FAULT_CELL, model.FAULT_COLUMN, model.FAULT_ROW
CASES_DIR = model.REPO / "tests" / "cases"
COMMAND = "python3 model/gen_cases.py"
DEPTHS = range(6, 13)


@dataclass
class Case:
    name: str
    description: str
    config: Config
    fused: list = field(default_factory=lambda: [0] * NUM_INST)
    faults: list = field(default_factory=list)
    fuse_failed: bool = False
    expected: dict = field(default_factory=dict)   # instance: (rows, columns, unrepairable)
    reasons: dict = field(default_factory=dict)    # instance: why the model finds it unrepairable
    every_read_fails: bool = False
    hidden_by_repairs: bool = False
    follows: str = None      # case whose completed run comes before this one's in the bench


def slot_mask(slots):
    return sum(1 << slot for slot in slots)


def fused_word(rows=(), columns=()):
    word = RepairWord()
    for index, row in enumerate(rows):
        word.rows[index] = row
    for index, column in enumerate(columns):
        word.columns[index] = column
    return word.encode()


def cell(instance, row, bit, value, column=0):
    mux = model.slot_mux_log2(model.instance_slot(instance))
    return Fault(instance, CELL, row << mux | column, bit, value)


def column_fault(instance, bit, value):
    return Fault(instance, COLUMN, 0, bit, value)


def row_fault(instance, row, value):
    return Fault(instance, ROW, row, 0, value)


def elements(*words):
    return list(words) + [0] * (16 - len(words))


def tested_instances(config):
    return [model.slot_instance(port, slot) for slot in config.enabled_slots() for port in range(NUM_PORTS)]


def tested_rows(config, instance):
    slot = model.instance_slot(instance)
    return (model.last_address(slot, config.addr_limit) >> model.slot_mux_log2(slot)) + 1


def spares_of(word):
    decoded = RepairWord.decode(word)
    rows = sorted(row for row in decoded.rows if row is not None)
    columns = sorted(column for column in decoded.columns if column is not None)
    return rows, columns, decoded.unrepairable


# RANDOM FAULTS
class FaultMaker:
    """Adds random faults to instances, skipping any that contradicts one already placed."""

    def __init__(self, generator, config):
        self.generator = generator
        self.config = config
        self.faults = []
        self.memories = {}

    def add(self, fault):
        memory = self.memories.setdefault(fault.instance, model.Memory(fault.instance, []))
        try:
            memory.add(fault)
        except ValueError:
            return False
        self.faults.append(fault)
        return True

    def address(self, instance, row=None):
        slot = model.instance_slot(instance)
        mux = model.slot_mux_log2(slot)
        last = model.last_address(slot, self.config.addr_limit)
        if row is None:
            return self.generator.randint(0, last)
        return row << mux | self.generator.randint(0, (1 << mux) - 1)

    def pattern(self, instance, kind):
        generator = self.generator
        rows = tested_rows(self.config, instance)
        value = generator.randint(0, 1)
        if kind == "cell":
            self.add(Fault(instance, CELL, self.address(instance), generator.randrange(72), value))
        elif kind == "row cluster":
            row = generator.randrange(rows)
            for bit in generator.sample(range(72), generator.randint(2, 4)):
                self.add(Fault(instance, CELL, self.address(instance, row), bit, generator.randint(0, 1)))
        elif kind == "column cluster":
            bit = generator.randrange(72)
            for row in generator.sample(range(rows), min(rows, generator.randint(2, 4))):
                self.add(Fault(instance, CELL, self.address(instance, row), bit, generator.randint(0, 1)))
        elif kind == "multi":
            address = self.address(instance)
            for bit in generator.sample(range(72), 3):
                self.add(Fault(instance, CELL, address, bit, generator.randint(0, 1)))
        elif kind == "scatter":
            count = min(rows, generator.randint(5, 10))
            for row, bit in zip(generator.sample(range(rows), count), generator.sample(range(72), count)):
                self.add(Fault(instance, CELL, self.address(instance, row), bit, generator.randint(0, 1)))
        elif kind == "column":
            self.add(column_fault(instance, generator.randrange(72), value))
        elif kind == "row":
            self.add(row_fault(instance, generator.randrange(rows), value))
        else:
            raise ValueError(kind)


def random_fused(generator, rows, row_chance, column_chance):
    word = RepairWord()
    for index in range(2):
        if generator.random() < row_chance:
            word.rows[index] = generator.choice([row for row in range(rows) if row not in word.rows])
        if generator.random() < column_chance:
            word.columns[index] = generator.choice([bit for bit in range(72) if bit not in word.columns])
    return word.encode()


def random_elements(generator):
    table = []
    polarity = generator.randint(0, 1)
    for index in range(generator.randint(2, 6)):
        ops = []
        for k in range(generator.randint(1, 4)):
            if (index == 0 and k == 0) or generator.random() < 0.35:
                polarity = generator.randint(0, 1)
                ops.append(f"w{polarity}")
            else:
                ops.append(f"r{polarity}")
        table.append(model.element_word(generator.random() < 0.5, " ".join(ops)))
    return elements(*table)


# CASES
CASE_BUILDERS = []


def case(function):
    CASE_BUILDERS.append(function)
    return function


@case
def workload():
    config = Config(rd_latency=4, backgrounds=0xF, slot_mask=0xFFFFFF, addr_limit=63)
    generator = random.Random(1)
    maker = FaultMaker(generator, config)
    unrepairable = model.slot_instance(2, 9)
    for row in (1, 4, 6):
        maker.add(row_fault(unrepairable, row, row & 1))
    kinds = ["cell", "cell", "column", "row", "row cluster", "column cluster"]
    chosen = generator.sample([i for i in range(NUM_INST) if i != unrepairable], 22)
    for instance in chosen:
        for kind in generator.sample(kinds, generator.randint(1, 2)):
            maker.pattern(instance, kind)
    fused = [0] * NUM_INST
    for instance in generator.sample(range(NUM_INST), 14):
        slot = model.instance_slot(instance)
        fused[instance] = random_fused(generator, model.slot_rows(slot), 0.4, 0.3)
    built = Case("workload", "all 24 slots, March C-, light repairable faults, one unrepairable instance",
                 config, fused, maker.faults)
    return keep_repairable(built, {unrepairable})


@case
def repair():
    config = Config(rd_latency=5, backgrounds=0xF, slot_mask=slot_mask(range(16, 21)), addr_limit=127)
    fused = [0] * NUM_INST
    faults = []
    expected = {}

    # DR1: full column over 32 rows
    faults.append(column_fault(16, 33, 0))
    expected[16] = ([], [33], 0)

    # full row
    faults.append(row_fault(40, 27, 1))
    expected[40] = ([27], [], 0)

    # column next to a fused row
    fused[64] = fused_word(rows=(None, 12))
    faults.append(column_fault(64, 7, 1))
    expected[64] = ([12], [7], 0)

    # DR2: two full rows
    faults += [row_fault(88, 30, 0), row_fault(88, 31, 1)]
    expected[88] = ([30, 31], [], 0)

    # DR2: one cell over all backgrounds
    faults.append(cell(17, 25, 44, 1, column=2))
    expected[17] = ([], [44], 0)

    # DR3: both columns fused, then both rows fused
    fused[41] = fused_word(columns=(3, 60))
    faults += [cell(41, 20, 10, 1, column=1), cell(41, 21, 11, 0, column=3)]
    expected[41] = ([20, 21], [3, 60], 0)
    fused[65] = fused_word(rows=(5, 90))
    faults += [cell(65, 20, 10, 1, column=1), cell(65, 21, 11, 0, column=3)]
    expected[65] = ([5, 90], [10, 11], 0)

    # DR11: columns 5 and 9 with a cell on row 28
    faults += [column_fault(89, 5, 1), column_fault(89, 9, 0), cell(89, 28, 20, 0, column=1)]
    expected[89] = ([28], [5, 9], 0)

    # DR12: multi-fail record on fused columns
    fused[18] = fused_word(columns=(5, 9))
    faults += [column_fault(18, 5, 1), column_fault(18, 9, 1), cell(18, 28, 21, 1, column=2)]
    expected[18] = ([28], [5, 9], 0)

    # DR13: rows 10 and 11, columns 30 and 31, then the fail at (16, 30)
    for row, bit, column in ((10, 60, 0), (10, 61, 1), (11, 62, 0), (11, 63, 1), (12, 30, 0),
                             (13, 30, 0), (14, 31, 0), (15, 31, 0), (16, 30, 0)):
        faults.append(cell(42, row, bit, 1, column=column))
    expected[42] = ([10, 11], [30, 31], 0)

    # three full rows
    fused[66] = fused_word(columns=(8,))
    faults += [row_fault(66, row, 1) for row in (20, 21, 22)]
    expected[66] = ([], [8], 1)

    # full row next to a fused column
    fused[90] = fused_word(columns=(None, 70))
    faults.append(row_fault(90, 29, 0))
    expected[90] = ([29], [70], 0)

    # crossing row and column
    faults += [column_fault(43, 15, 1), row_fault(43, 18, 1)]
    expected[43] = ([18], [15], 0)

    # two cells in one word
    faults += [cell(91, 30, 1, 1, column=3), cell(91, 30, 2, 1, column=3)]
    expected[91] = ([], [1, 2], 0)

    # a row entry freed by a column commit is reused in the same record
    fused[67] = fused_word(rows=(6,))
    faults += [cell(67, 2, 17, 1, column=0), cell(67, 25, 50, 1, column=1),
               cell(67, 13, 17, 0, column=2), cell(67, 13, 61, 0, column=2)]
    expected[67] = ([6, 13], [17, 50], 0)

    # search: the lowest single row entry that covers
    faults += [cell(20, 10, bit, 1, column=1) for bit in (1, 2)]
    faults += [cell(20, 11, bit, 1, column=2) for bit in (3, 4)]
    expected[20] = ([10], [3, 4], 0)

    # search: a pair of rows
    faults += [cell(44, 5, bit, 1, column=0) for bit in (1, 2)]
    faults += [cell(44, 6, bit, 1, column=0) for bit in (3, 4)]
    faults.append(cell(44, 7, 9, 1, column=0))
    expected[44] = ([5, 6], [9], 0)

    # settling a row after a column commit
    faults += [cell(68, 1, 10, 1, column=3), cell(68, 1, 11, 1, column=3)]
    faults += [cell(68, row, 20, 1, column=0) for row in (2, 3, 4)]
    expected[68] = ([1], [20], 0)

    # settling a column after a row commit
    faults += [cell(92, 1, 30, 1), cell(92, 2, 30, 1), row_fault(92, 5, 1)]
    expected[92] = ([5], [30], 0)

    # fused words without faults, tested and masked
    fused[19] = fused_word(rows=(7, 8), columns=(0, 71))
    expected[19] = ([7, 8], [0, 71], 0)
    fused[0] = fused_word(rows=(3,))
    fused[23] = fused_word(columns=(None, 8))
    fused[95] = fused_word(rows=(1, 2))

    return Case("repair", "design review cases DR1 to DR3 and DR11 to DR13 and analyzer rules, one per instance",
                config, fused, faults, expected=expected)


@case
def tables():
    # Each slot holds one pattern, repeated on every port with its bits moved,
    # so every analyzer has to take its soft lines from its own tables.
    config = Config(rd_latency=4, backgrounds=0x1, slot_mask=slot_mask(range(11, 24)), addr_limit=63)
    fused = [0] * NUM_INST
    faults = []
    expected = {}
    for port in range(NUM_PORTS):
        def at(slot):
            return model.slot_instance(port, slot)

        # a row that fails in three words, one bit each, is committed by its count
        instance = at(11)
        faults += [cell(instance, 2, 5 + port, 1), cell(instance, 2, 25 + port, 1, column=3),
                   cell(instance, 2, 45 + port, 1, column=6), cell(instance, 4, 25 + port, 1, column=1)]
        expected[instance] = ([2], [25 + port], 0)

        # the second bit finds its own column entry among two held ones
        instance = at(12)
        faults += [cell(instance, 1, 10 + port, 1), cell(instance, 3, 20 + port, 1, column=1),
                   cell(instance, 5, 15 + port, 1, column=2), cell(instance, 5, 20 + port, 1, column=2)]
        expected[instance] = ([1], [15 + port, 20 + port], 0)

        # both bits are new while a column with two fails is held
        instance = at(13)
        faults += [cell(instance, 1, 10 + port, 1), cell(instance, 2, 10 + port, 1, column=1),
                   cell(instance, 5, 30 + port, 1, column=2), cell(instance, 5, 40 + port, 1, column=2)]
        expected[instance] = ([5], [10 + port], 0)

        # the second bit's column is committed, and the first bit takes the entries that it freed
        instance = at(14)
        faults += [cell(instance, 1, 20 + port, 1), cell(instance, 2, 20 + port, 1, column=5),
                   cell(instance, 3, 5 + port, 1, column=2), cell(instance, 3, 20 + port, 1, column=2)]
        expected[instance] = ([], [5 + port, 20 + port], 0)

        # a third row entry that only its own row may match
        instance = at(15)
        fused[instance] = fused_word(columns=(66 + port,))
        faults += [cell(instance, 1, 8 + port, 1), cell(instance, 3, 28 + port, 1, column=2),
                   cell(instance, 5, 48 + port, 1, column=4), cell(instance, 7, 8 + port, 1, column=6)]
        expected[instance] = ([3, 5], [8 + port, 66 + port], 0)

        # the search passes over pairs that leave three columns
        instance = at(16)
        bits = [10 + port, 20 + port, 30 + port, 40 + port, 50 + port, 60 + port]
        faults += [cell(instance, 1, bits[0], 1), cell(instance, 1, bits[1], 1), cell(instance, 3, bits[2], 1),
                   cell(instance, 5, bits[3], 1), cell(instance, 7, bits[4], 1), cell(instance, 7, bits[5], 1)]
        expected[instance] = ([1, 7], [bits[2], bits[3]], 0)

        # one row from the table and the columns of the other
        instance = at(17)
        low = 1 + 3 * port
        faults += [cell(instance, 10, low, 1, column=1), cell(instance, 10, low + 1, 1, column=1),
                   cell(instance, 11, low + 2, 1, column=2), cell(instance, 11, low + 3, 1, column=2)]
        expected[instance] = ([10], [low + 2, low + 3], 0)

        # a column commit frees a row entry that the same record takes
        instance = at(18)
        fused[instance] = fused_word(rows=(6,))
        faults += [cell(instance, 2, 17 + port, 1), cell(instance, 9, 50 + port, 1, column=1),
                   cell(instance, 13, 17 + port, 1, column=2), cell(instance, 13, 61 + port, 1, column=2)]
        expected[instance] = ([6, 13], [17 + port, 50 + port], 0)

        # the second bit takes the column entry that the first bit's commit freed
        instance = at(19)
        faults += [cell(instance, 1, 20 + port, 1), cell(instance, 2, 20 + port, 1, column=3),
                   cell(instance, 3, 20 + port, 1, column=1), cell(instance, 3, 40 + port, 1, column=1)]
        expected[instance] = ([], [20 + port, 40 + port], 0)

        # six row and six column entries, covered by the last pair of the first row
        instance = at(20)
        bits = [3 + port, 13 + port, 23 + port, 33 + port, 43 + port, 53 + port]
        faults += [cell(instance, 0, bits[0], 1), cell(instance, 0, bits[1], 1), cell(instance, 2, bits[2], 1),
                   cell(instance, 4, bits[3], 1, column=1), cell(instance, 6, bits[2], 1, column=2),
                   cell(instance, 8, bits[3], 1, column=3), cell(instance, 10, bits[4], 1),
                   cell(instance, 10, bits[5], 1)]
        expected[instance] = ([0, 10], [bits[2], bits[3]], 0)

        # the column table overflows on the second bit of a record
        instance = at(21)
        faults += [cell(instance, row, 5 * row + port, 1) for row in range(11)]
        faults += [cell(instance, 11, 56 + port, 1, column=2), cell(instance, 11, 62 + port, 1, column=2)]
        expected[instance] = ([], [], 1)

        # settling a row after a column commit
        instance = at(22)
        faults += [cell(instance, 1, 10 + port, 1, column=3), cell(instance, 1, 11 + port, 1, column=3)]
        faults += [cell(instance, row, 20 + port, 1) for row in (2, 3, 4)]
        expected[instance] = ([1], [20 + port], 0)

        # settling a column after a row commit
        instance = at(23)
        faults += [cell(instance, 1, 30 + port, 1), cell(instance, 2, 30 + port, 1), row_fault(instance, 5, 1)]
        expected[instance] = ([5], [30 + port], 0)

    return Case("tables", "analyzer table patterns, one per slot, repeated on every port",
                config, fused, faults, expected=expected)


@case
def table_full():
    # Every cell is stuck at 1, so the first read element gives the fails in address order.
    config = Config(rd_latency=4, backgrounds=0x1, slot_mask=slot_mask(range(16, 22)), addr_limit=63)
    fused = [0] * NUM_INST
    faults = []
    expected = {}
    reasons = {}
    for port in range(NUM_PORTS):
        def at(slot):
            return model.slot_instance(port, slot)

        # 13 cells in distinct rows and columns, next to a fused column
        instance = at(16)
        fused[instance] = fused_word(columns=(71,))
        faults += [cell(instance, row, 5 * row + port, 1) for row in range(13)]
        expected[instance] = ([], [71], 1)
        reasons[instance] = "row table overflow at row 12"

        # three cells after the overflow, which need the tables that the seed emptied
        instance = at(17)
        faults += [cell(instance, 1, 10 + port, 1), cell(instance, 5, 20 + port, 1, column=2),
                   cell(instance, 9, 30 + port, 1, column=3)]
        expected[instance] = ([1], [20 + port, 30 + port], 0)

        # 13 rows over seven columns of two cells each, so the column table keeps room
        instance = at(18)
        faults += [cell(instance, row, 2 + 9 * (row // 2) + port, 1, column=row % 4) for row in range(13)]
        expected[instance] = ([], [], 1)
        reasons[instance] = "row table overflow at row 12"

        # six rows of two cells in one word, then a single cell in a thirteenth column
        instance = at(19)
        for row in range(6):
            faults += [cell(instance, row, 6 * row + port, 1), cell(instance, row, 6 * row + 3 + port, 1)]
        faults.append(cell(instance, 6, 40 + port, 1, column=1))
        expected[instance] = ([], [], 1)
        reasons[instance] = f"column table overflow at bit {40 + port}"

        # the row table is full when row 12 makes column 60 must-repair, and rows 13 and 14
        # take the entries that the commit freed
        instance = at(20)
        faults += [cell(instance, 0, 60 + port, 1), cell(instance, 1, 60 + port, 1, column=1)]
        faults += [cell(instance, row, 4 * row + port, 1, column=row % 4) for row in range(2, 12)]
        faults += [cell(instance, 12, 60 + port, 1, column=2), cell(instance, 13, 49 + port, 1),
                   cell(instance, 14, 53 + port, 1, column=3)]
        expected[instance] = ([], [], 1)
        reasons[instance] = "no cover in the search"

        # a row and a column after a full table
        instance = at(21)
        faults += [cell(instance, 0, 44 + port, 1), cell(instance, 1, 44 + port, 1, column=1),
                   cell(instance, 5, 8 + port, 1, column=2), cell(instance, 5, 16 + port, 1, column=2)]
        expected[instance] = ([5], [44 + port], 0)

    return Case("table_full", "candidate tables filled at CAND_DEPTH 12, one pattern per slot, repeated on every port",
                config, fused, faults, expected=expected, reasons=reasons)


# One word per slot, so each slot is two writes and 56 reads per background.
# Every read fails, and the records come faster than the analyzers take them
# while they wait for their seeds and results between instances, so the fail
# buffers fill up to the nearly-full mark.
RESERVE_ELEMENTS = elements(
    model.element_word(False, "w0"),
    *[model.element_word(index % 2 == 1, "r0 r0 r0 r0") for index in range(7)],
    model.element_word(False, "r0 r0 r0 w1"),
    *[model.element_word(index % 2 == 1, "r1 r1 r1 r1") for index in range(7)],
)


def reserve(name, latency):
    config = Config(rd_latency=latency, backgrounds=0xF, slot_mask=0xFFFFFF, addr_limit=0,
                    elements=list(RESERVE_ELEMENTS))
    faults = []
    for instance in tested_instances(config):
        faults += [column_fault(instance, 0, 0), column_fault(instance, 2, 1)]
    return Case(name, f"RD_LATENCY {latency}, every read fails on one bit, one word per slot",
                config, [0] * NUM_INST, faults, every_read_fails=True)


@case
def reserve_lat8():
    return reserve("reserve_lat8", 8)


@case
def reserve_lat2():
    return reserve("reserve_lat2", 2)


# Every read of port 1 fails and the other ports see no fail, so their
# buffers hold one end record at a time and only port 1 can have a peak
# above 1.
@case
def one_port():
    config = Config(rd_latency=6, backgrounds=0xF, slot_mask=slot_mask(range(6, 12)), addr_limit=0,
                    elements=list(RESERVE_ELEMENTS))
    faults = []
    for slot in config.enabled_slots():
        instance = model.slot_instance(1, slot)
        faults += [column_fault(instance, 0, 0), column_fault(instance, 2, 1)]
    return Case("one_port", "every read of port 1 fails on one bit, the other ports have no fault",
                config, [0] * NUM_INST, faults)


def config_faults():
    fused = [0] * NUM_INST
    faults = [
        column_fault(13, 4, 1),
        cell(37, 15, 6, 1, column=3),     # beyond A's limit
        cell(61, 1, 7, 1, column=3),      # missed by B's backgrounds
        row_fault(85, 2, 0),
        column_fault(29, 40, 0),          # slot 5: A only
        row_fault(41, 30, 1),             # slot 17: B only
        cell(21, 30, 3, 0, column=0),     # beyond A's limit
        column_fault(45, 70, 1),
        cell(70, 5, 0, 0, column=0),
        cell(70, 6, 0, 0, column=1),
        cell(70, 7, 0, 0, column=2),
        cell(92, 3, 50, 1, column=1),
        cell(92, 3, 51, 1, column=2),
        cell(92, 4, 52, 0, column=0),
    ]
    faults += [row_fault(44, row, 0) for row in (3, 9, 12)]
    fused[53] = fused_word(rows=(1,))
    fused[92] = fused_word(columns=(None, 1))
    fused[22] = fused_word(rows=(None, 40), columns=(12,))
    fused[85] = fused_word(columns=(33,))
    fused[3] = fused_word(rows=(1000,))
    return fused, faults


@case
def config_a():
    config = Config(rd_latency=3, backgrounds=0x9, slot_mask=slot_mask((5, 13, 20, 21)), addr_limit=95)
    fused, faults = config_faults()
    return Case("config_a", "first of two runs over one fault map: March C-, slots 5, 13, 20, 21",
                config, fused, faults)


@case
def config_b():
    config = Config(rd_latency=6, backgrounds=0x6, slot_mask=slot_mask((13, 17, 21, 22)), addr_limit=191,
                    elements=elements(model.element_word(False, "w0"), model.element_word(True, "r0")))
    fused, faults = config_faults()
    return Case("config_b", "second of two runs over one fault map: w0 and r0 only, slots 13, 17, 21, 22",
                config, fused, faults, follows="config_a")


@case
def fuse_fail():
    config = Config(rd_latency=4, backgrounds=0x3, slot_mask=slot_mask((12, 19)), addr_limit=127)
    fused = [0] * NUM_INST
    fused[12] = fused_word(rows=(5,))
    fused[36] = fused_word(columns=(10, 11))
    fused[67] = fused_word(rows=(2, 3))
    fused[43] = fused_word(rows=(1,), columns=(2,))
    fused[0] = fused_word(rows=(9,))
    fused[95] = fused_word(columns=(None, 17))
    faults = [
        row_fault(12, 5, 1),
        cell(36, 3, 20, 1, column=1),
        cell(36, 4, 20, 0, column=6),
        row_fault(67, 20, 0),
        column_fault(84, 10, 0),
    ]
    return Case("fuse_fail", "the fuse phase fails, so the fused image is taken as zero",
                config, fused, faults, fuse_failed=True)


@case
def restart():
    config = Config(rd_latency=4, backgrounds=0x5, slot_mask=slot_mask((14, 20, 23)), addr_limit=63)
    fused = [0] * NUM_INST
    fused[38] = fused_word(rows=(None, 2))
    fused[71] = fused_word(columns=(71,))
    faults = [
        column_fault(14, 12, 1),
        row_fault(38, 5, 0),
        cell(62, 3, 40, 1, column=2),
        cell(62, 7, 41, 0, column=5),
        row_fault(86, 0, 1),
        column_fault(86, 64, 1),
        row_fault(20, 12, 1),
        row_fault(20, 13, 0),
        column_fault(44, 35, 0),
        cell(44, 12, 36, 1, column=3),
        cell(68, 10, 8, 0, column=1),
        cell(68, 10, 9, 1, column=1),
        cell(68, 10, 10, 1, column=1),
        column_fault(71, 3, 0),
        cell(95, 11, 59, 1, column=0),
        column_fault(47, 22, 1),
        cell(23, 9, 33, 0, column=2),
    ]
    return Case("restart", "soft repairs that hide every fault if left active in a second run",
                config, fused, faults, hidden_by_repairs=True)


def random_case(index):
    generator = random.Random(100 + index)
    slots = sorted(generator.sample(range(24), generator.randint(3, 5)))
    limits = [63, 95, 127, 191, 255]
    table = list(model.MARCH_C_MINUS) if index == 0 else random_elements(generator)
    config = Config(rd_latency=generator.randint(2, 8), backgrounds=generator.randint(1, 15),
                    slot_mask=slot_mask(slots), addr_limit=generator.choice(limits), elements=table)

    # Keep the run short: drop backgrounds, then halve the limit.
    while model.port_operation_count(config) > 40000:
        if config.backgrounds & (config.backgrounds - 1):
            config.backgrounds &= config.backgrounds - 1
        else:
            config.addr_limit //= 2
    maker = FaultMaker(generator, config)
    kinds = ["cell"] * 6 + ["row cluster", "column cluster"] * 2 + ["multi", "column", "row", "scatter"]
    fused = [0] * NUM_INST
    for instance in tested_instances(config):
        rows = tested_rows(config, instance)
        if generator.random() < 0.4:
            fused[instance] = random_fused(generator, rows, 0.3, 0.3)
        if generator.random() < 0.9:
            for _ in range(generator.randint(1, 4)):
                maker.pattern(instance, generator.choice(kinds))
    for instance in generator.sample(range(NUM_INST), 6):
        if not fused[instance]:
            fused[instance] = random_fused(generator, model.slot_rows(model.instance_slot(instance)), 0.5, 0.5)
    return Case(f"rand{index}", f"random faults and fused words, seed {100 + index}",
                config, fused, maker.faults)


for _index in range(4):
    case(lambda index=_index: random_case(index))


# LAST-SLOT CASES
# Each pattern sits in the last slot tested, after clean slots, so that its analyzer's result is the
# last merged word and its cycle decides the start of the load. The bench checks that start exactly.
LAST_SLOT = 15
LAST_ELEMENTS = elements(model.element_word(False, "w0"), model.element_word(False, "r0"))


def last_slot_case(name, description, pattern, ports=range(NUM_PORTS), slots=range(12, 16), addr_limit=127,
                   table=None, slot=LAST_SLOT):
    config = Config(rd_latency=4, backgrounds=0x1, slot_mask=slot_mask(slots), addr_limit=addr_limit,
                    elements=list(table or LAST_ELEMENTS))
    fused = [0] * NUM_INST
    faults = []
    for port in ports:
        instance = model.slot_instance(port, slot)
        cells, fused_words = pattern(port, instance)
        faults += cells
        for target, word in fused_words.items():
            fused[target] = word
    return Case(name, description, config, fused, faults)


def second_bit_overflow(port, instance):
    faults = [cell(instance, row, 5 * row + port, 1) for row in range(11)]
    faults += [cell(instance, 11, 56 + port, 1, column=2), cell(instance, 11, 62 + port, 1, column=2)]
    return faults, {}


def column_table_full(port, instance):
    faults = []
    for row in range(6):
        bit = 3 + 6 * row + port
        faults += [cell(instance, row, bit, 1, column=1), cell(instance, row, bit + 3, 1, column=1)]
    faults += [cell(instance, 6, 3 + port, 1, column=2), cell(instance, 6, 60 + port, 1, column=2)]
    return faults, {}


def row_commit_full(port, instance):
    faults = [cell(instance, row, 5 + 7 * (row // 2) + port, 1, column=1) for row in range(12)]
    faults += [cell(instance, 10, 50 + port, 1, column=1), cell(instance, 11, 50 + port, 1, column=1)]
    faults += [cell(instance, 14, 50 + port, 1, column=7), cell(instance, 14, 60 + port, 1, column=7)]
    faults.append(row_fault(instance, 15, 1))
    return faults, {}


def settle_budget(port, instance):
    faults = []
    for row in (1, 2, 3):
        faults += [cell(instance, row, 4 * row + port, 1), cell(instance, row, 4 * row + 30 + port, 1)]
    faults += [cell(instance, row, 60 + port, 1, column=1) for row in (4, 5)]
    faults += [cell(instance, 6, 2 + port, 1), cell(instance, 7, 10 + port, 1),
               cell(instance, 8, 60 + port, 1, column=1)]
    return faults, {}


def row_room(port, instance):
    faults = [cell(instance, row, 5 + 7 * (row // 2) + port, 1) for row in range(10)]
    faults += [cell(instance, 10, 50 + port, 1), cell(instance, 11, 60 + port, 1), cell(instance, 12, 50 + port, 1)]
    return faults, {}


def column_third_fail(port, instance):
    faults = []
    for row in range(4):
        faults += [cell(instance, row, 2 + 8 * row + port, 1), cell(instance, row, 6 + 8 * row + port, 1)]
    faults += [cell(instance, row, 60 + port, 1, column=1) for row in (4, 5)]
    faults += [cell(instance, 6, 2 + port, 1), cell(instance, 7, 10 + port, 1),
               cell(instance, 8, 60 + port, 1, column=1)]
    return faults, {}


def high_row_settled(port, instance):
    faults = [cell(instance, 513, 10 + port, 1), cell(instance, 513, 11 + port, 1)]
    faults += [cell(instance, row, 20 + port, 1) for row in (514, 515, 516)]
    return faults, {}


def two_column_commit(port, instance):
    first, second = 10 + port, 20 + port
    faults = [cell(instance, 1, first, 1), cell(instance, 2, first, 1), cell(instance, 3, second, 1),
              cell(instance, 4, second, 1), cell(instance, 5, first, 1, column=3),
              cell(instance, 5, second, 1, column=3)]
    return faults, {}


def pair_search_order(port, instance):
    bits = [5 + 10 * index + port for index in range(6)]
    faults = [cell(instance, 0, bits[0], 1), cell(instance, 1, bits[1], 1), cell(instance, 2, bits[2], 1),
              cell(instance, 2, bits[3], 1), cell(instance, 3, bits[0], 1), cell(instance, 4, bits[4], 1),
              cell(instance, 4, bits[5], 1)]
    return faults, {}


@case
def last_overflow_second():
    return last_slot_case("last_overflow_second", "column table overflow on a record's second bit, last slot",
                          second_bit_overflow)


@case
def last_column_full():
    return last_slot_case("last_column_full", "twelve columns in use, then a record that needs a thirteenth, last slot",
                          column_table_full)


@case
def last_row_commit_full():
    return last_slot_case("last_row_commit_full", "full row table when a column commit needs a row entry, "
                          "then a row of fails, last slot", row_commit_full)


@case
def last_settle_budget():
    return last_slot_case("last_settle_budget", "settling commits a row with no spare row left, last slot",
                          settle_budget)


@case
def last_row_room():
    return last_slot_case("last_row_room", "row table overflow on a row whose column is held, last slot", row_room)


@case
def last_column_third():
    return last_slot_case("last_column_third", "third fail of a held column after eight columns, last slot",
                          column_third_fail)


@case
def settle_high_row():
    return last_slot_case("settle_high_row", "a row above 511 committed by settling", high_row_settled,
                          slots=[11], addr_limit=4135, slot=11)


@case
def two_column_commit_case():
    return last_slot_case("two_column_commit", "one record commits two columns, the second into spare slot 1",
                          two_column_commit)


@case
def pair_search():
    return last_slot_case("pair_search", "a cover that only a pair of rows gives", pair_search_order,
                          slots=[15])


def freed_row_entries(port, instance):
    # table_full's slot-20 pattern: the row table is full when row 12 makes column 60 must-repair,
    # and rows 13 and 14 take the entries that the commit freed
    faults = [cell(instance, 0, 60 + port, 1), cell(instance, 1, 60 + port, 1, column=1)]
    faults += [cell(instance, row, 4 * row + port, 1, column=row % 4) for row in range(2, 12)]
    faults += [cell(instance, 12, 60 + port, 1, column=2), cell(instance, 13, 49 + port, 1),
               cell(instance, 14, 53 + port, 1, column=3)]
    return faults, {}


def column_entry_again(port, instance):
    # twelve columns in use, the seventh entry holding bit 66 or 67, then that bit fails again
    faults = []
    for row in range(3):
        faults += [cell(instance, row, 1 + 4 * row + port, 1), cell(instance, row, 3 + 4 * row + port, 1)]
    faults.append(cell(instance, 3, 66 + port % 2, 1))
    faults += [cell(instance, 4 + index, 20 + 4 * index + port, 1) for index in range(5)]
    faults.append(cell(instance, 9, 66 + port % 2, 1))
    return faults, {}


def row_entry_two_columns(port, instance):
    # ten rows over five columns, then an eleventh row whose fails lie in the sixth and seventh
    bits = [2 + 6 * index + port for index in range(7)]
    faults = [cell(instance, row, bits[row % 5], 1, column=0 if row < 5 else 1) for row in range(10)]
    faults += [cell(instance, 10, bits[5], 1), cell(instance, 10, bits[6], 1)]
    return faults, {}


def row_entry_fused_column(port, instance):
    # one column spare fused, ten rows over eight columns, then an eleventh row in a ninth column
    bits = [2 + 6 * index + port for index in range(9)]
    faults = [cell(instance, row, bits[row % 8] if row < 8 else bits[row - 8], 1, column=0 if row < 8 else 1)
              for row in range(10)]
    faults.append(cell(instance, 10, bits[8], 1))
    return faults, {instance: fused_word(columns=(71,))}


@case
def last_freed_rows():
    return last_slot_case("last_freed_rows", "table_full's slot-20 pattern alone in the last slot, March C-",
                          freed_row_entries, slots=[LAST_SLOT], table=model.MARCH_C_MINUS)


@case
def last_column_again():
    return last_slot_case("last_column_again", "a column entry's bit fails again after twelve columns, "
                          "last slot, port 1 only", column_entry_again, ports=[1])


@case
def last_row_two_columns():
    return last_slot_case("last_row_two_columns", "a row's fails in the sixth and seventh column after ten rows, "
                          "last slot, port 3 only", row_entry_two_columns, ports=[3])


@case
def last_row_fused_column():
    return last_slot_case("last_row_fused_column", "a row in a ninth column with one column spare fused, "
                          "last slot, port 0 only", row_entry_fused_column, ports=[0])


# CHECKS OF EACH CASE
def keep_repairable(built, allowed):
    """Drop the faults of any instance, outside those allowed, that the model finds unrepairable."""
    while True:
        result = model.run(built.config, built.fused, built.faults, cand_depth=min(DEPTHS))
        bad = [i for i, word in enumerate(result.merged_image) if spares_of(word)[2] and i not in allowed]
        if not bad:
            return built
        built.faults = [fault for fault in built.faults if fault.instance != bad[0]]


def check_case(built, result):
    config = built.config
    problems = []
    first = config.valid_elements()
    if first and first[0].operations[0][0]:
        problems.append("the first element must start with a write, so no read depends on earlier contents")
    for depth in DEPTHS:
        other = model.run(config, built.fused, built.faults, cand_depth=depth,
                          fuse_failed=built.fuse_failed, records=result.records)
        if (other.merged_image, other.repaired, other.failed) != (result.merged_image, result.repaired, result.failed):
            problems.append(f"the result differs at CAND_DEPTH {depth}")
    for instance, want in built.expected.items():
        if spares_of(result.merged_image[instance]) != want:
            problems.append(f"instance {instance}: {spares_of(result.merged_image[instance])}, expected {want}")
    for instance, want in built.reasons.items():
        if result.results[instance].reason != want:
            problems.append(f"instance {instance}: unrepairable for '{result.results[instance].reason}', expected '{want}'")
    if built.every_read_fails:
        reads = sum(1 for is_read, _, _, _ in
                    (op for slot in config.enabled_slots() for op in model.slot_operations(config, slot)) if is_read)
        for port in range(NUM_PORTS):
            fails = [record for record in result.records[port] if not record.is_end]
            if len(fails) != reads or any(record.second != model.NO_BIT for record in fails):
                problems.append(f"port {port}: not every read fails on exactly one bit")
    if built.hidden_by_repairs:
        tested = set(tested_instances(config))
        if any(not covered(f, result.merged_image[f.instance]) for f in built.faults if f.instance in tested):
            problems.append("a fault stays visible with the repairs active")
        if result.repaired < 6:
            problems.append("too few soft repairs for a second run to differ")
    if built.fuse_failed:
        normal = model.run(config, built.fused, built.faults, records=result.records)
        if normal.merged_image == result.merged_image:
            problems.append("the fuse failure does not change the merged image")
    return problems


def covered(fault, merged_word):
    word = RepairWord.decode(merged_word)
    slot = model.instance_slot(fault.instance)
    if fault.kind == ROW:
        return fault.place in word.rows
    if fault.kind == COLUMN:
        return fault.bit in word.columns
    return fault.place >> model.slot_mux_log2(slot) in word.rows or fault.bit in word.columns


# OUTPUT
def header(built):
    return f"// generated by {COMMAND} (case {built.name}: {built.description})\n"


def write_hex(path, built, values, digits):
    with open(path, "w") as handle:
        handle.write(header(built))
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def write_case(folder, built, result):
    folder.mkdir(parents=True, exist_ok=True)
    write_hex(folder / "config.hex", built, built.config.to_words(), 8)
    write_hex(folder / "fused.hex", built, built.fused, 16)
    with open(folder / "faults.hex", "w") as handle:
        handle.write(header(built))
        handle.write(f"{len(built.faults):08x}\n")
        for fault in built.faults:
            handle.write(f"{fault.encode():012x}\n")
    write_hex(folder / "expect.hex", built, result.merged_image, 16)
    status = [result.rc_fail, result.repaired, result.failed, result.port_operations]
    write_hex(folder / "status.hex", built, status, 8)
    for port in range(NUM_PORTS):
        write_hex(folder / f"records_p{port}.hex", built, [record.encode() for record in result.records[port]], 8)
    # Release 1.1 only; the release 1.0 bench does not read it. Lowest and highest value of
    # each port, which are equal now that the timeline gives the peak exactly.
    limits = [value for peak in result.peak_fill for value in (peak, peak)]
    write_hex(folder / "peak_fill.hex", built, limits, 8)
    write_hex(folder / "timing.hex", built, result.timing.words(), 8)


TIMING_WORDS = ("F", "L", "G", "T", "PEAK_FILL0", "PEAK_FILL1", "PEAK_FILL2", "PEAK_FILL3")


def pointer_effect(built, cand_depth, schedule, timing):
    """Words of timing.hex that another pointer of the merger at the start of the run changes."""
    changed = set()
    for pointer in range(model.COPY_SOURCE + 1):
        other = model.run(built.config, built.fused, built.faults, cand_depth=cand_depth,
                          fuse_failed=built.fuse_failed, release="1.1", schedule=schedule, last_served=pointer)
        words, base = other.timing.words(), timing.words()
        if len(words) != len(base):
            changed.add("gaps")
        for index, (word, want) in enumerate(zip(words, base)):
            if word != want:
                changed.add(TIMING_WORDS[index] if index < len(TIMING_WORDS) else "gaps")
    return sorted(changed)


def generate(out_dir, names, cand_depth, verbose):
    failures = 0
    pointers = {}
    for builder in CASE_BUILDERS:
        built = builder()
        # The bench runs a case after a core reset, which sets the merger's pointer as if the
        # copy source had been served last, or after the completed run of the case it follows.
        last_served = pointers.get(built.follows, model.COPY_SOURCE)
        schedule = model.march_schedule(built.config, built.faults)
        result = model.run(built.config, built.fused, built.faults, cand_depth=cand_depth,
                           fuse_failed=built.fuse_failed, release="1.1", schedule=schedule, last_served=last_served)
        pointers[built.name] = result.timing.last_served
        if names and built.name not in names:
            continue
        problems = check_case(built, result)
        for problem in problems:
            print(f"{built.name}: {problem}")
        failures += bool(problems)
        write_case(out_dir / built.name, built, result)
        slots = model.format_slots(built.config.enabled_slots())
        reasons = {}
        for item in result.results.values():
            if item.unrepairable:
                reason = ("overflow" if "overflow" in item.reason else
                          "search" if "search" in item.reason else "budget")
                reasons[reason] = reasons.get(reason, 0) + 1
        tally = ", ".join(f"{count} {reason}" for reason, count in sorted(reasons.items()))
        timing = result.timing
        print(f"{built.name:13s} slots {slots:22s} faults {len(built.faults):3d}  rc_fail {result.rc_fail}  "
              f"repaired {result.repaired:2d}  failed {result.failed:2d}  port ops {result.port_operations}"
              + (f"  ({tally})" if tally else ""))
        print(f"{'':13s} F {timing.first_offset}  L {timing.load_offset}  T {timing.span}  gaps {len(timing.gaps)}  "
              f"stall cycles {timing.stall_cycles}  peak fill {' '.join(map(str, timing.peak_fill))}")
        moved = pointer_effect(built, cand_depth, schedule, timing)
        if moved:
            print(f"{'':13s} the merger's pointer at the start changes {', '.join(moved)}")
        if verbose:
            print(model.summary(result, verbose=True))
    return failures


def compare_trees(fresh, committed, names):
    differences = []
    fresh_cases = sorted(path.name for path in fresh.iterdir())
    if not names:
        committed_cases = sorted(path.name for path in committed.iterdir() if path.is_dir()) if committed.exists() else []
        for name in sorted(set(committed_cases) - set(fresh_cases)):
            differences.append(f"{name}: not made by the generator")
    for name in fresh_cases:
        fresh_files = sorted(path.name for path in (fresh / name).iterdir())
        folder = committed / name
        if not folder.is_dir():
            differences.append(f"{name}: missing")
            continue
        for extra in sorted({path.name for path in folder.iterdir()} - set(fresh_files)):
            differences.append(f"{name}/{extra}: not made by the generator")
        for file_name in fresh_files:
            if not (folder / file_name).exists():
                differences.append(f"{name}/{file_name}: missing")
            elif not filecmp.cmp(fresh / name / file_name, folder / file_name, shallow=False):
                differences.append(f"{name}/{file_name}: differs")
    return differences


def main(argv=None):
    parser = argparse.ArgumentParser(description="Generate the testbench cases from the reference model.")
    parser.add_argument("--check", action="store_true", help="compare the committed cases with a fresh generation")
    parser.add_argument("--out", type=Path, default=CASES_DIR, help="cases folder (default tests/cases)")
    parser.add_argument("--case", action="append", default=[], help="generate only this case (repeatable)")
    parser.add_argument("--cand-depth", type=int, help="candidate-table depth (default: rtl/mbisr_pkg.sv)")
    parser.add_argument("--verbose", action="store_true", help="print every instance of every case")
    args = parser.parse_args(argv)

    depth = args.cand_depth or model.package_cand_depth()
    if args.check:
        with tempfile.TemporaryDirectory() as scratch:
            failures = generate(Path(scratch), args.case, depth, args.verbose)
            differences = compare_trees(Path(scratch), args.out, args.case)
        for difference in differences:
            print(difference)
        if failures or differences:
            print("cases do not match a fresh generation")
            return 1
        print("cases match a fresh generation")
        return 0
    return 1 if generate(args.out, args.case, depth, args.verbose) else 0


if __name__ == "__main__":
    sys.exit(main())
