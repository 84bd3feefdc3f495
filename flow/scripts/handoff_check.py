import argparse
import csv
import hashlib
import json
import math
import re
import sys
from pathlib import Path

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
TOLERANCE_NS = 0.003
OUTPUT_LOAD_PF = 0.020
SIGNAL_LAYERS = {"Metal2", "Metal3"}
OBSTRUCTED_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"}
SUPPLY_LAYER = "TopMetal1"

failures = 0


def verdict(item, passed, detail):
    global failures
    print(f"{'PASS' if passed else 'FAIL'} {item:<30} {detail}")
    if not passed:
        failures += 1


def listed(names, count=6):
    names = sorted(names)
    more = f" and {len(names) - count} more" if len(names) > count else ""
    return " ".join(names[:count]) + more


# READERS

def read_lef(path):
    macro = {"pins": {}, "obstructions": set()}
    pin = None
    layer = None
    in_obstruction = False
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro["name"] = words[1]
        elif words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"name": words[1], "rects": []}
            macro["pins"][words[1]] = pin
        elif words[0] == "DIRECTION" and pin:
            pin["direction"] = words[1].lower()
        elif words[0] == "USE" and pin:
            pin["use"] = words[1].lower()
        elif words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA") and pin:
            pin[words[0]] = pin.get(words[0], 0.0) + float(words[1])
        elif words[0] in ("ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALCUTAREA") and pin:
            partial = pin.setdefault(words[0], {})
            partial[words[3]] = partial.get(words[3], 0.0) + float(words[1])
        elif words[0] == "OBS":
            in_obstruction = True
            pin = None
        elif words[0] == "LAYER":
            layer = words[1]
            if in_obstruction:
                macro["obstructions"].add(layer)
        elif words[0] == "RECT" and pin:
            pin["rects"].append((layer, *map(float, words[1:5])))
        elif words[0] == "END" and len(words) == 1 and in_obstruction:
            in_obstruction = False
    return macro


def read_netlist_ports(path, module):
    ports = {}
    text = Path(path).read_text()
    start = re.search(rf"^module {re.escape(module)}\b", text, re.M)
    if not start:
        return ports
    body = text[start.start():text.index("endmodule", start.start())]
    for direction, high, low, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)\s*;", body, re.M):
        if high:
            step = 1 if int(low) >= int(high) else -1
            for bit in range(int(high), int(low) + step, step):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    return ports


def read_cell_antennas(paths):
    areas = {}
    macro = pin = None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) < 2:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
                key = (macro, pin, words[0])
                areas[key] = areas.get(key, 0.0) + float(words[1])
    return areas


def read_port_connections(path, module, ports):
    # Every cell pin that the netlist joins to a port bit
    text = Path(path).read_text()
    start = re.search(rf"^module {re.escape(module)}\b", text, re.M)
    body = text[start.start():text.index("endmodule", start.start())] if start else ""
    connections = {port: [] for port in ports}
    for master, body_pins in re.findall(r"^\s*(sg13g2_\w+|RM_\w+)\s+(?:\\\S+|\S+)\s*\((.*?)\);", body, re.M | re.S):
        for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body_pins):
            if net in connections:
                connections[net].append((master, pin))
    return connections


def liberty_tokens(text):
    text = text.replace("\\\n", " ")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.findall(r'"[^"]*"|[A-Za-z0-9_.+\-\[\]!]+|[(){}:;,]', text)


def liberty_group(tokens, at):
    name = tokens[at]
    at += 2
    args = []
    while tokens[at] != ")":
        if tokens[at] != ",":
            args.append(tokens[at].strip('"'))
        at += 1
    at += 1
    group = {"type": name, "args": args, "attributes": {}, "groups": []}
    if tokens[at] != "{":
        return group, at + (1 if tokens[at] == ";" else 0)
    at += 1
    while tokens[at] != "}":
        if tokens[at + 1] == ":":
            value = tokens[at + 2].strip('"')
            group["attributes"][tokens[at]] = value
            at += 3
            if tokens[at] == ";":
                at += 1
        elif tokens[at + 1] == "(":
            child, at = liberty_group(tokens, at)
            group["groups"].append(child)
        else:
            raise ValueError(f"unexpected Liberty token {tokens[at]}")
    return group, at + 1


