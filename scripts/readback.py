#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# readback.py  Hand-off views read back against the block's own timing
# ----------------------------------------------------------------------------
import argparse
import os
import subprocess
import sys

from early_view import GROUPS, output_group, read_model

CORNERS = ["slow", "typical", "fast"]

# The hold model may give an output change no later than the block's own
# plus LATE_TOLERANCE, and no earlier than its own less EARLY_TOLERANCE.
LATE_TOLERANCE = 0.5
EARLY_TOLERANCE = 5.0

# Named in the table besides the latest of each group
NAMED_OUTPUTS = ["ib_tx_tvalid", "ib_tx_tdata[0]", "eth_tx_tvalid", "eth_tx_tdata[0]",
                 "eth_rx_tready", "ib_rx_tready", "scan_out[0]", "scan_out[15]"]
SPOILED_OUTPUT = ("eth_rx_tready", "fall")

# The kit has one extraction corner; the typical view takes the slow file.
SPEF_OF = {"slow": "slow", "typical": "slow", "fast": "fast"}


def session(side, corner, environment, threads, log):
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(threads),
               "scripts/readback.tcl"]
    env = dict(os.environ, SIDE=side, CORNER=corner, NUM_THREADS=str(threads), **environment)
    with open(log, "w") as out:
        result = subprocess.run(command, env=env, stdout=out, stderr=subprocess.STDOUT,
                                timeout=3600)
    with open(log) as text:
        lines = [line.split() for line in text if line.startswith("readback ")]
    if result.returncode != 0:
        raise SystemExit(f"readback: the {side} session at {corner} failed, see {log}")
    return lines


