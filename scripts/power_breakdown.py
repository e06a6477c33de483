#!/usr/bin/env python3

import argparse
import json
import re
import sys

CORE_CLOCK = "clk_core"
CORE_HZ = 850e6  # the memory enables are clk_core registers

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
REGISTER_CELL = re.compile(r"^(DFF|SDF)")
BUFFER_CELL = re.compile(r"^(BUF|INV|HB)")
INVERTER_CELL = re.compile(r"^INV")
FILLER_CELL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
CLOCK_NAME = re.compile(r"^(u_clocking\..*\.u_icg|trunk_|trunk_pad_|leaf_pad_|always_on_|clkbuf|clkload)")
REPAIR_NAME = re.compile(r"^(rebuffer|split|wire|load_slew|remap|port_buffer|scan_out_buffer)")
SCAN_ENABLE_NAME = re.compile(r"^scan_en_")
HOLD_NAME = re.compile(r"^hold")

ENABLE_OF_CLOCK = {"clk": "ce_in", "rclk": "ren_in", "wclk": "wen_in"}
MACRO_PIN_KIND = [
    (re.compile(r"^(ce_in|we_in|ren_in|wen_in)$"), "enable"),
    (re.compile(r"addr_in$"), "address"),
    (re.compile(r"^(wd_in|wdata_in|wmask_in)$"), "data"),
]

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
COMPONENT = re.compile(r"^- (\S+) (\S+)( .*)?$")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")


def fail(message):
    print(f"ERROR {message}", file=sys.stderr)
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "")


# INPUTS
def read_instances(path):
    power = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path} has the header {header}")
        for number, line in enumerate(table, 2):
            words = line.rstrip("\n").split("\t")
            if len(words) != 6:
                fail(f"{path}:{number}: cannot read {line.strip()!r}")
            try:
                internal, switching, leakage, total = (float(word) for word in words[2:])
            except ValueError:
                fail(f"{path}:{number}: cannot read {line.strip()!r}")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                fail(f"{path}:{number}: the parts of {words[0]} do not add up to its total")
            power[words[0]] = (words[1], internal, switching, leakage)
    if not power:
        fail(f"{path} lists no instance")
    return power


def read_activity(path):
    activity = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if line.startswith("foreach ") and activity:
                # the loop after the values only applies them in the timer
                break
            match = ACTIVITY_LINE.match(line.strip())
            if not match:
                fail(f"{path}:{number}: cannot read {line.strip()!r}")
            try:
                activity[unescape(match.group(1))] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                fail(f"{path}:{number}: cannot read {line.strip()!r}")
    return activity


def def_statements(path, section):
    # Yields each statement of one DEF section as a single string, up to its semicolon.
    inside = False
    statement = []
    found = False
    with open(path) as file:
        for line in file:
            line = line.strip()
            if not inside:
                if line.startswith(section + " "):
                    inside = found = True
                continue
            if line.startswith("END " + section):
                if statement:
                    fail(f"{path}: the {section} section ends inside a statement")
                return
            if not line or line.startswith("#"):
                continue
            statement.append(line)
            if line.endswith(";"):
                yield " ".join(statement)[:-1].strip()
                statement = []
    fail(f"{path} has no complete {section} section" if found else f"{path} has no {section} section")


