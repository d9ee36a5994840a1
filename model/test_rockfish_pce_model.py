import unittest

from rockfish_pce_model import (
    CAUSE_OPCODE, CAUSE_RELOCATION, CAUSE_RESTORE_ECC, CAUSE_SAVE_ECC, CAUSE_TABLE_ECC, CAUSE_WRITE_SLVERR,
    MAP_ALLOCATED, ModelError, OP_PREEMPT, OP_RESUME, TABLE_BARRIER, TABLE_RELOC_RF, TABLE_RELOC_SP, TABLE_WAVE,
    REG_BARRIER, REG_BASE_HI, REG_BASE_LO, REG_ERR_INJECT, REG_PITCH, REG_RELOC_RF, REG_RELOC_SP,
    REG_RF_MAP, REG_SP_MAP, REG_WAVE, RELOC_VALID, RESP_SLVERR, RF, SP, InjectEvent, RockfishPce, command_word,
    content_word, done_event, error_event, free_event, injection_mask, make_tag, mix64, record_bytes,
    replay_restore_injections,
)

ARMED = 1 << 31
RESTORE = 1 << 30


def small_model(base=0x1000, pitch=193):
    model = RockfishPce()
    model.reg_write(REG_BASE_LO, base & 0xFFFFFFFF)
    model.reg_write(REG_BASE_HI, base >> 32)
    model.reg_write(REG_PITCH, pitch)
    for granule in range(64):
        model.reg_write(REG_RELOC_RF + 4 * granule, RELOC_VALID | (63 - granule))
        model.reg_write(REG_RELOC_SP + 4 * granule, RELOC_VALID | granule)
    for index in range(32):
        for table in (REG_WAVE, REG_BARRIER):
            model.reg_write(table + 8 * index, 0x1000 + index)
            model.reg_write(table + 8 * index + 4, index)
    return model


class ContentTest(unittest.TestCase):
    def test_hash_is_splitmix64(self):
        self.assertEqual(mix64(0), 0xE220A8397B1DCDAF)

    def test_words_differ_by_space_epoch_and_word(self):
        words = {content_word(make_tag(epoch, space, 5), word)
                 for epoch in (0, 1) for space in (RF, SP) for word in range(16)}
        self.assertEqual(len(words), 64)


class RecordTest(unittest.TestCase):
    def test_record_sizes(self):
        self.assertEqual(record_bytes(4, 4), 12352)
        self.assertEqual(record_bytes(64, 64), 196672)
        self.assertGreater(record_bytes(32, 32), 65536)

    def test_header_and_layout(self):
        model = small_model()
        model.reg_write(REG_RF_MAP + 4 * 9, MAP_ALLOCATED | 3)
        model.reg_write(REG_RF_MAP + 4 * 2, MAP_ALLOCATED | 3)
        model.reg_write(REG_SP_MAP + 4 * 7, MAP_ALLOCATED | 3)
        model.reg_write(REG_SP_MAP + 4 * 8, 3)
        result = model.command(command_word(OP_PREEMPT, 1 << 3))
        start = (0x1000 >> 6) + 3 * 193
        header = result.writes[start]
        self.assertEqual(header.header[0], (1 << 2) | (1 << 9))
        self.assertEqual(header.header[1], 1 << 7)
        self.assertEqual(header.words()[:4], [0, 0, 0, 0])
        self.assertEqual(len(result.writes), 1 + 32 * 2 + 16)
        self.assertEqual(result.writes[start + 1].tag, make_tag(0, RF, 32))
        self.assertEqual(result.writes[start + 2].half, 1)
        self.assertEqual(result.writes[start + 33].tag, make_tag(0, RF, 144))
        self.assertEqual(result.writes[start + 65].tag, make_tag(0, SP, 112))
        self.assertEqual(result.frees, [free_event(RF, 2, 3), free_event(RF, 9, 3), free_event(SP, 7, 3)])
        self.assertEqual(result.end_event, done_event(OP_PREEMPT, 1 << 3))
        self.assertEqual(model.maps[RF][2], 3)
        self.assertEqual(model.maps[SP][8], 3)

    def test_barrier_word_follows_the_valid_bit(self):
        model = small_model()
        model.reg_write(REG_WAVE + 8 * 4, 0x20 | 17)
        model.reg_write(REG_WAVE + 8 * 5, 17)
        result = model.command(command_word(OP_PREEMPT, (1 << 4) | (1 << 5)))
        headers = [beat for beat in result.writes.values() if beat.kind == "header"]
        self.assertEqual(headers[0].header[3], (17 << 32) | (0x1000 + 17))
        self.assertEqual(headers[1].header[3], 0)


