#!/usr/bin/env python3
"""Standard-cell power of a sign-off run by unit, cell class and threshold flavor.

    scripts/power_breakdown.py RUN_DIR --lib-dir LIB_DIR --lef LEF [--lef LEF ...] --title TEXT
        --source TEXT --out FILE

RUN_DIR is the folder of a sign-off run that made its power check: power/instances.tsv (one total
per instance), activity/activity.tcl (the workload's toggle rate and duty of every pin over the
power window), layout/final.v (the netlist) and report.json (the run's figures). LIB_DIR holds the
typical-corner Liberty files, from which each flop's clock-pin energy a cycle is read; the LEF files
give the pin directions of the standard cells and macros.

The instance table cannot tell a flop's clock-pin power from its data power, nor say how often a
register was clocked or loaded, so:
- a flop's clock-pin power is priced from its CLK pin's toggle rate in the window and the Liberty
  clock-pin energy of its cell and flavor (the mean of the rise and fall tables over the states, VDD
  and VSS, at the 20 ps slew point); the rest of the flop's total is its data power;
- a register group (one RTL register, bits together) is clocked per cycle as its CLK pins toggle,
  and loads new data as its outputs change;
- a cell with a name of its own in the RTL belongs to that unit; a cell that the flow inserted, or
  that synthesis named by number, belongs to the unit of the registers, gates and macros that it
  drives, found forward through the logic and the clock tree (the most common unit wins).

Classes: clock tree buffers, clock gates, flop clock pins, flop data, hold cells (delay cells and the
flow's hold buffers), repair buffers (the flow's port, slew, length and timing buffers), logic, and
spare cells. The sum of the classes is checked against the run's clock, sequential and
combinational figures, and the script fails when they differ by more than 0.5%.
"""
import argparse
import collections
import gzip
import json
import os
import re
import sys

CLASSES = ["clock tree buffers", "clock gates", "flop clock pins", "flop data", "hold cells",
           "repair buffers", "logic", "spare cells"]
FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
SLEW_PS = 20.0


def fail(message):
    print(f"power breakdown: FAIL, {message}")
    sys.exit(1)


def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if not match and line.startswith("foreach {objects setter}"):
                break
            if not match:
                fail(f"unparsed line in {path}: {line.strip()[:80]}")
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    return activity


def read_instances(path):
    table = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"unexpected header in {path}")
        for line in handle:
            name, cell, internal, switching, leakage, total = line.rstrip("\n").split("\t")
            table[name] = (cell, float(internal), float(switching), float(leakage), float(total))
    return table


def read_lef_outputs(paths):
    """Output pins of each macro in the LEF files."""
    outputs = collections.defaultdict(set)
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
                    outputs[macro].add(pin)
    return outputs


def read_netlist(path):
    """Instances of a flat netlist: name -> (cell, {pin: net})."""
    text = open(path).read()
    body = text[text.index(");") + 2:]
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    pins = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    for match in pattern.finditer(body):
        cell, name, connections = match.groups()
        if cell in ("input", "output", "wire", "inout", "assign", "module"):
            continue
        name = name.lstrip("\\")
        instances[name] = (cell, {pin: net.strip().lstrip("\\") for pin, net in pins.findall(connections)})
    return instances


