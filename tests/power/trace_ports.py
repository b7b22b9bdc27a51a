import re
import sys

# The power tool reads activity at the driving pin of each net and carries it to the loads, so
# the trace needs only the outputs of cells and SRAMs. The rest is left out line by line: every
# pin and net of the four slices alone came to 1.16 million traced signals, against 0.29 million
# outputs for the whole block. A line that instantiates a module stays traced, since Verilator
# drops the whole hierarchy below an untraced instance. A module given with --block is
# verilated on its own (see sim_top.py).

MODULE = re.compile(r"^\s*module\s+(\w+)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|\w+)\s*\(")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire|reg|logic)\b(?:\s+(?:reg|wire|logic|signed))*\s*"
                         r"(?:\[[^\]]*\]\s*)*(\\\S+|\w+)")
MODES = {"outputs": ("output",), "instances": (), "none": None}


def hidden_spans(text, kinds, modules):
    """Line ranges that cover every declaration left out, broken only at lines that stay traced."""
    spans = []
    first = last = None
    names = set()
    for number, line in enumerate(text, 1):
        keep = False
        hide = False
        if MODULE.match(line):
            names = set()
            keep = True
        else:
            instance = INSTANCE.match(line)
            declaration = DECLARATION.match(line)
            if instance and instance.group(1) in modules:
                keep = True
            elif declaration:
                kind, name = declaration.groups()
                if kind in kinds:
                    names.add(name)
                    keep = True
                elif name in names:
                    # a port declared again as a net (output Y; wire Y;) keeps the port's setting
                    keep = True
                else:
                    hide = True
        if keep and first is not None:
            spans.append((first, last))
            first = None
        elif hide:
            first = number if first is None else first
            last = number
    if first is not None:
        spans.append((first, last))
    return spans


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: trace_ports.py OUT.vlt [--block MODULE]... MODE:FILE... "
                 "(MODE outputs, instances or none)")
    out = sys.argv[1]
    arguments = sys.argv[2:]
    blocks = []
    while arguments and arguments[0] == "--block":
        blocks.append(arguments[1])
        arguments = arguments[2:]
    files = []
    for spec in arguments:
        mode, _, path = spec.partition(":")
        if mode not in MODES:
            sys.exit(f"trace_ports: unknown mode {mode}")
        files.append((mode, path, open(path).read().splitlines()))
    modules = {found.group(1) for _, _, text in files for found in map(MODULE.match, text) if found}

    lines = ["`verilator_config"]
    lines += [f'hier_block -module "{module}"' for module in blocks]
    hidden = 0
    for mode, path, text in files:
        name = "*" + path.rsplit("/", 1)[-1]
        if MODES[mode] is None:
            lines.append(f'tracing_off -file "{name}"')
            hidden += len(text)
            continue
        spans = hidden_spans(text, MODES[mode], modules)
        hidden += sum(last - first + 1 for first, last in spans)
        lines += [f'tracing_off -file "{name}" -lines {first}-{last}' for first, last in spans]
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"trace_ports: {len(lines) - 1} spans of {hidden} lines left out of the trace")


if __name__ == "__main__":
    main()