def read_def(path, macro_masters):
    masters = {}
    for statement in def_statements(path, "COMPONENTS"):
        match = COMPONENT.match(statement)
        if not match:
            fail(f"{path}: cannot read the component {statement[:120]!r}")
        masters[unescape(match.group(1))] = match.group(2)
    unknown = {master for master in masters.values() if master.startswith("fake")} - macro_masters
    if unknown:
        fail(f"no stated power for {sorted(unknown)}")

    ports = {}
    for statement in def_statements(path, "PINS"):
        match = re.match(r"^- (\S+) .*\+ DIRECTION (INPUT|OUTPUT|INOUT)", statement)
        if not match:
            fail(f"{path}: cannot read the pin {statement[:120]!r}")
        ports[unescape(match.group(1))] = match.group(2)

    drivers = {}
    sinks = {}
    outputs = {}
    inputs = {}
    for statement in def_statements(path, "NETS"):
        if not statement.startswith("- "):
            fail(f"{path}: cannot read the net {statement[:120]!r}")
        head = statement.split(" + ", 1)[0]
        words = head.split(" ", 2)
        net = unescape(words[1])
        connections = CONNECTION.findall(words[2]) if len(words) > 2 else []
        if len(words) > 2 and CONNECTION.sub("", words[2]).strip():
            fail(f"{path}: cannot read the connections of {net}: {head[:160]!r}")
        driver = None
        loads = []
        for instance, pin in connections:
            instance, pin = unescape(instance), unescape(pin)
            if instance == "PIN":
                if ports.get(pin) not in ("INPUT", "OUTPUT"):
                    fail(f"{path}: net {net} reaches the port {pin} of direction {ports.get(pin)}")
                end = ("PIN", pin)
                is_driver = ports[pin] == "INPUT"
            else:
                if instance not in masters:
                    fail(f"{path}: net {net} reaches {instance}, which is no component")
                end = (instance, pin)
                bare = pin.split("[")[0]
                if masters[instance] in macro_masters:
                    is_driver = bare.endswith("_out")
                else:
                    is_driver = bare in OUTPUT_PINS
            if is_driver:
                if driver is not None:
                    fail(f"{path}: net {net} has two drivers, {driver} and {end}")
                driver = end
                if instance != "PIN":
                    outputs[instance] = net
            else:
                loads.append(end)
                if instance != "PIN":
                    inputs.setdefault(instance, {})[pin] = net
        if connections and driver is None:
            fail(f"{path}: net {net} has no driver")
        drivers[net] = driver
        sinks[net] = loads
    return masters, drivers, sinks, outputs, inputs


def read_liberty(paths):
    # Energy of each macro clock pin per transition in J, with the pin's timing role.
    energy = {}
    for path in paths:
        with open(path) as file:
            text = file.read()
        cell = re.search(r"^\s*cell\s*\(\s*(\w+)\s*\)", text, re.M)
        voltage = re.search(r'voltage_unit\s*:\s*"1V"', text)
        load = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text)
        if not cell or not voltage or not load:
            fail(f"{path}: no cell, or units other than 1V and 1pF (energy is then not in pJ)")
        for match in re.finditer(r"pin\((\w+)\)\s*\{(.*?)\n    \}", text, re.S):
            pin, body = match.groups()
            if "clock : true" not in body:
                continue
            tables = re.findall(r"(rise_power|fall_power)\(\w+\)\s*\{[^}]*?values\s*\(\"([^\"]+)\"\)", body)
            if "when" in body or sorted(kind for kind, _ in tables) != ["fall_power", "rise_power"]:
                fail(f"{path}: the clock pin {pin} has a condition or lacks a rise or fall table")
            values = {float(value) for _, row in tables for value in row.split(",")}
            if len(values) != 1:
                fail(f"{path}: the energy of {pin} depends on slew ({sorted(values)}), which is not handled")
            energy[(cell.group(1), pin)] = values.pop() * 1e-12
    if not energy:
        fail("the Liberty files give no clock pin")
    return energy


# GROUPS
def clock_nets(masters, drivers, inputs, macro_masters):
    # Nets that lead to a register, clock gate or memory clock pin through buffers,
    # inverters and clock gates.
    nets = set()
    stack = []
    for instance, pins in inputs.items():
        master = masters[instance]
        for pin, net in pins.items():
            if pin == "CLK" or (master in macro_masters and pin.endswith("clk")):
                stack.append(net)
    while stack:
        net = stack.pop()
        if net in nets:
            continue
        nets.add(net)
        driver = drivers.get(net)
        if driver is None or driver[0] == "PIN":
            continue
        instance = driver[0]
        master = masters[instance]
        if BUFFER_CELL.match(master):
            stack.append(inputs[instance]["A"])
        elif master.startswith("ICG"):
            stack.append(inputs[instance]["CLK"])
    return nets