def clock_pin_energy(lib_dir, cells):
    """Energy a cycle (fJ) of the CLK pin of each flop cell, from the typical Liberty files."""
    energy = {}
    for file in sorted(os.listdir(lib_dir)):
        if not re.match(r"asap7sc7p5t_SEQ_(R|L|SL)VT_TT_nldm_\d+\.lib(\.gz)?$", file):
            continue
        path = os.path.join(lib_dir, file)
        text = (gzip.open if file.endswith(".gz") else open)(path, "rt").read()
        for match in re.finditer(r"\n  cell \((\w+)\)", text):
            name = match.group(1)
            if name not in cells:
                continue
            end = text.find("\n  cell (", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            pin = re.search(r"\n    pin \(CLK\) \{", body)
            if not pin:
                continue
            pin_end = body.find("\n    pin (", pin.end())
            pin_body = body[pin.end():pin_end if pin_end > 0 else len(body)]
            by_rail = collections.defaultdict(list)
            for group in re.finditer(r"internal_power \(\) \{(.*?)\n      \}", pin_body, re.S):
                text_group = group.group(1)
                rail = re.search(r"related_pg_pin : (\w+)", text_group).group(1)
                value = 0.0
                for kind in ("rise_power", "fall_power"):
                    table = re.search(kind + r" \((\w+)\) \{(.*?)\}", text_group, re.S).group(2)
                    values = [float(v) for v in re.search(r'values \( \\\s*"([^"]*)"', table).group(1).split(",")]
                    index = re.search(r'index_1 \("([^"]*)"\)', table)
                    if index:
                        points = [float(v) for v in index.group(1).split(",")]
                        value += values[min(range(len(points)), key=lambda i: abs(points[i] - SLEW_PS))]
                    else:
                        value += values[0]
                by_rail[rail].append(value)
            energy[name] = sum(sum(v) / len(v) for v in by_rail.values())
    missing = sorted(cells - set(energy))
    if missing:
        fail(f"no clock-pin energy in {lib_dir} for {', '.join(missing[:5])}")
    return energy


def unit_of_name(name):
    """The RTL unit of a hierarchical instance name, or None for a name of the flow or of synthesis."""
    if "." not in name:
        return None
    top = re.sub(r"\[\d+\]", "", name.split(".")[0])
    return {"g_queue": "u_queue", "g_slice": "u_slice", "g_pool": "u_pool"}.get(top, top)


def flavor_of(cell):
    match = re.search(r"_ASAP7_75t_(SL|R|L)$", cell)
    return FLAVORS[match.group(1)] if match else "macro"


def is_flop(cell):
    return bool(re.match(r"(SDF|DFF|ASYNC|DHL|DLL)", cell))


def cell_class(name, cell):
    if name.startswith("spare_"):
        return "spare cells"
    if cell.startswith("ICG"):
        return "clock gates"
    if is_flop(cell):
        return "flop"
    if re.match(r"clk(buf|load|net)", name):
        return "clock tree buffers"
    if name.startswith("hold") or cell.startswith("HB"):
        return "hold cells"
    if "." in name or re.match(r"_\d+_$", name) or name.startswith("remap"):
        return "logic"
    if re.match(r"(BUF|INV)", cell):
        return "repair buffers"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("run")
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--source", required=True, help="the run and layout, for the table's header")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for part in ("power/instances.tsv", "activity/activity.tcl", "layout/final.v", "report.json"):
        if not os.path.exists(os.path.join(args.run, part)):
            fail(f"{part} missing in {args.run}")
    report = json.load(open(os.path.join(args.run, "report.json")))
    figures = report.get("figures", report)
    signoff_mw = {k: figures.get(k) for k in ("clock_power_mw", "sequential_power_mw", "combinational_power_mw")}
    if None in signoff_mw.values():
        fail("report.json lacks clock, sequential or combinational power")
    activity = read_activity(os.path.join(args.run, "activity/activity.tcl"))
    if "clk" not in activity or activity["clk"][0] <= 0:
        fail("no activity of clk")
    period_s = 2.0 / activity["clk"][0]
    power = read_instances(os.path.join(args.run, "power/instances.tsv"))
    netlist = read_netlist(os.path.join(args.run, "layout/final.v"))
    outputs = read_lef_outputs(args.lef)
    flops = {n for n, (c, _) in netlist.items() if is_flop(c)}
    energy = clock_pin_energy(args.lib_dir, {netlist[n][0] for n in flops})

    # loads of each net
    loads = collections.defaultdict(list)
    for name, (cell, pins) in netlist.items():
        if cell not in outputs:
            fail(f"cell {cell} of {name} is in no LEF")
        for pin, net in pins.items():
            if pin not in outputs[cell]:
                loads[net].append(name)

    # unit of each instance: its own, or the most common among what it drives
    unit = {n: unit_of_name(n) for n in netlist}
    net_unit = {}

    def resolve(start):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in net_unit:
                stack.pop()
                continue
            pending = []
            votes = collections.Counter()
            for load in loads.get(net, []):
                if unit[load] is not None:
                    votes[unit[load]] += 1
                    continue
                for pin, out in netlist[load][1].items():
                    if pin in outputs[netlist[load][0]]:
                        if out in net_unit:
                            if net_unit[out]:
                                votes[net_unit[out]] += 1
                        elif out not in stack:
                            pending.append(out)
            if pending:
                stack.extend(pending)
                continue
            if not loads.get(net):
                votes["ports"] += 1
            net_unit[net] = votes.most_common(1)[0][0] if votes else None
            stack.pop()

    for name, (cell, pins) in netlist.items():
        if unit[name] is None:
            votes = collections.Counter()
            for pin, net in pins.items():
                if pin in outputs[cell]:
                    resolve(net)
                    if net_unit[net]:
                        votes[net_unit[net]] += 1
            unit[name] = votes.most_common(1)[0][0] if votes else "none"

    # classes
    by_class = collections.defaultdict(float)
    by_unit_class = collections.defaultdict(lambda: collections.defaultdict(float))
    by_class_flavor = collections.defaultdict(lambda: collections.defaultdict(float))
    count_class_flavor = collections.defaultdict(lambda: collections.defaultdict(int))
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    macro_mw = 0.0
    missing_power = [n for n in netlist if n not in power]
    if missing_power:
        fail(f"{len(missing_power)} instances of the netlist have no row in the power table, first {missing_power[0]}")
    for name, (cell, pins) in netlist.items():
        _, internal, switching, leakage, total = power[name]
        total_mw = total * 1e3
        if cell.startswith("fake"):
            macro_mw += total_mw
            continue
        kind = cell_class(name, cell)
        flavor = flavor_of(cell)
        if kind == "flop":
            clock_rate = activity.get(f"{name}.CLK")
            if clock_rate is None:
                fail(f"no activity of {name}.CLK")
            clock_mw = clock_rate[0] / 2.0 * energy[cell] * 1e-15 * 1e3
            clock_mw = min(clock_mw, total_mw)
            parts = [("flop clock pins", clock_mw), ("flop data", total_mw - clock_mw)]
            out = next((activity.get(f"{name}.{p}") for p in ("QN", "Q") if f"{name}.{p}" in activity), (0.0, 0.0))
            group = re.sub(r"\[\d+\]", "[]", name.split("$")[0])
            entry = groups[group]
            entry[0] += 1
            entry[1] += total_mw
            entry[2] += clock_mw
            entry[3] += clock_rate[0] / 2.0 * period_s
            entry[4] += out[0] * period_s
        else:
            parts = [(kind, total_mw)]
        for part, mw in parts:
            by_class[part] += mw
            by_unit_class[unit[name]][part] += mw
            by_class_flavor[part][flavor] += mw
            count_class_flavor[part][flavor] += 1

    total_mw = sum(by_class.values())
    signoff_total = sum(signoff_mw.values())
    mismatch = abs(total_mw - signoff_total) / signoff_total * 100

    lines = [args.title, "=" * len(args.title), "",
             f"Generated by scripts/power_breakdown.py from {args.source}; do not edit.", "",
             f"Window: the workload's power window, clock period {period_s * 1e9:.3f} ns. Standard cells "
             f"{total_mw:.3f} mW by this table against {signoff_total:.3f} mW in the run's figures (clock "
             f"{signoff_mw['clock_power_mw']:.3f}, sequential {signoff_mw['sequential_power_mw']:.3f}, "
             f"combinational {signoff_mw['combinational_power_mw']:.3f} mW), {mismatch:.3f}% apart; macros "
             f"{macro_mw:.3f} mW in the instance table.", "",
             "By class and flavor (mW, cells)", "-------------------------------", "",
             "::", "",
             "  " + f"{'class':22s} {'mW':>8s} {'share':>7s}  " + "  ".join(f"{f:>16s}" for f in ("RVT", "LVT", "SLVT"))]
    for kind in CLASSES:
        flav = by_class_flavor.get(kind, {})
        cells = count_class_flavor.get(kind, {})
        lines.append("  " + f"{kind:22s} {by_class.get(kind, 0.0):8.3f} {by_class.get(kind, 0.0) / total_mw * 100:6.1f}%  "
                     + "  ".join(f"{flav.get(f, 0.0):8.3f} {cells.get(f, 0):6d}" for f in ("RVT", "LVT", "SLVT")))
    lines.append("  " + f"{'total':22s} {total_mw:8.3f}")
    lines += ["", "Flop rows count flops; a flop's clock pin and data share one cell.", "",
              "By unit and class (mW)", "----------------------", "", "::", ""]
    short = ["tree", "gates", "clk pins", "data", "hold", "repair", "logic", "spares"]
    lines.append("  " + f"{'unit':16s} {'total':>8s} " + " ".join(f"{s:>8s}" for s in short))
    for name in sorted(by_unit_class, key=lambda u: -sum(by_unit_class[u].values())):
        row = by_unit_class[name]
        lines.append("  " + f"{name:16s} {sum(row.values()):8.3f} " + " ".join(f"{row.get(k, 0.0):8.3f}" for k in CLASSES))
    lines += ["", "Wide register groups (16 flops or more): flops clocked against flops that change, each per "
              "cycle of the window", "-" * 100, "", "::", "",
              "  " + f"{'register':58s} {'flops':>6s} {'mW':>7s} {'clk mW':>7s} {'clocked':>8s} {'change':>8s}"]
    for name, entry in sorted(groups.items(), key=lambda g: -g[1][1]):
        if entry[0] < 16:
            continue
        lines.append("  " + f"{name[:58]:58s} {entry[0]:6d} {entry[1]:7.3f} {entry[2]:7.3f} {entry[3]:8.1f} {entry[4]:8.1f}")
    flops_clocked = sum(e[3] for e in groups.values())
    flops_changing = sum(e[4] for e in groups.values())
    lines += ["", f"All {sum(e[0] for e in groups.values())} flops: {flops_clocked:.0f} clocked and "
              f"{flops_changing:.0f} changing per cycle.", "",
              "Clock-pin energy a cycle (fJ, typical corner, 20 ps slew): "
              + ", ".join(f"{c} {e:.3f}" for c, e in sorted(energy.items())), ""]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print("\n".join(lines[6:8]))
    if mismatch > 0.5:
        fail(f"the classes sum to {total_mw:.3f} mW against {signoff_total:.3f} mW in the run's figures")
    print(f"power breakdown: PASS, {args.out}")


if __name__ == "__main__":
    main()
