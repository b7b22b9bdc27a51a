import argparse
import re
import sys

# PORT DIRECTIONS
DECLARATION = re.compile(r"^\s*(input|output|inout)\b(.*)$")
RANGE = re.compile(r"\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]")
TYPE_WORDS = {"wire", "reg", "logic", "signed", "unsigned", "var"}


def read_ports(paths):
    """{module: {port: (direction, msb, lsb)}} from ANSI or plain declarations."""
    modules = {}
    current = None
    for path in paths:
        for line in open(path):
            found = re.match(r"^\s*module\s+(\w+)", line)
            if found:
                current = modules.setdefault(found.group(1), {})
                line = line[found.end():].lstrip(" (")
            if current is None:
                continue
            if re.match(r"^\s*endmodule", line):
                current = None
                continue
            found = DECLARATION.match(line)
            if not found:
                continue
            direction, rest = found.groups()
            bounds = RANGE.search(rest)
            msb, lsb = (int(bounds.group(1)), int(bounds.group(2))) if bounds else (0, 0)
            rest = RANGE.sub(" ", rest).split("//")[0]
            for name in re.split(r"[,;)\s]+", rest):
                if name and name not in TYPE_WORDS and re.match(r"^[A-Za-z_]\w*$", name):
                    current[name] = (direction, msb, lsb)
    return modules


# NETLIST
def statements(text):
    """Statements of a structural netlist, split at semicolons outside escaped names."""
    parts = []
    start = 0
    position = 0
    while position < len(text):
        character = text[position]
        if character == "\\":
            while position < len(text) and not text[position].isspace():
                position += 1
            continue
        if character == ";":
            parts.append(text[start:position].strip())
            start = position + 1
        position += 1
    return parts


def split_top(text, separator):
    """Splits at separators outside braces, parentheses and escaped names."""
    items = []
    depth = 0
    start = 0
    position = 0
    while position < len(text):
        character = text[position]
        if character == "\\":
            while position < len(text) and not text[position].isspace():
                position += 1
            continue
        if character in "({":
            depth += 1
        elif character in ")}":
            depth -= 1
        elif character == separator and depth == 0:
            items.append(text[start:position].strip())
            start = position + 1
        position += 1
    items.append(text[start:].strip())
    return [item for item in items if item]


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text.split()[0] + (" " + " ".join(text.split()[1:]) if len(text.split()) > 1 else "")
    return re.sub(r"\s+", "", text)


