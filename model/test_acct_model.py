import random

import pytest

import acct_model as m
import gen_vectors


# code

def test_columns_follow_the_order_of_weights():
    columns = m.COLUMNS
    assert len(columns) == 120
    assert len(set(columns)) == 120
    weights = [bin(c).count("1") for c in columns]
    assert weights == [3] * 56 + [5] * 56 + [7] * 8
    assert columns[:56] == sorted(columns[:56])
    assert columns[56:112] == sorted(columns[56:112])
    assert columns[112:] == sorted(columns[112:])
    assert columns[0] == 0x07
    assert columns[56] == 0x1F
    assert columns[119] == 0xFE


def test_check_bit_is_parity_of_its_row():
    rng = random.Random(1)
    for _ in range(50):
        data = rng.getrandbits(120)
        check = m.check_bits(data)
        for k in range(8):
            parity = 0
            for j in range(120):
                if (m.COLUMNS[j] >> k) & 1:
                    parity ^= (data >> j) & 1
            assert (check >> k) & 1 == parity


def test_zero_word_is_a_codeword():
    assert m.encode(0) == 0
    assert m.decode(0) == (0, m.CLEAN, 0)


def test_every_single_error_is_corrected():
    rng = random.Random(2)
    for data in (0, (1 << 120) - 1, rng.getrandbits(120)):
        word = m.encode(data)
        for bit in range(128):
            corrected, status, syndrome = m.decode(word ^ (1 << bit))
            assert status == m.CORRECTED
            assert corrected == word
            assert bin(syndrome).count("1") % 2 == 1


def test_every_double_error_is_detected():
    word = m.encode(random.Random(3).getrandbits(120))
    for first, second in m.double_errors():
        received = word ^ (1 << first) ^ (1 << second)
        corrected, status, syndrome = m.decode(received)
        assert status == m.UNCORRECTABLE
        assert corrected == received
        assert syndrome != 0 and bin(syndrome).count("1") % 2 == 0


def test_syndrome_of_a_check_bit_names_it():
    for k in range(8):
        assert m.syndrome(1 << (120 + k)) == 1 << k


def test_flip_mask():
    assert m.flip_mask(5) == 1 << 5
    assert m.flip_mask(5 | (9 << 8)) == 1 << 5
    assert m.flip_mask(5 | (9 << 8) | (1 << 16)) == (1 << 5) | (1 << 9)


def test_location():
    assert m.location(0) == (0, 0, 0)
    assert m.location(0x123) == (3, 0, 0x12)
    assert m.location(256 * 15 + 255) == (3, 3, 0xFF)
    banks = {m.location(n)[:2] for n in range(40, 56)}
    assert len(banks) == 16


# counting

def read(model, n):
    result = model.command(n)
    return result.bytes, result.packets


def test_descriptor_updates_every_set_bit():
    model = m.AcctModel()
    model.descriptor((1 << 0) | (1 << 255), 3, 100)
    model.descriptor(1 << 0, 3, 20)
    assert read(model, 3 * 256) == (120, 2)
    assert read(model, 3 * 256 + 255) == (100, 1)
    assert read(model, 0) == (0, 0)


def test_disabled_set_and_empty_bitstring_change_nothing():
    model = m.AcctModel()
    model.write(m.SET_ENABLE, 0xFFF7)
    assert model.descriptor(0xFF, 3, 64) == []
    assert model.descriptor(0, 2, 64) == []
    assert all(read(model, n) == (0, 0) for n in range(3 * 256, 3 * 256 + 8))


def test_compactor_cycles():
    assert m.AcctModel(8).cycles(0) == 1
    assert m.AcctModel(8).cycles(0xFF) == 1
    assert m.AcctModel(8).cycles((1 << 256) - 1) == 32
    assert m.AcctModel(7).cycles((1 << 256) - 1) == 37
    assert m.AcctModel(6).cycles((1 << 256) - 1) == 43


def test_read_and_clear_splits_the_total():
    model = m.AcctModel()
    for length in (10, 20, 30):
        model.update(7, length)
    result = model.command(7, clear=True)
    assert (result.bytes, result.packets) == (60, 3)
    model.update(7, 5, forwarded=True)
    assert read(model, 7) == (5, 1)


