from rockfish_pce_model import (
    GRANULES, OP_PREEMPT, OP_RESUME, REG_STATUS, RF, SP, STAGING_WORDS, STATE_BARRIER_VALID, TABLE_BARRIER,
    TABLE_RELOC_RF, TABLE_RELOC_SP, TABLE_WAVE, WAVE_SLOTS, INJECT_ARMED, REG_ERR_INJECT, RockfishPce,
    command_word, content_word, make_tag, mask_bits, tag_line,
)

FILE_MAGIC = 0x50434554

# BENCH OPERATIONS
OP_END = 0x00
OP_DELAY = 0x01
OP_KNOB = 0x02
OP_RESET = 0x03
OP_REG_WRITE = 0x04
OP_REG_READ = 0x05
OP_CMD = 0x06
OP_WAIT = 0x07
OP_EXP_BEATS = 0x08
OP_EXP_FREES = 0x09
OP_EXP_LINES = 0x0A
OP_FILL = 0x0B
OP_CHECK_LINES = 0x0C
OP_HOLD = 0x0D
OP_AXI_ERR = 0x0E
OP_CHECK_MAPS = 0x0F
OP_REG_DOUBLE = 0x10
OP_FIGURES = 0x11
OP_RATE = 0x12
OP_PHASE = 0x13
OP_CONTENT = 0x14
OP_REG_POLL = 0x15
OP_MACRO_FLIP = 0x16
OP_MACRO_MATCH = 0x17

KNOBS = {
    "rf_rreq_ready_pct": 0,
    "rf_wreq_ready_pct": 1,
    "rf_latency_min": 2,
    "rf_latency_max": 3,
    "rf_wreq_drop_period": 4,
    "sp_rreq_ready_pct": 5,
    "sp_wreq_ready_pct": 6,
    "sp_latency_min": 7,
    "sp_latency_max": 8,
    "sp_wreq_drop_period": 9,
    "aw_ready_pct": 10,
    "w_ready_pct": 11,
    "ar_ready_pct": 12,
    "r_latency_min": 13,
    "r_latency_max": 14,
    "r_gap_pct": 15,
    "b_latency_min": 16,
    "b_latency_max": 17,
    "reorder": 18,
    "exokay_pct": 19,
    "cmd_rsp_ready_pct": 20,
    "cmd_gap_pct": 21,
    "queue_check": 22,
}

# the partner settings of the workload figures
WORKLOAD_KNOBS = {
    "rf_rreq_ready_pct": 100, "rf_wreq_ready_pct": 100, "rf_latency_min": 2, "rf_latency_max": 2,
    "rf_wreq_drop_period": 0,
    "sp_rreq_ready_pct": 100, "sp_wreq_ready_pct": 100, "sp_latency_min": 2, "sp_latency_max": 2,
    "sp_wreq_drop_period": 0,
    "aw_ready_pct": 100, "w_ready_pct": 100, "ar_ready_pct": 100,
    "r_latency_min": 16, "r_latency_max": 16, "r_gap_pct": 0,
    "b_latency_min": 8, "b_latency_max": 8, "reorder": 0, "exokay_pct": 0,
    "cmd_rsp_ready_pct": 100, "cmd_gap_pct": 0, "queue_check": 0,
}

RESET_OFFERED = {"ar": 1, "w": 2, "aw": 4}

HOLD_PORTS = {"rf_rreq_ready": 0, "rf_wreq_ready": 1, "sp_rreq_ready": 2, "sp_wreq_ready": 3}

KIND_CODE = {"header": 0, "rf": 1, "sp": 2}

# macro codes of the bench's flip hook
TABLE_MACROS = {TABLE_RELOC_RF: 1, TABLE_RELOC_SP: 2, TABLE_WAVE: 3, TABLE_BARRIER: 4}
MACRO_CHECK_SAVE = 5
MACRO_CHECK_RESTORE = 6
MACRO_LANE_SAVE = 8
MACRO_LANE_RESTORE = 16
CHECK_LANE = STAGING_WORDS


# A run may start inside its granule, after a failing beat, so it carries its first beat's place in the granule.
def beat_run(address, beat, count, bad=False, forbidden=False, position=0):
    word = address & ((1 << 42) - 1)
    word |= KIND_CODE[beat.kind] << 42
    word |= beat.half << 44
    word |= int(bad) << 45
    word |= int(forbidden) << 46
    word |= beat.wave << 48
    word |= beat.space << 53
    word |= beat.granule << 56
    word |= (beat.tag & 0xFFFFF) << 64
    word |= count << 96
    word |= position << 107
    return word


