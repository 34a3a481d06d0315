#!/usr/bin/env python3
"""Port budgets against the block's timing models.

For every port of each interface, the slow model's setup and clock-to-output arcs and the fast
model's hold arcs are looked up at the specification's outside conditions: a BUFx2 driver on every
input (the clock too) and 5 fF on every output. The outside budget, the block's share and the clock
uncertainty must fit into one period, and hold must keep its uncertainty.

The specification counts a budget from the mean clock arrival at the registers. The models carry no
on-chip variation, so the constraints' derates are applied here, and the budget is counted from the
earliest or the latest register of the tree with its derate, whichever is the worse. A setup or
hold arc joins the data path and the capturing clock, which cannot be derated apart, so the
capturing register is taken to be clocked at the mean. No credit is given for the common clock
path, so the margins are a bound below the port slack of the netlist with the hand-off constraints.
"""
import argparse
import gzip
import re
import sys

# the specification's outside budgets (ps), input and output
INTERFACES = [
    ("ingress", re.compile(r"in_"), 400, 400),
    ("requests", re.compile(r"req_"), 450, 450),
    ("discards", re.compile(r"clr_"), 450, 450),
    ("descriptors", re.compile(r"desc_"), 450, 450),
    ("read data", re.compile(r"rd_"), None, 550),
    ("APB", re.compile(r"(paddr|psel|penable|pwrite|pwdata|prdata|pready|pslverr)"), 4000, 4000),
]
DRIVER = "BUFx2_ASAP7_75t_R"
LOAD_FF = 5.0


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind, name=None):
        return [g for g in self.groups if g.kind == kind and (name is None or (g.args and g.args[0] == name))]