def group_of(instance, master, macro_masters, on_clock):
    if FILLER_CELL.match(master) or instance.startswith("PHY_EDGE_ROW"):
        return "fillers and taps"
    if master in macro_masters:
        return "macro " + instance
    if instance.startswith("spare_"):
        return "spare cells"
    if CLOCK_NAME.match(instance) or (BUFFER_CELL.match(master) and instance in on_clock):
        return "clock network"
    if REGISTER_CELL.match(master):
        return "registers"
    if HOLD_NAME.match(instance):
        return "hold buffers"
    if REPAIR_NAME.match(instance):
        return "repair buffers"
    if SCAN_ENABLE_NAME.match(instance):
        return "scan enable tree"
    return "combinational logic"


def kind_of(group, master):
    if group.startswith("macro ") or group == "fillers and taps":
        return None
    if group == "combinational logic":
        return "other" if master.startswith("TIE") else "logic"
    return {"clock network": "clock tree"}.get(group, group)


# TABLES
def power_table(power, groups, stated, report):
    totals = {}
    for instance, (master, internal, switching, leakage) in power.items():
        row = totals.setdefault(groups[instance], [0.0, 0.0, 0.0])
        row[0] += internal
        row[1] += switching
        row[2] += leakage
    order = ["clock network", "registers", "combinational logic", "hold buffers", "repair buffers",
             "scan enable tree", "spare cells", "fillers and taps"]
    order += sorted(name for name in totals if name.startswith("macro "))
    print("power by group, mW (sign-off instance report, TT, workload)")
    print(f"{'group':64} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9} {'share':>6}")
    total_mw = 1e3 * (sum(sum(row) for row in totals.values()) + sum(stated.values()))
    for name in order:
        if name not in totals:
            continue
        internal, switching, leakage = (1e3 * value for value in totals[name])
        total = internal + switching + leakage
        print(f"{name:64} {internal:9.3f} {switching:9.3f} {leakage:9.3f} {total:9.3f} "
              f"{100.0 * total / total_mw:5.1f}%")
    if "spare cells" in totals:
        print(f"{'spare cells, in uW':64} {1e6 * totals['spare cells'][0]:9.3f} {1e6 * totals['spare cells'][1]:9.3f} "
              f"{1e6 * totals['spare cells'][2]:9.3f} {1e6 * sum(totals['spare cells']):9.3f}")
    stated_mw = 1e3 * sum(stated.values())
    print(f"{'stated macro power':64} {'':>9} {'':>9} {'':>9} {stated_mw:9.3f} {100.0 * stated_mw / total_mw:5.1f}%")
    sums = [1e3 * sum(row[index] for row in totals.values()) for index in range(3)]
    print(f"{'sum':64} {sums[0]:9.3f} {sums[1]:9.3f} {sums[2]:9.3f} {total_mw:9.3f}")
    figures = report["figures"]
    print(f"{'sign-off figures':64} {figures['internal_power_mw']:9.3f} {figures['switching_power_mw']:9.3f} "
          f"{figures['leakage_power_mw']:9.3f} {figures['power_mw']:9.3f}  (power_mw)")
    if abs(total_mw - figures["power_mw"]) > 0.01:
        fail(f"the groups add up to {total_mw:.3f} mW, the sign-off figure is {figures['power_mw']:.3f} mW")
    macro_mw = sum(1e3 * sum(row) for name, row in totals.items() if name.startswith("macro ")) + stated_mw
    print(f"macros with stated power {macro_mw:.3f} mW, sign-off macro_power_mw {figures['macro_power_mw']:.3f}")
    if abs(macro_mw - figures["macro_power_mw"]) > 0.01:
        fail("the macro rows do not add up to macro_power_mw")
    print()


