#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# four_state_sim.py  Icarus check of control outputs after reset
# -----------------------------------------------------------------------------
import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

BENCH = Path("tests/four_state_tb.v")
TOP = "four_state_tb"
SPOILED_FILE = "stream_egress.v"
TIMEOUT_S = 600


def stop(message, code=2):
    print(f"four_state: {message}")
    sys.exit(code)


# =============================================================================
# Kit models
# =============================================================================
def strip_specify(text):
    return re.sub(r"^\s*specify\b.*?^\s*endspecify\b[^\n]*\n", "", text, flags=re.S | re.M)


# The timing checks are what drive the delayed_ nets of a cell, so once the
# specify blocks are gone each one is tied to its pin.
def tie_delayed_nets(text):
    def per_module(match):
        body = match.group(0)
        names = []
        for declaration in re.findall(r"^\s*wire\s+([^;]*delayed_[^;]*);", body, flags=re.M):
            for name in re.findall(r"\bdelayed_(\w+)", declaration):
                if name not in names:
                    names.append(name)
        ties = "".join(f"\tassign delayed_{name} = {name};\n" for name in names)
        return body.replace("endmodule", ties + "endmodule", 1)

    return re.sub(r"^module\b.*?^endmodule\b", per_module, text, flags=re.S | re.M)


def make_models(models, macros):
    platform = Path(os.environ.get("FLOW_HOME", "")) / "platforms" / "asap7" / "verilog"
    if "FLOW_HOME" not in os.environ or not platform.is_dir():
        stop(f"no kit models: FLOW_HOME is unset or {platform} is missing")
    models.mkdir(parents=True, exist_ok=True)
    written = []

    # Standard cells, _R renamed to _L
    cells = sorted((platform / "stdcell").glob("asap7sc7p5t_*.v"))
    if not cells:
        stop(f"no standard cell models in {platform / 'stdcell'}")
    for source in cells:
        text = tie_delayed_nets(strip_specify(source.read_text()))
        text = re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_L", text)
        target = models / (source.stem + "_L.v")
        target.write_text(text)
        written.append(target)

    # SRAM macros
    # The kit model ORs a write into the old word, so writes of zeros never
    # clear an unknown word. The copy stores the written word, as a bank does.
    for macro in macros:
        source = platform / f"{macro}.v"
        if not source.is_file():
            stop(f"no model of macro {macro} at {source}")
        text = strip_specify(source.read_text())
        fixed = text.replace("mem[addr_in] <= (wd_in) | (mem[addr_in]);", "mem[addr_in] <= wd_in;")
        if fixed == text:
            stop(f"the write of {source} is not the one expected, the copy would OR its writes")
        target = models / source.name
        target.write_text(fixed)
        written.append(target)
    return written


# =============================================================================
# Spoiled design
# =============================================================================
def spoil(directory):
    source = Path("rtl") / SPOILED_FILE
    text = source.read_text()
    reset = re.search(r"if \(rst\) begin\n(.*?)end else begin", text, flags=re.S)
    if not reset:
        stop(f"no reset branch found in {source}")
    branch = reset.group(1)
    spoiled_branch = re.sub(r"^\s*tvalid\s*<=\s*1'b0;\n", "", branch, flags=re.M)
    if spoiled_branch == branch:
        stop(f"no reset of tvalid found in {source}")
    directory.mkdir(parents=True, exist_ok=True)
    target = directory / SPOILED_FILE
    target.write_text(text.replace(branch, spoiled_branch, 1))
    return target


# In a netlist the egress tvalid flop takes its own output as next state, so
# no reset reaches it.
SPOILED_FLOP = "u_eth_tx.tvalid"


def spoil_netlist(netlist, directory):
    if not netlist.is_file():
        stop(f"no netlist at {netlist}")
    text = netlist.read_text()
    pattern = r"^ \S+ \\?" + re.escape(SPOILED_FLOP) + r"\$\S* *\(.*?\);"
    match = re.search(pattern, text, flags=re.S | re.M)
    if not match:
        stop(f"no flop {SPOILED_FLOP} in {netlist}")
    output = re.search(r"\.QN\(([^()]*)\)", match.group(0))
    if not output or not re.search(r"\.D\([^()]*\)", match.group(0)):
        stop(f"{SPOILED_FLOP} in {netlist} has no D and QN connections")
    edited = re.sub(r"\.D\([^()]*\)", lambda _: f".D({output.group(1)})", match.group(0))
    directory.mkdir(parents=True, exist_ok=True)
    target = directory / "spoiled_netlist.v"
    target.write_text(text[:match.start()] + edited + text[match.end():])
    return target


# =============================================================================
# Gate netlist
# =============================================================================
# The kit models exist for one threshold flavour only, so every cell is
# renamed to its _L twin. Tap and filler cells have no ports and no model.
def netlist_copy(netlist, out):
    if not netlist.is_file():
        stop(f"no netlist at {netlist}")
    text = netlist.read_text()
    if not re.search(r"^module\s+eoib_slice\b", text, flags=re.M):
        stop(f"no module eoib_slice in {netlist}")
    text = re.sub(r"_ASAP7_75t_(R|SL)\b", "_ASAP7_75t_L", text)
    text = re.sub(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\s*\);\n", "", text, flags=re.M)
    out.mkdir(parents=True, exist_ok=True)
    copy = out / "netlist_sim.v"
    copy.write_text(text)
    macros = sorted(set(re.findall(r"^\s*(fakeram\w*)\s", text, flags=re.M)))
    return copy, macros