class ResumeTest(unittest.TestCase):
    def test_lines_follow_relocation(self):
        model = small_model()
        model.reg_write(REG_RF_MAP + 4 * 1, MAP_ALLOCATED | 0)
        model.reg_write(REG_SP_MAP + 4 * 5, MAP_ALLOCATED | 0)
        model.command(command_word(OP_PREEMPT, 1))
        model.fill(RF, 1)
        model.fill(SP, 1)
        model.reg_write(REG_WAVE, 0)
        result = model.command(command_word(OP_RESUME, 1))
        self.assertEqual(result.end_event, done_event(OP_RESUME, 1))
        self.assertEqual(model.lines[RF][16 * 62 + 3], make_tag(0, RF, 16 + 3))
        self.assertEqual(model.lines[SP][16 * 5 + 15], make_tag(0, SP, 95))
        self.assertEqual(model.lines[RF][16 + 3], make_tag(1, RF, 19))
        self.assertEqual(model.reg_read(REG_WAVE), 0x1000)
        rf_lines = [line for line in result.lines if line.space == RF]
        self.assertEqual([line.sequence for line in rf_lines], list(range(16)))
        self.assertEqual(rf_lines[0].last_beat, (0x1000 >> 6) + 2)

    def test_invalid_relocation_stops_the_wave(self):
        model = small_model()
        for granule in (4, 6, 8):
            model.reg_write(REG_RF_MAP + 4 * granule, MAP_ALLOCATED | 1)
        model.command(command_word(OP_PREEMPT, 2))
        model.reg_write(REG_RELOC_RF + 4 * 6, 0)
        result = model.command(command_word(OP_RESUME, 2))
        self.assertEqual(result.end_event, error_event(OP_RESUME, CAUSE_RELOCATION, 1, 2))
        start = (0x1000 >> 6) + 193
        self.assertEqual(result.forbidden_reads, set(range(start + 33, start + 97)))


class ErrorTest(unittest.TestCase):
    def test_write_error_limits_frees(self):
        model = small_model()
        for granule, wave in ((0, 0), (1, 0), (2, 1), (3, 1)):
            model.reg_write(REG_RF_MAP + 4 * granule, MAP_ALLOCATED | wave)
        start = (0x1000 >> 6) + 193
        result = model.command(command_word(OP_PREEMPT, 3), [("b", start + 40, RESP_SLVERR)])
        self.assertEqual(result.end_event, error_event(OP_PREEMPT, CAUSE_WRITE_SLVERR, 1, 3))
        self.assertEqual(result.free_candidates, {(RF, 0), (RF, 1), (RF, 2)})
        self.assertIsNone(model.maps[RF][2])
        self.assertEqual(model.maps[RF][3], MAP_ALLOCATED | 1)

    def test_unknown_opcode(self):
        model = small_model()
        result = model.command(command_word(5, 0xABC))
        self.assertEqual(result.end_event, error_event(5, CAUSE_OPCODE, 0, 0xABC))

    def test_staging_error_names_its_wave(self):
        model = small_model()
        model.reg_write(REG_ERR_INJECT, (1 << 31) | (1 << 22) | (5 << 16) | 7)
        result = model.command(command_word(OP_PREEMPT, 1 << 9))
        self.assertEqual(result.end_event, error_event(OP_PREEMPT, CAUSE_SAVE_ECC, 9, 1 << 9))
        self.assertFalse(result.first_line_names_wave)
        self.assertEqual(model.ecc_uncorrected, 1)

    def test_injection_is_taken_once(self):
        model = small_model()
        model.reg_write(REG_ERR_INJECT, (1 << 31) | (2 << 24) | 7)
        model.command(command_word(OP_PREEMPT, 1))
        self.assertEqual(model.ecc_corrected, 1)
        self.assertEqual(model.reg_read(REG_ERR_INJECT), (2 << 24) | 7)


