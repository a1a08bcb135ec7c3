#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# readback.py  Hand-off views read back against the block's own timing
# ----------------------------------------------------------------------------
import argparse
import os
import subprocess
import sys

CORNERS = ["slow", "typical", "fast"]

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
    abstract = []
    for corner in args.corners:
        spef = os.path.join(args.final, f"eoib_slice.{SPEF_OF[corner]}.spef")
        block = session("block", corner, dict(common, ODB=odb, SPEF=spef), args.threads,
                        os.path.join(args.work, f"block_{corner}.log"))
        view = session("view", corner, common, args.threads,
                       os.path.join(args.work, f"view_{corner}.log"))
        for words in block + view:
            if len(words) == 6 and words[4] in ("setup", "hold", "clock_to_output_max",
                                                 "clock_to_output_min"):
                figures[(corner, words[3], words[4], words[2])] = float(words[5])
            elif words[2] == "view" and corner == args.corners[0]:
                abstract.append(" ".join(words[3:]))

    # =========================================================================
    # Table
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
    return 0


if __name__ == "__main__":
    sys.exit(main())