class Module:
    def __init__(self, name, body, ports):
        self.name = name
        self.ports = {}
        self.buses = {}
        self.instances = {}
        self.assigns = {}
        for statement in statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword in ("input", "output", "inout", "wire"):
                rest = words[1] if len(words) > 1 else ""
                bounds = RANGE.match(rest.strip())
                if bounds:
                    rest = rest.strip()[bounds.end():]
                for name in split_top(rest, ","):
                    name = net_name(name)
                    if bounds:
                        self.buses[name] = (int(bounds.group(1)), int(bounds.group(2)))
                    if keyword != "wire":
                        self.ports[name] = keyword
            elif keyword == "assign":
                left, right = words[1].split("=", 1)
                self.assigns[net_name(left)] = net_name(right)
            else:
                found = re.match(r"^([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)$", statement, re.S)
                if not found:
                    raise SystemExit(f"trace: unparsed statement in {name}: {statement[:120]}")
                master, instance, connections = found.groups()
                pins = {}
                for connection in split_top(connections, ","):
                    pin = re.match(r"^\.(\w+)\s*\((.*)\)$", connection, re.S)
                    if not pin:
                        raise SystemExit(f"trace: unparsed connection of {instance}: {connection[:120]}")
                    pins[pin.group(1)] = self.bits(pin.group(2), master, pin.group(1), ports)
                self.instances[instance] = (master, pins)

    def expand(self, text):
        """Bits of a net expression, most significant first."""
        text = text.strip()
        if not text:
            return []
        if text.startswith("{"):
            bits = []
            for item in split_top(text[1:-1], ","):
                bits += self.expand(item)
            return bits
        name = net_name(text)
        if name in self.buses:
            msb, lsb = self.buses[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def bits(self, text, master, pin, ports):
        """{bit index: net} of one pin."""
        nets = self.expand(text)
        if master in ports and pin in ports[master]:
            _, msb, lsb = ports[master][pin]
        else:
            msb, lsb = len(nets) - 1, 0
        step = -1 if msb >= lsb else 1
        indices = list(range(msb, lsb + step, step))
        if len(indices) != len(nets):
            raise SystemExit(f"trace: {master}.{pin} has {len(indices)} bits and {len(nets)} nets")
        return dict(zip(indices, nets))


def read_netlist(path, ports):
    text = open(path).read()
    modules = {}
    for found in re.finditer(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M):
        modules[found.group(1)] = Module(found.group(1), found.group(3), ports)
    if not modules:
        raise SystemExit(f"trace: no module in {path}")
    return modules


# TRACE
def drivers(module, ports):
    """{net: (instance, pin, bit)} of every instance output, and the input ports."""
    driven = {}
    for instance, (master, pins) in module.instances.items():
        directions = ports.get(master)
        if directions is None:
            raise SystemExit(f"trace: no port directions for {master}")
        for pin, bits in pins.items():
            if pin not in directions:
                raise SystemExit(f"trace: {master} has no pin {pin}")
            if directions[pin][0] != "output":
                continue
            for bit, net in bits.items():
                if net in driven:
                    raise SystemExit(f"trace: {net} has two drivers")
                driven[net] = (instance, pin, bit)
    return driven


def trace_chain(module, driven, chain, inner_chains, inner_master):
    """(length, inversions, flops) from scan_out[chain] back to its scan input."""
    net = f"scan_out[{chain}]"
    length = 0
    inversions = 0
    flops = []
    seen = set()
    while True:
        if net in seen:
            raise SystemExit(f"trace: chain {chain} loops at {net}")
        seen.add(net)
        if net in module.assigns:
            net = module.assigns[net]
            continue
        if net not in driven:
            if module.ports.get(net.split("[")[0]) == "input" or module.ports.get(net) == "input":
                if net != f"scan_in[{chain}]":
                    raise SystemExit(f"trace: chain {chain} starts at {net}")
                return length, inversions, flops
            raise SystemExit(f"trace: chain {chain} reaches undriven {net}")
        instance, pin, bit = driven[net]
        master, pins = module.instances[instance]
        if master.startswith("SDF") and pin == "QN":
            length += 1
            inversions += 1
            flops.append(instance)
            net = pins["SI"][0]
        elif re.match(r"^(BUF|HB)", master) and pin == "Y":
            net = pins["A"][0]
        elif re.match(r"^(INV|CKINV)", master) and pin == "Y":
            inversions += 1
            net = pins["A"][0]
        elif master == inner_master and pin == "scan_out":
            inner_length, inner_inversions = inner_chains[bit]
            length += inner_length
            inversions += inner_inversions
            flops.append(f"{instance}:{bit}")
            net = pins["scan_in"][bit]
        else:
            raise SystemExit(f"trace: chain {chain} meets {master} {instance}.{pin} at {net}")


def read_report(path):
    lengths = {}
    for line in open(path):
        found = re.match(r"^chain (\d+) length (\d+)$", line.strip())
        if not found:
            raise SystemExit(f"trace: unparsed line in {path}: {line.strip()}")
        lengths[int(found.group(1))] = int(found.group(2))
    return lengths


def trace_level(netlist, top, ports, inner=None):
    modules = read_netlist(netlist, ports)
    if top not in modules:
        raise SystemExit(f"trace: no module {top} in {netlist}")
    module = modules[top]
    width = module.buses.get("scan_out", (0, 0))[0] + 1
    driven = drivers(module, ports)
    inner_master, inner_chains = inner if inner else (None, {})
    chains = {}
    used = set()
    for chain in range(width):
        length, inversions, flops = trace_chain(module, driven, chain, inner_chains, inner_master)
        if used & set(flops):
            raise SystemExit(f"trace: chain {chain} shares flops with another chain")
        used |= set(flops)
        chains[chain] = (length, inversions % 2)
    scan_flops = {name for name, (master, _) in module.instances.items() if master.startswith("SDF")}
    outside = scan_flops - used
    if outside:
        raise SystemExit(f"trace: {len(outside)} scan flops on no chain, such as {sorted(outside)[0]}")
    return module, chains


# TESTBENCH FILES
def write_chains(path, chains):
    count = len(chains)
    lengths = ", ".join(str(chains[chain][0]) for chain in range(count))
    inversions = ", ".join(str(chains[chain][1]) for chain in range(count))
    with open(path, "w") as handle:
        handle.write(f"localparam int CHAINS = {count};\n")
        handle.write(f"localparam int MAX_LENGTH = {max(length for length, _ in chains.values())};\n")
        handle.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n")
        handle.write(f"localparam bit CHAIN_INVERT [CHAINS] = '{{{inversions}}};\n")


def write_instance(path, module):
    tied = {"scan_en": "scan_en", "test_mode": "test_mode", "scan_in": "scan_in"}
    connections = []
    for port, direction in sorted(module.ports.items()):
        if direction == "output":
            connections.append(f".{port}({port if port == 'scan_out' else ''})")
        elif port in tied:
            connections.append(f".{port}({tied[port]})")
        elif re.match(r"^clk_\w+$", port):
            connections.append(f".{port}(clock)")
        elif re.match(r"^rst_\w+_n$", port):
            connections.append(f".{port}(reset_n)")
        elif port.startswith("clk") or port.startswith("rst"):
            raise SystemExit(f"trace: no rule for port {port}")
        else:
            connections.append(f".{port}('0)")
    with open(path, "w") as handle:
        handle.write(f"{module.name} dut (\n  " + ",\n  ".join(connections) + "\n);\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--inner-netlist")
    parser.add_argument("--inner-top")
    parser.add_argument("--inner-report")
    parser.add_argument("--chains-per-inner", type=int, default=6)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--chains-out", required=True)
    parser.add_argument("--instance-out", required=True)
    options = parser.parse_args()

    netlists = [options.netlist] + ([options.inner_netlist] if options.inner_netlist else [])
    ports = read_ports(options.models + netlists)
    report = read_report(options.report)
    expected = dict(report)
    inner = None
    if options.inner_netlist:
        _, inner_chains = trace_level(options.inner_netlist, options.inner_top, ports)
        inner_report = read_report(options.inner_report)
        for chain, (length, _) in inner_chains.items():
            if inner_report.get(chain) != length:
                raise SystemExit(f"trace: {options.inner_top} chain {chain} has {length} flops, "
                                 f"report {inner_report.get(chain)}")
        inner = (options.inner_top, inner_chains)
    module, chains = trace_level(options.netlist, options.top, ports, inner)

    # LENGTHS AGAINST REPORTS
    # An inner chain c of inner block s stands on bit s * chains_per_inner + c.
    if inner:
        for chain in chains:
            if chain not in expected:
                expected[chain] = inner_report.get(chain % options.chains_per_inner)
    failed = False
    for chain, (length, inversion) in sorted(chains.items()):
        state = "ok" if expected.get(chain) == length else "MISMATCH"
        failed |= state != "ok"
        print(f"chain {chain} length {length} report {expected.get(chain)} inverting {inversion} {state}")
    extra = sorted(set(report) - set(chains))
    if extra:
        print(f"report names chains {extra} that the netlist lacks")
        failed = True
    if failed:
        raise SystemExit("trace: chain lengths differ from the report")
    write_chains(options.chains_out, chains)
    write_instance(options.instance_out, module)


if __name__ == "__main__":
    sys.exit(main())