def test_counters_wrap():
    model = m.AcctModel()
    model.words[9] = m.encode(m.pack(m.BYTE_MASK, m.PACKET_MASK))
    model.update(9, 2)
    assert read(model, 9) == (1, 0)


# ECC

def arm(model, n, inj_bits):
    model.write(m.INJ_TARGET, n)
    model.write(m.INJ_BITS, inj_bits)
    model.write(m.INJ_CTRL, 1)


def test_single_error_on_an_idle_counter_is_corrected_once():
    model = m.AcctModel()
    arm(model, 40, 70)
    assert model.read(m.STATUS)[0] & 4
    model.update(40, 100)
    assert not model.read(m.STATUS)[0] & 4
    model.retire(40)
    model.update(40, 1)
    assert model.corr_count == 1
    result = model.command(40)
    assert (result.bytes, result.packets, result.corrected) == (101, 2, False)
    assert model.corr_count == 1


def test_single_error_reported_by_a_command():
    model = m.AcctModel()
    model.update(41, 3)
    arm(model, 41, 3)
    model.update(41, 4)
    model.retire(41)
    result = model.command(41)
    assert (result.bytes, result.packets, result.corrected) == (7, 2, True)
    assert model.read(m.CMD_STATUS)[0] == m.CMD_DONE | m.CMD_CORRECTED


def test_flip_on_a_busy_counter_is_overwritten():
    model = m.AcctModel()
    arm(model, 42, 3 | (90 << 8) | (1 << 16))
    model.update(42, 10)
    model.update(42, 10, forwarded=True)
    model.retire(42)
    result = model.command(42)
    assert (result.bytes, result.packets, result.uncorrectable) == (20, 2, False)
    assert model.uncorr_count == 0 and model.corr_count == 0


def test_double_error_freezes_the_counter_and_logs_once_per_read():
    model = m.AcctModel()
    model.write(m.IRQ_ENABLE, 1)
    arm(model, 43, 0 | (64 << 8) | (1 << 16))
    model.update(43, 8)
    model.retire(43)
    assert not model.irq()

    model.update(43, 8)
    assert model.uncorr_count == 1
    assert model.read(m.ECC_LAST_FAIL)[0] == (1 << 31) | 44
    assert model.irq()

    model.update(43, 8, forwarded=True)
    model.update(43, 8, forwarded=True)
    assert model.uncorr_count == 1

    model.retire(43)
    result = model.command(43)
    assert model.uncorr_count == 2
    assert result.uncorrectable
    assert (result.bytes, result.packets) == (8 ^ 1, 1 ^ 1)


def test_clear_of_a_bad_word_under_updates():
    model = m.AcctModel()
    arm(model, 44, 1 | (2 << 8) | (1 << 16))
    model.update(44, 16)
    model.retire(44)
    model.update(44, 1)
    model.update(44, 1, forwarded=True)
    result = model.command(44, clear=True, forwarded=True)
    assert result.uncorrectable
    assert (result.bytes, result.packets) == (16 ^ 6, 1)
    model.update(44, 3, forwarded=True)
    model.update(44, 4, forwarded=True)
    model.retire(44)
    result = model.command(44)
    assert (result.bytes, result.packets, result.uncorrectable) == (7, 2, False)
    assert model.uncorr_count == 1


def test_same_cycle_detections_log_lowest_id():
    model = m.AcctModel()
    model.core_cycle(uncorr_events=[900, 17, 3000])
    assert model.uncorr_count == 3
    assert model.last_fail == (1 << 31) | 18


def test_count_clear_against_new_events():
    model = m.AcctModel()
    model.core_cycle(uncorr_events=[1])
    model.core_cycle(clear_uncorr=True, uncorr_events=[2])
    assert model.uncorr_count == 1
    assert model.last_fail == m.FAIL_VALID | 3
    model.core_cycle(corr_events=2)
    model.core_cycle(clear_corr=True, corr_events=1)
    assert model.corr_count == 1