def cell_table(masters, groups, report):
    counts = {}
    skipped = {}
    for instance, master in masters.items():
        kind = kind_of(groups[instance], master)
        if kind is None:
            label = "macros" if groups[instance].startswith("macro ") else groups[instance]
            skipped[label] = skipped.get(label, 0) + 1
            continue
        counts[kind] = counts.get(kind, 0) + 1
    placed = sum(counts.values())
    print("cells by kind (DEF components less fillers, taps and macros)")
    print(f"{'kind':20} {'cells':>8} {'share':>6}")
    for kind in ["logic", "registers", "hold buffers", "repair buffers", "clock tree", "scan enable tree",
                 "spare cells", "other"]:
        print(f"{kind:20} {counts.get(kind, 0):8d} {100.0 * counts.get(kind, 0) / placed:5.1f}%")
    print(f"{'sum':20} {placed:8d}")
    print(f"{'placed_cells':20} {report['figures']['placed_cells']:8d}")
    print("left out: " + ", ".join(f"{label} {count}" for label, count in sorted(skipped.items()))
          + f"; DEF components {len(masters)}")
    if placed != report["figures"]["placed_cells"]:
        fail(f"{placed} cells counted, placed_cells is {report['figures']['placed_cells']}")
    # Sign-off counts no spare flop among its registers
    spare_flops = sum(1 for instance, master in masters.items()
                      if groups[instance] == "spare cells" and REGISTER_CELL.match(master))
    print(f"registers {counts.get('registers', 0)}, spare flops {spare_flops} apart")
    if counts.get("registers", 0) != report["figures"]["registers"]:
        fail(f"{counts.get('registers', 0)} registers counted, the sign-off figure is {report['figures']['registers']}")
    print()


def macro_clock_table(power, masters, inputs, activity, energy, macro_masters):
    if CORE_CLOCK not in activity:
        fail(f"the activity has no {CORE_CLOCK}")
    core_edges = activity[CORE_CLOCK][0] / 2
    print(f"memory clock pins ({CORE_CLOCK} port {core_edges / 1e6:.2f} M rising edges/s; "
          f"enabled cycles = enable probability x {CORE_HZ / 1e6:.0f} MHz)")
    print(f"{'pin':66} {'edges_M/s':>9} {'enable':>8} {'access':>7} {'clock_mW':>8} {'macro_mW':>8} "
          f"{'gated_mW':>8}")
    macros = sorted(instance for instance, master in masters.items() if master in macro_masters)
    before = after = 0.0
    for instance in macros:
        master = masters[instance]
        _, internal, switching, leakage = power[instance]
        macro_w = internal + switching + leakage
        saved = 0.0
        for (cell, pin), joules in sorted(energy.items()):
            if cell != master:
                continue
            if pin not in inputs.get(instance, {}):
                fail(f"{instance}/{pin} is not connected")
            name = f"{instance}.{pin}"
            enable = f"{instance}.{ENABLE_OF_CLOCK[pin]}"
            if name not in activity or enable not in activity:
                fail(f"the activity has no {name} or {enable}")
            transitions = activity[name][0]
            edges = transitions / 2
            enabled = activity[enable][1] * CORE_HZ
            access = enabled / edges
            clock_w = joules * transitions  # every rise and fall of the pin is charged
            gated_w = macro_w - clock_w * (1.0 - access)
            saved += clock_w * (1.0 - access)
            print(f"{name:66} {edges / 1e6:9.2f} {activity[enable][1]:8.5f} {access:7.4f} {1e3 * clock_w:8.3f} "
                  f"{1e3 * macro_w:8.3f} {1e3 * gated_w:8.3f}")
        before += macro_w
        after += macro_w - saved
    print(f"Liberty macro power {1e3 * before:.3f} mW now, {1e3 * after:.3f} mW with every pin clocked "
          f"only when enabled, {1e3 * (before - after):.3f} mW less")
    print()


