#!/usr/bin/env python3
import argparse
import re
import sys


def net_entries(lines):
    """The NETS section's lines, and each net's entry as a list of lines."""
    start = next((i for i, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line)), None)
    if start is None:
        sys.exit("no NETS section")
    end = next((i for i in range(start, len(lines)) if lines[i].startswith("END NETS")), None)
    if end is None:
        sys.exit("the NETS section does not end")
    entries = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        match = re.match(r"^\s*- (\S+)", line)
        if match and current is None:
            current = match.group(1)
            if current in entries:
                sys.exit(f"net {current} is listed twice")
            entries[current] = []
            order.append(current)
        if current is None:
            sys.exit(f"a line outside any net: {line.strip()}")
        entries[current].append(line)
        if line.rstrip().endswith(";"):
            current = None
    if current is not None:
        sys.exit(f"the entry of net {current} does not end")
    return start, end, entries, order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="the DEF that the ECO starts from")
    parser.add_argument("--routed", required=True, help="the ECO session's DEF")
    parser.add_argument("--nets", required=True, help="the touched nets, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    touched = [name for name in open(args.nets).read().split() if name]
    if not touched:
        sys.exit("no touched nets")
    start_lines = open(args.start).read().split("\n")
    routed_lines = open(args.routed).read().split("\n")
    start, end, entries, order = net_entries(start_lines)
    _, _, routed, _ = net_entries(routed_lines)

    # Touched nets take the session's connections and wiring
    added = []
    for name in touched:
        if name not in routed:
            sys.exit(f"the session wrote no net {name}")
        entry = routed[name]
        text = " ".join(entry)
        pins = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", text.split("+")[0]))
        if pins > 1 and "+ ROUTED" not in text:
            sys.exit(f"net {name} has {pins} pins and no wiring")
        if name not in entries:
            added.append(name)
        entries[name] = entry

    # A net of the start that the session lost would be a removed net
    missing = [name for name in order if name not in routed]
    if missing:
        sys.exit("the session lost nets: " + " ".join(missing[:5]))

    order = order + added
    body = [line for name in order for line in entries[name]]
    header = f"NETS {len(order)} ;"
    out = start_lines[:start] + [header] + body + start_lines[end:]
    with open(args.out, "w") as stream:
        stream.write("\n".join(out))
    print(f"spliced {len(touched)} nets ({len(added)} new) into {len(order)}")


if __name__ == "__main__":
    main()
