#!/usr/bin/env python3
"""Count the threshold flavours of the placed cells and hold SLVT to its share."""
import argparse
import collections
import re
import sys

SLVT_CEILING = 25.0   # percent of cells, the specification's leakage bound


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--baseline", help="a DEF whose SLVT share this one may not exceed, such as a release's")
    args = parser.parse_args()

    shares, total = vt_shares(args.def_file)
    print(f"vt mix: {total} cells, LVT {shares['L']:.1f}%, RVT {shares['R']:.1f}%, SLVT {shares['SL']:.1f}%")
    if shares["SL"] > SLVT_CEILING:
        print(f"vt mix: FAIL, SLVT over {SLVT_CEILING}%")
        sys.exit(1)
    if args.baseline:
        base, base_total = vt_shares(args.baseline)
        if shares["SL"] > base["SL"]:
            print(f"vt mix: FAIL, SLVT {shares['SL']:.3f}% over the baseline's {base['SL']:.3f}% ({args.baseline})")
            sys.exit(1)
        print(f"vt mix: SLVT {shares['SL']:.3f}% against the baseline's {base['SL']:.3f}%")
    print("vt mix: PASS")


def vt_shares(path):
    counts = collections.Counter()
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
            if not match:
                continue
            master = match.group(1)
            flavour = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
            if master.startswith(("TAPCELL", "FILLER", "DECAP")) or not flavour:
                continue
            counts[flavour.group(1)] += 1

    total = sum(counts.values())
    if not total:
        sys.exit(f"vt mix: no standard cells found in {path}")
    return {flavour: 100.0 * counts[flavour] / total for flavour in ("L", "R", "SL")}, total


if __name__ == "__main__":
    main()
