#!/usr/bin/env python3
import argparse
import collections
import re
import sys

HOLD_NAME = re.compile(r"^hold\d+$")
BUFFER = re.compile(r"^(HB\d|BUF)")


def fail(message):
    print(f"HOLD CELLS FAIL: {message}")
    sys.exit(1)


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for section in ("COMPONENTS", "NETS", "PINS"):
        if f"\n{section} " not in text or f"\nEND {section}" not in text:
            fail(f"{path} has no {section} section")
    body = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    masters = {}
    for entry in body.split(";")[1:]:
        words = entry.split()
        if len(words) >= 3 and words[0] == "-":
            masters[words[1]] = words[2]
    body = text[text.index("\nNETS "):text.index("\nEND NETS")]
    pins_of = collections.defaultdict(list)
    for entry in body.split(";")[1:]:
        head = entry.split("+")[0]
        words = head.split()
        if len(words) < 2 or words[0] != "-":
            continue
        net = words[1]
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            pins_of[net].append((inst, pin))
    return masters, pins_of


# Each hold cell is followed forward through buffers to the pins it feeds,
# and backward to its source
def classify(masters, pins_of, cells):
    net_of_pin = {}
    for net, pins in pins_of.items():
        for inst, pin in pins:
            net_of_pin[(inst, pin)] = net

    def forward(inst, seen):
        net = net_of_pin.get((inst, "Y"))
        if net is None:
            return []
        found = []
        for load, pin in pins_of[net]:
            if load == inst:
                continue
            if load != "PIN" and BUFFER.match(masters.get(load, "")) and pin == "A" and load not in seen:
                seen.add(load)
                found += forward(load, seen)
            else:
                found.append((load, pin))
        return found

    def backward(inst, seen):
        net = net_of_pin.get((inst, "A"))
        if net is None:
            return None
        for source, pin in pins_of[net]:
            if source == inst:
                continue
            if source == "PIN":
                continue
            if pin == "Y" and BUFFER.match(masters.get(source, "")) and source not in seen:
                seen.add(source)
                return backward(source, seen)
            if pin in ("Y", "QN", "Q", "GCLK", "CON", "SN") or masters.get(source, "").startswith("fake"):
                return (source, pin)
        for source, pin in pins_of[net]:
            if source == "PIN":
                return ("PIN", pin)
        return None

    classes = collections.Counter()
    endpoints = collections.defaultdict(set)
    for cell in cells:
        sinks = forward(cell, {cell})
        source = backward(cell, {cell})
        if source and source[0] == "PIN" or any(load == "PIN" for load, pin in sinks):
            kind = "ports"
        elif sinks and all(pin == "SI" for load, pin in sinks):
            kind = "scan inputs"
        else:
            kind = "functional paths"
        classes[kind] += 1
        for load, pin in sinks:
            endpoints[kind].add(f"{load}/{pin}")
    return classes, endpoints


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="DEF of the stage's input")
    parser.add_argument("after", help="DEF of the stage's output")
    parser.add_argument("--label", default="stage")
    arguments = parser.parse_args()
    before, _ = read_def(arguments.before)
    after, pins_of = read_def(arguments.after)
    added = [name for name in after if name not in before]
    removed = [name for name in before if name not in after]
    fill = re.compile(r"^(FILLER|TAPCELL|DECAP)")
    added_logic = [name for name in added if not fill.match(after[name])]
    hold = [name for name in added_logic if HOLD_NAME.match(name)]
    if not after:
        fail(f"{arguments.after} lists no components")
    classes, endpoints = classify(after, pins_of, hold)
    masters = collections.Counter(after[name] for name in hold)
    print(f"{arguments.label}: {len(added_logic)} cells added (fill apart), {len([n for n in removed if not fill.match(before[n])])} removed, "
          f"{len(hold)} of them hold cells")
    for master, count in sorted(masters.items()):
        print(f"  {master:24s} {count:6d}")
    for kind in ("ports", "scan inputs", "functional paths"):
        print(f"  {kind:18s} {classes[kind]:6d} cells  {len(endpoints[kind]):6d} endpoints")
    print("HOLD CELLS DONE")


if __name__ == "__main__":
    main()