def read_liberty(path):
    tokens = liberty_tokens(Path(path).read_text())
    library, _ = liberty_group(tokens, 0)
    return library


def numbers(text):
    return [float(value) for value in text.replace('"', "").split(",")]


def liberty_cell(library, name):
    for group in library["groups"]:
        if group["type"] == "cell" and group["args"] == [name]:
            return group
    return None


def liberty_pins(cell):
    pins = {}
    for group in cell["groups"]:
        if group["type"] == "pin":
            pins[group["args"][0]] = group
        elif group["type"] == "bus":
            for member in group["groups"]:
                if member["type"] == "pin":
                    pins[member["args"][0]] = member
    return pins


def table_value(table, load):
    values = {}
    index = None
    for group in table["groups"]:
        if group["type"] == "index_1":
            index = numbers(",".join(group["args"]))
        elif group["type"] == "values":
            values = numbers(",".join(group["args"]))
    if index is None:
        return values[0]
    for low in range(len(index) - 1):
        if load <= index[low + 1] or low == len(index) - 2:
            share = (load - index[low]) / (index[low + 1] - index[low])
            return values[low] + share * (values[low + 1] - values[low])


def arcs(pin, timing_types):
    found = []
    for timing in pin["groups"]:
        if timing["type"] == "timing" and timing["attributes"].get("timing_type") in timing_types:
            found.append(timing)
    return found


def read_tsv(path):
    with open(path) as file:
        return [line.rstrip("\n").split("\t") for line in file if line.strip()]


# CHECKS

def check_pins(handoff, netlist, module):
    lef = read_lef(handoff / f"{module}.lef")
    ports = read_netlist_ports(netlist, module)
    with open(handoff / f"{module}_pins.csv") as file:
        table = list(csv.DictReader(file))

    verdict("lef/macro", lef.get("name") == module, f"MACRO {lef.get('name')}, SIZE {lef.get('size')}")
    verdict("netlist/ports", len(ports) > 0, f"{len(ports)} port bits in module {module}")

    signal = {name: pin for name, pin in lef["pins"].items() if pin.get("use") not in ("power", "ground")}
    supply = {name: pin for name, pin in lef["pins"].items() if pin.get("use") in ("power", "ground")}
    rows = {row["port"]: row for row in table if row["edge"] != "face"}

    missing = set(ports) - set(signal)
    extra = set(signal) - set(ports)
    verdict("lef/ports", not missing and not extra,
            f"{len(signal)} signal pins; not in LEF: {listed(missing) or 'none'}; not in netlist: {listed(extra) or 'none'}")
    unlisted = set(ports) ^ set(rows)
    verdict("table/ports", not unlisted and len(rows) == len([row for row in table if row["edge"] != "face"]),
            f"{len(rows)} signal rows; differing: {listed(unlisted) or 'none'}")

    wrong = [name for name in set(ports) & set(signal) if signal[name].get("direction") != ports[name]]
    verdict("lef/directions", not wrong, f"differing from the netlist: {listed(wrong) or 'none'}")

    width, height = lef.get("size", (0.0, 0.0))
    misplaced = []
    for name in set(signal) & set(rows):
        row = rows[name]
        rects = signal[name]["rects"]
        if len(rects) != 1:
            misplaced.append(f"{name}({len(rects)} shapes)")
            continue
        layer, x0, y0, x1, y1 = rects[0]
        sides = {side for side, touches in (("west", x0 == 0.0), ("east", x1 == width),
                                           ("south", y0 == 0.0), ("north", y1 == height)) if touches}
        centre = ((x0 + x1) / 2, (y0 + y1) / 2)
        if (sides != {row["edge"]} or layer != row["layer"] or layer not in SIGNAL_LAYERS
                or abs(centre[0] - float(row["x_um"])) > 0.001 or abs(centre[1] - float(row["y_um"])) > 0.001
                or row["direction"] != signal[name].get("direction")):
            misplaced.append(f"{name}(LEF {layer} {'/'.join(sorted(sides)) or 'inside'}, table {row['layer']} {row['edge']})")
    verdict("lef/sides", not misplaced, f"pins whose LEF shape differs from the table: {listed(misplaced) or 'none'}")

    disordered = []
    for edge in ("north", "east", "south", "west", "face"):
        along = "y_um" if edge in ("east", "west") else "x_um"
        edge_rows = [row for row in table if row["edge"] == edge]
        by_order = sorted(edge_rows, key=lambda row: int(row["order"]))
        if [int(row["order"]) for row in by_order] != list(range(1, len(edge_rows) + 1)):
            disordered.append(f"{edge}(numbering)")
        positions = [float(row[along]) for row in by_order]
        if positions != sorted(positions):
            disordered.append(f"{edge}(positions)")
    verdict("table/order", not disordered, f"edges out of order: {listed(disordered) or 'none'}")

    faces = [row for row in table if row["edge"] == "face"]
    bad_supply = [name for name, pin in supply.items() if {rect[0] for rect in pin["rects"]} != {SUPPLY_LAYER}]
    supply_shapes = sum(len(pin["rects"]) for pin in supply.values())
    verdict("lef/supply", sorted(supply) == ["VDD", "VSS"] and not bad_supply and supply_shapes == len(faces),
            f"{' '.join(sorted(supply))} with {supply_shapes} shapes on {SUPPLY_LAYER}, {len(faces)} face rows in the table")

    verdict("lef/obstructions", lef["obstructions"] == OBSTRUCTED_LAYERS,
            f"obstructed: {' '.join(sorted(lef['obstructions']))}")
    top_layers = {rect[0] for pin in lef["pins"].values() for rect in pin["rects"]} | lef["obstructions"]
    verdict("lef/topmetal2", "TopMetal2" not in top_layers, "nothing on TopMetal2" if "TopMetal2" not in top_layers
            else "shapes on TopMetal2")
    return ports, width * height, lef


