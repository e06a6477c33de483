import argparse
import collections
import re
import sys

FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
UNIT = re.compile(r"^(?:g_encoders[./\\]+)?(u_[A-Za-z0-9_]+)")


def unit_of(name):
    name = name.replace("\\", "")
    if name.startswith("spare_"):
        return "spares"
    match = UNIT.match(name)
    return match.group(1) if match else "clock and repair"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    args = parser.parse_args()
    counts = collections.defaultdict(collections.Counter)
    inside = False
    with open(args.def_file) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside or not line.lstrip().startswith("- "):
                continue
            fields = line.split()
            name, master = fields[1], fields[2]
            if master.startswith("TAPCELL") or master.startswith("FILLER"):
                continue
            flavour = FLAVOUR.search(master)
            if not flavour:
                continue
            counts[unit_of(name)][flavour.group(1)] += 1
    if not counts:
        sys.exit(f"no standard cell found in {args.def_file}")
    total = collections.Counter()
    print(f"{'unit':<18} {'cells':>8} {'RVT':>7} {'LVT':>7} {'SLVT':>7} {'SLVT %':>7}")
    for unit in sorted(counts, key=lambda u: -sum(counts[u].values())):
        row = counts[unit]
        total.update(row)
        cells = sum(row.values())
        print(f"{unit:<18} {cells:>8} {row['R']:>7} {row['L']:>7} {row['SL']:>7} {100.0 * row['SL'] / cells:>7.1f}")
    cells = sum(total.values())
    print(f"{'all':<18} {cells:>8} {total['R']:>7} {total['L']:>7} {total['SL']:>7} {100.0 * total['SL'] / cells:>7.1f}")


if __name__ == "__main__":
    main()
