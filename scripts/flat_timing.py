#!/usr/bin/env python3
"""Flat timing of sct_top in both modes at SS and FF, with a summary table."""

import argparse
import os
import re
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "flat_timing.tcl"
MODES = ("func", "shift")
CORNERS = ("ss", "ff")
DEVELOPMENT = "top parasitics: none (development run, not a sign-off figure)"

SLACK_KEYS = ("setup_wns", "setup_tns", "hold_wns", "hold_tns")
VERDICT_KEYS = ("setup_wns", "hold_wns", "crossing_setup_wns", "crossing_hold_wns",
                "tile_internal_setup_wns", "tile_internal_hold_wns")
NUMBER_KEYS = SLACK_KEYS + VERDICT_KEYS + (
    "endpoints", "tile_exceptions", "setup_violations", "hold_violations", "boundary_pins", "crossing_setup_paths",
    "crossing_hold_paths", "clock_clk_pins_without_arrival", "clock_ring_clk_pins_without_arrival")
CLOCK_KEYS = tuple(f"clock_{clock}_{area}_flop_{view}"
                   for clock in ("clk", "ring_clk") for area in ("tile", "top") for view in ("early", "late"))
ANNOTATION_KEYS = ("unannotated_top_drivers", "unannotated_tile_drivers",
                   "partial_top_drivers", "partial_tile_drivers")
REPORT_CONTENT = {
    "setup.rpt": r"slack \(", "hold.rpt": r"slack \(", "crossing_setup.rpt": r"slack \(",
    "crossing_hold.rpt": r"slack \(", "tile_internal_setup.rpt": r"slack \(", "tile_internal_hold.rpt": r"slack \(",
    "clock_skew.rpt": r"Clock ring_clk", "clock_latency.rpt": r"Clock ring_clk",
}
REPORTS = (*REPORT_CONTENT, "parasitics.rpt", "crossing_setup.tsv", "crossing_hold.tsv", "clock_pins.tsv",
           "clock_tree.tsv")


def arguments():
    build = ROOT / "build"
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", default=build / "sct_top" / "final.v", type=Path)
    parser.add_argument("--tile-netlist", default=build / "sct_tile" / "final.v", type=Path)
    parser.add_argument("--tile-spef", nargs="+", default=[build / "sct_tile" / "final.spef"], type=Path,
                        help="one SPEF for every tile instance, or 16 in instance order")
    parser.add_argument("--top-spef", default=str(build / "sct_top" / "final.spef"),
                        help="the top's SPEF, or 'none' for a development run that gives no verdict")
    parser.add_argument("--flat-spef", type=Path,
                        help="one SPEF from scripts/spef_stitch.py, read instead of the top's and the tiles'")
    parser.add_argument("--sdc", default=str(ROOT / "constraints" / "sct_top.{mode}.sdc"),
                        help="the top's SDC, {mode} standing for the mode")
    parser.add_argument("--tile-sdc", default=str(ROOT / "constraints" / "sct_tile.{mode}.sdc"),
                        help="the tile's SDC, whose exceptions on tile pins are applied to each instance")
    parser.add_argument("--out", default=build / "flat", type=Path)
    parser.add_argument("--jobs", default=2, type=int)
    parser.add_argument("--modes", nargs="+", default=list(MODES), choices=MODES)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
    parser.add_argument("--summarize", action="store_true",
                        help="judge the sessions already under --out again, without running sta")
    return parser.parse_args()


RUNNING = set()
STOPPED = []


def stop(signum, frame):
    STOPPED.append(signum)
    for process in list(RUNNING):
        process.terminate()
    sys.exit(f"flat_timing: stopped by signal {signum}")


