#!/usr/bin/env python3
# ============================================================================
# drc_map.py  Routing violations of a detailed-routing report, by kind, layer
#             and place
# ============================================================================
#
# Reads the report that the detailed router writes (-output_drc) and prints the
# number of violations by type and layer, and the bins of the layout with the
# most. With --image it also writes a grey-scale map (PGM) of the violations
# per bin, darker for more, which ImageMagick turns into a picture.
#
# Every line of the report must be understood: an unknown line, a report with
# no violation entries, or an entry without a box stops the script with an
# error, so that a changed report format is never read as a clean layout.
#
#     scripts/drc_map.py REPORT [--bin UM] [--top N] [--image FILE.pgm]

import argparse
import collections
import re
import sys

ENTRY = re.compile(r"^violation type: (.+)$")
SRCS = re.compile(r"^\s+srcs:")
COMMENT = re.compile(r"^\s+comment:")
BOX = re.compile(r"^\s+bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)$")


def read(path):
    entries = []
    kind = None
    with open(path) as f:
        for number, line in enumerate(f, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            m = ENTRY.match(line)
            if m:
                if kind is not None:
                    sys.exit(f"{path}:{number}: entry without a box before this line")
                kind = m.group(1).strip()
                continue
            if SRCS.match(line) or COMMENT.match(line):
                if kind is None:
                    sys.exit(f"{path}:{number}: line outside an entry: {line}")
                continue
            m = BOX.match(line)
            if m:
                if kind is None:
                    sys.exit(f"{path}:{number}: box outside an entry: {line}")
                x0, y0, x1, y1 = (float(v) for v in m.group(1, 2, 3, 4))
                entries.append((kind, m.group(5), (x0 + x1) / 2, (y0 + y1) / 2))
                kind = None
                continue
            sys.exit(f"{path}:{number}: unknown line: {line}")
    if kind is not None:
        sys.exit(f"{path}: last entry has no box")
    if not entries:
        sys.exit(f"{path}: no violation entries")
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--bin", type=float, default=10.8, help="bin size in um")
    parser.add_argument("--top", type=int, default=10, help="bins listed")
    parser.add_argument("--image", help="PGM file of violations per bin")
    args = parser.parse_args()

    entries = read(args.report)
    print(f"{len(entries)} violations in {args.report}")

    layers = sorted({e[1] for e in entries})
    kinds = collections.Counter(e[0] for e in entries)
    table = collections.Counter((e[0], e[1]) for e in entries)
    width = max(len(k) for k in kinds)
    print(f"{'type':<{width}}  " + "  ".join(f"{l:>7}" for l in layers) + "    total")
    for kind, total in kinds.most_common():
        print(f"{kind:<{width}}  " + "  ".join(f"{table[(kind, l)]:>7}" for l in layers) + f"  {total:>7}")

    bins = collections.Counter((int(e[2] // args.bin), int(e[3] // args.bin)) for e in entries)
    print(f"\nbins of {args.bin} um with the most violations (lower-left corner in um):")
    for (bx, by), n in bins.most_common(args.top):
        print(f"  ({bx * args.bin:7.1f}, {by * args.bin:7.1f})  {n}")
    share = sum(n for _, n in bins.most_common(max(1, len(bins) // 10))) / len(entries)
    print(f"the worst tenth of the {len(bins)} bins that have any hold {share:.0%} of the violations")

    if args.image:
        nx = max(b[0] for b in bins) + 1
        ny = max(b[1] for b in bins) + 1
        peak = max(bins.values())
        with open(args.image, "w") as f:
            f.write(f"P2\n{nx} {ny}\n255\n")
            for by in reversed(range(ny)):
                f.write(" ".join(str(255 - round(255 * bins.get((bx, by), 0) / peak)) for bx in range(nx)) + "\n")
        print(f"map: {args.image} ({nx} by {ny} bins, darkest {peak})")


if __name__ == "__main__":
    main()
