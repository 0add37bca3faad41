#!/usr/bin/env python3
"""Four-state reset check of a level's RTL: each reset of minimum length must bring the named control outputs to
their reset values by its settle edge and hold them there, with the other inputs at X or driven to move them."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
ICG_MODELS = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
SETTLE_NS = 20.0


class CheckError(Exception):
    pass


def balanced(text, path):
    """Length of the parenthesized group that text starts with."""
    depth = 0
    for index, character in enumerate(text):
        depth += {"(": 1, ")": -1}.get(character, 0)
        if depth == 0:
            if index == 0:
                break
            return index + 1
    raise CheckError(f"{path}: unbalanced module header")


def header_ports(files, top):
    """Names and directions of the top's ANSI port list."""
    for path in files:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
        match = re.search(rf"\bmodule\s+{top}\b", text)
        if not match:
            continue
        rest = re.sub(r"^(\s*import\s+[\w:*,\s]+;)*\s*", "", text[match.end():])
        if rest.startswith("#"):
            rest = rest[1:].lstrip()
            rest = rest[balanced(rest, path):].lstrip()
        header = rest[:balanced(rest, path)]
        ports = {}
        direction = None
        for entry in header[1:-1].split(","):
            entry = entry.strip()
            found = re.fullmatch(r"(?:(input|output|inout)\s+)?(?:(?:logic|wire|reg|signed)\s+)*"
                                 r"(?:\[[^\]]+\]\s*)*(\w+)", entry)
            if not found or not (found[1] or direction):
                raise CheckError(f"{path}: unparsed port {entry!r} of {top}")
            direction = found[1] or direction
            ports[found[2]] = direction
        return ports
    raise CheckError(f"no file of the design defines module {top}")


def run(command, timeout, log):
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout)
    except FileNotFoundError:
        raise CheckError(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} timed out after {timeout} s")
    log.write_text(result.stdout)
    if result.returncode != 0:
        lines = result.stdout.strip().splitlines()
        shown = [line for line in lines if re.search(r"error|fatal", line, re.I)][:3] or lines[-3:]
        raise CheckError(f"{command[0]} exited with {result.returncode}: {' | '.join(shown)}")
    return result.stdout


