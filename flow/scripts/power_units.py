"""Power by unit and by class from the sign-off command's per-instance power.

Reads the sign-off power folder's instances.tsv (internal, switching and
leakage power of each instance) and the final netlist. Classes: the clock
network (every cell from the clock ports through buffers, inverters and
clock gates to the register and macro clock pins), registers, macros, and
logic (everything else, repair and hold buffers among it). A register or a
macro belongs to the unit that its name starts with; a logic cell belongs to
the unit of the first register or macro that its output reaches, and a
clock cell to the unit of most of the sinks below it, else "clock trunk".

usage: power_units.py INSTANCES_TSV NETLIST_V
"""
import collections
import re
import sys

CLOCK_PORTS = ("clk", "pclk")
OUTPUT_PINS = ("X", "Y", "Q", "GCLK", "Q_N")


def unit_of(name):
    match = re.match(r"\\?(u_[a-z_]+)[./]", name)
    return match.group(1) if match else "top"


def read_netlist(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
            pins[pin] = net.strip()
        cells[name.lstrip("\\").strip()] = (master, pins)
    return cells


def main():
    power = {}
    with open(sys.argv[1]) as tsv:
        header = tsv.readline().split()
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit("FAIL unexpected header in " + sys.argv[1])
        for line in tsv:
            fields = line.split("\t")
            power[fields[0].lstrip("\\")] = float(fields[5])
    cells = read_netlist(sys.argv[2])
    missing = [name for name in power if power[name] > 0 and name not in cells]
    if missing:
        sys.exit("FAIL %d instances with power are not in the netlist, e.g. %s" % (len(missing), missing[0]))

    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads[net].append((name, pin))

    def is_register(master):
        return re.match(r"sg13g2_s?df|sg13g2_dl", master) is not None

    def outputs(name):
        master, pins = cells[name]
        return [net for pin, net in pins.items() if pin in OUTPUT_PINS]

    # CLOCK NETWORK
    clock_cells = set()
    sinks_below = collections.defaultdict(collections.Counter)
    stack = [net for net in CLOCK_PORTS]
    path = {}
    while stack:
        net = stack.pop()
        for name, pin in loads[net]:
            master = cells[name][0]
            if master.startswith("RM_") or (is_register(master) and pin in ("CLK", "GATE_N")):
                for driver in path.get(net, []):
                    sinks_below[driver][unit_of(name)] += 1
                continue
            if re.match(r"sg13g2_(buf|inv|slgcp|lgcp|dlygate)", master) and name not in clock_cells:
                if master.endswith("gcp_1") and pin != "CLK":
                    continue
                clock_cells.add(name)
                for out in outputs(name):
                    path[out] = path.get(net, []) + [name]
                    stack.append(out)

    # UNITS
    memo = {}

    def logic_unit(start):
        order = [start]
        seen = {start}
        index = 0
        while index < len(order):
            name = order[index]
            index += 1
            if name in memo:
                return memo[name]
            for net in outputs(name):
                for load, pin in loads[net]:
                    master = cells[load][0]
                    if master.startswith("RM_") or is_register(master):
                        return unit_of(load)
                    if load not in seen:
                        seen.add(load)
                        order.append(load)
        return "top"

    table = collections.defaultdict(lambda: collections.Counter())
    for name, watts in power.items():
        if name not in cells:
            continue
        master = cells[name][0]
        if name in clock_cells:
            below = sinks_below[name]
            unit = below.most_common(1)[0][0] if below and len(below) == 1 else "clock trunk"
            kind = "clock"
        elif master.startswith("RM_"):
            unit, kind = unit_of(name), "macro"
        elif is_register(master):
            unit, kind = unit_of(name), "register"
        else:
            unit = memo.setdefault(name, logic_unit(name))
            kind = "logic"
        table[unit][kind] += watts * 1e3
    kinds = ["clock", "register", "logic", "macro"]
    print("%-14s" % "unit" + "".join("%10s" % kind for kind in kinds) + "%10s" % "total")
    totals = collections.Counter()
    for unit in sorted(table, key=lambda u: -sum(table[u].values())):
        row = table[unit]
        totals.update(row)
        print("%-14s" % unit + "".join("%10.2f" % row[kind] for kind in kinds) + "%10.2f" % sum(row.values()))
    print("%-14s" % "total" + "".join("%10.2f" % totals[kind] for kind in kinds) + "%10.2f" % sum(totals.values()))
    print("(mW; %d clock network cells)" % len(clock_cells))


main()
