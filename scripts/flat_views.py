#!/usr/bin/env python3
"""Flat SPEF of harq from the top's and the lane's extraction, and the flat timing comparison."""

import argparse
import datetime
import os
import re
import sys

SPECIAL = re.compile(r"[^A-Za-z0-9_]")
INDEX = re.compile(r"\*(?=\d)")
MARK = re.compile("\x00([^\x00]*)\x00")
COUPLING = re.compile(r"(?m)^(\d+ )(\S+) (\S+)( \S+)$")
UNIT_KEYS = ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")


class MergeError(Exception):
    pass


# Names

def verilog_to_spef(name):
    if name.startswith("\\"):
        return SPECIAL.sub(lambda match: "\\" + match.group(0), name[1:])
    return name


# SPEF reading

def read_spef(path):
    with open(path) as source:
        text = source.read()
    map_start = text.find("\n*NAME_MAP")
    ports_start = text.find("\n*PORTS")
    nets_start = text.find("\n*D_NET ")
    if nets_start < 0 or map_start < 0:
        raise MergeError(f"{path}: no *D_NET or no *NAME_MAP")
    head_end = min(position for position in (map_start, ports_start, nets_start) if position >= 0)
    header = text[:head_end].strip("\n").split("\n")
    fields = {}
    for line in header:
        key, _, value = line.partition(" ")
        fields[key] = value.strip()
    names = {}
    end = ports_start if ports_start > map_start else nets_start
    for line in text[map_start + len("\n*NAME_MAP"):end].split("\n"):
        if line.strip():
            index, name = line.split()
            names[index[1:]] = name
    ports = []
    if ports_start >= 0:
        for line in text[ports_start + len("\n*PORTS"):nets_start].split("\n"):
            if line.strip():
                ports.append(line)
    chunks = text[nets_start + 1:].split("\n*D_NET ")
    chunks[0] = chunks[0][len("*D_NET "):]
    nets = []
    for chunk in chunks:
        first, _, body = chunk.partition("\n")
        index, total = first.split()
        if not body.rstrip().endswith("*END"):
            raise MergeError(f"{path}: net {index} has no *END")
        nets.append((index[1:], total, body.rstrip() + "\n"))
    return {"path": path, "header": header, "fields": fields, "names": names, "ports": ports,
            "nets": nets}


def net_lines(body):
    """(section, tokens) for every line of a net's body."""
    section = None
    for line in body.split("\n"):
        if not line.strip():
            continue
        if line.startswith("*CONN") or line.startswith("*CAP") or line.startswith("*RES"):
            section = line.strip()
            continue
        if line.startswith("*END"):
            continue
        yield section, line.split()


def node_maximum(body, index):
    highest = 0
    for match in re.finditer(r"\*" + index + r":(\d+)\b", body):
        highest = max(highest, int(match.group(1)))
    return highest


# Flat netlist

def read_flat_netlist(path):
    """Wire names and pin connections of the flat netlist, in SPEF form."""
    wires = set()
    pins = {}
    instance = None
    declaration = re.compile(r"\s*(?:wire|input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\S+?)\s*;")
    header = re.compile(r"\s+(\S+)\s+(\\\S+|\S+)\s+\($")
    connection = re.compile(r"\s+\.(\w+)\((.*)\),?$")
    item = re.compile(r"(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[(\d+)(?::(\d+))?\])?")
    cells = 0
    with open(path) as source:
        for line in source:
            if instance is None:
                match = declaration.match(line)
                if match:
                    high, low, name = match.groups()
                    name = verilog_to_spef(name)
                    if high is None:
                        wires.add(name)
                    else:
                        for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                            wires.add(f"{name}[{bit}]")
                    continue
                match = header.match(line)
                if match and match.group(1) not in ("module", "assign"):
                    instance = verilog_to_spef(match.group(2))
                    cells += 1
                elif line.lstrip().startswith("assign"):
                    raise MergeError(f"{path}: assign statement left after flattening: {line.strip()[:120]}")
                continue
            if line.strip() == ");":
                instance = None
                continue
            match = connection.match(line)
            if not match:
                raise MergeError(f"{path}: unparsed line in {instance}: {line.strip()[:120]}")
            pin, value = match.groups()
            value = value.strip()
            bits = []
            for part in (value[1:-1].split(",") if value.startswith("{") else [value]):
                part = part.strip()
                found = item.fullmatch(part)
                if not found:
                    raise MergeError(f"{path}: unparsed connection {instance}/{pin}: {part[:80]}")
                name, high, low = found.groups()
                name = verilog_to_spef(name)
                if high is None:
                    bits.append(name)
                elif low is None:
                    bits.append(f"{name}[{high}]")
                else:
                    step = -1 if int(high) >= int(low) else 1
                    bits.extend(f"{name}[{bit}]" for bit in range(int(high), int(low) + step, step))
            if len(bits) == 1 and not value.startswith("{"):
                pins[(instance, pin)] = bits[0]
            else:
                for offset, name in enumerate(bits):
                    pins[(instance, f"{pin}[{len(bits) - 1 - offset}]")] = name
    return wires, pins, cells


