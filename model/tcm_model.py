"""Command-level reference model of elmali_tcm."""

from collections import deque
from dataclasses import dataclass, field

MASK32 = (1 << 32) - 1
HALF32 = 1 << 31

# Command codes
ACT = 0
RD = 1
RDA = 2
WR = 3
WRA = 4
PRE = 5
PREA = 6
REF = 7
MRS = 8
ZQCS = 9
ZQCL = 10
NOP = 15

BANK_COMMANDS = frozenset({ACT, RD, RDA, WR, WRA, PRE})
READS = frozenset({RD, RDA})
WRITES = frozenset({WR, WRA})
COLUMNS = READS | WRITES

# Rule ids
TRCD = 0
TRP = 1
TRAS = 2
TRC = 3
TRTP = 4
TWR = 5
RDA_ACT = 6
WRA_ACT = 7
TRRD_S = 8
TRRD_L = 9
TFAW = 10
TCCD_S = 11
TCCD_L = 12
TWTR_S = 13
TWTR_L = 14
RD_WR = 15
TRFC = 16
PRE_REF = 17
RDA_REF = 18
WRA_REF = 19
ACT_REF = 20
TZQCS = 21
TZQOPER = 22
TMRD = 23
TMOD = 24
REFRESH = 25
SAME_BANK = 26

NUM_RULES = 27

RULE_NAMES = [
    "tRCD", "tRP", "tRAS", "tRC", "tRTP", "write recovery", "RDA to ACT",
    "WRA to ACT", "tRRD_S", "tRRD_L", "tFAW", "tCCD_S", "tCCD_L", "tWTR_S",
    "tWTR_L", "RD to WR", "tRFC", "PRE to REF", "RDA to REF", "WRA to REF",
    "ACT to REF", "tZQCS", "tZQoper", "tMRD", "tMOD", "refresh postponement",
    "same bank, same pair",
]

# Reset intervals in CK at DDR4-3200
RULE_RESET = [
    22, 22, 52, 74, 12, 44, 34, 66, 4, 11, 40, 4, 8, 24, 32, 12,
    560, 22, 34, 66, 74, 128, 512, 8, 24, 12500, 1,
]

# Register map
ADDR_ID = 0x000
ADDR_CONFIG = 0x001
ADDR_LOST = 0x002
ADDR_INTERVAL = 0x100
ADDR_COUNT = 0x200
BLOCK_ID = 0x54434D31

FIFO_DEPTH = 128
DRAIN_DEPTH = 3
MEASURE_MAX = (1 << 14) - 1
POSTPONE_LIMIT = 8
PULL_IN_LIMIT = 8
ARM_REFRESHES = POSTPONE_LIMIT + 1
CEILING_REFRESHES = POSTPONE_LIMIT + 1 + PULL_IN_LIMIT


def interval_mask(rule):
    if rule == REFRESH:
        return 0xFFFF
    if rule == SAME_BANK:
        return 0x1
    return 0x3FF


def signed32(value):
    value &= MASK32
    return value - (1 << 32) if value & HALF32 else value


# Command word

@dataclass(frozen=True)
class Command:
    code: int
    ranks: tuple
    bank_group: int
    bank: int

    @property
    def is_bank(self):
        return self.code in BANK_COMMANDS

    @property
    def bank_index(self):
        return self.bank_group * 4 + self.bank


def decode(word):
    """Decode a 28-bit command word; None for a deselect, NOP or reserved code."""
    cs_n = (word >> 25) & 3
    if cs_n == 3:
        return None
    chip_id = (word >> 22) & 3
    act_n = (word >> 21) & 1
    ras_n = (word >> 20) & 1
    cas_n = (word >> 19) & 1
    we_n = (word >> 18) & 1
    a10 = (word >> 10) & 1
    if act_n == 0:
        code = ACT
    else:
        pins = (ras_n, cas_n, we_n)
        if pins == (1, 0, 1):
            code = RDA if a10 else RD
        elif pins == (1, 0, 0):
            code = WRA if a10 else WR
        elif pins == (0, 1, 0):
            code = PREA if a10 else PRE
        elif pins == (0, 0, 1):
            code = REF
        elif pins == (0, 0, 0):
            code = MRS
        elif pins == (1, 1, 0):
            code = ZQCL if a10 else ZQCS
        else:
            return None
    if code in BANK_COMMANDS:
        chip_select = 0 if cs_n & 1 == 0 else 1
        ranks = ((chip_select << 2) | chip_id,)
        return Command(code, ranks, (word >> 16) & 3, (word >> 14) & 3)
    ranks = tuple((cs << 2) | chip_id for cs in (0, 1) if (cs_n >> cs) & 1 == 0)
    return Command(code, ranks, 0, 0)


