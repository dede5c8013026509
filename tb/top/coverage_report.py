#!/usr/bin/env python3
"""Line coverage of the RTL from a Verilator coverage.dat."""
import argparse
import os
import re
import sys
from collections import defaultdict

BEHAVIOUR = re.compile(r"\b(always|always_ff|always_comb|always_latch|assign|initial|function|task)\b")


def parse(path):
    hits = defaultdict(lambda: defaultdict(int))
    with open(path, encoding="latin-1") as data:
        for text in data:
            match = re.match(r"C '(.*)' (\d+)\s*$", text)
            if not match:
                continue
            fields = dict(item.split("\x02", 1) for item in match.group(1).split("\x01") if "\x02" in item)
            if fields.get("t") not in ("line", "branch"):
                continue
            lines = fields.get("S", fields.get("l", ""))
            for part in lines.split(","):
                if not part:
                    continue
                first, _, last = part.partition("-")
                for line in range(int(first), int(last or first) + 1):
                    hits[fields["f"]][line] += int(match.group(2))
    return hits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--data", required=True)
    parser.add_argument("--root", default=".")
    parser.add_argument("--bar", type=float, default=90.0)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    if not os.path.exists(args.data):
        print(f"coverage: {args.data} missing")
        return 1
    hits = parse(args.data)
    by_name = {}
    for name, lines in hits.items():
        by_name[os.path.relpath(os.path.join(args.root, name), args.root)] = lines

    total = covered = 0
    rows = []
    for name in args.files:
        lines = by_name.get(os.path.normpath(name))
        if lines is None:
            # A file of primitive instances alone has no statement to cover. Any
            # other file without points was never elaborated, and its statement
            # lines all count as missed.
            with open(os.path.join(args.root, name), encoding="utf-8") as source:
                code = [text.split("//")[0] for text in source]
            if not any(BEHAVIOUR.search(text) for text in code):
                rows.append((name, 0, 0, "primitive instances only, not counted"))
                continue
            count = sum(1 for text in code if ";" in text)
            total += count
            rows.append((name, 0, count, "no coverage points"))
            continue
        hit = sum(1 for count in lines.values() if count > 0)
        total += len(lines)
        covered += hit
        missed = sorted(line for line, count in lines.items() if count == 0)
        rows.append((name, hit, len(lines), " ".join(map(str, missed[:20])) + (" ..." if len(missed) > 20 else "")))

    print(f"{'file':32} {'hit':>6} {'lines':>6} {'%':>6}  first lines missed")
    for name, hit, count, missed in rows:
        percent = f"{100.0 * hit / count:6.1f}" if count else "     -"
        print(f"{name:32} {hit:6} {count:6} {percent}  {missed}")
    percent = 100.0 * covered / total if total else 0.0
    print(f"total {covered} of {total} RTL lines hit, {percent:.1f}% (release bar {args.bar:.0f}%)")
    return 0 if total and percent >= args.bar else 1


if __name__ == "__main__":
    sys.exit(main())