def test_counts_saturate():
    model = m.AcctModel()
    model.uncorr_count = m.COUNT_MASK
    model.core_cycle(uncorr_events=[5])
    assert model.uncorr_count == m.COUNT_MASK


def test_irq_enable_status_and_clear():
    model = m.AcctModel()
    model.uncorrectable_events([10])
    assert model.read(m.IRQ_STATUS)[0] == 1
    assert not model.irq()
    model.write(m.IRQ_ENABLE, 1)
    assert model.irq()
    model.write(m.IRQ_STATUS, 0)
    assert model.irq()
    model.write(m.IRQ_STATUS, 1)
    assert not model.irq()


def test_detection_during_control_reset_sets_no_status():
    model = m.AcctModel()
    model.uncorrectable_events([7], ctl_in_reset=True)
    assert model.uncorr_count == 1
    assert model.irq_status == 0


def test_irq_set_wins_against_clear():
    model = m.AcctModel()
    model.ctl_cycle(error=True)
    model.ctl_cycle(clear_status=True, error=True)
    assert model.irq_status == 1
    model.ctl_cycle(clear_status=True)
    assert model.irq_status == 0


# first failure

def last_fail(model):
    return model.read(m.ECC_LAST_FAIL)[0]


def test_id_carries_the_metal_revision():
    model = m.AcctModel()
    assert model.read(m.ID) == (0x4143_0101, m.OKAY)
    assert m.METAL_REVISION == 1


def test_first_failure_is_kept():
    model = m.AcctModel()
    model.core_cycle(uncorr_events=[39])
    model.core_cycle(uncorr_events=[6])
    model.core_cycle(uncorr_events=[2000])
    assert model.uncorr_count == 3
    assert last_fail(model) == 0x8000_0028


def test_clear_then_failure_is_taken():
    model = m.AcctModel()
    model.core_cycle(uncorr_events=[39])
    model.write(m.ECC_UNCORR_COUNT, 0)
    assert (model.uncorr_count, last_fail(model)) == (0, 0x0000_0028)
    model.write(m.ECC_UNCORR_COUNT, 0)
    assert last_fail(model) == 0x0000_0028
    model.core_cycle(uncorr_events=[99])
    assert (model.uncorr_count, last_fail(model)) == (1, 0x8000_0064)


def test_count_write_with_no_strobe_leaves_the_register():
    model = m.AcctModel()
    model.core_cycle(uncorr_events=[39])
    model.write(m.ECC_UNCORR_COUNT, 0xFFFF_FFFF, 0x0)
    assert (model.uncorr_count, last_fail(model)) == (1, 0x8000_0028)
    model.write(m.ECC_LAST_FAIL, 0)
    assert last_fail(model) == 0x8000_0028


def test_interface_example():
    model = m.AcctModel()
    model.core_cycle(uncorr_events=[39])
    model.core_cycle(uncorr_events=[6])
    assert (last_fail(model), model.uncorr_count) == (0x8000_0028, 2)

    same_cycle = m.AcctModel()
    same_cycle.core_cycle(uncorr_events=[39])
    same_cycle.core_cycle(uncorr_events=[6])
    same_cycle.core_cycle(clear_uncorr=True, uncorr_events=[8])
    assert (same_cycle.uncorr_count, last_fail(same_cycle)) == (1, 0x8000_0009)

    model.core_cycle(uncorr_events=[8])
    model.core_cycle(clear_uncorr=True)
    assert (model.uncorr_count, last_fail(model)) == (0, 0x0000_0028)
    model.core_cycle(uncorr_events=[500])
    assert last_fail(model) == 0x8000_01F5


@pytest.mark.parametrize("valid", [False, True])
def test_failure_in_the_clear_cycle_is_taken(valid):
    model = m.AcctModel()
    model.core_cycle(uncorr_events=[39])
    if not valid:
        model.core_cycle(clear_uncorr=True)
    assert bool(last_fail(model) & m.FAIL_VALID) == valid
    model.core_cycle(clear_uncorr=True, uncorr_events=[8])
    assert (model.uncorr_count, last_fail(model)) == (1, 0x8000_0009)
    model.core_cycle(uncorr_events=[2])
    assert (model.uncorr_count, last_fail(model)) == (2, 0x8000_0009)