def follows(run, address, beat):
    first_address, first, count = run
    if beat.kind == "header" or first.kind != beat.kind or address != first_address + count:
        return False
    if (beat.wave, beat.space, beat.granule) != (first.wave, first.space, first.granule):
        return False
    if beat.kind == "rf":
        position = first.half + count
        return beat.tag == first.tag + position // 2 and beat.half == position % 2
    return beat.tag == first.tag + count


class Program:
    def __init__(self):
        self.model = RockfishPce()
        self.words = []
        self.pending = []
        self.before = None
        self.last_result = None

        # the bench computes line contents itself, so it first checks that its function agrees
        for epoch, space, line, word in ((0, RF, 0, 0), (1, SP, 1023, 7), (200, RF, 517, 15)):
            tag = make_tag(epoch, space, line)
            self.op(OP_CONTENT, 0, (tag << 80) | (word << 64) | content_word(tag, word))

    def op(self, code, flags=0, args=0):
        self.words.append((code << 120) | (flags << 112) | args)

    # CONTROL

    def phase(self, text):
        data = text.encode("ascii")[:14]
        self.op(OP_PHASE, 0, int.from_bytes(data.ljust(14, b" "), "big"))

    def delay(self, cycles):
        self.op(OP_DELAY, 0, cycles)

    def knobs(self, **settings):
        for name, value in settings.items():
            self.op(OP_KNOB, 0, (KNOBS[name] << 48) | value)

    # offered names the AXI valids ("aw", "w", "ar") that must be high at the edge that first samples rst_n low
    def reset(self, cycles=4, mid_traffic=False, first_access=False, offered=()):
        if self.pending and not mid_traffic:
            raise ValueError("a reset with commands pending must be marked as mid-traffic")
        valids = sum(RESET_OFFERED[name] for name in set(offered))
        self.op(OP_RESET, int(mid_traffic) | (int(first_access) << 1) | (valids << 2), cycles)
        for result in self.pending:
            self._abandon(result)
        self.model.reset()
        self.pending = []
        self.before = None
        self.model.busy = False

    def _abandon(self, result):
        model = self.model
        for address in result.writes:
            model.memory[address] = None
        if result.opcode == OP_RESUME:
            for wave in mask_bits(result.mask, WAVE_SLOTS):
                model.set_state(model.wave_state, wave, None)
            for beat in result.reads.values():
                if beat.kind == "header" and beat.header[2] & STATE_BARRIER_VALID:
                    model.set_state(model.barrier_state, beat.header[2] & 0x1F, None)
            for line in result.lines:
                model.lines[line.space][line.line] = None

    def fill(self, space, epoch):
        self.op(OP_FILL, space, epoch)
        self.model.fill(space, epoch)

    def hold(self, port, after, cycles):
        self.op(OP_HOLD, 0, (cycles << 64) | (after << 32) | HOLD_PORTS[port])

    def figures(self, save_limit, latency_limit):
        self.op(OP_FIGURES, 0, (latency_limit << 32) | save_limit)

    def rate(self):
        self.op(OP_RATE)

    def end(self):
        if self.pending:
            raise ValueError("commands still pending at the end of the program")
        self.op(OP_END)

    # REGISTER PORT

    def reg_write(self, address, data):
        self.op(OP_REG_WRITE, 0, (address << 64) | (data & 0xFFFFFFFF))
        self.model.reg_write(address, data)

    def reg_expect(self, address, expect, mask=0xFFFFFFFF, alternative=None, first_access=False):
        if alternative is None:
            alternative = expect
        args = (address << 96) | (mask << 64) | ((expect & mask) << 32) | (alternative & mask)
        self.op(OP_REG_READ, int(first_access), args)

    def reg_read(self, address, mask=0xFFFFFFFF, first_access=False):
        # A read of a flipped entry is decoded and counted, and an uncorrectable one returns undefined data.
        table = self.model.table_of(address)
        if table is not None and self.model.table_errors(*table):
            if self.pending:
                raise ValueError(f"register {address:#x} holds a flip while a command may read it too")
            if self.model.reg_access(address) >= 2:
                self.reg_expect(address, 0, mask=0, first_access=first_access)
                return

        # during a command a table entry may hold its value from before the command
        value = self.model.reg_read(address)
        if value is None:
            raise ValueError(f"register {address:#x} is unknown in the model")
        alternative = value
        if self.pending and (address & 0xFFC) != REG_STATUS:
            earlier = self.before.reg_read(address)
            if earlier is not None:
                alternative = earlier
        self.reg_expect(address, value, mask, alternative, first_access)

    # marks_error: the read that matches bounds the moment at which the running command's error was detected
    def reg_poll(self, address, mask, expect, timeout=2000, marks_error=False):
        self.op(OP_REG_POLL, int(marks_error), (address << 96) | (mask << 64) | ((expect & mask) << 32) | timeout)

    # An injection armed while a command runs is taken by whichever line comes next, and corrected.
    def inject_single_during_command(self, restore, lane, bit):
        self.reg_write(REG_ERR_INJECT, INJECT_ARMED | (int(restore) << 30) | (lane << 24) | bit)
        self.reg_poll(REG_ERR_INJECT, INJECT_ARMED, 0)
        self.model.err_inject &= ~INJECT_ARMED
        self.model.ecc_corrected = min(self.model.ecc_corrected + 1, 0xFFFF)

    # MACRO FLIPS

    def flip_table(self, name, index, bits):
        if self.pending:
            raise ValueError("table entries are flipped only between commands")
        mask = 0
        for bit in bits:
            mask ^= 1 << bit
        self.op(OP_MACRO_FLIP, 0, (TABLE_MACROS[name] << 80) | (index << 64) | mask)
        self.model.flip_table(name, index, bits)

    # The flip lands on the next word written into the macro: lane 0 to 7 holds data word k of a line, and
    # CHECK_LANE its eight check bytes.
    def flip_staging(self, restore, lane, bits):
        if self.pending:
            raise ValueError("staging flips are armed only between commands")
        if lane == CHECK_LANE:
            code = MACRO_CHECK_RESTORE if restore else MACRO_CHECK_SAVE
        else:
            code = (MACRO_LANE_RESTORE if restore else MACRO_LANE_SAVE) + lane
        mask = 0
        for bit in bits:
            mask ^= 1 << bit
        self.op(OP_MACRO_FLIP, 1, (code << 80) | mask)
        self.model.flip_staging(restore, lane, bits)

    def reg_double(self, read_address, write_address, data):
        self.op(OP_REG_DOUBLE, 0, (write_address << 96) | (read_address << 64) | (data & 0xFFFFFFFF))

    # COMMANDS

    # line_flips names record beats by wave, beat of the record and data lane, with the bits to flip in that word.
    # The staging macro of the lane flips them when it is written with the beat's word.
    def command(self, word, measure=False, axi_errors=(), line_flips=()):
        if not self.pending:
            self.before = self.model.snapshot()
        self.model.busy = False
        line_errors = [(self.model.record_beat(wave) + offset, len(bits)) for wave, offset, _, bits in line_flips]
        result = self.model.command(word, axi_errors, line_errors)
        self.model.busy = True
        self.pending.append(result)
        self.last_result = result

        for channel, beat_address, response in axi_errors:
            self.op(OP_AXI_ERR, int(channel == "r"), (beat_address << 64) | response)
        for (address, _), (_, _, lane, bits) in zip(line_errors, line_flips):
            self._match_flip(result, address, lane, bits)

        writes = [(address, beat) for address, beat in sorted(result.writes.items())]
        if writes:
            self._beats(writes, reads=False, bad=result.bad_beats)
        reads = [(address, beat) for address, beat in sorted(result.reads.items())]
        forbidden = sorted(result.forbidden_reads)
        if reads or forbidden:
            self._beats(reads, reads=True, bad=result.bad_reads, forbidden=forbidden)
        if result.frees:
            self.op(OP_EXP_FREES, 0, len(result.frees))
            self.words.extend(result.frees)
        if result.lines:
            self._lines(result.lines)

        self.op(OP_CMD, int(measure), word)
        self.words.append(result.end_event | (int(result.error) << 64) | (int(result.first_line_names_wave) << 65))
        return result

    def _match_flip(self, result, address, lane, bits):
        restore = result.opcode == OP_RESUME
        beats = result.reads if restore else result.writes
        if lane >= STAGING_WORDS:
            raise ValueError("a named line takes its flips in a data lane")
        word = beats[address].words()[lane]
        staged = [beat for other, beat in beats.items() if other != address and not (restore and beat.kind == "header")]
        if any(beat.words()[lane] == word for beat in staged):
            raise ValueError(f"the word of lane {lane} at beat {address:#x} is not unique in the command")
        mask = 0
        for bit in bits:
            mask ^= 1 << bit
        code = (MACRO_LANE_RESTORE if restore else MACRO_LANE_SAVE) + lane
        self.op(OP_MACRO_MATCH, 0, (code << 80) | mask)
        self.words.append(word)

    def _beats(self, beats, reads, bad=(), forbidden=()):
        runs = []
        for address, beat in beats:
            if runs and address not in bad and not (runs[-1][0] + runs[-1][2] - 1) in bad \
                    and follows(runs[-1], address, beat):
                runs[-1][2] += 1
            else:
                runs.append([address, beat, 1])
        forbidden_runs = []
        for address in forbidden:
            if forbidden_runs and address == forbidden_runs[-1][0] + forbidden_runs[-1][1]:
                forbidden_runs[-1][1] += 1
            else:
                forbidden_runs.append([address, 1])
        granule_start = {}
        for address, beat in beats:
            granule_start.setdefault((beat.kind, beat.wave, beat.space, beat.granule), address)
        self.op(OP_EXP_BEATS, int(reads), len(runs) + len(forbidden_runs))
        for address, beat, count in runs:
            position = address - granule_start[(beat.kind, beat.wave, beat.space, beat.granule)]
            self.words.append(beat_run(address, beat, count, bad=address in bad, position=position))
            if beat.kind == "header" and not reads:
                words = beat.header
                self.words.append(words[0] | (words[1] << 64))
                self.words.append(words[2] | (words[3] << 64))
        for address, count in forbidden_runs:
            self.words.append((address & ((1 << 42) - 1)) | (3 << 42) | (1 << 46) | (count << 96))

    def _lines(self, lines):
        runs = []
        for line in lines:
            if runs:
                first, count = runs[-1]
                step = 2 if line.space == RF else 1
                if (line.space, line.wave) == (first.space, first.wave) and line.line == first.line + count \
                        and line.tag == first.tag + count and line.sequence == first.sequence + count \
                        and line.last_beat == first.last_beat + step * count and line.line % 16 != 0:
                    runs[-1][1] += 1
                    continue
            runs.append([line, 1])
        self.op(OP_EXP_LINES, 0, len(runs))
        for line, count in runs:
            self.words.append(
                line.line | (line.space << 10) | ((line.tag & 0xFFFFF) << 12) | (line.wave << 32)
                | (line.sequence << 40) | (line.last_beat << 64) | (count << 106))

    def preempt(self, mask, **options):
        return self.command(command_word(OP_PREEMPT, mask), **options)

    def resume(self, mask, **options):
        return self.command(command_word(OP_RESUME, mask), **options)

    def wait(self, timeout=60000):
        self.op(OP_WAIT, 0, timeout)
        self.pending = []
        self.before = None
        self.model.busy = False

    # CHECKS

    def check_maps(self):
        result = self.last_result
        entries = []
        for space in (RF, SP):
            for granule in range(GRANULES):
                value = self.model.maps[space][granule]
                if value is None:
                    entries.append(result.maps_before[space][granule] | (1 << 8))
                else:
                    entries.append(value)
        self.op(OP_CHECK_MAPS)
        self.words.extend(entries)

    def check_lines(self, space):
        runs = []
        for line, tag in enumerate(self.model.lines[space]):
            if runs:
                first, count, first_tag = runs[-1]
                if tag is None and first_tag is None:
                    runs[-1] = (first, count + 1, None)
                    continue
                if tag is not None and first_tag is not None and tag == first_tag + count \
                        and tag_line(tag) == tag_line(first_tag) + count:
                    runs[-1] = (first, count + 1, first_tag)
                    continue
            runs.append((line, 1, tag))
        self.op(OP_CHECK_LINES, space, len(runs))
        for first, count, tag in runs:
            if tag is None:
                self.words.append(first | (count << 16) | (1 << 52))
            else:
                self.words.append(first | (count << 16) | (tag << 32))

    # OUTPUT

    def write(self, path, source):
        words = [(FILE_MAGIC << 96) | (len(self.words) + 1)] + self.words
        with open(path, "w") as handle:
            handle.write(f"// Generated by {source} from the reference model. Do not edit.\n")
            for word in words:
                handle.write(f"{word:032x}\n")
        return len(words)
