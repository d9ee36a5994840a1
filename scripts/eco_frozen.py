#!/usr/bin/env python3
import argparse
import json
import re
import sys

BEGIN = "# frozen except: begin"
END = "# frozen except: end"


def expected(summary):
    with open(summary) as stream:
        edits = json.load(stream)
    return sorted(edits["cells_removed"]) + sorted(edits["registers_added"]) + sorted(edits.get("clock_buffers", []))


def block(names):
    lines = [BEGIN, "# Written by scripts/eco_frozen.py from the ECO's edit list: the cells it sweeps, then the registers and clock buffers it adds."]
    lines.append("except = [")
    for start in range(0, len(names), 6):
        lines.append("    " + ", ".join(json.dumps(name) for name in names[start:start + 6]) + ",")
    lines.append("]")
    lines.append(END)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["write", "check"])
    parser.add_argument("--summary", required=True)
    parser.add_argument("--config", required=True)
    arguments = parser.parse_args()

    names = expected(arguments.summary)
    with open(arguments.config) as stream:
        text = stream.read()
    pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END), re.S)
    if not pattern.search(text):
        sys.exit(f"frozen except: {arguments.config} has no '{BEGIN}' block")
    wanted = block(names)
    if arguments.mode == "write":
        with open(arguments.config, "w") as stream:
            stream.write(pattern.sub(lambda match: wanted, text))
        print(f"frozen except: {len(names)} names written into {arguments.config}")
        return
    if pattern.search(text).group(0) != wanted:
        sys.exit(f"frozen except: FAIL, {arguments.config} does not list the {len(names)} cells that the ECO sweeps "
                 f"and adds as registers; run make eco-except")
    print(f"frozen except: {arguments.config} lists the {len(names)} names of the edit list")


if __name__ == "__main__":
    main()