@pytest.mark.parametrize("valid", [False, True])
def test_failure_a_cycle_before_the_clear_is_dropped(valid):
    model = m.AcctModel()
    model.core_cycle(uncorr_events=[39])
    if not valid:
        model.core_cycle(clear_uncorr=True)
    model.core_cycle(uncorr_events=[8])
    model.core_cycle(clear_uncorr=True)
    held = 0x28 if valid else 0x09
    assert (model.uncorr_count, last_fail(model)) == (0, held)
    model.core_cycle()
    assert last_fail(model) == held
    model.core_cycle(uncorr_events=[100])
    assert (model.uncorr_count, last_fail(model)) == (1, 0x8000_0065)


def test_several_banks_in_the_clear_cycle_take_the_lowest():
    model = m.AcctModel()
    model.core_cycle(uncorr_events=[39])
    model.core_cycle(clear_uncorr=True, uncorr_events=[900, 17, 3000, 18])
    assert (model.uncorr_count, last_fail(model)) == (4, 0x8000_0012)
    model.core_cycle(uncorr_events=[1, 0])
    assert (model.uncorr_count, last_fail(model)) == (6, 0x8000_0012)


def test_saturated_count_keeps_the_first_failure():
    model = m.AcctModel()
    model.core_cycle(uncorr_events=[39])
    model.uncorr_count = m.COUNT_MASK - 1
    model.core_cycle(uncorr_events=[1, 2])
    assert (model.uncorr_count, last_fail(model)) == (m.COUNT_MASK, 0x8000_0028)
    model.core_cycle(uncorr_events=[0])
    assert (model.uncorr_count, last_fail(model)) == (m.COUNT_MASK, 0x8000_0028)
    model.core_cycle(clear_uncorr=True, uncorr_events=[4095])
    assert (model.uncorr_count, last_fail(model)) == (1, 0x8000_1000)


def test_saturation_reached_from_a_clear():
    model = m.AcctModel()
    model.core_cycle(uncorr_events=[39])
    model.write(m.ECC_UNCORR_COUNT, 0)
    model.core_cycle(uncorr_events=[7])
    model.uncorr_count = m.COUNT_MASK
    model.core_cycle(uncorr_events=[6])
    assert (model.uncorr_count, last_fail(model)) == (m.COUNT_MASK, 0x8000_0008)


def test_resets_and_the_first_failure():
    model = m.AcctModel()
    model.core_cycle(uncorr_events=[39])
    model.reset_ctl()
    assert (model.uncorr_count, last_fail(model)) == (1, 0x8000_0028)
    model.write(m.ECC_UNCORR_COUNT, 0)
    model.reset_ctl()
    assert last_fail(model) == 0x0000_0028
    model.core_cycle(uncorr_events=[6])
    model.reset_core()
    model.release_core()
    model.end_init()
    assert (model.uncorr_count, last_fail(model)) == (0, 0)
    model.core_cycle(uncorr_events=[99])
    assert last_fail(model) == 0x8000_0064


def test_clear_held_by_a_core_reset_finds_the_register_cleared():
    model = m.AcctModel()
    model.core_cycle(uncorr_events=[39])
    model.reset_core()
    assert model.write(m.ECC_UNCORR_COUNT, 0) == m.OKAY
    model.release_core()
    model.end_init()
    assert (model.uncorr_count, last_fail(model)) == (0, 0)
    model.core_cycle(uncorr_events=[6])
    assert last_fail(model) == 0x8000_0007


def test_register_names_the_first_detection_that_the_count_holds():
    rng = random.Random(21)
    model = m.AcctModel()
    held = []
    kept_id = 0
    for _ in range(3000):
        clear = rng.random() < 0.15
        events = rng.sample(range(m.COUNTERS), rng.choice([0, 0, 0, 1, 1, 2, 4]))
        model.core_cycle(clear_uncorr=clear, uncorr_events=events)
        if clear:
            held = []
        if events:
            held.append(sorted(events))
        if held:
            kept_id = held[0][0] + 1
        value = last_fail(model)
        assert model.uncorr_count == sum(len(cycle) for cycle in held)
        assert bool(value & m.FAIL_VALID) == bool(held)
        assert value & 0x1FFF == kept_id
        assert value & 0x7FFF_E000 == 0


