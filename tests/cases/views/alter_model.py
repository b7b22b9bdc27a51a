import re
import sys


def pin_span(text, port):
    start = text.find('\n    pin("%s") {' % port)
    if start < 0:
        sys.exit("alter_model: no pin %s in the model" % port)
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return start, index + 1
    sys.exit("alter_model: pin %s is not closed" % port)


def timing_groups(block):
    groups = []
    for match in re.finditer(r"\n      timing\(\) \{", block):
        depth = 0
        for index in range(block.index("{", match.start()), len(block)):
            if block[index] == "{":
                depth += 1
            elif block[index] == "}":
                depth -= 1
                if depth == 0:
                    groups.append((match.start(), index + 1))
                    break
    return groups


def shift_values(group, amount):
    def shifted(match):
        numbers = [float(value) + amount for value in match.group(1).split(",")]
        return ",".join("%g" % value for value in numbers)

    return re.sub(r'(?<=")([-0-9.,e]+)(?=")', shifted, group)


# SOURCE TARGET shift PORT KIND PS moves every table of the port's arcs of that timing_type by
# PS, and SOURCE TARGET drop PORT leaves the pin without arcs.
def main():
    source, target, action = sys.argv[1:4]
    with open(source) as handle:
        text = handle.read()
    port = sys.argv[4]
    start, end = pin_span(text, port)
    block = text[start:end]
    groups = timing_groups(block)
    if action == "shift":
        kind, amount = sys.argv[5], float(sys.argv[6])
        chosen = [span for span in groups if "timing_type : %s;" % kind in block[span[0]:span[1]]]
        if not chosen:
            sys.exit("alter_model: %s has no %s arc" % (port, kind))
        for group_start, group_end in reversed(chosen):
            group = block[group_start:group_end]
            values = re.sub(r"values\((.*?)\);", lambda match: shift_values(match.group(0), amount), group, flags=re.S)
            block = block[:group_start] + values + block[group_end:]
    elif action == "drop":
        if not groups:
            sys.exit("alter_model: %s has no arc to drop" % port)
        for group_start, group_end in reversed(groups):
            block = block[:group_start] + block[group_end:]
    else:
        sys.exit("alter_model: unknown action %s" % action)
    header = "/* Written by tests/cases/views/alter_model.py from %s: %s %s */\n" % (
        source, action, " ".join(sys.argv[4:]))
    with open(target, "w") as handle:
        handle.write(header + text[:start] + block + text[end:])


if __name__ == "__main__":
    main()