def hold_table(masters, drivers, sinks, outputs, inputs, macro_masters):
    def ends(instance, inverted, seen, memories):
        if instance in seen:
            fail(f"the hold chain through {instance} loops")
        seen.add(instance)
        net = outputs.get(instance)
        if net is None:
            return {"other (no load)"}
        found = set()
        for sink, pin in sinks[net]:
            if sink == "PIN":
                found.add("other (output port)")
                continue
            master = masters[sink]
            if HOLD_NAME.match(sink):
                found |= ends(sink, inverted, seen, memories)
            elif INVERTER_CELL.match(master) and not inverted:
                found |= ends(sink, True, seen, memories)
            elif master in macro_masters:
                bare = pin.split("[")[0]
                kinds = [kind for pattern, kind in MACRO_PIN_KIND if pattern.search(bare)]
                if len(kinds) != 1:
                    fail(f"cannot tell the kind of the memory pin {sink}/{pin}")
                found.add("macro " + kinds[0])
                memories.add(sink)
            elif REGISTER_CELL.match(master) and pin in ("SI", "D"):
                found.add(f"{pin} pin")
            else:
                found.add("other (" + re.sub(r"x\w+$", "", master.split("_")[0]) + ")")
        return found

    # A chain counts where it reaches the first kind in this order; the other ends it
    # also reaches (a net shared with ordinary loads) are counted beside it.
    order = ["macro data", "macro address", "macro enable", "SI pin", "D pin"]
    buffers = [instance for instance in masters if HOLD_NAME.match(instance)]
    counts = {}
    shared = {}
    others = {}
    per_memory = {}
    for instance in buffers:
        memories = set()
        found = ends(instance, False, set(), memories)
        for memory in memories:
            per_memory[memory] = per_memory.get(memory, 0) + 1
        kinds = {"other" if end.startswith("other") else end for end in found}
        label = next((kind for kind in order if kind in kinds), "other")
        counts[label] = counts.get(label, 0) + 1
        if kinds - {label}:
            shared[label] = shared.get(label, 0) + 1
        for end in found:
            if end.startswith("other"):
                others[end] = others.get(end, 0) + 1
    heads = 0
    for instance in buffers:
        driver = drivers[inputs[instance]["A"]]
        if driver[0] == "PIN" or not HOLD_NAME.match(driver[0]):
            heads += 1
    print(f"hold buffers by where their chain ends ({len(buffers)} buffers in {heads} chains)")
    print(f"{'end':16} {'buffers':>8} {'also other ends':>16}")
    for label in order + ["other"]:
        print(f"{label:16} {counts.get(label, 0):8d} {shared.get(label, 0):16d}")
    print(f"{'sum':16} {sum(counts.values()):8d}")
    print("other ends reached: " + ", ".join(f"{end[7:-1]} {count}" for end, count in
                                             sorted(others.items(), key=lambda item: -item[1])))
    print("buffers whose chain reaches each memory (a chain can reach two)")
    for memory in sorted(per_memory):
        print(f"{memory:64} {per_memory[memory]:6d}")
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances")
    parser.add_argument("def_file")
    parser.add_argument("activity")
    parser.add_argument("stated", nargs="+", help="MASTER=mW, one per memory master")
    parser.add_argument("--report", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    arguments = parser.parse_args()

    stated_per_master = {}
    for word in arguments.stated:
        match = re.match(r"^(\w+)=([0-9.]+)$", word)
        if not match:
            fail(f"cannot read the stated power {word!r} (MASTER=mW)")
        stated_per_master[match.group(1)] = float(match.group(2)) * 1e-3
    macro_masters = set(stated_per_master)

    with open(arguments.report) as file:
        report = json.load(file)
    power = read_instances(arguments.instances)
    activity = read_activity(arguments.activity)
    energy = read_liberty(arguments.liberty)
    masters, drivers, sinks, outputs, inputs = read_def(arguments.def_file, macro_masters)

    if set(power) != set(masters):
        missing = sorted(set(masters) ^ set(power))
        fail(f"{len(missing)} instances are in only one of the DEF and the power report, first {missing[:3]}")
    for instance, master in masters.items():
        if power[instance][0] != master:
            fail(f"{instance} is {master} in the DEF and {power[instance][0]} in the power report")
    if {cell for cell, _ in energy} != macro_masters:
        fail("the Liberty files and the stated power name different memories")

    stated = {instance: stated_per_master[master] for instance, master in masters.items() if master in macro_masters}
    on_clock = set()
    for net in clock_nets(masters, drivers, inputs, macro_masters):
        for sink, _ in sinks[net]:
            on_clock.add(sink)
    groups = {instance: group_of(instance, master, macro_masters, on_clock) for instance, master in masters.items()}

    power_table(power, groups, stated, report)
    cell_table(masters, groups, report)
    macro_clock_table(power, masters, inputs, activity, energy, macro_masters)
    hold_table(masters, drivers, sinks, outputs, inputs, macro_masters)


if __name__ == "__main__":
    main()
