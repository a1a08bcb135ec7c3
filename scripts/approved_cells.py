#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# approved_cells.py  Approved ASAP7 cell list from the installed libraries
# ----------------------------------------------------------------------------
import argparse
import gzip
import json
import os
import re
import sys

FAMILIES = ["AO", "OA", "INVBUF", "SIMPLE", "SEQ"]
FLAVOURS = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
SUFFIX_VT = {"_L": "LVT", "_R": "RVT", "_SL": "SLVT"}
AND_OR = re.compile(r"^(AOI?\d|OAI?\d|A\d+O\d|O\d+A\d)")
MAX_AND_OR_INPUTS = 6
NO_SCAN_TWIN = {"DFFHQx4"}


def vt_of(cell):
    for suffix, vt in SUFFIX_VT.items():
        if cell.endswith(suffix):
            return vt
    return None


def base_of(cell):
    return cell.split("_ASAP7_")[0]


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(path):
    """Cells with their pins: direction, clock flag and function."""
    cells = {}
    stack = []
    cell = None
    pin = None
    pending = ""
    with open_text(path) as text:
        for raw in text:
            line = raw.strip()
            if pending:
                line = pending + " " + line
                pending = ""
            if line.endswith("\\"):
                pending = line[:-1]
                continue
            if "/*" in line:
                line = re.sub(r"/\*.*?\*/", "", line)
            opens = line.count("{")
            closes = line.count("}")
            if opens:
                head = re.match(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", line)
                group = head.group(1) if head else ""
                name = head.group(2).strip() if head else ""
                stack.append(group)
                if group == "cell":
                    cell = {"name": name, "pins": {}, "sequential": False,
                            "clock_gate": False}
                    cells[name] = cell
                elif group == "pin" and cell is not None and len(stack) == 3:
                    pin = {"direction": None, "clock": False, "function": None,
                           "gated_clock": False}
                    cell["pins"][name] = pin
                elif group in ("ff", "latch", "statetable") and cell is not None:
                    cell["sequential"] = True
                opens -= 1
            elif ":" in line and line.endswith(";"):
                key, value = [part.strip() for part in line[:-1].split(":", 1)]
                value = value.strip('"')
                if pin is not None and stack and stack[-1] == "pin":
                    if key == "direction":
                        pin["direction"] = value
                    elif key == "clock" and value == "true":
                        pin["clock"] = True
                    elif key in ("function", "state_function"):
                        pin["function"] = value
                    elif key == "clock_gate_out_pin" and value == "true":
                        pin["gated_clock"] = True
                elif cell is not None and stack and stack[-1] == "cell":
                    if key == "clock_gating_integrated_cell":
                        cell["clock_gate"] = True
            for _ in range(opens):
                stack.append("")
            for _ in range(closes):
                if not stack:
                    raise SystemExit(f"{path}: unbalanced braces")
                group = stack.pop()
                if group == "pin":
                    pin = None
                elif group == "cell":
                    cell = None
    if stack:
        raise SystemExit(f"{path}: file ends inside a group")
    return cells


def read_lef_macros(path):
    macros = {}
    name = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"class": None}
            elif words[0] == "CLASS" and name and macros[name]["class"] is None:
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return macros


def kind_of(cell):
    pins = cell["pins"]
    inputs = [p for p, v in pins.items() if v["direction"] == "input"]
    outputs = [p for p, v in pins.items() if v["direction"] == "output"]
    if cell["clock_gate"]:
        return "clock_gate"
    if cell["sequential"]:
        return "sequential"
    if len(inputs) == 1 and len(outputs) == 1:
        function = (pins[outputs[0]]["function"] or "").replace(" ", "")
        if function in (inputs[0], f"({inputs[0]})"):
            return "buffer"
        if function in (f"!{inputs[0]}", f"(!{inputs[0]})", f"{inputs[0]}'"):
            return "inverter"
    if not inputs and outputs:
        return "tie"
    return "logic"