PIN_PATTERNS = {
    RD: (1, 0, 1, 0), RDA: (1, 0, 1, 1), WR: (1, 0, 0, 0), WRA: (1, 0, 0, 1),
    PRE: (0, 1, 0, 0), PREA: (0, 1, 0, 1), REF: (0, 0, 1, 0), MRS: (0, 0, 0, 0),
    ZQCS: (1, 1, 0, 0), ZQCL: (1, 1, 0, 1), NOP: (1, 1, 1, 0),
}


def encode(code, rank=0, bank_group=0, bank=0, address=0, cs_n=None, chip_id_top=0,
           parity=0):
    """Build a command word. cs_n overrides the chip selects taken from rank."""
    if cs_n is None:
        cs_n = 3 & ~(1 << (rank >> 2))
    word = (parity & 1) << 27
    word |= (cs_n & 3) << 25
    word |= ((chip_id_top & 1) << 2 | (rank & 3)) << 22
    word |= (bank_group & 3) << 16
    word |= (bank & 3) << 14
    if code == ACT:
        word |= (address >> 14 & 7) << 18
        word |= address & 0x3FFF
        return word
    ras_n, cas_n, we_n, a10 = PIN_PATTERNS[code]
    word |= 1 << 21
    word |= ras_n << 20 | cas_n << 19 | we_n << 18
    word |= address & 0x3FFF & ~(1 << 10)
    word |= a10 << 10
    return word


def deselect(address=0):
    return 3 << 25 | (address & 0x3FFFFFF & ~(3 << 25))


# State

@dataclass
class BankState:
    act: int = None
    pre: int = None
    read: int = None
    write: int = None
    read_auto: int = None
    write_auto: int = None


@dataclass
class GroupState:
    act: int = None
    column: int = None
    write: int = None


@dataclass
class RankState:
    acts: list = field(default_factory=list)
    column: int = None
    read: int = None
    write: int = None
    read_auto: int = None
    write_auto: int = None
    refresh: int = None
    precharge: int = None
    precharge_all: int = None
    zq_short: int = None
    zq_long: int = None
    mode_register: int = None
    armed: bool = False
    deadline: int = 0
    groups: list = field(default_factory=lambda: [GroupState() for _ in range(4)])
    banks: list = field(default_factory=lambda: [BankState() for _ in range(16)])


@dataclass
class Record:
    stamp: int
    rule: int
    slot: int
    rank: int
    bank_group: int
    bank: int
    code: int
    lost: bool
    measured: int

    def word(self):
        value = (self.stamp & MASK32) << 32
        value |= (self.rule & 31) << 27
        value |= (self.slot & 1) << 26
        value |= (self.rank & 7) << 23
        value |= (self.bank_group & 3) << 21
        value |= (self.bank & 3) << 19
        value |= (self.code & 15) << 15
        value |= int(self.lost) << 14
        value |= min(self.measured, MEASURE_MAX)
        return value

    @staticmethod
    def from_word(value):
        return Record(
            stamp=value >> 32 & MASK32, rule=value >> 27 & 31, slot=value >> 26 & 1,
            rank=value >> 23 & 7, bank_group=value >> 21 & 3, bank=value >> 19 & 3,
            code=value >> 15 & 15, lost=bool(value >> 14 & 1), measured=value & 0x3FFF,
        )


@dataclass
class SlotResult:
    command: Command = None
    stamp: int = 0
    violations: dict = field(default_factory=dict)   # rule -> measured interval
    record: Record = None
    kept: bool = False


@dataclass
class PairResult:
    slots: list
    trigger_flag: int
    trigger_class: int

    @property
    def trigger(self):
        return self.trigger_flag << 7 | self.trigger_class


