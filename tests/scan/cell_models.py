import os
import re
import subprocess
import sys
import tempfile

# LIBERTY
# Thresholds and groups as flow/lib/kit.tcl reads them. read_liberty leaves out the clock gates,
# whose state lies in a statetable, so their model is written here from that table.
KIT_LIB_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
THRESHOLDS = ["LVT", "SLVT"]
GROUPS = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SIMPLE": "211120"}
SEQUENTIAL_STAMP = "220123"
CORNER = "TT"

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")

# CLOCK GATE
# The table every ICG of the kit carries: the latch is open while CLK is low and holds ENA | SE.
CLOCK_GATE_TABLE = ["LLL:-:L", "LLH:-:H", "LHL:-:H", "LHH:-:H", "H--:-:N"]
CLOCK_GATE_MODEL = """module {name}(CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg IQ;
  always @*
    if (!CLK) IQ = ENA | SE;
  assign GCLK = CLK & IQ;
endmodule
"""


def liberty_files():
    files = []
    for threshold in THRESHOLDS:
        for group, stamp in GROUPS.items():
            files.append(f"{KIT_LIB_DIR}/asap7sc7p5t_{group}_{threshold}_{CORNER}_nldm_{stamp}.lib.gz")
        files.append(f"{KIT_LIB_DIR}/asap7sc7p5t_SEQ_{threshold}_{CORNER}_nldm_{SEQUENTIAL_STAMP}.lib")
    for path in files:
        if not os.path.exists(path):
            sys.exit(f"cell_models: missing Liberty {path}")
    return files


def clock_gates(path):
    """Names of the clock gates of one Liberty file, each checked against the expected table."""
    text = open(path).read()
    gates = []
    for match in re.finditer(r"cell \((ICG\w+)\)", text):
        name = match.group(1)
        end = text.find("\n  cell (", match.end())
        body = text[match.end():end if end >= 0 else len(text)]
        table = re.search(r'statetable \("CLK ENA SE", "IQ"\)\s*\{\s*\\?\s*table : "([^"]*)"', body)
        gclk = re.search(r'pin \(GCLK\).*?state_function : "([^"]*)"', body, re.S)
        rows = table and [re.sub(r"\s", "", row) for row in table.group(1).replace("\\", "").split(",")]
        if rows != CLOCK_GATE_TABLE or not gclk or gclk.group(1).replace(" ", "") != "CLK&IQ":
            sys.exit(f"cell_models: {name} in {path} has another clock gate table")
        gates.append(name)
    return gates


def netlist_masters(paths):
    masters = set()
    defined = set()
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(")
    for path in paths:
        for line in open(path):
            found = re.match(r"^\s*module\s+(\w+)", line)
            if found:
                defined.add(found.group(1))
                continue
            found = instance.match(line)
            if found and found.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                masters.add(found.group(1))
    return masters - defined


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: cell_models.py OUT.v NETLIST.v...")
    out, netlists = sys.argv[1], sys.argv[2:]
    files = liberty_files()

    # YOSYS MODELS
    with tempfile.TemporaryDirectory(dir=os.path.dirname(os.path.abspath(out))) as scratch:
        raw = os.path.join(scratch, "liberty.v")
        script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in files)
        script += f"write_verilog -noattr {raw}"
        env = dict(os.environ, TMPDIR="/tmp")
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True, env=env)
        if result.returncode != 0:
            sys.exit(f"cell_models: yosys failed\n{result.stdout}{result.stderr}")
        models = open(raw).read()
    modeled = set(re.findall(r"^module (\w+)\(", models, re.M))

    # CLOCK GATES
    gates = []
    for path in files:
        if "_SEQ_" in path:
            gates += [name for name in clock_gates(path) if name not in modeled]
    modeled.update(gates)

    # PHYSICAL CELLS AND COVERAGE
    needed = netlist_masters(netlists)
    physical = sorted(name for name in needed - modeled if PHYSICAL_ONLY.match(name))
    missing = sorted(name for name in needed - modeled - set(physical) if "_ASAP7_" in name)
    if missing:
        sys.exit("cell_models: no model for " + " ".join(missing))

    with open(out + ".new", "w") as handle:
        handle.write(models)
        for name in gates:
            handle.write(CLOCK_GATE_MODEL.format(name=name))
        for name in physical:
            handle.write(f"module {name}();\nendmodule\n")
    os.replace(out + ".new", out)
    print(f"cell_models: {len(modeled)} cells ({len(gates)} clock gates), {len(physical)} layout-only, "
          f"{len(needed)} masters in the netlists")


if __name__ == "__main__":
    main()
