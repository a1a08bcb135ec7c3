#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_shift_sim.py  Icarus shift test of every scan chain
# -----------------------------------------------------------------------------
import argparse
import random
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import four_state_sim

BENCH = Path("tests/scan_shift_tb.v")
TOP = "scan_shift_tb"
CHAINS = 16
ALTERNATING = 16
FLOP_DELAY_NS = "0.05"
SPOILED_CHAIN = 3
TIMEOUT_S = 1800


def stop(message, code=2):
    print(f"scan_shift: {message}")
    sys.exit(code)


# Kit model errors then carry this script's name and exit status
four_state_sim.stop = stop


def run(command, log, what):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT_S)
    except (OSError, subprocess.TimeoutExpired) as error:
        stop(f"{what} did not run: {error}")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print((result.stdout + result.stderr)[-3000:])
        stop(f"{what} failed with status {result.returncode}, see {log}")


# =============================================================================
# Netlist
# =============================================================================
def write_netlist(odb, out):
    if not odb.is_file():
        stop(f"no database at {odb}")
    netlist = out / f"{odb.stem}.v"
    script = out / "write_netlist.tcl"
    script.write_text(f"read_db {odb}\nwrite_verilog {netlist}\n")
    if netlist.exists():
        netlist.unlink()
    run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], out / "write_netlist.log", "openroad")
    if not netlist.is_file():
        stop(f"openroad wrote no {netlist}")
    return netlist


# The kit models exist for one threshold flavour only, so every cell is
# renamed to its _L twin. Tap and filler cells have no ports and no model.
def simulation_copy(text):
    text = re.sub(r"_ASAP7_75t_(R|SL)\b", "_ASAP7_75t_L", text)
    return re.sub(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\s*\);\n", "", text, flags=re.M)


def net_name(text):
    return text.strip().lstrip("\\").strip()


def read_instances(text):
    body = re.search(r"^module\s+eoib_slice\b.*?\);(.*)^endmodule", text, flags=re.S | re.M)
    if not body:
        stop("no module eoib_slice in the netlist")
    instances = {}
    for statement in body.group(1).split(";"):
        match = re.match(r"\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match or match.group(1) in ("input", "output", "inout", "wire", "assign"):
            continue
        pins = {pin: net_name(net) for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(3))}
        instances[net_name(match.group(2))] = (match.group(1), pins)
    return instances


