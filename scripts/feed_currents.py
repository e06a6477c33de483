#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from collections import defaultdict


def fail(message):
    print(f"FEED CURRENTS FAIL: {message}")
    sys.exit(1)


def read_points(path, net):
    text = open(path).read()
    match = re.search(rf"sources\.{net}\s*=\s*\[(.*?)\]\s*$", text, re.S | re.M)
    if not match:
        fail(f"{path} lists no feed points of {net}")
    points = [(float(x), float(y)) for x, y in re.findall(r'\["M9",\s*([-\d.]+),\s*([-\d.]+)\]', match.group(1))]
    if not points:
        fail(f"{path} lists no M9 feed points of {net}")
    return points


# Current at each feed point: the sign-off feeds a net through a square of
# 1.6 um on M9 round each point, so the point's current is that of every mesh
# segment with one end inside its square and the other outside
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sources")
    parser.add_argument("currents")
    parser.add_argument("--net", required=True)
    parser.add_argument("--half", type=float, default=0.8, help="half the side of a feed square, um")
    arguments = parser.parse_args()
    points = read_points(arguments.sources, arguments.net)
    half = arguments.half
    grid = defaultdict(list)
    for index, (x, y) in enumerate(points):
        grid[(int(x // 10), int(y // 10))].append(index)

    def square_of(layer, x, y):
        if layer != "M9":
            return None
        for index in grid.get((int(x // 10), int(y // 10)), []):
            px, py = points[index]
            if abs(x - px) <= half + 1e-4 and abs(y - py) <= half + 1e-4:
                return index
        return None

    currents = [0.0] * len(points)
    segments = 0
    try:
        with open(arguments.currents) as handle:
            rows = csv.reader(handle)
            header = next(rows)
            if len(header) != 7 or "Current" not in header[6]:
                fail(f"{arguments.currents} does not read as a segment current table")
            for row in rows:
                layer0, x0, y0, layer1, x1, y1, current = row
                first = square_of(layer0, float(x0), float(y0))
                second = square_of(layer1, float(x1), float(y1))
                if first == second:
                    continue
                segments += 1
                for index in (first, second):
                    if index is not None:
                        currents[index] += abs(float(current))
    except (OSError, ValueError, StopIteration) as error:
        fail(f"cannot read {arguments.currents}: {error}")
    if segments == 0:
        fail(f"no segment of {arguments.currents} leaves a feed square")
    print(f"{'x (um)':>9} {'y (um)':>9} {'mA':>7}")
    for (x, y), amps in zip(points, currents):
        print(f"{x:9.3f} {y:9.3f} {1000 * amps:7.2f}")
    print(f"{arguments.net}: {len(points)} points, {1000 * sum(currents):.1f} mA in all, "
          f"{1000 * max(currents):.2f} mA at most")


if __name__ == "__main__":
    main()
