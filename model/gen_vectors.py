import argparse
import os
import random
import sys

from rockfish_pce_model import (
    BARRIERS, GRANULES, MAP_ALLOCATED, OP_PREEMPT, OP_RESUME, RELOC_VALID, REG_BARRIER,
    REG_BASE_HI, REG_BASE_LO, REG_ECC_CORRECTED, REG_ECC_UNCORRECTED, REG_ERR_INJECT, REG_ID,
    REG_PITCH, REG_RELOC_RF, REG_RELOC_SP, REG_RF_MAP, REG_SP_MAP, REG_STATUS, REG_WAVE,
    RESP_DECERR, RESP_SLVERR, RF, SP, STATE_MASK, WAVE_SLOTS, command_word, record_bytes,
    INJECT_ARMED, INJECT_SECOND, TABLE_BARRIER, TABLE_RELOC_RF, TABLE_RELOC_SP, TABLE_WAVE,
)
from rockfish_pce_program import CHECK_LANE, WORKLOAD_KNOBS, Program

OUTPUT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "vectors")
SOURCE = "model/gen_vectors.py"

SAVE_CYCLES_LIMIT = 3150
RESTORE_LATENCY_LIMIT = 8

RANDOM_KNOBS = {
    "rf_rreq_ready_pct": 60, "rf_wreq_ready_pct": 70, "rf_latency_min": 1, "rf_latency_max": 6,
    "sp_rreq_ready_pct": 65, "sp_wreq_ready_pct": 75, "sp_latency_min": 1, "sp_latency_max": 5,
    "aw_ready_pct": 60, "w_ready_pct": 70, "ar_ready_pct": 55,
    "r_latency_min": 4, "r_latency_max": 40, "r_gap_pct": 25,
    "b_latency_min": 1, "b_latency_max": 60, "reorder": 1, "exokay_pct": 10,
    "cmd_rsp_ready_pct": 40, "cmd_gap_pct": 50,
}


# TABLE SET-UP

def write_config(prog, base, pitch):
    prog.reg_write(REG_BASE_LO, base & 0xFFFFFFFF)
    prog.reg_write(REG_BASE_HI, base >> 32)
    prog.reg_write(REG_PITCH, pitch)


# Granules that no wave owns still get an owner, without the allocated bit, so the scan must test both.
def allocation(rng, owners, holes=()):
    values = []
    for granule in range(GRANULES):
        if granule in owners:
            values.append(MAP_ALLOCATED | owners[granule])
        elif granule in holes:
            values.append(holes[granule])
        else:
            values.append(rng.randrange(WAVE_SLOTS))
    return values


def write_maps(prog, rf_values, sp_values):
    for granule in range(GRANULES):
        prog.reg_write(REG_RF_MAP + 4 * granule, rf_values[granule])
    for granule in range(GRANULES):
        prog.reg_write(REG_SP_MAP + 4 * granule, sp_values[granule])


# Bits 20:6 of every entry carry junk, which the block must ignore.
def write_relocation(prog, rng, space, targets, invalid=()):
    register = REG_RELOC_RF if space == RF else REG_RELOC_SP
    for granule in range(GRANULES):
        junk = rng.randrange(1 << 15) << 6
        if granule in targets and granule not in invalid:
            value = RELOC_VALID | junk | targets[granule]
        else:
            value = junk | rng.randrange(GRANULES)
        prog.reg_write(register + 4 * granule, value)


def random_state(rng, barrier_valid):
    value = rng.randrange(1 << 39)
    value &= ~(1 << 5)
    if barrier_valid:
        value |= 1 << 5
    return value & STATE_MASK


def write_states(prog, rng, waves=range(WAVE_SLOTS), barriers=range(BARRIERS)):
    for wave in waves:
        value = random_state(rng, rng.random() < 0.6)
        prog.reg_write(REG_WAVE + 8 * wave, value & 0xFFFFFFFF)
        prog.reg_write(REG_WAVE + 8 * wave + 4, value >> 32)
    for barrier in barriers:
        value = rng.randrange(1 << 39)
        prog.reg_write(REG_BARRIER + 8 * barrier, value & 0xFFFFFFFF)
        prog.reg_write(REG_BARRIER + 8 * barrier + 4, value >> 32)


def check_states(prog, waves, barriers=range(BARRIERS)):
    for wave in waves:
        prog.reg_read(REG_WAVE + 8 * wave)
        prog.reg_read(REG_WAVE + 8 * wave + 4)
    for barrier in barriers:
        if prog.model.state_known(prog.model.barrier_state, barrier):
            prog.reg_read(REG_BARRIER + 8 * barrier)
            prog.reg_read(REG_BARRIER + 8 * barrier + 4)


# Write every table entry once after power-up and then clear the error counters, because the first
# writes meet entries of arbitrary content.
def initialize_tables(prog, rng):
    for space in (RF, SP):
        write_relocation(prog, rng, space, {})
    write_states(prog, rng)
    prog.reg_write(REG_ECC_CORRECTED, 0)
    prog.reg_write(REG_ECC_UNCORRECTED, 0)


def check_counters(prog):
    prog.reg_read(REG_ECC_CORRECTED)
    prog.reg_read(REG_ECC_UNCORRECTED)
    prog.reg_expect(REG_STATUS, 0)


def owners_of(assignment):
    owners = {}
    for wave, granules in assignment.items():
        for granule in granules:
            owners[granule] = wave
    return owners


def spread(rng, waves, per_wave, pool=range(GRANULES)):
    granules = list(pool)
    rng.shuffle(granules)
    assignment = {}
    for index, wave in enumerate(waves):
        assignment[wave] = sorted(granules[index * per_wave:(index + 1) * per_wave])
    return assignment


def permutation(rng, granules):
    targets = list(range(GRANULES))
    rng.shuffle(targets)
    return {granule: targets[index] for index, granule in enumerate(sorted(granules))}


def wave_mask(waves):
    mask = 0
    for wave in waves:
        mask |= 1 << wave
    return mask


def save_and_restore(prog, rng, waves, rf_assignment, sp_assignment, epoch, measure=False,
                     relocate=True):
    mask = wave_mask(waves)
    prog.preempt(mask, measure=measure)
    prog.wait()
    prog.check_maps()
    check_counters(prog)

    # scramble everything the resume must put back
    write_states(prog, rng)
    prog.fill(RF, epoch)
    prog.fill(SP, epoch)
    if relocate:
        write_relocation(prog, rng, RF, permutation(rng, owners_of(rf_assignment)))
        write_relocation(prog, rng, SP, permutation(rng, owners_of(sp_assignment)))

    prog.resume(mask, measure=measure)
    prog.wait()
    prog.check_lines(RF)
    prog.check_lines(SP)
    check_states(prog, waves)
    check_counters(prog)
    return mask


# RUNS

WORKLOAD_BASE = 0x00A1_2345_6E40
WORKLOAD_PITCH = 12352 // 64


# The workload's scenario up to its save: 16 waves of 4 register-file and 4 scratchpad granules.
def workload_setup(prog, rng, base, pitch):
    prog.reset(4)
    prog.knobs(**WORKLOAD_KNOBS)
    initialize_tables(prog, rng)
    waves = sorted(rng.sample(range(WAVE_SLOTS), 16))
    rf_assignment = spread(rng, waves, 4)
    sp_assignment = spread(rng, waves, 4)
    assert record_bytes(4, 4) == 12352
    write_config(prog, base, pitch)
    rf_values = allocation(rng, owners_of(rf_assignment))
    sp_values = allocation(rng, owners_of(sp_assignment))
    write_maps(prog, rf_values, sp_values)
    write_states(prog, rng)
    return waves, rf_assignment, sp_assignment, rf_values, sp_values


def workload():
    rng = random.Random(11)
    prog = Program()
    waves, rf_assignment, sp_assignment, _, _ = workload_setup(prog, rng, WORKLOAD_BASE, WORKLOAD_PITCH)
    prog.phase("full save")
    save_and_restore(prog, rng, waves, rf_assignment, sp_assignment, epoch=1, measure=True)
    prog.figures(SAVE_CYCLES_LIMIT, RESTORE_LATENCY_LIMIT)
    prog.end()
    return prog


# SAVE-TIME SWEEP
# Not a bench run of its own: scripts/save_sweep.py writes these programs into the build folder and judges the save
# time itself, so the bench's limit is set out of reach.
SWEEP_SAVE_LIMIT = 1_000_000


