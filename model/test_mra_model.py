"""Unit tests of the reference model."""

import unittest

import mra_model as m


def write_chunk(model, chunk, word):
    base = m.CHUNK_BASE + 16 * chunk
    for w in range(4):
        assert model.ahb_write(base + 4 * w, (word >> (32 * w)) & 0xFFFFFFFF) == m.OKAY


class ListWalk(unittest.TestCase):
    def setUp(self):
        self.model = m.MraModel()

    def test_example_of_the_specification(self):
        self.model.groups[5] = 0x80030010
        self.model.chunks[16] = m.chunk_word([(k, k) for k in range(6)], 40)
        self.model.chunks[40] = m.chunk_word([(10 + k, 6 + k) for k in range(6)], 3)
        self.model.chunks[3] = m.chunk_word([(20, 1), (21, 31)], 0)
        completion = self.model.descriptor(m.descriptor(5, 1500, 0xBEEF))
        self.assertEqual(completion >> 48 & 0xFFF, 14)
        self.assertEqual(completion & 0xFFFF, 0xBEEF)
        self.assertEqual(completion >> 60, m.STATUS_OK)
        for index in [*range(6), *range(10, 16), 20, 21]:
            self.assertEqual(m.counter_fields(self.model.counters[index]), (1, 1500))
        self.assertEqual(completion >> 16 & 0xFFFFFFFF, (1 << 12) - 1 | 1 << 31)

    def test_invalid_group_and_empty_list(self):
        self.model.groups[1] = m.group_entry(0, 3, valid=False)
        self.model.groups[2] = m.group_entry(0, 0)
        self.model.chunks[0] = m.chunk_word([(7, 7)], 0)
        self.assertEqual(self.model.descriptor(m.descriptor(1, 64, 1)), m.completion_word(1, 0, 0, m.STATUS_INVALID_GROUP))
        self.assertEqual(self.model.descriptor(m.descriptor(2, 64, 2)), m.completion_word(2, 0, 0, m.STATUS_EMPTY_LIST))
        self.assertEqual(self.model.counters[7], 0)

    def test_seven_valid_copies_count_as_six(self):
        self.model.groups[0] = m.group_entry(9, 1)
        self.model.chunks[9] = m.chunk_word([(k, 0) for k in range(6)], 0, valid_copies=7)
        self.assertEqual(self.model.descriptor(m.descriptor(0, 1, 0)) >> 48 & 0xFFF, 6)

    def test_walk_follows_the_chunk_count_through_a_loop(self):
        self.model.groups[3] = m.group_entry(4, 700)
        self.model.chunks[4] = m.chunk_word([(100 + k, 0) for k in range(6)], 4)
        completion = self.model.descriptor(m.descriptor(3, 2, 0))
        self.assertEqual(completion >> 48 & 0xFFF, m.COPY_COUNT_MAX)
        self.assertEqual(m.counter_fields(self.model.counters[100]), (700, 1400))

    def test_copies_of_one_counter_each_count(self):
        self.model.groups[0] = m.group_entry(0, 1)
        self.model.chunks[0] = m.chunk_word([(5, 0)] * 4, 0)
        self.model.descriptor(m.descriptor(0, 10, 0))
        self.assertEqual(m.counter_fields(self.model.counters[5]), (4, 40))

    def test_counters_wrap_at_their_width(self):
        self.model.groups[0] = m.group_entry(0, 1)
        self.model.chunks[0] = m.chunk_word([(8, 0)], 0)
        self.model.counters[8] = m.counter_value(m.PACKET_MASK, m.BYTE_MASK - 9)
        self.model.descriptor(m.descriptor(0, 20, 0))
        self.assertEqual(m.counter_fields(self.model.counters[8]), (0, 10))


