#!/usr/bin/env python3
import argparse
import math
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

# SIZES
NUM_PORTS = 4
NUM_SLOTS = 24
NUM_INST = 96
DATA_WIDTH = 72
ROW_WIDTH = 10
NO_BIT = 127
SPARES = 2
CHAIN_BITS = 64 * NUM_SLOTS

WORD_MASK = (1 << DATA_WIDTH) - 1
EVEN_BITS = sum(1 << i for i in range(0, DATA_WIDTH, 2))
ODD_BITS = WORD_MASK ^ EVEN_BITS

REPO = Path(__file__).resolve().parent.parent
PACKAGE = REPO / "rtl" / "mbisr_pkg.sv"

MARCH_C_MINUS = [0x8000, 0x9006, 0x9003, 0xD006, 0xD003, 0x8002] + [0] * 10

# RELEASES
# Release 1.0 is the frozen RTL (revisions A and B), release 1.1 its functional ECO (A1 and B1).
RELEASES = ("1.0", "1.1")
DEFAULT_RELEASE = "1.0"
RING_ID = {"1.0": 0x4D420001, "1.1": 0x4D420002}

# FAIL BUFFER
FBUF_DEPTH = 512
FBUF_NEAR_FULL = 496
PEAK_FILL_ADDRESS = 0x008


def package_cand_depth(path=PACKAGE):
    text = Path(path).read_text()
    match = re.search(r"localparam\s+int\s+CAND_DEPTH\s*=\s*(\d+)\s*;", text)
    if not match:
        raise ValueError(f"no CAND_DEPTH localparam in {path}")
    return int(match.group(1))


# INSTANCE MAP
def slot_words(slot):
    if slot < 4:
        return 32768
    if slot < 8:
        return 16384
    if slot < 12:
        return 8192
    if slot < 16:
        return 4096
    if slot < 20:
        return 2048
    return 1024


def slot_mux_log2(slot):
    if slot < 4:
        return 5
    if slot < 8:
        return 4
    if slot < 16:
        return 3
    return 2


def slot_rows(slot):
    return slot_words(slot) >> slot_mux_log2(slot)


def instance_slot(instance):
    return instance % NUM_SLOTS


def instance_port(instance):
    return instance // NUM_SLOTS


def slot_instance(port, slot):
    return NUM_SLOTS * port + slot


def last_address(slot, addr_limit):
    return min(addr_limit, slot_words(slot) - 1)


# CONFIGURATION
@dataclass
class Element:
    descending: bool
    operations: list  # (is_read, polarity) in issue order


@dataclass
class Config:
    rd_latency: int = 4
    backgrounds: int = 0xF
    slot_mask: int = 0xFFFFFF
    addr_limit: int = 0x7FFF
    elements: list = field(default_factory=lambda: list(MARCH_C_MINUS))

    @classmethod
    def from_words(cls, words):
        if len(words) != 20:
            raise ValueError(f"a configuration has 20 words, got {len(words)}")
        config = cls(
            rd_latency=words[0] & 0xF,
            backgrounds=words[1] & 0xF,
            slot_mask=words[2] & 0xFFFFFF,
            addr_limit=words[3] & 0x7FFF,
            elements=[word & 0xF0FF for word in words[4:20]],
        )
        if not 2 <= config.rd_latency <= 8:
            raise ValueError(f"RD_LATENCY {config.rd_latency} is refused by the register")
        return config

    def to_words(self):
        return [self.rd_latency, self.backgrounds, self.slot_mask, self.addr_limit] + list(self.elements)

    def valid_elements(self):
        table = []
        for word in self.elements:
            if not word & 0x8000:
                break
            count = ((word >> 12) & 3) + 1
            operations = [(bool(word >> (2 * k + 1) & 1), word >> (2 * k) & 1) for k in range(count)]
            table.append(Element(bool(word & 0x4000), operations))
        return table

    def enabled_slots(self):
        return [slot for slot in range(NUM_SLOTS) if self.slot_mask >> slot & 1]

    def enabled_backgrounds(self):
        return [code for code in range(4) if self.backgrounds >> code & 1]


def element_word(descending, operations):
    # operations: string such as "r0 w1"
    ops = operations.split()
    if not 1 <= len(ops) <= 4:
        raise ValueError("an element has one to four operations")
    word = 0x8000 | (0x4000 if descending else 0) | (len(ops) - 1) << 12
    for k, op in enumerate(ops):
        kind, polarity = op[0], int(op[1])
        word |= ((2 if kind == "r" else 0) | polarity) << (2 * k)
    return word


# DATA BACKGROUNDS
def background_word(code, polarity, row, column):
    rp = row & 1
    cp = column & 1
    if code == 0:
        word = 0
    elif code == 1:
        word = ODD_BITS if (rp ^ cp) == 0 else EVEN_BITS
    elif code == 2:
        word = WORD_MASK if rp else 0
    else:
        word = ODD_BITS if cp == 0 else EVEN_BITS
    return word ^ (WORD_MASK if polarity else 0)


def background_bit(code, polarity, row, column, bit):
    rp, cp, ip = row & 1, column & 1, bit & 1
    function = (0, rp ^ cp ^ ip, rp, cp ^ ip)[code]
    return polarity ^ function


# MARCH SEQUENCE
def slot_operations(config, slot):
    """Yield (is_read, polarity, background, address) of one slot in issue order."""
    last = last_address(slot, config.addr_limit)
    elements = config.valid_elements()
    for code in config.enabled_backgrounds():
        for element in elements:
            addresses = range(last, -1, -1) if element.descending else range(last + 1)
            for address in addresses:
                for is_read, polarity in element.operations:
                    yield is_read, polarity, code, address


def port_operation_count(config):
    per_address = sum(len(element.operations) for element in config.valid_elements())
    count = 0
    for slot in config.enabled_slots():
        count += len(config.enabled_backgrounds()) * per_address * (last_address(slot, config.addr_limit) + 1)
    return count


# REGISTER MAP
@dataclass(frozen=True)
class Register:
    name: str
    access: str
    reset: int
    mask: int