def run_session(args, mode, corner):
    out = args.out / f"{mode}_{corner}"
    out.mkdir(parents=True, exist_ok=True)
    for stale in out.iterdir():
        stale.unlink()
    env = dict(os.environ, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_OUT=str(out),
               FLAT_TOP_NETLIST=str(args.top_netlist), FLAT_TILE_NETLIST=str(args.tile_netlist),
               FLAT_TILE_SPEF=" ".join(str(path) for path in args.tile_spef), FLAT_TOP_SPEF=str(args.top_spef),
               FLAT_SPEF=str(args.flat_spef or "none"), FLAT_SDC=args.sdc.format(mode=mode),
               FLAT_TILE_SDC=args.tile_sdc.format(mode=mode))
    # The flat run keeps the SDC's driving cells.
    env.pop("SDC_NO_DRIVER", None)
    start = time.monotonic()
    if STOPPED:
        return out, -1, 0.0
    with open(out / "sta.log", "w") as log:
        process = subprocess.Popen(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(SCRIPT)],
                                   stdout=log, stderr=subprocess.STDOUT, env=env, cwd=ROOT)
        RUNNING.add(process)
        code = process.wait()
        RUNNING.discard(process)
    return out, code, time.monotonic() - start


def recorded_session(args, mode, corner):
    out = args.out / f"{mode}_{corner}"
    log = out / "sta.log"
    match = re.search(r"^flat_timing: done in (\d+) s", log.read_text(errors="replace") if log.exists() else "",
                      re.MULTILINE)
    return out, 0, float(match.group(1)) if match else 0.0


def check_session(out, code, development):
    """The session's figures, and the problems that make it fail."""
    problems = []
    if code != 0:
        problems.append(f"sta exited with {code}")
    log = out / "sta.log"
    for line in log.read_text(errors="replace").splitlines() if log.exists() else []:
        if line.startswith("Error") or line.startswith("flat_timing: FAIL"):
            problems.append(line.strip())
    results = out / "results.tsv"
    if not results.exists():
        problems.append("no results.tsv")
    if problems:
        return {}, problems

    figures = {}
    for index, line in enumerate(results.read_text().splitlines(), 1):
        key, tab, value = line.partition("\t")
        if not tab:
            problems.append(f"results.tsv line {index} unparsed: {line!r}")
        figures[key] = value
    if figures.get("complete") != "yes":
        problems.append("session did not complete")
    if (figures.get("banner") == DEVELOPMENT) != development:
        problems.append(f"top parasitics in results do not match the request: {figures.get('banner')!r}")
    for key in NUMBER_KEYS:
        if number(figures, key) is None:
            problems.append(f"figure {key} missing or unparsed: {figures.get(key)!r}")
    for key in CLOCK_KEYS:
        fields = figures.get(key, "").split()
        if len(fields) != 5 or not fields[0].isdigit() or int(fields[0]) == 0:
            problems.append(f"clock figure {key} missing or empty: {figures.get(key)!r}")

    for name in REPORTS:
        path = out / name
        text = path.read_text(errors="replace") if path.exists() else ""
        if not text:
            problems.append(f"report {name} missing")
        elif "top parasitics:" not in text:
            problems.append(f"report {name} has no parasitics banner")
        elif name.endswith(".rpt") and name != "parasitics.rpt" and not re.search(REPORT_CONTENT[name], text):
            problems.append(f"report {name} holds no {REPORT_CONTENT[name]!r}")

    # Without the top's SPEF every top net is unannotated, which the banner already says.
    for key in ANNOTATION_KEYS:
        value = figures.get(key, "")
        if not value.isdigit():
            problems.append(f"figure {key} missing or unparsed: {value!r}")
        elif int(value) and not (development and key != "unannotated_tile_drivers"):
            problems.append(f"{value} drivers with loads but without full parasitics ({key}), see parasitics.rpt")
    return figures, problems


def number(figures, key):
    try:
        return float(figures[key])
    except (KeyError, ValueError):
        return None


