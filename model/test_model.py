import pytest

from ra_model import (BAD_BLOCK_BASE, BIT_THRESHOLD, BLOCK_THRESHOLD, BUDGET_HI, BUDGET_LO, COUNTER_DATA,
                      COUNTER_SELECT, CTRL, FREE_HI, FREE_LO, POOL_BASE, SPARES, STATUS, Model, Record,
                      decode_result, pack_groups, spare_word, verdict_word, with_parity)


def block(model, number, failures, bit_count=5):
    """Send one block; failures is a list of (plane, column)."""
    words = []
    records = [Record(plane, number, page, column, bit_count, False) for page, (plane, column) in enumerate(failures)]
    if not records:
        records = [Record(0, number, 0, 0, 0, True)]
    else:
        last = records[-1]
        records[-1] = Record(last.plane, number, last.page, last.column, last.bit_count, True)
    for record in records:
        words += model.push(record.word())
    return words


def configure(model, bit_threshold=1, block_threshold=2, budgets=None):
    budgets = budgets or [model.spares] * 8
    model.apb_write(BIT_THRESHOLD, bit_threshold)
    model.apb_write(BLOCK_THRESHOLD, block_threshold)
    model.apb_write(BUDGET_LO, pack_groups(budgets[:4]))
    model.apb_write(BUDGET_HI, pack_groups(budgets[4:]))
    model.apb_write(CTRL, 1)


# PACKING
def test_record_round_trip():
    record = Record(plane=3, block=4095, page=1234, column=2047, bit_count=0xBEEF, last=True, reserved=0x155)
    assert Record.from_word(record.word()) == record
    assert record.word() >> 64 == 0


def test_result_words():
    assert verdict_word(0x123, 0b0101, 0b1010) == 0x600A5123
    assert verdict_word(0x123, 0b0101, 0b1000) == 0x40085123
    assert spare_word(17, 0x7FF, 0xABC) == 0xA8FFFABC
    assert spare_word(16, 0x7FF, 0xABC) == 0x887FFABC
    assert decode_result(spare_word(3, 300, 9)) == {"type": "spare", "block": 9, "column": 300, "group": 1, "index": 3}


def test_parity_is_even():
    for block_number in (0, 1, 0x800, 0xFFF):
        for mask in range(16):
            for word in (verdict_word(block_number, mask, 15 - mask), spare_word(mask, 0x555 ^ mask, block_number)):
                assert bin(word).count("1") % 2 == 0
                assert word >> 28 & 1 == 0
    assert with_parity(0x40000000) == 0x60000000
    assert with_parity(0x40000001) == 0x40000001


def test_parity_leaves_the_fields():
    word = spare_word(31, 2047, 4095)
    assert word >> 29 & 1 == 1
    assert decode_result(word) == {"type": "spare", "block": 4095, "column": 2047, "group": 7, "index": 31}
    assert decode_result(verdict_word(9, 0b0001, 0b0100)) == {"type": "verdict", "block": 9, "retired": 1, "late": 4}


# BLOCK RESOLUTION
def test_clean_block():
    model = Model()
    assert block(model, 7, []) == [verdict_word(7, 0, 0)]
    assert model.free == [16] * 8


def test_retirement_by_tally():
    model = Model()
    configure(model, budgets=[2] + [16] * 7)
    words = block(model, 1, [(1, 10), (1, 20), (1, 30), (0, 40), (0, 50)])
    assert words == [verdict_word(1, 0b0010, 0)]
    assert model.counters[1][10] == 0
    assert model.counters[0][40] == 1
    assert model.apb_read(BAD_BLOCK_BASE) == (0x20, False)


def test_spare_charged_once_over_planes():
    model = Model()
    configure(model, block_threshold=1)
    words = block(model, 4, [(plane, 100) for plane in range(4)])
    assert words == [spare_word(0, 100, 4), verdict_word(4, 0, 0)]
    assert model.free[0] == 15
    assert model.apb_read(POOL_BASE) == (0x164, False)
    assert model.apb_read(FREE_LO) == (pack_groups([15, 16, 16, 16]), False)


def test_spare_columns_leave_the_tally():
    model = Model()
    configure(model, block_threshold=1, budgets=[1] + [16] * 7)
    block(model, 0, [(0, 5)])
    assert model.free[0] == 0
    assert block(model, 1, [(2, 5)]) == [verdict_word(1, 0, 0)]
    assert model.counters[2][5] == 1


def test_late_retirement_still_serves_later_columns():
    model = Model()
    configure(model, block_threshold=1, budgets=[1] + [16] * 7)
    words = block(model, 2, [(0, 0), (1, 8), (1, 256)])
    assert words == [spare_word(0, 0, 2), spare_word(0, 256, 2), verdict_word(2, 0, 0b0010)]
    assert model.denied[8]
    assert model.counters[1][8] == 1
    assert model.apb_read(BAD_BLOCK_BASE + 4 * 0) == (1 << (4 * 2 + 1), False)


