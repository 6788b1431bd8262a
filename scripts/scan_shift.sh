#!/bin/bash
# Scan shift simulation of every chain in the final lane and top netlists (Icarus)
# Levels to run are given as arguments (lane, top); both by default.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
lane_netlist=${LANE_NETLIST:-$root/build/harq_lane/final/harq_lane.v}
top_netlist=${TOP_NETLIST:-$root/build/harq/final/harq.v}
work=${GATESIM_DIR:-$root/build/gatesim_own}/scan_shift
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
levels=${*:-lane top}

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}

for tool in iverilog vvp python3; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
netlists=("$lane_netlist")
for level in $levels; do
  case $level in
    lane) ;;
    top) netlists+=("$top_netlist") ;;
    *) fail "unknown level $level" ;;
  esac
done
for netlist in "${netlists[@]}"; do
  [ -f "$netlist" ] || fail "no netlist $netlist"
done
rm -rf "$work"
mkdir -p "$work/models"

# Kit models of the logic cells, one copy for each threshold flavour. The kit ships them for
# RVT only, and the flavours differ in nothing but the suffix.
models=()
for group in AO OA SIMPLE INVBUF; do
  source=$kit/asap7sc7p5t_${group}_RVT_TT_201020.v
  [ -f "$source" ] || fail "no kit model $source"
  for flavour in R L SL; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$source" > "$work/models/${group}_$flavour.v"
    models+=("$work/models/${group}_$flavour.v")
  done
done

# Filler, tap and decap cells have no function and are dropped from the copies we simulate
physical='^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\);\s*$'
grep -v -E "$physical" "$lane_netlist" > "$work/harq_lane.v"
if [[ " $levels " == *" top "* ]]; then
  grep -v -E "$physical" "$top_netlist" > "$work/harq.v"
