#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_vectors  # noqa: E402
from rockfish_pce_model import record_bytes  # noqa: E402
from save_sweep import bench_binary  # noqa: E402

WORK = os.path.join(ROOT, "build", "wave_overlap")
RECORD = gen_vectors.WAVE_OVERLAP_PITCH * 64

AW = re.compile(r"^(\d+) AW id (\d+) addr ([0-9a-f]+) len (\d+)$")
W = re.compile(r"^(\d+) W strb ([0-9a-f]+) last \d$")
B = re.compile(r"^(\d+) B id (\d+) resp (\d+)$")
COMMAND = re.compile(r"^(\d+) command ([0-9a-f]+)$")
EVENT = re.compile(r"^(\d+) event ([0-9a-f]+)$")


def wave_of(address):
    return (address - gen_vectors.WAVE_OVERLAP_BASE) // RECORD


def last_beat(wave):
    size = record_bytes(len(gen_vectors.WAVE_OVERLAP_RF[wave]), len(gen_vectors.WAVE_OVERLAP_SP[wave]))
    return gen_vectors.WAVE_OVERLAP_BASE + RECORD * wave + size - 64


# TRACE
# One entry for each command, from its transfer to its DONE or ERROR event.
def commands(lines):
    found = []
    current = None
    for line in lines:
        if COMMAND.match(line):
            current = {"aw": [], "w": [], "b": [], "events": []}
            found.append(current)
        elif current is None:
            continue
        elif match := AW.match(line):
            address = int(match.group(3), 16)
            current["aw"].append({"cycle": int(match.group(1)), "id": int(match.group(2)), "address": address,
                                  "beats": int(match.group(4)) + 1, "wave": wave_of(address)})
        elif match := W.match(line):
            current["w"].append((int(match.group(1)), int(match.group(2), 16)))
        elif match := B.match(line):
            current["b"].append((int(match.group(1)), int(match.group(2)), int(match.group(3))))
        elif match := EVENT.match(line):
            current["events"].append((int(match.group(1)), int(match.group(2), 16)))
    return found


# The cycle of the first AW that the engine of the wave issued for another wave after the wave's own first AW,
# or None: that AW shows that the engine had taken its next wave.
def moved_on(command, wave, before):
    own = [aw for aw in command["aw"] if aw["wave"] == wave]
    if not own:
        return None
    engine = own[0]["id"]
    later = [aw["cycle"] for aw in command["aw"]
             if aw["id"] == engine and aw["wave"] != wave and own[0]["cycle"] < aw["cycle"] < before]
    return min(later) if later else None


# Responses of one ID come in the order of its bursts.
def failing_response(command):
    taken = {}
    for cycle, engine, response in command["b"]:
        index = taken.get(engine, 0)
        taken[engine] = index + 1
        if response >= 2:
            bursts = [aw for aw in command["aw"] if aw["id"] == engine]
            return cycle, bursts[index] if index < len(bursts) else None
    return None, None


# W beats follow their bursts in AW order.
def failing_beat(command):
    addresses = [aw["address"] + 64 * beat for aw in command["aw"] for beat in range(aw["beats"])]
    for index, (cycle, strobes) in enumerate(command["w"]):
        if strobes == 0:
            return cycle, addresses[index] if index < len(addresses) else None
    return None, None


def judge(found):
    problems = []
    kinds = {"write response": 0, "save staging": 0, "clean": 0}
    late_total = 0
    free_total = 0
    for number, command in enumerate(found, start=1):
        ends = [word for _, word in command["events"] if word >> 60 in (2, 3)]
        if len(ends) != 1:
            problems.append(f"command {number}: {len(ends)} DONE or ERROR events")
            continue
        end = ends[0]
        frees = [(cycle, word) for cycle, word in command["events"] if word >> 60 == 1]
        late = sum(1 for cycle, word in frees if moved_on(command, (word >> 40) & 0x1F, cycle) is not None)
        late_total += late
        free_total += len(frees)
        wave = (end >> 40) & 0x1F
        cause = (end >> 52) & 0xF
        if end >> 60 == 2:
            kinds["clean"] += 1
            print(f"command {number}: DONE, {late} of {len(frees)} FREE events after their engine took its next wave")
            if late == 0:
                problems.append(f"command {number}: no FREE event came after its engine took its next wave")
        elif cause in (1, 2):
            kinds["write response"] += 1
            cycle, burst = failing_response(command)
            start = moved_on(command, wave, cycle) if cycle is not None else None
            if burst is None or burst["wave"] != wave or burst["address"] + 64 * (burst["beats"] - 1) != last_beat(wave):
                problems.append(f"command {number}: the failing response is not that of wave {wave}'s last burst")
            elif start is None:
                problems.append(f"command {number}: wave {wave}'s engine took no other wave before the failing response")
            else:
                print(f"command {number}: ERROR cause {cause} names wave {wave}; the response to its last burst "
                      f"(AW {burst['address']:#x}, ID {burst['id']}) came at cycle {cycle}, {cycle - start} cycles "
                      f"after that engine's first AW of its next wave")
        elif cause == 5:
            kinds["save staging"] += 1
            cycle, address = failing_beat(command)
            start = moved_on(command, wave, cycle) if cycle is not None else None
            if address is None or wave_of(address) != wave or address != last_beat(wave):
                problems.append(f"command {number}: the beat with zero strobes is not the last of wave {wave}")
            elif start is None:
                problems.append(f"command {number}: wave {wave}'s engine took no other wave before the bad beat")
            else:
                print(f"command {number}: ERROR cause 5 names wave {wave}; its last beat ({address:#x}) left with zero "
                      f"strobes at cycle {cycle}, {cycle - start} cycles after that engine's first AW of its next wave")
        else:
            problems.append(f"command {number}: end event {end:016x} is not one of the cases")
    for kind, count in kinds.items():
        if count == 0:
            problems.append(f"no {kind} command")
    return problems, late_total, free_total, len(found)


def main():
    parser = argparse.ArgumentParser(description="Run test=wave_overlap with the port trace and confirm that every "
                                                 "case met an engine that had taken its next wave.")
    parser.add_argument("--binary", help="a bench binary built elsewhere, such as one of another revision's RTL")
    parser.add_argument("--threads", type=int, default=6)
    parser.add_argument("--work", default=WORK)
    arguments = parser.parse_args()

    binary = os.path.abspath(arguments.binary) if arguments.binary else bench_binary(arguments.threads)
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    log_path = os.path.join(work, "wave_overlap.log")
    try:
        result = subprocess.run([binary, "+test=wave_overlap", "+period_ns=0.937", "+trace"], cwd=ROOT,
                                capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"wave overlap: FAIL, the bench did not run: {error}")
        return 1
    with open(log_path, "w") as handle:
        handle.write(result.stdout + result.stderr)

    lines = result.stdout.splitlines()
    verdict = [line for line in lines if line and not line.startswith("- ")]
    passed = result.returncode == 0 and bool(verdict) and verdict[-1] == "BENCH PASS" and "BENCH FAIL" not in lines
    for line in [line for line in lines if line.startswith("ERROR")][:10]:
        print(line)
    problems, late, frees, count = judge(commands(lines))
    if not passed:
        problems.insert(0, f"the bench did not pass (exit code {result.returncode}); see {os.path.relpath(log_path, ROOT)}")
    for problem in problems:
        print(f"  {problem}")
    print(f"wave overlap: {'FAIL' if problems else 'PASS'}; {count} saves, {late} of {frees} FREE events after their "
          f"engine took its next wave")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
