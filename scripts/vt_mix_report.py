#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# vt_mix_report.py  Cell-list check of every netlist, Vt mix at sign-off
# ----------------------------------------------------------------------------
import argparse
import contextlib
import io
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_cells  # noqa: E402

MAX_SLVT_PERCENT = check_cells.MAX_SLVT_PERCENT
VTS = ("LVT", "RVT", "SLVT")

# Netlists in the order the build writes them
STAGES = [
    ("synth", "synth/1_synth.v"),
    ("cts", "4_cts.odb"),
    ("route", "5_route.odb"),
    ("final", "final/eoib_slice.odb"),
    ("eco", "7_eco.odb"),
    ("eco_final", "8_eco_final.odb"),
    ("eco_port", "9_eco_port.odb"),
]


def run_check(label, path, cells, report):
    """check_cells.py on one netlist, with the clock trace kept for the mix."""
    kind = "--netlist" if path.endswith(".v") else "--odb"
    captured = {}
    trace = check_cells.trace_clocks

    def keep_trace(design, known):
        on_clock = trace(design, known)
        captured.update(design=design, cells=known, on_clock=on_clock)
        return on_clock

    output = io.StringIO()
    argv = sys.argv
    check_cells.trace_clocks = keep_trace
    sys.argv = ["check_cells.py", kind, path, "--cells", cells, "--report", report]
    try:
        with contextlib.redirect_stdout(output):
            status = check_cells.main()
    finally:
        sys.argv = argv
        check_cells.trace_clocks = trace
    return status, output.getvalue(), captured


def eco_passed_through(block_dir):
    log = os.path.join(block_dir, "logs", "7_eco.log")
    if not os.path.exists(log):
        return False
    with open(log) as text:
        return any(line.startswith("ECO: nothing to fix") for line in text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block-dir", default="build/eoib_slice")
    parser.add_argument("--cells", default="build/cells/cells.json")
    parser.add_argument("--out", default="build/eoib_slice/reports/cells_vt.rpt")
    parser.add_argument("--netlist", action="append", default=[], metavar="LABEL=PATH",
                        help="check these netlists instead of the build's")
    parser.add_argument("--signoff", default="final",
                        help="label of the netlist whose Vt mix is reported")
    args = parser.parse_args()

    if args.netlist:
        stages = []
        for item in args.netlist:
            label, _, path = item.partition("=")
            if not path:
                parser.error(f"--netlist {item}: give LABEL=PATH")
            stages.append((label, path, path))
    else:
        stages = [(label, os.path.join(args.block_dir, name), name) for label, name in STAGES]

    out_dir = os.path.dirname(os.path.abspath(args.out))
    os.makedirs(out_dir, exist_ok=True)
    failed = False
    rows = []
    signoff = None

    # =========================================================================
    # Approved-cell check
    # =========================================================================
    for label, path, shown in stages:
        if not os.path.exists(path):
            if label == "eco" and eco_passed_through(args.block_dir):
                rows.append((label, shown, "-", "absent, the ECO passed the database through"))
                continue
            rows.append((label, shown, "-", "FAIL (missing)"))
            failed = True
            continue
        report = os.path.join(out_dir, f"cells_{label}.rpt")
        status, text, captured = run_check(label, path, args.cells, report)
        count = re.search(r"^instances\s+(\d+)", text, re.M)
        reasons = re.findall(r"^FAIL: (.*)$", text, re.M)
        if status == 0 and "CELL CHECK PASS" in text:
            result = "PASS"
        else:
            result = "FAIL (" + "; ".join(reasons or ["check did not run"]) + ")"
            failed = True
        rows.append((label, shown, count.group(1) if count else "-", result))
        if label == args.signoff:
            signoff = (shown, status, text, captured)

    lines = ["Approved-cell check and Vt mix of eoib_slice", ""]
    lines.append(f"Cell list: {args.cells}, derived by scripts/approved_cells.py "
                 "from the installed libraries")
    lines.append("")
    if not args.netlist:
        lines.append(f"Netlists under {args.block_dir}")
    lines.append(f"{'netlist':8s} {'file':24s} {'instances':>10s}  result")
    for label, shown, count, result in rows:
        lines.append(f"{label:8s} {shown:24s} {count:>10s}  {result}")
    lines.append("")

    # =========================================================================
    # Vt mix at sign-off
    # =========================================================================
    if signoff is None or not signoff[3]:
        lines.append(f"Vt mix: FAIL, the {args.signoff} netlist was not read")
        failed = True
    else:
        path, status, text, captured = signoff
        mix = {vt: (int(count), float(share)) for vt, count, share in
               re.findall(r"^\s+(LVT|RVT|SLVT)\s+(\d+)\s+([\d.]+) %", text, re.M)}
        if set(mix) != set(VTS):
            lines.append(f"Vt mix: FAIL, the check of {path} gave no mix")
            failed = True
        else:
            standard = sum(count for count, _ in mix.values())
            lines.append(f"Vt mix at sign-off ({path}), {standard} standard cells")
            lines.append(f"{'Vt':6s} {'cells':>8s} {'share':>8s}")
            for vt in VTS:
                lines.append(f"{vt:6s} {mix[vt][0]:8d} {mix[vt][1]:7.1f} %")
            slvt = 100.0 * mix["SLVT"][0] / standard if standard else 0.0
            verdict = "PASS" if slvt <= MAX_SLVT_PERCENT else "FAIL"
            failed = failed or verdict == "FAIL"
            lines.append(f"SLVT share {slvt:.1f} % against at most {MAX_SLVT_PERCENT:.0f} %: {verdict}")
            lines.append("")

            design, cells, on_clock = captured["design"], captured["cells"], captured["on_clock"]
            by_vt = Counter()
            for instance in on_clock:
                info = cells.get(design.instances[instance])
                by_vt[info["vt"] if info and info["vt"] else "macro"] += 1
            lines.append(f"Cells on clock nets, {len(on_clock)} (buffers, gates, "
                         "register and macro clock pins)")
            for vt in VTS + ("macro",):
                lines.append(f"{vt:6s} {by_vt[vt]:8d}")
            if by_vt["SLVT"]:
                failed = True
                lines.append("SLVT on a clock net: FAIL")
    lines.append("")
    lines.append(f"Full reports: {out_dir}/cells_<netlist>.rpt")
    lines.append("REPORT FAIL" if failed else "REPORT PASS")

    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as out:
        out.write(text)
    sys.stdout.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