class Membership(unittest.TestCase):
    def test_saturation_and_sticky_bits(self):
        model = m.MraModel()
        self.assertEqual(model.ahb_write(m.MEMBERSHIP_BASE, 0x00FF0100), m.OKAY)
        model.membership_update(m.membership_word(3, m.LEAVE))
        model.membership_update(m.membership_word(2, m.JOIN))
        model.membership_update(m.membership_word(1, m.LEAVE))
        model.membership_update(m.membership_word(0, m.LEAVE))
        model.membership_update(m.membership_word(1, 3))
        self.assertEqual(model.ahb_read(m.MEMBERSHIP_BASE), (m.OKAY, 0x00FF0000))
        self.assertEqual(model.ahb_read(m.STATUS_ADDRESS)[1], m.JOIN_SATURATED | m.LEAVE_AT_ZERO)
        model.ahb_write(m.STATUS_ADDRESS, m.JOIN_SATURATED | 1)
        self.assertEqual(model.ahb_read(m.STATUS_ADDRESS)[1], m.LEAVE_AT_ZERO)

    def test_join_then_leave_returns_the_written_value(self):
        model = m.MraModel()
        model.ahb_write(m.MEMBERSHIP_BASE + 4 * 300, 0x11223344)
        for entry in range(1200, 1204):
            model.membership_update(m.membership_word(entry, m.JOIN))
            model.membership_update(m.membership_word(entry, m.LEAVE))
        self.assertEqual(model.ahb_read(m.MEMBERSHIP_BASE + 4 * 300), (m.OKAY, 0x11223344))


class Registers(unittest.TestCase):
    def setUp(self):
        self.model = m.MraModel()
        self.model.counters[10] = m.counter_value(3, 0x123456789)
        self.model.counters[11] = m.counter_value(1, 1)

    def test_snapshot_and_read_and_clear(self):
        low = self.model.ahb_read(m.COUNTER_BASE + 8 * 10)[1]
        self.assertEqual(low, self.model.counters[10] & 0xFFFFFFFF)
        self.assertEqual(self.model.ahb_read(m.CLEAR_BASE + 8 * 11 + 4)[1], self.model.counters[10] >> 32)
        self.assertEqual(self.model.ahb_read(m.SNAPSHOT_INDEX_ADDRESS)[1], 10)
        self.model.ahb_read(m.CLEAR_BASE + 8 * 10)
        self.assertEqual(self.model.counters[10], 0)
        self.assertEqual(self.model.ahb_read(m.SNAPSHOT_INDEX_ADDRESS)[1], 10 | 1 << 16)
        self.assertEqual(self.model.ahb_read(m.SNAPSHOT_HIGH_ADDRESS)[1], m.counter_value(3, 0x123456789) >> 32)
        self.assertEqual(self.model.ahb_read(m.COUNTER_BASE + 8 * 10), (m.OKAY, 0))

    def test_error_responses_change_nothing(self):
        before = list(self.model.counters)
        self.assertEqual(self.model.ahb_read(m.COUNTER_BASE + 8 * 10, size=1)[0], m.ERROR)
        self.assertEqual(self.model.ahb_read(m.CLEAR_BASE + 8 * 10 + 2)[0], m.ERROR)
        self.assertEqual(self.model.ahb_write(m.CLEAR_BASE + 8 * 10, 0), m.ERROR)
        self.assertEqual(self.model.ahb_write(m.SNAPSHOT_LOW_ADDRESS, 0), m.ERROR)
        self.assertEqual(self.model.ahb_read(0x01000)[0], m.ERROR)
        self.assertEqual(self.model.ahb_read(0x12000)[0], m.ERROR)
        self.assertEqual(self.model.ahb_read(0x30800)[0], m.ERROR)
        self.assertEqual(self.model.ahb_read(0x40010)[0], m.ERROR)
        self.assertEqual(self.model.counters, before)
        self.model.core_in_reset = True
        self.assertEqual(self.model.ahb_read(m.STATUS_ADDRESS)[0], m.ERROR)

    def test_chunk_staging(self):
        word = m.chunk_word([(1, 2), (3, 4)], 77) | 0x55 << 121
        write_chunk(self.model, 12, word)
        self.assertEqual(self.model.chunks[12], word)
        self.assertEqual(self.model.ahb_write(m.CHUNK_BASE + 16 * 13 + 8, 5), m.OKAY)
        self.assertEqual(self.model.chunks[13], 0)
        self.assertEqual(self.model.ahb_read(m.CHUNK_BASE + 16 * 12 + 12)[1], word >> 96)

    def test_group_entry_keeps_ignored_bits(self):
        self.model.ahb_write(m.GROUP_BASE + 4 * 1023, 0x7FFFFFFF)
        self.assertEqual(self.model.ahb_read(m.GROUP_BASE + 4 * 1023), (m.OKAY, 0x7FFFFFFF))

    def test_snapshot_held_after_a_fabric_reset(self):
        self.model.counter_read_kept(11, True)
        self.assertEqual(self.model.ahb_read(m.STATUS_ADDRESS)[1], m.SNAPSHOT_HELD)
        self.assertEqual(self.model.ahb_read(m.SNAPSHOT_LOW_ADDRESS)[1], m.counter_value(1, 1) & 0xFFFFFFFF)
        self.model.ahb_write(m.STATUS_ADDRESS, m.SNAPSHOT_HELD)
        self.assertEqual(self.model.ahb_read(m.STATUS_ADDRESS)[1], 0)
        self.model.status = m.JOIN_SATURATED
        self.model.core_reset()
        self.assertEqual(self.model.ahb_read(m.STATUS_ADDRESS)[1], 0)

    def test_snapshot_held_through_a_core_reset(self):
        self.model.counters[300] = m.counter_value(5, 1 << 34)
        self.model.counter_read_kept(300, True)
        self.model.status |= m.LEAVE_AT_ZERO
        self.model.core_reset()
        self.assertEqual(self.model.counters[300], 0)
        self.assertEqual(self.model.ahb_read(m.STATUS_ADDRESS)[1], m.SNAPSHOT_HELD)
        self.assertEqual(self.model.ahb_read(m.SNAPSHOT_HIGH_ADDRESS)[1], m.counter_value(5, 1 << 34) >> 32)
        self.assertEqual(self.model.ahb_read(m.SNAPSHOT_INDEX_ADDRESS)[1], 1 << 16 | 300)