def output_values(item, option):
    """RESET=NAME:VALUE,... as the reset and an ordered map of names to integers."""
    reset, _, pairs = item.partition("=")
    values = {}
    for pair in pairs.split(","):
        name, _, value = pair.partition(":")
        try:
            values[name] = int(value, 0)
        except ValueError:
            raise CheckError(f"{option} {item}: {pair!r} is not NAME:VALUE")
    return reset, values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design JSON of the level")
    parser.add_argument("--check", action="append", required=True, metavar="RESET=OUTPUT:VALUE,...",
                        help="control outputs of a reset and their reset values")
    parser.add_argument("--settle", action="append", required=True, metavar="RESET=CLOCK:EDGE",
                        help="edge of CLOCK, counted from the first that samples RESET active, "
                             "from which its outputs hold their reset values")
    parser.add_argument("--drive", action="append", default=[], metavar="RESET=INPUT:VALUE,...",
                        help="inputs that move outputs of RESET away from their reset values, "
                             "held before and through an extra reset of RESET alone")
    parser.add_argument("--unmoved", action="append", default=[], metavar="OUTPUT",
                        help="output of a driven reset that no --drive sets to the opposite of its reset value")
    parser.add_argument("--min-cycles", action="append", required=True, metavar="CLOCK=CYCLES",
                        help="minimum reset length in cycles of each clock")
    parser.add_argument("--model", action="append", default=[], help="Verilog model of a macro, such as an SRAM")
    parser.add_argument("--out", default="build/own_checks/reset_xcheck")
    parser.add_argument("--timeout", type=int, default=600)
    options = parser.parse_args()

    for path in [options.design] + options.model:
        if not Path(path).is_file():
            raise CheckError(f"input {path} is missing")
    design = json.loads(Path(options.design).read_text())
    try:
        top = design["top"]
        files = design["files"]
        clocks = {clock["port"]: float(clock["period_ns"]) for clock in design["clocks"]}
        resets = {reset["port"]: reset["active"] for reset in [design["reset"]] + design.get("more_resets", [])}
    except (KeyError, TypeError) as error:
        raise CheckError(f"{options.design} lacks {error}")
    for path in files:
        if not Path(path).is_file():
            raise CheckError(f"design file {path} is missing")
    icg_models = Path(FLOW_HOME) / ICG_MODELS
    if not icg_models.is_file():
        raise CheckError(f"{icg_models} is missing")
    for tool in ("iverilog", "vvp"):
        if not shutil.which(tool):
            raise CheckError(f"{tool} is not installed")
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    ports = header_ports(files, top)

    # outputs and reset values of each reset
    checked = {}
    for item in options.check:
        reset, values = output_values(item, "--check")
        if reset not in resets:
            raise CheckError(f"--check {item}: {reset} is no reset of {top}")
        checked[reset] = values
    unchecked = sorted(set(resets) - set(checked))
    if unchecked:
        raise CheckError(f"no --check for the resets {', '.join(unchecked)} of {top}")
    cycles = {}
    for item in options.min_cycles:
        clock, _, count = item.partition("=")
        if clock not in clocks or not count.isdigit():
            raise CheckError(f"--min-cycles {item}: {clock} is no clock of {top}")
        cycles[clock] = int(count)
    length = max(cycles[clock] * clocks[clock] for clock in cycles)
    settle = {}
    for item in options.settle:
        reset, _, rest = item.partition("=")
        clock, _, edge = rest.partition(":")
        if reset not in resets or clock not in clocks or not edge.isdigit() or int(edge) < 1:
            raise CheckError(f"--settle {item}: wanted a reset, a clock and an edge number of {top}")
        if int(edge) * clocks[clock] > length:
            raise CheckError(f"--settle {item}: edge {edge} comes after the end of a {length:.1f} ns reset")
        settle[reset] = (clock, int(edge))
    unsettled = sorted(set(resets) - set(settle))
    if unsettled:
        raise CheckError(f"no --settle for the resets {', '.join(unsettled)} of {top}")
    drives = []
    for item in options.drive:
        reset, values = output_values(item, "--drive")
        if reset not in resets:
            raise CheckError(f"--drive {item}: {reset} is no reset of {top}")
        for name in values:
            if ports.get(name) != "input" or name in clocks or name in resets:
                raise CheckError(f"--drive {item}: {name} is no data or control input of {top}")
        drives.append((reset, values))
    for output in options.unmoved:
        if not any(output in checked[reset] for reset, _ in drives):
            raise CheckError(f"--unmoved {output}: no driven reset checks {output}")
    for name in list(clocks) + list(resets) + [output for values in checked.values() for output in values]:
        if name not in ports:
            raise CheckError(f"{top} has no port {name}")

    # macro models without their specify blocks, which Icarus can't read
    models = []
    for path in options.model:
        text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", Path(path).read_text(), flags=re.S)
        models.append(out / Path(path).name)
        models[-1].write_text(text)

    # all resets together from an unknown state, each alone, all again from the state that X inputs left, then
    # each driven reset alone with its inputs held
    phases = [("x", list(checked), {})]
    if len(checked) > 1:
        phases += [("x", [reset], {}) for reset in checked]
    phases.append(("x", list(checked), {}))
    phases += [("drive", [reset], values) for reset, values in drives]

    def level(reset, asserted):
        return str(int(asserted == (resets[reset] == "high")))

    clock_text = ""
    for index, (clock, period) in enumerate(clocks.items()):
        # the clocks are unrelated, so each starts at its own offset
        offset = 0.37 * index
        clock_text += f"  initial begin\n    #{offset:.3f};\n    forever #{period / 2:.4f} {clock} = ~{clock};\n  end\n"

    # every edge of a reset's clock from its settle edge to the end of the reset
    edge_text = ""
    for reset, (clock, edge) in settle.items():
        counter = f"edges_{reset}"
        samples = "".join(f"      $fdisplay(log, \"edge %0d {reset} %0d {output} %b\", phase, count, dut.{output});\n"
                          for output in checked[reset])
        edge_text += (f"  integer {counter} = 0;\n"
                      f"  always @(posedge {clock}) begin : sample_{reset}\n"
                      f"    integer count;\n"
                      f"    {counter} = {reset} === 1'b{level(reset, True)} ? {counter} + 1 : 0;\n"
                      f"    count = {counter};\n"
                      f"    if (count >= {edge}) begin\n"
                      f"      #0.05;\n{samples}"
                      f"    end\n"
                      f"  end\n\n")

    steps = ""
    for number, (kind, phase, values) in enumerate(phases):
        start = 0.0 if number == 0 else SETTLE_NS + 0.29 * number
        outputs = [output for reset in phase for output in checked[reset]]
        label = f"{number} {kind} {'+'.join(phase)}"
        steps += "".join(f"    force dut.{name} = {value};\n" for name, value in values.items())
        steps += f"    #{start:.3f};\n" if start else ""
        steps += f"    phase = {number};\n"
        steps += "".join(f"    $fdisplay(log, \"before {label} {output} %b\", dut.{output});\n" for output in outputs)
        steps += "".join(f"    {reset} = 1'b{level(reset, True)};\n" for reset in phase)
        steps += f"    #{length - 0.001:.3f};\n"
        steps += "".join(f"    $fdisplay(log, \"after {label} {output} %b\", dut.{output});\n" for output in outputs)
        steps += "    #0.001;\n"
        steps += "".join(f"    {reset} = 1'b{level(reset, False)};\n" for reset in phase)
        steps += "".join(f"    release dut.{name};\n" for name in values)
    connections = [f"    .{clock}({clock})" for clock in clocks] + [f"    .{reset}({reset})" for reset in resets]
    connections += [f"    .{name}('x)" for name, direction in ports.items()
                    if direction == "input" and name not in clocks and name not in resets]
    (out / "reset_xcheck_tb.sv").write_text(f"""`timescale 1ns/1ps
module reset_xcheck_tb;
{"".join(f"  logic {clock} = 1'b0;{chr(10)}" for clock in clocks)}{"".join(f"  logic {reset} = 1'b{level(reset, True)};{chr(10)}" for reset in resets)}  integer log;
  integer phase = 0;

  {top} dut (
{("," + chr(10)).join(connections)}
  );

{clock_text}
{edge_text}  initial begin
    log = $fopen("{(out / 'outputs.txt').resolve()}", "w");
{steps}    #{SETTLE_NS:.3f};
    $fclose(log);
    $finish;
  end
endmodule
""")

    # build and run
    sources = [str(out / "reset_xcheck_tb.sv")] + files + [str(icg_models)] + [str(model) for model in models]
    includes = [f"-I{path}" for path in design.get("inc", [])]
    run(["iverilog", "-g2012", "-s", "reset_xcheck_tb", "-o", str(out / "reset_xcheck.vvp")] + includes + sources,
        options.timeout, out / "iverilog.log")
    run(["vvp", "-n", str(out / "reset_xcheck.vvp")], options.timeout, out / "vvp.log")

    # read the samples
    expected = sum(len(checked[reset]) for _, phase, _ in phases for reset in phase)
    lines = (out / "outputs.txt").read_text().splitlines()
    table = {}
    edges = {}
    for line in lines:
        match = re.fullmatch(r"(before|after) (\d+) (x|drive) (\S+) (\w+) ([01xzXZ]+)", line)
        if match:
            when, number, kind, phase, output, value = match.groups()
            table.setdefault((int(number), kind, phase), {}).setdefault(output, {})[when] = value
            continue
        match = re.fullmatch(r"edge (\d+) (\w+) (\d+) (\w+) ([01xzXZ]+)", line)
        if not match:
            raise CheckError(f"outputs.txt: unparsed line {line!r}")
        number, reset, edge, output, value = match.groups()
        edges.setdefault((int(number), reset, output), []).append((int(edge), value))
    pairs = sum(1 for row in table.values() for values in row.values()
                if set(values) == {"before", "after"})
    if len(table) != len(phases) or pairs != expected:
        raise CheckError(f"outputs.txt has {pairs} before and after pairs in {len(table)} phases, "
                         f"wanted {expected} in {len(phases)}")

    # known at the end, at the reset value from the settle edge on, and moved by the driven inputs
    def matches(value, wanted):
        return bool(re.fullmatch(r"[01]+", value)) and int(value, 2) == wanted

    def opposite(value, wanted):
        return bool(re.fullmatch(r"[01]+", value)) and int(value, 2) ^ wanted == (1 << len(value)) - 1

    unknown = 0
    wrong = []
    wrong_samples = 0
    moved = set()
    print(f"{'phase':<6} {'inputs':<7} {'reset held ' + format(length, '.1f') + ' ns':<28} {'output':<14} "
          f"{'reset':>6} {'before':>8} {'edges':>7} {'after':>8}")
    for (number, kind, phase), row in sorted(table.items()):
        resets_of = {output: reset for reset in phase.split("+") for output in checked[reset]}
        for output, values in row.items():
            reset = resets_of[output]
            wanted = checked[reset][output]
            clock, edge = settle[reset]
            samples = edges.get((number, reset, output), [])
            where = f"in the reset of {reset} in phase {number} ({kind} inputs)"
            if not samples:
                wrong.append(f"{output} has no sample from edge {edge} of {clock} {where}")
            missed = [(count, value) for count, value in samples if not matches(value, wanted)]
            if missed:
                wrong_samples += len(missed)
                wrong.append(f"{output} is {missed[0][1]} at edge {missed[0][0]} of {clock} {where}, wanted {wanted}"
                             f" ({len(missed)} of the {len(samples)} edges from edge {edge})")
            marks = []
            if not re.fullmatch(r"[01]+", values["after"]):
                unknown += 1
                marks.append("UNKNOWN")
            elif not matches(values["after"], wanted):
                wrong_samples += 1
                wrong.append(f"{output} is {values['after']} at the end of the reset of {reset} in phase {number} "
                             f"({kind} inputs), wanted {wanted}")
            if any(not matches(value, wanted) for _, value in samples) or not samples:
                marks.append("NOT RESET")
            if kind == "drive" and opposite(values["before"], wanted):
                moved.add(output)
                marks.append("moved")
            span = f"{samples[0][0]}-{samples[-1][0]}" if samples else "none"
            print(f"{number:<6} {kind:<7} {phase.replace('+', ', '):<28} {output:<14} {wanted:>6} "
                  f"{values['before']:>8} {span:>7} {values['after']:>8}  {' '.join(marks)}".rstrip())
    still = [output for reset in dict(drives) for output in checked[reset]
             if output not in moved and output not in options.unmoved]

    print(f"FIGURE reset_unknown_outputs {unknown}")
    print(f"FIGURE reset_wrong_samples {wrong_samples}")
    print(f"FIGURE reset_outputs_moved {len(moved)}")
    for problem in wrong[:10]:
        print(f"FAIL {problem}")
    if len(wrong) > 10:
        print(f"FAIL {len(wrong) - 10} more outputs away from their reset values, samples in {out / 'outputs.txt'}")
    for output in still:
        print(f"FAIL no driven reset starts with every bit of {output} opposite to its reset value, "
              f"so a lost reset of it would pass")
    if unknown:
        print(f"FAIL reset check: {unknown} control outputs unknown at the end of a minimum-length reset")
    if wrong:
        print(f"FAIL reset check: control outputs away from their reset values from the settle edge to the end "
              f"of a minimum-length reset ({wrong_samples} samples)")
    if unknown or wrong or still:
        return 1
    print(f"PASS reset check: {expected} control outputs at their reset values from the settle edge to the end of "
          f"{len(phases)} resets of {length:.1f} ns, {len(moved)} outputs moved away by driven inputs before a reset")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL {error}")
        sys.exit(1)
    except Exception as error:
        print(f"FAIL reset check crashed: {type(error).__name__}: {error}")
        sys.exit(1)
