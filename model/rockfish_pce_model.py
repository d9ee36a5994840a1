import copy
import dataclasses

MASK64 = (1 << 64) - 1
MASK48 = (1 << 48) - 1

# STORAGE
RF, SP = 0, 1
LINES = 1024
GRANULES = 64
GRANULE_LINES = 16
WAVE_SLOTS = 32
BARRIERS = 32
LINE_WORDS = (16, 8)
GRANULE_BEATS = (32, 16)
BEAT_BYTES = 64

# COMMANDS AND EVENTS
OP_PREEMPT = 1
OP_RESUME = 2
EVENT_FREE = 1
EVENT_DONE = 2
EVENT_ERROR = 3

CAUSE_WRITE_SLVERR = 1
CAUSE_WRITE_DECERR = 2
CAUSE_READ_SLVERR = 3
CAUSE_READ_DECERR = 4
CAUSE_SAVE_ECC = 5
CAUSE_RESTORE_ECC = 6
CAUSE_RELOCATION = 7
CAUSE_OPCODE = 8
CAUSE_TABLE_ECC = 9

RESP_OKAY = 0
RESP_EXOKAY = 1
RESP_SLVERR = 2
RESP_DECERR = 3

# REGISTER MAP
REG_ID = 0x000
REG_STATUS = 0x004
REG_BASE_LO = 0x008
REG_BASE_HI = 0x00C
REG_PITCH = 0x010
REG_ECC_CORRECTED = 0x014
REG_ECC_UNCORRECTED = 0x018
REG_ERR_INJECT = 0x01C
REG_RF_MAP = 0x100
REG_SP_MAP = 0x200
REG_RELOC_RF = 0x300
REG_RELOC_SP = 0x400
REG_WAVE = 0x500
REG_BARRIER = 0x600

ID_VALUE = 0x50434501
MAP_ALLOCATED = 1 << 5
RELOC_VALID = 1 << 21
STATE_BARRIER_VALID = 1 << 5
STATE_MASK = (1 << 39) - 1
ERR_INJECT_MASK = 0xC77F003F
INJECT_ARMED = 1 << 31
INJECT_RESTORE = 1 << 30
INJECT_SECOND = 1 << 22

# TABLE MACROS
# Each entry is stored with its check bits above its data: 22 + 6 bits in the relocation macros and 39 + 7 in
# the state macros.
TABLE_RELOC_RF = "reloc_rf"
TABLE_RELOC_SP = "reloc_sp"
TABLE_WAVE = "wave"
TABLE_BARRIER = "barrier"
TABLE_WORD_BITS = {TABLE_RELOC_RF: 28, TABLE_RELOC_SP: 28, TABLE_WAVE: 46, TABLE_BARRIER: 46}
TABLE_ENTRIES = {TABLE_RELOC_RF: GRANULES, TABLE_RELOC_SP: GRANULES, TABLE_WAVE: WAVE_SLOTS, TABLE_BARRIER: BARRIERS}
RELOC_TABLES = (TABLE_RELOC_RF, TABLE_RELOC_SP)

# STAGING WORDS
# A staging line holds eight data words, one in each lane's macro, and their eight check bytes in lane C.
STAGING_WORDS = 8
CHECK_BITS = 8


def mix64(value):
    z = (value + 0x9E3779B97F4A7C15) & MASK64
    z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
    z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & MASK64
    return z ^ (z >> 31)


def make_tag(epoch, space, line):
    return ((epoch & 0xFF) << 12) | (space << 11) | (line & 0x3FF)


def tag_line(tag):
    return tag & 0x3FF


def content_word(tag, word):
    return mix64((tag << 4) | word)


def line_words(tag, space):
    return [content_word(tag, word) for word in range(LINE_WORDS[space])]


def free_event(space, granule, wave):
    return (EVENT_FREE << 60) | (space << 56) | (granule << 48) | (wave << 40)


def done_event(opcode, mask):
    return (EVENT_DONE << 60) | (opcode << 56) | mask


def error_event(opcode, cause, wave, mask):
    return (EVENT_ERROR << 60) | (opcode << 56) | (cause << 52) | (wave << 40) | mask


def event_wave(cause, wave):
    return 0 if cause == CAUSE_OPCODE else wave


# The first bit and, when enabled, the second. Naming one bit twice flips it once.
def injection_mask(value):
    mask = 1 << (value & 0x3F)
    if value & INJECT_SECOND:
        mask |= 1 << ((value >> 16) & 0x3F)
    return mask


