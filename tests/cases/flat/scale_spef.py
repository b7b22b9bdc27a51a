import sys


def scaled(text, factor):
    return f"{float(text) * factor:.6g}"


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: scale_spef.py FACTOR IN.spef OUT.spef")
    factor = float(sys.argv[1])
    source, target = sys.argv[2:]
    section = None
    values = 0
    with open(source) as given, open(target, "w") as written:
        for line in given:
            fields = line.split()
            if not fields:
                pass
            elif fields[0].startswith("*"):
                section = fields[0] if fields[0] in ("*CAP", "*RES") else None
                if fields[0] == "*D_NET":
                    fields[2] = scaled(fields[2], factor)
                    line = " ".join(fields) + "\n"
            elif section:
                # Ground and coupling capacitances and resistances all end in their value
                fields[-1] = scaled(fields[-1], factor)
                line = " ".join(fields) + "\n"
                values += 1
            written.write(line)
    if values == 0:
        sys.exit(f"scale_spef: no resistance or capacitance in {source}")
    print(f"scale_spef: {values} values of {source} times {factor:g}")


if __name__ == "__main__":
    main()
