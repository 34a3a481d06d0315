#!/usr/bin/env python3
"""Worst paths of a sign-off run, as Markdown tables: scripts/closure_paths.py RUN_FOLDER [COUNT]

Reads RUN_FOLDER/timing/MODE/CORNER/{setup,hold}.rpt, the full path reports that the sign-off
command writes (five paths for each path group), and prints for setup at SS and hold at FF in each
mode the COUNT (default 5) worst paths over all groups: slack, start and end with their unit,
launch and capture clock latency, logic depth, data path delay, and the stage that takes longest.
Then the exceptions that the run counts, from RUN_FOLDER/timing/MODE/SS/audit.tsv: each with its
constraint line, the endpoints that it covers, the clocks that it lies between, and the reason written
above it in the constraints.
It fails on a report that is missing or that it cannot parse.
"""
import re
import sys
from pathlib import Path

UNITS = [
    (r"^u_apb_bridge\b", "APB bridge"),
    (r"^u_regs\b", "registers"),
    (r"^g_queue\[(\d+)\]\.u_queue\b", "request queue {0}"),
    (r"^g_pool\[(\d+)\]\.u_pool\b", "free pool {0}"),
    (r"^g_slice\[(\d+)\]\.u_slice\b", "cell slice {0}"),
    (r"^u_link\b", "link memory"),
    (r"^u_ownership\b", "ownership"),
    (r"^u_writer\b", "cell writer"),
    (r"^u_ingress\b", "ingress"),
    (r"^u_read_out\b", "read out"),
    (r"^u_read_arb\b", "read arbiter"),
    (r"^u_discard_queue\b", "discard queue"),
    (r"^u_core_reset\b", "core reset"),
    (r"^(u_\w+)", "{0}"),
]


def unit(name):
    """The unit of an instance pin or the port of a name."""
    if "/" not in name and "." not in name and "$" not in name:
        return f"port {name}"
    for pattern, label in UNITS:
        match = re.match(pattern, name)
        if match:
            return label.format(*match.groups())
    return "top"


def parse(path):
    text = path.read_text()
    blocks = [block for block in re.split(r"\n(?=Startpoint: )", text) if block.startswith("Startpoint: ")]
    if not blocks:
        raise SystemExit(f"closure paths: FAIL, no path in {path}")
    paths = []
    for block in blocks:
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        group = re.search(r"^Path Group: (.+)$", block, re.M)
        slack = re.search(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        arrival = re.search(r"^\s+(-?\d+\.\d+)\s+data arrival time", block, re.M)
        if not (start and end and group and slack and arrival):
            raise SystemExit(f"closure paths: FAIL, a path in {path} does not parse:\n{block[:400]}")
        rows = []
        for line in block.split("\n"):
            row = re.match(r"^\s*(?:\d+\s+)?(?:[\d.]+\s+)?[\d.]+\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([v^])\s+(\S+)\s+\((\S+)\)", line)
            if row:
                rows.append((float(row[1]), float(row[2]), row[4], row[5]))
            if "data arrival time" in line:
                break
        # the launch clock path runs up to the start's clock pin; the data path follows it
        clock_pin = next((i for i, row in enumerate(rows) if row[2].endswith("/CLK") or row[2].endswith("/CE_IN")
                          or row[2].endswith("/clk")), None)
        launch = rows[clock_pin][1] if clock_pin is not None else 0.0
        data = rows[clock_pin + 1:] if clock_pin is not None else rows
        # the capture clock: the last pin before "library setup time" or "library hold time"
        capture_rows = block.split("data arrival time", 1)[1].split("\n")
        capture = None
        for line in capture_rows:
            row = re.match(r"^\s*(?:\d+\s+)?(?:[\d.]+\s+)?[\d.]+\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([v^])\s+(\S+)\s+\((\S+)\)", line)
            if row:
                capture = float(row[2])
        period = re.search(r"^\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+clock \S+ \((?:rise|fall) edge\)", capture_rows and
                           "\n".join(capture_rows) or "", re.M)
        edge = float(period[2]) if period else 0.0
        cells = [row for row in data if row[2] != end[1] and not row[2].startswith(end[1] + "/")]
        logic = cells[1:] if cells else []
        worst = max(logic, key=lambda row: row[0]) if logic else None
        buffers = sum(row[0] for row in logic if re.match(r"(BUF|HB)", row[3]))
        paths.append({
            "group": group[1].strip(),
            "slack_ps": 1000 * float(slack[1]),
            "start": start[1],
            "end": end[1],
            "launch_ps": 1000 * launch,
            "capture_ps": 1000 * (capture - edge) if capture is not None else None,
            "depth": len(logic),
            "data_ps": 1000 * (float(arrival[1]) - launch),
            "buffers_ps": 1000 * buffers,
            "worst": f"{worst[3]} {1000 * worst[0]:.0f} ps" if worst else "none",
        })
    return paths


def table(paths, count):
    lines = ["| slack ps | group | start (unit) | end (unit) | launch / capture clock ps | cells | data ps | in buffers ps | longest stage |",
             "|---:|---|---|---|---|---:|---:|---:|---|"]
    for path in sorted(paths, key=lambda each: each["slack_ps"])[:count]:
        capture = f"{path['capture_ps']:.0f}" if path["capture_ps"] is not None else "none (a delay bound)"
        start, end = path["start"], path["end"]
        lines.append(f"| {path['slack_ps']:+.1f} | {path['group']} | `{start}` ({unit(path['start'])}) "
                     f"| `{end}` ({unit(path['end'])}) | {path['launch_ps']:.0f} / {capture} | {path['depth']} "
                     f"| {path['data_ps']:.0f} | {path['buffers_ps']:.0f} | {path['worst']} |")
    return "\n".join(lines)


EXCEPTIONS = ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay", "set_clock_groups",
              "set_case_analysis", "set_disable_timing")