# registers

def test_reset_values():
    model = m.AcctModel(7)
    expected = {m.ID: m.ID_VALUE, m.CONFIG: 7, m.STATUS: 2, m.SET_ENABLE: 0xFFFF,
                m.IRQ_ENABLE: 0, m.IRQ_STATUS: 0, m.ECC_CORR_LIMIT: 0, m.ECC_CORR_COUNT: 0,
                m.ECC_UNCORR_COUNT: 0, m.ECC_LAST_FAIL: 0, m.INJ_TARGET: 0,
                m.INJ_BITS: 0, m.CMD: 0, m.CMD_STATUS: 0}
    for addr, value in expected.items():
        assert model.read(addr) == (value, m.OKAY)


@pytest.mark.parametrize("addr", [0x00C, 0x014, 0x02A, 0x02C, 0x03C, 0x04C, 0x058, 0x070, 0x0A8, 0xFFC])
def test_unmapped_addresses(addr):
    model = m.AcctModel()
    assert model.read(addr) == (0, m.SLVERR)
    assert model.write(addr, 0xFFFF_FFFF) == m.SLVERR


def test_strobes():
    model = m.AcctModel()
    assert model.write(m.SET_ENABLE, 0x1234, 0x0) == m.OKAY
    assert model.set_enable == 0xFFFF
    model.write(m.SET_ENABLE, 0x1234, 0x1)
    assert model.set_enable == 0xFF34
    model.write(m.INJ_BITS, 0xFFFF_FFFF, 0x4)
    assert model.inj_bits == 0x1_0000
    model.write(m.CMD, 5, 0x0)
    assert model.read(m.CMD_STATUS)[0] == 0


def test_read_only_registers_ignore_writes():
    model = m.AcctModel()
    assert model.write(m.ID, 0) == m.OKAY
    assert model.read(m.ID)[0] == m.ID_VALUE


def test_command_while_busy_is_dropped():
    model = m.AcctModel()
    assert model.write(m.CMD, 5) == m.OKAY
    assert model.write(m.CMD, (1 << 16) | 6) == m.SLVERR
    assert model.read(m.CMD)[0] == 5
    model.finish_command()
    assert model.read(m.CMD_STATUS)[0] == m.CMD_DONE


def test_count_registers_clear_on_any_write():
    model = m.AcctModel()
    model.uncorrectable_events([1])
    model.write(m.ECC_UNCORR_COUNT, 0, 0x8)
    assert model.uncorr_count == 0
    assert model.last_fail == 2


# corrected-error limit

def limit_model(limit, count=0, enable=m.IRQ_LIMIT):
    model = m.AcctModel()
    model.write(m.IRQ_ENABLE, enable)
    model.core_cycle(corr_events=count)
    model.write(m.ECC_CORR_LIMIT, limit)
    model.settle()
    return model


def limit_bit(model):
    return bool(model.read(m.IRQ_STATUS)[0] & m.IRQ_LIMIT)


@pytest.mark.parametrize("value", [0x0, 0x1, 0x8000_0000, 0xFFFF_FFFF])
def test_limit_register_takes_all_32_bits(value):
    model = m.AcctModel()
    assert model.write(m.ECC_CORR_LIMIT, value) == m.OKAY
    assert model.read(m.ECC_CORR_LIMIT) == (value, m.OKAY)


def test_limit_register_strobes():
    model = m.AcctModel()
    model.write(m.ECC_CORR_LIMIT, 0xFFFF_FFFF)
    model.write(m.ECC_CORR_LIMIT, 0x1234_5678, 0x4)
    assert model.corr_limit == 0xFF34_FFFF
    model.settle()

    # an empty strobe neither writes nor re-arms
    model.write(m.ECC_CORR_LIMIT, 0, 0x0)
    assert model.corr_limit == 0xFF34_FFFF
    assert not model.limit_written


