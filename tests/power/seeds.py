import argparse
import os
import re
import sys

RATIO = re.compile(r"^ratio_pct (\S+)$", re.M)


def read(path):
    return open(path).read() if os.path.exists(path) else None


def value(text, name):
    found = re.search(rf"^{name} (\S+)", text, re.M)
    return found.group(1) if found else "-"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--make-status", type=int, default=0)
    parser.add_argument("--logs", default=".")
    parser.add_argument("seeds", nargs="+", help="SEED:FOLDER, where FOLDER holds that seed's ratio files")
    args = parser.parse_args()

    # Steps shared by every seed append their FAIL lines to the result before this runs.
    earlier = [line.rstrip("\n") for line in open(args.out) if line.startswith("FAIL")] \
        if os.path.exists(args.out) else []

    header = []
    rows = []
    failures = []
    ratios = {}
    for spec in args.seeds:
        seed, _, folder = spec.partition(":")
        if not seed or not folder:
            sys.exit(f"seeds: {spec} is not SEED:FOLDER")
        passed = read(os.path.join(folder, "idle_power.txt"))
        attempt = read(os.path.join(folder, "ratio.txt"))
        text = passed if passed is not None else attempt
        if text is None:
            failures.append(f"no result from seed {seed} (logs in {folder})")
            rows.append(f"seed {seed} no result")
            continue
        if not header:
            header = [line for line in text.splitlines() if line.startswith(("scope ", "source "))]
        seed_failures = [line[6:] for line in text.splitlines() if line.startswith("FAIL  ")]
        ratio = RATIO.search(text)
        verdict = "pass"
        if passed is None or seed_failures or not re.search(r"^pass ", text, re.M) or not ratio:
            verdict = "FAIL"
            failures += [f"{message} (seed {seed})" for message in seed_failures] or \
                [f"seed {seed} did not pass (logs in {folder})"]
        if ratio:
            ratios[seed] = float(ratio.group(1))
        rows.append(f"seed {seed} idle_uW {value(text, 'idle_uW')} workload_uW {value(text, 'workload_uW')} "
                    f"ratio_pct {value(text, 'ratio_pct')} {verdict}")

    lines = header + rows
    lines.append(f"limit_pct {args.limit_pct:g}")
    if ratios:
        lines.append(f"ratio_pct_max {max(ratios.values()):.2f}")
    seeds = " ".join(spec.partition(":")[0] for spec in args.seeds)
    failures = [line[6:] for line in earlier] + failures
    if args.make_status != 0 and not failures:
        failures.append(f"a step failed with no result of its own (make exit {args.make_status}); "
                        f"see the logs in {args.logs}")
    if not failures:
        low, high = min(ratios.values()), max(ratios.values())
        lines.append(f"pass  idle power is {low:.2f}% to {high:.2f}% of full load from seeds {seeds}, "
                     f"within {args.limit_pct:g}%")
    lines += [f"FAIL  {message}" for message in failures]

    with open(args.out + ".new", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(args.out + ".new", args.out)
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
