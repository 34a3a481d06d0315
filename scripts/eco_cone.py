#!/usr/bin/env python3
"""Functional ECO patch: the logic that a resynthesized netlist adds to a routed database.

    scripts/eco_cone.py --old OLD_SYNTH.v --new NEW_SYNTH.v --final FINAL.v --lef LEF... --out PATCH.tcl

OLD_SYNTH.v is the synthesis netlist that the routed database was built from, NEW_SYNTH.v the
synthesis of the changed RTL, and FINAL.v the routed database's netlist. Every net of both synthesis
netlists gets a structural signature: a port, a register's output (by the register's name), or a gate
type over the signatures of its inputs. A register of the new netlist is changed when the RTL change
names it (--registers) and one of its input pins has a signature that the same register lacks in
the old netlist, and new when the old netlist has no register of its name. The fan-in cone of each input pin of a changed or new register
is copied whole from the new netlist, down to the outputs of registers, clock gates and macros and to
input ports, which the patch names by the pin of the routed database's cell of that name (or by the
port): the layout flow may have rebuilt logic between registers, so no other net of the routed
database is taken to carry a signal of the new netlist.
A buffer's output has its input's signature, since synthesis buffers nets by their fanout, and a
gate's type is its logic function, since synthesis sizes it and picks its threshold voltage by timing.

The patch, a Tcl file for the ECO script, lists the cells to create (gates and registers of the new
netlist, with their master and every pin's net), the nets to create, the existing nets that the cone
reads (as pin:CELL/PIN or port:NAME), and the pins of existing registers that move to a new net. It also writes a summary with the
counts that bound the ECO. It fails when a clock or a macro input changes, when a new register is not named, when a register of the
old netlist is gone, or when a name does not resolve.
"""
import argparse
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram|fakeregfile)")
TIE = re.compile(r"^TIE(HI|LO)")
BUFFER = re.compile(r"^(BUFx|HB\dx)")
CELL = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\($")


def fail(message):
    print(f"eco cone: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def lef_directions(paths):
    """{master: {pin: 'INPUT'|'OUTPUT'|'INOUT'}} from LEF files"""
    directions = {}
    for path in paths:
        master = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                directions[master] = {}
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin:
                directions[master][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = pin = None
    return directions


def unescape(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    """A flat structural Verilog netlist: ports, and cells with named pin connections"""

    def __init__(self, path, directions):
        self.path = path
        self.inputs, self.outputs = set(), set()
        self.cells = {}          # name -> (master, {pin: net})
        self.nets = set()
        text = open(path).read()
        body = text[text.index(";") + 1:]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith("endmodule"):
                continue
            head = statement.split()[0]
            if head in ("input", "output", "wire"):
                width = re.match(r"(input|output|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
                names = [unescape(n.strip()) for n in width.group(5).split(",") if n.strip()]
                for name in names:
                    if width.group(2):
                        high, low = int(width.group(3)), int(width.group(4))
                        bits = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
                    else:
                        bits = [name]
                    if head == "input":
                        self.inputs.update(bits)
                    elif head == "output":
                        self.outputs.update(bits)
                    self.nets.update(bits)
                continue
            if head == "assign":
                fail(f"{path}: assign statements are not handled ({statement[:60]})")
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                fail(f"{path}: unparsed statement '{statement[:80]}'")
            master, name, pins = match.group(1), unescape(match.group(2)), match.group(3)
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", pins):
                net = unescape(net.strip())
                if net:
                    connections[pin] = net
                    self.nets.add(net)
            if master not in directions:
                fail(f"{path}: no LEF gives the pins of {master}")
            self.cells[name] = (master, connections)
        # drivers and loads
        self.driver = {}
        self.loads = defaultdict(list)
        for net in self.inputs:
            self.driver[net] = ("port", net)
        for name, (master, connections) in self.cells.items():
            for pin, net in connections.items():
                direction = directions[master].get(pin)
                if direction is None:
                    fail(f"{path}: {master} has no pin {pin}")
                if direction == "OUTPUT":
                    if net in self.driver:
                        fail(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))


def function(master):
    """a cell's logic function: its master without drive strength and threshold voltage"""
    return re.sub(r"x\d+(p\d+)?_ASAP7_75t_\w+$", "", master)


def register_key(name):
    """a register's name without the suffix that synthesis gives its flop type"""
    return name.split("$")[0]


class Signatures:
    """Structural signatures, shared by both netlists, as small integers"""

    def __init__(self, directions):
        self.ids = {}
        self.directions = directions

    def intern(self, key):
        return self.ids.setdefault(key, len(self.ids))

    def of_netlist(self, netlist):
        memo = {}

        def net_signature(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in memo:
                    stack.pop()
                    continue
                driver = netlist.driver.get(current)
                if driver is None:
                    memo[current] = self.intern(("undriven", current))
                    stack.pop()
                    continue
                cell, pin = driver
                if cell == "port":
                    memo[current] = self.intern(("port", current))
                    stack.pop()
                    continue
                master, connections = netlist.cells[cell]
                if SEQUENTIAL.match(master):
                    memo[current] = self.intern(("register", register_key(cell), pin))
                    stack.pop()
                    continue
                if BUFFER.match(master):
                    # a buffer's output is its input: synthesis buffers by fanout
                    source = connections["A"]
                    if source not in memo:
                        stack.append(source)
                        continue
                    memo[current] = memo[source]
                    stack.pop()
                    continue
                inputs = sorted((p, n) for p, n in connections.items()
                                if self.directions[master].get(p) != "OUTPUT")
                pending = [n for _, n in inputs if n not in memo]
                if pending:
                    if len(stack) > 100000:
                        fail(f"{netlist.path}: a combinational loop through {current}")
                    stack.extend(pending)
                    continue
                memo[current] = self.intern((function(master), pin, tuple((p, memo[n]) for p, n in inputs)))
                stack.pop()
            return memo[net]

        for net in list(netlist.driver):
            net_signature(net)
        return memo


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--registers", nargs="+", required=True,
                        help="the registers that the RTL change touches (regular expressions)")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions = lef_directions(args.lef)
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)
    final = Netlist(args.final, directions)
    signatures = Signatures(directions)
    old_sig = signatures.of_netlist(old)
    new_sig = signatures.of_netlist(new)

    def input_pins(netlist, name):
        master, connections = netlist.cells[name]
        return {p: n for p, n in connections.items() if directions[master].get(p) != "OUTPUT"}

    def outputs_of(netlist, name):
        master, connections = netlist.cells[name]
        return {p: n for p, n in connections.items() if directions[master].get(p) == "OUTPUT"}

    old_registers = {register_key(n): n for n, (m, _) in old.cells.items() if SEQUENTIAL.match(m)}
    new_registers = {register_key(n): n for n, (m, _) in new.cells.items() if SEQUENTIAL.match(m)}
    final_registers = {register_key(n): n for n, (m, _) in final.cells.items() if SEQUENTIAL.match(m)}

    gone = sorted(set(old_registers) - set(new_registers))
    if gone:
        fail(f"{len(gone)} registers of the old netlist are gone: {gone[:5]}")

    # The changed registers are those that the RTL change names: synthesis maps unchanged logic
    # differently from run to run, so a difference of structure alone does not make a register
    # changed. Equivalence with the changed RTL proves the rest.
    def named(key):
        return any(re.fullmatch(pattern, key) for pattern in args.registers)

    changed = {}   # register key -> {pin: new net}
    added = []
    restructured = []
    for key, name in sorted(new_registers.items()):
        pins = input_pins(new, name)
        if key not in old_registers:
            if not named(key):
                fail(f"new register {key} is not named by the change")
            added.append(key)
            changed[key] = pins
            continue
        old_pins = input_pins(old, old_registers[key])
        moved = {p: n for p, n in pins.items() if old_sig.get(old_pins.get(p)) != new_sig[n]}
        if not moved:
            continue
        if not named(key):
            restructured.append(key)
            continue
        master = new.cells[name][0]
        if master.startswith(("fakeram", "fakeregfile")):
            fail(f"{key}: the inputs {sorted(moved)} of a macro change")
        if "CLK" in moved:
            fail(f"{key}: its clock changes")
        changed[key] = moved
    unmatched = [p for p in args.registers
                 if not any(re.fullmatch(p, k) for k in new_registers)]
    if unmatched:
        fail(f"the patterns {unmatched} name no register of the new netlist")

    for port in sorted(new.outputs):
        if old_sig.get(port) != new_sig.get(port):
            restructured.append(port)

    # the cones
    cells = {}      # new cell name -> patch name
    new_nets = {}   # new netlist net -> patch net name
    boundary = {}   # new netlist net -> existing net of the routed database
    order = []

    def resolve(net):
        """the patch's name for a net of the new netlist, copying its cone as needed"""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in new_nets or current in boundary:
                stack.pop()
                continue
            driver = new.driver.get(current)
            if driver is None:
                fail(f"net {current} of the new netlist has no driver")
            cell, pin = driver
            if cell == "port":
                if current not in final.inputs:
                    fail(f"input port {current} is not an input of the routed database")
                boundary[current] = f"port:{current}"
                stack.pop()
                continue
            master = new.cells[cell][0]
            if SEQUENTIAL.match(master):
                key = register_key(cell)
                if key in added:
                    new_nets[current] = args.prefix + current
                elif key in final_registers:
                    boundary[current] = f"pin:{final_registers[key]}/{pin}"
                else:
                    fail(f"register {key} is not in the routed database")
                stack.pop()
                continue
            pending = [n for n in input_pins(new, cell).values()
                       if n not in new_nets and n not in boundary]
            if pending:
                stack.extend(pending)
                continue
            cells[cell] = args.prefix + cell
            order.append(cell)
            if TIE.match(master) is None and not input_pins(new, cell):
                fail(f"gate {cell} ({master}) has no input")
            for n in outputs_of(new, cell).values():
                new_nets[n] = args.prefix + n
            stack.pop()
        return new_nets.get(net) or boundary[net]

    for key, pins in sorted(changed.items()):
        for pin, net in sorted(pins.items()):
            resolve(net)
    # outputs of the new registers
    for key in added:
        for net in outputs_of(new, new_registers[key]).values():
            new_nets.setdefault(net, args.prefix + net)

    def name_of(net):
        return new_nets.get(net) or boundary.get(net)

    def tcl(words):
        return "{" + " ".join(tcl(w) if isinstance(w, list) else "{" + w + "}" for w in words) + "}"

    with open(args.out, "w") as out:
        out.write("# Functional ECO patch, generated by scripts/eco_cone.py; do not edit\n")
        out.write(f"# old synthesis {args.old}\n# new synthesis {args.new}\n# routed netlist {args.final}\n")
        out.write("# nets to create\n")
        out.write("set eco_nets " + tcl(sorted(set(new_nets.values()))) + "\n")
        out.write("# existing nets that the cones read\n")
        out.write("set eco_inputs " + tcl(sorted(set(boundary.values()))) + "\n")
        out.write("# gates to create: name master {pin net ...}\n")
        out.write("set eco_gates {\n")
        for cell in order:
            master, connections = new.cells[cell]
            pins = []
            for pin, net in sorted(connections.items()):
                pins += [pin, name_of(net)]
            out.write("  " + tcl([cells[cell], master, pins]) + "\n")
        out.write("}\n")
        out.write("# registers to create, under their own names: name master {pin net ...}\n")
        out.write("set eco_registers {\n")
        for key in added:
            name = new_registers[key]
            master, connections = new.cells[name]
            pins = []
            for pin, net in sorted(connections.items()):
                pins += [pin, name_of(net)]
            out.write("  " + tcl([name, master, pins]) + "\n")
        out.write("}\n")
        out.write("# pins of existing registers that move: register pin net\n")
        out.write("set eco_moves {\n")
        for key, pins in sorted(changed.items()):
            if key in added:
                continue
            if key not in final_registers:
                fail(f"register {key} is not in the routed database")
            for pin, net in sorted(pins.items()):
                out.write("  " + tcl([final_registers[key], pin, name_of(net)]) + "\n")
        out.write("}\n")

    # The routed netlist's fan-in cones of the moved pins, down to registers and ports: the most that
    # the change can leave dead, and the nets that it can touch there.
    old_cone = set()
    old_nets = set()
    stack = []
    for key, pins in changed.items():
        if key in added:
            continue
        master, connections = final.cells[final_registers[key]]
        stack += [connections[pin] for pin in pins]
    while stack:
        net = stack.pop()
        if net in old_nets:
            continue
        old_nets.add(net)
        driver = final.driver.get(net)
        if driver is None or driver[0] == "port":
            continue
        master = final.cells[driver[0]][0]
        if SEQUENTIAL.match(master) or driver[0] in old_cone:
            continue
        old_cone.add(driver[0])
        stack += list(input_pins(final, driver[0]).values())
    cells_patch = len(order) + len(added)
    nets_patch = len(set(new_nets.values())) + len(set(boundary.values()))
    print(f"eco cone: bounds: {cells_patch} cells in the patch, {len(old_cone)} gates in the routed "
          f"cones of the moved pins, {nets_patch} nets that the patch creates or reads, "
          f"{len(old_nets)} nets in the routed cones")

    masters = defaultdict(int)
    for cell in order:
        masters[new.cells[cell][0]] += 1
    print(f"eco cone: {len(added)} new registers, "
          f"{sum(1 for k in changed if k not in added)} changed registers "
          f"({sum(len(p) for k, p in changed.items() if k not in added)} pins), "
          f"{len(order)} gates copied, {len(set(new_nets.values()))} new nets, "
          f"{len(set(boundary.values()))} existing nets read")
    print(f"eco cone: {len(restructured)} registers and outputs not named by the change differ in "
          "structure only and are left as they are; equivalence judges them")
    print("eco cone: new registers " + " ".join(new_registers[k] for k in added))
    print("eco cone: changed registers " + " ".join(sorted(k for k in changed if k not in added)))
    print("eco cone: gates by master " + " ".join(f"{m}:{c}" for m, c in sorted(masters.items())))


if __name__ == "__main__":
    main()
