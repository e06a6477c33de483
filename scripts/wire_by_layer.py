#!/usr/bin/env python3
import re
import sys
from collections import defaultdict

STATEMENT = re.compile(r"(?:ROUTED|NEW)\s+(M\d+)((?:\s+\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d]+)?\s*\))+)")
POINT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)")


def fail(message):
    print(f"WIRES FAIL: {message}")
    sys.exit(1)


def lengths(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not match or "\nNETS " not in text:
        fail(f"{path} has no units or no NETS section")
    units = int(match.group(1))
    body = text[text.index("\nNETS "):text.index("\nEND NETS")]
    total = defaultdict(float)
    for layer, points in STATEMENT.findall(body):
        x = y = None
        for px, py in POINT.findall(points):
            nx = x if px == "*" else int(px)
            ny = y if py == "*" else int(py)
            if x is not None:
                total[layer] += (abs(nx - x) + abs(ny - y)) / units
            x, y = nx, ny
    if not total:
        fail(f"{path} has no routed signal wires")
    return total


# Signal and clock wires of the NETS section, per routing layer, in um
for path in sys.argv[1:]:
    total = lengths(path)
    print(path)
    for layer in sorted(total, key=lambda name: int(name[1:])):
        print(f"  {layer:4s} {total[layer]:12.0f}")
    print(f"  all  {sum(total.values()):12.0f}")
