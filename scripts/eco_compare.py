#!/usr/bin/env python3
# Counts what a layout change did to cells and wires, from the DEF before and
# the DEF after it.

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*)$")
PLACE = re.compile(r"\+\s+(PLACED|FIXED|COVER|FIRM|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL)")


def fail(message):
    print(f"ERROR {message}", file=sys.stderr)
    sys.exit(1)


def read_def(path):
    components = {}
    nets = {}
    section = None
    entry = []
    with open(path) as source:
        for line in source:
            if section is None:
                if line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("NETS "):
                    section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            entry.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(part.strip() for part in entry)
            entry = []
            if section == "components":
                match = COMPONENT.match(text)
                place = PLACE.search(text)
                if not match or not place:
                    fail(f"{path}: component not understood: {text[:120]}")
                components[match.group(1)] = (match.group(2), place.group(2), place.group(3), place.group(4))
            else:
                name = text.split()[1]
                head, _, wiring = text.partition("+ ROUTED")
                pins = frozenset(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+")[0]))
                segments = frozenset(segment.strip(" ;") for segment in re.split(r"\bNEW\b", wiring) if segment.strip(" ;"))
                nets[name] = (pins, segments)
    if not components or not nets:
        fail(f"{path}: no components or no nets")
    return components, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    start_cells, start_nets = read_def(args.start)
    final_cells, final_nets = read_def(args.final)

    # CELLS
    lists = {kind: [] for kind in ("added", "removed", "resized", "moved")}
    fill = {"added": 0, "removed": 0, "moved": 0}
    for name, (master, x, y, orient) in final_cells.items():
        physical = PHYSICAL.match(master)
        if name not in start_cells:
            if physical:
                fill["added"] += 1
            else:
                lists["added"].append(f"{name} {master}")
            continue
        old_master, old_x, old_y, old_orient = start_cells[name]
        if physical:
            if (x, y, orient) != (old_x, old_y, old_orient) or master != old_master:
                fill["moved"] += 1
            continue
        if master != old_master:
            lists["resized"].append(f"{name} {old_master} {master}")
        if (x, y, orient) != (old_x, old_y, old_orient):
            lists["moved"].append(f"{name} ({old_x} {old_y} {old_orient}) ({x} {y} {orient})")
    for name, (master, _, _, _) in start_cells.items():
        if name not in final_cells:
            if PHYSICAL.match(master):
                fill["removed"] += 1
            else:
                lists["removed"].append(f"{name} {master}")

    # NETS
    rerouted = []
    rewired = []
    for name, (pins, segments) in final_nets.items():
        if name in start_nets:
            old_pins, old_segments = start_nets[name]
            if segments != old_segments:
                rerouted.append(name)
            if pins != old_pins:
                rewired.append(name)
    nets_added = sorted(set(final_nets) - set(start_nets))
    nets_removed = sorted(set(start_nets) - set(final_nets))

    with open(args.report, "w") as report:
        report.write(f"cells added {len(lists['added'])}, removed {len(lists['removed'])}, "
                     f"resized {len(lists['resized'])}, moved {len(lists['moved'])}\n")
        report.write(f"fill and taps added {fill['added']}, removed {fill['removed']}, moved {fill['moved']}\n")
        report.write(f"nets added {len(nets_added)}, removed {len(nets_removed)}, rerouted {len(rerouted)} "
                     f"(of them {len(rewired)} with other pins)\n")
        for kind in ("added", "removed", "resized", "moved"):
            for line in sorted(lists[kind]):
                report.write(f"cell {kind} {line}\n")
        for name in nets_added:
            report.write(f"net added {name}\n")
        for name in nets_removed:
            report.write(f"net removed {name}\n")
        for name in sorted(rerouted):
            report.write(f"net rerouted {name}\n")
    print(f"layout change: cells added {len(lists['added'])}, removed {len(lists['removed'])}, "
          f"resized {len(lists['resized'])}, moved {len(lists['moved'])}; nets rerouted {len(rerouted)}")


if __name__ == "__main__":
    main()
