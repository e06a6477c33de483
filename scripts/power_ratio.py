#!/usr/bin/env python3

import re
import sys

RATIO_LIMIT = 0.15
ANNOTATED_MIN = 95.0  # percent of cell pins with simulated activity


def fail(message):
    print(f"ERROR {message}", file=sys.stderr)
    sys.exit(1)


def read_windows(run_log):
    sustained = None
    stops = []
    bench = None
    with open(run_log) as log:
        for line in log:
            words = line.split()
            if line.startswith("WINDOW sustained"):
                sustained = (int(words[2]), int(words[3]))
            elif line.startswith("WINDOW stop"):
                if len(words) != 6 or words[4] != "quiet":
                    fail(f"cannot read the window line: {line.strip()}")
                stops.append((int(words[2]), int(words[3]), words[5] == "1"))
            elif line.startswith("BENCH "):
                bench = words[1]
    if bench != "PASS":
        fail(f"the workload run did not pass (BENCH {bench}), so its activity is not the workload's")
    if sustained is None:
        fail("the run printed no sustained window: no packet left during a frame")
    # The idle stretch is the last quiet stop after the coded frame: the
    # earlier stops may still drain the transport queues.
    quiet = [stop for stop in stops if stop[2] and stop[0] >= sustained[1]]
    if not quiet:
        fail("the run printed no quiet clk_pix stop after the coded frame")
    idle = quiet[-1][:2]
    return sustained, idle


def saif_duration(path):
    # Only the header is read; the duration comes before the first instance.
    with open(path) as saif:
        for number, line in enumerate(saif):
            match = re.search(r"\(DURATION\s+(\d+)\)", line)
            if match:
                return int(match.group(1))
            if number > 50:
                break
    fail(f"{path} has no DURATION in its header")


def read_power(path, window):
    with open(path) as log:
        text = log.read()
    match = re.search(rf"^POWER window {window} cells_w (\S+) macro_w (\S+) total_w (\S+)$", text, re.M)
    if not match:
        fail(f"{path} has no power line for the {window} window")
    annotated = re.search(r"^saif\s+(\d+)$", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)$", text, re.M)
    if not annotated or not unannotated:
        fail(f"{path} has no activity annotation count")
    pins = int(annotated.group(1)) + int(unannotated.group(1))
    return float(match.group(1)), float(match.group(2)), 100.0 * int(annotated.group(1)) / pins


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "windows":
        sustained, idle = read_windows(sys.argv[2])
        print(f"sustained {sustained[0]} {sustained[1]}")
        print(f"idle {idle[0]} {idle[1]}")
        return
    if len(sys.argv) != 7 or sys.argv[1] != "ratio":
        fail("usage: power_ratio.py windows RUN_LOG | ratio WINDOWS SUSTAINED_LOG IDLE_LOG SUSTAINED_SAIF IDLE_SAIF")
    windows_path, sustained_log, idle_log, sustained_saif, idle_saif = sys.argv[2:]

    windows = {}
    with open(windows_path) as file:
        for line in file:
            name, start, end = line.split()
            windows[name] = (int(start), int(end))
    rows = []
    for name, log, saif in (("sustained", sustained_log, sustained_saif), ("idle", idle_log, idle_saif)):
        if name not in windows:
            fail(f"{windows_path} has no {name} window")
        start, end = windows[name]
        duration = saif_duration(saif)
        if duration != end - start:
            fail(f"{saif} covers {duration} ps, the {name} window {end - start} ps")
        cells, macros, annotated = read_power(log, name)
        if annotated < ANNOTATED_MIN:
            fail(f"only {annotated:.1f}% of the pins have activity in the {name} window")
        rows.append((name, start, end, cells, macros, annotated))

    print(f"{'window':10} {'from_us':>10} {'to_us':>10} {'cells_mw':>10} {'macros_mw':>10} {'annotated':>10}")
    for name, start, end, cells, macros, annotated in rows:
        print(f"{name:10} {start / 1e6:10.3f} {end / 1e6:10.3f} {cells * 1e3:10.4f} {macros * 1e3:10.4f} "
              f"{annotated:9.1f}%")
    load, idle = rows[0][3], rows[1][3]
    if load <= 0.0:
        fail("the sustained window has no standard-cell power")
    ratio = idle / load
    print(f"idle to load {100.0 * ratio:.2f}% (limit {100.0 * RATIO_LIMIT:.0f}%)")
    if ratio > RATIO_LIMIT:
        print("POWER FAIL")
        sys.exit(1)
    print("POWER PASS")


if __name__ == "__main__":
    main()
