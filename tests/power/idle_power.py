import argparse
import json
import os
import re
import sys

RUNS = ("idle", "workload")
GROUPS = ("Clock", "Sequential", "Combinational")


def read_pairs(path):
    pairs = {}
    for line in open(path):
        parts = line.split(None, 1)
        if len(parts) == 2:
            pairs.setdefault(parts[0], []).append(parts[1].strip())
    return pairs


def microwatts(value):
    return value * 1e6


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--idle", required=True)
    parser.add_argument("--workload", required=True)
    parser.add_argument("--inputs", required=True)
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--max-unannotated-pct", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = ["scope standard cells of the block and its slice copies; SRAMs are left out of both figures"]
    failures = []

    def fail(message):
        failures.append(message)

    # INPUTS
    snapshot = os.path.join(args.inputs, "snapshot.txt")
    if os.path.exists(snapshot):
        lines += [line.rstrip("\n") for line in open(snapshot) if line.strip()]
    else:
        fail(f"no {snapshot}")

    # RUNS
    figures = {}
    for run in RUNS:
        folder = getattr(args, run)
        activity = os.path.join(folder, "activity.txt")
        report = os.path.join(folder, "power.txt")
        missing = [path for path in (activity, report, report + ".groups.json", report + ".srams.json",
                                     report + ".parasitics") if not os.path.exists(path)]
        if missing:
            fail(f"{run}: no {' '.join(missing)}")
            continue
        try:
            window = read_pairs(activity)
            start, end = float(window["from_ns"][0]), float(window["to_ns"][0])
            pairs = read_pairs(report)
            nets = int(pairs["nets"][0])
            annotated = int(pairs["nets_annotated"][0])
            trunk = int(pairs["nets_clock_trunk"][0])
            srams = int(pairs["srams"][0])
            slices = int(pairs["slices"][0])
            groups = json.load(open(report + ".groups.json"))
            instances = json.load(open(report + ".srams.json"))
            drivers = re.search(r"Found (\d+) unannotated drivers", open(report + ".parasitics").read())
        except (KeyError, IndexError, ValueError) as error:
            fail(f"{run}: unreadable result ({error})")
            continue

        if end <= start:
            fail(f"{run}: window of zero length")
        if nets == 0:
            fail(f"{run}: no nets counted")
            continue
        missing = nets - annotated - trunk
        unannotated_pct = 100.0 * missing / nets
        if unannotated_pct > args.max_unannotated_pct:
            fail(f"{run}: {missing} of {nets} nets ({unannotated_pct:.2f}%) have no activity from the "
                 f"simulation, above {args.max_unannotated_pct:g}%")
        if not drivers:
            fail(f"{run}: no parasitic annotation count")
            continue
        unparasitic = int(drivers.group(1))
        if 100.0 * unparasitic / nets > args.max_unannotated_pct:
            fail(f"{run}: {unparasitic} drivers without parasitics")
        if srams == 0 or len(instances) != srams:
            fail(f"{run}: {srams} SRAMs found, {len(instances)} reported")
        sram_total = sum(item["total"] for item in instances)
        macro = groups["Macro"]["total"]
        if abs(sram_total - macro) > 1e-3 * max(macro, 1e-9):
            fail(f"{run}: the SRAMs' {microwatts(sram_total):.1f} uW differ from the macro group's "
                 f"{microwatts(macro):.1f} uW")

        cells = {name: groups[name]["total"] for name in GROUPS}
        total = groups["Total"]["total"] - macro
        if abs(sum(cells.values()) + groups["Pad"]["total"] - total) > 1e-3 * total:
            fail(f"{run}: groups do not add up to the total")
        leakage = groups["Total"]["leakage"] - groups["Macro"]["leakage"]
        switching = groups["Total"]["switching"] - groups["Macro"]["switching"]
        internal = groups["Total"]["internal"] - groups["Macro"]["internal"]
        figures[run] = total

        lines.append(f"{run}_window_ns {start:g} {end:g} ({end - start:g} ns)")
        lines.append(f"{run}_nets_annotated {annotated} of {nets} ({100.0 * annotated / nets:.2f}%), "
                     f"{trunk} on the clock trunk at the clock's rate, {missing} without activity")
        lines.append(f"{run}_drivers_without_parasitics {unparasitic}")
        lines.append(f"{run}_uW {microwatts(total):.1f}")
        for name in GROUPS:
            lines.append(f"{run}_{name.lower()}_uW {microwatts(cells[name]):.1f}")
        lines.append(f"{run}_internal_uW {microwatts(internal):.1f}")
        lines.append(f"{run}_switching_uW {microwatts(switching):.1f}")
        lines.append(f"{run}_leakage_uW {microwatts(leakage):.1f}")
        lines.append(f"{run}_srams_excluded {srams} ({microwatts(macro):.1f} uW)")
        lines.append(f"{run}_slices {slices}")
        level_sum = 0.0
        for level in pairs.get("level", []):
            name, cells, *parts = level.split()
            level_sum += float(parts[3])
            lines.append(f"{run}_level_{name}_uW {microwatts(float(parts[3])):.1f} ({cells} cells)")
        if abs(level_sum - total) > 1e-3 * total:
            fail(f"{run}: the levels add up to {microwatts(level_sum):.1f} uW, not {microwatts(total):.1f} uW")

    # RATIO
    if len(figures) == len(RUNS) and figures["workload"] > 0:
        ratio = 100.0 * figures["idle"] / figures["workload"]
        lines.append(f"ratio_pct {ratio:.2f}")
        lines.append(f"limit_pct {args.limit_pct:g}")
        if ratio > args.limit_pct:
            fail(f"idle power is {ratio:.2f}% of full load, above {args.limit_pct:g}%")
        elif not failures:
            lines.append(f"pass  idle power is {ratio:.2f}% of full load, within {args.limit_pct:g}%")
    elif not failures:
        fail("no workload power")

    lines += [f"FAIL  {message}" for message in failures]
    with open(args.out + ".new", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(args.out + ".new", args.out)
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