# Waves 0 to 15, wave y on granules 4y to 4y+3 of both spaces, and no wave with a barrier.
def contiguous_setup(prog, rng, base, pitch):
    prog.reset(4)
    prog.knobs(**WORKLOAD_KNOBS)
    initialize_tables(prog, rng)
    waves = list(range(16))
    assignment = {wave: list(range(4 * wave, 4 * wave + 4)) for wave in waves}
    write_config(prog, base, pitch)
    values = allocation(rng, owners_of(assignment))
    write_maps(prog, values, values)
    for wave in waves:
        write_entry(prog, REG_WAVE, wave, random_state(rng, False))
    return waves, assignment, assignment, values, values


SWEEP_FAMILIES = {"workload": workload_setup, "contiguous": contiguous_setup}


# One family's save in each layout (BASE, PITCH), each from a reset. The figures need a measured restore, so the
# first wave is resumed once after the first save.
def save_sweep(family, layouts):
    rng = random.Random(11)
    prog = Program()
    setup = SWEEP_FAMILIES[family]
    waves, rf_assignment, sp_assignment, rf_values, sp_values = setup(prog, rng, *layouts[0])
    mask = wave_mask(waves)
    for index, (base, pitch) in enumerate(layouts):
        if index:
            prog.reset(4)

            # Records of earlier layouts are never read again, and dropping them keeps the model's snapshots small.
            prog.model.memory.clear()
            write_config(prog, base, pitch)
            write_maps(prog, rf_values, sp_values)
        prog.phase(f"layout {index}")
        prog.preempt(mask, measure=True)
        prog.wait()
        if index == 0:
            write_relocation(prog, rng, RF, permutation(rng, rf_assignment[waves[0]]))
            write_relocation(prog, rng, SP, permutation(rng, sp_assignment[waves[0]]))
            prog.resume(1 << waves[0], measure=True)
            prog.wait()
        prog.figures(SWEEP_SAVE_LIMIT, RESTORE_LATENCY_LIMIT)
    prog.end()
    return prog


def partial():
    rng = random.Random(23)
    prog = Program()
    prog.reset(4)
    prog.knobs(**WORKLOAD_KNOBS)
    initialize_tables(prog, rng)
    rf_assignment = {3: [0, 17, 63], 7: [], 8: list(range(1, 11)), 12: [], 20: [30, 45], 31: [20]}
    sp_assignment = {3: [5, 40], 7: [], 8: [], 12: list(range(0, 17)), 20: [50, 63], 31: [21]}
    others_rf = {11: 5, 12: 5}
    others_sp = {1: 5, 2: 5}
    rf_holes = {40: 3, 33: 7, 41: 20}
    sp_holes = {41: 3, 33: 7, 42: 31}
    rf_values = allocation(rng, {**owners_of(rf_assignment), **others_rf}, rf_holes)
    sp_values = allocation(rng, {**owners_of(sp_assignment), **others_sp}, sp_holes)
    waves = sorted(rf_assignment)

    # records off 4 KB boundaries, with rf data starting at odd and even beats of a page
    write_config(prog, 0x0000_7654_3FC0, 613)
    write_maps(prog, rf_values, sp_values)
    write_states(prog, rng)
    mask = wave_mask(waves)
    prog.preempt(mask)
    prog.wait()
    prog.check_maps()
    check_counters(prog)

    # granules of each wave land far apart
    write_states(prog, rng)
    prog.fill(RF, 1)
    prog.fill(SP, 1)
    rf_targets = scattered(rng, owners_of(rf_assignment))
    sp_targets = scattered(rng, owners_of(sp_assignment))
    write_relocation(prog, rng, RF, rf_targets)
    write_relocation(prog, rng, SP, sp_targets)
    prog.resume(mask)
    prog.wait()
    prog.check_lines(RF)
    prog.check_lines(SP)
    check_states(prog, waves)
    check_counters(prog)

    # the same records again, to other places, with the waves resumed one command each
    prog.fill(RF, 2)
    prog.fill(SP, 2)
    write_relocation(prog, rng, RF, scattered(rng, owners_of(rf_assignment)))
    write_relocation(prog, rng, SP, scattered(rng, owners_of(sp_assignment)))
    for wave in waves:
        prog.resume(1 << wave)
    prog.wait()
    prog.check_lines(RF)
    prog.check_lines(SP)
    prog.end()
    return prog


def scattered(rng, owners):
    granules = sorted(owners)
    targets = rng.sample(range(GRANULES), len(granules))
    targets.sort(key=lambda target: (target * 37) % GRANULES)
    return dict(zip(granules, targets))


def split_line():
    rng = random.Random(31)
    prog = Program()
    prog.reset(4)
    prog.knobs(**WORKLOAD_KNOBS)
    initialize_tables(prog, rng)
    waves = [2, 5, 6, 9, 13, 14, 22, 29]
    rf_assignment = spread(rng, waves, 6, range(48))
    sp_assignment = spread(rng, waves, 3, range(24))
    rf_values = allocation(rng, owners_of(rf_assignment))
    sp_values = allocation(rng, owners_of(sp_assignment))

    # an even record start puts the halves of some rf lines on both sides of a 4 KB boundary
    write_config(prog, 0x0000_0040_0000, 322)
    write_maps(prog, rf_values, sp_values)
    write_states(prog, rng)
    prog.knobs(aw_ready_pct=70, ar_ready_pct=70, reorder=1, b_latency_min=2, b_latency_max=30)
    save_and_restore(prog, rng, waves, rf_assignment, sp_assignment, epoch=1)

    # page offsets of every record start, odd ones included
    write_config(prog, 0x0000_0040_0000 + 64 * 63, 257 + 3 * 16 + 1)
    write_maps(prog, rf_values, sp_values)
    prog.knobs(rf_rreq_ready_pct=80, sp_rreq_ready_pct=80, w_ready_pct=80, r_gap_pct=10)
    save_and_restore(prog, rng, waves, rf_assignment, sp_assignment, epoch=2)
    prog.end()
    return prog


def big_record():
    rng = random.Random(37)
    prog = Program()
    prog.reset(4)
    prog.knobs(**WORKLOAD_KNOBS)
    initialize_tables(prog, rng)
    rf_granules = list(range(GRANULES))
    sp_granules = list(range(GRANULES))
    rng.shuffle(rf_granules)
    rng.shuffle(sp_granules)
    rf_assignment = {9: sorted(rf_granules[:32]), 10: sorted(rf_granules[32:40])}
    sp_assignment = {9: sorted(sp_granules[:32]), 10: sorted(sp_granules[32:40])}
    others_rf = {granule: 11 for granule in rf_granules[40:]}
    others_sp = {granule: 11 for granule in sp_granules[40:]}
    rf_values = allocation(rng, {**owners_of(rf_assignment), **others_rf})
    sp_values = allocation(rng, {**owners_of(sp_assignment), **others_sp})
    big = record_bytes(32, 32)
    assert big > 65536

    # the pitch just above the big record, so the neighbour starts where it ends
    pitch = big // 64 + 64
    write_config(prog, 0x0003_0000_1000, pitch)
    write_maps(prog, rf_values, sp_values)
    write_states(prog, rng)
    prog.knobs(r_latency_min=10, r_latency_max=30, b_latency_min=4, b_latency_max=20)
    save_and_restore(prog, rng, [9, 10], rf_assignment, sp_assignment, epoch=1)
    prog.end()
    return prog