def check_antennas(lef, netlist, module, ports, cell_lefs):
    areas = read_cell_antennas(cell_lefs)
    connections = read_port_connections(netlist, module, ports)
    verdict("cells/antenna_figures", len(areas) > 0, f"{len(areas)} antenna figures in {len(cell_lefs)} cell LEFs")
    off = []
    gates = diodes = 0
    for port in sorted(ports):
        pin = lef["pins"].get(port, {})
        for kind in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
            expected = sum(areas.get((master, cell_pin, kind), 0.0) for master, cell_pin in connections[port])
            given = pin.get(kind, 0.0)
            if abs(given - expected) > 0.0001:
                off.append(f"{port}({kind} {given:.4f}, netlist {expected:.4f})")
        gates += pin.get("ANTENNAGATEAREA", 0.0) > 0
        diodes += pin.get("ANTENNADIFFAREA", 0.0) > 0
    unprotected = [port for port, direction in ports.items() if direction == "input"
                   and lef["pins"].get(port, {}).get("ANTENNAGATEAREA", 0.0) > 0
                   and lef["pins"].get(port, {}).get("ANTENNADIFFAREA", 0.0) == 0]
    verdict("lef/antennas", not off and not unprotected,
            f"{gates} pins with gate area, {diodes} with diffusion; differing from the netlist: {listed(off) or 'none'}; "
            f"inputs with a gate and no diode: {listed(unprotected) or 'none'}")

    # Partial areas: each signal pin gives at least its own shape's metal on
    # its layer, only known layers, and a pin with cells on its net gives
    # cut area too, since its wire must reach the cells' Metal1 pins.
    metal_layers = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"}
    cut_layers = {"Via1", "Via2", "Via3", "Via4", "TopVia1"}
    wrong_partial = []
    for port in sorted(ports):
        pin = lef["pins"].get(port, {})
        metal = pin.get("ANTENNAPARTIALMETALAREA", {})
        cuts = pin.get("ANTENNAPARTIALCUTAREA", {})
        shape = sum((rect[3] - rect[1]) * (rect[4] - rect[2]) for rect in pin.get("rects", []))
        layer = pin["rects"][0][0] if pin.get("rects") else None
        if metal.get(layer, 0.0) < shape - 0.0001:
            wrong_partial.append(f"{port}(metal on {layer} {metal.get(layer, 0.0):.4f} below its shape {shape:.4f})")
        elif set(metal) - metal_layers or set(cuts) - cut_layers:
            wrong_partial.append(f"{port}(layers {' '.join(sorted(set(metal) | set(cuts)))})")
        elif any(area <= 0 for area in list(metal.values()) + list(cuts.values())):
            wrong_partial.append(f"{port}(an area not above 0)")
        elif connections[port] and not cuts:
            wrong_partial.append(f"{port}(cells on its net and no cut area)")
    verdict("lef/partial_areas", not wrong_partial,
            f"{sum(1 for port in ports if lef['pins'].get(port, {}).get('ANTENNAPARTIALMETALAREA'))} pins with partial "
            f"metal area; wrong: {listed(wrong_partial) or 'none'}")