def reason(sdc, number):
    """The comment lines right above a line of a constraints file."""
    lines = sdc.read_text().split("\n")
    comment = []
    at = number - 2
    while at >= 0 and lines[at].startswith("#"):
        comment.insert(0, lines[at].lstrip("# "))
        at -= 1
    # a section heading of one or two words above the reason is left out
    if len(comment) > 1 and len(comment[0].split()) < 3:
        comment = comment[1:]
    return lines[number - 1].strip(), " ".join(comment)


def exceptions(run):
    rows = ["| mode | constraint | endpoints | between | reason |", "|---|---|---:|---|---|"]
    total = 0
    for mode in ("func", "shift"):
        audit = run / "timing" / mode / "SS" / "audit.tsv"
        if not audit.is_file():
            raise SystemExit(f"closure paths: FAIL, {audit} is missing")
        covers, between = {}, {}
        for line in audit.read_text().split("\n"):
            fields = line.split("\t")
            if fields[0] == "covers":
                covers[fields[2]] = int(fields[3])
            elif fields[0] == "between":
                between[fields[2]] = f"{fields[6]} to {fields[7]}"
        sdc = Path("constraints") / f"{mode}.sdc"
        for number, line in enumerate(sdc.read_text().split("\n"), 1):
            command = line.split(" ", 1)[0]
            if command not in EXCEPTIONS:
                continue
            site = next((key for key in covers if key.endswith(f"constraints/{mode}.sdc:{number}")), None)
            text, why = reason(sdc, number)
            if command == "set_case_analysis":
                count, clocks = "mode setting", "none"
            elif site is None:
                raise SystemExit(f"closure paths: FAIL, the run counts no endpoint for {sdc}:{number}")
            else:
                count, clocks = covers[site], between.get(site, "ports to registers")
                total += count
            rows.append(f"| {mode} | `{text}` (line {number}) | {count} | {clocks} | {why} |")
    rows.append(f"\n{len(rows) - 2} exceptions, {total} excepted endpoints.")
    return "\n".join(rows)


def main():
    if len(sys.argv) not in (2, 3):
        raise SystemExit(__doc__)
    run = Path(sys.argv[1])
    count = int(sys.argv[2]) if len(sys.argv) == 3 else 5
    print(f"<!-- generated by scripts/closure_paths.py from {run}/timing -->")
    for kind, corner in (("setup", "SS"), ("hold", "FF")):
        for mode in ("func", "shift"):
            report = run / "timing" / mode / corner / f"{kind}.rpt"
            if not report.is_file():
                raise SystemExit(f"closure paths: FAIL, {report} is missing")
            print(f"\n#### {kind.capitalize()}, {mode}, {corner}: the {count} worst paths\n")
            print(table(parse(report), count))
    print("\n#### Exceptions\n")
    print(exceptions(run))


if __name__ == "__main__":
    main()
