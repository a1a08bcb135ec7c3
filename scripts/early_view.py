#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# early_view.py  Hold timing model from the block's earliest outputs
# ----------------------------------------------------------------------------
import argparse
import os
import re
import sys

GROUP_OPEN = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;\s*$')
TABLE_ROW = re.compile(r'^(\s*)(index_1|values)\s*\(\s*"([^"]*)"\s*\)\s*;\s*$')
EDGES = {"cell_rise": "rise", "cell_fall": "fall"}


def numbers(text):
    return [float(word) for word in text.replace(",", " ").split()]


def fail(message):
    raise SystemExit(f"early_view: {message}")


# ============================================================================
# Liberty reader
# ============================================================================

def read_model(path):
    """Lines of the model and its clock-to-output tables, by output pin."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    outputs = {}
    stack = []
    pin = None
    for number, line in enumerate(lines):
        opened = GROUP_OPEN.match(line)
        if opened:
            kind, name = opened.groups()
            stack.append((kind, name))
            if kind == "pin":
                pin = {"name": name, "direction": None, "capacitance": None, "arcs": []}
            elif kind == "timing" and pin is not None:
                pin["arcs"].append({"related_pin": None, "timing_type": None, "tables": {}})
            elif kind in EDGES and pin is not None and stack[-2][0] == "timing":
                pin["arcs"][-1]["tables"][EDGES[kind]] = {"template": name}
            continue
        if line.strip() == "}":
            if not stack:
                fail(f"{path}:{number + 1}: unbalanced brace")
            kind, _ = stack.pop()
            if kind == "pin":
                if pin["direction"] == "output":
                    outputs[pin["name"]] = pin
                pin = None
            continue
        if pin is None or not stack:
            continue
        kind = stack[-1][0]
        attribute = ATTRIBUTE.match(line)
        row = TABLE_ROW.match(line)
        if kind == "pin" and attribute:
            key, value = attribute.groups()
            if key == "direction":
                pin["direction"] = value
            elif key == "capacitance":
                pin["capacitance"] = float(value)
        elif kind == "timing" and attribute:
            key, value = attribute.groups()
            if key in ("related_pin", "timing_type"):
                pin["arcs"][-1][key] = value
        elif kind in EDGES and row and stack[-2][0] == "timing":
            table = pin["arcs"][-1]["tables"][EDGES[kind]]
            table[row.group(2)] = numbers(row.group(3))
            if row.group(2) == "values":
                table["line"] = number
                table["indent"] = row.group(1)
    if stack:
        fail(f"{path}: {len(stack)} groups left open")

    # Every output needs clock-to-output tables on one load axis
    for name, pin in outputs.items():
        if pin["capacitance"] is None:
            fail(f"{path}: output {name} has no capacitance")
        for arc in pin["arcs"]:
            if arc["timing_type"] not in ("rising_edge", "falling_edge"):
                continue
            if arc["timing_type"] != "rising_edge":
                fail(f"{path}: {name} has a {arc['timing_type']} arc, which is not measured")
            for edge in ("rise", "fall"):
                table = arc["tables"].get(edge)
                if not table or "index_1" not in table or "values" not in table:
                    fail(f"{path}: {name} from {arc['related_pin']} has no cell_{edge} table")
                if len(table["index_1"]) != len(table["values"]):
                    fail(f"{path}: {name} cell_{edge} is not a one-axis table")
    return lines, outputs


def clocked_arcs(pin):
    return [arc for arc in pin["arcs"] if arc["timing_type"] == "rising_edge"]


# ============================================================================
# Early model
# ============================================================================

GROUPS = [("eth_tx", re.compile(r"eth_tx_")), ("ib_tx", re.compile(r"ib_tx_")),
          ("ready", re.compile(r"(eth|ib)_rx_tready$")), ("scan", re.compile(r"scan_out\["))]


def output_group(name):
    for group, pattern in GROUPS:
        if pattern.match(name):
            return group
    fail(f"output {name} belongs to no output group")


def interpolate(indices, values, load):
    """Linear in the load, and beyond the ends along the end segments, as
    the timer reads a one-axis table."""
    if len(indices) == 1:
        return values[0]
    position = 1
    while position < len(indices) - 1 and load > indices[position]:
        position += 1
    low, high = indices[position - 1], indices[position]
    return values[position - 1] + (values[position] - values[position - 1]) * (load - low) / (high - low)


def read_figures(path):
    arrivals = {}
    drivers = {}
    clocks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "arrival" and len(words) == 7:
                _, port, clock, edge, load, early, late = words
                arrivals[(port, clock, edge)] = (float(early), float(late), float(load))
            elif words[0] == "driver" and len(words) == 4:
                drivers[words[1]] = (words[2], words[3] == "1")
            elif words[0] == "clock" and len(words) >= 3:
                for source in words[2:]:
                    clocks[source] = words[1]
            else:
                fail(f"{path}:{number}: unreadable line: {line.strip()}")
    return arrivals, drivers, clocks


def build(args):
    lines, outputs = read_model(args.model)
    arrivals, drivers, clocks = read_figures(args.figures)
    used = set()
    replaced = 0
    lead = {}
    count = {}
    beyond = []
    model_name = os.path.basename(args.model)
    figures_name = os.path.basename(args.figures)

    for name in sorted(outputs):
        pin = outputs[name]
        group = output_group(name)
        if name not in drivers:
            fail(f"no driver recorded for output {name}")
        if not drivers[name][1]:
            fail(f"{name} is driven by {drivers[name][0]}, not by a buffer of its own, so the "
                 f"model's load dependence need not hold for its earliest path")
        for arc in clocked_arcs(pin):
            clock = clocks.get(arc["related_pin"])
            if clock is None:
                fail(f"{name}: no clock has its source at {arc['related_pin']}")
            for edge, table in arc["tables"].items():
                key = (name, clock, edge)
                if key not in arrivals:
                    fail(f"{name} {edge} from {clock}: no earliest arrival measured")
                used.add(key)
                earliest, _, load = arrivals[key]

                # The port buffer alone sees the load, on the earliest path as
                # on the latest, so the table keeps the tool's load dependence
                # and is moved to the block's earliest arrival at the
                # constraints' load. The table counts the pin's own
                # capacitance into its load.
                indices = table["index_1"]
                late = table["values"]
                shift = earliest - interpolate(indices, late, load + pin["capacitance"])
                early = [value + shift for value in late]
                if -shift > lead.get(group, (float("-inf"),))[0]:
                    lead[group] = (-shift, f"{name} {edge}")
                count[group] = count.get(group, 0) + 1
                if shift > 0:
                    beyond.append(f"{name} {edge} by {shift:.2f} ps")

                values = ",".join(f"{value:.5f}" for value in early)
                lines[table["line"]] = f'{table["indent"]}values("{values}");'
                replaced += 1

    unused = sorted(set(arrivals) - used, key=str)
    if unused:
        port, clock, edge = unused[0]
        fail(f"{len(unused)} measured arrivals have no arc in the model, "
             f"first {port} {edge} from {clock}")

    # Library name and the generator's note
    if not re.match(r'^library\s*\(', lines[0]):
        fail(f"{args.model} does not begin with a library group")
    lines[0] = f"library ({args.library_name}) {{"
    for number, line in enumerate(lines[:20]):
        if re.match(r'^\s*comment\s*:', line):
            lines[number] = (f'  comment                        : "Hold model generated by '
                             f'scripts/early_view.py from {model_name}";')
    note = [
        "/*",
        f" * {args.library_name}: generated by scripts/early_view.py from {model_name},",
        f" * the model of write_timing_model, and from {figures_name}, the arrivals",
        " * at each output that flow/views.tcl measured in the session that wrote",
        " * that model. Only the cell_rise and cell_fall tables of the outputs",
        " * differ from it: each is moved so that, at the constraints' load, it",
        " * gives the block's own earliest change from the clock pin. Like the",
        " * model, it carries no on-chip derates. Read it with read_liberty -min",
        " * and the model itself with -max.",
        " */",
    ]
    with open(args.out, "w") as handle:
        handle.write("\n".join(note + lines))

    print(f"early_view: {args.out}: {replaced} clock-to-output tables of {len(outputs)} outputs, "
          f"each driven by a buffer of its own")
    for group, _ in GROUPS:
        if group in lead:
            print(f"early_view: {group:7s} {count[group]:4d} tables, moved up to "
                  f"{lead[group][0]:7.2f} ps earlier ({lead[group][1]})")
    if beyond:
        print(f"early_view: {len(beyond)} tables give the earliest change after the model's latest, "
              f"first {beyond[0]}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True, help="model of write_timing_model")
    parser.add_argument("--figures", required=True, help="arrivals written by flow/views.tcl")
    parser.add_argument("--library-name", required=True)
    parser.add_argument("--out", required=True)
    return build(parser.parse_args())


if __name__ == "__main__":
    sys.exit(main())
