#!/usr/bin/env python3
"""Makes the patched copy of the design that the functional ECO is built from."""
import argparse
import json
import os
import shutil
import subprocess
import sys

COPIED = ["rtl", "model", "tb", "tests", "design.json"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--patch", action="append", default=[])
    arguments = parser.parse_args()

    if os.path.isabs(arguments.out):
        sys.exit("eco tree: give the output folder relative to the project root")
    shutil.rmtree(arguments.out, ignore_errors=True)
    os.makedirs(arguments.out)
    for name in COPIED:
        if os.path.isdir(name):
            shutil.copytree(name, os.path.join(arguments.out, name))
        else:
            shutil.copy(name, arguments.out)

    for patch in arguments.patch:
        with open(patch) as stream:
            result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-d", arguments.out],
                                    stdin=stream, capture_output=True, text=True)
        if result.returncode != 0 or "FAILED" in result.stdout:
            sys.stdout.write(result.stdout + result.stderr)
            sys.exit(f"eco tree: {patch} does not apply")
        print(f"eco tree: applied {patch}")

    # The bench's vectors come from the patched model, written into the copy.
    result = subprocess.run([sys.executable, os.path.join(arguments.out, "model", "gen_vectors.py")],
                            capture_output=True, text=True)
    if result.returncode != 0:
        sys.stdout.write(result.stdout + result.stderr)
        sys.exit("eco tree: the patched model did not write the vectors")
    print(f"eco tree: {result.stdout.strip().splitlines()[-1]}")

    # Sign-off and the simulator run from the project root, so every path in the copy's design.json points
    # into the copy.
    design_path = os.path.join(arguments.out, "design.json")
    with open(design_path) as stream:
        design = json.load(stream)

    def moved(path):
        return os.path.join(arguments.out, path)

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path) for path in bench[key]]
    design["model"] = moved(design["model"])
    with open(design_path, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")
    print(f"eco tree: {arguments.out} holds {len(design['files'])} RTL files")


if __name__ == "__main__":
    main()