def count_cells(path):
    """Leaf and hierarchical instances of a structural netlist, by module."""
    counts = {}
    module = None
    header = re.compile(r"\s+(\S+)\s+(\\\S+|\S+)\s*\(\s*(\.|$)")
    with open(path) as source:
        for line in source:
            if line.startswith("module "):
                module = line.split()[1].split("(")[0]
                counts[module] = {}
                continue
            match = header.match(line)
            if match and module and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                counts[module][match.group(1)] = counts[module].get(match.group(1), 0) + 1
    return counts


# Merge

class Merge:
    TOP_PREFIX = "10"
    NEW_PREFIX = "99"

    def __init__(self, top, lane, wires, pins):
        self.top = top
        self.lane = lane
        self.wires = wires
        self.pins = pins
        for key in UNIT_KEYS + ("*DESIGN_FLOW",):
            if top["fields"].get(key) != lane["fields"].get(key):
                raise MergeError(f"{key} differs: top {top['fields'].get(key)}, lane {lane['fields'].get(key)}")
        self.lane_design = lane["fields"].get("*DESIGN", "").strip('"')

        # Lane instances, in name order
        instances = {}
        for index, _, body in top["nets"]:
            for match in re.finditer(r"(?m)^\*I \*(\d+):\S+ \S+ .*\*D " + re.escape(self.lane_design) + r"\s*$", body):
                instances[match.group(1)] = top["names"][match.group(1)]
        if not instances:
            raise MergeError(f"no instance of {self.lane_design} in {top['path']}")
        ordered = sorted(instances.items(), key=lambda entry: entry[1])
        if len(ordered) > 88:
            raise MergeError("more than 88 lane instances")
        self.instances = {index: number for number, (index, _) in enumerate(ordered)}
        self.instance_names = [name for _, name in ordered]
        self.prefixes = [name + "\\/" for name in self.instance_names]

        # Lane nets that carry a port
        self.port_nets = {}
        for index, total, body in lane["nets"]:
            found = re.findall(r"(?m)^\*P (\S+) ", body)
            if len(found) > 1:
                raise MergeError(f"lane net {lane['names'].get(index, index)} holds {len(found)} ports")
            if found:
                self.port_nets[index] = (found[0], total, body)
        self.lane_ports = {line.split()[0] for line in lane["ports"]}
        self.port_net_of = {port: index for index, (port, _, _) in self.port_nets.items()}

        # Top nets that reach a lane pin
        self.top_joined = {}
        for index, total, body in top["nets"]:
            found = re.findall(r"(?m)^\*I \*(\d+):(\S+) ", body)
            lane_pins = [(self.instances[owner], pin) for owner, pin in found if owner in self.instances]
            if lane_pins:
                self.top_joined[index] = (lane_pins, total, body)

        self.group_nets()

    def flat_net_at(self, instance, body):
        """Net of the flat netlist at the first cell pin of a part, or None."""
        candidates = re.findall(r"(?m)^\*I \*(\d+):(\S+) ", body)
        candidates.sort(key=lambda entry: "[" in entry[1])
        for owner, pin in candidates:
            if instance is None:
                if owner in self.instances:
                    continue
                name = self.top["names"][owner]
            else:
                name = self.prefixes[instance] + self.lane["names"][owner]
            net = self.pins.get((name, pin))
            if net is None:
                raise MergeError(f"pin {name}:{pin} is not in the flat netlist")
            return net
        return None

    def group_nets(self):
        """One group a flat net: the top's part and the lane parts that it joins."""
        self.groups = []
        self.part_of = {}
        self.boundary = {}
        self.moved_top = {}
        top_index_of = {name: index for index, name in self.top["names"].items()}
        claimed = set()
        new_names = 0
        self.new_names = []

        pending = []
        for index, (lane_pins, total, body) in self.top_joined.items():
            parts = []
            for number, pin in lane_pins:
                if pin in self.port_net_of:
                    parts.append((number, self.port_net_of[pin]))
            pending.append((index, lane_pins, parts))
            claimed.update((number, pin) for number, pin in lane_pins)
        for number in range(len(self.instance_names)):
            for port, index in self.port_net_of.items():
                if (number, port) not in claimed:
                    pending.append((None, [(number, port)], [(number, index)]))

        for top_index, lane_pins, parts in pending:
            names = set()
            if top_index is not None:
                net = self.flat_net_at(None, self.top_joined[top_index][2])
                if net is not None:
                    names.add(net)
            for number, index in parts:
                net = self.flat_net_at(number, self.port_nets[index][2])
                if net is not None:
                    names.add(net)
            if len(names) > 1:
                raise MergeError(f"parts of one net land on different flat nets: {sorted(names)}")
            if names:
                name = names.pop()
            elif top_index is not None:
                name = self.top["names"][top_index]
            else:
                raise MergeError(f"lane net {self.lane['names'][parts[0][1]]} has no cell pin to place it by")
            if name not in self.wires:
                raise MergeError(f"net {name} is not in the flat netlist")
            if name in top_index_of:
                flat_index = self.TOP_PREFIX + top_index_of[name]
            else:
                new_names += 1
                flat_index = self.NEW_PREFIX + str(new_names)
                self.new_names.append((flat_index, name))
            if top_index is not None and flat_index != self.TOP_PREFIX + top_index:
                self.moved_top[top_index] = flat_index

            highest = node_maximum(self.top_joined[top_index][2], top_index) if top_index is not None else 0
            for number, index in parts:
                base = highest + 1
                self.part_of[(number, index)] = (flat_index, base)
                highest = base + node_maximum(self.port_nets[index][2], index)
            for number, pin in lane_pins:
                highest += 1
                self.boundary[(number, pin)] = f"*{flat_index}:{highest}"
            self.groups.append((flat_index, name, top_index, parts))

    # Token renaming

    def rename_top(self, token):
        if token[0] != "*":
            return token
        index, _, rest = token[1:].partition(":")
        if index in self.instances:
            key = (self.instances[index], rest)
            if key not in self.boundary:
                raise MergeError(f"top node {token} names a lane pin outside every net")
            return self.boundary[key]
        if index in self.moved_top:
            return f"*{self.moved_top[index]}:{rest}"
        return "*" + self.TOP_PREFIX + token[1:]

    def rename_lane(self, number, token):
        if token[0] != "*":
            if token in self.lane_ports:
                key = (number, token)
                if key not in self.boundary:
                    raise MergeError(f"lane port {token} of {self.instance_names[number]} is outside every net")
                return self.boundary[key]
            return token
        index, _, rest = token[1:].partition(":")
        if index in self.port_nets:
            flat_index, base = self.part_of[(number, index)]
            return f"*{flat_index}:{base + int(rest)}"
        return f"*{11 + number}" + token[1:]

    def special_top(self, token):
        if token[0] != "*":
            return False
        index = token[1:].partition(":")[0]
        return index in self.instances or index in self.moved_top

    def special_lane(self, token):
        if token[0] != "*":
            return token in self.lane_ports
        return token[1:].partition(":")[0] in self.port_nets

    def template(self, nets, skip, special):
        """Plain nets as one text, with the coupling ends that need a renaming marked."""
        text = "".join(f"*D_NET *{index} {total}\n{body}\n" for index, total, body in nets if index not in skip)

        def marked(token):
            return f"\x00{token.replace('*', '#')}\x00" if special(token) else token

        def mark(match):
            first, second = match.group(2), match.group(3)
            if special(first) or special(second):
                return f"{match.group(1)}{marked(first)} {marked(second)}{match.group(4)}"
            return match.group(0)
        return COUPLING.sub(mark, text)

    @staticmethod
    def resolve(text, prefix, rename):
        text = INDEX.sub("*" + prefix, text)
        return MARK.sub(lambda match: rename(match.group(1).replace("#", "*")), text)

    def joined_net(self, flat_index, top_index, parts):
        conn = []
        caps = []
        resistors = []
        total = 0.0
        sources = []
        if top_index is not None:
            _, top_total, body = self.top_joined[top_index]
            sources.append((None, top_total, body))
        for number, index in parts:
            _, lane_total, body = self.port_nets[index]
            sources.append((number, lane_total, body))
        for number, part_total, body in sources:
            total += float(part_total)
            if number is None:
                rename = self.rename_top
            else:
                rename = lambda token, number=number: self.rename_lane(number, token)
            for section, tokens in net_lines(body):
                if section == "*CONN":
                    if number is not None and tokens[0] == "*P":
                        continue
                    if number is None and tokens[0] == "*I" and tokens[1][1:].partition(":")[0] in self.instances:
                        continue
                    tokens[1] = rename(tokens[1])
                    conn.append(" ".join(tokens))
                elif section == "*CAP":
                    caps.append(" ".join(rename(token) for token in tokens[1:-1]) + " " + tokens[-1])
                elif section == "*RES":
                    resistors.append(" ".join(rename(token) for token in tokens[1:-1]) + " " + tokens[-1])
                else:
                    raise MergeError(f"line outside *CONN, *CAP and *RES: {' '.join(tokens)[:80]}")
        lines = [f"*D_NET *{flat_index} {total:.6g}", "*CONN"] + conn + ["*CAP"]
        lines += [f"{number} {line}" for number, line in enumerate(caps, 1)]
        lines += ["*RES"] + [f"{number} {line} " for number, line in enumerate(resistors, 1)]
        return "\n".join(lines) + "\n*END\n\n"

    def write(self, path):
        top = self.top
        lane = self.lane
        with open(path, "w") as out:
            for line in top["header"]:
                key = line.partition(" ")[0]
                if key == "*DATE":
                    line = f'*DATE "{datetime.datetime.now().strftime("%H:%M:%S %A %B %d, %Y")}"'
                elif key == "*PROGRAM":
                    line = '*PROGRAM "flat_views.py"'
                out.write(line + "\n")

            out.write("\n*NAME_MAP\n")
            moved = set(self.moved_top)
            for index, name in top["names"].items():
                if index not in self.instances and index not in moved:
                    out.write(f"*{self.TOP_PREFIX}{index} {name}\n")
            for number, prefix in enumerate(self.prefixes):
                entries = [f"*{11 + number}{index} {prefix}{name}\n"
                           for index, name in lane["names"].items() if index not in self.port_nets]
                out.write("".join(entries))
            for flat_index, name in self.new_names:
                out.write(f"*{flat_index} {name}\n")

            out.write("\n*PORTS\n")
            for line in top["ports"]:
                out.write(line + "\n")
            out.write("\n")

            text = self.template(top["nets"], self.top_joined, self.special_top)
            out.write(self.resolve(text, self.TOP_PREFIX, self.rename_top))
            del text
            for flat_index, _, top_index, parts in self.groups:
                out.write(self.joined_net(flat_index, top_index, parts))
            text = self.template(lane["nets"], self.port_nets, self.special_lane)
            for number in range(len(self.instance_names)):
                out.write(self.resolve(text, str(11 + number), lambda token: self.rename_lane(number, token)))