def register_map(release=DEFAULT_RELEASE):
    """Registers of a release by word address; every other address is answered with error."""
    if release not in RELEASES:
        raise ValueError(f"release {release} is not one of {', '.join(RELEASES)}")
    registers = {
        0x000: Register("ID", "R", RING_ID[release], 0xFFFFFFFF),
        0x001: Register("CONTROL", "W", 0, 0x1),
        0x002: Register("STATUS", "R", None, 0xFF7F),
        0x003: Register("RD_LATENCY", "RW", 4, 0xF),
        0x004: Register("BACKGROUNDS", "RW", 0xF, 0xF),
        0x005: Register("SLOT_MASK", "RW", 0xFFFFFF, 0xFFFFFF),
        0x006: Register("ADDR_LIMIT", "RW", 0x7FFF, 0x7FFF),
        0x007: Register("RESULT_COUNT", "R", 0, 0x7F7F),
    }
    if release == "1.1":
        for port in range(NUM_PORTS):
            registers[PEAK_FILL_ADDRESS + port] = Register(f"PEAK_FILL{port}", "R", 0, 0x3FF)
    for index, word in enumerate(MARCH_C_MINUS):
        registers[0x010 + index] = Register(f"ELEMENT{index}", "RW", word, 0xF0FF)
    return registers


def access_refused(address, write, release=DEFAULT_RELEASE):
    """True when an access is answered with error whatever the data."""
    register = register_map(release).get(address)
    if register is None:
        return True
    return write and register.access == "R"


# RING CHANNEL RESETS
# The core's flag-hold window after a core reset, by core clock period: 16 cycles at the 80 MHz
# levels and 21 at the 100 MHz speed grade (release 1.5), the smallest that keeps the flag low for
# at least the 80 MHz levels' 212.5 ns.
FLAG_HOLD = {12.5: 16, 10.0: 21}
FLAG_LOW_NS = 212.5
RING_PERIOD_MAX_NS = 50.0


def flag_hold(clk_period):
    if clk_period not in FLAG_HOLD:
        raise ValueError(f"no level runs clk at {clk_period} ns")
    return FLAG_HOLD[clk_period]


def ring_period_range(clk_period):
    """The ring_clk periods (lower end excluded) over which the reset outcomes hold."""
    return 2.0 * clk_period, RING_PERIOD_MAX_NS


def window_for(clk_period):
    """The smallest window whose flag-low time, window + 1 periods, reaches FLAG_LOW_NS."""
    window = 1
    while (window + 1) * clk_period < FLAG_LOW_NS:
        window += 1
    return window


def reset_error_window(clk_period, ring_period):
    """After rst_n rises, a new access gets error if taken less than the first figure (clk
    periods) later, and never gets error if taken more than the second (ns) later."""
    window = flag_hold(clk_period)
    return window + 1, (window + 2) * clk_period + 3.0 * ring_period


# RING CHANNEL WITH SEVERAL CALLERS
# The channel's handshake edge by edge with ideal two-flop synchronizers, the core up and armed. A
# held result is kept for its owner for KEEP_EDGES ring_clk edges; keep=0 gives the channel of
# releases 1.0 to 1.5, in which a frame of another access drops a held result at once.
KEEP_EDGES = 15


def answer_bound(others, repeat, first_collect):
    """Edges within which an access is answered (strictly less), with `others` other accesses in the
    channel or started while it waits, every caller repeating at least every `repeat` edges."""
    return (others + 1) * (first_collect + 2 * repeat)


def first_collect_edges(clk_period, ring_period, silicon=False):
    """The range of H, the edge after an access's first frame at which its result can first be
    collected, over every clock phase. In silicon each crossing may take one edge more."""
    late = 1 if silicon else 0
    core = (3 + late) * clk_period
    most = 2 * (math.ceil(core / ring_period - 1e-9) + 2 + late) + 1
    return 7, most


def ring_channel(clk_period, ring_period, callers, keep=KEEP_EDGES, phase=0.37, edges=2000):
    """Serve callers on the ring node. Each caller is (offset, spacing, accesses): it sends its
    current access on the edges offset, offset + spacing, ... until answered, then the next one
    from its next such edge. Returns, per caller, (first edge, answer edge) of each access, and
    the H of every access."""
    ring = {"req": 0, "releasing": 0, "held": 0, "keep": 0, "hold": None, "ack1": 0, "ack2": 0}
    core = {"req1": 0, "req2": 0, "ack": 0, "result": None}
    waiting = [list(accesses) for _, _, accesses in callers]
    first = [None] * len(callers)
    answers = [[] for _ in callers]
    started = {}
    firsts_collect = []
    clk_time = phase * clk_period
    for edge in range(edges):
        now = edge * ring_period
        while clk_time < now:
            perform = core["req2"] and not core["ack"]
            ack = 1 if perform else (0 if not core["req2"] else core["ack"])
            if perform:
                core["result"] = ring["hold"]
            core["req2"], core["req1"], core["ack"] = core["req1"], ring["req"], ack
            clk_time += clk_period

        frame = None
        sender = None
        for index, (offset, spacing, _) in enumerate(callers):
            if waiting[index] and edge >= offset and (edge - offset) % spacing == 0:
                frame, sender = waiting[index][0], index
                if first[index] is None:
                    first[index] = edge
                break
        if ring["held"] and ring["hold"] in started:
            firsts_collect.append(edge - started.pop(ring["hold"]))
        collect = frame is not None and ring["held"] and frame == ring["hold"]
        other = frame is not None and not ring["req"] and not ring["releasing"] and not collect
        fresh = other and ring["keep"] == 0

        keep_next = max(ring["keep"] - 1, 0)
        req, releasing, held = ring["req"], ring["releasing"], ring["held"]
        if ring["req"] and ring["ack2"]:
            req, releasing = 0, 1
        if ring["releasing"] and not ring["ack2"]:
            releasing, held, keep_next = 0, 1, keep
        if collect or fresh:
            held, keep_next = 0, 0
        if fresh:
            req = 1
            ring["hold"] = frame
            started[frame] = edge
        ring.update(req=req, releasing=releasing, held=held, keep=keep_next,
                    ack2=ring["ack1"], ack1=core["ack"])

        if collect:
            answers[sender].append((first[sender], edge))
            waiting[sender].pop(0)
            first[sender] = None
    return answers, firsts_collect


# FAULTS
FAULT_CELL = 0
FAULT_COLUMN = 1
FAULT_ROW = 2
FAULT_KINDS = {FAULT_CELL: "cell", FAULT_COLUMN: "column", FAULT_ROW: "row"}


