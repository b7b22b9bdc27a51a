import argparse
import os
import re
import subprocess
import sys

# The bench prints a window's bounds only once the window is over, so each run is simulated
# twice from the same seed: the first run finds the bounds, the second records activity between
# them and must print the same bounds again.

FIGURE = re.compile(r"^FIGURE (\S+) (\S+)\s*$", re.M)
OPENED = re.compile(r"^ACTIVITY window (\d+) (\d+) opened (\d+) ticks_per_ns (\d+)\s*$", re.M)
NET = re.compile(r"^(\s*)\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)\s*$")
DURATION = re.compile(r"^\s*\(DURATION (\d+)\)\s*$")


class Failure(Exception):
    pass


def simulate(command, log, timeout):
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise Failure(f"{log}: no end within {timeout} s")
    text = open(log).read()
    if status != 0 or "BENCH PASS" not in text.splitlines():
        raise Failure(f"{log}: the bench did not pass (exit {status})")
    return text


def window(text, log, first, last):
    figures = dict(FIGURE.findall(text))
    for name in (first, last):
        if name not in figures:
            raise Failure(f"{log}: no figure {name}")
    start, end = float(figures[first]), float(figures[last])
    if end <= start:
        raise Failure(f"{log}: window of zero length ({first} {start}, {last} {end})")
    return figures[first], figures[last]


# SAIF CORRECTION
# Verilator's SAIF writer counts from time zero: DURATION is the absolute time at close, and
# a signal that is high when the file opens gets one toggle too many. The start file, opened and
# closed at the window's first instant, holds exactly those extra toggles, so they are taken off
# and the durations rebased to the window.
def correct(window_path, start_path, opened, end, out_path):
    length = end - opened
    nets = toggles = removed = durations = 0
    with open(window_path) as window_file, open(start_path) as start_file, open(out_path + ".new", "w") as out:
        for number, (line, start_line) in enumerate(zip(window_file, start_file), 1):
            found = NET.match(line)
            if found:
                twin = NET.match(start_line)
                if not twin or twin.group(2) != found.group(2):
                    raise Failure(f"{window_path}:{number}: {found.group(2)} has no twin in {start_path}")
                high, count, extra = int(found.group(4)), int(found.group(8)), int(twin.group(8))
                if extra > 1 or extra > count or high > length:
                    raise Failure(f"{window_path}:{number}: T1 {high} TC {count} against start TC {extra}")
                out.write(f"{found.group(1)}({found.group(2)} (T0 {length - high}) (T1 {high}) "
                          f"(TZ 0) (TX 0) (TB 0) (TC {count - extra}))\n")
                nets += 1
                toggles += count - extra
                removed += extra
                continue
            found = DURATION.match(line)
            if found:
                if int(found.group(1)) != end:
                    raise Failure(f"{window_path}: DURATION {found.group(1)} is not the window's end {end}")
                out.write(f"(DURATION {length})\n")
                durations += 1
                continue
            if line.strip() != start_line.strip() and not DURATION.match(start_line):
                raise Failure(f"{window_path}:{number} differs from {start_path}")
            out.write(line)
        if window_file.readline() or start_file.readline():
            raise Failure(f"{window_path} and {start_path} differ in length")
    if durations != 1 or nets == 0:
        raise Failure(f"{window_path} holds {durations} durations and {nets} signals")
    os.replace(out_path + ".new", out_path)
    return nets, toggles, removed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", required=True)
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("--from-figure", required=True)
    parser.add_argument("--to-figure", required=True)
    parser.add_argument("--seed", default="1")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    summary = os.path.join(args.out, "activity.txt")
    error = os.path.join(args.out, "activity.err")
    for path in (summary, error):
        if os.path.exists(path):
            os.remove(path)
    command = [args.bench, "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"] + args.plusargs.split()
    try:
        # FIRST RUN
        log = os.path.join(args.out, "run_bounds.log")
        first, last = window(simulate(command, log, args.timeout), log, args.from_figure, args.to_figure)

        # SECOND RUN
        raw = os.path.join(args.out, "window_raw.saif")
        start = os.path.join(args.out, "window_start.saif")
        for path in (raw, start):
            if os.path.exists(path):
                os.remove(path)
        log = os.path.join(args.out, "run_window.log")
        text = simulate(command + [f"+window_saif={raw}", f"+start_saif={start}", f"+window_from_ns={first}",
                                   f"+window_to_ns={last}"], log, args.timeout)
        if window(text, log, args.from_figure, args.to_figure) != (first, last):
            raise Failure(f"{log}: the second run printed another window")
        opened = OPENED.search(text)
        if not opened:
            raise Failure(f"{log}: the activity window was never closed")
        begin, end, at, per_ns = (int(value) for value in opened.groups())

        # CORRECTION
        saif = os.path.join(args.out, "window.saif")
        nets, toggles, removed = correct(raw, start, at, end, saif)
    except (Failure, OSError, ValueError) as failure:
        with open(error, "w") as handle:
            handle.write(f"{failure}\n")
        print(f"activity: {failure}", file=sys.stderr)
        sys.exit(1)

    with open(summary, "w") as handle:
        handle.write(f"plusargs {args.plusargs} +verilator+seed+{args.seed}\n")
        handle.write(f"from_ns {first}\n")
        handle.write(f"to_ns {last}\n")
        handle.write(f"window_ticks {end - at}\n")
        handle.write(f"ticks_per_ns {per_ns}\n")
        handle.write(f"signals {nets}\n")
        handle.write(f"toggles {toggles}\n")
        handle.write(f"first_value_toggles_removed {removed}\n")
    print(f"activity: {args.plusargs} window {first} to {last} ns, {nets} signals, {toggles} toggles")


if __name__ == "__main__":
    main()
