#!/usr/bin/env python3
"""Netlist patch of the lane's functional ECO, for eco/lane_patch.tcl."""

import argparse
import itertools
import json
import random
import re
import subprocess
import sys
from pathlib import Path

# Cells whose outputs are state or macro data: the cones stop there
CUT_CELL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram)")
PHYSICAL_CELL = re.compile(r"^(DECAP|FILLER|TAPCELL)")
BUFFER_CELL = re.compile(r"^(BUF|HB)")
TIE_CELL = re.compile(r"^TIE(LO|HI)")
UNNAMED = re.compile(r"^_(\d+)_$")

# Random patterns a net's signature is made of
PATTERN_BITS = 4096
MASK = (1 << PATTERN_BITS) - 1


def fail(message):
    sys.exit(f"lane_cone: {message}")


# Netlists through Yosys's JSON writer, with every kit cell and the SRAM as a box
def netlist_json(netlist, libs, out):
    commands = [f"read_liberty -lib {lib}" for lib in libs]
    commands += [
        f"read_verilog -noblackbox {netlist}",
        "delete t:DECAP* t:FILLER* t:TAPCELL*",
        "hierarchy -top harq_lane",
        f"write_json {out}",
    ]
    result = subprocess.run(["yosys", "-q", "-p", "; ".join(commands)], capture_output=True, text=True)
    if result.returncode != 0 or not Path(out).exists():
        fail(f"yosys could not read {netlist}:\n{result.stdout}{result.stderr}")
    return json.load(open(out))["modules"]["harq_lane"]


# Output functions of the logic cells, from their Liberty
def liberty_functions(libs):
    functions = {}
    for lib in libs:
        text = Path(lib).read_text()
        starts = [(m.start(), m.group(1)) for m in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text)]
        for index, (start, cell) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            pins = [(m.start(), m.group(1)) for m in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body)]
            outputs = {}
            for pin_index, (pin_start, pin) in enumerate(pins):
                pin_end = pins[pin_index + 1][0] if pin_index + 1 < len(pins) else len(body)
                pin_body = body[pin_start:pin_end]
                direction = re.search(r"\bdirection\s*:\s*(\w+)", pin_body)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                if direction and direction.group(1) == "output" and function:
                    outputs[pin] = function.group(1)
            if outputs:
                functions[cell] = outputs
    return functions


def python_expression(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[^\w\s~&|^()]", expression):
        fail(f"unknown operator in Liberty function '{function}'")
    expression = re.sub(r"\b1\b", "-1", expression)
    return expression


class Netlist:
    def __init__(self, module, functions, label):
        self.label = label
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.driver = {}

        # Unnamed flops take a name from their rank, as in the comparison
        unnamed = sorted((int(UNNAMED.match(name).group(1)), name) for name, cell in self.cells.items()
                         if UNNAMED.match(name) and CUT_CELL.match(cell["type"]))
        self.alias = {name: f"unnamed_register_{rank}" for rank, (_, name) in enumerate(unnamed)}
        self.original = {alias: name for name, alias in self.alias.items()}

        for name, port in self.ports.items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.driver[bit] = ("port", bit_name(name, index, len(port["bits"])))

        for name, cell in self.cells.items():
            kind = cell["type"]
            if PHYSICAL_CELL.match(kind):
                continue
            directions = cell.get("port_directions")
            if directions is None:
                fail(f"{label}: cell {name} of unknown type {kind}")
            if not CUT_CELL.match(kind) and kind not in functions:
                fail(f"{label}: no Liberty function for {kind} ({name})")
            for pin, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    if directions[pin] == "output":
                        if bit in self.driver:
                            fail(f"{label}: net {bit} has two drivers")
                        self.driver[bit] = ("cell", name, bit_name(pin, index, len(bits)))

    def register_name(self, name):
        return self.alias.get(name, name)

    def cell_name(self, register):
        return self.original.get(register, register)

    def cut_key(self, bit):
        driver = self.driver.get(bit)
        if driver is None:
            return None
        if driver[0] == "port":
            return f"port {driver[1]}"
        name, pin = driver[1], driver[2]
        if CUT_CELL.match(self.cells[name]["type"]):
            return f"{self.register_name(name)}/{pin}"
        return None

    def logic_order(self):
        order = []
        state = {}
        for start in self.cells:
            if start in state or CUT_CELL.match(self.cells[start]["type"]) or PHYSICAL_CELL.match(self.cells[start]["type"]):
                continue
            stack = [(start, False)]
            while stack:
                name, done = stack.pop()
                if done:
                    state[name] = 2
                    order.append(name)
                    continue
                if state.get(name) == 2:
                    continue
                if state.get(name) == 1:
                    fail(f"{self.label}: combinational loop through {name}")
                state[name] = 1
                stack.append((name, True))
                cell = self.cells[name]
                for pin, bits in cell["connections"].items():
                    if cell["port_directions"][pin] != "input":
                        continue
                    for bit in bits:
                        driver = self.driver.get(bit) if not isinstance(bit, str) else None
                        if driver and driver[0] == "cell" and not CUT_CELL.match(self.cells[driver[1]]["type"]) \
                                and state.get(driver[1]) != 2:
                            stack.append((driver[1], False))
        return order

    # Bit-parallel simulation over random values of the cut points
    def simulate(self, functions, seeds):
        values = {}
        for bit, driver in self.driver.items():
            key = self.cut_key(bit)
            if key is not None:
                if key not in seeds:
                    seeds[key] = random.getrandbits(PATTERN_BITS)
                values[bit] = seeds[key]
        compiled = {}
        for name in self.logic_order():
            cell = self.cells[name]
            inputs = {}
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] == "input":
                    bit = bits[0]
                    if bit == "0":
                        inputs[pin] = 0
                    elif bit == "1":
                        inputs[pin] = MASK
                    elif isinstance(bit, str):
                        fail(f"{self.label}: {name}/{pin} is tied to {bit}")
                    elif bit not in values:
                        fail(f"{self.label}: {name}/{pin} has no driver")
                    else:
                        inputs[pin] = values[bit]
            for pin, function in functions[cell["type"]].items():
                code = compiled.setdefault(function, compile(python_expression(function), function, "eval"))
                values[cell["connections"][pin][0]] = eval(code, {}, inputs) & MASK
        return values