@dataclass(frozen=True)
class Fault:
    instance: int
    kind: int
    place: int  # word address for a cell, row for a row, unused for a column
    bit: int
    value: int

    def encode(self):
        place = self.place if self.kind != FAULT_COLUMN else 0
        bit = self.bit if self.kind != FAULT_ROW else 0
        return self.instance << 41 | self.kind << 39 | place << 24 | bit << 17 | self.value << 16

    @classmethod
    def decode(cls, word):
        kind = word >> 39 & 3
        place = word >> 24 & 0x7FFF
        if kind == FAULT_ROW:
            place &= 0x3FF
        return cls(word >> 41 & 0x7F, kind, place, word >> 17 & 0x7F, word >> 16 & 1)

    def describe(self):
        if self.kind == FAULT_CELL:
            slot = instance_slot(self.instance)
            row = self.place >> slot_mux_log2(slot)
            return f"cell address {self.place} (row {row}) bit {self.bit} stuck {self.value}"
        if self.kind == FAULT_COLUMN:
            return f"column bit {self.bit} stuck {self.value}"
        return f"row {self.place} stuck {self.value}"


class Memory:
    """One instance as the hub sees it with every spare disabled."""

    def __init__(self, instance, faults):
        self.instance = instance
        self.slot = instance_slot(instance)
        self.mux = slot_mux_log2(self.slot)
        self.words = {}
        self.column_mask = 0
        self.column_value = 0
        self.row_value = {}
        self.cell_mask = {}
        self.cell_value = {}
        for fault in faults:
            self.add(fault)

    def add(self, fault):
        if fault.bit >= DATA_WIDTH and fault.kind != FAULT_ROW:
            raise ValueError(f"fault bit {fault.bit} outside the word")
        if fault.kind == FAULT_CELL:
            if fault.place >= slot_words(self.slot):
                raise ValueError(f"fault address {fault.place} outside instance {self.instance}")
            self.check(fault.place >> self.mux, fault.bit, fault.value, fault, address=fault.place)
            self.cell_mask[fault.place] = self.cell_mask.get(fault.place, 0) | 1 << fault.bit
            value = self.cell_value.get(fault.place, 0) & ~(1 << fault.bit)
            self.cell_value[fault.place] = value | fault.value << fault.bit
        elif fault.kind == FAULT_COLUMN:
            self.check(None, fault.bit, fault.value, fault)
            self.column_mask |= 1 << fault.bit
            self.column_value = self.column_value & ~(1 << fault.bit) | fault.value << fault.bit
        elif fault.kind == FAULT_ROW:
            if fault.place >= slot_rows(self.slot):
                raise ValueError(f"fault row {fault.place} outside instance {self.instance}")
            self.check(fault.place, None, fault.value, fault)
            self.row_value[fault.place] = fault.value
        else:
            raise ValueError(f"fault kind {fault.kind} undefined")

    def check(self, row, bit, value, fault, address=None):
        # Two faults on one cell must agree, so the order in which a bench
        # applies them cannot change what the cell reads.
        def clash():
            raise ValueError(f"instance {self.instance}: {fault.describe()} contradicts another fault")

        for row_fault, row_value in self.row_value.items():
            if (row is None or row == row_fault) and row_value != value:
                clash()
        if self.column_mask and (bit is None or self.column_mask >> bit & 1):
            bits = range(DATA_WIDTH) if bit is None else [bit]
            for b in bits:
                if self.column_mask >> b & 1 and (self.column_value >> b & 1) != value:
                    clash()
        for cell_address, mask in self.cell_mask.items():
            if address is not None and cell_address != address:
                continue
            if row is not None and cell_address >> self.mux != row:
                continue
            bits = range(DATA_WIDTH) if bit is None else [bit]
            for b in bits:
                if mask >> b & 1 and (self.cell_value[cell_address] >> b & 1) != value:
                    clash()

    @property
    def faulty(self):
        return bool(self.column_mask or self.row_value or self.cell_mask)

    def write(self, address, word):
        self.words[address] = word

    def read(self, address):
        word = self.words.get(address, 0)
        word = word & ~self.column_mask | self.column_value
        row = address >> self.mux
        if row in self.row_value:
            word = WORD_MASK if self.row_value[row] else 0
        mask = self.cell_mask.get(address)
        if mask:
            word = word & ~mask | self.cell_value[address]
        return word


# FAIL RECORDS
@dataclass(frozen=True)
class Record:
    instance: int
    row: int
    first: int
    second: int
    multi: int

    def encode(self):
        return self.instance << 25 | self.row << 15 | self.first << 8 | self.second << 1 | self.multi

    @classmethod
    def decode(cls, word):
        return cls(word >> 25 & 0x7F, word >> 15 & 0x3FF, word >> 8 & 0x7F, word >> 1 & 0x7F, word & 1)

    @property
    def is_end(self):
        return self.first == NO_BIT

    def describe(self):
        if self.is_end:
            return f"end of instance {self.instance}"
        second = "-" if self.second == NO_BIT else str(self.second)
        return f"row {self.row} bits {self.first},{second}{' multi' if self.multi else ''}"


def end_record(instance):
    return Record(instance, 0, NO_BIT, NO_BIT, 0)


def compare(instance, row, mismatch):
    bits = []
    rest = mismatch
    while rest and len(bits) < 3:
        low = rest & -rest
        bits.append(low.bit_length() - 1)
        rest ^= low
    second = bits[1] if len(bits) > 1 else NO_BIT
    return Record(instance, row, bits[0], second, 1 if len(bits) > 2 else 0)


def slot_records(config, slot, memories):
    """Run one slot on all four ports; return the records of each port."""
    return [[record for _, record in port] for port in slot_schedule(config, slot, memories)[1]]


def reads_match_writes(config):
    """True when every read expects the word that the run last wrote at its address.

    Every element visits every address with the same operations, so all addresses see one
    sequence, and a memory without faults then fails no read."""
    written = None
    for code in config.enabled_backgrounds():
        for element in config.valid_elements():
            for is_read, polarity in element.operations:
                if not is_read:
                    written = (code, polarity)
                elif written != (code, polarity):
                    return False
    return True