def mask_bits(mask, width=64):
    return [bit for bit in range(width) if (mask >> bit) & 1]


def command_word(opcode, mask):
    return (opcode << 60) | (mask & 0xFFFFFFFF)


@dataclasses.dataclass(frozen=True)
class Beat:
    kind: str                  # header, rf or sp
    wave: int
    space: int = RF
    granule: int = 0
    tag: int = 0
    half: int = 0
    header: tuple = ()         # words 4 to 7

    def words(self):
        if self.kind == "header":
            return [0, 0, 0, 0] + list(self.header)
        if self.kind == "rf":
            full = line_words(self.tag, RF)
            return full[8 * self.half:8 * self.half + 8]
        return line_words(self.tag, SP)


@dataclasses.dataclass
class LineWrite:
    space: int
    line: int
    tag: int
    wave: int
    sequence: int
    last_beat: int


@dataclasses.dataclass
class CommandResult:
    command: int
    opcode: int
    mask: int
    end_event: int
    error: bool = False
    cause: int = 0
    writes: dict = dataclasses.field(default_factory=dict)
    bad_beats: set = dataclasses.field(default_factory=set)
    reads: dict = dataclasses.field(default_factory=dict)
    bad_reads: set = dataclasses.field(default_factory=set)
    first_line_names_wave: bool = False
    forbidden_reads: set = dataclasses.field(default_factory=set)
    frees: list = dataclasses.field(default_factory=list)
    free_candidates: set = dataclasses.field(default_factory=set)
    lines: list = dataclasses.field(default_factory=list)
    maps_before: tuple = ()


class ModelError(Exception):
    pass