def test_interrupt_registers_take_bit_one():
    model = m.AcctModel()
    model.write(m.IRQ_ENABLE, 0xFFFF_FFFF)
    assert model.read(m.IRQ_ENABLE)[0] == 0x3
    model.irq_status = 0x3
    model.write(m.IRQ_STATUS, 0x2)
    assert model.read(m.IRQ_STATUS)[0] == 0x1
    model.irq_status = 0x3
    model.write(m.IRQ_STATUS, 0x1)
    assert model.read(m.IRQ_STATUS)[0] == 0x2
    model.write(m.IRQ_STATUS, 0xFFFF_FFFF, 0x0)
    assert model.read(m.IRQ_STATUS)[0] == 0x2


def test_limit_reached_by_single_steps():
    model = limit_model(3)
    for _ in range(2):
        model.core_cycle(corr_events=1)
        model.settle()
        assert not limit_bit(model)
    model.core_cycle(corr_events=1)
    model.ctl_cycle()
    assert model.at_limit and not limit_bit(model)
    model.ctl_cycle()
    assert limit_bit(model) and not model.irq_line
    model.ctl_cycle()
    assert model.irq_line


@pytest.mark.parametrize("count, jump", [(14, 3), (15, 16), (9, 8), (0, 16)])
def test_limit_reached_by_a_jump(count, jump):
    model = limit_model(16, count)
    assert not limit_bit(model)
    model.core_cycle(corr_events=jump)
    model.settle()
    assert limit_bit(model) and model.irq_line


def test_jump_short_of_the_limit():
    model = limit_model(16)
    model.core_cycle(corr_events=15)
    model.settle()
    assert not limit_bit(model)
    model.core_cycle(corr_events=1)
    model.settle()
    assert limit_bit(model)


def test_limit_zero_disables_and_keeps_the_bit():
    model = limit_model(0, 40)
    assert not limit_bit(model)
    model.write(m.ECC_CORR_LIMIT, 40)
    model.settle()
    assert limit_bit(model)
    model.write(m.ECC_CORR_LIMIT, 0)
    model.settle()
    assert limit_bit(model) and not model.at_limit
    model.write(m.IRQ_STATUS, m.IRQ_LIMIT)
    model.core_cycle(corr_events=16)
    model.settle()
    assert not limit_bit(model)


@pytest.mark.parametrize("limit", [0x8000_0000, 0xFFFF_FFFF])
def test_large_limits_are_unsigned(limit):
    model = limit_model(limit, 20)
    assert not model.at_limit and not limit_bit(model)


def test_all_ones_limit_is_reached_at_saturation():
    model = limit_model(0xFFFF_FFFF)
    model.corr_count = m.COUNT_MASK - 10
    model.settle()
    assert not limit_bit(model)
    model.core_cycle(corr_events=16)
    model.settle()
    assert model.corr_count == m.COUNT_MASK and limit_bit(model)
    model.write(m.IRQ_STATUS, m.IRQ_LIMIT)
    model.core_cycle(corr_events=16)
    model.settle()
    assert model.at_limit and not limit_bit(model)


def test_limit_written_at_or_below_the_count_sets_the_bit():
    model = limit_model(0, 7)
    model.write(m.ECC_CORR_LIMIT, 7)
    model.ctl_cycle()
    assert not model.at_limit
    model.ctl_cycle()
    assert model.at_limit and not limit_bit(model)
    model.ctl_cycle()
    assert limit_bit(model) and not model.irq_line
    model.ctl_cycle()
    assert model.irq_line

    # lowered while the bit is clear and the crossing is spent
    model.write(m.IRQ_STATUS, m.IRQ_LIMIT)
    model.settle()
    assert not limit_bit(model)
    model.write(m.ECC_CORR_LIMIT, 3)
    model.settle()
    assert limit_bit(model)


def test_new_limit_is_first_compared_an_edge_after_the_write():
    model = limit_model(2, 5)
    model.write(m.IRQ_STATUS, m.IRQ_LIMIT)
    model.settle()
    model.write(m.ECC_CORR_LIMIT, 4)
    model.ctl_cycle()
    model.ctl_cycle()
    assert not limit_bit(model)
    model.ctl_cycle()
    assert limit_bit(model)