def slot_schedule(config, slot, memories):
    """Run one slot on all four ports; return its operation count and, for each port, the
    records with the index of the operation that gives them (the end record takes the index
    of the end-of-slot operation, which follows the last operation)."""
    mux = slot_mux_log2(slot)
    column_mask = (1 << mux) - 1
    records = [[] for _ in range(NUM_PORTS)]
    instances = [slot_instance(port, slot) for port in range(NUM_PORTS)]
    if not any(memories[instance].faulty for instance in instances) and reads_match_writes(config):
        operations = port_operation_count(Config(config.rd_latency, config.backgrounds, 1 << slot,
                                                 config.addr_limit, config.elements))
        return operations, [[(operations, end_record(instance))] for instance in instances]
    index = 0
    for index, (is_read, polarity, code, address) in enumerate(slot_operations(config, slot), 1):
        row = address >> mux
        word = background_word(code, polarity, row, address & column_mask)
        for port, instance in enumerate(instances):
            memory = memories[instance]
            if is_read:
                mismatch = memory.read(address) ^ word
                if mismatch:
                    records[port].append((index - 1, compare(instance, row, mismatch)))
            else:
                memory.write(address, word)
    for port, instance in enumerate(instances):
        records[port].append((index, end_record(instance)))
    return index, records


# REPAIR WORD
@dataclass
class RepairWord:
    rows: list = field(default_factory=lambda: [None, None])
    columns: list = field(default_factory=lambda: [None, None])
    out_of_spares: int = 0
    unrepairable: int = 0

    @classmethod
    def decode(cls, word):
        def field_value(low, width):
            enable = word >> (low + width) & 1
            return (word >> low & ((1 << width) - 1)) if enable else None

        return cls(
            rows=[field_value(0, 10), field_value(11, 10)],
            columns=[field_value(22, 7), field_value(30, 7)],
            out_of_spares=word >> 38 & 1,
            unrepairable=word >> 39 & 1,
        )

    def encode(self):
        word = 0
        for index, (low, width) in enumerate(((0, 10), (11, 10))):
            if self.rows[index] is not None:
                word |= (1 << width | self.rows[index]) << low
        for index, (low, width) in enumerate(((22, 7), (30, 7))):
            if self.columns[index] is not None:
                word |= (1 << width | self.columns[index]) << low
        return word | self.out_of_spares << 38 | self.unrepairable << 39

    def describe(self):
        rows = ",".join("-" if row is None else str(row) for row in self.rows)
        columns = ",".join("-" if column is None else str(column) for column in self.columns)
        flags = (" out-of-spares" if self.out_of_spares else "") + (" unrepairable" if self.unrepairable else "")
        return f"rows {rows} columns {columns}{flags}"


def check_fused_word(word):
    if word >> 38:
        raise ValueError(f"fused word {word:016x} has bits above 37")
    fused = RepairWord.decode(word)
    if fused.encode() != word:
        raise ValueError(f"fused word {word:016x} has bits in a disabled spare field")
    for lines in (fused.rows, fused.columns):
        if lines[0] is not None and lines[0] == lines[1]:
            raise ValueError(f"fused word {word:016x} enables one line twice")
    if any(column is not None and column >= DATA_WIDTH for column in fused.columns):
        raise ValueError(f"fused word {word:016x} has a column outside the word")
    return fused


# ANALYZER
@dataclass
class AnalyzerResult:
    instance: int
    rows: list
    columns: list
    unrepairable: bool
    reason: str = ""
    log: list = field(default_factory=list)