class RockfishPce:
    def __init__(self):
        self.base = 0
        self.pitch = 0
        self.ecc_corrected = 0
        self.ecc_uncorrected = 0
        self.err_inject = 0
        self.maps = [[0] * GRANULES, [0] * GRANULES]
        # reset does not clear the tables, so they are unknown until software writes them
        self.reloc = [[None] * GRANULES, [None] * GRANULES]
        self.wave_state = [[None, None] for _ in range(WAVE_SLOTS)]
        self.barrier_state = [[None, None] for _ in range(BARRIERS)]
        self.lines = [[make_tag(0, space, line) for line in range(LINES)] for space in (RF, SP)]
        self.memory = {}
        self.busy = False
        self.commands = 0

        # bits flipped in the stored table entries, and in the next line of each staging buffer
        self.table_flips = {}
        self.staging_flips = {False: [0] * STAGING_WORDS, True: [0] * STAGING_WORDS}

    # RESET

    def reset(self):
        self.base = 0
        self.pitch = 0
        self.ecc_corrected = 0
        self.ecc_uncorrected = 0
        self.err_inject = 0
        self.maps = [[0] * GRANULES, [0] * GRANULES]
        self.busy = False

    # REGISTER PORT

    def reg_write(self, address, data):
        address &= 0xFFC
        data &= 0xFFFFFFFF
        if address == REG_ECC_CORRECTED:
            self.ecc_corrected = 0
            return
        if address == REG_ECC_UNCORRECTED:
            self.ecc_uncorrected = 0
            return
        if address == REG_ERR_INJECT:
            self.err_inject = data & ERR_INJECT_MASK
            return
        if self.busy:
            return
        if address == REG_BASE_LO:
            self.base = (self.base & ~0xFFFFFFFF & MASK48) | (data & 0xFFFFFFC0)
        elif address == REG_BASE_HI:
            self.base = (self.base & 0xFFFFFFFF) | ((data & 0xFFFF) << 32)
        elif address == REG_PITCH:
            self.pitch = data & 0xFFF
        elif REG_RF_MAP <= address < REG_RF_MAP + 0x100:
            self.maps[RF][(address - REG_RF_MAP) >> 2] = data & 0x3F
        elif REG_SP_MAP <= address < REG_SP_MAP + 0x100:
            self.maps[SP][(address - REG_SP_MAP) >> 2] = data & 0x3F
        elif REG_RELOC_RF <= address < REG_RELOC_RF + 0x100:
            granule = (address - REG_RELOC_RF) >> 2
            self.reloc[RF][granule] = data & 0x3FFFFF
            self.table_flips.pop((TABLE_RELOC_RF, granule), None)
        elif REG_RELOC_SP <= address < REG_RELOC_SP + 0x100:
            granule = (address - REG_RELOC_SP) >> 2
            self.reloc[SP][granule] = data & 0x3FFFFF
            self.table_flips.pop((TABLE_RELOC_SP, granule), None)
        elif REG_WAVE <= address < REG_WAVE + 0x100:
            self._write_state(TABLE_WAVE, (address - REG_WAVE) >> 3, address & 4, data)
        elif REG_BARRIER <= address < REG_BARRIER + 0x100:
            self._write_state(TABLE_BARRIER, (address - REG_BARRIER) >> 3, address & 4, data)

    # A half write reads the whole entry first, uncounted, and writes it back merged with new check bits.
    # The other half then holds what the decoder gave, which is unknown after an uncorrectable error.
    def _write_state(self, name, index, high, data):
        table = self.wave_state if name == TABLE_WAVE else self.barrier_state
        if len(self.table_flips.pop((name, index), ())) >= 2:
            table[index] = [None, None]
        if high:
            table[index][1] = data & 0x7F
        else:
            table[index][0] = data

    # TABLE ERRORS

    def flip_table(self, name, index, bits):
        if not 0 <= index < TABLE_ENTRIES[name]:
            raise ModelError(f"{name} has no entry {index}")
        key = (name, index)
        flips = set(self.table_flips.get(key, ()))
        for bit in bits:
            if not 0 <= bit < TABLE_WORD_BITS[name]:
                raise ModelError(f"bit {bit} is outside a {name} entry")
            flips ^= {bit}
        if len(flips) > 2:
            raise ModelError("more than two flips in one entry are beyond the code")
        if flips:
            self.table_flips[key] = frozenset(flips)
        else:
            self.table_flips.pop(key, None)

    def table_errors(self, name, index):
        return len(self.table_flips.get((name, index), ()))

    def count_table_read(self, name, index):
        errors = self.table_errors(name, index)
        if errors == 1:
            self.ecc_corrected = min(self.ecc_corrected + 1, 0xFFFF)
        elif errors == 2:
            self.ecc_uncorrected = min(self.ecc_uncorrected + 1, 0xFFFF)
        return errors

    @staticmethod
    def table_of(address):
        address &= 0xFFC
        for base, name, step in ((REG_RELOC_RF, TABLE_RELOC_RF, 4), (REG_RELOC_SP, TABLE_RELOC_SP, 4),
                                 (REG_WAVE, TABLE_WAVE, 8), (REG_BARRIER, TABLE_BARRIER, 8)):
            if base <= address < base + 0x100:
                return name, (address - base) // step
        return None

    def _state_written(self, name, index):
        self.table_flips.pop((name, index), None)

    # STAGING ERRORS

    def flip_staging(self, restore, lane, bits):
        # lane 8 is the check lane, where byte k holds the check bits of word k
        words = self.staging_flips[restore]
        for bit in bits:
            if lane < STAGING_WORDS:
                words[lane] += 1
            else:
                words[bit // CHECK_BITS] += 1

    def reg_read(self, address):
        address &= 0xFFC
        if address == REG_ID:
            return ID_VALUE
        if address == REG_STATUS:
            return 1 if self.busy else 0
        if address == REG_BASE_LO:
            return self.base & 0xFFFFFFC0
        if address == REG_BASE_HI:
            return (self.base >> 32) & 0xFFFF
        if address == REG_PITCH:
            return self.pitch
        if address == REG_ECC_CORRECTED:
            return self.ecc_corrected
        if address == REG_ECC_UNCORRECTED:
            return self.ecc_uncorrected
        if address == REG_ERR_INJECT:
            return self.err_inject
        if REG_RF_MAP <= address < REG_RF_MAP + 0x100:
            return self.maps[RF][(address - REG_RF_MAP) >> 2]
        if REG_SP_MAP <= address < REG_SP_MAP + 0x100:
            return self.maps[SP][(address - REG_SP_MAP) >> 2]
        if REG_RELOC_RF <= address < REG_RELOC_RF + 0x100:
            return self.reloc[RF][(address - REG_RELOC_RF) >> 2]
        if REG_RELOC_SP <= address < REG_RELOC_SP + 0x100:
            return self.reloc[SP][(address - REG_RELOC_SP) >> 2]
        if REG_WAVE <= address < REG_WAVE + 0x100:
            return self._read_state(self.wave_state, (address - REG_WAVE) >> 3, address & 4)
        if REG_BARRIER <= address < REG_BARRIER + 0x100:
            return self._read_state(self.barrier_state, (address - REG_BARRIER) >> 3, address & 4)
        return 0

    @staticmethod
    def _read_state(table, index, high):
        return table[index][1 if high else 0]

    # a register read, which decodes and counts like an engine's
    def reg_access(self, address):
        table = self.table_of(address)
        if table is None:
            return 0
        return self.count_table_read(*table)

    @staticmethod
    def state_known(table, index):
        return None not in table[index]

    @staticmethod
    def set_state(table, index, value):
        table[index] = [None, None] if value is None else [value & 0xFFFFFFFF, value >> 32]

    # SPACE CONTENTS

    def fill(self, space, epoch):
        self.lines[space] = [make_tag(epoch, space, line) for line in range(LINES)]

    # RECORD LAYOUT

    def record_beat(self, wave):
        return ((self.base + ((wave * self.pitch) << 6)) & MASK48) >> 6

    def owned_mask(self, space, wave):
        mask = 0
        for granule, entry in enumerate(self.maps[space]):
            if entry is None:
                raise ModelError(f"map {space} granule {granule} is unknown after an error")
            if entry & MAP_ALLOCATED and (entry & 0x1F) == wave:
                mask |= 1 << granule
        return mask

    def state_entry(self, table, index):
        if not self.state_known(table, index):
            raise ModelError(f"state entry {index} is unknown")
        low, high = table[index]
        return (high << 32) | low

    # COMMANDS

    def command(self, word, axi_errors=(), line_errors=()):
        self.commands += 1
        opcode = (word >> 60) & 0xF
        mask = word & 0xFFFFFFFF
        if opcode == OP_PREEMPT:
            return self.preempt(mask, axi_errors, line_errors)
        if opcode == OP_RESUME:
            return self.resume(mask, axi_errors, line_errors)
        return CommandResult(self.commands, opcode, mask, error_event(opcode, CAUSE_OPCODE, 0, mask),
                             error=True, cause=CAUSE_OPCODE)

    # A line written into a staging buffer takes the flip armed for that buffer and disarms it. Each write to
    # ERR_INJECT replaces the register, so calls in the order of the writes and lines give every re-arm case.
    def take_flip(self, restore):
        inject = self.err_inject
        if not inject & INJECT_ARMED or bool(inject & INJECT_RESTORE) != restore:
            return None
        self.err_inject &= ~INJECT_ARMED
        return (inject >> 24) & 7, injection_mask(inject)

    # ERR_INJECT and the flips armed in the staging macros both fall on the next line written into the buffer.
    # The line is then counted once, as corrected or as uncorrectable.
    def _take_injection(self, restore):
        words = list(self.staging_flips[restore])
        self.staging_flips[restore] = [0] * STAGING_WORDS
        armed = any(words)
        flip = self.take_flip(restore)
        if flip is not None:
            armed = True
            lane, mask = flip
            words[lane] += bin(mask).count("1")
        if not armed:
            return None
        flipped = [count for count in words if count]
        if len(flipped) > 1 or max(words) > 2:
            raise ModelError("flips in two words of a line, or three in one word, have no outcome in the note")
        return flipped[0] if flipped else 0

    # Flips on named beats of the command's records fall on the staging line that carries each one, wherever the
    # engines place it. Every such line must be staged and read, so none may follow an error of another kind.
    def _line_errors(self, beats, line_errors):
        failing = []
        for address, flips in line_errors:
            beat = beats.get(address)
            if beat is None:
                raise ModelError(f"no beat of the command at {address:#x}")
            if flips == 1:
                self.ecc_corrected = min(self.ecc_corrected + 1, 0xFFFF)
            elif flips == 2:
                self.ecc_uncorrected = min(self.ecc_uncorrected + 1, 0xFFFF)
                failing.append(address)
            else:
                raise ModelError("a named line takes one or two flips")
        return failing

    # With failing lines in two waves, the order of the engines' bursts decides which error is detected first, and
    # the interface note leaves that order free. The event then names the wave of the first failing line seen at
    # the ports, and end_event holds the lowest of the failing waves.
    @staticmethod
    def _failing_waves(result, beats, failing):
        waves = sorted({beats[address].wave for address in failing})
        result.first_line_names_wave = len(waves) > 1
        return waves

    def _first_table_error(self, reads):
        return next((read for read in reads if self.table_errors(read[0], read[1]) >= 2), None)

    # Once a command has an error, the engines' reads after it depend on timing, so no entry but the failing
    # one may carry a flip there.
    def _count_engine_reads(self, reads, error, failing):
        if error is not None:
            others = [read for read in reads if self.table_errors(read[0], read[1]) and read is not failing]
            if others:
                raise ModelError(f"entries {others} carry flips in a command that ends with an error")
        for name, index, _ in reads:
            self.count_table_read(name, index)

    def preempt(self, mask, axi_errors=(), line_errors=()):
        result = CommandResult(self.commands, OP_PREEMPT, mask, done_event(OP_PREEMPT, mask))
        result.maps_before = (list(self.maps[RF]), list(self.maps[SP]))
        waves = mask_bits(mask, WAVE_SLOTS)
        order = {}
        table_reads = []
        for wave in waves:
            masks = (self.owned_mask(RF, wave), self.owned_mask(SP, wave))
            state = self.state_entry(self.wave_state, wave)
            table_reads.append((TABLE_WAVE, wave, wave))
            barrier = 0
            if state & STATE_BARRIER_VALID and self.table_errors(TABLE_WAVE, wave) < 2:
                barrier = self.state_entry(self.barrier_state, state & 0x1F)
                table_reads.append((TABLE_BARRIER, state & 0x1F, wave))
            start = self.record_beat(wave)
            header = Beat("header", wave, header=(masks[RF], masks[SP], state, barrier))
            result.writes[start] = header
            offset = 1
            order[wave] = []
            for space in (RF, SP):
                for granule in mask_bits(masks[space]):
                    first = start + offset
                    beats = GRANULE_BEATS[space]
                    for index in range(beats):
                        if space == RF:
                            line = GRANULE_LINES * granule + index // 2
                            beat = Beat("rf", wave, RF, granule, self.lines[RF][line], index % 2)
                        else:
                            line = GRANULE_LINES * granule + index
                            beat = Beat("sp", wave, SP, granule, self.lines[SP][line])
                        if beat.tag is None:
                            raise ModelError(f"space {space} line {line} is unknown")
                        result.writes[first + index] = beat
                    order[wave].append((space, granule))
                    offset += beats
            for space, granule in order[wave]:
                result.frees.append(free_event(space, granule, wave))

        # An uncorrectable state entry halts its engine before the header, so nothing of that wave is written.
        failing = self._first_table_error(table_reads)
        error = None
        if failing is not None:
            error_wave = failing[2]
            error = (CAUSE_TABLE_ECC, error_wave, None)
            for address in [address for address, beat in result.writes.items() if beat.wave == error_wave]:
                del result.writes[address]
            result.frees = [event for event in result.frees if (event >> 40) & 0x1F != error_wave]
            save_armed = self.err_inject & INJECT_ARMED and not self.err_inject & INJECT_RESTORE
            if any(self.staging_flips[False]) or save_armed:
                raise ModelError("a staging injection waits for a header that a table error holds back")

        # injected staging error on the first line written, the header of the lowest wave
        flips = self._take_injection(restore=False) if waves and error is None else None
        if flips is not None:
            if len(waves) != 1:
                raise ModelError("save injection needs exactly one wave to name the line")
            if flips == 1:
                self.ecc_corrected = min(self.ecc_corrected + 1, 0xFFFF)
            elif flips == 2:
                self.ecc_uncorrected = min(self.ecc_uncorrected + 1, 0xFFFF)
                start = self.record_beat(waves[0])
                result.bad_beats.add(start)
                error = (CAUSE_SAVE_ECC, waves[0], None)

        stops = {}
        if line_errors:
            if error is not None or flips is not None:
                raise ModelError("named lines take flips only in a command without another error or injection")
            failing = self._line_errors(result.writes, line_errors)
            if failing:
                result.bad_beats.update(failing)
                failing_waves = self._failing_waves(result, result.writes, failing)
                error = (CAUSE_SAVE_ECC, failing_waves[0], None)
                for address in sorted(failing):
                    stops.setdefault(result.writes[address].wave, result.writes[address])

        for channel, beat_address, response in axi_errors:
            if channel != "b":
                raise ModelError("a preempt reads nothing, so only B errors apply")
            if beat_address not in result.writes:
                raise ModelError(f"B error at beat {beat_address:#x} is outside every record")
            if error is not None:
                raise ModelError("one error per command")
            beat = result.writes[beat_address]
            cause = CAUSE_WRITE_SLVERR if response == RESP_SLVERR else CAUSE_WRITE_DECERR
            error = (cause, beat.wave, beat)

        self._count_engine_reads(table_reads, error, failing)
        if error is None:
            for wave in waves:
                for space, granule in order[wave]:
                    self.maps[space][granule] &= ~MAP_ALLOCATED
            for address, beat in result.writes.items():
                self.memory[address] = beat
            return result

        cause, error_wave, error_beat = error
        result.error = True
        result.cause = cause
        result.end_event = error_event(OP_PREEMPT, cause, event_wave(cause, error_wave), mask)

        # Responses of one ID arrive in order, so nothing of a failing wave from its failing beat on is freed.
        # A failing line stops its own wave whether or not its error was detected first.
        if not stops:
            stops[error_wave] = error_beat
        for wave in waves:
            for space, granule in order[wave]:
                if wave in stops:
                    stop = stops[wave]
                    if stop is None or stop.kind == "header":
                        break
                    if (space, granule) == (stop.space, stop.granule):
                        break
                result.free_candidates.add((space, granule))
        for wave in waves:
            for space, granule in order[wave]:
                if (space, granule) in result.free_candidates:
                    self.maps[space][granule] = None
        for address in result.writes:
            self.memory[address] = None
        return result

    def resume(self, mask, axi_errors=(), line_errors=()):
        result = CommandResult(self.commands, OP_RESUME, mask, done_event(OP_RESUME, mask))
        result.maps_before = (list(self.maps[RF]), list(self.maps[SP]))
        waves = mask_bits(mask, WAVE_SLOTS)
        error = None
        failing = None
        table_reads = []
        new_lines = []
        new_states = []
        for wave in waves:
            start = self.record_beat(wave)
            header = self.memory.get(start)
            if header is None or header.kind != "header":
                raise ModelError(f"no saved header at beat {start:#x} for wave {wave}")
            result.reads[start] = header
            rf_mask, sp_mask, state, barrier = header.header
            new_states.append((wave, state, barrier))
            offset = 1
            sequence = [0, 0]
            stopped = False
            for space, space_mask in ((RF, rf_mask), (SP, sp_mask)):
                for granule in mask_bits(space_mask):
                    beats = GRANULE_BEATS[space]
                    first = start + offset
                    offset += beats
                    entry = self.reloc[space][granule]
                    if entry is None:
                        raise ModelError(f"relocation entry {granule} of space {space} is unknown")
                    uncorrectable = False
                    if not stopped:
                        read = (RELOC_TABLES[space], granule, wave)
                        table_reads.append(read)
                        uncorrectable = self.table_errors(RELOC_TABLES[space], granule) >= 2
                        if uncorrectable and failing is None:
                            failing = read
                    if stopped or uncorrectable or not entry & RELOC_VALID:
                        if not stopped and error is None:
                            error = (CAUSE_TABLE_ECC if uncorrectable else CAUSE_RELOCATION, wave)
                        stopped = True
                        result.forbidden_reads.update(range(first, first + beats))
                        continue
                    target = entry & 0x3F
                    for index in range(beats):
                        beat = self.memory.get(first + index)
                        if beat is None or beat.kind not in ("rf", "sp") or beat.space != space:
                            raise ModelError(f"no saved data at beat {first + index:#x}")
                        result.reads[first + index] = beat
                    for line in range(GRANULE_LINES):
                        if space == RF:
                            halves = (self.memory[first + 2 * line], self.memory[first + 2 * line + 1])
                            if halves[0].tag != halves[1].tag or halves[0].half != 0 or halves[1].half != 1:
                                raise ModelError(f"halves of record line at {first + 2 * line:#x} disagree")
                            tag = halves[0].tag
                            last = first + 2 * line + 1
                        else:
                            tag = self.memory[first + line].tag
                            last = first + line
                        destination = GRANULE_LINES * target + line
                        result.lines.append(LineWrite(space, destination, tag, wave, sequence[space], last))
                        sequence[space] += 1
                        new_lines.append((space, destination, tag))

        flips = self._take_injection(restore=True) if result.lines else None
        if flips is not None:
            if len(waves) != 1:
                raise ModelError("restore injection needs exactly one wave with data to name the line")
            if flips == 1:
                self.ecc_corrected = min(self.ecc_corrected + 1, 0xFFFF)
            elif flips == 2:
                self.ecc_uncorrected = min(self.ecc_uncorrected + 1, 0xFFFF)
                if error is None:
                    error = (CAUSE_RESTORE_ECC, waves[0])

        failing_waves = []
        if line_errors:
            if error is not None or flips is not None:
                raise ModelError("named lines take flips only in a command without another error or injection")
            for address, _ in line_errors:
                if address in result.reads and result.reads[address].kind == "header":
                    raise ModelError(f"the header at {address:#x} is not staged")
            failing = self._line_errors(result.reads, line_errors)
            if failing:
                result.bad_reads.update(failing)
                failing_waves = self._failing_waves(result, result.reads, failing)
                error = (CAUSE_RESTORE_ECC, failing_waves[0])

        for channel, beat_address, response in axi_errors:
            if channel != "r":
                raise ModelError("a resume writes nothing, so only R errors apply")
            beat = result.reads.get(beat_address)
            if beat is None or beat.kind == "header":
                raise ModelError(f"R error at beat {beat_address:#x} must fall on record data")
            if error is not None:
                raise ModelError("one error per command")
            cause = CAUSE_READ_SLVERR if response == RESP_SLVERR else CAUSE_READ_DECERR
            error = (cause, beat.wave)

        # every state entry of a resumed wave is written whole, with new check bits
        self._count_engine_reads(table_reads, error, failing)
        for wave, state, barrier in new_states:
            self._state_written(TABLE_WAVE, wave)
            if state & STATE_BARRIER_VALID:
                self._state_written(TABLE_BARRIER, state & 0x1F)

        if error is None:
            for wave, state, barrier in new_states:
                self.set_state(self.wave_state, wave, state)
                if state & STATE_BARRIER_VALID:
                    self.set_state(self.barrier_state, state & 0x1F, barrier)
            for space, destination, tag in new_lines:
                self.lines[space][destination] = tag
            return result

        # A failing wave's header was read and its state written before any of its data, and so was that of every
        # wave with a failing line.
        cause, error_wave = error
        result.error = True
        result.cause = cause
        result.end_event = error_event(OP_RESUME, cause, event_wave(cause, error_wave), mask)
        for wave, state, barrier in new_states:
            known = wave == error_wave or wave in failing_waves
            self.set_state(self.wave_state, wave, state if known else None)
            if state & STATE_BARRIER_VALID:
                self.set_state(self.barrier_state, state & 0x1F, barrier if known else None)
        for line in result.lines:
            self.lines[line.space][line.line] = None
        return result

    def snapshot(self):
        return copy.deepcopy(self)


# RESTORE BEAT TIMING
# ERR_INJECT as the ports see it on restore. A write stands from the cycle of its reg_ack, and the line of a beat
# takes the value that stands in the cycle of its transfer, so of a write and a beat in one cycle the write comes
# first. A read returns the register of the cycle before its acknowledge, and a flip taken by the beat of cycle h
# clears bit 31 from cycle h + 3, unless a write comes first.
CLEAR_DELAY = 3


@dataclasses.dataclass(frozen=True)
class InjectEvent:
    cycle: int
    kind: str                  # write, beat or read
    value: int = 0             # the value written, or the beat's address
    header: bool = False


# Returns the flips that the beats take, as (cycle, beat address, lane, mask), and each read's (cycle, value).
def replay_restore_injections(events):
    model = RockfishPce()
    standing = 0
    clear_from = None
    flips = []
    reads = []
    order = {"write": 0, "beat": 1, "read": 2}
    unknown = sorted({event.kind for event in events} - set(order))
    if unknown:
        raise ModelError(f"unknown events {unknown}")
    for event in sorted(events, key=lambda item: (item.cycle, order[item.kind])):
        if event.kind == "write":
            model.reg_write(REG_ERR_INJECT, event.value)
            standing = model.err_inject
            clear_from = None
        elif event.kind == "beat":
            flip = None if event.header else model.take_flip(restore=True)
            if flip is not None:
                flips.append((event.cycle, event.value) + flip)
                clear_from = event.cycle + CLEAR_DELAY
        else:
            value = standing
            if clear_from is not None and clear_from <= event.cycle - 1:
                value &= ~INJECT_ARMED
            reads.append((event.cycle, value))
    return flips, reads


def record_bytes(rf_granules, sp_granules):
    return BEAT_BYTES * (1 + GRANULE_BEATS[RF] * rf_granules + GRANULE_BEATS[SP] * sp_granules)