def backpressure():
    rng = random.Random(41)
    prog = Program()
    prog.reset(4)
    prog.knobs(**WORKLOAD_KNOBS)
    initialize_tables(prog, rng)
    waves = [0, 4, 7, 11, 18, 31]
    rf_assignment = {0: [3, 9, 10, 40], 4: [1, 2], 7: [60, 61, 62, 63, 12], 11: [20],
                     18: [30, 31, 32], 31: [50, 5]}
    sp_assignment = {0: [0, 1], 4: [33, 34, 35, 36], 7: [8], 11: [9, 10, 11], 18: [], 31: [62, 63, 2]}
    rf_values = allocation(rng, owners_of(rf_assignment))
    sp_values = allocation(rng, owners_of(sp_assignment))
    write_config(prog, 0x0000_1000_0FC0, 333)
    write_maps(prog, rf_values, sp_values)
    write_states(prog, rng)

    # random backpressure and latency on every port
    prog.phase("random ports")
    prog.knobs(**RANDOM_KNOBS)
    save_and_restore(prog, rng, waves, rf_assignment, sp_assignment, epoch=1)
    mask = wave_mask(waves)

    # starved ports fill the save buffer, the AW queue and the event queue
    prog.phase("starved save")
    write_maps(prog, rf_values, sp_values)
    prog.knobs(**WORKLOAD_KNOBS)
    prog.knobs(w_ready_pct=6, aw_ready_pct=25, cmd_rsp_ready_pct=3, b_latency_min=1, b_latency_max=90, reorder=1)
    prog.preempt(mask)
    prog.wait()
    prog.check_maps()
    check_counters(prog)

    # a starved AW channel with W free fills the AW queue ahead of the W lengths
    prog.phase("starved AW")
    write_maps(prog, rf_values, sp_values)
    prog.knobs(**WORKLOAD_KNOBS)
    prog.knobs(aw_ready_pct=4)
    prog.preempt(mask)
    prog.wait()
    prog.check_maps()

    # slow write responses keep many granules of each engine waiting to be freed
    prog.phase("slow responses")
    write_maps(prog, rf_values, sp_values)
    prog.knobs(**WORKLOAD_KNOBS)
    prog.knobs(b_latency_min=150, b_latency_max=450, reorder=1)
    prog.preempt(mask)
    prog.wait()
    prog.check_maps()

    # a starved AR channel alone
    prog.phase("starved AR")
    prog.knobs(**WORKLOAD_KNOBS)
    prog.knobs(ar_ready_pct=4)
    restore_again(prog, rng, mask, rf_assignment, sp_assignment, 8)

    # many one-beat header bursts fill the W length queue and the read tag queue
    prog.phase("header flood")
    flood = wave_mask(range(4, 28))
    write_maps(prog, [0] * GRANULES, [0] * GRANULES)
    prog.knobs(**WORKLOAD_KNOBS)
    prog.knobs(w_ready_pct=3)
    prog.preempt(flood)
    prog.wait()
    write_states(prog, rng)
    prog.knobs(**WORKLOAD_KNOBS)
    prog.knobs(r_latency_min=250, r_latency_max=300)
    prog.resume(flood)
    prog.wait()
    check_states(prog, range(4, 28))

    # starved reads and writes on the restore side
    prog.phase("starved resume")
    prog.knobs(**WORKLOAD_KNOBS)
    prog.knobs(ar_ready_pct=8, rf_wreq_ready_pct=30, sp_wreq_ready_pct=20, cmd_rsp_ready_pct=10)
    restore_again(prog, rng, mask, rf_assignment, sp_assignment, 7)

    # full-rate restores with one-cycle drops of the write-port readies
    for epoch, (rf_period, sp_period) in enumerate(((3, 5), (2, 7), (4, 2)), start=2):
        prog.phase("ready drops")
        prog.knobs(**WORKLOAD_KNOBS)
        prog.knobs(rf_wreq_drop_period=rf_period, sp_wreq_drop_period=sp_period)
        restore_again(prog, rng, mask, rf_assignment, sp_assignment, epoch)

    # a write-port stall longer than the read latency fills the restore buffer
    prog.phase("full buffer")
    prog.knobs(**WORKLOAD_KNOBS)
    prog.hold("rf_wreq_ready", 24, 400)
    prog.hold("sp_wreq_ready", 12, 450)
    restore_again(prog, rng, mask, rf_assignment, sp_assignment, 5)

    prog.phase("random again")
    prog.knobs(**RANDOM_KNOBS)
    prog.knobs(rf_wreq_drop_period=3, sp_wreq_drop_period=2)
    restore_again(prog, rng, mask, rf_assignment, sp_assignment, 6)
    prog.end()
    return prog


def restore_again(prog, rng, mask, rf_assignment, sp_assignment, epoch):
    prog.fill(RF, epoch)
    prog.fill(SP, epoch)
    write_relocation(prog, rng, RF, permutation(rng, owners_of(rf_assignment)))
    write_relocation(prog, rng, SP, permutation(rng, owners_of(sp_assignment)))
    prog.resume(mask)
    prog.wait()
    prog.check_lines(RF)
    prog.check_lines(SP)
    check_counters(prog)


def stall_read():
    rng = random.Random(43)
    prog = Program()
    prog.reset(4)
    prog.knobs(**WORKLOAD_KNOBS)
    initialize_tables(prog, rng)
    rf_assignment = {6: [4, 5, 6, 7], 21: [8, 9]}
    sp_assignment = {6: [10, 11, 12, 13], 21: [14]}
    write_config(prog, 0x0000_0002_0000, 200)
    rf_values = allocation(rng, owners_of(rf_assignment))
    sp_values = allocation(rng, owners_of(sp_assignment))
    write_maps(prog, rf_values, sp_values)
    write_states(prog, rng)

    # scratchpad reads stop for 300 cycles in the middle of a granule
    prog.hold("sp_rreq_ready", 21, 300)
    prog.hold("rf_rreq_ready", 70, 300)
    save_and_restore(prog, rng, [6, 21], rf_assignment, sp_assignment, epoch=1)

    # the same with one wave, where the stalled granule is the only one in flight
    write_maps(prog, rf_values, sp_values)
    prog.hold("sp_rreq_ready", 5, 300)
    prog.preempt(1 << 6)
    prog.wait()
    prog.check_maps()
    check_counters(prog)
    prog.end()
    return prog


def axi_error():
    rng = random.Random(47)
    prog = Program()
    prog.reset(4)
    prog.knobs(**WORKLOAD_KNOBS)
    initialize_tables(prog, rng)
    waves = [1, 2, 3, 4, 5]
    rf_assignment = spread(rng, waves, 4, range(20))
    sp_assignment = spread(rng, waves, 2, range(10))
    rf_values = allocation(rng, owners_of(rf_assignment))
    sp_values = allocation(rng, owners_of(sp_assignment))
    write_config(prog, 0x0000_0800_0000, 170)
    write_maps(prog, rf_values, sp_values)
    write_states(prog, rng)
    mask = wave_mask(waves)
    prog.knobs(b_latency_min=4, b_latency_max=24, reorder=1)

    def record_beat(wave, offset):
        return prog.model.record_beat(wave) + offset

    # write responses with errors
    for wave, offset, response in ((2, 1 + 32 + 5, RESP_SLVERR), (4, 1 + 4 * 32 + 16 + 3, RESP_DECERR),
                                   (1, 0, RESP_SLVERR)):
        prog.phase("B error")
        prog.preempt(mask, axi_errors=[("b", record_beat(wave, offset), response)])
        prog.wait()
        prog.check_maps()
        prog.reg_expect(REG_STATUS, 0)
        write_maps(prog, rf_values, sp_values)

    # a clean save after the errors
    prog.phase("clean save")
    prog.preempt(mask)
    prog.wait()
    prog.check_maps()
    check_counters(prog)
    prog.fill(RF, 1)
    prog.fill(SP, 1)
    write_relocation(prog, rng, RF, permutation(rng, owners_of(rf_assignment)))
    write_relocation(prog, rng, SP, permutation(rng, owners_of(sp_assignment)))

    # read data with errors, while other engines have bursts partly read
    for wave, offset, response in ((1, 1 + 2 * 16 + 7, RESP_SLVERR), (3, 1 + 4 * 32 + 2, RESP_DECERR),
                                   (5, 1 + 31, RESP_SLVERR)):
        prog.phase("R error")
        prog.knobs(r_latency_min=16, r_latency_max=16 + 8 * wave, r_gap_pct=5 * wave)
        write_states(prog, rng)
        prog.resume(mask, axi_errors=[("r", record_beat(wave, offset), response)])
        prog.wait()
        prog.reg_expect(REG_STATUS, 0)
        check_states(prog, [wave], barriers=[])

    # a clean restore after the errors
    prog.phase("clean restore")
    prog.knobs(**WORKLOAD_KNOBS)
    write_states(prog, rng)
    prog.fill(RF, 2)
    prog.fill(SP, 2)
    prog.resume(mask)
    prog.wait()
    prog.check_lines(RF)
    prog.check_lines(SP)
    check_states(prog, waves)
    check_counters(prog)
    prog.end()
    return prog


