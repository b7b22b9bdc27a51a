import re
import sys

def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("enable", "input"):
        sys.exit("usage: fault_netlist.py enable|input IN.v OUT.v")
    fault, source, target = sys.argv[1:]
    text = open(source).read()
    flops = list(re.finditer(r"^ SDF\w+ (\\\S+ |\w+ )\s*\(.*?\);", text, re.S | re.M))
    if len(flops) < 100:
        sys.exit(f"fault_netlist: {len(flops)} scan flops in {source}")
    # FAULT
    # enable: the flop captures D in shift, and the chain trace still passes; input: the chain is cut
    flop = flops[99]
    pin = "SE" if fault == "enable" else "SI"
    body, count = re.subn(rf"\.{pin}\([^)]*\)", f".{pin}(1'b0)", flop.group(0))
    if count != 1:
        sys.exit(f"fault_netlist: no {pin} pin on {flop.group(1).strip()}")
    open(target, "w").write(text[:flop.start()] + body + text[flop.end():])
    print(f"fault_netlist: {pin} of {flop.group(1).strip()} tied low")


if __name__ == "__main__":
    main()
