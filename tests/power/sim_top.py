import argparse
import json
import re
import sys

# With tracing on, Verilator stops with an internal error (V3Localize, "AstVarRef not under
# function") when the bench and the block's netlist are verilated together. The netlist is
# therefore renamed and verilated as a block of its own, under a wrapper that keeps the block's
# name and ports for the bench. Its scope in the trace is the wrapper's one instance.

DECLARATION = re.compile(r"^\s*(input|output|inout)\b[^;]*;")


def resets(design):
    """Asynchronous reset ports of the design file, with the level that asserts each."""
    found = []
    for entry in [design.get("reset")] + list(design.get("more_resets") or []):
        if entry and not entry.get("sync", False):
            if entry.get("active") not in ("low", "high"):
                sys.exit(f"sim_top: reset {entry.get('port')} has no active level")
            found.append((entry["port"], entry["active"]))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top")
    parser.add_argument("netlist")
    parser.add_argument("out_netlist")
    parser.add_argument("out_wrapper")
    parser.add_argument("--design", required=True)
    args = parser.parse_args()
    top = args.top
    inner = f"{top}_netlist"
    text = open(args.netlist).read()
    header = re.compile(rf"^module {re.escape(top)} \(", re.M)
    if len(header.findall(text)) != 1:
        sys.exit(f"sim_top: {args.netlist} does not define {top} once")
    start = header.search(text).start()
    end = text.index("endmodule", start)
    ports = [line.strip() for line in text[start:end].splitlines() if DECLARATION.match(line)]
    names = [re.sub(r"\[[^\]]*\]", "", line).split()[-1].rstrip(";") for line in ports]
    if not ports:
        sys.exit(f"sim_top: {top} has no ports")

    # POWER-ON RESET
    # The block is created during the bench's first evaluation, after the bench has asserted the
    # resets at time zero, so it never sees them assert and its asynchronous reset flops keep
    # their random start until the first clock edge. Each reset therefore reaches the block
    # released for the first picosecond and follows the bench from then on.
    held = resets(json.load(open(args.design)))
    if not held:
        sys.exit(f"sim_top: {args.design} names no asynchronous reset")
    connections = [".*"]
    for port, active in held:
        if port not in names:
            sys.exit(f"sim_top: reset {port} is not a port of {top}")
        connections.append(f".{port}({port} | power_on)" if active == "low" else f".{port}({port} & !power_on)")

    with open(args.out_netlist, "w") as handle:
        handle.write(header.sub(f"module {inner} (", text, count=1))
    with open(args.out_wrapper, "w") as handle:
        handle.write(f"module {top} ({', '.join(names)});\n")
        for line in ports:
            handle.write(f"  {line}\n")
        handle.write("  logic power_on = 1'b1;\n")
        handle.write("  initial #1ps power_on = 1'b0;\n")
        handle.write(f"  {inner} u_netlist ({', '.join(connections)});\n")
        handle.write("endmodule\n")
    print(f"sim_top: {top} wraps {inner} with {len(ports)} port declarations, "
          f"resets {' '.join(port for port, _ in held)} released for 1 ps")


if __name__ == "__main__":
    main()