def merge(arguments):
    wires, pins, cells = read_flat_netlist(arguments.netlist)
    top_counts = count_cells(arguments.top_netlist)
    lane_counts = count_cells(arguments.lane_netlist)
    top_cells = top_counts.get(arguments.top, {})
    lane_module = next(iter(lane_counts))
    lanes = top_cells.get(lane_module, 0)
    expected = sum(top_cells.values()) - lanes + lanes * sum(lane_counts[lane_module].values())
    print(f"flat netlist: {cells} cells, expected {expected} ({sum(top_cells.values()) - lanes} top, "
          f"{lanes} x {sum(lane_counts[lane_module].values())} {lane_module}), {len(wires)} nets")
    if cells != expected:
        raise MergeError(f"flat netlist holds {cells} cells against {expected}")

    for corner in arguments.corners:
        top = read_spef(os.path.join(arguments.top_spef_dir, f"{corner}.spef"))
        lane = read_spef(os.path.join(arguments.lane_spef_dir, f"{corner}.spef"))
        merged = Merge(top, lane, wires, pins)
        path = os.path.join(arguments.out_dir, f"{arguments.top}_flat_{corner}.spef")
        merged.write(path + ".tmp")
        os.replace(path + ".tmp", path)
        joined = sum(1 for group in merged.groups if group[2] is not None and group[3])
        print(f"{corner}: {len(top['nets'])} top nets, {len(merged.instance_names)} x {len(lane['nets'])} lane nets, "
              f"{len(merged.groups)} nets across a lane pin ({joined} with parts on both sides), "
              f"{len(merged.new_names)} named after the lane side, {len(merged.moved_top)} top nets renamed; "
              f"{os.path.basename(path)}")


