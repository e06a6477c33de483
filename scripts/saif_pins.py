#!/usr/bin/env python3
# Gives every cell pin the activity of its net. The simulator writes the
# netlist's nets only, and the power analysis reads activity from pins.

import re
import sys

NET_LINE = re.compile(r"^\((\S+) (\(T0 .*\))\)$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[\w$]+(?:\s*\[\d+\])?)?\s*\)")
ESCAPE = re.compile(r"([^A-Za-z0-9_])")


def fail(message):
    print(f"ERROR {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    if name.startswith("\\"):
        return name[1:].strip()
    return re.sub(r"\s+", "", name)


def saif_name(name):
    return ESCAPE.sub(r"\\\1", name)


def main():
    if len(sys.argv) != 5:
        fail("usage: saif_pins.py NETLIST NET_SAIF PIN_SAIF SCOPE")
    netlist_path, net_path, pin_path, scope = sys.argv[1:]

    header = []
    nets = {}
    with open(net_path) as saif:
        for line in saif:
            line = line.strip()
            match = NET_LINE.match(line)
            if match:
                nets[re.sub(r"\\(.)", r"\1", match.group(1))] = match.group(2)
            elif line.startswith("(INSTANCE"):
                continue
            elif not nets and not line.startswith("(NET"):
                header.append(line)
    if not any(line.startswith("(DURATION") for line in header):
        fail(f"{net_path} has no DURATION")
    if not nets:
        fail(f"{net_path} holds no nets")

    with open(netlist_path) as file:
        text = file.read()
    body = text[text.index(");", text.index("module ")) + 2:]

    cells = 0
    pins = 0
    missing = 0
    with open(pin_path, "w") as out:
        out.write("\n".join(header) + "\n")
        for level in scope.split("/"):
            out.write(f"(INSTANCE {saif_name(level)}\n")
        out.write("(NET\n")
        for name, record in nets.items():
            out.write(f"({saif_name(name)} {record})\n")
        out.write(")\n")
        for match in INSTANCE.finditer(body):
            master, instance, connections = match.groups()
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            lines = []
            for pin, net in CONNECTION.findall(connections):
                if not net:
                    continue
                net = plain(net)
                if net not in nets:
                    missing += 1
                    continue
                lines.append(f"({pin} {nets[net]})")
            if lines:
                cells += 1
                pins += len(lines)
                out.write(f"(INSTANCE {saif_name(plain(instance))}\n(NET\n" + "\n".join(lines) + "\n)\n)\n")
        out.write(")\n" * (len(scope.split("/")) + 1))
    print(f"{cells} cells, {pins} pins from {len(nets)} nets, {missing} connections to nets without activity")
    if cells == 0:
        fail("no cell of the netlist matched a net of the activity file")


if __name__ == "__main__":
    main()