def test_status_clear_at_the_limit_waits_for_a_rearm():
    model = limit_model(2, 3)
    assert limit_bit(model)
    model.write(m.IRQ_STATUS, m.IRQ_LIMIT)
    model.core_cycle(corr_events=5)
    model.settle(10)
    assert not limit_bit(model)

    # a limit write re-arms
    model.write(m.ECC_CORR_LIMIT, 2)
    model.settle()
    assert limit_bit(model)
    model.write(m.IRQ_STATUS, m.IRQ_LIMIT)
    model.settle()
    assert not limit_bit(model)

    # so does a count clear that leaves the count at the limit
    model.core_cycle(clear_corr=True, corr_events=2)
    model.settle()
    assert limit_bit(model)
    model.write(m.IRQ_STATUS, m.IRQ_LIMIT)

    # and the count falling below the limit
    model.write(m.ECC_CORR_COUNT, 0)
    model.settle()
    assert not limit_bit(model)
    model.core_cycle(corr_events=2)
    model.settle()
    assert limit_bit(model)


@pytest.mark.parametrize("limit", [1, 16])
def test_count_clear_with_a_word_in_its_cycle(limit):
    model = limit_model(limit, limit + 1)
    assert limit_bit(model)
    model.write(m.IRQ_STATUS, m.IRQ_LIMIT)
    model.settle()
    model.core_cycle(clear_corr=True, corr_events=1)
    model.settle()
    assert model.corr_count == 1
    assert limit_bit(model) == (limit == 1)

    # the second crossing
    model.write(m.IRQ_STATUS, m.IRQ_LIMIT)
    if limit == 1:
        model.write(m.ECC_CORR_COUNT, 0)
    model.settle()
    assert not limit_bit(model)
    model.core_cycle(corr_events=limit - model.corr_count)
    model.settle()
    assert limit_bit(model)


def test_count_clear_rearms_even_when_at_limit_never_falls():
    model = limit_model(1, 1)
    model.write(m.IRQ_STATUS, m.IRQ_LIMIT)
    model.settle()
    model.core_cycle(clear_corr=True, corr_events=1)
    model.ctl_cycle()
    assert model.at_limit and model.limit_armed and not limit_bit(model)
    model.ctl_cycle()
    assert limit_bit(model)


def test_limit_set_and_clear_at_one_edge_keep_the_bit():
    model = limit_model(1)
    model.core_cycle(corr_events=1)
    model.ctl_cycle()
    assert model.at_limit and model.limit_armed
    model.ctl_cycle(clear_status=m.IRQ_LIMIT)
    assert limit_bit(model)
    model.ctl_cycle(clear_status=m.IRQ_LIMIT)
    assert not limit_bit(model)
    model.settle()
    assert not limit_bit(model)


def test_limit_write_against_a_crossing():
    # crossing seen at the edge before the write: the bit is set
    model = limit_model(4, 3)
    model.core_cycle(corr_events=1)
    model.ctl_cycle()
    model.write(m.ECC_CORR_LIMIT, 0)
    model.ctl_cycle()
    assert limit_bit(model)

    # crossing and write meet at one edge: only the new limit counts
    model = limit_model(4, 3)
    model.core_cycle(corr_events=1)
    model.write(m.ECC_CORR_LIMIT, 0)
    model.settle()
    assert not limit_bit(model)
    model = limit_model(4, 3)
    model.core_cycle(corr_events=1)
    model.write(m.ECC_CORR_LIMIT, 4)
    model.ctl_cycle()
    model.ctl_cycle()
    assert not limit_bit(model)
    model.ctl_cycle()
    assert limit_bit(model)


def test_irq_follows_the_enable_of_bit_one():
    model = limit_model(1, 1, enable=0)
    assert limit_bit(model) and not model.irq_line
    model.write(m.IRQ_ENABLE, m.IRQ_UNCORR)
    model.settle()
    assert not model.irq_line
    model.write(m.IRQ_ENABLE, m.IRQ_LIMIT)
    model.ctl_cycle()
    assert model.irq_line
    model.write(m.IRQ_ENABLE, 0)
    model.ctl_cycle()
    assert not model.irq_line