TOKEN = re.compile(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+')


def parse(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ").replace("\\\r\n", " ")
    tokens = TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    i = 0
    while i < len(tokens):
        token = tokens[i]
        if token == "}":
            stack.pop()
            i += 1
        elif token == ";":
            i += 1
        elif i + 1 < len(tokens) and tokens[i + 1] == ":":
            stack[-1].attrs[token] = tokens[i + 2].strip('"')
            i += 3
        elif i + 1 < len(tokens) and tokens[i + 1] == "(":
            if ")" not in tokens[i + 2:i + 4096]:
                raise ValueError(f"an unclosed '(' after {token} in the Liberty text")
            close = tokens.index(")", i + 2)
            args = [t.strip('"') for t in tokens[i + 2:close] if t != ","]
            i = close + 1
            if i < len(tokens) and tokens[i] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                i += 1
            else:
                stack[-1].attrs.setdefault(token, args)
        else:
            raise ValueError(f"unparsed Liberty text near token {i}: {' '.join(tokens[i:i + 6])}")
    if len(stack) != 1:
        raise ValueError("unbalanced braces in the Liberty text")
    return root.groups[0]


def floats(text):
    return [float(v) for v in text.replace(",", " ").split()]


def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    k = 0
    while k < len(axis) - 2 and x > axis[k + 1]:
        k += 1
    x0, x1 = axis[k], axis[k + 1]
    return values[k] + (values[k + 1] - values[k]) * (x - x0) / (x1 - x0)


class Library:
    def __init__(self, group):
        self.group = group
        self.templates = {t.args[0]: t for t in group.find("lu_table_template")}

    def lookup(self, table, **point):
        template = self.templates.get(table.args[0]) if table.args else None
        names, axes = [], []
        for n in (1, 2):
            variable = template.attrs.get(f"variable_{n}") if template else None
            index = table.attrs.get(f"index_{n}") or (template.attrs.get(f"index_{n}") if template else None)
            if variable is None or index is None:
                break
            names.append(variable)
            axes.append(floats(index[0]))
        rows = [floats(row) for row in table.attrs["values"]]
        if not names:
            return rows[0][0]
        for name in names:
            if name not in point:
                raise ValueError(f"no value for {name} in a {table.kind} table")
        if len(names) == 1:
            return interpolate(axes[0], rows[0], point[names[0]])
        column = [interpolate(axes[1], row, point[names[1]]) for row in rows]
        return interpolate(axes[0], column, point[names[0]])


def read_library(path, cell_name=None):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as source:
        text = source.read()
    if cell_name:
        # only the templates and the one cell
        start = re.search(r"cell\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(cell_name), text)
        if not start:
            raise ValueError(f"{path} has no cell {cell_name}")
        depth, end = 0, start.end() - 1
        for end in range(start.end() - 1, len(text)):
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            if depth == 0:
                break
        head = text[: text.index("{") + 1]
        templates = "".join(m.group(0) for m in re.finditer(r"lu_table_template\s*\([^)]*\)\s*\{[^}]*\}", text))
        text = head + templates + text[start.start(): end + 1] + "}"
    return Library(parse(text))


def pins_of(cell):
    found = {}
    for pin in cell.find("pin"):
        found[pin.args[0]] = pin
    for bus in cell.find("bus"):
        for pin in bus.find("pin"):
            found[pin.args[0]] = pin
    return found


def driver(lib, load):
    """Delay and transition of the outside driver, rise and fall, from a zero input transition."""
    arc = lib.group.find("cell", DRIVER)[0].find("pin", "Y")[0].find("timing")[0]
    point = {"input_net_transition": 0.0, "total_output_net_capacitance": load}
    return {edge: (lib.lookup(arc.find(f"cell_{edge}")[0], **point),
                   lib.lookup(arc.find(f"{edge}_transition")[0], **point)) for edge in ("rise", "fall")}


def clock_point(model, cells, clock):
    """Transition at the clock pin, earliest and latest register arrival, all in ps."""
    pin = pins_of(model.group.find("cell")[0])[clock]
    slew = driver(cells, float(pin.attrs["capacitance"]))["rise"][1]
    tree = {}
    for arc in pin.find("timing"):
        kind = arc.attrs.get("timing_type", "")
        if kind in ("min_clock_tree_path", "max_clock_tree_path"):
            tree[kind] = model.lookup(arc.find("cell_rise")[0], input_net_transition=slew)
    if len(tree) != 2:
        raise ValueError(f"the model gives no clock tree path for {clock}")
    return slew, tree["min_clock_tree_path"], tree["max_clock_tree_path"]


def read_sdc(path):
    budgets, clocks, derates = {}, {}, {}
    delay = re.compile(r"^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) .*\[get_ports \{(\S+)\}\]$")
    with open(path) as source:
        for line in source:
            line = line.strip()
            match = delay.match(line)
            if match and match.group(4) == "max":
                budgets[match.group(5)] = (match.group(1), float(match.group(2)), match.group(3))
            match = re.match(r"^create_clock -name (\S+) -period (\S+)", line)
            if match:
                clocks.setdefault(match.group(1), {})["period"] = float(match.group(2))
            match = re.match(r"^set_clock_uncertainty -(setup|hold) (\S+) (\S+)$", line)
            if match:
                clocks.setdefault(match.group(3), {})[match.group(1)] = float(match.group(2))
            match = re.match(r"^set_timing_derate (?:-cell_delay )?-(early|late) (\S+)$", line)
            if match:
                derates[match.group(1)] = float(match.group(2))
    return budgets, clocks, derates


def arcs(pin, kind, clock):
    return [arc for arc in pin.find("timing") if arc.attrs.get("timing_type") == kind and arc.attrs.get("related_pin") == clock]


def input_figures(slow, fast, slow_cells, fast_cells, slow_pin, fast_pin, clock, point, derate):
    """Block's setup share at the slow corner and hold margin at the fast one, before uncertainty."""
    (slow_slew, slow_first, slow_last), (fast_slew, fast_first, fast_last) = point
    setup = arcs(slow_pin, "setup_rising", clock)
    hold = arcs(fast_pin, "hold_rising", clock)
    if not setup or not hold:
        raise ValueError("no setup or hold arc")
    late_driver = driver(slow_cells, float(slow_pin.attrs["capacitance"]))
    early_driver = driver(fast_cells, float(fast_pin.attrs["capacitance"]))
    early, late = derate["early"], derate["late"]
    share = late * slow_last + (late - early) * (slow_first + slow_last) / 2 + late * max(
        late_driver[edge][0] + slow.lookup(arc.find(f"{edge}_constraint")[0], related_pin_transition=slow_slew,
                                           constrained_pin_transition=late_driver[edge][1])
        for arc in setup for edge in ("rise", "fall"))
    margin = early * fast_first - (late - early) * (fast_first + fast_last) / 2 + early * min(
        early_driver[edge][0] - fast.lookup(arc.find(f"{edge}_constraint")[0], related_pin_transition=fast_slew,
                                            constrained_pin_transition=early_driver[edge][1])
        for arc in hold for edge in ("rise", "fall"))
    return share, margin


def output_figures(slow, fast, slow_pin, fast_pin, clock, point, derate):
    """Block's setup share at the slow corner and hold margin at the fast one, before uncertainty."""
    (slow_slew, slow_first, slow_last), (fast_slew, fast_first, fast_last) = point
    # The late arcs have no condition; the early ones carry an sdf_cond.
    late_arcs = [a for a in arcs(slow_pin, "rising_edge", clock) if "sdf_cond" not in a.attrs]
    early_arcs = [a for a in arcs(fast_pin, "rising_edge", clock) if "sdf_cond" in a.attrs]
    if not late_arcs or not early_arcs:
        raise ValueError("no late or early clock-to-output arc")
    early, late = derate["early"], derate["late"]
    slow_load = LOAD_FF + float(slow_pin.attrs["capacitance"])
    fast_load = LOAD_FF + float(fast_pin.attrs["capacitance"])
    share = late * max(slow.lookup(arc.find(f"cell_{edge}")[0], input_net_transition=slow_slew,
                                   total_output_net_capacitance=slow_load)
                       for arc in late_arcs for edge in ("rise", "fall")) - early * slow_first
    margin = early * min(fast.lookup(arc.find(f"cell_{edge}")[0], input_net_transition=fast_slew,
                                     total_output_net_capacitance=fast_load)
                         for arc in early_arcs for edge in ("rise", "fall")) - late * fast_last
    return share, margin


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--slow", required=True, help="the block's slow model")
    parser.add_argument("--fast", required=True, help="the block's fast model")
    parser.add_argument("--slow-cells", required=True, help="slow Liberty file that holds the driver")
    parser.add_argument("--fast-cells", required=True, help="fast Liberty file that holds the driver")
    parser.add_argument("--sdc", required=True, help="functional hand-off constraints")
    parser.add_argument("--ports", type=int, default=2, help="ports listed for each interface and direction")
    args = parser.parse_args()

    failures = []
    try:
        slow, fast = read_library(args.slow), read_library(args.fast)
        slow_cells, fast_cells = read_library(args.slow_cells, DRIVER), read_library(args.fast_cells, DRIVER)
        budgets, clocks, derate = read_sdc(args.sdc)
        slow_pins = pins_of(slow.group.find("cell")[0])
        fast_pins = pins_of(fast.group.find("cell")[0])
        if set(derate) != {"early", "late"}:
            raise ValueError(f"{args.sdc} sets no early and late derate")
        points = {clock: (clock_point(slow, slow_cells, clock), clock_point(fast, fast_cells, clock)) for clock in clocks}
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"port budgets: FAIL, the inputs do not read: {error}")
        return 1

    rows, unused = [], []
    for name, pattern, input_budget, output_budget in INTERFACES:
        ports = sorted(p for p in slow_pins if pattern.match(p))
        if not ports:
            failures.append(f"{name}: the slow model has no such ports")
        for port in ports:
            direction = slow_pins[port].attrs["direction"]
            # An input that nothing inside reads has no arc at all, and no budget to keep.
            if direction == "input" and not slow_pins[port].find("timing") and not fast_pins[port].find("timing"):
                unused.append(port)
                continue
            wanted = input_budget if direction == "input" else output_budget
            if port not in budgets:
                failures.append(f"{port}: no -max delay in the constraints")
                continue
            kind, budget, clock = budgets[port]
            if wanted is None or budget != wanted:
                failures.append(f"{port}: the constraints give {budget:g} ps where the specification gives {wanted} ps")
            timing = clocks.get(clock, {})
            if not {"period", "setup", "hold"} <= timing.keys():
                failures.append(f"{port}: no period or uncertainty of {clock} in the constraints")
                continue
            try:
                if direction == "input":
                    share, hold = input_figures(slow, fast, slow_cells, fast_cells, slow_pins[port], fast_pins[port],
                                                clock, points[clock], derate)
                else:
                    share, hold = output_figures(slow, fast, slow_pins[port], fast_pins[port], clock, points[clock], derate)
            except (ValueError, IndexError, KeyError) as error:
                failures.append(f"{port}: {error}")
                continue
            setup_margin = timing["period"] - timing["setup"] - budget - share
            hold_margin = hold - timing["hold"]
            rows.append((name, direction, port, clock, budget, share, setup_margin, hold_margin))
            if setup_margin < 0:
                failures.append(f"{port}: the block takes {share:.1f} ps, so the {budget:g} ps budget misses setup by {-setup_margin:.1f} ps")
            if hold_margin < 0:
                failures.append(f"{port}: hold at the fast corner misses by {-hold_margin:.1f} ps")

    print(f"port budgets: {args.slow} for setup, {args.fast} for hold, {DRIVER} on inputs, {LOAD_FF:g} fF on outputs,"
          f" derates {derate['early']:g} and {derate['late']:g}")
    for clock, ((slow_slew, slow_first, slow_last), (fast_slew, fast_first, fast_last)) in sorted(points.items()):
        print(f"{clock}: period {clocks[clock]['period']:g} ps, registers clocked {slow_first:.1f} to {slow_last:.1f} ps slow"
              f" and {fast_first:.1f} to {fast_last:.1f} ps fast, without derate (clock pin transition {slow_slew:.1f} and {fast_slew:.1f} ps)")
    header = f"{'interface':<12} {'dir':<4} {'port':<18} {'clock':<5} {'budget':>7} {'block':>7} {'setup':>7} {'hold':>7}"
    print(header)
    print("-" * len(header))
    for name, _, _, _ in INTERFACES:
        for direction in ("input", "output"):
            group = [r for r in rows if r[0] == name and r[1] == direction]
            if not group:
                continue
            chosen = sorted(group, key=lambda r: r[6])[: args.ports]
            worst_hold = min(group, key=lambda r: r[7])
            if worst_hold not in chosen:
                chosen.append(worst_hold)
            for row in chosen:
                print(f"{row[0]:<12} {row[1][:3]:<4} {row[2]:<18} {row[3]:<5} {row[4]:>7.0f} {row[5]:>7.1f} {row[6]:>7.1f} {row[7]:>7.1f}")
            print(f"{'':<12} {direction[:3]:<4} {'all ' + str(len(group)):<18} {'':<5} {'':>7} {max(r[5] for r in group):>7.1f}"
                  f" {min(r[6] for r in group):>7.1f} {min(r[7] for r in group):>7.1f}")
    if unused:
        print(f"inputs that nothing reads, without arcs: {len(unused)} ({' '.join(unused)})")

    for failure in failures[:20]:
        print(f"fail: {failure}")
    if len(failures) > 20:
        print(f"fail: {len(failures) - 20} more")
    if failures or not rows:
        print(f"port budgets: FAIL, {len(failures)} problems in {len(rows)} ports")
        return 1
    print(f"port budgets: PASS, {len(rows)} ports leave their budgets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
