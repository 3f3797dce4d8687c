from dataclasses import dataclass

PLANES = 4
GROUPS = 8
COLUMNS = 2048
SLICES = 256
BLOCKS = 4096
COUNTER_MAX = 15

# REGISTER MAP
CTRL = 0x000
STATUS = 0x004
BIT_THRESHOLD = 0x008
BLOCK_THRESHOLD = 0x00C
BUDGET_LO = 0x010
BUDGET_HI = 0x014
SPARES = 0x018
FREE_LO = 0x020
FREE_HI = 0x024
COUNTER_SELECT = 0x028
COUNTER_DATA = 0x02C
POOL_BASE = 0x400
BAD_BLOCK_BASE = 0x800

REGISTER_MASKS = {
    BIT_THRESHOLD: 0xFFFF,
    BLOCK_THRESHOLD: 0xF,
    BUDGET_LO: 0x1F1F1F1F,
    BUDGET_HI: 0x1F1F1F1F,
    COUNTER_SELECT: 0x3FF,
}

STATUS_READY = 1 << 0
STATUS_STARTING = 1 << 1
STATUS_FORMAT_ERROR = 1 << 2
STATUS_CORE_RESET = 1 << 3

VERDICT_TYPE = 0b01
SPARE_TYPE = 0b10
PARITY_BIT = 29


# WORD PACKING
@dataclass(frozen=True)
class Record:
    plane: int
    block: int
    page: int
    column: int
    bit_count: int
    last: bool
    reserved: int = 0

    def word(self):
        return (
            (self.plane & 0x3)
            | (self.block & 0xFFF) << 2
            | (self.page & 0xFFF) << 14
            | (self.column & 0x7FF) << 26
            | (self.bit_count & 0xFFFF) << 37
            | int(self.last) << 53
            | (self.reserved & 0x3FF) << 54
        )

    @classmethod
    def from_word(cls, word):
        return cls(
            plane=word & 0x3,
            block=(word >> 2) & 0xFFF,
            page=(word >> 14) & 0xFFF,
            column=(word >> 26) & 0x7FF,
            bit_count=(word >> 37) & 0xFFFF,
            last=bool((word >> 53) & 1),
            reserved=(word >> 54) & 0x3FF,
        )


def with_parity(word):
    """Set PARITY so that the 32-bit word holds an even number of ones."""
    return word | (bin(word).count("1") & 1) << PARITY_BIT


def verdict_word(block, retired, late):
    return with_parity(VERDICT_TYPE << 30 | (late & 0xF) << 16 | (retired & 0xF) << 12 | (block & 0xFFF))


def spare_word(index, column, block):
    return with_parity(SPARE_TYPE << 30 | (index & 0x1F) << 23 | (column & 0x7FF) << 12 | (block & 0xFFF))


def decode_result(word):
    kind = word >> 30
    if kind == VERDICT_TYPE:
        return {"type": "verdict", "block": word & 0xFFF,
                "retired": (word >> 12) & 0xF, "late": (word >> 16) & 0xF}
    if kind == SPARE_TYPE:
        column = (word >> 12) & 0x7FF
        return {"type": "spare", "block": word & 0xFFF, "column": column,
                "group": column >> 8, "index": (word >> 23) & 0x1F}
    raise ValueError(f"result word {word:08x} has no valid type")


def pack_groups(values):
    word = 0
    for position, value in enumerate(values):
        word |= (value & 0x1F) << (8 * position)
    return word


def unpack_groups(word):
    return [(word >> (8 * position)) & 0x1F for position in range(4)]


