#!/usr/bin/env python3
"""Compare the top's flat timing with its timing on the tile's views, endpoint by endpoint and by class."""

import argparse
import math
import os
import re
import statistics
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from flat_timing import liberty_files

SCRIPT = Path(__file__).with_name("timing_correlation.tcl")
CLASSES = ["top_only", "top_to_output", "input_to_top", "input_to_output", "tile_to_top", "tile_to_output",
           "top_to_tile", "input_to_tile", "tile_to_tile"]
CHECKS = {"FF": "hold", "SS": "setup"}
VIEW_CORNERS = {"FF": "fast", "SS": "slow"}
# flat as the project's flat run times it, flat with sign-off's port budgets, and on the tile's views as sign-off
SESSIONS = [("flat", "own"), ("flat", "top"), ("hier", "top")]
PROBLEM = re.compile(r"^(Error|\[ERROR)|^Warning \d+: .*(not found|no valid|ignored|black box)")


def run_session(options, libraries, view, budgets, corner):
    stem = f"{view}_{budgets}_{corner}"
    rows_file = options.out / f"{stem}.tsv"
    environment = dict(os.environ, CORRELATION_VIEW=view, CORRELATION_BUDGETS=budgets, CORRELATION_CORNER=corner,
                       CORRELATION_LIBERTY=" ".join(libraries[corner]), CORRELATION_TOP=options.top,
                       CORRELATION_TILE=options.tile, CORRELATION_TOP_NETLIST=options.top_netlist,
                       CORRELATION_TOP_SPEF=options.top_spef, CORRELATION_TILE_NETLIST=options.tile_netlist,
                       CORRELATION_TILE_SPEF=options.tile_spef, CORRELATION_TOP_DB=options.top_db,
                       CORRELATION_TILE_LIBERTY=str(Path(options.tile_views) /
                                                    f"{options.tile}_{VIEW_CORNERS[corner]}.lib"),
                       CORRELATION_SDC=options.func_sdc, CORRELATION_OUT=str(rows_file))
    environment.pop("SDC_SCAN_FREE", None)
    tool = "sta" if view == "flat" else "openroad"
    command = [tool, "-no_splash", "-no_init", "-threads", "1", "-exit", str(SCRIPT)]
    rows_file.unlink(missing_ok=True)
    try:
        result = subprocess.run(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=options.timeout)
    except FileNotFoundError:
        return stem, None, [f"{tool} is not installed"]
    except subprocess.TimeoutExpired:
        return stem, None, [f"{tool} timed out after {options.timeout} s in {stem}"]
    (options.out / f"{stem}.log").write_text(result.stdout)

    problems = []
    done = False
    for line in result.stdout.splitlines():
        if line.startswith("FAIL "):
            problems.append(f"{line[5:]} ({stem})")
        elif line.startswith(f"DONE {view} {corner}"):
            done = True
        elif PROBLEM.search(line):
            problems.append(f"{line.strip()} ({stem})")
    if result.returncode != 0:
        problems.append(f"{tool} exited with {result.returncode} in {stem}")
    if not done:
        problems.append(f"the session {stem} did not finish")
    if problems:
        return stem, None, problems
    return stem, read_rows(rows_file, stem, problems), problems


def read_rows(path, stem, problems):
    """{'reference': {clock: (pin, ps)}, class: {key: (slack, start, end)}}; every line must be read."""
    found = {"reference": {}}
    if not path.is_file():
        problems.append(f"{stem} wrote no {path.name}")
        return found
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            if fields[0] == "reference" and len(fields) == 4:
                found["reference"][fields[1]] = (fields[2], float(fields[3]))
            elif fields[0] == "row" and len(fields) == 6 and fields[1] in CLASSES:
                slack = float(fields[3])
                if not math.isfinite(slack):
                    raise ValueError
                rows = found.setdefault(fields[1], {})
                if fields[2] not in rows or slack < rows[fields[2]][0]:
                    rows[fields[2]] = (slack, fields[4], fields[5])
            else:
                raise ValueError
        except ValueError:
            problems.append(f"{path.name} line {number} is not understood: {line[:120]}")
    if not found["reference"]:
        problems.append(f"{path.name} names no reference pin")
    if not any(found.get(name) for name in CLASSES):
        problems.append(f"{path.name} has no endpoint")
    return found


def figures(flat, flat_top, hier):
    """Worst slacks and the per-key differences of one class, or None where a view has no key."""
    common = sorted(set(flat) & set(hier))
    if not common:
        return None
    differences = [flat[key][0] - hier[key][0] for key in common]
    budget = [flat[key][0] - flat_top[key][0] for key in common if key in flat_top]
    rest = [flat_top[key][0] - hier[key][0] for key in common if key in flat_top]
    return {
        "keys": len(common), "flat_only": len(set(flat) - set(hier)), "hier_only": len(set(hier) - set(flat)),
        "flat": min(flat[key][0] for key in common), "hier": min(hier[key][0] for key in common),
        "flat_top": min((flat_top[key][0] for key in common if key in flat_top), default=None),
        "flat_failing": sum(flat[key][0] < 0 for key in common), "hier_failing": sum(hier[key][0] < 0 for key in common),
        "median": statistics.median(differences), "low": min(differences), "high": max(differences),
        "budget": statistics.median(budget) if budget else None, "rest": statistics.median(rest) if rest else None,
        "worst_key": min(common, key=lambda key: flat[key][0]),
    }