# =============================================================================
# Chain order and polarity
# =============================================================================
def read_chains(path):
    if not path.is_file():
        stop(f"no chain file at {path}")
    chains = {}
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        header = re.match(r"^chain (\d+) (\w+) (\d+)$", line)
        if header:
            current = int(header.group(1))
            chains[current] = {"clock": header.group(2), "length": int(header.group(3)), "flops": []}
        elif line.strip() and current is not None:
            chains[current]["flops"].append(line.strip().replace("\\", ""))
        elif line.strip():
            stop(f"unparsed line {number} of {path}: {line}")
    if sorted(chains) != list(range(CHAINS)):
        stop(f"{path} holds chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    for chain, entry in chains.items():
        if len(entry["flops"]) != entry["length"] or entry["length"] == 0:
            stop(f"chain {chain} of {path} lists {len(entry['flops'])} flops against a count of {entry['length']}")
    return chains


OUTPUT_PINS = ("Y", "QN", "Q", "GCLK", "H", "L")


def drivers_of(instances):
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin in OUTPUT_PINS:
            if pin in pins and pins[pin]:
                drivers[pins[pin]] = (name, master, pin)
    return drivers


# Walks back from a net through buffers and inverters to the scan flop or
# port that feeds it, counting the inverters passed.
def trace_back(net, drivers, instances):
    inversions = 0
    for _ in range(64):
        if net not in drivers:
            return ("port", net), inversions
        name, master, pin = drivers[net]
        if master.startswith("SDFH") and pin == "QN":
            return ("flop", name), inversions
        if re.match(r"^(INV|CKINV)", master):
            inversions += 1
        elif not re.match(r"^(BUF|HB)", master):
            return ("cell", f"{master} {name}"), inversions
        net = instances[name][1].get("A", "")
    return ("cell", f"buffer loop at {net}"), inversions


def chain_structure(chains, instances):
    drivers = drivers_of(instances)
    polarity = {}
    findings = {}
    for chain, entry in chains.items():
        notes = []
        traced = True
        inverting = entry["length"]
        expected = ("port", f"scan_in[{chain}]")
        links = []
        for flop in entry["flops"]:
            if flop not in instances or not instances[flop][0].startswith("SDFH"):
                notes.append(f"{flop} is not a scan flop of the netlist")
                traced = False
                expected = ("flop", flop)
                continue
            links.append((f"SI of {flop}", instances[flop][1].get("SI", ""), expected))
            expected = ("flop", flop)
        out_net = f"scan_out[{chain}]"
        links.append((out_net, out_net, expected))

        for what, net, expected in links:
            source, inversions = trace_back(net, drivers, instances)
            inverting += inversions
            if source[0] == "cell":
                notes.append(f"{what} is driven through {source[1]}")
                traced = False
            elif source != expected:
                notes.append(f"{what} comes from {source[1]}, not {expected[1]}")
        polarity[chain] = inverting % 2 if traced else None
        findings[chain] = notes
    return polarity, findings


# =============================================================================
# Spoiled netlist
# =============================================================================
# The SI nets of two flops of one chain are swapped, which closes the part of
# the chain between them into a loop and shortens what remains.
def spoil(text, chains):
    flops = chains[SPOILED_CHAIN]["flops"]
    length = len(flops)
    first = length // 3
    second = 2 * length // 3
    statements = []
    for index in (first, second):
        pattern = r"^ \S+ \\?" + re.escape(flops[index]) + r" *\(.*?\);"
        match = re.search(pattern, text, flags=re.S | re.M)
        if not match:
            stop(f"no instance {flops[index]} in the netlist to spoil")
        statements.append(match)
    nets = []
    for match in statements:
        found = re.search(r"\.SI\(([^()]*)\)", match.group(0))
        if not found:
            stop("no SI connection found in the spoiled flops")
        nets.append(found.group(1))
    for match, net in sorted(zip(statements, reversed(nets)), key=lambda item: -item[0].start()):
        edited = re.sub(r"\.SI\([^()]*\)", lambda _: f".SI({net})", match.group(0))
        text = text[:match.start()] + edited + text[match.end():]
    print(f"scan_shift: spoiled chain {SPOILED_CHAIN}, SI of positions {first} and {second} swapped, "
          f"{first + length - second} flops left between its ports")
    return text


# =============================================================================
# Kit models
# =============================================================================
# Without their specify blocks the flops switch in zero time, so a flop whose
# clock passes more gates than its neighbour's can take the neighbour's new
# value. A small output delay on every sequential cell keeps the shift order
# independent of event order.
def make_models(out, macros):
    models = four_state_sim.make_models(out / "models", macros)
    for model in models:
        text = model.read_text()
        delayed = re.sub(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", rf"\1buf #{FLOP_DELAY_NS} (\2, \3);",
                         text, flags=re.M)
        if "SEQ" in model.name:
            if delayed == text:
                stop(f"no flop outputs found in {model}")
            model.write_text(delayed)
    return models


# =============================================================================
# Simulation
# =============================================================================
def make_patterns(chains, margin, seed):
    cycles = max(entry["length"] for entry in chains.values()) + margin
    bits = {}
    for chain in chains:
        generator = random.Random(seed * 1000 + chain)
        bits[chain] = [(k + chain) % 2 if k < ALTERNATING else generator.getrandbits(1) for k in range(cycles)]
    return cycles, bits


PATTERNS = {
    "shift":  re.compile(r"^SHIFT (\d+) ([01xz]{16})$"),
    "done":   re.compile(r"^SHIFT DONE (\d+)$"),
    "ram":    re.compile(r"^warning: ce_in=1, we_in is \w+, addr_in = \w+ in (\w+)$"),
    "finish": re.compile(r"^\S+:\d+: \$finish called at \d+ \(\w+\)$"),
}


def simulate(out, netlist, bits, cycles):
    macros = sorted(set(re.findall(r"^\s*(fakeram\w*)\s", netlist.read_text(), flags=re.M)))
    models = make_models(out, macros)
    if not BENCH.is_file():
        stop(f"missing bench {BENCH}")

    pattern_file = out / "patterns.hex"
    with pattern_file.open("w") as handle:
        for k in range(cycles):
            word = sum(bits[chain][k] << chain for chain in bits)
            handle.write(f"{word:04x}\n")

    image = out / "scan_shift.vvp"
    if image.exists():
        image.unlink()
    start = time.time()
    run(["iverilog", "-g2012", "-o", str(image), "-s", TOP] + [str(name) for name in models + [netlist, BENCH]],
        out / "compile.log", "iverilog")
    compiled = time.time()
    sim_log = out / "sim.log"
    run(["vvp", "-n", str(image), f"+patterns={pattern_file}", f"+cycles={cycles}"], sim_log, "vvp")
    print(f"scan_shift: compile {compiled - start:.0f} s, simulation {time.time() - compiled:.0f} s, {cycles} cycles")

    samples = {}
    done = []
    for number, line in enumerate(sim_log.read_text().splitlines(), 1):
        if not line.strip():
            continue
        for key, pattern in PATTERNS.items():
            match = pattern.match(line)
            if match:
                break
        else:
            stop(f"unparsed line {number} of {sim_log}: {line}")
        if key == "shift":
            samples[int(match.group(1))] = match.group(2)
        elif key == "done":
            done.append(int(match.group(1)))
    if done != [cycles] or sorted(samples) != list(range(cycles)):
        stop(f"{sim_log} does not hold {cycles} complete cycles")
    return [samples[k] for k in range(cycles)]


# =============================================================================
# Check
# =============================================================================
def observed(samples, chain):
    return [sample[15 - chain] for sample in samples]


# On a failure, the delay and sense at which the pattern does come out are
# looked for, so the report says how long the chain really is.
def seen_after(output, pattern):
    for delay in range(len(output) - ALTERNATING):
        for sense in (0, 1):
            if all(output[k] == str(pattern[k - delay] ^ sense) for k in range(delay, len(output))):
                return delay, sense
    return None


def check(chains, polarity, findings, samples, bits):
    results = {}
    for chain, entry in chains.items():
        length = entry["length"]
        output = observed(samples, chain)
        sense = polarity[chain]
        errors = None
        if sense is not None:
            errors = sum(output[k] != str(bits[chain][k - length] ^ sense) for k in range(length, len(output)))
        passed = errors == 0
        if passed:
            verdict = "pass"
        else:
            found = seen_after(output, bits[chain])
            if found:
                verdict = f"FAIL, pattern out after {found[0]} cycles, {'inverted' if found[1] else 'true'}"
            else:
                verdict = "FAIL, pattern never seen"
            if errors is not None:
                verdict += f", {errors} of {len(output) - length} bits wrong"
        sense_text = "?" if sense is None else ("inverted" if sense else "true")
        print(f"scan_shift: chain {chain:2d} {entry['clock']:7s} {length:4d} flops  {sense_text:8s}  {verdict}")
        for note in findings[chain][:5]:
            print(f"scan_shift:   netlist: {note}")
        if len(findings[chain]) > 5:
            print(f"scan_shift:   netlist: {len(findings[chain]) - 5} more differences from the chain file")
        results[chain] = passed
    return results


# =============================================================================
# Main
# =============================================================================
def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist (Icarus).")
    parser.add_argument("--odb", default="build/eoib_slice/3_place.odb", type=Path,
                        help="database to write the netlist from when no --netlist is given")
    parser.add_argument("--netlist", type=Path, help="flat netlist of eoib_slice")
    parser.add_argument("--chains", default="build/eoib_slice/scan_chains.txt", type=Path, help="chain order file")
    parser.add_argument("--out", default="build/eoib_slice/scan_shift", type=Path, help="work folder")
    parser.add_argument("--margin", default=64, type=int, help="cycles shifted beyond the longest chain")
    parser.add_argument("--seed", default=1, type=int, help="seed of the random part of the pattern")
    parser.add_argument("--spoiled", action="store_true",
                        help=f"swap two SI nets of chain {SPOILED_CHAIN} in a copy of the netlist; exits 1 only "
                             "when the shift catches it, and 0 otherwise, a tool error included")
    arguments = parser.parse_args()
    if arguments.margin < ALTERNATING:
        stop(f"a margin under {ALTERNATING} cycles checks too few bits of the longest chain")
    out = arguments.out
    out.mkdir(parents=True, exist_ok=True)

    def shift():
        chains = read_chains(arguments.chains)
        source = arguments.netlist or write_netlist(arguments.odb, out)
        if not source.is_file():
            stop(f"no netlist at {source}")
        text = simulation_copy(source.read_text())
        if arguments.spoiled:
            text = spoil(text, chains)
        netlist = out / "netlist_sim.v"
        netlist.write_text(text)

        polarity, findings = chain_structure(chains, read_instances(text))
        cycles, bits = make_patterns(chains, arguments.margin, arguments.seed)
        samples = simulate(out, netlist, bits, cycles)
        results = check(chains, polarity, findings, samples, bits)
        agreed = not any(findings.values())
        return results, agreed

    # The spoiled run is used behind '!', so only the expected failure may
    # give a nonzero status. A run that could not complete shows nothing.
    if arguments.spoiled:
        try:
            results, _ = shift()
        except SystemExit:
            print("scan_shift: the run on the spoiled netlist did not complete")
            sys.exit(0)
        caught = not results[SPOILED_CHAIN]
        print(f"scan_shift: spoiled chain {SPOILED_CHAIN} {'caught' if caught else 'NOT caught'}")
        sys.exit(1 if caught else 0)

    results, agreed = shift()
    failed = [chain for chain, passed in results.items() if not passed]
    if not agreed:
        print("scan_shift: FAIL, the netlist does not stitch the chains as the chain file lists them")
    if failed:
        print(f"scan_shift: FAIL, pattern lost in chain {' '.join(str(chain) for chain in failed)}")
    if failed or not agreed:
        sys.exit(1)
    print(f"scan_shift: PASS, {len(results)} chains shift their pattern out after exactly their length")
    sys.exit(0)


if __name__ == "__main__":
    main()