# ENGINE
class Model:
    def __init__(self, spares=16):
        if not 12 <= spares <= 24:
            raise ValueError("SPARES must be 12 to 24")
        self.spares = spares
        self.verdicts = []
        self.spare_words = []
        self.apb_reset()
        self.die_start()

    def apb_reset(self):
        budget = pack_groups([self.spares] * 4)
        self.registers = {
            BIT_THRESHOLD: 1,
            BLOCK_THRESHOLD: 2,
            BUDGET_LO: budget,
            BUDGET_HI: budget,
            COUNTER_SELECT: 0,
        }

    def core_reset(self):
        self.die_start()

    def die_start(self):
        self.bit_threshold = self.registers[BIT_THRESHOLD]
        self.block_threshold = max(1, self.registers[BLOCK_THRESHOLD])
        budgets = unpack_groups(self.registers[BUDGET_LO]) + unpack_groups(self.registers[BUDGET_HI])
        self.budget = [min(value, self.spares) for value in budgets]
        self.free = list(self.budget)
        self.counters = [[0] * COLUMNS for _ in range(PLANES)]
        self.has_spare = [False] * COLUMNS
        self.denied = [False] * COLUMNS
        self.pool = [[None] * self.spares for _ in range(GROUPS)]
        self.bad = [[False] * BLOCKS for _ in range(PLANES)]
        self.format_error = False
        self.failing = [set() for _ in range(PLANES)]

    # RECORDS
    def push(self, word):
        """Take one record word and return the result words that it completes."""
        record = Record.from_word(word)
        if record.reserved:
            self.format_error = True
        if record.bit_count != 0 and record.bit_count >= self.bit_threshold:
            self.failing[record.plane].add(record.column)
        if not record.last:
            return []
        failing = self.failing
        self.failing = [set() for _ in range(PLANES)]
        return self.resolve(record.block, failing)

    def resolve(self, block, failing):
        emitted = []
        if not any(failing):
            emitted.append(self._verdict(block, 0, 0))
            return emitted

        # retire decision
        retired = 0
        for plane in range(PLANES):
            tally = [0] * GROUPS
            for column in failing[plane]:
                if not self.has_spare[column]:
                    tally[column >> 8] += 1
            if any(tally[group] > self.free[group] for group in range(GROUPS)):
                retired |= 1 << plane
        kept = [plane for plane in range(PLANES) if not retired >> plane & 1]

        # counter update
        for plane in kept:
            for column in failing[plane]:
                self.counters[plane][column] = min(self.counters[plane][column] + 1, COUNTER_MAX)

        # slice scan
        late = 0
        for column in sorted(set().union(*(failing[plane] for plane in kept))):
            if self.has_spare[column]:
                continue
            reached = [plane for plane in kept
                       if column in failing[plane]
                       and self.counters[plane][column] >= self.block_threshold]
            if not reached:
                continue
            group = column >> 8
            if self.free[group] > 0:
                index = self.budget[group] - self.free[group]
                self.pool[group][index] = column & 0xFF
                self.has_spare[column] = True
                self.free[group] -= 1
                word = spare_word(index, column, block)
                self.spare_words.append(word)
                emitted.append(word)
            else:
                self.denied[column] = True
                for plane in reached:
                    late |= 1 << plane

        for plane in range(PLANES):
            if (retired | late) >> plane & 1:
                self.bad[plane][block] = True
        emitted.append(self._verdict(block, retired, late))
        return emitted

    def _verdict(self, block, retired, late):
        word = verdict_word(block, retired, late)
        self.verdicts.append(word)
        return word

    # APB
    def apb_write(self, address, data):
        """Return True when the write completes with pslverr."""
        address &= 0xFFC
        if address == CTRL:
            if data & 1:
                self.die_start()
            return False
        if address in REGISTER_MASKS:
            self.registers[address] = data & REGISTER_MASKS[address]
            return False
        return True

    def apb_read(self, address):
        """Return (data, pslverr) for a read of a running die."""
        address &= 0xFFC
        if address == CTRL:
            return 0, False
        if address == STATUS:
            return STATUS_READY | (STATUS_FORMAT_ERROR if self.format_error else 0), False
        if address in REGISTER_MASKS:
            return self.registers[address], False
        if address == SPARES:
            return self.spares, False
        if address == FREE_LO:
            return pack_groups(self.free[0:4]), False
        if address == FREE_HI:
            return pack_groups(self.free[4:8]), False
        if address == COUNTER_DATA:
            return self.counter_word(self.registers[COUNTER_SELECT] >> 8, self.registers[COUNTER_SELECT] & 0xFF), False
        if POOL_BASE <= address < BAD_BLOCK_BASE:
            entry = (address - POOL_BASE) >> 2
            return self.pool_word(entry >> 5, entry & 31), False
        if BAD_BLOCK_BASE <= address <= 0xFFC:
            return self.bad_block_word((address - BAD_BLOCK_BASE) >> 2), False
        return 0, True

    def counter_word(self, plane, slice_index):
        word = 0
        for bit in range(8):
            word |= self.counters[plane][8 * slice_index + bit] << (4 * bit)
        return word

    def pool_word(self, group, index):
        if index >= self.spares or self.pool[group][index] is None:
            return 0
        return 1 << 8 | self.pool[group][index]

    def bad_block_word(self, word_index):
        word = 0
        for bit in range(8):
            for plane in range(PLANES):
                if self.bad[plane][8 * word_index + bit]:
                    word |= 1 << (4 * bit + plane)
        return word