class RearmTest(unittest.TestCase):
    def flip_value(self, lane, first, second=None, restore=True):
        value = ARMED | (RESTORE if restore else 0) | (lane << 24) | first
        if second is not None:
            value |= (1 << 22) | (second << 16)
        return value

    def test_write_replaces_a_flip_that_no_line_took(self):
        model = RockfishPce()
        model.reg_write(REG_ERR_INJECT, self.flip_value(1, 3, 40))
        model.reg_write(REG_ERR_INJECT, self.flip_value(6, 10, 50))
        self.assertEqual(model.take_flip(restore=True), (6, (1 << 10) | (1 << 50)))
        self.assertIsNone(model.take_flip(restore=True))

    def test_write_after_a_take_arms_a_new_flip(self):
        model = RockfishPce()
        model.reg_write(REG_ERR_INJECT, self.flip_value(2, 7))
        self.assertEqual(model.take_flip(restore=True), (2, 1 << 7))
        self.assertEqual(model.reg_read(REG_ERR_INJECT), (RESTORE | (2 << 24) | 7))
        model.reg_write(REG_ERR_INJECT, self.flip_value(4, 9))
        self.assertEqual(model.take_flip(restore=True), (4, 1 << 9))
        self.assertIsNone(model.take_flip(restore=True))

    def test_write_with_bit_31_clear_disarms(self):
        model = RockfishPce()
        model.reg_write(REG_ERR_INJECT, self.flip_value(3, 5))
        model.reg_write(REG_ERR_INJECT, RESTORE | (3 << 24) | 5)
        self.assertIsNone(model.take_flip(restore=True))
        self.assertEqual(model.reg_read(REG_ERR_INJECT), RESTORE | (3 << 24) | 5)

    def test_flip_waits_for_its_own_buffer(self):
        model = RockfishPce()
        model.reg_write(REG_ERR_INJECT, self.flip_value(0, 1, restore=False))
        self.assertIsNone(model.take_flip(restore=True))
        self.assertEqual(model.take_flip(restore=False), (0, 2))

    def test_one_bit_named_twice_flips_once(self):
        self.assertEqual(injection_mask(self.flip_value(0, 12, 12)), 1 << 12)

    def test_second_command_takes_a_flip_armed_after_the_first(self):
        model = small_model()
        model.reg_write(REG_RF_MAP, MAP_ALLOCATED | 2)
        model.reg_write(REG_ERR_INJECT, self.flip_value(2, 7, restore=False))
        model.command(command_word(OP_PREEMPT, 1 << 2))
        model.reg_write(REG_RF_MAP, MAP_ALLOCATED | 2)
        model.reg_write(REG_ERR_INJECT, self.flip_value(5, 8, restore=False))
        model.command(command_word(OP_PREEMPT, 1 << 2))
        self.assertEqual(model.ecc_corrected, 2)
        self.assertFalse(model.reg_read(REG_ERR_INJECT) & ARMED)

    def test_beat_in_the_cycle_of_the_write_takes_the_new_flip(self):
        first, second = self.flip_value(1, 3, 40), self.flip_value(6, 10, 50)
        flips, _ = replay_restore_injections([
            InjectEvent(10, "write", first), InjectEvent(13, "write", second),
            InjectEvent(13, "beat", 0x100), InjectEvent(14, "beat", 0x101)])
        self.assertEqual(flips, [(13, 0x100, 6, (1 << 10) | (1 << 50))])

    def test_write_one_cycle_after_the_take_lands_on_a_later_beat(self):
        first, second = self.flip_value(1, 3, 40), self.flip_value(6, 10, 50)
        for gap in (1, 2, 3, 4):
            flips, _ = replay_restore_injections([
                InjectEvent(10, "write", first), InjectEvent(12, "beat", 0x100),
                InjectEvent(12 + gap, "write", second)]
                + [InjectEvent(13 + beat, "beat", 0x101 + beat) for beat in range(8)])
            self.assertEqual(flips, [(12, 0x100, 1, (1 << 3) | (1 << 40)),
                                     (12 + gap, 0x100 + gap, 6, (1 << 10) | (1 << 50))])

    def test_header_beat_takes_no_flip(self):
        flips, _ = replay_restore_injections([
            InjectEvent(5, "write", self.flip_value(0, 0)), InjectEvent(6, "beat", 0x40, header=True),
            InjectEvent(7, "beat", 0x41)])
        self.assertEqual(flips, [(7, 0x41, 0, 1)])

    def test_bit_31_reads_zero_from_the_fourth_cycle_after_the_beat(self):
        value = self.flip_value(3, 4)
        events = [InjectEvent(10, "write", value), InjectEvent(20, "beat", 0x80)]
        events += [InjectEvent(cycle, "read") for cycle in (12, 21, 23, 24, 30)]
        _, reads = replay_restore_injections(events)
        self.assertEqual(reads, [(12, value), (21, value), (23, value), (24, value & ~ARMED), (30, value & ~ARMED)])

    def test_write_after_the_take_keeps_bit_31_set(self):
        first, second = self.flip_value(3, 4), self.flip_value(5, 6)
        _, reads = replay_restore_injections([
            InjectEvent(10, "write", first), InjectEvent(20, "beat", 0x80), InjectEvent(22, "write", second),
            InjectEvent(26, "read")])
        self.assertEqual(reads, [(26, second)])

    def test_back_to_back_writes_land_once_or_are_replaced(self):
        events = []
        for index in range(10):
            events.append(InjectEvent(10 + 3 * index, "write", self.flip_value(index % 8, index)))
        # beats stop after cycle 24, so the writes of cycles 25 to 34 are replaced and that of 37 waits for cycle 45
        events += [InjectEvent(cycle, "beat", 0x200 + cycle) for cycle in range(10, 25)]
        events += [InjectEvent(45, "beat", 0x300)]
        flips, _ = replay_restore_injections(events)
        self.assertEqual([flip[0] for flip in flips], [10, 13, 16, 19, 22, 45])
        self.assertEqual(flips[-1][2:], (1, 1 << 9))

    def test_unknown_event_is_refused(self):
        with self.assertRaises(ModelError):
            replay_restore_injections([InjectEvent(1, "reset")])


