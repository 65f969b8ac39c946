"""Hand-worked cases for the reference model (run with: python3 -m pytest model)."""

import math
import pathlib
import random
import re

import pytest

import tcm_model as m
from tcm_model import (ACT, MRS, PRE, PREA, RD, RDA, REF, WR, WRA, ZQCL, ZQCS, TcmModel,
                       encode)

ROOT = pathlib.Path(__file__).resolve().parent.parent


def single(model, stamp, code, rank=0, bank_group=0, bank=0, **options):
    word = encode(code, rank, bank_group, bank, **options)
    return model.process_pair(1, [word, 0], [stamp, 0]).slots[0]


def example_model(width=14):
    # The refresh examples of the interface use tREFI = 12480
    model = TcmModel(width)
    model.write_register(m.ADDR_INTERVAL + m.REFRESH, 12_480)
    return model


# Rule table

def interface_rule_table():
    text = (ROOT / "doc" / "interface.rst").read_text()
    section = text.split("\nRules\n-----\n", 1)[1].split("\nRefresh postponement\n", 1)[0]
    rows = re.findall(r"^   \* - (\d+)\n((?:     - .*\n)+)", section, re.M)
    table = {}
    for number, body in rows:
        cells = re.findall(r"^     - (.*)$", body, re.M)
        table[int(number)] = (cells[0], int(cells[-1]))
    return table


def package_rule_reset():
    text = (ROOT / "rtl" / "tcm_pkg.sv").read_text()
    values = re.findall(r"16'd(\d+),?\s*//\s*(\d+)", text)
    return {int(rule): int(value) for value, rule in values}


def test_default_rule_table_matches_interface():
    table = interface_rule_table()
    assert sorted(table) == list(range(m.NUM_RULES))
    model = TcmModel()
    for rule, (name, reset) in table.items():
        assert m.RULE_NAMES[rule] == name
        assert m.RULE_RESET[rule] == reset
        assert model.read_register(m.ADDR_INTERVAL + rule) == reset


def test_default_rule_table_matches_package():
    assert package_rule_reset() == dict(enumerate(m.RULE_RESET))