def check_liberty(handoff, module, corner, ports, outline):
    library = read_liberty(handoff / f"{module}_{corner}.lib")
    cell = liberty_cell(library, module)
    verdict(f"{corner}/cell", cell is not None, f"cell {module} in library {library['args']}")
    if cell is None:
        return None
    area = float(cell["attributes"].get("area", "nan"))
    verdict(f"{corner}/area", abs(area - outline) < 0.01, f"{area:.1f} um2, outline {outline:.1f} um2")
    pins = liberty_pins(cell)
    missing = set(ports) - set(pins)
    wrong = [name for name in set(ports) & set(pins) if pins[name]["attributes"].get("direction") != ports[name]]
    no_cap = [name for name in pins if "capacitance" not in pins[name]["attributes"]]
    verdict(f"{corner}/ports", not missing and not wrong and not no_cap,
            f"{len(pins)} pins; missing: {listed(missing) or 'none'}; wrong direction: {listed(wrong) or 'none'}; "
            f"no capacitance: {listed(no_cap) or 'none'}")
    clocks = [name for name, pin in pins.items() if pin["attributes"].get("clock") == "true"]
    trees = {name: len(arcs(pins[name], ("min_clock_tree_path", "max_clock_tree_path"))) for name in clocks}
    verdict(f"{corner}/clocks", sorted(clocks) == ["clk", "pclk"] and all(trees.values()),
            f"clock pins {' '.join(sorted(clocks))} with insertion arcs {trees}")
    return pins


def constraint(timing):
    values = [table_value(group, 0.0) for group in timing["groups"]
              if group["type"] in ("rise_constraint", "fall_constraint")]
    return max(values) if values else None


def output_delays(timing, load):
    return [table_value(group, load) for group in timing["groups"] if group["type"] in ("cell_rise", "cell_fall")]