# Comparison

def read_flat(path):
    values = {}
    with open(path) as source:
        for line in source:
            key, _, value = line.strip().partition(" ")
            values[key] = value
    return values


def read_hierarchical(path):
    values = {"problems": []}
    with open(path) as source:
        for line in source:
            if line.startswith("FAIL:"):
                values["problems"] += [problem for problem in re.split(r"[(;)]", line)
                                       if re.search(r"parasitics|annotated|missing", problem)]
            match = re.match(r"(setup|hold): WNS (\S+) ps, TNS (\S+) ps, worst path (\S+) to (\S+)", line)
            if match:
                check = match.group(1)
                values[f"{check}_wns"] = match.group(2)
                values[f"{check}_tns"] = match.group(3)
                values[f"{check}_endpoint"] = match.group(5)
    return values


def compare(arguments):
    tolerance = arguments.tolerance
    rows = []
    failures = []
    notes = []
    for corner in arguments.corners:
        flat_path = os.path.join(arguments.flat_dir, f"{corner}.txt")
        hier_path = os.path.join(arguments.hier_dir, f"func_{corner}.rpt")
        flat = read_flat(flat_path) if os.path.exists(flat_path) else {}
        hier = read_hierarchical(hier_path) if os.path.exists(hier_path) else {}
        for problem in hier.get("problems", []):
            failures.append(f"{corner}: the hierarchical run is no reference: {problem.strip()}")
        if flat.get("result") != "done":
            failures.append(f"{corner}: the flat session did not finish ({flat_path})")
        for key in ("spef_warnings", "unannotated_loaded", "partially_annotated"):
            if flat.get(key) != "0":
                failures.append(f"{corner}: {key.replace('_', ' ')} {flat.get(key, 'missing')}")
        notes.append(f"{corner}: flat SPEF read with {flat.get('spef_warnings', '?')} warnings; "
                     f"{flat.get('unannotated', '?')} drivers without parasitics, "
                     f"{flat.get('unannotated_loaded', '?')} of them with loads; "
                     f"{flat.get('partially_annotated', '?')} partially annotated")
        for key, label in (("setup_wns", "setup WNS"), ("setup_tns", "setup TNS"),
                           ("hold_wns", "hold WNS"), ("hold_tns", "hold TNS")):
            try:
                flat_value = float(flat[key])
                hier_value = float(hier[key])
            except (KeyError, ValueError):
                rows.append((corner, label, flat.get(key, "missing"), hier.get(key, "missing"), "", "FAIL"))
                failures.append(f"{corner} {label}: no figure (flat {flat_path}, hierarchical {hier_path})")
                continue
            difference = flat_value - hier_value
            result = "pass" if abs(difference) <= tolerance else "FAIL"
            if result == "FAIL":
                failures.append(f"{corner} {label}: flat {flat_value:.2f} ps, hierarchical {hier_value:.1f} ps")
            rows.append((corner, label, f"{flat_value:.2f}", f"{hier_value:.1f}", f"{difference:+.2f}", result))
        for check in ("setup", "hold"):
            flat_end = flat.get(f"{check}_endpoint", "").replace("\\", "")
            hier_end = hier.get(f"{check}_endpoint", "")
            same = "same" if flat_end == hier_end else "differs"
            notes.append(f"{corner}: worst {check} endpoint {same}: flat {flat_end or '?'}, hierarchical {hier_end or '?'}")

    lines = [f"Flat views of {arguments.top}, functional mode, against the hierarchical flat timing",
             f"tolerance {tolerance} ps", ""]
    widths = (6, 10, 11, 18, 11, 6)
    titles = ("corner", "figure", "flat (ps)", "hierarchical (ps)", "difference", "result")
    lines.append("  ".join(title.ljust(width) for title, width in zip(titles, widths)).rstrip())
    for row in rows:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    lines += [""] + notes + [""]
    if arguments.notes:
        with open(arguments.notes) as source:
            lines += [line.rstrip() for line in source] + [""]
    lines += [f"FAIL: {failure}" for failure in failures]
    lines.append("FAIL" if failures else "PASS")
    report = "\n".join(lines) + "\n"
    with open(arguments.report, "w") as out:
        out.write(report)
    print(report, end="")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    spef = commands.add_parser("spef")
    spef.add_argument("--top", default="harq")
    spef.add_argument("--netlist", required=True)
    spef.add_argument("--top-netlist", required=True)
    spef.add_argument("--lane-netlist", required=True)
    spef.add_argument("--top-spef-dir", required=True)
    spef.add_argument("--lane-spef-dir", required=True)
    spef.add_argument("--out-dir", required=True)
    spef.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    table = commands.add_parser("compare")
    table.add_argument("--top", default="harq")
    table.add_argument("--flat-dir", required=True)
    table.add_argument("--hier-dir", required=True)
    table.add_argument("--report", required=True)
    table.add_argument("--tolerance", type=float, default=0.5)
    table.add_argument("--notes")
    table.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    arguments = parser.parse_args()
    try:
        if arguments.command == "spef":
            merge(arguments)
            return 0
        return compare(arguments)
    except (MergeError, OSError) as error:
        print(f"FAIL: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