def bit_name(name, index, width):
    return name if width == 1 else f"{name}[{index}]"


def tcl_word(text):
    if re.search(r"[{}\\\s]", text):
        fail(f"name '{text}' can't be written as a Tcl word")
    return "{" + text + "}"


def instance_name(name):
    return "eco_" + re.sub(r"\W+", "_", name).strip("_")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--eco", required=True, help="synthesized ECO netlist")
    parser.add_argument("--frozen", required=True, help="netlist of the frozen database")
    parser.add_argument("--differing", required=True, help="points that the comparison left unproven")
    parser.add_argument("--libs", required=True, nargs="+", help="Liberty of the kit cells and the SRAM")
    parser.add_argument("--work", required=True, help="folder for intermediate files")
    parser.add_argument("--data", required=True, help="Tcl data file to write")
    parser.add_argument("--patched", required=True, help="frozen netlist with the patch, for its proof")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    random.seed(args.seed)
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # Changed registers
    registers = []
    for line in Path(args.differing).read_text().splitlines():
        if not line.strip():
            continue
        kind, point = line.split(maxsplit=1)
        if kind != "register":
            fail(f"the change reaches {line}, which a register patch can't carry")
        registers.append(point)
    if not registers:
        fail(f"{args.differing} lists no changed register")

    functions = liberty_functions([lib for lib in args.libs if "_SEQ_" not in lib and "fakeram" not in lib])
    eco = Netlist(netlist_json(args.eco, args.libs, work / "eco.json"), functions, "ECO netlist")
    frozen = Netlist(netlist_json(args.frozen, args.libs, work / "frozen.json"), functions, "frozen netlist")

    seeds = {}
    eco_values = eco.simulate(functions, seeds)
    frozen_values = frozen.simulate(functions, seeds)

    # Frozen nets by signature
    # Of nets with the same signature, a register's or port's own net comes first, then a logic
    # gate's, then a buffer's. Clock nets are never taken, nor constant patterns, so that a rarely
    # set function is not mistaken for another. The proof of the patched netlist settles the rest.
    def preference(bit):
        driver = frozen.driver[bit]
        if driver[0] == "port":
            return 1
        kind = frozen.cells[driver[1]]["type"]
        if CUT_CELL.match(kind):
            return 0
        return 3 if BUFFER_CELL.match(kind) else 2

    clock_bits = set()
    for name, cell in frozen.cells.items():
        if CUT_CELL.match(cell["type"]):
            for pin in ("CLK", "GCLK"):
                clock_bits.update(b for b in cell["connections"].get(pin, []) if not isinstance(b, str))
    frontier = list(clock_bits)
    while frontier:
        bit = frontier.pop()
        driver = frozen.driver.get(bit)
        if driver and driver[0] == "cell" and BUFFER_CELL.match(frozen.cells[driver[1]]["type"]):
            upstream = frozen.cells[driver[1]]["connections"]["A"][0]
            if upstream not in clock_bits:
                clock_bits.add(upstream)
                frontier.append(upstream)

    by_signature = {}
    for bit, value in frozen_values.items():
        if value in (0, MASK) or bit in clock_bits:
            continue
        best = by_signature.get(value)
        if best is None or (preference(bit), bit) < (preference(best), best):
            by_signature[value] = bit

    tie_cells = {}
    for name, cell in frozen.cells.items():
        match = TIE_CELL.match(cell["type"])
        if match:
            tie_cells.setdefault("L" if match.group(1) == "LO" else "H", name)

    def frozen_reference(bit):
        driver = frozen.driver[bit]
        if driver[0] == "port":
            return f"port {tcl_word(driver[1])}"
        return f"pin {tcl_word(driver[1])} {tcl_word(driver[2])}"

    # Cones of the changed registers in the ECO netlist
    eco_register_cells = {}
    for register in registers:
        name = eco.cell_name(register)
        if name not in eco.cells or frozen.cell_name(register) not in frozen.cells:
            fail(f"register {register} is missing from one of the netlists")
        eco_register_cells[register] = name

    def cone(bit, stop):
        gates = []
        seen = set()
        stack = [bit]
        while stack:
            bit = stack.pop()
            if isinstance(bit, str) or bit in seen:
                continue
            seen.add(bit)
            if stop(bit):
                continue
            driver = eco.driver.get(bit)
            if driver is None:
                fail(f"ECO net {bit} has no driver")
            if driver[0] == "port" or CUT_CELL.match(eco.cells[driver[1]]["type"]):
                continue
            cell = eco.cells[driver[1]]
            gates.append(driver[1])
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] == "input":
                    stack.extend(bits)
        return gates

    # A net that an ECO buffer drives is never taken from the frozen netlist, so that the buffer is
    # copied and the frozen net takes no more loads than the ECO netlist gives its source.
    def reused(bit):
        if isinstance(bit, str):
            return True
        driver = eco.driver.get(bit)
        if driver and driver[0] == "cell":
            kind = eco.cells[driver[1]]["type"]
            if TIE_CELL.match(kind):
                return True
            if BUFFER_CELL.match(kind):
                return False
        return eco_values.get(bit) in by_signature

    full_cones = {}
    patch_cones = {}
    for register, name in eco_register_cells.items():
        d_bit = eco.cells[name]["connections"]["D"][0]
        full_cones[register] = cone(d_bit, lambda bit: False)
        patch_cones[register] = cone(d_bit, lambda bit, d_bit=d_bit: bit != d_bit and reused(bit))
    full_gates = set().union(*full_cones.values())
    patch_gates = set().union(*patch_cones.values())

    # Nets of the patch: new nets inside, frozen nets at the leaves
    nets = {}
    new_nets = itertools.count()
    leaves = []
    leaf_locals = {}

    def leaf(key, reference):
        if key not in leaf_locals:
            leaf_locals[key] = f"eco_leaf_{len(leaf_locals)}"
            leaves.append(f"{leaf_locals[key]} {reference}")
        return leaf_locals[key]

    def tie_leaf(pin):
        if pin not in tie_cells:
            fail(f"the frozen netlist has no tie cell with pin {pin}")
        return leaf(("tie", pin), f"pin {tcl_word(tie_cells[pin])} {pin}")

    def net_of(bit):
        if bit in nets:
            return nets[bit]
        if bit in ("0", "1"):
            nets[bit] = tie_leaf("L" if bit == "0" else "H")
            return nets[bit]
        if isinstance(bit, str):
            fail(f"the ECO cone reads the undefined value {bit}")
        driver = eco.driver[bit]
        if driver[0] == "cell" and driver[1] in patch_gates:
            nets[bit] = f"eco_net_{next(new_nets)}"
        elif driver[0] == "cell" and TIE_CELL.match(eco.cells[driver[1]]["type"]):
            nets[bit] = tie_leaf(driver[2])
        else:
            match = by_signature.get(eco_values[bit])
            if match is None:
                fail(f"leaf {eco.cut_key(bit) or bit} of the ECO cone has no net in the frozen netlist")
            nets[bit] = leaf(match, frozen_reference(match))
        return nets[bit]

    outputs = []
    for register in sorted(registers, key=lambda text: [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", text)]):
        d_bit = eco.cells[eco_register_cells[register]]["connections"]["D"][0]
        outputs.append((register, net_of(d_bit)))

    cells = []
    for name in sorted(patch_gates, key=lambda text: [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", text)]):
        cell = eco.cells[name]
        pins = []
        for pin in sorted(cell["connections"]):
            pins.append(f"{pin} {net_of(cell['connections'][pin][0])}")
        cells.append((instance_name(name), cell["type"], name, pins))

    frozen_cells = sum(1 for cell in frozen.cells.values()
                       if not PHYSICAL_CELL.match(cell["type"]) and not cell["type"].startswith("fakeram"))

    # Data file
    data = Path(args.data)
    data.parent.mkdir(parents=True, exist_ok=True)
    with open(str(data) + ".tmp", "w") as out:
        out.write(f"# Written by eco/lane_cone.py from {args.eco} and {args.frozen}\n\n")
        out.write(f"set patch_frozen_netlist_cells {frozen_cells}\n")
        out.write(f"set patch_full_cone_cells {len(full_gates)}\n\n")
        out.write("# Changed register, its new data net, the gates of its full cone in the ECO netlist and the\n")
        out.write("# new cells of its patch\n")
        out.write("set patch_registers {\n")
        for register, local in outputs:
            full = " ".join(sorted(full_cones[register]))
            patch = " ".join(instance_name(g) for g in sorted(patch_cones[register]))
            out.write(f"  {{{tcl_word(frozen.cell_name(register))} {local} {{{full}}} {{{patch}}}}}\n")
        out.write("}\n\n")
        out.write("# Frozen nets at the leaves, by their driver\n")
        out.write("set patch_leaves {\n")
        for leaf in leaves:
            out.write(f"  {{{leaf}}}\n")
        out.write("}\n\n")
        out.write("# New cells: name, master, ECO netlist cell, pins and nets\n")
        out.write("set patch_cells {\n")
        for instance, master, source, pins in cells:
            out.write(f"  {{{instance} {master} {tcl_word(source)} {{{' '.join(pins)}}}}}\n")
        out.write("}\n")
    Path(str(data) + ".tmp").replace(data)

    # Frozen netlist with the patch, for its proof
    write_patched(frozen, args.patched, cells, leaves, outputs)

    print(f"lane_cone: {len(registers)} changed registers, full cones {len(full_gates)} cells, "
          f"patch {len(cells)} cells on {len(leaves)} frozen nets; frozen netlist {frozen_cells} cells")


# Verilog of the frozen netlist with the patch applied as lane_patch.tcl applies it
def write_patched(frozen, path, cells, leaves, outputs):
    def net(bit):
        if bit in ("0", "1"):
            return f"1'b{bit}"
        if isinstance(bit, str):
            return "1'bx"
        return f"n{bit}"

    leaf_bits = {}
    for leaf in leaves:
        local, kind, *reference = leaf.split()
        reference = [word.strip("{}") for word in reference]
        if kind == "port":
            name = reference[0]
            base, _, index = name.partition("[")
            bits = frozen.ports[base]["bits"]
            leaf_bits[local] = bits[int(index.rstrip("]")) if index else 0]
        else:
            pin, _, index = reference[1].partition("[")
            leaf_bits[local] = frozen.cells[reference[0]]["connections"][pin][int(index.rstrip("]")) if index else 0]

    new_d = {frozen.cell_name(register): local for register, local in outputs}
    with open(path, "w") as out:
        out.write(f"module harq_lane({', '.join(frozen.ports)});\n")
        bits = set()
        for name, port in frozen.ports.items():
            width = len(port["bits"])
            out.write(f"  {port['direction']} {'' if width == 1 else f'[{width - 1}:0] '}{name};\n")
        for cell in frozen.cells.values():
            for connection in cell["connections"].values():
                bits.update(b for b in connection if not isinstance(b, str))
        for port in frozen.ports.values():
            bits.update(b for b in port["bits"] if not isinstance(b, str))
        for bit in sorted(bits):
            out.write(f"  wire n{bit};\n")
        new_nets = {pair.split()[1] for _, _, _, pins in cells for pair in pins} - set(leaf_bits)
        for local in sorted(new_nets):
            out.write(f"  wire {local};\n")
        for name, port in frozen.ports.items():
            for index, bit in enumerate(port["bits"]):
                select = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                if port["direction"] == "input":
                    out.write(f"  assign {net(bit)} = {select};\n")
                else:
                    out.write(f"  assign {select} = {net(bit)};\n")
        for name, cell in frozen.cells.items():
            pins = []
            for pin, connection in cell["connections"].items():
                if pin == "D" and name in new_d:
                    local = new_d[name]
                    pins.append(f".D({net(leaf_bits[local]) if local in leaf_bits else local})")
                elif len(connection) == 1:
                    pins.append(f".{pin}({net(connection[0])})")
                else:
                    pins.append(f".{pin}({{{', '.join(net(bit) for bit in reversed(connection))}}})")
            out.write(f"  {cell['type']} \\{name} ({', '.join(pins)});\n")
        for instance, master, _, pins in cells:
            connections = []
            for pair in pins:
                pin, local = pair.split()
                connections.append(f".{pin}({net(leaf_bits[local]) if local in leaf_bits else local})")
            out.write(f"  {master} {instance} ({', '.join(connections)});\n")
        out.write("endmodule\n")


if __name__ == "__main__":
    main()
