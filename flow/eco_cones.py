# ======================================================================
# eco_cones.py    changed register cones and their patch
# ======================================================================
"""Compare the routed netlist with the resynthesized one, register by
register, and write the cells that make the difference.

A register's next state is its D function where its clock gate's enable
is high and its own state elsewhere, as a function of registers, macros
and ports, whose names match between the two netlists. Functions are
compared by simulation on biased random words, and the equivalence check
of the finished layout proves the result.
"""

import argparse
import gzip
import json
import random
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
REGISTER_PREFIXES = ("DFF", "SDF", "ASYNC_DFF", "DHL", "DLL")
SCAN_FLOP = "SDFHx1_ASAP7_75t_R"
PREFIX = "eco1_"


# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------
def clean(name):
    """Database form of a Verilog name: escaped names keep bracket escapes."""
    name = name.strip()
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


def split_bus(text):
    text = text.strip()
    if text.startswith("{"):
        return [clean(part) for part in text[1:-1].split(",")]
    return [clean(text)]


def is_output(pin):
    return pin.split("[")[0] in OUTPUT_PINS


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.ports = {}
        self.driver = {}
        self.loads = {}
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = text[text.index(");") + 2:]
        for statement in body.split(";"):
            statement = " ".join(statement.split())
            if not statement or statement.startswith(("wire ", "endmodule")):
                continue
            match = re.match(r"^(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
            if match:
                direction, bus, high, low, name = match.groups()
                bits = range(int(low), int(high) + 1) if bus else [None]
                for bit in bits:
                    self.ports[name if bit is None else f"{name}[{bit}]"] = direction
                continue
            match = re.match(r"^([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)$",
                             statement)
            if not match:
                raise SystemExit(f"eco_cones: unparsed statement in {path}: {statement[:120]}")
            master, name, connections = match.groups()
            pins = {}
            for pin, expression in re.findall(r"\.([A-Za-z0-9_]+)\s*\(((?:\{[^}]*\})|[^()]*)\)",
                                              connections):
                if not expression.strip():
                    continue
                nets = split_bus(expression)
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for index, net in enumerate(nets):
                        pins[f"{pin}[{len(nets) - 1 - index}]"] = net
            self.cells[clean(name)] = {"master": master, "pins": pins}

        for name, cell in self.cells.items():
            for pin, net in cell["pins"].items():
                if is_output(pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for net, direction in self.ports.items():
            if direction == "input":
                self.driver[net] = ("PORT", net)

    def kind(self, name):
        master = self.cells[name]["master"]
        if master.startswith("fakeram"):
            return "macro"
        if master.startswith("ICG"):
            return "gate"
        if master.startswith(REGISTER_PREFIXES):
            return "register"
        if master.startswith(("TIEHI", "TIELO")):
            return "tie"
        return "logic"

    def registers(self):
        return sorted(n for n in self.cells if self.kind(n) == "register")

    def clock_gate(self, name):
        """The clock gate ahead of a register's clock pin, through the tree."""
        net = self.cells[name]["pins"].get("CLK")
        for _ in range(64):
            driver = self.driver.get(net)
            if driver is None or driver[0] == "PORT":
                return None
            kind = self.kind(driver[0])
            if kind == "gate":
                return driver[0]
            inputs = [n for p, n in self.cells[driver[0]]["pins"].items() if not is_output(p)]
            if kind != "logic" or len(inputs) != 1:
                return None
            net = inputs[0]
        raise SystemExit(f"eco_cones: clock path of {name} does not end")


# ----------------------------------------------------------------------
# Cell functions
# ----------------------------------------------------------------------
def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"(.*)"', line)
                if match and cell and pin:
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = compile(text, cell, "eval")
    return functions


# ----------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------
# Each leaf gets 16 groups of 256 patterns, some biased towards 0 or 1,
# so that wide decodes such as an address with 31 zero data bits are hit.
GROUP_BITS = 256
GROUPS = [("plain", 1)] * 4 + [(op, k) for k in (2, 3, 4, 5, 6, 8) for op in ("and", "or")]
WIDTH = GROUP_BITS * len(GROUPS)
MASK = (1 << WIDTH) - 1


def leaf_word(key):
    generator = random.Random(key)
    word = 0
    for index, (op, count) in enumerate(GROUPS):
        part = generator.getrandbits(GROUP_BITS)
        for _ in range(count - 1):
            other = generator.getrandbits(GROUP_BITS)
            part = part & other if op == "and" else part | other
        word |= part << (index * GROUP_BITS)
    return word


class Simulation:
    def __init__(self, netlist, functions, constants):
        self.netlist = netlist
        self.functions = functions
        self.values = {"1'b0": 0, "1'b1": MASK}
        for port, value in constants.items():
            self.values[port] = MASK if value else 0

    def leaf(self, net):
        """Leaf key of a net, or None when a logic cell drives it."""
        driver = self.netlist.driver.get(net)
        if driver is None:
            return "open:" + net
        name, pin = driver
        if name == "PORT":
            return "port:" + net
        kind = self.netlist.kind(name)
        if kind == "logic":
            return None
        if kind == "tie":
            return "tie:" + pin
        return f"{kind}:{name}/{pin}"

    def value(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            key = self.leaf(top)
            if key is not None:
                if key == "tie:H":
                    self.values[top] = MASK
                elif key == "tie:L":
                    self.values[top] = 0
                else:
                    self.values[top] = leaf_word(key)
                stack.pop()
                continue
            name, pin = self.netlist.driver[top]
            cell = self.netlist.cells[name]
            inputs = {p: n for p, n in cell["pins"].items() if not is_output(p)}
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            code = self.functions[cell["master"]][pin]
            scope = {p: self.values[n] for p, n in inputs.items()}
            self.values[top] = eval(code, {}, scope) & MASK
            stack.pop()
        return self.values[net]

    def support(self, net, limit=4000):
        """Leaf keys of a net's cone, or None for a cone over the limit."""
        leaves = set()
        seen = set()
        stack = [net]
        while stack:
            top = stack.pop()
            if top in seen:
                continue
            seen.add(top)
            if len(seen) > limit:
                return None
            key = self.leaf(top)
            if key is not None:
                if not key.startswith("tie:") and top not in ("1'b0", "1'b1"):
                    if not (key.startswith("port:") and top in self.values and key[5:] in self.values):
                        leaves.add(key)
                continue
            name, _ = self.netlist.driver[top]
            stack.extend(n for p, n in self.netlist.cells[name]["pins"].items() if not is_output(p))
        return frozenset(leaves)

    def next_state(self, name):
        pins = self.netlist.cells[name]["pins"]
        data = self.value(pins["D"])
        gate = self.netlist.clock_gate(name)
        enable = self.value(self.netlist.cells[gate]["pins"]["ENA"]) if gate else MASK
        hold = leaf_word(f"register:{name}/QN") ^ MASK
        return (enable & data) | (~enable & hold & MASK), enable, gate


# ----------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------
class Patch:
    """Cells of the patched netlist copied into the routed one, cut at
    routed nets of the same function and leaves."""

    def __init__(self, release, release_simulation, patched, patched_simulation, new_registers, barred):
        self.release = release
        self.release_simulation = release_simulation
        self.patched = patched
        self.patched_simulation = patched_simulation
        self.new_registers = new_registers
        self.barred = barred
        self.matched = set()
        self.cells = {}
        self.nets = {}
        self.reused = {}
        self.index = {}
        for net, driver in release.driver.items():
            if driver[0] != "PORT" and release.kind(driver[0]) == "logic":
                self.index.setdefault(release_simulation.value(net), []).append(net)

    def leaf_net(self, net):
        """The routed net for a leaf of the patched netlist."""
        if net in ("1'b0", "1'b1"):
            raise SystemExit(f"eco_cones: constant {net} in a copied cone")
        name, pin = self.patched.driver[net]
        if name == "PORT":
            return net
        if name in self.new_registers:
            return self.new_net(net)
        if name not in self.release.cells:
            raise SystemExit(f"eco_cones: leaf {name} is not in the routed netlist")
        routed = self.release.cells[name]["pins"].get(pin)
        if routed is None:
            raise SystemExit(f"eco_cones: {name}/{pin} is not connected in the routed netlist")
        return routed

    def new_net(self, net):
        if net not in self.nets:
            self.nets[net] = f"{PREFIX}net_{len(self.nets)}"
        return self.nets[net]

    def match(self, net):
        if net in self.barred:
            return None
        word = self.patched_simulation.value(net)
        candidates = self.index.get(word, [])
        if not candidates:
            return None
        support = self.patched_simulation.support(net)
        if support is None:
            return None
        for candidate in candidates:
            if self.release_simulation.support(candidate) == support:
                return candidate
        return None

    def copy(self, net):
        """Routed net that carries the patched net's function."""
        stack = [net]
        while stack:
            top = stack.pop()
            if top in self.nets or top in self.reused:
                continue
            driver = self.patched.driver.get(top)
            if driver is None or driver[0] == "PORT" or self.patched.kind(driver[0]) != "logic":
                self.reused[top] = self.leaf_net(top)
                continue
            if top != net:
                routed = self.match(top)
                if routed is not None:
                    self.reused[top] = routed
                    self.matched.add(top)
                    continue
            name, _ = driver
            cell = self.patched.cells[name]
            copied = f"{PREFIX}{len(self.cells)}"
            self.cells[copied] = {"master": cell["master"], "source": name, "pins": {}}
            for pin, pin_net in cell["pins"].items():
                if is_output(pin):
                    self.new_net(pin_net)
                else:
                    stack.append(pin_net)
            self.cells[copied]["pins"] = dict(cell["pins"])
        return self.routed(net)

    def routed(self, net):
        return self.nets.get(net) or self.reused[net]

    def finish(self):
        for cell in self.cells.values():
            if cell["source"].startswith("hold:"):
                continue
            cell["pins"] = {pin: self.routed(net) for pin, net in cell["pins"].items()}


# ----------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------
# Each netlist becomes one combinational module whose inputs are the
# leaves and whose outputs are next states and cut nets; the open
# equivalence prover pairs the outputs by name.
class ProofModule:
    def __init__(self, netlist, simulation, leaves, constants, prefix):
        self.prefix = prefix
        self.netlist = netlist
        self.simulation = simulation
        self.leaves = leaves
        self.constants = constants
        self.names = {}
        self.lines = []
        self.outputs = []
        self.pending = []

    def net(self, net):
        if net in ("1'b0", "1'b1"):
            return net
        if net not in self.names:
            self.names[net] = f"{self.prefix}{len(self.names)}"
        return self.names[net]

    def add(self, output, nets, build):
        self.outputs.append(output)
        self.lines.append(f"  assign {output} = {build(*[self.net(n) for n in nets])};")
        self.pending.extend(nets)

    def leaf_name(self, key):
        if key not in self.leaves:
            self.leaves[key] = f"l{len(self.leaves)}"
        return self.leaves[key]

    def body(self):
        seen = set()
        cells = set()
        body = []
        stack = list(self.pending)
        while stack:
            top = stack.pop()
            if top in seen or top in ("1'b0", "1'b1"):
                continue
            seen.add(top)
            key = self.simulation.leaf(top)
            if key is not None:
                if key.startswith("port:") and key[5:] in self.constants:
                    body.append(f"  assign {self.net(top)} = 1'b{self.constants[key[5:]]};")
                elif key in ("tie:H", "tie:L"):
                    body.append(f"  assign {self.net(top)} = 1'b{1 if key == 'tie:H' else 0};")
                else:
                    body.append(f"  assign {self.net(top)} = {self.leaf_name(key)};")
                continue
            name, _ = self.netlist.driver[top]
            if name in cells:
                continue
            cells.add(name)
            cell = self.netlist.cells[name]
            pins = ", ".join(f".{p}({self.net(n)})" for p, n in sorted(cell["pins"].items()))
            body.append(f"  {cell['master']} {self.prefix}cell{len(cells)} ({pins});")
            stack.extend(n for p, n in cell["pins"].items() if not is_output(p))
        return body

    def write(self, path, module, body):
        ports = sorted(set(self.leaves.values()))
        with open(path, "w") as handle:
            handle.write(f"module {module} ({', '.join(ports + self.outputs)});\n")
            for port in ports:
                handle.write(f"  input {port};\n")
            for output in self.outputs:
                handle.write(f"  output {output};\n")
            for net in sorted(self.names.values()):
                handle.write(f"  wire {net};\n")
            handle.write("\n".join(body + self.lines) + "\nendmodule\n")


def prove_pairs(folder, liberty, release, release_simulation, patched, patched_simulation,
                constants, pairs):
    """Prove named pairs of (release nets, patched nets, builder) equal."""
    leaves = {}
    modules = []
    for index, (netlist, simulation) in enumerate(((release, release_simulation),
                                                   (patched, patched_simulation))):
        module = ProofModule(netlist, simulation, leaves, constants, ("release_", "patched_")[index])
        for output, sides, build in pairs:
            module.add(output, sides[index], build)
        modules.append(module)
    bodies = [module.body() for module in modules]
    paths = []
    for module, body, name in zip(modules, bodies, ("release_ns", "patched_ns")):
        path = f"{folder}/{name}.v"
        module.write(path, name, body)
        paths.append(path)
    unproven, proven = prove(folder, liberty, paths[0], paths[1])
    outputs = {output for output, _, _ in pairs}
    if unproven - outputs:
        raise SystemExit(f"eco_cones: the prover paired other wires: {sorted(unproven - outputs)[:5]}")
    return unproven, proven


def prove(folder, liberty, release_module, patched_module):
    """Names of the outputs that the prover could not show equal."""
    import os
    import subprocess
    script = os.path.join(folder, "prove.ys")
    report = os.path.join(folder, "prove_status.txt")
    with open(script, "w") as handle:
        for path in liberty:
            handle.write(f"read_liberty -ignore_miss_func {path}\n")
        handle.write(f"read_verilog {release_module}\nread_verilog {patched_module}\n")
        handle.write("hierarchy -check\nflatten\nequiv_make release_ns patched_ns proof\n")
        handle.write("equiv_simple\n")
        handle.write(f"tee -o {report} equiv_status\n")
    log = os.path.join(folder, "prove.log")
    with open(log, "w") as handle:
        status = subprocess.run(["yosys", "-q", "-s", script], stdout=handle, stderr=subprocess.STDOUT)
    if status.returncode != 0:
        raise SystemExit(f"eco_cones: the prover stopped, see {log}")
    text = open(report).read()
    match = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", text)
    if not match:
        raise SystemExit(f"eco_cones: no proof summary in {report}")
    unproven = {re.sub(r"_gold$", "", name)
                for name in re.findall(r"Unproven \$equiv \S+: \\?(\S+) \\?\S+", text)}
    if len(unproven) != int(match.group(2)):
        raise SystemExit(f"eco_cones: {match.group(2)} unproven cells, {len(unproven)} read in {report}")
    return unproven, int(match.group(1))


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("release", help="routed netlist")
    parser.add_argument("patched", help="netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--constant", nargs="*", default=["scan_en=0"])
    parser.add_argument("--patch", required=True, help="patch for the layout, one line an edit")
    parser.add_argument("--out", required=True, help="summary in JSON")
    parser.add_argument("--work", required=True, help="folder for the proofs")
    parser.add_argument("--scope", nargs="+", required=True,
                        help="instance prefixes of the modules that the patch changes")
    arguments = parser.parse_args()

    functions = read_functions(arguments.liberty)
    constants = {text.split("=")[0]: int(text.split("=")[1]) for text in arguments.constant}
    release = Netlist(arguments.release)
    patched = Netlist(arguments.patched)
    release_simulation = Simulation(release, functions, constants)
    patched_simulation = Simulation(patched, functions, constants)

    old_registers = set(release.registers())
    new_registers = set(patched.registers())
    added = sorted(new_registers - old_registers)
    removed = sorted(old_registers - new_registers)
    if removed:
        raise SystemExit(f"eco_cones: registers removed by the patch: {removed[:5]}")

    # Registers whose next state changes: simulation finds differences,
    # and the prover settles every register
    def next_state_nets(netlist, name):
        pins = netlist.cells[name]["pins"]
        gate = netlist.clock_gate(name)
        enable = netlist.cells[gate]["pins"]["ENA"] if gate else "1'b1"
        return [enable, pins["D"], pins["QN"]]

    def next_state(enable, data, state):
        return f"({enable} & {data}) | (~{enable} & ~{state})"

    simulated = set()
    for name in sorted(old_registers):
        if release_simulation.next_state(name)[0] != patched_simulation.next_state(name)[0]:
            simulated.add(name)
    registers = sorted(name for name in old_registers
                       if any(name.startswith(scope) for scope in arguments.scope))
    pairs = [(f"ns{index}", (next_state_nets(release, name), next_state_nets(patched, name)), next_state)
             for index, name in enumerate(registers)]
    unproven, proven = prove_pairs(arguments.work, arguments.liberty, release, release_simulation,
                                   patched, patched_simulation, constants, pairs)
    changed = [name for index, name in enumerate(registers) if f"ns{index}" in unproven]
    if not simulated <= set(changed):
        raise SystemExit(f"eco_cones: proven equal but simulated apart: {sorted(simulated - set(changed))[:5]}")
    print(f"eco_cones: {proven} next states in {' '.join(arguments.scope)} proven equal, "
          f"{len(changed)} differ ({len(simulated)} found by simulation)")
    changed_enable = {}
    for name in changed:
        old_enable = release_simulation.next_state(name)[1]
        new_enable, new_gate = patched_simulation.next_state(name)[1:]
        if old_enable != new_enable:
            changed_enable[name] = new_gate

    # Routed clock gates whose enable changes: every register behind one
    # must take the same new enable
    routed_gates = {}
    for name in sorted(old_registers):
        gate = release.clock_gate(name)
        if gate:
            routed_gates.setdefault(gate, []).append(name)
    gate_edits = {}
    for name, new_gate in changed_enable.items():
        routed_gate = release.clock_gate(name)
        if routed_gate is None or new_gate is None:
            raise SystemExit(f"eco_cones: {name} gains or loses a clock gate")
        gate_edits.setdefault(routed_gate, new_gate)
    for routed_gate, new_gate in gate_edits.items():
        word = patched_simulation.value(patched.cells[new_gate]["pins"]["ENA"])
        for member in routed_gates[routed_gate]:
            member_gate = patched.clock_gate(member)
            if member_gate is None or patched_simulation.value(patched.cells[member_gate]["pins"]["ENA"]) != word:
                raise SystemExit(f"eco_cones: gate {routed_gate} holds {member}, whose enable differs")

    # Copy the cones, and prove every routed net that a cone reuses;
    # a reuse that fails is barred and the cones are copied again
    barred = set()
    for attempt in range(8):
        patch = Patch(release, release_simulation, patched, patched_simulation, set(added), barred)
        edits = []
        for name in changed:
            edits.append(("connect", name, "D", patch.copy(patched.cells[name]["pins"]["D"])))
        for routed_gate, new_gate in sorted(gate_edits.items()):
            edits.append(("connect", routed_gate, "ENA", patch.copy(patched.cells[new_gate]["pins"]["ENA"])))

        # New registers are scan flops on a clock leaf; a gated one holds its
        # state through a multiplexer on D
        flops = []
        for name in added:
            pins = patched.cells[name]["pins"]
            state = patch.new_net(pins["QN"])
            data = patch.copy(pins["D"])
            gate = patched.clock_gate(name)
            if gate:
                enable = patch.copy(patched.cells[gate]["pins"]["ENA"])
                inverted_enable = f"{PREFIX}net_{name_index(patch)}"
                held = f"{PREFIX}net_{name_index(patch) + 1}"
                merged = f"{PREFIX}net_{name_index(patch) + 2}"
                patch.nets[f"hold:{name}:enable"] = inverted_enable
                patch.nets[f"hold:{name}:held"] = held
                patch.nets[f"hold:{name}:merged"] = merged
                base = len(patch.cells)
                patch.cells[f"{PREFIX}{base}"] = {"master": "INVx1_ASAP7_75t_R", "source": f"hold:{name}",
                                                  "pins": {"A": enable, "Y": inverted_enable}}
                patch.cells[f"{PREFIX}{base + 1}"] = {"master": "INVx1_ASAP7_75t_R", "source": f"hold:{name}",
                                                      "pins": {"A": state, "Y": held}}
                patch.cells[f"{PREFIX}{base + 2}"] = {"master": "AO22x1_ASAP7_75t_R", "source": f"hold:{name}",
                                                      "pins": {"A1": enable, "A2": data, "B1": inverted_enable,
                                                               "B2": held, "Y": merged}}
                data = merged
            flops.append((name, data, state))
        patch.finish()

        cuts = sorted((net, routed) for net, routed in patch.reused.items() if net in patch.matched)
        pairs = [(f"cut{index}", ([routed], [net]), lambda value: value)
                 for index, (net, routed) in enumerate(cuts)]
        if not pairs:
            break
        unproven, proven = prove_pairs(arguments.work, arguments.liberty, release, release_simulation,
                                       patched, patched_simulation, constants, pairs)
        print(f"eco_cones: attempt {attempt + 1}, {proven} reused nets proven, {len(unproven)} barred")
        if not unproven:
            break
        barred |= {cuts[int(name[3:])][0] for name in unproven}
    else:
        raise SystemExit("eco_cones: reused nets still unproven after 8 attempts")

    with open(arguments.patch, "w") as handle:
        for net in sorted(set(patch.nets.values())):
            handle.write(f"net {net}\n")
        for name, cell in sorted(patch.cells.items(), key=lambda item: int(item[0][len(PREFIX):])):
            handle.write(f"cell {name} {cell['master']}\n")
            for pin, net in sorted(cell["pins"].items()):
                handle.write(f"pin {name} {pin} {net}\n")
        for name, data, state in flops:
            handle.write(f"flop {name} {SCAN_FLOP} {data} {state}\n")
        for _, instance, pin, net in edits:
            handle.write(f"connect {instance} {pin} {net}\n")

    masters = {}
    for cell in patch.cells.values():
        masters[cell["master"]] = masters.get(cell["master"], 0) + 1
    summary = {
        "registers_added": added,
        "registers_changed": changed,
        "gates_changed": sorted(gate_edits),
        "cells_copied": len(patch.cells),
        "nets_reused": len(set(patch.reused.values())),
        "masters": dict(sorted(masters.items())),
    }
    with open(arguments.out, "w") as handle:
        json.dump(summary, handle, indent=1)
    print(f"eco_cones: {len(changed)} registers change, {len(added)} are new, "
          f"{len(gate_edits)} clock gates change enable")
    print(f"eco_cones: {len(patch.cells)} cells copied, {len(patch.nets)} new nets, "
          f"{len(set(patch.reused.values()))} routed nets reused")
    for name in added:
        print(f"eco_cones: new flop {name}")
    for gate in sorted(gate_edits):
        print(f"eco_cones: clock gate {gate} takes a new enable")
    return 0


def name_index(patch):
    return len(set(patch.nets.values()))


if __name__ == "__main__":
    sys.exit(main())