def state(model):
    return {name: list(value) if isinstance(value, list) else value for name, value in vars(model).items()}


class UserAccesses(unittest.TestCase):
    def setUp(self):
        self.model = m.MraModel()
        self.model.groups[7] = m.group_entry(3, 2)
        self.model.chunks[3] = m.chunk_word([(10, 1), (11, 2)], 4)
        self.model.membership[8:12] = [1, 2, 3, 4]
        self.model.counters[10] = m.counter_value(3, 0x123456789)
        self.model.counters[11] = m.counter_value(9, 0xABCDEF012)
        self.model.staging = [5, 6, 7]
        self.model.status = m.SNAPSHOT_HELD | m.JOIN_SATURATED | m.LEAVE_AT_ZERO
        self.model.counter_read_kept(11, True)

    def assert_refused_write(self, address):
        before = state(self.model)
        self.assertEqual(self.model.ahb_write(address, 0xFFFFFFFF, privileged=False), m.ERROR)
        self.assertEqual(state(self.model), before)

    def assert_refused_read(self, address):
        before = state(self.model)
        self.assertEqual(self.model.ahb_read(address, privileged=False), (m.ERROR, 0))
        self.assertEqual(state(self.model), before)

    def test_table_writes_refused(self):
        self.assert_refused_write(m.GROUP_BASE + 4 * 7)
        self.assert_refused_write(m.MEMBERSHIP_BASE + 4 * 2)
        for word in range(4):
            self.assert_refused_write(m.CHUNK_BASE + 16 * 3 + 4 * word)

    def test_status_clear_refused(self):
        self.assert_refused_write(m.STATUS_ADDRESS)
        self.assertEqual(self.model.ahb_read(m.STATUS_ADDRESS, privileged=False)[1], m.SNAPSHOT_HELD | m.JOIN_SATURATED | m.LEAVE_AT_ZERO)

    def test_read_only_writes_refused(self):
        for address in (m.COUNTER_BASE + 8 * 10, m.CLEAR_BASE + 8 * 10 + 4, m.SNAPSHOT_LOW_ADDRESS, m.SNAPSHOT_INDEX_ADDRESS):
            self.assert_refused_write(address)

    def test_counter_low_read_refused(self):
        self.assert_refused_read(m.COUNTER_BASE + 8 * 10)

    def test_clear_low_read_refused(self):
        self.assert_refused_read(m.CLEAR_BASE + 8 * 10)
        self.assertEqual(self.model.counters[10], m.counter_value(3, 0x123456789))

    def test_user_reads_return_what_a_privileged_read_returns(self):
        addresses = [m.GROUP_BASE + 4 * 7, m.CHUNK_BASE + 16 * 3 + 12, m.MEMBERSHIP_BASE + 4 * 2, m.STATUS_ADDRESS,
                     m.SNAPSHOT_LOW_ADDRESS, m.SNAPSHOT_HIGH_ADDRESS, m.SNAPSHOT_INDEX_ADDRESS,
                     m.COUNTER_BASE + 8 * 10 + 4, m.CLEAR_BASE + 8 * 10 + 4]
        for address in addresses:
            with self.subTest(address=hex(address)):
                before = state(self.model)
                privileged = self.model.ahb_read(address)
                self.assertEqual(self.model.ahb_read(address, privileged=False), privileged)
                self.assertEqual(privileged[0], m.OKAY)
                self.assertEqual(state(self.model), before)

    def test_user_low_read_leaves_a_held_snapshot(self):
        for address in (m.COUNTER_BASE + 8 * 10, m.CLEAR_BASE + 8 * 10):
            self.assert_refused_read(address)
        self.assertEqual(self.model.ahb_read(m.STATUS_ADDRESS, privileged=False)[1] & m.SNAPSHOT_HELD, m.SNAPSHOT_HELD)
        self.assertEqual(self.model.ahb_read(m.SNAPSHOT_INDEX_ADDRESS), (m.OKAY, 1 << 16 | 11))
        self.assertEqual(self.model.ahb_read(m.SNAPSHOT_LOW_ADDRESS)[1], m.counter_value(9, 0xABCDEF012) & 0xFFFFFFFF)
        self.assertEqual(self.model.ahb_read(m.SNAPSHOT_HIGH_ADDRESS)[1], m.counter_value(9, 0xABCDEF012) >> 32)

    def test_user_low_read_between_a_clear_and_its_high_word(self):
        self.model.counters[12] = m.counter_value(4, 0x876543210)
        self.model.ahb_read(m.CLEAR_BASE + 8 * 12)
        self.assertEqual(self.model.ahb_read(m.COUNTER_BASE + 8 * 10, privileged=False)[0], m.ERROR)
        self.assertEqual(self.model.ahb_read(m.CLEAR_BASE + 8 * 12 + 4), (m.OKAY, m.counter_value(4, 0x876543210) >> 32))

    def test_privileged_accesses_unchanged(self):
        self.assertEqual(self.model.ahb_write(m.GROUP_BASE + 4 * 7, 0x80010002, privileged=True), m.OKAY)
        self.assertEqual(self.model.groups[7], 0x80010002)
        self.assertEqual(self.model.ahb_read(m.CLEAR_BASE + 8 * 10, privileged=True), (m.OKAY, m.counter_value(3, 0x123456789) & 0xFFFFFFFF))
        self.assertEqual(self.model.counters[10], 0)


if __name__ == "__main__":
    unittest.main()