def judge(name, kind, inputs, clock_pins):
    base = base_of(name)
    if "xp" in base:
        return "fractional drive"
    if AND_OR.match(base) and len(inputs) > MAX_AND_OR_INPUTS:
        return f"AND-OR/OR-AND with {len(inputs)} inputs"
    if base in NO_SCAN_TWIN:
        return "no scan flop of the same function"
    if vt_of(name) == "SLVT" and clock_pins:
        return "SLVT cell with a clock pin"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--out", default="build/cells")
    args = parser.parse_args()

    library_dir = os.path.join(args.platform, "lib", "NLDM")
    lef_dir = os.path.join(args.platform, "lef")
    files = sorted(os.listdir(library_dir))
    cells = {}

    # Liberty cells
    for vt in FLAVOURS:
        for family in FAMILIES:
            pattern = re.compile(
                rf"^asap7sc7p5t_{family}_{vt}_{args.corner}_nldm_\d+\.lib(\.gz)?$")
            found = [f for f in files if pattern.match(f)]
            if len(found) != 1:
                raise SystemExit(
                    f"expected one {family} {vt} {args.corner} library, found {found}")
            for name, cell in read_liberty(os.path.join(library_dir, found[0])).items():
                if vt_of(name) != vt:
                    raise SystemExit(f"{found[0]}: {name} does not carry the {vt} suffix")
                pins = cell["pins"]
                inputs = sorted(p for p, v in pins.items() if v["direction"] == "input")
                outputs = sorted(p for p, v in pins.items() if v["direction"] == "output")
                if not outputs and not inputs:
                    raise SystemExit(f"{found[0]}: {name} has no signal pins")
                cells[name] = {
                    "vt": vt,
                    "kind": kind_of(cell),
                    "inputs": inputs,
                    "outputs": outputs,
                    "clock_pins": sorted(p for p, v in pins.items() if v["clock"]),
                    "gated_clock_pins": sorted(p for p, v in pins.items() if v["gated_clock"]),
                    "library": found[0],
                }

    # Physical cells, which have no Liberty view
    for vt, tag in FLAVOURS.items():
        lef = os.path.join(lef_dir, f"asap7sc7p5t_28_{tag}_1x_220121a.lef")
        for name, macro in read_lef_macros(lef).items():
            if name in cells:
                continue
            if vt_of(name) != vt:
                raise SystemExit(f"{lef}: {name} does not carry the {vt} suffix")
            cells[name] = {"vt": vt, "kind": "physical", "inputs": [], "outputs": [],
                           "clock_pins": [], "gated_clock_pins": [],
                           "library": os.path.basename(lef), "lef_class": macro["class"]}

    # Judgement
    for name, cell in cells.items():
        reason = judge(name, cell["kind"], cell["inputs"], cell["clock_pins"])
        cell["approved"] = reason is None
        cell["reason"] = reason
        cell["clock_net"] = reason is None and cell["vt"] != "SLVT"

    approved = sorted(n for n, c in cells.items() if c["approved"])
    barred = sorted(n for n, c in cells.items() if not c["approved"])
    tree = sorted(n for n in approved
                  if cells[n]["vt"] == "LVT"
                  and cells[n]["kind"] in ("buffer", "inverter", "clock_gate"))

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "approved.txt"), "w") as out:
        out.write("# cell  vt  nets\n")
        for name in approved:
            nets = "any" if cells[name]["clock_net"] else "data"
            out.write(f"{name:28s} {cells[name]['vt']:5s} {nets}\n")
    with open(os.path.join(args.out, "dont_use.txt"), "w") as out:
        out.write("\n".join(barred) + "\n")
    with open(os.path.join(args.out, "clock_cells.txt"), "w") as out:
        out.write("\n".join(tree) + "\n")
    with open(os.path.join(args.out, "cells.json"), "w") as out:
        json.dump(cells, out, indent=1, sort_keys=True)

    # Summary
    reasons = {}
    for name in barred:
        key = cells[name]["reason"]
        key = "AND-OR/OR-AND with more than six inputs" if key.startswith("AND-OR") else key
        reasons[key] = reasons.get(key, 0) + 1
    print(f"cells read      {len(cells)}")
    print(f"approved        {len(approved)}")
    for vt in FLAVOURS:
        count = sum(1 for n in approved if cells[n]["vt"] == vt)
        print(f"  {vt:13s} {count}")
    print(f"  data only     {sum(1 for n in approved if not cells[n]['clock_net'])}")
    print(f"barred          {len(barred)}")
    for key in sorted(reasons):
        print(f"  {key:40s} {reasons[key]}")
    print(f"clock tree      {len(tree)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