def check_model_timing(handoff, corner, pins):
    rows = read_tsv(handoff / "check" / f"timing_{corner}_model.tsv")
    expected = {}
    for kind, side, port, clock, value in rows:
        if kind == "margin":
            key = (port, clock, "setup_rising" if side == "max" else "hold_rising")
            expected[key] = max(expected.get(key, -math.inf), float(value))
        else:
            key = (port, clock, f"arrival_{side}")
            pick = max if side == "max" else min
            expected[key] = pick(expected.get(key, float(value)), float(value))

    worst = 0.0
    problems = []
    compared = 0
    for (port, clock, kind), value in expected.items():
        pin = pins.get(port)
        if pin is None:
            problems.append(f"{port}(no pin)")
            continue
        if kind.startswith("arrival"):
            timings = [timing for timing in arcs(pin, ("rising_edge",)) if timing["attributes"].get("related_pin") == clock]
            load = float(pin["attributes"].get("capacitance", 0.0)) + OUTPUT_LOAD_PF
            delays = [delay for timing in timings for delay in output_delays(timing, load)]
            model = (max if kind == "arrival_max" else min)(delays) if delays else None
        else:
            timings = [timing for timing in arcs(pin, (kind,)) if timing["attributes"].get("related_pin") == clock]
            model = max(constraint(timing) for timing in timings) if timings else None
        if model is None:
            problems.append(f"{port}({kind} to {clock} missing)")
            continue
        compared += 1
        error = model - value
        worst = max(worst, abs(error))
        if abs(error) > TOLERANCE_NS:
            problems.append(f"{port}({kind} {model:.4f} against {value:.4f})")

    # arcs without a path
    for name, pin in pins.items():
        for timing in arcs(pin, ("setup_rising", "hold_rising", "rising_edge")):
            kind = timing["attributes"]["timing_type"]
            key = (name, timing["attributes"].get("related_pin"), "arrival_max" if kind == "rising_edge" else kind)
            if key not in expected:
                problems.append(f"{name}({kind} to {key[1]} without a path)")
    verdict(f"{corner}/model_against_sta", compared > 0 and not problems,
            f"{compared} arcs within {worst * 1000:.2f} ps of the STA at the model's conditions; "
            f"off: {listed(problems) or 'none'}")
    return expected


def port_slacks(rows):
    worst = {}
    for side, port, slack in rows:
        key = (side, port)
        worst[key] = min(worst.get(key, math.inf), float(slack))
    return worst


def signoff_slacks(path):
    rows = []
    for fields in read_tsv(path):
        if fields[0] != "slack" or fields[2] not in ("setup", "hold", "output setup", "output hold"):
            continue
        side, role, _, slack, end, start = fields[1:7]
        rows.append((side, end if role.startswith("output") else start, slack))
    return port_slacks([row for row in rows if "/" not in row[1]])


def check_signoff_timing(handoff, corner, signoff, database):
    report = signoff / "report.json"
    if not report.exists():
        verdict(f"{corner}/signoff_run", False, f"{report} does not exist")
        return False
    inputs = json.loads(report.read_text()).get("inputs", {})
    digest = hashlib.sha256(Path(database).read_bytes()).hexdigest()
    judged = [name for name, value in inputs.items() if name.endswith("6_final.odb") and value == digest]
    verdict(f"{corner}/signoff_run", bool(judged), f"{signoff} judged {judged[0] if judged else 'another database'}")
    if not judged:
        return False

    theirs = signoff_slacks(signoff / "timing" / "func" / CORNERS[corner] / "sta.tsv")
    ours = port_slacks([row[1:] for row in read_tsv(handoff / "check" / f"timing_{corner}_signoff.tsv")
                        if row[0] == "slack"])
    problems = sorted(f"{side}:{port}" for side, port in set(theirs) ^ set(ours))
    worst = 0.0
    for key in set(theirs) & set(ours):
        error = ours[key] - theirs[key]
        worst = max(worst, abs(error))
        if abs(error) > TOLERANCE_NS:
            problems.append(f"{key[0]}:{key[1]}({ours[key]:.4f} against {theirs[key]:.4f})")
    covered = {port for _, port in theirs}
    verdict(f"{corner}/sta_against_signoff", len(covered) > 0 and not problems,
            f"{len(theirs)} port slacks on {len(covered)} ports within {worst * 1000:.2f} ps of sign-off; "
            f"off: {listed(problems) or 'none'}")
    return True


def read_sdc_budgets(path):
    clocks = {}
    budgets = {}
    for line in Path(path).read_text().replace("\\\n", " ").splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "create_clock":
            clocks[words[words.index("-name") + 1]] = {"period": float(words[words.index("-period") + 1])}
        elif words[0] == "set_clock_uncertainty":
            clocks[words[-1]][words[1]] = float(words[2])
        elif words[0] in ("set_input_delay", "set_output_delay"):
            side = "max" if "-max" in words else "min"
            clock = re.search(r"get_clocks \{([^}]*)\}", line).group(1)
            port = re.search(r"get_ports \{([^}]*)\}", line).group(1)
            budgets[(port, side)] = (clock, float(words[1]))
    return clocks, budgets