class TcmModel:
    def __init__(self, stamp_width=14, fifo_depth=FIFO_DEPTH):
        if not 12 <= stamp_width <= 16:
            raise ValueError("STAMP_WIDTH must lie in 12..16")
        self.stamp_width = stamp_width
        self.too_old = 1 << (stamp_width - 2)
        self.fifo_depth = fifo_depth
        self.reset_core()

    # Resets and registers

    def reset_core(self):
        self.ranks = [RankState() for _ in range(8)]
        self.intervals = list(RULE_RESET)
        self.counts = [0] * NUM_RULES
        self.lost = 0
        self.lost_pending = False
        self.fifos = [deque(), deque()]
        self.pair_number = 0
        self.last_stamp = None
        self.time = 0

    def read_register(self, address):
        address &= 0x3FF
        if address == ADDR_ID:
            return BLOCK_ID
        if address == ADDR_CONFIG:
            return NUM_RULES << 8 | self.stamp_width
        if address == ADDR_LOST:
            return self.lost
        if ADDR_INTERVAL <= address < ADDR_INTERVAL + NUM_RULES:
            return self.intervals[address - ADDR_INTERVAL]
        if ADDR_COUNT <= address < ADDR_COUNT + NUM_RULES:
            return self.counts[address - ADDR_COUNT]
        return 0

    def write_register(self, address, data):
        address &= 0x3FF
        data &= MASK32
        if address == ADDR_LOST:
            self.lost = data
        elif ADDR_INTERVAL <= address < ADDR_INTERVAL + NUM_RULES:
            rule = address - ADDR_INTERVAL
            self.intervals[rule] = data & interval_mask(rule)
        elif ADDR_COUNT <= address < ADDR_COUNT + NUM_RULES:
            self.counts[address - ADDR_COUNT] = data

    # Time

    # We keep stamps in unbounded time, rebuilt from the modular differences of
    # the 32-bit stamps of every valid slot, NOP and deselect included. Ages and
    # refresh deadlines are then exact over any length of walk, and STAMP_WIDTH
    # only sets the too-old limit and CONFIG.
    def _full_time(self, stamp):
        if self.last_stamp is not None:
            step = (stamp - self.last_stamp) & MASK32
            if step == 0 or step >= HALF32:
                raise ValueError(f"stamp {stamp:#x} does not rise from {self.last_stamp:#x}")
            self.time += step
        else:
            self.time = stamp
        self.last_stamp = stamp & MASK32
        return self.time

    def _age(self, now, then):
        if then is None:
            return None
        return min(now - then, self.too_old)

    # Checks

    def _check_rank(self, command, rank, now):
        """Violated rules of one command at one rank, each with its interval."""
        found = {}
        limits = self.intervals
        state = self.ranks[rank]
        code = command.code

        def test(rule, then):
            age = self._age(now, then)
            if age is not None and age < limits[rule]:
                if rule not in found or age < found[rule]:
                    found[rule] = age

        if command.is_bank:
            bank = state.banks[command.bank_index]
            group = state.groups[command.bank_group]
            if code == ACT:
                test(TRP, bank.pre)
                test(TRP, state.precharge_all)
                test(TRC, bank.act)
                test(RDA_ACT, bank.read_auto)
                test(WRA_ACT, bank.write_auto)
                test(TRRD_S, state.acts[-1] if state.acts else None)
                test(TRRD_L, group.act)
                test(TFAW, state.acts[-4] if len(state.acts) >= 4 else None)
            elif code in COLUMNS:
                test(TRCD, bank.act)
                test(TCCD_S, state.column)
                test(TCCD_L, group.column)
                if code in READS:
                    test(TWTR_S, state.write)
                    test(TWTR_L, group.write)
                else:
                    test(RD_WR, state.read)
            elif code == PRE:
                test(TRAS, bank.act)
                test(TRTP, bank.read)
                test(TWR, bank.write)
        elif code == PREA:
            test(TRAS, state.acts[-1] if state.acts else None)
            test(TRTP, state.read)
            test(TWR, state.write)
        elif code == REF:
            latest = [t for t in (state.precharge, state.precharge_all) if t is not None]
            test(PRE_REF, max(latest) if latest else None)
            test(RDA_REF, state.read_auto)
            test(WRA_REF, state.write_auto)
            test(ACT_REF, state.acts[-1] if state.acts else None)
        elif code == MRS:
            test(TMRD, state.mode_register)

        test(TRFC, state.refresh)
        test(TZQCS, state.zq_short)
        test(TZQOPER, state.zq_long)
        if code != MRS:
            test(TMOD, state.mode_register)

        # Refresh deadline, checked before a REF moves it
        if state.armed and limits[REFRESH]:
            late = now - state.deadline
            if late >= 0:
                found[REFRESH] = late
        return found

    def _update_rank(self, command, rank, now, violated_refresh):
        state = self.ranks[rank]
        code = command.code
        if command.is_bank:
            bank = state.banks[command.bank_index]
            group = state.groups[command.bank_group]
            if code == ACT:
                bank.act = now
                group.act = now
                state.acts = (state.acts + [now])[-4:]
            elif code in COLUMNS:
                state.column = now
                group.column = now
                # The bank's auto-precharge rules follow its last column command
                bank.read_auto = None
                bank.write_auto = None
                if code in READS:
                    bank.read = now
                    state.read = now
                    if code == RDA:
                        bank.read_auto = now
                        state.read_auto = now
                else:
                    bank.write = now
                    state.write = now
                    group.write = now
                    if code == WRA:
                        bank.write_auto = now
                        state.write_auto = now
            elif code == PRE:
                bank.pre = now
                state.precharge = now
        elif code == PREA:
            state.precharge_all = now
        elif code == REF:
            state.refresh = now
        elif code == MRS:
            state.mode_register = now
        elif code == ZQCS:
            state.zq_short = now
        elif code == ZQCL:
            state.zq_long = now

        refresh_interval = self.intervals[REFRESH]
        if code == REF:
            if not state.armed or violated_refresh:
                state.armed = True
                state.deadline = now + ARM_REFRESHES * refresh_interval
            else:
                moved = state.deadline + refresh_interval
                ceiling = now + CEILING_REFRESHES * refresh_interval
                state.deadline = min(moved, ceiling)
        elif violated_refresh:
            state.armed = False

    def _process_slot(self, slot, word, stamp, previous):
        command = decode(word)
        result = SlotResult(command=command, stamp=stamp & MASK32)
        now = self._full_time(stamp)
        if command is None:
            return result

        per_rank = {rank: self._check_rank(command, rank, now) for rank in command.ranks}
        if (slot == 1 and previous is not None and command.is_bank and previous.is_bank
                and previous.ranks == command.ranks
                and previous.bank_index == command.bank_index
                and self.intervals[SAME_BANK]):
            per_rank[command.ranks[0]][SAME_BANK] = 0

        for rank in command.ranks:
            self._update_rank(command, rank, now, REFRESH in per_rank[rank])

        union = {}
        for rank in sorted(per_rank):
            for rule, measured in per_rank[rank].items():
                union.setdefault(rule, (rank, measured))
        result.violations = {rule: measured for rule, (rank, measured) in union.items()}
        if union:
            rule = min(union)
            rank, measured = union[rule]
            result.record = Record(
                stamp=stamp & MASK32, rule=rule, slot=slot, rank=rank,
                bank_group=command.bank_group if command.is_bank else 0,
                bank=command.bank if command.is_bank else 0,
                code=command.code, lost=False, measured=min(measured, MEASURE_MAX),
            )
            for rule in union:
                self.counts[rule] = (self.counts[rule] + 1) & MASK32
        return result

    def process_pair(self, valid, words, stamps):
        """Check one pair. valid is the 2-bit cap_valid, words and stamps per slot."""
        results = []
        previous = None
        for slot in range(2):
            if valid >> slot & 1:
                result = self._process_slot(slot, words[slot], stamps[slot], previous)
                previous = result.command
            else:
                result = SlotResult()
            results.append(result)

        for slot, result in enumerate(results):
            if result.record is None:
                continue
            fifo = self.fifos[slot]
            if len(fifo) >= self.fifo_depth:
                self.lost = (self.lost + 1) & MASK32
                self.lost_pending = True
                continue
            result.record.lost = self.lost_pending
            self.lost_pending = False
            result.kept = True
            fifo.append((self.pair_number, result.record))
        self.pair_number += 1

        violated = [slot for slot, result in enumerate(results) if result.record]
        if not violated:
            return PairResult(results, 0, 0)
        reported = violated[0]
        trigger_class = results[reported].record.rule | reported << 5
        if len(violated) == 2:
            trigger_class |= 1 << 6
        return PairResult(results, 1, trigger_class)

    def peek(self, word, stamp, previous=None):
        """Violations that a command would give as the next one, with no update."""
        command = decode(word)
        if command is None:
            return {}
        if self.last_stamp is None:
            now = stamp
        else:
            step = (stamp - self.last_stamp) & MASK32
            if step == 0 or step >= HALF32:
                raise ValueError(f"stamp {stamp:#x} does not rise from {self.last_stamp:#x}")
            now = self.time + step
        found = {}
        for rank in command.ranks:
            for rule, measured in self._check_rank(command, rank, now).items():
                found.setdefault(rule, measured)
        if (previous is not None and command.is_bank and previous.is_bank
                and previous.ranks == command.ranks
                and previous.bank_index == command.bank_index
                and self.intervals[SAME_BANK]):
            found[SAME_BANK] = 0
        return found

    # Record stream

    def drain(self, limit=None):
        """Records leaving the stream, in pair order with slot 0 first."""
        out = []
        while limit is None or len(out) < limit:
            heads = [(fifo[0][0], slot) for slot, fifo in enumerate(self.fifos) if fifo]
            if not heads:
                break
            _, slot = min(heads)
            out.append(self.fifos[slot].popleft()[1])
        return out

    def pending_records(self):
        return sum(len(fifo) for fifo in self.fifos)
