"""Synthesized standard-cell area by unit and by cell class.

By class from the flow's own flat netlist (build/dhz/1_synth.v), without
the buffers that ABC leaves, which the floorplan strips before it measures
the starting utilization. By unit from the same synthesis settings with the
hierarchy kept (Yosys stat with the Liberty areas), which splits the logic
between units but is not optimized across them, so its total is larger.

usage: area_tables.py LIBERTY FLAT_NETLIST HIERARCHICAL_STAT
"""
import collections
import re
import sys

CLASSES = ["flops", "adders", "muxes", "logic", "inverters", "clock gates", "ties", "buffers"]


def cell_class(cell):
    cell = cell.replace("sg13g2_", "")
    if re.match(r"(s?df|dl[hl])", cell):
        return "flops"
    if re.match(r"x(n)?or", cell):
        return "adders"
    if cell.startswith("mux"):
        return "muxes"
    if cell.startswith("inv"):
        return "inverters"
    if re.match(r"(buf|dly)", cell):
        return "buffers"
    if cell.startswith("tie"):
        return "ties"
    if re.match(r"s?lgcp", cell):
        return "clock gates"
    return "logic"


def liberty_areas(path):
    areas = {}
    cell = None
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
        match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
        if match and cell and cell not in areas:
            areas[cell] = float(match.group(1))
    return areas


def main():
    areas = liberty_areas(sys.argv[1])
    by_class = collections.Counter()
    counts = collections.Counter()
    flops = collections.Counter()
    for match in re.finditer(r"^\s*(sg13g2_\w+)\s+(\S+)\s*\(", open(sys.argv[2]).read(), re.M):
        cell, name = match.groups()
        if cell not in areas:
            sys.exit("FAIL no Liberty area for " + cell)
        kind = cell_class(cell)
        by_class[kind] += areas[cell]
        counts[kind] += 1
        if kind == "flops":
            unit = re.match(r"\\?(u_[a-z_]+)\.", name)
            flops[unit.group(1) if unit else "top"] += 1
    measured = sum(value for kind, value in by_class.items() if kind != "buffers")
    print("By cell class, flat netlist (um2; the total leaves out ABC's buffers)")
    for kind in CLASSES:
        share = 100 * by_class[kind] / measured if kind != "buffers" else float("nan")
        print("  %-12s %6d cells %10.0f um2 %6.1f%%" % (kind, counts[kind], by_class[kind], share))
    print("  %-12s %6d cells %10.0f um2" % ("total", sum(counts[k] for k in CLASSES if k != "buffers"), measured))

    modules = {}
    module = None
    for line in open(sys.argv[3]):
        match = re.match(r"=== (\S+) ===", line)
        if match:
            module = match.group(1).split("$")[-1]
            modules[module] = collections.Counter()
            continue
        if "design hierarchy" in line:
            module = None
        match = re.match(r"\s+(\d+)\s+([\d.Ee+-]+)\s+(sg13g2_\w+)\s*$", line)
        if match and module:
            count, _, cell = match.groups()
            modules[module][cell_class(cell)] += int(count) * areas[cell]
    if not modules:
        sys.exit("FAIL no module in " + sys.argv[3])
    units = collections.defaultdict(collections.Counter)
    for module, row in modules.items():
        unit = re.match(r"dhz\.(u_[a-z_]+)", module)
        units[unit.group(1) if unit else "top"].update(row)
    kinds = [kind for kind in CLASSES if kind != "buffers"]
    print("\nBy unit, hierarchical synthesis (um2, without buffers; flops counted in the flat netlist)")
    print("  %-12s" % "unit" + "".join("%12s" % kind for kind in kinds) + "%12s %7s" % ("total", "flops"))
    total = collections.Counter()
    for unit in sorted(units, key=lambda u: -sum(units[u][k] for k in kinds)):
        row = units[unit]
        total.update(row)
        print("  %-12s" % unit + "".join("%12.0f" % row[k] for k in kinds) + "%12.0f %7d" % (sum(row[k] for k in kinds), flops[unit]))
    print("  %-12s" % "total" + "".join("%12.0f" % total[k] for k in kinds) + "%12.0f %7d" % (sum(total[k] for k in kinds), sum(flops.values())))


main()