class Analyzer:
    """One redundancy analyzer on the records of one instance."""

    def __init__(self, depth):
        if not 1 <= depth:
            raise ValueError("CAND_DEPTH must be positive")
        self.depth = depth
        self.instance = None

    # STATE
    def seed(self, instance, fused):
        self.instance = instance
        self.fused_rows = [row for row in fused.rows if row is not None]
        self.fused_columns = [column for column in fused.columns if column is not None]
        self.committed_rows = list(self.fused_rows)
        self.committed_columns = list(self.fused_columns)
        self.row_entry = [None] * self.depth
        self.column_entry = [None] * self.depth
        self.bitmap = [[False] * self.depth for _ in range(self.depth)]
        self.unrepairable = False
        self.reason = ""
        self.log = []
        self.settle()

    @property
    def rows_left(self):
        return SPARES - len(self.committed_rows)

    @property
    def columns_left(self):
        return SPARES - len(self.committed_columns)

    def row_count(self, index):
        return sum(self.bitmap[index])

    def column_count(self, index):
        return sum(self.bitmap[i][index] for i in range(self.depth))

    def find_row(self, row):
        for index, value in enumerate(self.row_entry):
            if value == row:
                return index
        return None

    def find_column(self, bit):
        for index, value in enumerate(self.column_entry):
            if value == bit:
                return index
        return None

    def free_empty_entries(self):
        for index in range(self.depth):
            if self.row_entry[index] is not None and self.row_count(index) == 0:
                self.row_entry[index] = None
            if self.column_entry[index] is not None and self.column_count(index) == 0:
                self.column_entry[index] = None

    def mark_unrepairable(self, reason):
        if not self.unrepairable:
            self.unrepairable = True
            self.reason = reason
            self.log.append(f"unrepairable: {reason}")

    # COMMITS
    def commit_row(self, row, why):
        if self.rows_left == 0:
            self.mark_unrepairable(f"row {row} needs a spare row ({why}) and none is left")
            return
        self.committed_rows.append(row)
        self.log.append(f"commit row {row} ({why})")
        index = self.find_row(row)
        if index is not None:
            self.bitmap[index] = [False] * self.depth
            self.free_empty_entries()

    def commit_column(self, bit, why):
        if self.columns_left == 0:
            self.mark_unrepairable(f"column {bit} needs a spare column ({why}) and none is left")
            return
        self.committed_columns.append(bit)
        self.log.append(f"commit column {bit} ({why})")
        index = self.find_column(bit)
        if index is not None:
            for i in range(self.depth):
                self.bitmap[i][index] = False
            self.free_empty_entries()

    def settle(self):
        """Commit must-repair lines one at a time; return how many commits it took."""
        commits = 0
        while not self.unrepairable:
            rows = [i for i in range(self.depth)
                    if self.row_entry[i] is not None and self.row_count(i) > self.columns_left]
            if rows:
                self.commit_row(self.row_entry[rows[0]], "settling")
                commits += 1
                continue
            columns = [j for j in range(self.depth)
                       if self.column_entry[j] is not None and self.column_count(j) > self.rows_left]
            if columns:
                self.commit_column(self.column_entry[columns[0]], "settling")
                commits += 1
                continue
            break
        return commits

    # RECORD RULES
    def apply(self, record):
        """Apply one record; return the number of settling commits that follow it."""
        self.apply_rules(record)
        return self.settle()

    def apply_rules(self, record):
        row = record.row
        if self.unrepairable or row in self.committed_rows:
            return

        if record.multi:
            self.commit_row(row, "multi-fail")
            return

        bits = [bit for bit in (record.first, record.second)
                if bit != NO_BIT and bit not in self.committed_columns]
        if not bits:
            return

        row_index = self.find_row(row)
        new = []
        for bit in bits:
            column_index = self.find_column(bit)
            if row_index is None or column_index is None or not self.bitmap[row_index][column_index]:
                new.append(bit)
        row_count = self.row_count(row_index) if row_index is not None else 0
        if row_count + len(new) > self.columns_left:
            self.commit_row(row, "row test")
            return

        remaining = []
        for bit in new:
            column_index = self.find_column(bit)
            column_count = self.column_count(column_index) if column_index is not None else 0
            if column_count + 1 > self.rows_left:
                self.commit_column(bit, "column test")
                if self.unrepairable:
                    return
            else:
                remaining.append(bit)
        if not remaining:
            return

        # Entries freed by a commit in this record are free again here, so a
        # new entry can take the index of one just freed.
        row_index = self.find_row(row)
        if row_index is None:
            row_index = self.allocate(self.row_entry, row)
            if row_index is None:
                self.mark_unrepairable(f"row table overflow at row {row}")
                return
        for bit in remaining:
            column_index = self.find_column(bit)
            if column_index is None:
                column_index = self.allocate(self.column_entry, bit)
                if column_index is None:
                    self.mark_unrepairable(f"column table overflow at bit {bit}")
                    return
            self.bitmap[row_index][column_index] = True

    @staticmethod
    def allocate(table, value):
        for index, entry in enumerate(table):
            if entry is None:
                table[index] = value
                return index
        return None

    # SEARCH
    def candidate_sets(self):
        in_use = [i for i in range(self.depth) if self.row_entry[i] is not None]
        sets = [()]
        if self.rows_left >= 1:
            sets += [(i,) for i in in_use]
        if self.rows_left >= 2:
            sets += [(i, j) for a, i in enumerate(in_use) for j in in_use[a + 1:]]
        return sets

    def search_steps(self):
        """Sets that the search tries before it ends, less one.

        The search steps through every set of table indices, in use or not, in the order of
        candidate_sets, one per cycle, up to the sets that rows_left allows."""
        if self.unrepairable:
            return 0
        depth = self.depth
        order = [()]
        if self.rows_left >= 1:
            order += [(i,) for i in range(depth)]
        if self.rows_left >= 2:
            order += [(i, j) for i in range(depth) for j in range(i + 1, depth)]
        for step, chosen in enumerate(order):
            if any(self.row_entry[i] is None for i in chosen):
                continue
            if self.covers(chosen):
                return step
        return len(order) - 1

    def covers(self, chosen):
        columns = [j for j in range(self.depth) if self.column_entry[j] is not None
                   and any(self.bitmap[i][j] for i in range(self.depth) if i not in chosen)]
        return len(columns) <= self.columns_left

    def finish(self):
        instance = self.instance
        if self.unrepairable:
            return AnalyzerResult(instance, [], [], True, self.reason, self.log)
        for chosen in self.candidate_sets():
            columns = [j for j in range(self.depth) if self.column_entry[j] is not None
                       and any(self.bitmap[i][j] for i in range(self.depth) if i not in chosen)]
            if len(columns) <= self.columns_left:
                rows = [row for row in self.committed_rows if row not in self.fused_rows]
                rows += [self.row_entry[i] for i in chosen]
                soft_columns = [bit for bit in self.committed_columns if bit not in self.fused_columns]
                soft_columns += [self.column_entry[j] for j in columns]
                if chosen or columns:
                    self.log.append("search: rows " + (",".join(str(self.row_entry[i]) for i in chosen) or "none")
                                    + ", columns " + (",".join(str(self.column_entry[j]) for j in columns) or "none"))
                return AnalyzerResult(instance, rows, soft_columns, False, "", self.log)
        self.mark_unrepairable("no cover in the search")
        return AnalyzerResult(instance, [], [], True, self.reason, self.log)


def analyze_port(records, fused_image, depth):
    """Replay the records of one port; return the results in order."""
    analyzer = Analyzer(depth)
    results = []
    open_instance = None
    for record in records:
        if open_instance is None:
            open_instance = record.instance
            analyzer.seed(open_instance, fused_image[open_instance])
        if record.instance != open_instance:
            raise ValueError(f"record of instance {record.instance} inside instance {open_instance}")
        if record.is_end:
            results.append(analyzer.finish())
            open_instance = None
        else:
            analyzer.apply(record)
    if open_instance is not None:
        raise ValueError(f"records of instance {open_instance} end without an end record")
    return results


# MERGER
def merge(fused_word, result):
    """Return (merged word, repaired, failed) for one analyzer result."""
    fused = RepairWord.decode(fused_word)
    if result.unrepairable:
        return fused_word | 1 << 39, False, True
    merged = RepairWord(list(fused.rows), list(fused.columns))
    for lines, soft in ((merged.rows, result.rows), (merged.columns, result.columns)):
        for line in sorted(soft):
            free = [index for index in range(SPARES) if lines[index] is None]
            if not free:
                return fused_word | 1 << 38, False, True
            lines[free[0]] = line
    repaired = bool(result.rows or result.columns)
    return merged.encode(), repaired, False


# BOOT TIMELINE
# Cycle 0 is the first cycle of the March phase, and the bench samples the chain clear's
# rc_update at the edge that opens it. An operation issued in cycle c is sampled at the ports
# at the edge that opens cycle c + 3.
STROBE_SAMPLED = 3           # issue cycle to the edge that samples the strobes
RECORD_COUNTED = 5           # plus RD_LATENCY: issue cycle to the first cycle whose fill level counts the record
RECORD_VISIBLE = 7           # plus RD_LATENCY: issue cycle to the first cycle in which the analyzer may read it
JOB_CYCLES = 6               # merger grant cycle to its next grant cycle
JOB_ANSWER = 5               # grant cycle to seed_valid, result_ack and the merged count
WAIT_AFTER_WALK = 2          # last issue to the first cycle of the wait phase
FIRST_SHIFT_SAMPLED = 11     # cycle in which the wait phase sees image_done to the sampled first load shift
COPY_SOURCE = 4


