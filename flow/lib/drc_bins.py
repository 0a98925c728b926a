#!/usr/bin/env python3
"""Where the detailed router's violations lie: counts by layer and type, and a map of the die in
square bins, from the router's -output_drc report.

    drc_bins.py REPORT [--bin UM] [--top N]

Each violation of the report is a block that begins with 'violation type:' and gives its box as
'bbox = ( x1, y1 ) - ( x2, y2 ) on Layer NAME'. A block that does not parse stops the script
with an error, so that a changed report format is never read as a clean one.
"""
import argparse
import collections
import re
import sys

TYPE = re.compile(r"^\s*violation type:\s*(\S.*?)\s*$")
BOX = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)")


def read(path):
    violations = []
    kind = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = TYPE.match(line)
            if match:
                if kind is not None:
                    sys.exit(f"{path}:{number}: violation without a box before this line")
                kind = match.group(1)
                continue
            match = BOX.search(line)
            if match:
                if kind is None:
                    sys.exit(f"{path}:{number}: box without a violation type")
                x1, y1, x2, y2 = (float(v) for v in match.groups()[:4])
                violations.append((kind, match.group(5), (x1 + x2) / 2, (y1 + y2) / 2))
                kind = None
    if kind is not None:
        sys.exit(f"{path}: last violation has no box")
    if not violations:
        sys.exit(f"{path}: no violation read")
    return violations


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--bin", type=float, default=20.0, help="bin edge in um")
    parser.add_argument("--top", type=int, default=12, help="bins listed")
    args = parser.parse_args()
    violations = read(args.report)
    print(f"violations: {len(violations)}")
    by_layer = collections.Counter((layer, kind) for kind, layer, _, _ in violations)
    print("by layer and type:")
    for (layer, kind), count in by_layer.most_common(15):
        print(f"  {layer:4s} {kind:40s} {count:7d}")
    bins = collections.Counter((int(x // args.bin), int(y // args.bin)) for _, _, x, y in violations)
    columns = 1 + max(i for i, _ in bins)
    rows = 1 + max(j for _, j in bins)
    print(f"map, {args.bin:g} um bins, top row is the die's top; each cell is hundreds of violations:")
    for j in reversed(range(rows)):
        print("  " + " ".join(f"{bins.get((i, j), 0) // 100:3d}" for i in range(columns)))
    print("worst bins (x, y of the lower left corner in um):")
    for (i, j), count in bins.most_common(args.top):
        print(f"  ({i * args.bin:6.1f}, {j * args.bin:6.1f})  {count:6d}")


if __name__ == "__main__":
    main()