def test_write_rule_resets_follow_formulas():
    tck = 0.625
    cl, cwl, half_burst = 22, 16, 4
    assert m.RULE_RESET[m.TWR] == cwl + half_burst + -(-15 // tck)
    assert m.RULE_RESET[m.TWTR_S] == cwl + half_burst + max(2, -(-2.5 // tck))
    assert m.RULE_RESET[m.TWTR_L] == cwl + half_burst + max(4, -(-7.5 // tck))
    assert m.RULE_RESET[m.RD_WR] == cl + half_burst + 2 - cwl
    assert m.RULE_RESET[m.TRC] == m.RULE_RESET[m.TRAS] + m.RULE_RESET[m.TRP]
    assert m.RULE_RESET[m.WRA_ACT] == m.RULE_RESET[m.TWR] + m.RULE_RESET[m.TRP]


def test_refresh_interval_reset_follows_gram():
    # MT40A1G8: 8192 refreshes in 64 ms, so tREFI is 7812.5 ns
    assert m.RULE_RESET[m.REFRESH] == math.ceil(64e6 / 8192 / 0.625) == 12_500
    assert TcmModel().read_register(m.ADDR_INTERVAL + m.REFRESH) == 12_500


# Decode

@pytest.mark.parametrize("code", [ACT, RD, RDA, WR, WRA, PRE, PREA, REF, MRS, ZQCS, ZQCL])
def test_truth_table(code):
    command = m.decode(encode(code, rank=1, bank_group=2, bank=3, address=0x1234))
    assert command.code == code


def test_deselect_nop_and_reserved_are_ignored():
    assert m.decode(m.deselect(0x1234)) is None
    assert m.decode(encode(m.NOP)) is None
    reserved = encode(PRE) | 1 << 18
    assert m.decode(reserved) is None
    model = TcmModel()
    result = model.process_pair(3, [encode(m.NOP), reserved], [5, 10])
    assert result.trigger == 0


def test_rank_mapping():
    both = encode(ACT, rank=2, cs_n=0)
    assert m.decode(both).ranks == (2,)
    assert m.decode(encode(REF, rank=1, cs_n=0)).ranks == (1, 5)
    assert m.decode(encode(REF, rank=6)).ranks == (6,)
    assert m.decode(encode(ACT, rank=3, chip_id_top=1)).ranks == (3,)
    assert m.decode(encode(RD, rank=0, address=1 << 12)).code == RD


# Examples of the review findings

def test_first_act_then_read_after_reset():
    model = TcmModel()
    assert single(model, 1000, ACT).violations == {}
    assert single(model, 1010, RD).violations == {m.TRCD: 10}
    assert single(model, 1030, PRE).violations == {m.TRAS: 30}


def test_auto_precharge_rules():
    model = TcmModel()
    single(model, 1000, ACT)
    single(model, 1060, RDA)
    assert single(model, 1080, ACT).violations == {m.RDA_ACT: 20}
    model = TcmModel()
    single(model, 1000, ACT)
    single(model, 1060, RDA)
    assert single(model, 1094, ACT).violations == {}
    model = TcmModel()
    single(model, 1000, ACT)
    single(model, 1030, WRA)
    assert single(model, 1080, ACT).violations == {m.WRA_ACT: 50}
    model = TcmModel()
    single(model, 1000, ACT)
    single(model, 1030, WRA)
    assert single(model, 1096, ACT).violations == {}


def test_column_command_after_auto_precharge_replaces_it():
    model = TcmModel()
    single(model, 1000, ACT)
    single(model, 1030, WRA)
    single(model, 1060, RD)
    assert single(model, 1080, ACT).violations == {}
    model = TcmModel()
    single(model, 1000, ACT)
    single(model, 1060, RDA)
    single(model, 1070, WR)
    assert single(model, 1080, ACT).violations == {}


def test_act_after_zq_long():
    model = TcmModel()
    single(model, 1000, ZQCL)
    assert single(model, 1200, ACT).violations == {m.TZQOPER: 200}
    assert single(model, 1512, ACT, bank=1).violations == {}


def test_write_recovery_counts_from_the_write():
    model = TcmModel()
    single(model, 900, ACT)
    single(model, 1000, WR)
    assert single(model, 1030, PRE).violations == {m.TWR: 30}
    model = TcmModel()
    single(model, 900, ACT)
    single(model, 1000, WR)
    assert single(model, 1044, PRE).violations == {}


def test_stamp_wrap_orders_records_by_pair_and_slot():
    model = TcmModel()
    model.process_pair(3, [encode(ACT, rank=0), encode(ACT, rank=1)], [0xFFFFFFF0, 0xFFFFFFF5])
    result = model.process_pair(3, [encode(RD, rank=0), encode(RD, rank=1)],
                                [0xFFFFFFFF, 0x00000001])
    assert result.slots[0].violations == {m.TRCD: 15}
    assert result.slots[1].violations == {m.TRCD: 12}
    assert result.trigger == 0x80 | 1 << 6 | m.TRCD
    records = model.drain()
    assert [(r.slot, r.stamp) for r in records] == [(0, 0xFFFFFFFF), (1, 0x00000001)]


def test_idle_rank_ages_across_ticks():
    # Rank 4 sees nothing for four ticks at width 14 after its ZQCS.
    model = TcmModel(14)
    single(model, 100_000, ZQCS, rank=4)
    single(model, 100_060, ACT, rank=0)
    assert single(model, 116_444, ACT, rank=4).violations == {}
    single(model, 120_000, ZQCS, rank=4)
    assert single(model, 120_060, ACT, rank=4).violations == {m.TZQCS: 60}


# Refresh postponement

def test_refresh_example_of_interface():
    model = example_model()
    flagged = []
    for k in range(12):
        if 1 <= k <= 8:
            assert model.ranks[2].deadline == 112_320 + 12_480 * (k - 1)
        result = single(model, 25_000 * k, REF, rank=2)
        if m.REFRESH in result.violations:
            flagged.append(25_000 * k)
    assert flagged[0] == 200_000
    assert 187_200 == 112_320 + 12_480 * 6


def test_steady_postponement_is_flagged_once_and_rearmed():
    model = example_model()
    stamps = [25_000 * k for k in range(20)]
    flagged = [s for s in stamps if m.REFRESH in single(model, s, REF, rank=0).violations]
    # Re-armed from 200,000 with nine intervals of slack, flagged again 8 REFs later.
    assert flagged == [200_000, 400_000]


def test_long_gap_then_rearm_then_shorter_gap():
    trefi = 12_480
    model = example_model()
    assert single(model, 1000, REF, rank=3).violations == {}
    late = single(model, 1000 + 20 * trefi, REF, rank=3)
    assert late.violations == {m.REFRESH: 11 * trefi}
    assert late.record.measured == m.MEASURE_MAX
    assert single(model, 1000 + 32 * trefi, REF, rank=3).violations == {m.REFRESH: 3 * trefi}


def test_debt_crossing_the_limit_reported_once():
    trefi = 12_480
    model = example_model()
    single(model, 500, REF, rank=1)
    assert single(model, 500 + 9 * trefi - 1, ACT, rank=1).violations == {}
    assert single(model, 500 + 9 * trefi + 5, ACT, rank=1, bank=1).violations == {
        m.REFRESH: 5, m.TRRD_L: 6}
    assert single(model, 500 + 10 * trefi, ACT, rank=1, bank=2).violations == {}
    rearm = 500 + 11 * trefi
    assert single(model, rearm, REF, rank=1).violations == {}
    assert single(model, rearm + 9 * trefi, ACT, rank=1).violations == {m.REFRESH: 0}


def test_pull_in_then_postponement():
    trefi = 12_480
    model = example_model()
    stamp = 0
    for _ in range(12):
        single(model, stamp, REF, rank=5)
        stamp += 560
    last = stamp - 560
    assert model.ranks[5].deadline == last + 17 * trefi
    assert single(model, last + 17 * trefi - 1, ACT, rank=5).violations == {}
    assert single(model, last + 17 * trefi + 4, ACT, rank=5, bank_group=1).violations == {
        m.REFRESH: 4}


def test_refresh_deadline_after_a_long_idle():
    # Other ranks walk the stamp more than 2^31 CK past the deadline, so the
    # sign of the modular difference alone would call rank 0 early.
    model = example_model()
    start = 0x1234_5678
    single(model, start, REF)
    step = (1 << 30) + (1 << 19)
    stamp = start
    for rank in (1, 2, 3):
        stamp += step
        assert single(model, stamp & m.MASK32, ACT, rank=rank).violations == {}
    assert stamp >= start + (1 << 31) + 200_000
    late = single(model, (stamp + 1) & m.MASK32, ACT)
    assert late.violations == {m.REFRESH: stamp + 1 - start - 9 * 12_480}
    assert (late.record.rule, late.record.measured) == (m.REFRESH, m.MEASURE_MAX)
    # Unarmed after the report, so the next REF is early and arms it again
    rearm = stamp + 100
    assert single(model, rearm & m.MASK32, REF).violations == {}
    assert single(model, (rearm + 9 * 12_480 - 20) & m.MASK32, ACT, bank=1).violations == {}
    assert single(model, (rearm + 9 * 12_480) & m.MASK32, ACT, bank_group=2).violations == {
        m.REFRESH: 0}


def test_idle_rank_never_flagged():
    model = TcmModel()
    stamp = 0
    for _ in range(40):
        assert single(model, stamp, ACT, rank=7).violations == {}
        stamp += 200_000


# Rank commands

def test_prea_checks_every_bank():
    model = TcmModel()
    single(model, 1000, ACT, bank_group=1, bank=1)
    assert single(model, 1010, PREA).violations == {m.TRAS: 10}
    model = TcmModel()
    single(model, 900, ACT, bank=3)
    single(model, 1000, RD, bank=3)
    assert single(model, 1011, PREA).violations == {m.TRTP: 11}
    model = TcmModel()
    single(model, 900, ACT, bank=3)
    single(model, 1000, WR, bank=3)
    assert single(model, 1043, PREA).violations == {m.TWR: 43}


def test_prea_then_act_uses_rank_precharge():
    model = TcmModel()
    single(model, 1000, PREA, rank=2)
    assert single(model, 1021, ACT, rank=2, bank_group=3).violations == {m.TRP: 21}
    assert single(model, 1022 + 74, ACT, rank=2, bank=1).violations == {}


def test_refresh_on_both_chip_selects():
    model = TcmModel()
    result = single(model, 1000, REF, rank=0, cs_n=0)
    assert result.command.ranks == (0, 4)
    assert single(model, 1100, ACT, rank=4).violations == {m.TRFC: 100}
    assert single(model, 1559, ACT, rank=0).violations == {m.TRFC: 559}
    assert single(model, 1570, ACT, rank=0, bank_group=1).violations == {}


def test_act_to_ref_through_auto_precharge():
    model = TcmModel()
    single(model, 0, ACT)
    single(model, 22, RDA)
    assert single(model, 56, REF).violations == {m.ACT_REF: 56}


def test_rank_command_at_two_ranks_counts_once():
    model = TcmModel()
    single(model, 1000, MRS, rank=1, cs_n=0)
    result = single(model, 1005, MRS, rank=1, cs_n=0)
    assert result.violations == {m.TMRD: 5}
    assert result.record.rank == 1
    assert model.counts[m.TMRD] == 1


def test_rank_command_reports_lower_rank_of_lowest_rule():
    model = TcmModel()
    single(model, 1000, ZQCS, rank=4)
    single(model, 1001, MRS, rank=0)
    result = single(model, 1010, REF, rank=0, cs_n=0)
    assert result.violations == {m.TZQCS: 10, m.TMOD: 9}
    assert (result.record.rule, result.record.rank, result.record.measured) == (m.TZQCS, 4, 10)


# Pairs

def test_same_bank_in_one_pair():
    model = TcmModel()
    result = model.process_pair(3, [encode(ACT, bank=2), encode(RD, bank=2)], [100, 101])
    assert result.slots[1].violations == {m.TRCD: 1, m.SAME_BANK: 0}
    assert result.trigger == 0x80 | 1 << 5 | m.TRCD
    model.write_register(m.ADDR_INTERVAL + m.SAME_BANK, 0)
    result = model.process_pair(3, [encode(ACT, bank=3), encode(PRE, bank=3, rank=1)],
                                [300, 301])
    assert result.trigger == 0


def test_fifo_order_across_slots():
    model = TcmModel()
    single(model, 0, ACT, rank=0)
    single(model, 1, ACT, rank=1, bank_group=1)
    single(model, 2, ACT, rank=2, bank_group=2)
    model.drain()
    model.process_pair(1, [encode(RD, rank=0), 0], [10, 0])
    model.process_pair(1, [encode(RD, rank=1, bank_group=1), 0], [11, 0])
    model.process_pair(2, [0, encode(RD, rank=2, bank_group=2)], [0, 12])
    assert [(r.slot, r.stamp) for r in model.drain()] == [(0, 10), (0, 11), (1, 12)]
    single(model, 100, ACT, rank=3)
    single(model, 101, ACT, rank=4)
    model.drain()
    model.process_pair(3, [encode(RD, rank=3), encode(RD, rank=4)], [110, 111])
    model.process_pair(1, [encode(RD, rank=3, bank=1), 0], [112, 0])
    assert [(r.slot, r.stamp) for r in model.drain()] == [(0, 110), (1, 111), (0, 112)]


def test_fifo_overflow_sets_lost():
    model = TcmModel()
    stamp = 10
    for _ in range(130):
        single(model, stamp, MRS)
        stamp += 2
    assert model.lost == 129 - m.FIFO_DEPTH
    assert model.counts[m.TMRD] == 129
    records = model.drain()
    assert len(records) == m.FIFO_DEPTH
    assert not any(r.lost for r in records)
    assert single(model, stamp, MRS).record.lost
    assert not single(model, stamp + 2, MRS).record.lost


def test_records_kept_with_ready_low_from_reset():
    # The drain holds three records beyond the 128 of a FIFO.
    model = TcmModel(fifo_depth=m.FIFO_DEPTH + m.DRAIN_DEPTH)
    for index in range(140):
        single(model, 10 + 2 * index, MRS)
    assert len(model.drain()) == 131
    assert model.lost == 8


# Registers and resets

def test_register_map():
    for width in range(12, 17):
        model = TcmModel(width)
        assert model.read_register(m.ADDR_ID) == 0x54434D31
        assert model.read_register(m.ADDR_CONFIG) == 27 << 8 | width
    model = TcmModel()
    model.write_register(m.ADDR_ID, 0)
    model.write_register(m.ADDR_CONFIG, 0)
    assert model.read_register(m.ADDR_ID) == 0x54434D31
    for address in (0x003, 0x0FF, 0x100 + 27, 0x200 + 27, 0x3FF):
        model.write_register(address, 0xFFFFFFFF)
        assert model.read_register(address) == 0
    model.write_register(0x100, 0xFFFFFFFF)
    model.write_register(0x100 + 25, 0xFFFFFFFF)
    model.write_register(0x100 + 26, 0xFFFFFFFE)
    assert [model.read_register(0x100 + n) for n in (0, 25, 26)] == [0x3FF, 0xFFFF, 0]
    model.write_register(0x202, 0xFFFFFFFF)
    model.write_register(m.ADDR_LOST, 7)
    assert model.read_register(0x202) == 0xFFFFFFFF
    assert model.read_register(m.ADDR_LOST) == 7


def test_counter_wraps():
    model = TcmModel()
    model.write_register(m.ADDR_COUNT + m.TMRD, 0xFFFFFFFE)
    for stamp in (10, 11, 12, 13):
        single(model, stamp, MRS)
    assert model.read_register(m.ADDR_COUNT + m.TMRD) == 1


def test_zero_interval_disables_rule():
    model = TcmModel()
    model.write_register(m.ADDR_INTERVAL + m.TRCD, 0)
    single(model, 100, ACT)
    assert single(model, 101, RD).violations == {}


def test_core_reset_forgets_state():
    model = TcmModel()
    single(model, 100, ACT)
    model.write_register(m.ADDR_INTERVAL, 30)
    single(model, 101, RD)
    model.reset_core()
    assert model.counts == [0] * m.NUM_RULES
    assert model.read_register(m.ADDR_INTERVAL) == 22
    assert single(model, 110, RD).violations == {}


def test_stamps_must_rise():
    model = TcmModel()
    single(model, 100, ACT)
    with pytest.raises(ValueError):
        single(model, 100, ACT, rank=1)


# Width independence

def random_traffic(seed, count):
    generator = random.Random(seed)
    codes = [ACT, RD, RDA, WR, WRA, PRE, PREA, REF, MRS, ZQCS, ZQCL]
    stamp = 0
    for _ in range(count):
        stamp += generator.choice([1, 2, 3, 5, 40, 300, 1500, 5000])
        yield stamp, generator.choice(codes), generator.randrange(8), generator.randrange(4), \
            generator.randrange(4)


@pytest.mark.parametrize("seed", [1, 2])
def test_outcomes_do_not_depend_on_stamp_width(seed):
    outcomes = []
    for width in range(12, 17):
        model = TcmModel(width)
        trace = []
        for stamp, code, rank, group, bank in random_traffic(seed, 3000):
            result = single(model, stamp, code, rank, group, bank)
            trace.append(tuple(sorted(result.violations.items())))
        outcomes.append(trace)
    assert all(trace == outcomes[0] for trace in outcomes)
    assert sum(1 for item in outcomes[0] if item) > 100


@pytest.mark.parametrize("steps", [
    [(ACT, 5, 0x5555_555C), (ACT, 5, 0xAAAA_AAB8)],
    [(m.NOP, 0, 0x5555_555C), (m.NOP, 0, 0xAAAA_AAB8)],
    [(ACT, 5, 0x7FFF_FFF0), (ACT, 5, 0xFFFF_FFE0)],
])
@pytest.mark.parametrize("code, extra", [(ACT, 20), (ACT, 0), (ACT, 73), (RD, 10), (RD, 21)])
def test_entry_older_than_a_stamp_walk_of_2_32(steps, code, extra):
    model = TcmModel()
    start = 0x0100_0000
    assert single(model, start, ACT).violations == {}
    for step_code, rank, offset in steps:
        assert single(model, (start + offset) & m.MASK32, step_code, rank=rank, bank_group=1,
                      bank=1).violations == {}
    assert single(model, (start + extra) & m.MASK32, code).violations == {}


def test_entry_ages_positive_control():
    model = TcmModel()
    single(model, 0x0100_0000, ACT)
    assert single(model, 0x0100_0014, ACT).violations == {m.TRC: 20}
    model = TcmModel()
    single(model, 0x0100_0000, ACT)
    assert single(model, 0x0100_000A, RD).violations == {m.TRCD: 10}


def test_nop_stamps_must_rise():
    model = TcmModel()
    single(model, 100, m.NOP)
    with pytest.raises(ValueError):
        single(model, 100, ACT)


def test_too_old_limit_follows_width():
    model = TcmModel(12)
    model.write_register(m.ADDR_INTERVAL + m.TZQOPER, 1023)
    single(model, 0, ZQCL)
    assert model._age(5000, 0) == 1024
    assert single(model, 1022, ACT).violations == {m.TZQOPER: 1022}


def test_rule_scopes():
    model = TcmModel()
    single(model, 1000, ACT, bank_group=1, bank=0)
    assert single(model, 1005, RD, bank_group=1, bank=1).violations == {}
    assert single(model, 1016, RD, bank_group=1, bank=0).violations == {m.TRCD: 16}
    model = TcmModel()
    single(model, 1000, ACT, bank_group=1, bank=0)
    assert single(model, 1005, ACT, bank_group=2, bank=0).violations == {}
    assert single(model, 1010, ACT, bank_group=1, bank=1).violations == {m.TRRD_L: 10}
    assert single(model, 1012, ACT, bank_group=3, bank=0, rank=1).violations == {}
    model = TcmModel()
    single(model, 900, ACT, bank_group=0)
    single(model, 910, ACT, bank_group=1)
    single(model, 1000, WR, bank_group=0)
    assert single(model, 1020, RD, bank_group=1).violations == {m.TWTR_S: 20}
    assert single(model, 1031, RD, bank_group=0).violations == {m.TWTR_L: 31}


def test_refresh_pair_at_the_pull_in_limit():
    # tREFI 100: eight REFs pulled in reach the limit, then a pair of REFs
    # moves the deadline to the second REF plus 17 tREFI.
    model = TcmModel(12)
    model.write_register(m.ADDR_INTERVAL + m.REFRESH, 100)
    for stamp in range(9):
        single(model, stamp, REF, rank=5)
    assert model.ranks[5].deadline == 1700
    ref = encode(REF, 5)
    model.process_pair(3, [ref, ref], [9, 10])
    assert model.ranks[5].deadline == 1710
    assert single(model, 1709, ACT, rank=5).violations == {}
    assert single(model, 1710, ZQCS, rank=5).violations == {m.REFRESH: 0}