@dataclass
class Timing:
    first_offset: int        # F: sampled chain clear rc_update to the first operation
    load_offset: int         # L: last operation to the first load shift
    gaps: list               # (N, D): D edges without strobes after the N-th operation
    span: int                # T: first to last operation
    first_shift: int         # sampled chain clear rc_update to the sampled first load shift
    peak_fill: list          # highest fill level of each port
    operations: int
    last_served: int         # arbiter pointer when the run ends
    image_done: int          # first cycle with image_done high
    walk_end: int            # cycle of the last issue, end-of-slot included
    stall_cycles: int = 0
    jobs: list = field(default_factory=list)        # (grant cycle, source, "seed", "result" or "copy")
    instances: list = field(default_factory=list)   # (port, instance, open, search, answered)

    def words(self):
        # A run without an operation gives F = 0, T = 0 and, as L, the edges from the clear's
        # rc_update to the first load shift.
        if self.first_offset is None:
            return [0, self.first_shift, 0, 0] + list(self.peak_fill)
        words = [self.first_offset, self.load_offset, len(self.gaps), self.span] + list(self.peak_fill)
        for position, length in self.gaps:
            words += [position, length]
        return words


class TimedAnalyzer:
    """One analyzer and its read-ahead of the fail buffer, cycle by cycle."""

    def __init__(self, port, records, fused_image, depth):
        self.port = port
        self.records = records                   # record at each buffer position of the run
        self.fused_image = fused_image
        self.analyzer = Analyzer(depth)
        self.fetch = 0                           # next position to read
        self.applied = 0                         # read pointer: positions before it are applied
        self.reads = [None, None, None]          # address register, macro sample, record register
        self.head = None
        self.state = "idle"
        self.wait = 0                            # settling commits or search sets still to go
        self.instance = None
        self.opened = self.searched = None
        self.log = []

    def quiet(self, visible):
        return (self.state == "idle" and self.head is None and self.reads == [None, None, None]
                and self.applied == visible)

    def requesting(self):
        return self.state in ("seed", "result")

    def step(self, cycle, visible, answered):
        """Advance by one cycle. visible: buffer positions that the read-ahead may read."""
        state = self.state
        pop = self.head is not None and state == "open" and self.wait == 0
        hold = self.head is not None and not pop
        arriving = self.reads[2]
        drop = arriving is not None and hold
        issue = not hold and self.fetch != visible

        if state == "idle":
            if self.head is not None:
                self.state = "seed"
                self.instance = self.records[self.head].instance
        elif state == "seed":
            if answered:
                self.state = "open"
                self.analyzer.seed(self.instance, self.fused_image[self.instance])
                self.opened = cycle + 1
        elif state == "open":
            if self.wait:
                self.wait -= 1
            elif pop:
                record = self.records[self.head]
                if record.is_end:
                    self.state = "search"
                    self.wait = self.analyzer.search_steps()
                    self.analyzer.finish()
                    self.searched = cycle + 1
                else:
                    self.wait = self.analyzer.apply(record)
        elif state == "search":
            if self.wait:
                self.wait -= 1
            else:
                self.state = "result"
        elif answered:
            self.state = "idle"
            self.log.append((self.port, self.instance, self.opened, self.searched, cycle))

        # A record that reaches a held head is dropped with every read behind it, and the
        # reads start again after the head.
        address = self.fetch
        if drop:
            self.fetch = self.applied + 1
            self.reads = [None, None, None]
        else:
            if issue:
                self.fetch += 1
            self.reads = [address if issue else None, self.reads[0], self.reads[1]]
        if pop:
            self.applied += 1
            self.head = None
        if arriving is not None and not hold:
            self.head = arriving


def operation_stream(schedule):
    """Global operation indices of a run: the records of each port with the index of the
    operation that gives them, the end-of-slot indices and the total."""
    port_records = [[] for _ in range(NUM_PORTS)]
    port_operations = [[] for _ in range(NUM_PORTS)]
    slot_ends = set()
    base = 0
    for operations, port_lists in schedule:
        for port, entries in enumerate(port_lists):
            for index, record in entries:
                port_records[port].append(record)
                port_operations[port].append(base + index)
        slot_ends.add(base + operations)
        base += operations + 1
    return port_records, port_operations, slot_ends, base