class TableErrorTest(unittest.TestCase):
    def saved_wave(self):
        model = small_model()
        model.reg_write(REG_RF_MAP + 4 * 4, MAP_ALLOCATED | 6)
        model.reg_write(REG_RF_MAP + 4 * 5, MAP_ALLOCATED | 6)
        model.reg_write(REG_SP_MAP + 4 * 9, MAP_ALLOCATED | 6)
        return model

    def test_single_errors_are_corrected_and_counted_at_every_read(self):
        model = self.saved_wave()
        model.reg_write(REG_WAVE + 8 * 6, 0x20 | 11)
        model.flip_table(TABLE_WAVE, 6, [2])
        model.flip_table(TABLE_BARRIER, 11, [44])
        result = model.command(command_word(OP_PREEMPT, 1 << 6))
        header = result.writes[(0x1000 >> 6) + 6 * 193]
        self.assertEqual(header.header[2], model.state_entry(model.wave_state, 6))
        self.assertEqual(model.ecc_corrected, 2)
        model.reg_access(REG_WAVE + 8 * 6 + 4)
        self.assertEqual(model.ecc_corrected, 3)

    def test_double_error_in_the_state_holds_back_the_wave(self):
        model = self.saved_wave()
        model.flip_table(TABLE_WAVE, 6, [1, 40])
        result = model.command(command_word(OP_PREEMPT, 1 << 6))
        self.assertEqual(result.end_event, error_event(OP_PREEMPT, CAUSE_TABLE_ECC, 6, 1 << 6))
        self.assertEqual(result.writes, {})
        self.assertEqual(result.frees, [])
        self.assertEqual(model.ecc_uncorrected, 1)
        self.assertEqual(model.maps[RF][4], MAP_ALLOCATED | 6)

    def test_double_error_in_a_relocation_entry_stops_the_wave(self):
        model = self.saved_wave()
        model.command(command_word(OP_PREEMPT, 1 << 6))
        model.flip_table(TABLE_RELOC_RF, 5, [21, 23])
        result = model.command(command_word(OP_RESUME, 1 << 6))
        self.assertEqual(result.end_event, error_event(OP_RESUME, CAUSE_TABLE_ECC, 6, 1 << 6))
        start = (0x1000 >> 6) + 6 * 193
        self.assertEqual(result.forbidden_reads, set(range(start + 33, start + 81)))
        self.assertEqual(model.ecc_uncorrected, 1)

    def test_resume_rewrites_the_state_entries(self):
        model = self.saved_wave()
        model.command(command_word(OP_PREEMPT, 1 << 6))
        model.flip_table(TABLE_WAVE, 6, [9])
        model.flip_table(TABLE_RELOC_SP, 9, [0])
        model.command(command_word(OP_RESUME, 1 << 6))
        self.assertEqual(model.table_errors(TABLE_WAVE, 6), 0)
        self.assertEqual(model.ecc_corrected, 1)

    def test_half_write_after_a_double_error_loses_the_other_half(self):
        model = small_model()
        model.flip_table(TABLE_BARRIER, 3, [0, 1])
        model.reg_write(REG_BARRIER + 8 * 3, 0x1234)
        self.assertIsNone(model.barrier_state[3][1])
        model.reg_write(REG_BARRIER + 8 * 3 + 4, 0x5)
        self.assertEqual(model.state_entry(model.barrier_state, 3), (5 << 32) | 0x1234)

    def test_other_flips_in_a_failing_command_are_refused(self):
        model = self.saved_wave()
        model.reg_write(REG_RF_MAP + 4 * 7, MAP_ALLOCATED | 8)
        model.flip_table(TABLE_WAVE, 6, [1, 2])
        model.flip_table(TABLE_WAVE, 8, [3])
        with self.assertRaises(ModelError):
            model.command(command_word(OP_PREEMPT, (1 << 6) | (1 << 8)))