def summary(args, sessions, development):
    lines = [
        "# Generated by scripts/flat_timing.py: flat OpenSTA timing of sct_top with 16 expanded tiles",
        f"# top netlist {args.top_netlist}, tile netlist {args.tile_netlist}",
    ]
    if args.flat_spef:
        lines.append(f"# top and tile SPEF stitched into {args.flat_spef}")
    else:
        lines.append(f"# tile SPEF {' '.join(sorted(set(str(path) for path in args.tile_spef)))}, "
                     f"top SPEF {args.top_spef}")
    if development:
        lines.append(f"# {DEVELOPMENT}")

    lines += ["", "Slack (ps) and endpoints", ""]
    rows = [("mode", "corner", "setup WNS", "setup TNS", "hold WNS", "hold TNS", "endpoints",
             "setup viol.", "hold viol.", "tile exc.", "time (s)")]
    for (mode, corner), (figures, problems, seconds) in sessions.items():
        rows.append((mode, corner, *(figures.get(key, "?") for key in SLACK_KEYS + (
            "endpoints", "setup_violations", "hold_violations", "tile_exceptions")), f"{seconds:.0f}"))
    lines += table(rows)

    lines += ["", "Paths inside one tile, and paths across a tile boundary (worst slack in ps, and path count)", ""]
    rows = [("mode", "corner", "tile setup", "tile hold", "across setup", "paths", "across hold", "paths")]
    for (mode, corner), (figures, problems, seconds) in sessions.items():
        rows.append((mode, corner, *(figures.get(key, "?") for key in (
            "tile_internal_setup_wns", "tile_internal_hold_wns", "crossing_setup_wns", "crossing_setup_paths",
            "crossing_hold_wns", "crossing_hold_paths"))))
    lines += table(rows)

    lines += ["", "Clock arrival at the register clock pins (ps); skew is max minus min, 'one tile' the worst tile", ""]
    rows = [("mode", "corner", "clock", "group", "view", "pins", "min", "max", "mean", "skew")]
    for (mode, corner), (figures, problems, seconds) in sessions.items():
        path = args.out / f"{mode}_{corner}" / "clock_tree.tsv"
        if problems and not path.exists():
            continue
        for line in path.read_text().splitlines()[3:]:
            rows.append((mode, corner, *line.split("\t")))
    lines += table(rows)
    lines += ["", "report_clock_skew is in MODE_CORNER/clock_skew.rpt and every pin in MODE_CORNER/clock_pins.tsv.",
              "'tile exc.' counts the tile SDC's exceptions on tile pins applied to each tile instance;",
              "MODE_CORNER/sta.log lists each of the tile SDC's exceptions and whether it was applied.", ""]

    for (mode, corner), (figures, problems, seconds) in sessions.items():
        for problem in problems:
            lines.append(f"{mode} {corner}: FAIL: {problem}")
    return lines


def table(rows):
    widths = [max(len(str(row[column])) for row in rows) for column in range(len(rows[0]))]
    text = ["  ".join(str(cell).rjust(width) for cell, width in zip(row, widths)) for row in rows]
    return [text[0], "  ".join("-" * width for width in widths), *text[1:]]


def main():
    args = arguments()
    development = args.top_spef == "none" and not args.flat_spef
    if len(args.tile_spef) not in (1, 16):
        print(f"flat_timing: FAIL: --tile-spef names {len(args.tile_spef)} files, not 1 or 16")
        return 1
    if args.flat_spef:
        parasitics = [args.flat_spef]
    else:
        parasitics = [*args.tile_spef, *([] if development else [Path(args.top_spef)])]
    missing = [path for path in (args.top_netlist, args.tile_netlist, *parasitics)
               if not path.is_file() or path.stat().st_size == 0]
    if missing:
        for path in missing:
            print(f"flat_timing: FAIL: missing input {path}")
        return 1
    if development:
        print(f"flat_timing: {DEVELOPMENT}")

    signal.signal(signal.SIGTERM, stop)
    signal.signal(signal.SIGINT, stop)
    args.out.mkdir(parents=True, exist_ok=True)
    pairs = [(mode, corner) for mode in args.modes for corner in args.corners]
    if args.summarize:
        runs = {pair: recorded_session(args, *pair) for pair in pairs}
    else:
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            runs = dict(zip(pairs, pool.map(lambda pair: run_session(args, *pair), pairs)))

    sessions = {}
    failed = False
    for pair, (out, code, seconds) in runs.items():
        figures, problems = check_session(out, code, development)
        for key in VERDICT_KEYS:
            value = number(figures, key)
            if value is not None and value < 0:
                problems.append(f"{key} {value} ps")
        sessions[pair] = (figures, problems, seconds)
        failed |= bool(problems)

    lines = summary(args, sessions, development)
    (args.out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failed:
        print("FLAT TIMING FAIL")
        return 1
    if development:
        print("FLAT TIMING: development run without top parasitics, no verdict")
        return 2
    print("FLAT TIMING PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