def boot_timeline(config, schedule, fused_image, depth, last_served=COPY_SOURCE):
    """Cycle timeline of the March, the analysis and the merge of one run.

    schedule: (operations, records of each port with their operation index) of each enabled
    slot, as slot_schedule gives them. fused_image: RepairWord of each instance as the seed
    reads it. last_served: the source that the merger served last before the run (the reset
    value of its pointer acts as the copy source)."""
    latency = config.rd_latency
    port_records, port_operations, slot_ends, total = operation_stream(schedule)
    producers = sorted(set(index for indices in port_operations for index in indices))
    producer_at = {index: [] for index in producers}
    for port in range(NUM_PORTS):
        for index in port_operations[port]:
            producer_at[index].append(port)
    analyzers = [TimedAnalyzer(port, port_records[port], fused_image, depth) for port in range(NUM_PORTS)]
    issued = [[] for _ in range(NUM_PORTS)]       # issue cycle of each record
    counted = [0] * NUM_PORTS
    visible = [0] * NUM_PORTS
    near_full = [False] * NUM_PORTS
    peak = [0] * NUM_PORTS

    # merger and the masked-slot copy
    masked = [not config.slot_mask >> slot & 1 for slot in range(NUM_SLOTS)]
    pointer = last_served
    job = None                                    # (grant cycle, source, kind)
    idle_from = 0
    copy_active, copy_slot, copy_port = False, 0, 0
    merged = 0
    image_done = None
    jobs = []

    operation = 0
    next_producer = 0
    first = last = None
    count = 0
    gaps = []
    stalls = 0
    walk_end = -1 if total == 0 else None
    cycle = 0
    while True:
        # pointers and fill levels seen in this cycle
        for port in range(NUM_PORTS):
            cycles = issued[port]
            while counted[port] < len(cycles) and cycles[counted[port]] + latency + RECORD_COUNTED <= cycle:
                counted[port] += 1
            while visible[port] < len(cycles) and cycles[visible[port]] + latency + RECORD_VISIBLE <= cycle:
                visible[port] += 1
        fill = [counted[port] - analyzers[port].applied for port in range(NUM_PORTS)]
        for port in range(NUM_PORTS):
            peak[port] = max(peak[port], fill[port])

        # sequencer
        if operation < total:
            if any(near_full):
                stalls += 1
            else:
                if operation not in slot_ends:
                    if first is None:
                        first = cycle
                    elif cycle - last > 1:
                        gaps.append((count, cycle - last - 1))
                    last = cycle
                    count += 1
                if next_producer < len(producers) and producers[next_producer] == operation:
                    for port in producer_at[operation]:
                        issued[port].append(cycle)
                    next_producer += 1
                if operation == total - 1:
                    walk_end = cycle
                operation += 1

        # merger answers and grants
        answered = [False] * NUM_PORTS
        copy_taken = False
        if job is not None:
            grant, source, kind = job
            if cycle == grant + 1 and source == COPY_SOURCE:
                copy_taken = True
            if cycle == grant + JOB_ANSWER:
                if source != COPY_SOURCE:
                    answered[source] = True
                if kind != "seed":
                    merged += 1
                    if merged == NUM_INST:
                        image_done = cycle
        copy_request = copy_active and masked[copy_slot]
        if cycle >= idle_from:
            requests = [analyzers[port].requesting() for port in range(NUM_PORTS)] + [copy_request]
            if any(requests):
                above = [source for source in range(pointer + 1, COPY_SOURCE + 1) if requests[source]]
                source = above[0] if above else requests.index(True)
                if source == COPY_SOURCE:
                    kind = "copy"
                else:
                    kind = "seed" if analyzers[source].state == "seed" else "result"
                job = (cycle, source, kind)
                jobs.append(job)
                pointer = source
                idle_from = cycle + JOB_CYCLES

        # copy walk: copy_start is high in cycle 0
        if cycle == 0:
            copy_active, copy_slot, copy_port = True, 0, 0
        elif copy_active:
            if not masked[copy_slot] or (copy_taken and copy_port == 3):
                copy_active = copy_slot != NUM_SLOTS - 1
                copy_slot += 1
                copy_port = 0
            elif copy_taken:
                copy_port += 1

        for port in range(NUM_PORTS):
            analyzers[port].step(cycle, visible[port], answered[port])
        near_full = [level >= FBUF_NEAR_FULL for level in fill]

        if walk_end is not None and image_done is not None:
            break

        # Nothing moves until the next operation that gives a record: jump to it.
        cycle += 1
        if (operation < total and not copy_active and cycle >= idle_from and not any(near_full)
                and all(visible[port] == len(issued[port]) and counted[port] == len(issued[port])
                        and analyzers[port].quiet(visible[port]) for port in range(NUM_PORTS))
                and all(issued[port][-1] + latency + RECORD_VISIBLE <= cycle - 1
                        for port in range(NUM_PORTS) if issued[port])):
            skip = producers[next_producer] - operation
            if skip > 0:
                if first is None:
                    first = cycle
                elif cycle - last > 1:
                    gaps.append((count, cycle - last - 1))
                last = cycle + skip - 1
                count += skip
                operation += skip
                cycle += skip

    first_shift = max(image_done, walk_end + WAIT_AFTER_WALK) + FIRST_SHIFT_SAMPLED
    instances = sorted(entry for analyzer in analyzers for entry in analyzer.log)
    if first is None:
        return Timing(None, None, gaps, None, first_shift, peak, count, pointer, image_done, walk_end, stalls,
                      jobs, instances)
    return Timing(first + STROBE_SAMPLED, first_shift - (last + STROBE_SAMPLED), gaps, last - first, first_shift,
                  peak, count, pointer, image_done, walk_end, stalls, jobs, instances)


# CHAINS
def chain_streams(merged_image):
    """Bits of each chain in shift order, first bit first."""
    streams = []
    for port in range(NUM_PORTS):
        bits = []
        for slot in reversed(range(NUM_SLOTS)):
            word = merged_image[slot_instance(port, slot)]
            bits += [word >> k & 1 for k in reversed(range(64))]
        streams.append(bits)
    return streams


def receiver_image(stream):
    """Shift a stream into a receiver; position 0 is next to the input."""
    register = [0] * CHAIN_BITS
    for bit in stream:
        register = [bit] + register[:-1]
    return register


# RUN
@dataclass
class RunResult:
    config: Config
    fused_image: list
    records: list
    results: dict
    merged_image: list
    repaired: int
    failed: int
    rc_fail: int
    port_operations: int
    fuse_failed: bool
    release: str = DEFAULT_RELEASE
    peak_fill: list = None  # release 1.1: PEAK_FILL of each port
    timing: "Timing" = None


def march_schedule(config, faults):
    """Run the March test of every enabled slot; return slot_schedule of each."""
    by_instance = {instance: [] for instance in range(NUM_INST)}
    for fault in faults:
        by_instance[fault.instance].append(fault)
    memories = {instance: Memory(instance, by_instance[instance]) for instance in range(NUM_INST)}
    return [slot_schedule(config, slot, memories) for slot in config.enabled_slots()]


def schedule_records(schedule):
    records = [[] for _ in range(NUM_PORTS)]
    for _, port_lists in schedule:
        for port, entries in enumerate(port_lists):
            records[port] += [record for _, record in entries]
    return records


def march(config, faults):
    """Run the March test of every enabled slot; return the records of each port."""
    return schedule_records(march_schedule(config, faults))


