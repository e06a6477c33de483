import argparse
import collections
import csv
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("endpoints", help="endpoints table written by scripts/grade_timing.tcl")
    parser.add_argument("--by", default="class,unit", help="columns to group by")
    args = parser.parse_args()
    keys = args.by.split(",")
    groups = collections.OrderedDict()
    with open(args.endpoints) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for row in reader:
            key = tuple(row[k] for k in keys)
            slack = float(row["slack_ps"])
            group = groups.setdefault(key, [0, 0, 0.0, None])
            group[0] += 1
            if slack < 0:
                group[1] += 1
                group[2] += slack
            if group[3] is None or slack < group[3]:
                group[3] = slack
    if not groups:
        sys.exit(f"{args.endpoints} holds no endpoint")
    print(" ".join(f"{k:<14}" for k in keys) + f" {'endpoints':>9} {'failing':>7} {'worst_ps':>9} {'tns_ps':>10}")
    for key, (count, failing, tns, worst) in sorted(groups.items(), key=lambda item: item[1][3]):
        print(" ".join(f"{k:<14}" for k in key) + f" {count:>9} {failing:>7} {worst:>9.1f} {tns:>10.1f}")


if __name__ == "__main__":
    main()