# =============================================================================
# Simulation
# =============================================================================
def simulate(out, replacements, netlist=None):
    design = json.loads(Path("design.json").read_text())
    if netlist is None:
        files = [Path(name) for name in design["files"]]
        for replacement in replacements:
            matches = [i for i, name in enumerate(files) if name.name == replacement.name]
            if len(matches) != 1 or not replacement.is_file():
                stop(f"{replacement} replaces no design file")
            files[matches[0]] = replacement
        macros = design["macros"]
        includes = [f"-I{name}" for name in design["inc"]]
    else:
        copy, macros = netlist_copy(netlist, out)
        files = [copy]
        includes = []
    for name in files + [BENCH]:
        if not name.is_file():
            stop(f"missing source {name}")

    models = make_models(out / "models", macros)
    image = out / "four_state.vvp"
    compile_log = out / "compile.log"
    sim_log = out / "sim.log"

    command = ["iverilog", "-g2012", "-o", str(image), "-s", TOP] + includes + \
              [str(name) for name in models + files + [BENCH]]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT_S)
    except (OSError, subprocess.TimeoutExpired) as error:
        stop(f"iverilog did not run: {error}")
    compile_log.write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not image.is_file():
        print((result.stdout + result.stderr)[-3000:])
        stop(f"iverilog failed with status {result.returncode}, see {compile_log}")

    try:
        result = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=TIMEOUT_S)
    except (OSError, subprocess.TimeoutExpired) as error:
        stop(f"vvp did not finish: {error}")
    sim_log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        stop(f"vvp failed with status {result.returncode}, see {sim_log}")
    return read_log(sim_log)


# Every line of the log must be one of these, or the run does not count.
PATTERNS = {
    "pass":    re.compile(r"^FOUR-STATE PASS (\d+) cycles checked$"),
    "fail":    re.compile(r"^FOUR-STATE FAIL (\d+) unknown findings in (\d+) cycles checked$"),
    "unknown": re.compile(r"^FOUR-STATE UNKNOWN (\w+) = ([01xz]+) at ([\d.]+) ns$"),
    "ram":     re.compile(r"^warning: ce_in=1, we_in is \w+, addr_in = \w+ in (\w+)$"),
    "finish":  re.compile(r"^\S+:\d+: \$finish called at \d+ \(\w+\)$"),
}


def read_log(log):
    found = {key: [] for key in PATTERNS}
    for number, line in enumerate(log.read_text().splitlines(), 1):
        if not line.strip():
            continue
        for key, pattern in PATTERNS.items():
            match = pattern.match(line)
            if match:
                found[key].append(match.groups())
                break
        else:
            stop(f"unparsed line {number} of {log}: {line}")
    if len(found["pass"]) + len(found["fail"]) != 1 or len(found["finish"]) != 1:
        stop(f"no verdict in {log}")
    return found


# In a netlist scan_out is the last flop of each chain, a data flop that no
# reset clears, while the RTL ties it low; a netlist run leaves it out.
NETLIST_UNJUDGED = ("scan_out",)


def report(found, unjudged=()):
    signals = {}
    for name, value, time in found["unknown"]:
        signals.setdefault(name, []).append(float(time))
    for name, times in signals.items():
        note = ", not judged in a netlist" if name in unjudged else ""
        print(f"four_state: {name} unknown in {len(times)} cycles, first at {times[0]:.1f} ns{note}")
    for (macro,) in sorted(set(found["ram"])):
        print(f"four_state: note: {macro} saw an unknown write enable or address before reset had acted")
    judged = [name for name in signals if name not in unjudged]
    if found["pass"]:
        cycles = found["pass"][0][0]
    else:
        cycles = found["fail"][0][1]
    if (found["pass"] or unjudged) and not judged:
        print(f"four_state: PASS, no control output unknown in {cycles} cycles after reset")
        return True
    print("four_state: FAIL, control outputs unknown after reset")
    return False


# =============================================================================
# Main
# =============================================================================
def main():
    parser = argparse.ArgumentParser(description="No control output is unknown after reset (Icarus, four states).")
    parser.add_argument("--out", default="build/eoib_slice/four_state", help="work folder")
    parser.add_argument("--replace", action="append", default=[], type=Path,
                        help="a copy of an RTL file to simulate in place of the file of that name")
    parser.add_argument("--netlist", type=Path,
                        help="flat gate netlist of eoib_slice to simulate with the kit models instead of the RTL")
    parser.add_argument("--spoiled", action="store_true",
                        help=f"run on a copy of {SPOILED_FILE} without its tvalid reset (with --netlist, on a copy "
                             f"of the netlist whose {SPOILED_FLOP} flop holds its own output); exits 1 only when "
                             "the check finds that, and 0 otherwise, a tool error included")
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    # The spoiled run is used behind '!', so only the expected failure may
    # give a nonzero status. A run that could not complete shows nothing.
    if arguments.netlist and arguments.replace:
        stop("--replace works on the RTL, not with --netlist")
    unjudged = NETLIST_UNJUDGED if arguments.netlist else ()

    if arguments.spoiled:
        what = SPOILED_FLOP if arguments.netlist else SPOILED_FILE
        try:
            if arguments.netlist:
                found = simulate(out / "spoiled", [], spoil_netlist(arguments.netlist, out / "spoiled"))
            else:
                copy = spoil(out / "spoiled")
                found = simulate(out / "spoiled", arguments.replace + [copy])
        except SystemExit:
            print(f"four_state: the run on the spoiled {what} did not complete")
            sys.exit(0)
        passed = report(found, unjudged)
        caught = not passed and any(name in ("eth_tx_tvalid", "ib_tx_tvalid") for name, _, _ in found["unknown"])
        print(f"four_state: spoiled {what} {'caught' if caught else 'NOT caught'}")
        sys.exit(1 if caught else 0)

    sys.exit(0 if report(simulate(out, arguments.replace, arguments.netlist), unjudged) else 1)


if __name__ == "__main__":
    main()