def number(value):
    return "-" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--top-db", required=True, help="the top's routed database, timed on the tile's views")
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--tile-spef", required=True)
    parser.add_argument("--tile-views", required=True, help="folder of the tile's Liberty views")
    parser.add_argument("--func-sdc", required=True)
    parser.add_argument("--config", default="flow/pea_array/config.mk", help="the top's flow settings")
    parser.add_argument("--top", default="pea_array")
    parser.add_argument("--tile", default="pe_tile")
    parser.add_argument("--corners", nargs="+", choices=sorted(CHECKS), default=["FF", "SS"])
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--jobs", type=int, default=3, help="sessions at once, one thread each")
    parser.add_argument("--timeout", type=int, default=7200, help="seconds for each session")
    options = parser.parse_args()

    inputs = [options.top_netlist, options.top_spef, options.top_db, options.tile_netlist, options.tile_spef,
              options.func_sdc, options.config, SCRIPT]
    inputs += [Path(options.tile_views) / f"{options.tile}_{VIEW_CORNERS[corner]}.lib" for corner in options.corners]
    missing = [str(path) for path in inputs if not Path(path).is_file()]
    if missing:
        for path in missing:
            print(f"FAIL input {path} is missing")
        print(f"FAIL timing correlation: {len(missing)} input{'s' if len(missing) > 1 else ''} missing")
        return 1
    libraries = liberty_files(options.config, os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    absent = [path for files in libraries.values() for path in files if not Path(path).is_file()]
    if absent:
        print(f"FAIL Liberty {', '.join(absent)} missing")
        return 1
    options.out.mkdir(parents=True, exist_ok=True)

    jobs = [(view, budgets, corner) for corner in options.corners for view, budgets in SESSIONS]
    problems = []
    results = {}
    with ThreadPoolExecutor(max_workers=max(1, options.jobs)) as pool:
        futures = [pool.submit(run_session, options, libraries, *job) for job in jobs]
        for future in futures:
            stem, rows, session_problems = future.result()
            print(f"{stem}: {'done' if not session_problems else 'failed'}", flush=True)
            results[stem] = rows
            problems += session_problems
    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        print(f"FAIL timing correlation: {len(problems)} problem{'s' if len(problems) > 1 else ''}, logs in {options.out}")
        return 1

    lines = [f"written by scripts/timing_correlation.py {' '.join(sys.argv[1:])}", ""]
    details = ["corner\tclass\tkey\tflat_ps\tflat_top_budgets_ps\thier_ps\tflat_start\thier_start"]
    for corner in options.corners:
        flat, flat_top, hier = (results[f"{view}_{budgets}_{corner}"] for view, budgets in SESSIONS)
        lines.append(f"{CHECKS[corner]} at {corner}, func mode")
        for name, rows in (("flat", flat), ("flat, top budgets", flat_top), ("views", hier)):
            for clock, (pin, arrival) in sorted(rows["reference"].items()):
                lines.append(f"  reference of {clock} ({name}): {pin} at {arrival:.1f} ps")
        lines.append("")
        lines.append(f"  {'class':<14} {'keys':>6} {'flat':>8} {'flat, top':>10} {'views':>8} {'failing':>11} "
                     f"{'flat-views median':>18} {'range':>16} {'budgets':>8} {'rest':>8}")
        for name in CLASSES:
            result = figures(flat.get(name, {}), flat_top.get(name, {}), hier.get(name, {}))
            if result is None:
                lines.append(f"  {name:<14} {'none in both views':>40}")
                continue
            lines.append(f"  {name:<14} {result['keys']:>6} {number(result['flat']):>8} {number(result['flat_top']):>10} "
                         f"{number(result['hier']):>8} {result['flat_failing']:>5}/{result['hier_failing']:<5} "
                         f"{number(result['median']):>18} {number(result['low']):>7} to {number(result['high']):<6} "
                         f"{number(result['budget']):>8} {number(result['rest']):>8}")
            if result["flat_only"] or result["hier_only"]:
                lines.append(f"  {'':<14} unmatched: {result['flat_only']} flat only, {result['hier_only']} on the views only")
            for key in sorted(set(flat.get(name, {})) & set(hier.get(name, {}))):
                top_slack = flat_top.get(name, {}).get(key, (None,))[0]
                details.append(f"{corner}\t{name}\t{key}\t{flat[name][key][0]:.2f}\t{number(top_slack)}\t"
                               f"{hier[name][key][0]:.2f}\t{flat[name][key][1]}\t{hier[name][key][1]}")
        lines.append("")
    lines.append("slacks in ps, worst over the keys that both views time (an endpoint, or the tile input pin for paths")
    lines.append("into a tile); failing is flat/views; budgets is the median of flat minus flat with sign-off's port")
    lines.append("budgets, rest the median of flat with those budgets minus views")
    table = "\n".join(lines) + "\n"
    (options.out / "correlation.txt").write_text(table)
    (options.out / "correlation.tsv").write_text("\n".join(details) + "\n")
    print(table, end="")
    print(f"PASS timing correlation: table in {options.out / 'correlation.txt'}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL timing correlation crashed: {type(error).__name__}: {error}")
        sys.exit(1)