fi
if grep -q -E '^\s*(TAPCELL|FILLER|DECAP)' "$work"/*.v; then
  fail "a filler, tap or decap cell is left in a netlist copy"
fi

# Chains traced from each scan_out back to its scan_in, through buffers, inverters and the
# lane instances. Every scan flop inverts.
trace_chains() {
  python3 - "$@" <<'PYTHON'
import re
import sys

output_pins = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out"}
token_pattern = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokenize(text):
    raw = token_pattern.findall(text)
    merged = []
    index = 0
    while index < len(raw):
        item = raw[index]
        if (item[0].isalpha() or item[0] in "_\\") and raw[index + 1:index + 2] == ["["] \
                and index + 3 < len(raw) and raw[index + 2].isdigit() and raw[index + 3] == "]":
            merged.append(f"{item}[{raw[index + 2]}]")
            index += 4
        else:
            merged.append(item)
            index += 1
    return merged


# One module of a write_verilog netlist: ports, instances and assigns
class Module:
    def __init__(self, path):
        text = re.sub(r"//[^\n]*", "", open(path).read())
        body = text[text.index("module"):text.rindex("endmodule")]
        self.ports = {}
        self.instances = {}
        self.assigns = {}
        statements = body.split(";")
        self.name = tokenize(statements[0])[1]
        for statement in statements[1:]:
            words = tokenize(statement)
            if not words:
                continue
            if words[0] in ("input", "output", "inout", "wire"):
                if words[1] == "[":
                    msb, lsb = int(words[2]), int(words[4])
                    names = words[6:]
                else:
                    msb = lsb = None
                    names = words[1:]
                if words[0] != "wire":
                    for name in names:
                        if name != ",":
                            self.ports[name] = (words[0], msb, lsb)
            elif words[0] == "assign":
                self.assigns[words[1]] = words[3]
            else:
                self.instances[words[1]] = (words[0], self.connections(words[2:]))

    def bits(self, name):
        if name in self.ports and self.ports[name][1] is not None:
            _, msb, lsb = self.ports[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]

    def connections(self, words):
        pins = {}
        index = 1
        while index < len(words) - 1:
            if words[index] != ".":
                index += 1
                continue
            pin = words[index + 1]
            index += 3
            nets = []
            while words[index] != ")":
                if words[index] not in "{},":
                    nets.extend(self.bits(words[index]))
                index += 1
            pins[pin] = nets
            index += 1
        return pins


def pin_bits(pin, nets):
    if len(nets) == 1:
        return [(pin, nets[0])]
    return [(f"{pin}[{len(nets) - 1 - position}]", net) for position, net in enumerate(nets)]


# Drivers of every net of a level, whose lane instances are traced in the lane's own Level
class Level:
    def __init__(self, module, parts):
        self.module = module
        self.parts = parts
        self.drivers = {}
        self.problems = []
        for name, (direction, _, _) in module.ports.items():
            if direction == "input":
                for bit in module.bits(name):
                    self.drivers[bit] = ("port", bit)
        for name, (cell, pins) in module.instances.items():
            for pin, nets in pins.items():
                if cell in parts:
                    direction = parts[cell].module.ports[pin][0]
                else:
                    direction = "output" if pin in output_pins else "input"
                if direction != "output":
                    continue
                for bit, net in pin_bits(pin, nets):
                    if net in self.drivers:
                        self.problems.append(f"net {net} has two drivers")
                    self.drivers[net] = (name, bit)
        for net, source in module.assigns.items():
            self.drivers[net] = ("assign", source)

    def pin_net(self, instance, bit):
        cell, pins = self.module.instances[instance]
        match = re.fullmatch(r"(\w+)\[(\d+)\]", bit)
        if match and match.group(1) in pins and len(pins[match.group(1)]) > 1:
            nets = pins[match.group(1)]
            return nets[len(nets) - 1 - int(match.group(2))]
        return pins[bit][0]

    # Clock root and edge of a net, through buffers, inverters and clock gates
    def clock_root(self, net, inverted=False):
        steps = 0
        while steps < 1000:
            steps += 1
            driver = self.drivers.get(net)
            if driver is None:
                return (f"undriven {net}", inverted)
            instance, bit = driver
            if instance == "port":
                return (bit, inverted)
            if instance == "assign":
                net = bit
                continue
            cell = self.module.instances[instance][0]
            if re.match(r"(BUF|HB)", cell):
                net = self.pin_net(instance, "A")
            elif re.match(r"(CK)?INV", cell):
                net = self.pin_net(instance, "A")
                inverted = not inverted
            elif re.match(r"ICG", cell):
                net = self.pin_net(instance, "CLK")
            elif cell in self.parts:
                return (f"{instance}/{bit}", inverted)
            else:
                return (f"{cell} {instance}", inverted)
        return (f"loop at {net}", inverted)

    # Chain ending at a scan_out bit: its source, length, inversion, flops and clocks
    def trace(self, port):
        net = port
        length = 0
        inverted = False
        flops = []
        clocks = set()
        passages = []
        self.passages[port] = passages
        for _ in range(len(self.module.instances) + 2):
            if re.fullmatch(r"\d+'[bBhHdD]\w+", net):
                return (net, length, inverted, flops, clocks)
            driver = self.drivers.get(net)
            if driver is None:
                return (f"undriven net {net}", length, inverted, flops, clocks)
            instance, bit = driver
            if instance == "port":
                return (net, length, inverted, flops, clocks)
            if instance == "assign":
                net = bit
                continue
            cell = self.module.instances[instance][0]
            if re.match(r"(BUF|HB)", cell):
                net = self.pin_net(instance, "A")
            elif re.match(r"(CK)?INV", cell):
                net = self.pin_net(instance, "A")
                inverted = not inverted
            elif re.match(r"SDF[HL]x", cell) and bit == "QN":
                length += 1
                inverted = not inverted
                flops.append(instance)
                root, clock_inverted = self.clock_root(self.pin_net(instance, "CLK"))
                falling = (cell[3] == "L") != clock_inverted
                clocks.add((root, "fall" if falling else "rise"))
                net = self.pin_net(instance, "SI")
            elif cell in self.parts and bit.startswith("scan_out["):
                part = self.parts[cell]
                passages.append(f"{instance}/{bit}")
                source, part_length, part_inverted, part_flops, part_clocks = part.chains[bit]
                length += part_length
                inverted = inverted != part_inverted
                flops.extend(f"{instance}/{flop}" for flop in part_flops)
                for root, edge in part_clocks:
                    if root in part.module.ports:
                        root, clock_inverted = self.clock_root(self.pin_net(instance, root))
                        if clock_inverted:
                            edge = "fall" if edge == "rise" else "rise"
                    else:
                        root = f"{instance}/{root}"
                    clocks.add((root, edge))
                if not source.startswith("scan_in["):
                    return (f"{instance}/{source}", length, inverted, flops, clocks)
                net = self.pin_net(instance, source)
            else:
                return (f"{cell} {instance}/{bit}", length, inverted, flops, clocks)
        return (f"loop at {net}", length, inverted, flops, clocks)

    def flop_count(self):
        count = 0
        for cell, _ in self.module.instances.values():
            if re.match(r"SDF[HL]x", cell):
                count += 1
            elif cell in self.parts:
                count += self.parts[cell].flop_count()
        return count

    def plain_flops(self):
        names = []
        for name, (cell, _) in self.module.instances.items():
            if re.match(r"DFF", cell):
                names.append(name)
            elif cell in self.parts:
                names.extend(f"{name}/{flop}" for flop in self.parts[cell].plain_flops())
        return sorted(names)

    def trace_all(self):
        self.chains = {}
        self.passages = {}
        seen = {}
        for bit in self.module.bits("scan_out"):
            chain = self.trace(bit)
            self.chains[bit] = chain
            source, length, inverted, flops, clocks = chain
            expected = bit.replace("scan_out", "scan_in")
            if source != expected:
                self.problems.append(f"{self.module.name} {bit} is reached from {source}, expected {expected}")
            if len(clocks) != 1:
                self.problems.append(f"{self.module.name} {bit}: chain on {len(clocks)} clocks "
                                     + " ".join(f"{root}/{edge}" for root, edge in sorted(clocks)))
            for flop in flops:
                if flop in seen:
                    self.problems.append(f"{self.module.name} {flop} is on {seen[flop]} and {bit}")
                seen[flop] = bit
        total = self.flop_count()
        if len(seen) != total:
            self.problems.append(f"{self.module.name}: {len(seen)} of {total} scan flops are on a chain")
        return total, len(seen)


def main():
    lane = Level(Module(sys.argv[1]), {})
    level = lane
    if len(sys.argv) > 3:
        lane.trace_all()
        level = Level(Module(sys.argv[3]), {lane.module.name: lane})
    total, stitched = level.trace_all()
    problems = lane.problems + level.problems if level is not lane else lane.problems

    # Chain plan of the top: 0 to 31 through the lanes, eight a lane, 32 to 38 on the spine's
    # clk flops and 39 on its pclk flops. Every lane chain is on clk.
    chain_count = 8 if level is lane else 40
    if len(level.chains) != chain_count:
        problems.append(f"{len(level.chains)} chains, expected {chain_count}")
    for index in range(len(level.chains)):
        bit = f"scan_out[{index}]"
        passages = level.passages[bit]
        clock = "clk"
        expected = []
        if level is not lane:
            if index < 32:
                expected = [f"u_lane{index // 8}/scan_out[{index % 8}]"]
            elif index == 39:
                clock = "pclk"
        if passages != expected:
            problems.append(f"{bit} passes {' '.join(passages) or 'no lane'}, "
                            f"expected {' '.join(expected) or 'no lane'}")
        if level.chains[bit][4] != {(clock, "rise")}:
            problems.append(f"{bit} is not on the rising edge of {clock} alone")

    out_dir = sys.argv[2]
    with open(f"{out_dir}/chain_length.hex", "w") as lengths, \
            open(f"{out_dir}/chain_inverted.hex", "w") as inversions:
        for index in range(len(level.chains)):
            bit = f"scan_out[{index}]"
            source, length, inverted, flops, clocks = level.chains[bit]
            clock_names = " ".join(f"{root}/{edge}" for root, edge in sorted(clocks))
            print(f"{bit:14s} from {source:14s} {length:5d} flops  inverted {int(inverted)}  clock {clock_names}")
            lengths.write(f"{length:x}\n")
            inversions.write(f"{int(inverted):x}\n")
    print(f"{level.module.name}: {stitched} of {total} scan flops on {len(level.chains)} chains")
    plain = level.plain_flops()
    print(f"{level.module.name}: {len(plain)} flops outside the chains")
    for name in plain:
        print(f"  {name}")
    for problem in problems:
        print(f"problem: {problem}")
    return 1 if problems else 0


sys.exit(main())
PYTHON
}

verdict=PASS
for level in $levels; do
  dir=$work/$level
  mkdir -p "$dir"
  start=$SECONDS
  echo "== $level"

  if [ "$level" = top ]; then
    trace_chains "$work/harq_lane.v" "$dir" "$work/harq.v" > "$dir/trace.log" 2>&1
  else
    trace_chains "$work/harq_lane.v" "$dir" > "$dir/trace.log" 2>&1
  fi
  trace_status=$?
  cat "$dir/trace.log"
  if [ $trace_status -ne 0 ]; then
    verdict=FAIL
  fi
  if [ ! -s "$dir/chain_length.hex" ]; then
    echo "SCAN SHIFT FAIL: $level chains could not be traced"
    verdict=FAIL
    continue
  fi

  copies=("$work/harq_lane.v")
  defines=()
  if [ "$level" = top ]; then
    copies+=("$work/harq.v")
    defines=(-DSCAN_TOP)
  fi
  if ! iverilog -g2012 "${defines[@]}" -o "$dir/scan_shift.vvp" -s scan_shift_tb \
      "$root/tb/scan_shift_tb.sv" "${copies[@]}" "$root"/tb/models/*.v "${models[@]}" \
      > "$dir/compile.log" 2>&1; then
    tail -n 20 "$dir/compile.log"
    echo "SCAN SHIFT FAIL: $level netlist does not compile in Icarus"
    verdict=FAIL
    continue
  fi

  vvp -n "$dir/scan_shift.vvp" +lengths="$dir/chain_length.hex" +inverted="$dir/chain_inverted.hex" \
    > "$dir/simulation.log" 2>&1
  status=$?
  grep -E "^(mismatch|chain|SCAN SHIFT)" "$dir/simulation.log"
  if [ $status -ne 0 ] || ! grep -q "^SCAN SHIFT PASS" "$dir/simulation.log"; then
    verdict=FAIL
  fi
  echo "$level: $((SECONDS - start)) s"
done

echo "SCAN SHIFT $verdict: $levels"
[ $verdict = PASS ]