def model_against_signoff(handoff, corner, signoff, pins):
    # Slack that the model gives each port under the sign-off budgets, less
    # the worst slack from or to that port at the sign-off conditions. The
    # model has no derates and no port drivers, so this is a figure for the
    # chip's margin, not a pass or fail.
    facts = read_tsv(signoff / "timing" / "func" / CORNERS[corner] / "sta.tsv")
    reference = {fields[1]: float(fields[3]) for fields in facts if fields[0] == "reference"}
    worst = {(side, port, clock): float(slack) for kind, side, port, clock, slack
             in (fields for fields in read_tsv(handoff / "check" / f"timing_{corner}_signoff.tsv") if fields[0] == "worst")}
    clocks, budgets = read_sdc_budgets(handoff / f"dhz_func_{corner}.sdc")
    differences = {}
    for (side, port, clock), slack in worst.items():
        pin = pins.get(port)
        if pin is None or budgets.get((port, side), (None,))[0] != clock:
            continue
        budget = budgets[(port, side)][1]
        arrival = reference[clock]
        period = clocks[clock]["period"]
        if pin["attributes"].get("direction") == "input":
            kind = "setup_rising" if side == "max" else "hold_rising"
            values = [constraint(timing) for timing in arcs(pin, (kind,))
                      if timing["attributes"].get("related_pin") == clock]
            if not values:
                continue
            if side == "max":
                model = period - clocks[clock]["-setup"] - budget - arrival - max(values)
            else:
                model = arrival + budget - max(values) - clocks[clock]["-hold"]
        else:
            load = float(pin["attributes"].get("capacitance", 0.0)) + OUTPUT_LOAD_PF
            delays = [delay for timing in arcs(pin, ("rising_edge",))
                      if timing["attributes"].get("related_pin") == clock for delay in output_delays(timing, load)]
            if not delays:
                continue
            if side == "max":
                model = period + arrival - budget - clocks[clock]["-setup"] - max(delays)
            else:
                model = min(delays) - arrival + budget - clocks[clock]["-hold"]
        differences[(side, port)] = model - slack
    for side in ("max", "min"):
        values = {port: value for (kind, port), value in differences.items() if kind == side}
        if values:
            high = max(values, key=values.get)
            low = min(values, key=values.get)
            print(f"NOTE {corner}/model_against_signoff {'setup' if side == 'max' else 'hold'}: model slack less "
                  f"sign-off slack on {len(values)} ports from {values[low] * 1000:+.1f} ps ({low}) "
                  f"to {values[high] * 1000:+.1f} ps ({high})")
    table = handoff / "check" / f"model_against_signoff_{corner}.tsv"
    table.write_text("".join(f"{side}\t{port}\t{value * 1000:.1f}\n" for (side, port), value in sorted(differences.items())))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True, type=Path)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--signoff", required=True, type=Path)
    parser.add_argument("--module", default="dhz")
    parser.add_argument("--cell-lef", nargs="+", required=True)
    arguments = parser.parse_args()

    ports, outline, lef = check_pins(arguments.handoff, arguments.netlist, arguments.module)
    check_antennas(lef, arguments.netlist, arguments.module, ports, arguments.cell_lef)
    for corner in CORNERS:
        pins = check_liberty(arguments.handoff, arguments.module, corner, ports, outline)
        if pins is not None:
            check_model_timing(arguments.handoff, corner, pins)
        judged = check_signoff_timing(arguments.handoff, corner, arguments.signoff, arguments.database)
        if judged and pins is not None:
            model_against_signoff(arguments.handoff, corner, arguments.signoff, pins)

    print(f"{'FAIL' if failures else 'PASS'} hand-off views, {failures} failed")
    sys.exit(1 if failures else 0)


main()
