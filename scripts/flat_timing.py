#!/usr/bin/env python3
"""Time the top flat with the tile's netlist in OpenSTA, one mode and corner a session, and judge the figures."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).with_name("flat_timing.tcl")
SESSIONS = {
    "timing": [("func", "SS", "setup"), ("shift", "SS", "setup"), ("func", "FF", "hold"), ("shift", "FF", "hold")],
    "skew": [("func", "SS", "skew"), ("func", "FF", "skew")],
}
TITLE = {"timing": "flat timing", "skew": "boundary skew"}
LIBRARY_LISTS = {"SS": "SLOW_LIB_FILES", "FF": "FAST_LIB_FILES"}
PROBLEM = re.compile(r"^(Error|\[ERROR)|^Warning \d+: .*(not found|no valid|ignored|black box)")
SHOWN = re.compile(r"^(FIGURE|boundary|worst|scan_en held|[0-9]+ (endpoints|paths|pairs)) ")


def liberty_files(config, flow_home):
    """The top's own Liberty lists by corner, without the tile's views, as make expands them."""
    lines = [f"include {config}", "include $(PLATFORM_DIR)/config.mk", "print:"]
    lines += [f"\t@echo $(filter-out $(TILE_VIEWS)/%,$({LIBRARY_LISTS[corner]}))" for corner in ("SS", "FF")]
    # the caller's make flags and overrides would leak into this make
    environment = {key: value for key, value in os.environ.items() if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    result = subprocess.run(["make", "-s", "--no-print-directory", "-f", "-", "print",
                             f"PLATFORM_DIR={flow_home}/platforms/asap7"],
                            input="\n".join(lines) + "\n", env=environment, stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True, timeout=120)
    if result.returncode != 0:
        raise RuntimeError(f"make could not expand the libraries of {config}: {result.stdout.strip()}")
    rows = result.stdout.strip().splitlines()
    if len(rows) != 2 or not all(row.split() for row in rows):
        raise RuntimeError(f"make gave no library lists for {config}: {result.stdout.strip()}")
    return {"SS": rows[0].split(), "FF": rows[1].split()}


def expected_figures(mode, corner, analysis):
    names = [f"flat_tile_instances_{mode}_{corner}", f"flat_unclocked_registers_{mode}_{corner}"]
    if analysis == "skew":
        return names + [f"boundary_skew_ps_{corner}", f"boundary_pairs_{corner}", f"boundary_skew_over_{corner}"]
    names += [f"flat_{analysis}_ns_{mode}_{corner}", f"flat_{analysis}_endpoints_{mode}_{corner}",
              f"flat_{analysis}_failing_{mode}_{corner}"]
    if analysis == "hold":
        names += [f"flat_boundary_hold_ns_{mode}_{corner}", f"flat_boundary_endpoints_{mode}_{corner}",
                  f"flat_boundary_failing_{mode}_{corner}"]
    return names


def judge(mode, corner, analysis, figures, skew_limit):
    failures = []
    if analysis == "skew":
        if figures[f"boundary_pairs_{corner}"] == 0:
            failures.append(f"no register pair across a tile boundary at {corner}")
        over = int(figures[f"boundary_skew_over_{corner}"])
        if over:
            failures.append(f"{over} register pairs across a tile boundary are skewed by more than {skew_limit:g} ps "
                            f"at {corner}, worst {figures[f'boundary_skew_ps_{corner}']:.1f} ps")
        return failures
    for kind in [analysis] + (["boundary"] if analysis == "hold" else []):
        what = "hold slack across a tile boundary" if kind == "boundary" else f"{analysis} slack"
        if figures[f"flat_{kind}_endpoints_{mode}_{corner}"] == 0:
            failures.append(f"no endpoint timed for {what} in {mode} at {corner}")
        slack = figures[f"flat_{'boundary_hold' if kind == 'boundary' else kind}_ns_{mode}_{corner}"]
        failing = int(figures[f"flat_{kind}_failing_{mode}_{corner}"])
        # the count decides as well as the slack: a miss of under 0.05 fs reads -0.000000 ns, which is not below 0
        # (at four decimals, run pea_array_compact-03's -0.03 ps read -0.0000 and passed)
        if slack < 0 or failing:
            failures.append(f"{what} in {mode} at {corner} is {slack * 1000:.3f} ps ({failing} endpoints)")
    return failures


def run_session(options, libraries, mode, corner, analysis):
    sdc = options.func_sdc if mode == "func" else options.shift_sdc
    stem = f"{mode}_{corner}" if analysis != "skew" else f"skew_{corner}"
    environment = dict(os.environ, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_ANALYSIS=analysis,
                       FLAT_LIBERTY=" ".join(libraries[corner]), FLAT_TOP=options.top, FLAT_TILE=options.tile,
                       FLAT_TOP_NETLIST=options.top_netlist, FLAT_TOP_SPEF=options.top_spef,
                       FLAT_TILE_NETLIST=options.tile_netlist, FLAT_TILE_SPEF=options.tile_spef, FLAT_SDC=sdc,
                       FLAT_REPORT=str(options.out / f"{stem}.rpt"), FLAT_SKEW_LIMIT=str(options.skew_limit))
    # the flow sets this to time the shift paths during repair, which is not the functional mode
    environment.pop("SDC_SCAN_FREE", None)
    command = ["sta", "-no_splash", "-no_init", "-threads", str(options.threads), "-exit", str(SCRIPT)]
    print(f"{mode} at {corner}: {analysis}, {Path(sdc).name}", flush=True)
    try:
        result = subprocess.run(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=options.timeout)
    except FileNotFoundError:
        return ["sta is not installed"]
    except subprocess.TimeoutExpired:
        return [f"sta timed out after {options.timeout} s in {mode} at {corner}"]
    (options.out / f"{stem}.log").write_text(result.stdout)

    figures = {}
    problems = []
    done = False
    for line in result.stdout.splitlines():
        if SHOWN.match(line):
            print(line)
        if line.startswith("FIGURE "):
            fields = line.split()
            try:
                figures[fields[1]] = float(fields[2])
            except (IndexError, ValueError):
                problems.append(f"unreadable line: {line}")
        elif line.startswith("FAIL "):
            problems.append(f"{line[5:]} ({mode} at {corner})")
        elif line.startswith(f"DONE {mode} {corner}"):
            done = True
        elif PROBLEM.search(line):
            problems.append(line.strip())
    if result.returncode != 0:
        problems.append(f"sta exited with {result.returncode} in {mode} at {corner}")
    if not done:
        problems.append(f"the session for {mode} at {corner} did not finish")
    missing = [name for name in expected_figures(mode, corner, analysis) if name not in figures]
    if missing:
        problems.append(f"no figure {', '.join(missing)}")
    else:
        # slack and skew are judged even where the session reported another problem, so that one never hides the other
        problems += judge(mode, corner, analysis, figures, options.skew_limit)
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", choices=sorted(SESSIONS), required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--tile-spef", required=True)
    parser.add_argument("--func-sdc", required=True)
    parser.add_argument("--shift-sdc", help="needed for --check timing")
    parser.add_argument("--config", default="flow/pea_array/config.mk", help="the top's flow settings")
    parser.add_argument("--top", default="pea_array")
    parser.add_argument("--tile", default="pe_tile")
    parser.add_argument("--skew-limit", type=float, default=30.0, help="ps")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each session")
    options = parser.parse_args()
    title = TITLE[options.check]

    inputs = [options.top_netlist, options.top_spef, options.tile_netlist, options.tile_spef, options.func_sdc,
              options.config, SCRIPT]
    if options.check == "timing":
        inputs.append(options.shift_sdc or "of --shift-sdc")
    missing = [str(path) for path in inputs if not Path(path).is_file()]
    if missing:
        for path in missing:
            print(f"FAIL input {path} is missing")
        print(f"FAIL {title}: {len(missing)} input{'s' if len(missing) > 1 else ''} missing")
        return 1
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    try:
        libraries = liberty_files(options.config, flow_home)
    except (RuntimeError, FileNotFoundError, subprocess.TimeoutExpired) as error:
        print(f"FAIL {error}")
        print(f"FAIL {title}: the libraries are not known")
        return 1
    for corner, files in libraries.items():
        absent = [path for path in files if not Path(path).is_file()]
        views = [path for path in files if Path(path).name.startswith(options.tile)]
        if absent or views:
            print(f"FAIL Liberty at {corner}: {', '.join(absent + views)} " +
                  ("missing" if absent else "is a view of the tile"))
            print(f"FAIL {title}: the libraries are not usable")
            return 1
    options.out.mkdir(parents=True, exist_ok=True)

    problems = []
    for mode, corner, analysis in SESSIONS[options.check]:
        problems += run_session(options, libraries, mode, corner, analysis)
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        print(f"FAIL {title}: {len(problems)} problem{'s' if len(problems) > 1 else ''}, reports in {options.out}")
        return 1
    print(f"PASS {title}: reports in {options.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        title = TITLE["skew" if "skew" in sys.argv else "timing"]
        print(f"FAIL {title} crashed: {type(error).__name__}: {error}")
        sys.exit(1)