class StagingCheckTest(unittest.TestCase):
    def test_check_byte_and_data_bit_of_one_word_make_a_double_error(self):
        model = small_model()
        model.reg_write(REG_ERR_INJECT, (1 << 31) | (4 << 24) | 9)
        model.flip_staging(False, 8, [4 * 8 + 6])
        result = model.command(command_word(OP_PREEMPT, 1 << 2))
        self.assertEqual(result.end_event, error_event(OP_PREEMPT, CAUSE_SAVE_ECC, 2, 1 << 2))
        self.assertEqual(model.ecc_uncorrected, 1)

    def test_restore_check_flip(self):
        model = small_model()
        model.reg_write(REG_SP_MAP + 4 * 2, MAP_ALLOCATED | 1)
        model.command(command_word(OP_PREEMPT, 2))
        model.flip_staging(True, 8, [0, 7])
        result = model.command(command_word(OP_RESUME, 2))
        self.assertEqual(result.end_event, error_event(OP_RESUME, CAUSE_RESTORE_ECC, 1, 2))

    def test_flips_in_two_words_are_refused(self):
        model = small_model()
        model.flip_staging(False, 8, [0, 8])
        with self.assertRaises(ModelError):
            model.command(command_word(OP_PREEMPT, 1))


class NamedLineTest(unittest.TestCase):
    def two_waves(self):
        model = small_model()
        for granule, wave in ((4, 3), (5, 3), (20, 6)):
            model.reg_write(REG_RF_MAP + 4 * granule, MAP_ALLOCATED | wave)
        model.reg_write(REG_SP_MAP + 4 * 9, MAP_ALLOCATED | 6)
        return model

    def test_single_flip_on_a_named_line_is_corrected(self):
        model = self.two_waves()
        start = (0x1000 >> 6) + 3 * 193
        result = model.command(command_word(OP_PREEMPT, (1 << 3) | (1 << 6)), line_errors=[(start + 40, 1)])
        self.assertFalse(result.error)
        self.assertEqual(model.ecc_corrected, 1)

    def test_failing_lines_of_two_waves_leave_the_order_to_the_ports(self):
        model = self.two_waves()
        third = (0x1000 >> 6) + 3 * 193
        sixth = (0x1000 >> 6) + 6 * 193
        result = model.command(command_word(OP_PREEMPT, (1 << 3) | (1 << 6)),
                               line_errors=[(sixth + 12, 2), (third + 40, 2)])
        self.assertEqual(result.end_event, error_event(OP_PREEMPT, CAUSE_SAVE_ECC, 3, (1 << 3) | (1 << 6)))
        self.assertTrue(result.first_line_names_wave)
        self.assertEqual(result.bad_beats, {third + 40, sixth + 12})
        self.assertEqual(result.free_candidates, {(RF, 4)})
        self.assertEqual(model.ecc_uncorrected, 2)

    def test_failing_lines_of_one_wave_name_it(self):
        model = self.two_waves()
        sixth = (0x1000 >> 6) + 6 * 193
        result = model.command(command_word(OP_PREEMPT, (1 << 3) | (1 << 6)),
                               line_errors=[(sixth + 12, 2), (sixth + 40, 2)])
        self.assertEqual(result.end_event, error_event(OP_PREEMPT, CAUSE_SAVE_ECC, 6, (1 << 3) | (1 << 6)))
        self.assertFalse(result.first_line_names_wave)

    def test_resume_with_failing_lines_of_two_waves(self):
        model = self.two_waves()
        model.command(command_word(OP_PREEMPT, (1 << 3) | (1 << 6)))
        third = (0x1000 >> 6) + 3 * 193
        sixth = (0x1000 >> 6) + 6 * 193
        result = model.command(command_word(OP_RESUME, (1 << 3) | (1 << 6)),
                               line_errors=[(third + 50, 2), (sixth + 35, 2)])
        self.assertEqual(result.end_event, error_event(OP_RESUME, CAUSE_RESTORE_ECC, 3, (1 << 3) | (1 << 6)))
        self.assertTrue(result.first_line_names_wave)
        self.assertEqual(result.bad_reads, {third + 50, sixth + 35})
        self.assertTrue(model.state_known(model.wave_state, 3))
        self.assertTrue(model.state_known(model.wave_state, 6))

    def test_named_lines_are_refused_on_a_restore_header_and_beside_an_injection(self):
        model = self.two_waves()
        model.command(command_word(OP_PREEMPT, 1 << 3))
        third = (0x1000 >> 6) + 3 * 193
        with self.assertRaises(ModelError):
            model.command(command_word(OP_RESUME, 1 << 3), line_errors=[(third, 2)])
        model.reg_write(REG_ERR_INJECT, (1 << 31) | (1 << 30) | 7)
        with self.assertRaises(ModelError):
            model.command(command_word(OP_RESUME, 1 << 3), line_errors=[(third + 2, 1)])


if __name__ == "__main__":
    unittest.main()