def test_core_reset_keeps_the_limit_and_rearms():
    model = limit_model(2, 2, enable=m.IRQ_BITS)
    model.write(m.IRQ_STATUS, m.IRQ_LIMIT)
    model.settle()
    assert not model.limit_armed
    model.reset_core()
    model.settle()
    model.release_core()
    model.end_init()
    assert model.read(m.ECC_CORR_LIMIT)[0] == 2
    assert model.read(m.IRQ_ENABLE)[0] == m.IRQ_BITS
    assert model.corr_count == 0 and not limit_bit(model)
    model.core_cycle(corr_events=2)
    model.settle()
    assert limit_bit(model)
    model.reset_core()
    model.settle()
    assert limit_bit(model) and model.irq_line


def test_control_reset_clears_the_limit():
    model = limit_model(2, 5, enable=m.IRQ_BITS)
    assert model.irq_line
    model.reset_ctl()
    assert model.read(m.ECC_CORR_LIMIT)[0] == 0
    assert model.read(m.IRQ_STATUS)[0] == 0 and model.read(m.IRQ_ENABLE)[0] == 0
    assert not model.at_limit and model.limit_armed and not model.irq_line
    assert model.corr_count == 5
    model.write(m.ECC_CORR_LIMIT, 5)
    model.settle()
    assert limit_bit(model)


# resets

def test_core_reset():
    model = m.AcctModel()
    model.write(m.SET_ENABLE, 0x00FF)
    model.write(m.IRQ_ENABLE, 1)
    model.update(5, 10)
    model.uncorrectable_events([5])
    arm(model, 5, 1)
    model.write(m.CMD, 5)
    model.reset_core()
    assert model.read(m.CMD_STATUS)[0] & (m.CMD_BUSY | m.CMD_ERROR) == m.CMD_ERROR
    assert model.read(m.STATUS)[0] == 1
    assert model.write(m.SET_ENABLE, 0x0F0F) == m.OKAY
    model.write(m.CMD, 5)
    assert model.read(m.CMD_STATUS)[0] & m.CMD_ERROR
    model.release_core()
    model.end_init()
    assert model.set_enable == 0x0F0F
    assert (model.uncorr_count, model.last_fail, model.armed) == (0, 0, None)
    assert model.irq()
    assert read(model, 5) == (0, 0)


def test_control_reset_keeps_counting_and_set_enable():
    model = m.AcctModel()
    model.write(m.SET_ENABLE, 0xFFF7)
    model.write(m.IRQ_ENABLE, 1)
    model.uncorrectable_events([5])
    model.update(6, 10)
    model.write(m.CMD, (1 << 16) | 6)
    model.reset_ctl(command_sent=True)
    assert not model.irq()
    assert model.read(m.CMD_STATUS)[0] == 0
    assert model.read(m.RESULT_BYTES_LO)[0] == 0
    assert model.set_enable == 0xFFF7
    assert model.uncorr_count == 1
    model.descriptor(1 << 6, 0, 4)
    model.descriptor(1 << 6, 3, 4)
    assert read(model, 6) == (4, 1)
    assert read(model, 3 * 256 + 6) == (0, 0)


def test_control_reset_before_the_command_left():
    model = m.AcctModel()
    model.update(6, 10)
    model.write(m.CMD, (1 << 16) | 6)
    model.reset_ctl(command_sent=False)
    assert read(model, 6) == (10, 1)


# testbench vectors

def test_vector_file_is_current():
    assert gen_vectors.DEFAULT_OUT.read_text() == gen_vectors.render()


def test_vectors_cover_every_class():
    statuses = set()
    for line in gen_vectors.render().splitlines()[7:]:
        word, received, expect = (int(field, 16) for field in line.split())
        assert m.encode(word & ((1 << 120) - 1)) == word
        statuses.add(expect >> 112 & 0xFF)
    assert statuses == {m.CLEAN, m.CORRECTED, m.UNCORRECTABLE}