def run(config, fused_words, faults, cand_depth=None, fuse_failed=False, records=None, release=DEFAULT_RELEASE,
        schedule=None, last_served=COPY_SOURCE):
    """Run the model. The timeline needs the operation schedule, so a run given only its
    records has no timing and, in release 1.1, no peak fill."""
    if cand_depth is None:
        cand_depth = package_cand_depth()
    if len(fused_words) != NUM_INST:
        raise ValueError(f"a fused image has {NUM_INST} words")
    if release not in RELEASES:
        raise ValueError(f"release {release} is not one of {', '.join(RELEASES)}")
    for word in fused_words:
        check_fused_word(word)
    seen = list(fused_words) if not fuse_failed else [0] * NUM_INST
    fused_image = [RepairWord.decode(word) for word in seen]
    if records is None:
        if schedule is None:
            schedule = march_schedule(config, faults)
        records = schedule_records(schedule)

    merged_image = list(seen)
    results = {}
    repaired = failed = 0
    for port in range(NUM_PORTS):
        for result in analyze_port(records[port], fused_image, cand_depth):
            word, got_repair, got_fail = merge(seen[result.instance], result)
            merged_image[result.instance] = word
            results[result.instance] = result
            repaired += got_repair
            failed += got_fail

    rc_fail = int(fuse_failed or failed > 0)
    timing = None
    if schedule is not None:
        timing = boot_timeline(config, schedule, fused_image, cand_depth, last_served)
    peak_fill = None
    if release == "1.1" and timing is not None:
        peak_fill = list(timing.peak_fill)
    return RunResult(config, seen, records, results, merged_image, repaired, failed, rc_fail,
                     port_operation_count(config), fuse_failed, release, peak_fill, timing)


# CASE FILES
def read_hex(path):
    values = []
    for line in Path(path).read_text().splitlines():
        text = line.split("//", 1)[0].strip()
        if text:
            values.append(int(text, 16))
    return values


def load_case(folder):
    folder = Path(folder)
    config = Config.from_words(read_hex(folder / "config.hex"))
    fused = read_hex(folder / "fused.hex")
    fault_words = read_hex(folder / "faults.hex")
    if not fault_words or fault_words[0] != len(fault_words) - 1:
        raise ValueError(f"{folder}/faults.hex: count line does not match the faults")
    faults = [Fault.decode(word) for word in fault_words[1:]]
    return config, fused, faults


def summary(result, verbose=False):
    lines = []
    config = result.config
    slots = config.enabled_slots()
    lines.append(f"slots {format_slots(slots)}, ADDR_LIMIT {config.addr_limit}, BACKGROUNDS {config.backgrounds:x}, "
                 f"RD_LATENCY {config.rd_latency}, {len(config.valid_elements())} elements")
    lines.append(f"rc_fail {result.rc_fail}, repaired {result.repaired}, failed {result.failed}, "
                 f"port operations {result.port_operations}" + (", fuse phase failed" if result.fuse_failed else ""))
    if result.peak_fill is not None:
        lines.append("peak fill " + ", ".join(f"port {port} {value}" for port, value in enumerate(result.peak_fill)))
    if not verbose:
        return "\n".join(lines)
    for instance in range(NUM_INST):
        slot, port = instance_slot(instance), instance_port(instance)
        fused = result.fused_image[instance]
        merged = result.merged_image[instance]
        tested = config.slot_mask >> slot & 1
        if not tested and not fused:
            continue
        count = sum(1 for record in result.records[port] if record.instance == instance and not record.is_end)
        state = f"{count} records" if tested else "masked"
        lines.append(f"instance {instance:2d} (port {port} slot {slot:2d}): {state}, "
                     f"fused {RepairWord.decode(fused).describe()}")
        if instance in result.results:
            for entry in result.results[instance].log:
                lines.append(f"    {entry}")
        lines.append(f"    merged {merged:016x}: {RepairWord.decode(merged).describe()}")
    return "\n".join(lines)


def format_slots(slots):
    if not slots:
        return "none"
    parts = []
    start = previous = slots[0]
    for slot in slots[1:] + [None]:
        if slot is not None and slot == previous + 1:
            previous = slot
            continue
        parts.append(str(start) if start == previous else f"{start}-{previous}")
        if slot is not None:
            start = previous = slot
    return ",".join(parts)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Run the reference model on a case folder.")
    parser.add_argument("case", help="case folder with config.hex, fused.hex and faults.hex")
    parser.add_argument("--cand-depth", type=int, help="candidate-table depth (default: rtl/mbisr_pkg.sv)")
    parser.add_argument("--fuse-fail", action="store_true", help="the fuse phase fails")
    parser.add_argument("--verbose", action="store_true", help="print every instance")
    parser.add_argument("--chains", help="write the four chain bit streams to this file")
    parser.add_argument("--compare", action="store_true",
                        help="compare with the case's expect.hex, status.hex, records and timing.hex")
    parser.add_argument("--last-served", type=int, default=COPY_SOURCE, choices=range(COPY_SOURCE + 1),
                        help="merger source served last before the run (default: %(default)s, the reset value)")
    parser.add_argument("--release", choices=RELEASES, default=DEFAULT_RELEASE,
                        help="RTL release: 1.1 adds the peak fill registers (default: %(default)s)")
    args = parser.parse_args(argv)

    config, fused, faults = load_case(args.case)
    result = run(config, fused, faults, args.cand_depth, args.fuse_fail, release=args.release,
                 last_served=args.last_served)
    print(summary(result, args.verbose))
    timing = result.timing
    if timing is not None and timing.first_offset is not None:
        print(f"F {timing.first_offset}, L {timing.load_offset}, T {timing.span}, {len(timing.gaps)} gaps, "
              f"{timing.stall_cycles} stall cycles, peak fill {' '.join(map(str, timing.peak_fill))}")

    if args.chains:
        streams = chain_streams(result.merged_image)
        with open(args.chains, "w") as handle:
            for port, stream in enumerate(streams):
                handle.write(f"chain {port} " + "".join(str(bit) for bit in stream) + "\n")

    if args.compare:
        folder = Path(args.case)
        status = [result.rc_fail, result.repaired, result.failed, result.port_operations]
        errors = []
        if read_hex(folder / "expect.hex") != result.merged_image:
            errors.append("expect.hex differs")
        if read_hex(folder / "status.hex") != status:
            errors.append("status.hex differs")
        for port in range(NUM_PORTS):
            path = folder / f"records_p{port}.hex"
            if read_hex(path) != [record.encode() for record in result.records[port]]:
                errors.append(f"{path.name} differs")
        if (folder / "timing.hex").exists() and read_hex(folder / "timing.hex") != timing.words():
            errors.append("timing.hex differs")
        for error in errors:
            print(error)
        print("case matches the model" if not errors else "case does not match the model")
        return 1 if errors else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
