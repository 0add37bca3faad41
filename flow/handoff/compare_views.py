#!/usr/bin/env python3
"""Compare the port arcs of the array's Liberty views with flat timing of the same ports, one corner a session.

With a hold view, the view side reads the late view with read_liberty -max and the hold view with -min."""

import argparse
import math
import os
import re
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).with_name("compare_views.tcl")
CORNERS = ("slow", "typical", "fast")
SHOWN = 5
PORT_LINE = re.compile(r"^(PORT|DERATED) (\S+) (\S+) (\S+) (\S+)$")
PROBLEM = re.compile(r"^(Error|\[ERROR)|^FAIL |^Warning \d+: .*(not found|no valid|ignored|black box|unknown)")


def write_harness(netlist, harness):
    """A module with the top's ports that holds one instance of the view. The top module and the view's cell are
    pea_array in the release and in pea_array_compact alike."""
    text = Path(netlist).read_text()
    header = re.search(r"^module pea_array \((.*?)\);\n(.*?)\n(?! (input|output|inout) )", text, re.S | re.M)
    if not header:
        raise RuntimeError(f"no port list of pea_array in {netlist}")
    ports = [name.strip() for name in header.group(1).split(",")]
    declarations = header.group(2)
    connections = ",\n    ".join(f".{name}({name})" for name in ports)
    harness.write_text(f"// written by flow/handoff/compare_views.py from {Path(netlist).name}\n"
                       f"module pea_array_harness ({', '.join(ports)});\n{declarations}\n\n"
                       f"  pea_array view (\n    {connections});\nendmodule\n")
    return len(ports)


def parse_slack(text):
    if text in ("INF", "-INF", "inf", "-inf"):
        return math.inf if not text.startswith("-") else -math.inf
    return float(text)


def run_session(options, side, corner, liberty, hold_liberty):
    stem = f"{side}_{corner}"
    environment = dict(os.environ, COMPARE_SIDE=side, COMPARE_CORNER=corner, COMPARE_LIBERTY=str(liberty),
                       COMPARE_HOLD_LIBERTY=str(hold_liberty or ""),
                       COMPARE_HARNESS=str(options.out / "pea_array_harness.v"),
                       COMPARE_TOP_NETLIST=options.top_netlist, COMPARE_TOP_SPEF=options.top_spef,
                       COMPARE_TILE_NETLIST=options.tile_netlist, COMPARE_TILE_SPEF=options.tile_spef)
    command = ["sta", "-no_splash", "-no_init", "-threads", str(options.threads), "-exit", str(SCRIPT)]
    print(f"{corner}: {side} session", flush=True)
    try:
        result = subprocess.run(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=options.timeout)
    except FileNotFoundError:
        return None, ["sta is not installed"]
    except subprocess.TimeoutExpired:
        return None, [f"the {side} session at {corner} timed out after {options.timeout} s"]
    (options.out / f"{stem}.log").write_text(result.stdout)

    slacks = {}
    problems = []
    done = False
    for line in result.stdout.splitlines():
        match = PORT_LINE.match(line)
        if match:
            label, clock, port, setup, hold = match.groups()
            try:
                slacks[(label, clock, port)] = (parse_slack(setup), parse_slack(hold))
            except ValueError:
                problems.append(f"unreadable line in the {side} session at {corner}: {line}")
        elif line == f"DONE {side} {corner}":
            done = True
        elif line.startswith(("PORT", "DERATED")):
            problems.append(f"unreadable line in the {side} session at {corner}: {line}")
        elif PROBLEM.search(line):
            problems.append(f"{line.strip()} ({side} at {corner})")
    if result.returncode != 0:
        problems.append(f"sta exited with {result.returncode} in the {side} session at {corner}")
    if not done:
        problems.append(f"the {side} session at {corner} did not finish")
    if not any(key[0] == "PORT" for key in slacks):
        problems.append(f"the {side} session at {corner} timed no port")
    return slacks, problems


