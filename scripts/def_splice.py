#!/usr/bin/env python3
"""Splices the wiring of some nets from one DEF into another (the ECO's held-net method).

    scripts/def_splice.py --into PATCHED.def --from ROUTED.def --nets NETS.txt --out OUT.def

Each net of NETS (one a line) takes its whole entry in the NETS section of ROUTED, connections and
wiring; every other line of PATCHED stays as it is. The connections of each spliced net must be the
same in both files, and each with two pins or more must have wiring in ROUTED. Stops on any
difference.
"""
import argparse
import re
import sys


def plain(name):
    return name.replace("\\", "")


def nets_section(lines):
    """(start, end) line indexes of the NETS section's entries, and its entries by plain name."""
    start = next(i for i, l in enumerate(lines) if re.match(r"^NETS\s+\d+\s*;", l))
    end = next(i for i in range(start, len(lines)) if re.match(r"^END NETS", lines[i]))
    entries = {}
    i = start + 1
    while i < end:
        match = re.match(r"^\s*-\s+(\S+)", lines[i])
        if not match:
            i += 1
            continue
        first = i
        while not lines[i].rstrip().endswith(";"):
            i += 1
        entries[plain(match.group(1))] = (first, i + 1)
        i += 1
    return start, end, entries


def connections(lines):
    """The pins of an entry, before any wiring."""
    text = " ".join(l.strip() for l in lines)
    head = re.split(r"\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\b", text)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", re.sub(r"^-\s+\S+", "", head)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--into", required=True)
    parser.add_argument("--from", dest="source", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    into = open(args.into).read().split("\n")
    source = open(args.source).read().split("\n")
    names = [plain(n.strip()) for n in open(args.nets) if n.strip()]
    _, into_end, into_entries = nets_section(into)
    _, _, source_entries = nets_section(source)

    problems = []
    replace = {}
    for name in names:
        if name not in into_entries:
            problems.append(f"{name}: not in {args.into}")
            continue
        if name not in source_entries:
            problems.append(f"{name}: not in the NETS of {args.source}")
            continue
        a, b = into_entries[name]
        c, d = source_entries[name]
        if connections(into[a:b]) != connections(source[c:d]):
            problems.append(f"{name}: its connections differ between the two files")
        if len(connections(source[c:d])) >= 2 and not any("ROUTED" in l for l in source[c:d]):
            problems.append(f"{name}: no wiring in {args.source}")
        replace[a] = (b, source[c:d])
    if problems:
        for problem in problems:
            print(f"def splice: {problem}", file=sys.stderr)
        sys.exit(f"def splice: FAIL, {len(problems)} problems")

    out = []
    i = 0
    while i < len(into):
        if i in replace:
            end, lines = replace[i]
            out.extend(lines)
            i = end
        else:
            out.append(into[i])
            i += 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"def splice: {len(replace)} nets' wiring from {args.source} into {args.out}")


if __name__ == "__main__":
    main()
