import re
import sys

# With tracing on, Verilator stops with an internal error (V3Localize, "AstVarRef not under
# function") when the bench and the block's netlist are verilated together. The netlist is
# therefore renamed and verilated as a block of its own, under a wrapper that keeps the block's
# name and ports for the bench. Its scope in the trace is the wrapper's one instance.

DECLARATION = re.compile(r"^\s*(input|output|inout)\b[^;]*;")


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: sim_top.py TOP NETLIST.v OUT_NETLIST.v OUT_WRAPPER.v")
    top, netlist, out_netlist, out_wrapper = sys.argv[1:]
    inner = f"{top}_netlist"
    text = open(netlist).read()
    header = re.compile(rf"^module {re.escape(top)} \(", re.M)
    if len(header.findall(text)) != 1:
        sys.exit(f"sim_top: {netlist} does not define {top} once")
    start = header.search(text).start()
    end = text.index("endmodule", start)
    ports = [line.strip() for line in text[start:end].splitlines() if DECLARATION.match(line)]
    names = [re.sub(r"\[[^\]]*\]", "", line).split()[-1].rstrip(";") for line in ports]
    if not ports:
        sys.exit(f"sim_top: {top} has no ports")

    with open(out_netlist, "w") as handle:
        handle.write(header.sub(f"module {inner} (", text, count=1))
    with open(out_wrapper, "w") as handle:
        handle.write(f"module {top} ({', '.join(names)});\n")
        for line in ports:
            handle.write(f"  {line}\n")
        handle.write(f"  {inner} u_netlist (.*);\n")
        handle.write("endmodule\n")
    print(f"sim_top: {top} wraps {inner} with {len(ports)} port declarations")


if __name__ == "__main__":
    main()