def ecc():
    rng = random.Random(53)
    prog = Program()
    prog.reset(4)
    prog.knobs(**WORKLOAD_KNOBS)
    initialize_tables(prog, rng)
    rf_assignment = {10: [7, 8, 9], 17: [30, 31]}
    sp_assignment = {10: [3, 4], 17: [20, 21, 22]}
    rf_values = allocation(rng, owners_of(rf_assignment))
    sp_values = allocation(rng, owners_of(sp_assignment))
    write_config(prog, 0x0000_0000_8000, 120)
    write_maps(prog, rf_values, sp_values)
    write_states(prog, rng)

    def inject(restore, lane, first, second=None):
        value = (1 << 31) | (int(restore) << 30) | (lane << 24) | first
        if second is not None:
            value |= (1 << 22) | (second << 16)
        prog.reg_write(REG_ERR_INJECT, value)
        prog.reg_read(REG_ERR_INJECT)

    # single error in save staging, corrected and counted
    prog.phase("save single")
    inject(False, 3, 17)
    prog.preempt(1 << 10)
    prog.wait()
    prog.reg_read(REG_ERR_INJECT)
    prog.check_maps()
    prog.reg_read(REG_ECC_CORRECTED)
    prog.reg_read(REG_ECC_UNCORRECTED)
    prog.reg_write(REG_ECC_CORRECTED, 0)
    prog.reg_read(REG_ECC_CORRECTED)

    # double error in save staging: zero strobes and cause 5
    prog.phase("save double")
    write_maps(prog, rf_values, sp_values)
    inject(False, 6, 40, 3)
    prog.preempt(1 << 10)
    prog.wait()
    prog.reg_read(REG_ERR_INJECT)
    prog.check_maps()
    prog.reg_read(REG_ECC_UNCORRECTED)
    prog.reg_read(REG_ECC_CORRECTED)
    prog.reg_write(REG_ECC_UNCORRECTED, 0)
    prog.reg_read(REG_ECC_UNCORRECTED)

    # clean saves afterwards
    prog.phase("clean save")
    write_maps(prog, rf_values, sp_values)
    inject(False, 7, 63)
    prog.reg_write(REG_ERR_INJECT, 0)
    prog.reg_read(REG_ERR_INJECT)
    prog.preempt((1 << 10) | (1 << 17))
    prog.wait()
    prog.check_maps()
    check_counters(prog)

    # single error in restore staging
    prog.phase("restore single")
    write_states(prog, rng)
    prog.fill(RF, 1)
    prog.fill(SP, 1)
    write_relocation(prog, rng, RF, permutation(rng, owners_of(rf_assignment)))
    write_relocation(prog, rng, SP, permutation(rng, owners_of(sp_assignment)))
    inject(True, 1, 60)
    prog.resume(1 << 10)
    prog.wait()
    prog.reg_read(REG_ERR_INJECT)
    prog.check_lines(RF)
    prog.check_lines(SP)
    check_states(prog, [10])
    prog.reg_read(REG_ECC_CORRECTED)
    prog.reg_read(REG_ECC_UNCORRECTED)

    # double error in restore staging: cause 6
    prog.phase("restore double")
    inject(True, 0, 0, 63)
    prog.resume(1 << 17)
    prog.wait()
    prog.reg_read(REG_ERR_INJECT)
    prog.reg_read(REG_ECC_UNCORRECTED)
    prog.reg_read(REG_ECC_CORRECTED)
    check_states(prog, [17], barriers=[])

    # a clean restore afterwards
    prog.phase("clean restore")
    prog.reg_write(REG_ECC_CORRECTED, 0)
    prog.reg_write(REG_ECC_UNCORRECTED, 0)
    prog.fill(RF, 2)
    prog.fill(SP, 2)
    prog.resume((1 << 10) | (1 << 17))
    prog.wait()
    prog.check_lines(RF)
    prog.check_lines(SP)
    check_counters(prog)

    # a double error in each lane of each buffer, so every lane's injection and decode are used
    prog.phase("lane doubles")
    write_maps(prog, [0] * GRANULES, [0] * GRANULES)
    for lane in range(8):
        inject(False, lane, (9 * lane + 5) % 64, (13 * lane + 40) % 64)
        prog.preempt(1 << 29)
        prog.wait()
        prog.reg_read(REG_ERR_INJECT)
        prog.reg_read(REG_ECC_UNCORRECTED)
    for lane in range(8):
        inject(True, lane, (11 * lane + 2) % 64, (7 * lane + 33) % 64)
        prog.resume(1 << 10)
        prog.wait()
        prog.reg_read(REG_ERR_INJECT)
        prog.reg_read(REG_ECC_UNCORRECTED)
    prog.reg_read(REG_ECC_CORRECTED)

    # single errors on every bit of every lane, armed again as soon as a line takes the last one
    prog.phase("single sweep")
    waves = list(range(20, 28))
    rf_sweep = spread(rng, waves, 4)
    sp_sweep = spread(rng, waves, 4)
    write_config(prog, 0x0000_0010_0000, 12352 // 64)
    write_maps(prog, allocation(rng, owners_of(rf_sweep)), allocation(rng, owners_of(sp_sweep)))
    write_states(prog, rng)
    prog.fill(RF, 5)
    prog.fill(SP, 5)
    prog.reg_write(REG_ECC_CORRECTED, 0)
    prog.reg_write(REG_ECC_UNCORRECTED, 0)
    prog.knobs(rf_rreq_ready_pct=5, sp_rreq_ready_pct=5)
    prog.preempt(wave_mask(waves))
    for bit in range(64):
        for lane in range(8):
            prog.inject_single_during_command(False, lane, bit)
    prog.wait()
    prog.check_maps()
    prog.reg_read(REG_ECC_CORRECTED)
    prog.reg_read(REG_ECC_UNCORRECTED)

    prog.knobs(**WORKLOAD_KNOBS)
    prog.knobs(r_gap_pct=92)
    prog.fill(RF, 3)
    prog.fill(SP, 3)
    write_states(prog, rng)
    write_relocation(prog, rng, RF, permutation(rng, owners_of(rf_sweep)))
    write_relocation(prog, rng, SP, permutation(rng, owners_of(sp_sweep)))
    prog.reg_write(REG_ECC_CORRECTED, 0)
    prog.resume(wave_mask(waves))
    for bit in range(64):
        for lane in range(8):
            prog.inject_single_during_command(True, lane, bit)
    prog.wait()
    prog.check_lines(RF)
    prog.check_lines(SP)
    check_states(prog, waves)
    prog.reg_read(REG_ECC_CORRECTED)
    prog.reg_read(REG_ECC_UNCORRECTED)

    table_errors(prog, rng)
    check_bit_errors(prog, rng)
    failing_lines_of_two_waves(prog, rng)
    late_table_error(prog, rng)
    prog.end()
    return prog


def write_entry(prog, table, index, value):
    prog.reg_write(table + 8 * index, value & 0xFFFFFFFF)
    prog.reg_write(table + 8 * index + 4, value >> 32)


# An uncorrectable table entry is counted when the block detects it, and nothing else shows that moment at the
# ports. The first register read that shows the command's count therefore bounds the detection, and the bench holds
# the FREE events and the drain to that bound.
def watch_table_error(prog):
    prog.reg_poll(REG_ECC_UNCORRECTED, 0xFFFF, prog.model.ecc_uncorrected, marks_error=True)


# A save of three waves on two engines, whose third wave's state entry is uncorrectable: its engine reads the entry
# only once it has finished another wave, while the other engine's bursts are in flight.
def late_table_error(prog, rng):
    rf_assignment = {3: [8, 9, 10, 11], 11: [20, 21, 22], 27: [50]}
    sp_assignment = {3: [1], 11: [2, 3], 27: [4]}
    rf_values = allocation(rng, owners_of(rf_assignment))
    sp_values = allocation(rng, owners_of(sp_assignment))
    prog.knobs(**WORKLOAD_KNOBS)
    write_config(prog, 0x0000_0040_0000, 12352 // 64)
    write_maps(prog, rf_values, sp_values)
    write_states(prog, rng)
    prog.fill(RF, 14)
    prog.fill(SP, 14)
    clear_counters(prog)

    prog.phase("late state")
    prog.flip_table(TABLE_WAVE, 27, [6, 30])
    prog.preempt(wave_mask(sorted(rf_assignment)))
    watch_table_error(prog)
    prog.wait()
    prog.check_maps()
    check_counters(prog)
    write_entry(prog, REG_WAVE, 27, random_state(rng, False))


def clear_counters(prog):
    prog.reg_write(REG_ECC_CORRECTED, 0)
    prog.reg_write(REG_ECC_UNCORRECTED, 0)


# Bits of a stored entry are flipped in its macro between commands. Data bits are 21:0 (21 valid) in a relocation
# entry and 38:0 in a state entry, check bits 27:22 and 45:39.
def table_errors(prog, rng):
    prog.knobs(**WORKLOAD_KNOBS)
    rf_assignment = {2: [40, 41, 50], 19: [42, 60], 25: [43]}
    sp_assignment = {2: [30], 19: [31, 32], 25: [33, 34, 35]}
    rf_values = allocation(rng, owners_of(rf_assignment))
    sp_values = allocation(rng, owners_of(sp_assignment))
    waves = sorted(rf_assignment)
    mask = wave_mask(waves)
    write_config(prog, 0x0000_0020_0000, 12352 // 64)
    write_maps(prog, rf_values, sp_values)
    write_states(prog, rng)
    write_entry(prog, REG_WAVE, 2, random_state(rng, True) & ~0x1F | 7)
    write_entry(prog, REG_WAVE, 19, random_state(rng, False))
    write_entry(prog, REG_WAVE, 25, random_state(rng, True) & ~0x1F | 12)
    prog.fill(RF, 6)
    prog.fill(SP, 6)
    clear_counters(prog)

    # single errors in the state entries that a save reads, corrected in its headers and counted once a read
    prog.phase("table single")
    prog.flip_table(TABLE_WAVE, 2, [13])
    prog.flip_table(TABLE_BARRIER, 7, [41])
    prog.flip_table(TABLE_WAVE, 19, [45])
    prog.flip_table(TABLE_WAVE, 25, [38])
    prog.preempt(mask)
    prog.wait()
    prog.check_maps()
    check_counters(prog)

    # The block does not write a corrected entry back, so every register read counts the error again.
    prog.reg_read(REG_WAVE + 8 * 2)
    prog.reg_read(REG_WAVE + 8 * 2 + 4)
    prog.reg_read(REG_BARRIER + 8 * 7 + 4)
    check_counters(prog)

    # single errors in the relocation entries of a resume, valid and target bits among them; the resume writes
    # the state entries whole, which clears their flips
    write_states(prog, rng)
    prog.fill(RF, 7)
    prog.fill(SP, 7)
    write_relocation(prog, rng, RF, permutation(rng, owners_of(rf_assignment)))
    write_relocation(prog, rng, SP, permutation(rng, owners_of(sp_assignment)))
    prog.flip_table(TABLE_RELOC_RF, rf_assignment[2][1], [21])
    prog.flip_table(TABLE_RELOC_RF, rf_assignment[19][0], [0])
    prog.flip_table(TABLE_RELOC_RF, rf_assignment[25][0], [27])
    prog.flip_table(TABLE_RELOC_SP, sp_assignment[19][1], [22])
    prog.flip_table(TABLE_RELOC_SP, sp_assignment[25][2], [5])
    prog.flip_table(TABLE_WAVE, 19, [3])
    prog.flip_table(TABLE_BARRIER, 7, [44])
    clear_counters(prog)
    prog.resume(mask)
    prog.wait()
    prog.check_lines(RF)
    prog.check_lines(SP)
    check_states(prog, waves)
    check_counters(prog)

    # a double error in the state entry of a one-wave save: cause 9 before its header
    prog.phase("state double")
    write_maps(prog, rf_values, sp_values)
    clear_counters(prog)
    prog.flip_table(TABLE_WAVE, 19, [7, 33])
    prog.preempt(1 << 19)
    watch_table_error(prog)
    prog.wait()
    prog.check_maps()
    check_counters(prog)

    # A register read of the entry counts it again. A half write merges the undefined other half, and the
    # write of that half puts the entry right.
    prog.reg_read(REG_WAVE + 8 * 19)
    prog.reg_read(REG_ECC_UNCORRECTED)
    write_entry(prog, REG_WAVE, 19, random_state(rng, False))
    check_states(prog, [19], barriers=[])
    check_counters(prog)
    prog.preempt(1 << 19)
    prog.wait()
    prog.check_maps()

    # two check bits of the barrier entry named by the second wave of a save
    prog.phase("barrier double")
    write_maps(prog, rf_values, sp_values)
    clear_counters(prog)
    prog.flip_table(TABLE_BARRIER, 12, [40, 43])
    prog.preempt(wave_mask([2, 25]))
    watch_table_error(prog)
    prog.wait()
    prog.check_maps()
    check_counters(prog)
    write_entry(prog, REG_BARRIER, 12, rng.randrange(1 << 39))

    # a double error in a relocation entry ends the resume with cause 9, also where it takes the valid bit
    prog.phase("reloc double")
    for space, granule, bits in ((RF, rf_assignment[19][1], [2, 9]), (SP, sp_assignment[19][0], [21, 24])):
        prog.fill(RF, 8)
        prog.fill(SP, 8)
        write_relocation(prog, rng, RF, permutation(rng, owners_of(rf_assignment)))
        write_relocation(prog, rng, SP, permutation(rng, owners_of(sp_assignment)))
        clear_counters(prog)
        prog.flip_table(TABLE_RELOC_RF if space == RF else TABLE_RELOC_SP, granule, bits)
        prog.resume(1 << 19)
        watch_table_error(prog)
        prog.wait()
        check_states(prog, [19], barriers=[])
        check_counters(prog)
    prog.reg_read(REG_RELOC_SP + 4 * sp_assignment[19][0])
    prog.reg_read(REG_ECC_UNCORRECTED)

    # the same resume whole afterwards
    write_relocation(prog, rng, SP, permutation(rng, owners_of(sp_assignment)))
    prog.fill(RF, 9)
    prog.fill(SP, 9)
    prog.resume(1 << 19)
    prog.wait()
    prog.check_lines(RF)
    prog.check_lines(SP)
    check_counters(prog)


# Check bits are flipped in lane C's macros, on the next line written: the header of a one-wave save, or the
# first data line of a one-wave resume. One data bit from ERR_INJECT and one check bit of the same word make a
# double error.
def check_bit_errors(prog, rng):
    rf_assignment = {19: [42, 60]}
    sp_assignment = {19: [31, 32]}
    rf_values = allocation(rng, owners_of(rf_assignment))
    sp_values = allocation(rng, owners_of(sp_assignment))
    prog.knobs(**WORKLOAD_KNOBS)
    clear_counters(prog)

    prog.phase("save check")
    for flips, inject in ((((CHECK_LANE, [5 * 8 + 3]),), None),
                          (((CHECK_LANE, [2 * 8, 2 * 8 + 5]),), None),
                          (((CHECK_LANE, [4 * 8 + 6]),), (4, 9)),
                          (((6, [12]),), None),
                          (((3, [0, 63]),), None)):
        write_maps(prog, rf_values, sp_values)
        if inject is not None:
            arm_injection(prog, False, *inject)
        for lane, bits in flips:
            prog.flip_staging(False, lane, bits)
        prog.preempt(1 << 19)
        prog.wait()
        prog.reg_read(REG_ERR_INJECT)
        prog.check_maps()
        check_counters(prog)

    prog.phase("restore check")
    write_maps(prog, rf_values, sp_values)
    prog.preempt(1 << 19)
    prog.wait()
    for flips, inject in ((((CHECK_LANE, [7 * 8 + 1]),), None),
                          (((CHECK_LANE, [0, 7]),), None),
                          (((CHECK_LANE, [3 * 8 + 2]),), (3, 40)),
                          (((1, [3, 60]),), None),
                          (((5, [33]),), None)):
        prog.fill(RF, 10)
        prog.fill(SP, 10)
        write_relocation(prog, rng, RF, permutation(rng, owners_of(rf_assignment)))
        write_relocation(prog, rng, SP, permutation(rng, owners_of(sp_assignment)))
        if inject is not None:
            arm_injection(prog, True, *inject)
        for lane, bits in flips:
            prog.flip_staging(True, lane, bits)
        prog.resume(1 << 19)
        prog.wait()
        prog.reg_read(REG_ERR_INJECT)
        check_states(prog, [19], barriers=[])
        check_counters(prog)
        if not prog.last_result.error:
            prog.check_lines(RF)
            prog.check_lines(SP)


# Two bits are flipped in one word of a named beat of each of two waves, in the save and restore staging macros. On
# save W is held back until both lines are staged, and on resume the read latency keeps both bursts outstanding
# until the first line arrives, so both lines fail before either is detected. In the grant order of the release RTL
# the higher wave's line comes first in the first command of each pair and the lower wave's in the second. The bench
# takes the order from the ports.
def failing_lines_of_two_waves(prog, rng):
    rf_assignment = {9: [4, 5], 22: [36, 37]}
    sp_assignment = {9: [12], 22: [44]}
    rf_values = allocation(rng, owners_of(rf_assignment))
    sp_values = allocation(rng, owners_of(sp_assignment))
    waves = sorted(rf_assignment)
    mask = wave_mask(waves)
    prog.knobs(**WORKLOAD_KNOBS)
    write_config(prog, 0x0000_0030_0000, 12352 // 64)
    write_states(prog, rng)
    prog.fill(RF, 11)
    prog.fill(SP, 11)
    clear_counters(prog)

    # Beat 0 is the header (lane 6 holds the wave state), beats 1 to 64 the two register-file granules and 65 to 80
    # the scratchpad granule.
    prog.phase("save pair")
    for line_flips in (((22, 0, 6, [7, 41]), (9, 1 + 64 + 4, 5, [0, 30])),
                       ((9, 1 + 20, 6, [13, 62]), (22, 1 + 32 + 20, 1, [33, 34]))):
        write_maps(prog, rf_values, sp_values)
        prog.knobs(w_ready_pct=0)
        prog.preempt(mask, line_flips=line_flips)
        prog.delay(400)
        prog.knobs(w_ready_pct=100)
        prog.wait()
        prog.check_maps()
        check_counters(prog)
        clear_counters(prog)

    write_maps(prog, rf_values, sp_values)
    prog.preempt(mask)
    prog.wait()
    prog.check_maps()

    prog.phase("resume pair")
    for line_flips in (((22, 1 + 5, 3, [2, 50]), (9, 1 + 64 + 3, 6, [11, 12])),
                       ((9, 1 + 5, 0, [40, 45]), (22, 1 + 32 + 3, 7, [1, 63]))):
        prog.fill(RF, 12)
        prog.fill(SP, 12)
        write_relocation(prog, rng, RF, permutation(rng, owners_of(rf_assignment)))
        write_relocation(prog, rng, SP, permutation(rng, owners_of(sp_assignment)))
        prog.knobs(r_latency_min=150, r_latency_max=150)
        prog.resume(mask, line_flips=line_flips)
        prog.wait()
        prog.knobs(**WORKLOAD_KNOBS)
        check_states(prog, waves)
        check_counters(prog)
        clear_counters(prog)

    # the same resume whole afterwards
    prog.fill(RF, 13)
    prog.fill(SP, 13)
    prog.resume(mask)
    prog.wait()
    prog.check_lines(RF)
    prog.check_lines(SP)
    check_states(prog, waves)
    check_counters(prog)


# WAVE OVERLAP
# Not one of sign-off's runs. Write responses come 40 to 60 cycles after their burst, so an engine has taken its next
# wave while the responses and frees of its last one are outstanding. scripts/check_wave_overlap.py reads the port
# trace to confirm that each case met such an overlap.
WAVE_OVERLAP_BASE = 0x0000_0050_07C0
WAVE_OVERLAP_PITCH = 256
WAVE_OVERLAP_RF = {2: [40, 3, 17], 5: [8, 9], 9: [60, 22, 23, 51], 14: [0], 20: [33, 34, 35], 27: [12, 50]}
WAVE_OVERLAP_SP = {2: [6, 7], 5: [19, 41, 42], 9: [30], 14: [1, 2, 3, 63], 20: [10, 11, 12], 27: [55]}


def wave_overlap():
    rng = random.Random(61)
    prog = Program()
    prog.reset(4)
    prog.knobs(**WORKLOAD_KNOBS)
    initialize_tables(prog, rng)
    waves = sorted(WAVE_OVERLAP_RF)
    mask = wave_mask(waves)
    rf_values = allocation(rng, owners_of(WAVE_OVERLAP_RF))
    sp_values = allocation(rng, owners_of(WAVE_OVERLAP_SP))
    write_config(prog, WAVE_OVERLAP_BASE, WAVE_OVERLAP_PITCH)
    write_states(prog, rng)
    prog.knobs(b_latency_min=40, b_latency_max=60)

    # the record's last beat, which the wave's last burst carries
    def last_offset(wave):
        return record_bytes(len(WAVE_OVERLAP_RF[wave]), len(WAVE_OVERLAP_SP[wave])) // 64 - 1

    # frees of a wave after its engine took the next one keep their wave and owner
    for _ in range(2):
        prog.phase("late frees")
        write_maps(prog, rf_values, sp_values)
        prog.preempt(mask)
        prog.wait()
        prog.check_maps()
        check_counters(prog)

    # an error response on the last burst of a wave whose engine has moved on
    for wave, response in ((2, RESP_SLVERR), (9, RESP_DECERR), (5, RESP_SLVERR)):
        prog.phase("late B error")
        write_maps(prog, rf_values, sp_values)
        prog.preempt(mask, axi_errors=[("b", prog.model.record_beat(wave) + last_offset(wave), response)])
        prog.wait()
        prog.check_maps()
        prog.reg_expect(REG_STATUS, 0)

    # an uncorrectable word on the last burst of a wave whose engine has moved on
    for wave, lane, bits in ((5, 3, [5, 44]), (2, 6, [0, 63]), (14, 0, [31, 32])):
        prog.phase("late bad beat")
        write_maps(prog, rf_values, sp_values)
        prog.preempt(mask, line_flips=[(wave, last_offset(wave), lane, bits)])
        prog.wait()
        prog.check_maps()
        check_counters(prog)
        clear_counters(prog)

    prog.phase("clean save")
    write_maps(prog, rf_values, sp_values)
    prog.preempt(mask)
    prog.wait()
    prog.check_maps()
    check_counters(prog)
    prog.end()
    return prog


def arm_injection(prog, restore, lane, first, second=None):
    value = INJECT_ARMED | (int(restore) << 30) | (lane << 24) | first
    if second is not None:
        value |= INJECT_SECOND | (second << 16)
    prog.reg_write(REG_ERR_INJECT, value)


def registers():
    rng = random.Random(59)
    prog = Program()
    prog.reset(4)
    prog.knobs(**WORKLOAD_KNOBS)
    initialize_tables(prog, rng)

    # reset values and the identity
    prog.phase("reset values")
    for address in (REG_ID, REG_STATUS, REG_BASE_LO, REG_BASE_HI, REG_PITCH, REG_ECC_CORRECTED,
                    REG_ECC_UNCORRECTED, REG_ERR_INJECT):
        prog.reg_read(address)
    for granule in range(GRANULES):
        prog.reg_read(REG_RF_MAP + 4 * granule)
        prog.reg_read(REG_SP_MAP + 4 * granule)

    # field widths
    prog.phase("field widths")
    for address in (REG_BASE_LO, REG_BASE_HI, REG_PITCH, REG_RF_MAP + 4 * 9, REG_SP_MAP + 4 * 63,
                    REG_RELOC_RF + 4 * 17, REG_RELOC_SP, REG_WAVE + 8 * 31, REG_WAVE + 8 * 31 + 4,
                    REG_BARRIER + 8 * 4, REG_BARRIER + 8 * 4 + 4):
        prog.reg_write(address, 0xFFFFFFFF)
        prog.reg_read(address)
        prog.reg_write(address, 0)
        prog.reg_read(address)
    prog.reg_write(REG_ERR_INJECT, 0x7FFFFFFF)
    prog.reg_read(REG_ERR_INJECT)
    prog.reg_write(REG_ERR_INJECT, 0)
    prog.reg_read(REG_ERR_INJECT)
    for address in (REG_ID, REG_STATUS, REG_ECC_CORRECTED, REG_ECC_UNCORRECTED):
        prog.reg_write(address, 0xFFFFFFFF)
        prog.reg_read(address)

    # the halves of a 39-bit state entry are written apart
    prog.reg_write(REG_WAVE + 8 * 3, 0x12345678)
    prog.reg_write(REG_WAVE + 8 * 3 + 4, 0x55)
    prog.reg_write(REG_WAVE + 8 * 3, 0x9ABCDEF0)
    prog.reg_read(REG_WAVE + 8 * 3 + 4)
    prog.reg_read(REG_WAVE + 8 * 3)
    prog.reg_write(REG_BARRIER + 8 * 30 + 4, 0x2A)
    prog.reg_write(REG_BARRIER + 8 * 30, 0x0F0F0F0F)
    prog.reg_write(REG_BARRIER + 8 * 30 + 4, 0x15)
    prog.reg_read(REG_BARRIER + 8 * 30)
    prog.reg_read(REG_BARRIER + 8 * 30 + 4)

    # unmapped addresses and the ignored low address bits
    prog.phase("unmapped")
    for address in (0x020, 0x024, 0x0FC, 0x700, 0x7FC, 0x800, 0xA5C, 0xFFC):
        prog.reg_write(address, 0xDEADBEEF)
        prog.reg_read(address)
    prog.reg_write(REG_PITCH | 3, 0x2AB)
    prog.reg_read(REG_PITCH | 2)
    prog.reg_read(REG_PITCH)

    # a request before the acknowledge of the previous one is ignored
    prog.reg_double(REG_ID, REG_PITCH, 0x155)
    prog.reg_read(REG_PITCH)
    prog.reg_double(REG_PITCH, REG_BASE_HI, 0x1234)
    prog.reg_read(REG_BASE_HI)

    # every table entry holds its value
    prog.phase("tables")
    waves = [0, 3, 8, 15, 16, 24, 27, 30]
    rf_assignment = spread(rng, waves, 5)
    sp_assignment = spread(rng, waves, 5)
    rf_values = allocation(rng, owners_of(rf_assignment))
    sp_values = allocation(rng, owners_of(sp_assignment))
    write_config(prog, 0x0000_0123_4000, 0x1C2)
    write_maps(prog, rf_values, sp_values)
    write_relocation(prog, rng, RF, permutation(rng, owners_of(rf_assignment)))
    write_relocation(prog, rng, SP, permutation(rng, owners_of(sp_assignment)))
    write_states(prog, rng)
    for granule in range(GRANULES):
        prog.reg_read(REG_RF_MAP + 4 * granule)
        prog.reg_read(REG_SP_MAP + 4 * granule)
        prog.reg_read(REG_RELOC_RF + 4 * granule)
        prog.reg_read(REG_RELOC_SP + 4 * granule)
    check_states(prog, range(WAVE_SLOTS))

    # register traffic while a save runs: writes are ignored, reads are served
    prog.phase("collisions")
    mask = wave_mask(waves)
    prog.preempt(mask)
    prog.delay(40)
    prog.reg_expect(REG_STATUS, 1, mask=1)
    prog.reg_write(REG_BASE_LO, 0x7777_0000)
    prog.reg_write(REG_PITCH, 0x3)
    prog.reg_write(REG_RF_MAP + 4 * rf_assignment[8][0], 0)
    prog.reg_write(REG_SP_MAP + 4 * 63, 0x3F)
    prog.reg_write(REG_RELOC_SP + 4 * sp_assignment[16][2], 0)
    prog.reg_write(REG_WAVE + 8 * 24, 0x11111111)
    prog.reg_write(REG_BARRIER + 8 * 5 + 4, 0x22)
    for address in (REG_ID, REG_BASE_LO, REG_BASE_HI, REG_PITCH, REG_ERR_INJECT):
        prog.reg_read(address)
    for wave in waves:
        for granule in rf_assignment[wave][:2]:
            prog.reg_read(REG_RF_MAP + 4 * granule)
        for granule in sp_assignment[wave][:2]:
            prog.reg_read(REG_SP_MAP + 4 * granule)
        prog.reg_read(REG_RELOC_RF + 4 * rf_assignment[wave][0])
        prog.reg_read(REG_WAVE + 8 * wave)
    prog.reg_expect(REG_STATUS, 1, mask=1)
    prog.wait()
    prog.reg_expect(REG_STATUS, 0)
    for address in (REG_BASE_LO, REG_PITCH, REG_SP_MAP + 4 * 63, REG_RELOC_SP + 4 * sp_assignment[16][2],
                    REG_WAVE + 8 * 24, REG_BARRIER + 8 * 5 + 4):
        prog.reg_read(address)
    prog.check_maps()

    # queued commands: a resume waits behind the save of its own context
    prog.phase("queue")
    write_maps(prog, rf_values, sp_values)
    prog.fill(RF, 1)
    prog.fill(SP, 1)
    prog.knobs(queue_check=1)
    prog.preempt(mask)
    prog.resume(mask)
    prog.command(command_word(0, 0x0000_0101))
    prog.delay(60)
    prog.reg_expect(REG_STATUS, 3)
    prog.wait()
    prog.check_lines(RF)
    prog.check_lines(SP)
    prog.check_maps()

    # unknown opcodes and empty masks
    prog.phase("odd commands")
    for opcode in (0, 3, 7, 15):
        prog.command(command_word(opcode, rng.randrange(1 << 32)))
    prog.preempt(0)
    prog.resume(0)
    prog.wait()
    prog.knobs(queue_check=0)

    # With cmd_rsp_ready low the event queue fills, and commands end while it is full
    prog.phase("event backlog")
    prog.knobs(cmd_rsp_ready_pct=0)
    for opcode in (0, 4, 9, 12):
        prog.command(command_word(opcode, rng.randrange(1 << 32)))
    prog.preempt(0)
    for opcode in (5, 13):
        prog.command(command_word(opcode, rng.randrange(1 << 32)))
    prog.delay(200)
    prog.reg_expect(REG_STATUS, 3)
    prog.knobs(cmd_rsp_ready_pct=100)
    prog.wait()
    prog.reg_expect(REG_STATUS, 0)

    # Saves with one FREE event more than the event queue and the port hold, so that the command ends with its
    # last FREE still waiting to enter the queue
    write_states(prog, rng, waves=[7])
    for granules in (5, 6):
        write_maps(prog, allocation(rng, {granule: 7 for granule in range(granules)}), allocation(rng, {}))
        prog.knobs(cmd_rsp_ready_pct=0)
        prog.preempt(1 << 7)
        prog.delay(600)
        prog.reg_expect(REG_STATUS, 1)
        prog.knobs(cmd_rsp_ready_pct=100)
        prog.wait()
        prog.check_maps()

    # a wave with no granules is saved as its header alone
    write_maps(prog, [0] * GRANULES, [0] * GRANULES)
    prog.preempt((1 << 0) | (1 << 30))
    prog.wait()
    write_states(prog, rng, waves=[0, 30])
    prog.resume((1 << 0) | (1 << 30))
    prog.wait()
    check_states(prog, [0, 30])

    # a granule without a valid relocation entry ends the resume with cause 7
    prog.phase("relocation")
    write_maps(prog, rf_values, sp_values)
    prog.preempt(mask)
    prog.wait()
    write_states(prog, rng)
    write_relocation(prog, rng, RF, permutation(rng, owners_of(rf_assignment)))
    write_relocation(prog, rng, SP, permutation(rng, owners_of(sp_assignment)),
                     invalid=[sp_assignment[15][1]])
    prog.resume(1 << 15)
    prog.wait()
    prog.reg_expect(REG_STATUS, 0)
    check_states(prog, [15], barriers=[])
    check_counters(prog)

    # the failing wave in each place of a four-wave resume, so that each engine meets the bad entry
    for position, wave in enumerate((0, 8, 16, 27)):
        group = (0, 8, 16, 27)
        write_states(prog, rng)
        write_relocation(prog, rng, RF, permutation(rng, owners_of(rf_assignment)),
                         invalid=[rf_assignment[wave][position % len(rf_assignment[wave])]])
        write_relocation(prog, rng, SP, permutation(rng, owners_of(sp_assignment)))
        prog.resume(wave_mask(group))
        prog.wait()
        check_states(prog, [wave], barriers=[])
    check_counters(prog)
    prog.end()
    return prog


def latency():
    rng = random.Random(61)
    prog = Program()
    prog.reset(4)
    prog.knobs(**WORKLOAD_KNOBS)
    initialize_tables(prog, rng)
    waves = [1, 3, 5, 7, 9, 11, 13, 15]
    rf_assignment = spread(rng, waves, 4)
    sp_assignment = spread(rng, waves, 4)
    write_config(prog, 0x0000_4000_0000, 12352 // 64)
    write_maps(prog, allocation(rng, owners_of(rf_assignment)), allocation(rng, owners_of(sp_assignment)))
    write_states(prog, rng)
    mask = wave_mask(waves)
    prog.preempt(mask)
    prog.wait()
    prog.check_maps()

    # the restore buffer covers about 100 cycles of fabric latency at full rate
    prog.phase("latency 100")
    prog.knobs(r_latency_min=100, r_latency_max=100)
    prog.fill(RF, 1)
    prog.fill(SP, 1)
    write_states(prog, rng)
    write_relocation(prog, rng, RF, permutation(rng, owners_of(rf_assignment)))
    write_relocation(prog, rng, SP, permutation(rng, owners_of(sp_assignment)))
    prog.resume(mask, measure=True)
    prog.wait()
    prog.rate()
    prog.check_lines(RF)
    prog.check_lines(SP)
    check_states(prog, waves)
    check_counters(prog)
    prog.end()
    return prog


def reset():
    rng = random.Random(67)
    prog = Program()

    # the minimum reset from whatever state the block starts in
    prog.reset(4)
    prog.knobs(**WORKLOAD_KNOBS)
    initialize_tables(prog, rng)
    for address in (REG_STATUS, REG_BASE_LO, REG_BASE_HI, REG_PITCH, REG_ECC_CORRECTED,
                    REG_ECC_UNCORRECTED, REG_ERR_INJECT):
        prog.reg_read(address)
    waves = [4, 9, 12, 26]
    rf_assignment = spread(rng, waves, 6)
    sp_assignment = spread(rng, waves, 5)
    rf_values = allocation(rng, owners_of(rf_assignment))
    sp_values = allocation(rng, owners_of(sp_assignment))
    rf_targets = permutation(rng, owners_of(rf_assignment))
    sp_targets = permutation(rng, owners_of(sp_assignment))
    base = 0x0000_00C0_0000
    pitch = 0x1F0

    # reset alone clears the configuration and the maps but keeps the tables
    prog.phase("reset alone")
    write_config(prog, base, pitch)
    write_maps(prog, rf_values, sp_values)
    write_relocation(prog, rng, RF, rf_targets)
    write_relocation(prog, rng, SP, sp_targets)
    write_states(prog, rng)
    prog.reg_write(REG_ERR_INJECT, 0x0500_0003)
    prog.reset(4)
    for address in (REG_STATUS, REG_BASE_LO, REG_BASE_HI, REG_PITCH, REG_ERR_INJECT):
        prog.reg_read(address)
    for granule in range(GRANULES):
        prog.reg_read(REG_RF_MAP + 4 * granule)
        prog.reg_read(REG_SP_MAP + 4 * granule)
        prog.reg_read(REG_RELOC_RF + 4 * granule)
        prog.reg_read(REG_RELOC_SP + 4 * granule)
    check_states(prog, range(WAVE_SLOTS))

    # a command and a register access in the first cycle after reset
    prog.phase("first cycle")
    prog.reset(4, first_access=True)
    prog.preempt(1 << 4)
    prog.reg_read(REG_ID, first_access=True)
    prog.wait()

    # reset in the middle of a save
    prog.phase("mid save")
    prog.knobs(rf_rreq_ready_pct=80, aw_ready_pct=90)
    write_config(prog, base, pitch)
    write_maps(prog, rf_values, sp_values)
    prog.preempt(wave_mask(waves))
    prog.delay(700)
    prog.reset(4, mid_traffic=True, first_access=True)
    prog.command(command_word(9, 0xA5))
    prog.reg_read(REG_ID, first_access=True)
    prog.wait()
    for address in (REG_STATUS, REG_BASE_LO, REG_PITCH, REG_ECC_CORRECTED):
        prog.reg_read(address)
    for granule in range(0, GRANULES, 7):
        prog.reg_read(REG_RF_MAP + 4 * granule)
        prog.reg_read(REG_SP_MAP + 4 * granule)

    # the next save and restore are whole
    prog.phase("after reset")
    prog.knobs(**WORKLOAD_KNOBS)
    write_config(prog, base, pitch)
    write_maps(prog, rf_values, sp_values)
    prog.preempt(wave_mask(waves))
    prog.wait()
    prog.check_maps()
    prog.fill(RF, 1)
    prog.fill(SP, 1)
    write_states(prog, rng)

    # reset in the middle of a restore
    prog.phase("mid restore")
    prog.knobs(rf_wreq_ready_pct=70, r_gap_pct=10)
    prog.resume(wave_mask(waves))
    prog.delay(900)
    prog.reset(4, mid_traffic=True)
    prog.knobs(**WORKLOAD_KNOBS)
    for address in (REG_STATUS, REG_BASE_LO, REG_PITCH):
        prog.reg_read(address)
    write_config(prog, base, pitch)
    write_states(prog, rng)
    prog.fill(RF, 2)
    prog.fill(SP, 2)
    prog.resume(wave_mask(waves))
    prog.wait()
    prog.check_lines(RF)
    prog.check_lines(SP)
    check_states(prog, waves)

    # a long reset in the middle of a save, then a save from the first cycle
    prog.phase("long reset")
    write_config(prog, base, pitch)
    write_maps(prog, rf_values, sp_values)
    prog.preempt(wave_mask(waves))
    prog.delay(300)
    prog.reset(37, mid_traffic=True)
    write_config(prog, base, pitch)
    write_maps(prog, rf_values, sp_values)
    prog.preempt(wave_mask(waves[:2]))
    prog.wait()
    prog.check_maps()
    check_counters(prog)

    # AXI requests held on the port by a low ready when rst_n falls: the valids must drop after that edge
    prog.phase("held AW")
    for knobs, offered in (({"aw_ready_pct": 0}, ("aw",)), ({"w_ready_pct": 0}, ("w",)),
                           ({"w_ready_pct": 0, "aw_ready_pct": 0}, ("aw", "w"))):
        write_config(prog, base, pitch)
        write_maps(prog, rf_values, sp_values)
        prog.knobs(**knobs)
        prog.preempt(wave_mask(waves))
        prog.delay(400)
        prog.reset(4, mid_traffic=True, offered=offered)
        prog.knobs(**WORKLOAD_KNOBS)
    write_config(prog, base, pitch)
    write_maps(prog, rf_values, sp_values)
    prog.preempt(wave_mask(waves))
    prog.wait()
    prog.check_maps()

    prog.phase("held AR")
    prog.knobs(ar_ready_pct=0)
    prog.resume(wave_mask(waves))
    prog.delay(300)
    prog.reset(4, mid_traffic=True, offered=("ar",))
    prog.knobs(**WORKLOAD_KNOBS)

    # W beats, AW and AR moving at full rate
    prog.phase("moving AXI")
    write_states(prog, rng)
    prog.fill(RF, 5)
    prog.fill(SP, 5)
    write_config(prog, base, pitch)
    write_maps(prog, rf_values, sp_values)
    prog.preempt(wave_mask(waves))
    prog.delay(150)
    prog.reset(4, mid_traffic=True, offered=("w",))
    reset_sweep(prog, rng)
    prog.end()
    return prog


# A reset at every cycle of a one-wave save and then of its resume, from before the command is offered to after
# its end, each followed by the next command's set-up in the first cycles after reset.
SWEEP_CYCLES = 110


def reset_sweep(prog, rng):
    rf_granule, sp_granule, wave = 44, 45, 13
    base, pitch = 0x0000_00E0_0040, 200

    def set_up():
        write_config(prog, base, pitch)
        prog.reg_write(REG_RF_MAP + 4 * rf_granule, MAP_ALLOCATED | wave)
        prog.reg_write(REG_SP_MAP + 4 * sp_granule, MAP_ALLOCATED | wave)

    prog.phase("save sweep")
    for offset in range(SWEEP_CYCLES):
        set_up()
        prog.preempt(1 << wave)
        prog.delay(offset)
        prog.reset(4, mid_traffic=True)
    set_up()
    prog.preempt(1 << wave)
    prog.wait()
    prog.check_maps()
    prog.fill(RF, 3)
    prog.fill(SP, 3)
    write_relocation(prog, rng, RF, {rf_granule: 7})
    write_relocation(prog, rng, SP, {sp_granule: 61})

    prog.phase("resume sweep")
    for offset in range(SWEEP_CYCLES):
        write_config(prog, base, pitch)
        prog.resume(1 << wave)
        prog.delay(offset)
        prog.reset(4, mid_traffic=True)
    write_config(prog, base, pitch)
    prog.fill(RF, 4)
    prog.fill(SP, 4)
    prog.resume(1 << wave)
    prog.wait()
    prog.check_lines(RF)
    prog.check_lines(SP)
    check_states(prog, [wave], barriers=[])
    check_counters(prog)


RUNS = {
    "workload": workload,
    "partial": partial,
    "split_line": split_line,
    "big_record": big_record,
    "backpressure": backpressure,
    "stall_read": stall_read,
    "axi_error": axi_error,
    "ecc": ecc,
    "registers": registers,
    "latency": latency,
    "reset": reset,
    "wave_overlap": wave_overlap,
}


def main():
    parser = argparse.ArgumentParser(description="Write the bench's vector files from the reference model.")
    parser.add_argument("--out", default=OUTPUT)
    parser.add_argument("runs", nargs="*", default=sorted(RUNS))
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    total = 0
    for name in arguments.runs:
        prog = RUNS[name]()
        path = os.path.join(arguments.out, f"{name}.hex")
        words = prog.write(path, SOURCE)
        size = os.path.getsize(path)
        total += size
        print(f"{name:14s} {words:7d} words {size:9d} bytes")
    print(f"{'total':14s} {'':13s} {total:9d} bytes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