def spoil(corner, views, work):
    """A copy of the hold model with one table 2 tolerances too late"""
    source = os.path.join(views, f"eoib_slice_{corner}_early.lib")
    lines, outputs = read_model(source)
    port, edge = SPOILED_OUTPUT
    table = [arc for arc in outputs[port]["arcs"] if arc["timing_type"] == "rising_edge"][0]
    table = table["tables"][edge]
    values = ",".join(f"{value + 2 * LATE_TOLERANCE:.5f}" for value in table["values"])
    lines[table["line"]] = f'{table["indent"]}values("{values}");'
    spoiled = os.path.join(work, f"spoiled_{corner}_early.lib")
    with open(spoiled, "w") as handle:
        handle.write("\n".join(lines))
    return spoiled


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--final", default="build/eoib_slice/final",
                        help="folder of the final database and its SPEF files")
    parser.add_argument("--views", default="build/eoib_slice/views")
    parser.add_argument("--work", default="build/eoib_slice/readback")
    parser.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS)
    parser.add_argument("--inputs", default="eth_rx_tvalid")
    parser.add_argument("--outputs", default="ib_tx_tvalid")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--spoiled", action="store_true",
                        help=f"read a hold model whose {' '.join(SPOILED_OUTPUT)} table is "
                             f"{2 * LATE_TOLERANCE} ps late")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    common = {"VIEWS": os.path.abspath(args.views), "WORK": os.path.abspath(args.work),
              "INPUTS": args.inputs, "OUTPUTS": args.outputs,
              "PLATFORM_DIR": os.environ.get("PLATFORM_DIR", os.path.join(
                  os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))}
    odb = os.path.join(args.final, "eoib_slice.odb")
    for path in [odb, args.views]:
        if not os.path.exists(path):
            raise SystemExit(f"readback: {path} is missing")

    figures = {}
    outputs = {}
    abstract = []
    derates = {}
    for corner in args.corners:
        early = {}
        if args.spoiled:
            early["EARLY_LIB"] = spoil(corner, args.views, os.path.abspath(args.work))
        spef = os.path.join(args.final, f"eoib_slice.{SPEF_OF[corner]}.spef")
        lines = session("block", corner, dict(common, ODB=odb, SPEF=spef), args.threads,
                        os.path.join(args.work, f"block_{corner}.log"))
        lines += session("view", corner, common, args.threads,
                         os.path.join(args.work, f"view_{corner}.log"))
        lines += session("early", corner, dict(common, **early), args.threads,
                         os.path.join(args.work, f"early_{corner}.log"))
        for words in lines:
            if len(words) == 6 and words[4] in ("setup", "hold", "clock_to_output_max",
                                                 "clock_to_output_min"):
                figures[(corner, words[3], words[4], words[2])] = float(words[5])
            elif len(words) == 6 and words[4].split("_")[0] in ("earliest", "latest"):
                outputs[(corner, words[2], words[3], words[4])] = float(words[5])
            elif len(words) == 6 and words[3] == "derate":
                derates[(corner, words[2])] = float(words[5])
            elif words[2] == "view" and corner == args.corners[0]:
                abstract.append(" ".join(words[3:]))
            elif words[2] not in ("view", "early"):
                raise SystemExit(f"readback: unread line: {' '.join(words)}")

    # =========================================================================
    # Late view
    # =========================================================================
    print(f"Views {args.views} against {odb}")
    for line in abstract:
        print(f"  abstract: {line}")
    print()
    print(f"{'corner':8s} {'port':16s} {'figure':20s} {'block (ps)':>11s} {'view (ps)':>10s} "
          f"{'difference':>11s}")
    missing = 0
    keys = sorted({key[:3] for key in figures},
                  key=lambda key: (CORNERS.index(key[0]), key[1], key[2]))
    for corner, port, figure in keys:
        block = figures.get((corner, port, figure, "block"))
        view = figures.get((corner, port, figure, "view"))
        if block is None or view is None:
            missing += 1
            print(f"{corner:8s} {port:16s} {figure:20s} {'missing':>11s}")
            continue
        print(f"{corner:8s} {port:16s} {figure:20s} {block:11.1f} {view:10.1f} "
              f"{view - block:11.1f}")
    expected = len(args.corners) * 2 * (len(args.inputs.split()) + len(args.outputs.split()))
    if missing or len(keys) != expected:
        raise SystemExit(f"readback: {expected - len(keys) + missing} figures missing")

    # =========================================================================
    # Hold model
    # =========================================================================
    # Both models are read with the block's early derate, as the chip's
    # derates apply to their arcs.
    ports = sorted({key[2] for key in outputs if key[1] == "block"})
    misses = []
    print()
    print("Earliest output change at 5 fF from the clk pin (ps). Early and late are the hold "
          "model and the")
    print("corner's model, read with the block's early derate. Bare is the hold model without it.")
    print(f"{'corner':8s} {'group':7s} {'port':18s} {'edge':5s} {'block':>8s} {'early':>8s} "
          f"{'diff':>7s} {'late':>8s} {'diff':>7s} {'bare':>8s}")
    extremes = []
    for corner in args.corners:
        for side in ("view", "early"):
            if (corner, side) not in derates:
                raise SystemExit(f"readback: no derate read on the {side} side at {corner}")
        for side in ("early_derated", "view_derated", "early"):
            if {key[2] for key in outputs if key[:2] == (corner, side)} != set(ports):
                raise SystemExit(f"readback: the {side} side at {corner} has other outputs "
                                 f"than the block")
        rows = {}
        for port in ports:
            for edge in ("rise", "fall"):
                figure = f"earliest_{edge}"
                values = [outputs.get((corner, side, port, figure))
                          for side in ("block", "early_derated", "view_derated", "early")]
                if None in values:
                    raise SystemExit(f"readback: {corner} {port} {edge}: a side has no figure")
                block, early, late, bare = values
                difference = early - block
                if difference > LATE_TOLERANCE:
                    misses.append(f"{corner} {port} {edge}: {difference:+.2f} ps later than the block")
                elif difference < -EARLY_TOLERANCE:
                    misses.append(f"{corner} {port} {edge}: {difference:+.2f} ps earlier than the block")
                rows[(port, edge)] = (output_group(port), block, early, late, bare, difference)
                extremes.append((difference, f"{corner} {port} {edge}"))
        for group, _ in GROUPS:
            members = [key for key, row in rows.items() if row[0] == group]
            if not members:
                raise SystemExit(f"readback: no output of group {group} at {corner}")
            latest = max(members, key=lambda key: rows[key][5])
            shown = [key for key in members if key[0] in NAMED_OUTPUTS and key != latest] + [latest]
            for port, edge in shown:
                _, block, early, late, bare, difference = rows[(port, edge)]
                label = port + (" *" if (port, edge) == latest else "")
                print(f"{corner:8s} {group:7s} {label:18s} {edge:5s} {block:8.1f} {early:8.1f} "
                      f"{difference:+7.2f} {late:8.1f} {late - block:+7.1f} {bare:8.1f}")
    print("* the output of its group whose earliest change the hold model gives latest "
          "against the block")
    print(f"Compared: {len(ports)} outputs, both edges, at {len(args.corners)} corners; "
          f"limits +{LATE_TOLERANCE} ps later and -{EARLY_TOLERANCE} ps earlier")
    latest, earliest = max(extremes), min(extremes)
    print(f"Hold model against the block: at most {latest[0]:+.3f} ps ({latest[1]}), "
          f"at least {earliest[0]:+.3f} ps ({earliest[1]})")
    if misses:
        for miss in misses:
            print(f"  miss: {miss}")
        raise SystemExit(f"readback: {len(misses)} of {len(extremes)} earliest output changes "
                         f"miss the limits")
    print("readback: the hold model gives every earliest output change within the limits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