def test_denied_column():
    model = Model()
    configure(model, block_threshold=1, budgets=[1] + [16] * 7)
    words = block(model, 0, [(0, 1), (1, 2), (3, 2)])
    assert words == [spare_word(0, 1, 0), verdict_word(0, 0, 0b1010)]
    assert model.denied[2]
    assert model.counters[1][2] == 1
    assert model.counters[3][2] == 1
    assert block(model, 1, [(1, 2)]) == [verdict_word(1, 0b0010, 0)]
    assert model.counters[1][2] == 1
    assert model.apb_read(BAD_BLOCK_BASE) == (0b1010 | 0b0010 << 4, False)


def test_counter_saturates():
    model = Model()
    configure(model, block_threshold=15)
    for number in range(20):
        words = block(model, number, [(3, 9)])
        if number == 14:
            assert words == [spare_word(0, 9, 14), verdict_word(14, 0, 0)]
    assert model.counters[3][9] == 15
    model.apb_write(COUNTER_SELECT, 3 << 8 | 1)
    assert model.apb_read(COUNTER_DATA) == (0xF << 4, False)


def test_block_threshold_zero_acts_as_one():
    model = Model()
    configure(model, block_threshold=0)
    assert block(model, 3, [(1, 2047)]) == [spare_word(0, 2047, 3), verdict_word(3, 0, 0)]
    assert model.pool[7][0] == 0xFF


def test_bit_count_zero_never_fails():
    model = Model()
    configure(model, bit_threshold=0, block_threshold=1)
    assert block(model, 5, [(0, 12)], bit_count=0) == [verdict_word(5, 0, 0)]
    assert block(model, 6, [(0, 12)], bit_count=1) == [spare_word(0, 12, 6), verdict_word(6, 0, 0)]


def test_bit_threshold():
    model = Model()
    configure(model, bit_threshold=8, block_threshold=1)
    assert block(model, 1, [(0, 12)], bit_count=7) == [verdict_word(1, 0, 0)]
    assert block(model, 2, [(0, 12)], bit_count=8)[0] == spare_word(0, 12, 2)


def test_format_error_bits_ignored():
    model = Model()
    configure(model, block_threshold=1)
    plain = Model()
    configure(plain, block_threshold=1)
    record = Record(2, 77, 3, 600, 4, True, reserved=0x200)
    assert model.push(record.word()) == plain.push(Record(2, 77, 3, 600, 4, True).word())
    assert model.apb_read(STATUS) == (0b101, False)
    model.apb_write(CTRL, 1)
    assert model.apb_read(STATUS) == (0b001, False)


def test_block_number_from_last_record():
    model = Model()
    configure(model, block_threshold=1)
    model.push(Record(0, 100, 0, 30, 3, False).word())
    assert model.push(Record(1, 200, 1, 31, 3, True).word()) == [
        spare_word(0, 30, 200), spare_word(1, 31, 200), verdict_word(200, 0, 0)]


def test_die_start_clears_state_and_discards_open_block():
    model = Model()
    configure(model, block_threshold=1, budgets=[4] * 8)
    block(model, 8, [(0, 1), (1, 2)])
    model.push(Record(0, 9, 0, 3, 5, False).word())
    model.apb_write(BUDGET_LO, pack_groups([6, 6, 6, 6]))
    model.apb_write(CTRL, 1)
    assert model.free == [6, 6, 6, 6, 4, 4, 4, 4]
    assert not any(model.has_spare)
    assert model.apb_read(BAD_BLOCK_BASE + 4) == (0, False)
    assert block(model, 10, []) == [verdict_word(10, 0, 0)]


def test_budget_above_spares_acts_as_spares():
    model = Model(spares=12)
    model.apb_write(BUDGET_HI, pack_groups([31, 3, 12, 0]))
    model.apb_write(CTRL, 1)
    assert model.free[4:] == [12, 3, 12, 0]
    assert model.apb_read(BUDGET_HI) == (pack_groups([31, 3, 12, 0]), False)
    assert model.apb_read(FREE_HI) == (pack_groups([12, 3, 12, 0]), False)


# REGISTERS
@pytest.mark.parametrize("address", [0x01C, 0x030, 0x3FC, 0x100])
def test_unmapped_addresses(address):
    model = Model()
    assert model.apb_read(address)[1]
    assert model.apb_write(address, 1)


@pytest.mark.parametrize("address", [STATUS, SPARES, FREE_LO, FREE_HI, COUNTER_DATA, POOL_BASE, BAD_BLOCK_BASE + 0x7FC])
def test_read_only_writes_fail(address):
    model = Model()
    before = model.apb_read(address)
    assert model.apb_write(address, 0xFFFFFFFF)
    assert model.apb_read(address) == before


def test_reset_values():
    model = Model(spares=20)
    assert model.apb_read(BIT_THRESHOLD) == (1, False)
    assert model.apb_read(BLOCK_THRESHOLD) == (2, False)
    assert model.apb_read(BUDGET_LO) == (0x14141414, False)
    assert model.apb_read(SPARES) == (20, False)
    assert model.apb_read(CTRL) == (0, False)
    assert model.apb_read(POOL_BASE + 4 * 20) == (0, False)
    assert model.apb_read(BIT_THRESHOLD | 3) == (1, False)