def compare(corner, flat, view, tolerance, report):
    """Rows where the view gives more slack than flat timing by more than the tolerance, and other mismatches."""
    failures = []
    rows = []
    flat_keys = {key[1:] for key in flat if key[0] == "PORT"}
    view_keys = {key[1:] for key in view if key[0] == "PORT"}
    for clock, port in sorted(flat_keys ^ view_keys):
        failures.append(f"port {port} against {clock} is timed on one side only at {corner}")
    worst = {"setup": -math.inf, "hold": -math.inf}
    derated_loss = {"setup": -math.inf, "hold": -math.inf}
    pessimistic = 0
    optimistic = []
    for clock, port in sorted(flat_keys & view_keys):
        flat_slacks = flat[("PORT", clock, port)]
        view_slacks = view[("PORT", clock, port)]
        derated = flat.get(("DERATED", clock, port))
        for index, check in enumerate(("setup", "hold")):
            flat_slack = flat_slacks[index]
            view_slack = view_slacks[index]
            if math.isinf(flat_slack) and math.isinf(view_slack):
                continue
            if math.isinf(view_slack):
                failures.append(f"{check} of {port} against {clock} at {corner}: flat timing has a path, "
                                f"the view has no arc")
                continue
            if math.isinf(flat_slack):
                pessimistic += 1
                rows.append((check, clock, port, flat_slack, view_slack, -math.inf, None))
                continue
            excess = view_slack - flat_slack
            worst[check] = max(worst[check], excess)
            loss = None
            if derated is not None and not math.isinf(derated[index]):
                loss = view_slack - derated[index]
                derated_loss[check] = max(derated_loss[check], loss)
            rows.append((check, clock, port, flat_slack, view_slack, excess, loss))
            if excess > tolerance:
                optimistic.append((excess, check, clock, port, view_slack, flat_slack))

    rows.sort(key=lambda row: -row[5])
    with report.open("w") as file:
        file.write(f"corner {corner}: view slack against flat slack at each port, ideal clock port, no driving cell, "
                   f"no derates or uncertainty, 10 fF on outputs\n")
        file.write("excess is view minus flat (above the tolerance the view is optimistic); ocv_loss is view minus "
                   "flat with the SDC's derates\n\n")
        file.write(f"{'check':6} {'clock':10} {'port':24} {'flat_ps':>9} {'view_ps':>9} {'excess_ps':>10} "
                   f"{'ocv_loss_ps':>12}\n")
        for check, clock, port, flat_slack, view_slack, excess, loss in rows:
            file.write(f"{check:6} {clock:10} {port:24} {flat_slack:9.1f} {view_slack:9.1f} "
                       f"{excess:10.1f} {'' if loss is None else format(loss, '.1f'):>12}\n")
    compared = sum(1 for row in rows if not math.isinf(row[5]))
    for check in ("setup", "hold"):
        print(f"{corner} {check}: {sum(1 for row in rows if row[0] == check and not math.isinf(row[5]))} port "
              f"checks, worst view excess {worst[check]:+.1f} ps, worst loss to on-chip variation "
              f"{derated_loss[check]:+.1f} ps")
    for check in ("setup", "hold"):
        found = sorted((row for row in optimistic if row[1] == check), reverse=True)
        for excess, _, clock, port, view_slack, flat_slack in found[:SHOWN]:
            failures.append(f"{check} of {port} against {clock} at {corner}: the view gives {view_slack:.1f} ps of "
                            f"slack, flat timing {flat_slack:.1f} ps ({excess:+.1f} ps, tolerance {tolerance:g} ps)")
        if len(found) > SHOWN:
            failures.append(f"{check} at {corner}: {len(found) - SHOWN} more ports over the tolerance, listed in "
                            f"{report.name}")
    if pessimistic:
        print(f"{corner}: {pessimistic} view arcs have no flat path (pessimistic, not judged)")
    if not compared:
        failures.append(f"no port check compared at {corner}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", nargs="+", required=True, metavar="CORNER=FILE")
    parser.add_argument("--hold-liberty", nargs="+", default=[], metavar="CORNER=FILE",
                        help="hold view of the corner, read with -min")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--tile-spef", required=True)
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each session")
    options = parser.parse_args()

    views = {}
    hold_views = {}
    for entries, found in ((options.liberty, views), (options.hold_liberty, hold_views)):
        for entry in entries:
            corner, _, path = entry.partition("=")
            if corner not in CORNERS or not path:
                print(f"FAIL view comparison: {entry} is not CORNER=FILE with a corner of {', '.join(CORNERS)}")
                return 1
            found[corner] = Path(path)
    unmatched = sorted(set(hold_views) - set(views))
    if unmatched:
        print(f"FAIL view comparison: hold views at {', '.join(unmatched)} have no late view")
        return 1
    inputs = [options.top_netlist, options.top_spef, options.tile_netlist, options.tile_spef, SCRIPT,
              *views.values(), *hold_views.values()]
    missing = [str(path) for path in inputs if not Path(path).is_file()]
    if missing:
        for path in missing:
            print(f"FAIL input {path} is missing")
        print(f"FAIL view comparison: {len(missing)} input{'s' if len(missing) > 1 else ''} missing")
        return 1
    options.out.mkdir(parents=True, exist_ok=True)
    ports = write_harness(options.top_netlist, options.out / "pea_array_harness.v")
    print(f"harness with {ports} ports")

    failures = []
    for corner in (corner for corner in CORNERS if corner in views):
        view, problems = run_session(options, "view", corner, views[corner], hold_views.get(corner))
        failures += problems
        flat, problems = run_session(options, "flat", corner, views[corner], None)
        failures += problems
        if view is not None and flat is not None and not problems:
            failures += compare(corner, flat, view, options.tolerance, options.out / f"compare_{corner}.txt")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"FAIL view comparison: {len(failures)} problem{'s' if len(failures) > 1 else ''}, "
              f"reports in {options.out}")
        return 1
    print(f"PASS view comparison at {', '.join(views)}: no view gives more slack than flat timing by over "
          f"{options.tolerance:g} ps, reports in {options.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL view comparison crashed: {type(error).__name__}: {error}")
        sys.exit(1)
