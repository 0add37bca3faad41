#!/usr/bin/env python3
"""Write a copy of pe_tile with the reset of one register dropped, and the register pairs of the miter."""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TILE = ROOT / "rtl" / "tile" / "pe_tile.sv"
DESIGN = ROOT / "designs" / "pe_tile.json"
ICG_MODEL = Path(__file__).resolve().parent / "icg_model.sv"

STATE_CELLS = {
    "$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe",
    "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$ff",
}

RESET_IF = "        if (reset_q) begin"
RESET_ELSE = "        end else begin"
BRANCH_END = "        end"
STATEMENT = re.compile(r"^ {12}(\w+) <= (.+);$")


class MutantError(Exception):
    pass


def drop_reset(source, register):
    """Give the register its run assignment in the reset branch, as if reset_q were 0 for it alone."""
    lines = source.splitlines()
    reset_lines = []
    run_values = []
    branch = None
    for index, line in enumerate(lines):
        if line == RESET_IF:
            branch = "reset"
            continue
        if line == RESET_ELSE and branch == "reset":
            branch = "run"
            continue
        if line == BRANCH_END:
            branch = None
            continue
        match = STATEMENT.match(line)
        if not match or match.group(1) != register or branch is None:
            continue
        if branch == "reset":
            reset_lines.append(index)
        else:
            run_values.append(match.group(2))

    if len(reset_lines) != 1 or len(run_values) != 1:
        raise MutantError(f"{register}: expected one assignment in a reset branch and one in its run branch, "
                          f"found {len(reset_lines)} and {len(run_values)}")
    lines[reset_lines[0]] = f"            {register} <= {run_values[0]};"
    return "\n".join(lines) + "\n", reset_lines[0] + 1


def rename_module(source):
    renamed, count = re.subn(r"^module pe_tile$", "module pe_tile_mutant", source, flags=re.M)
    if count != 1:
        raise MutantError(f"expected one 'module pe_tile' line, found {count}")
    return renamed


def flatten_tile(out):
    design = json.loads(DESIGN.read_text())
    files = [str(ROOT / name) for name in design["files"]]
    netlist = out / "pe_tile_flat.json"
    script = (f"read_slang {ICG_MODEL} {' '.join(files)} --top pe_tile; "
              f"hierarchy -top pe_tile; proc; flatten; memory -nomap; opt_clean; write_json {netlist}")
    result = subprocess.run(["yosys", "-q", "-l", str(out / "pe_tile_flat.log"), "-p", script],
                            capture_output=True, text=True, timeout=600)
    if result.returncode != 0 or not netlist.is_file():
        raise MutantError(f"yosys failed on the tile, see {out / 'pe_tile_flat.log'}\n{result.stderr.strip()}")
    return json.loads(netlist.read_text())["modules"]["pe_tile"]


def state_names(module):
    """One named wire for every flop and latch bit of the flattened tile, and every register file word."""
    held = set()
    own_names = set()
    words = {}
    for cell_name, cell in module["cells"].items():
        if cell["type"] in STATE_CELLS:
            held.update(bit for bit in cell["connections"]["Q"] if isinstance(bit, int))
            if cell_name.startswith("$driver$"):
                own_names.add(cell_name[len("$driver$"):])
        elif cell["type"] == "$mem_v2":
            memory = cell["parameters"]["MEMID"].lstrip("\\")
            offset = int(cell["parameters"]["OFFSET"], 2)
            size = int(cell["parameters"]["SIZE"], 2)
            words[cell_name] = [f"{memory}[{word}]" for word in range(offset, offset + size)]
        elif cell["type"].startswith("$mem"):
            raise MutantError(f"memory cell {cell_name} of type {cell['type']} was not merged")
    if not held:
        raise MutantError("the flattened tile has no flops")

    # a register's own wire goes first, so that aliases such as port names are left out
    candidates = sorted(module["netnames"].items(), key=lambda item: (item[0] not in own_names, len(item[0]), item[0]))
    names = {}
    covered = set()
    for name, net in candidates:
        if net.get("hide_name") or "$" in name:
            continue
        bits = net["bits"]
        if all(isinstance(bit, int) and bit in held for bit in bits) and not set(bits) <= covered:
            names[name] = set(bits)
            covered.update(bits)
    missing = held - covered
    if missing:
        raise MutantError(f"{len(missing)} flop or latch bits have no named wire")
    return names, words, len(held)


def fanout_cone(module, start):
    """Bits and memories reached from the start bits through any cell, flops included."""
    readers = {}
    for cell_name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input":
                for bit in bits:
                    if isinstance(bit, int):
                        readers.setdefault(bit, []).append(cell_name)
    reached = set(start)
    cells = set()
    queue = list(start)
    while queue:
        bit = queue.pop()
        for cell_name in readers.get(bit, []):
            if cell_name in cells:
                continue
            cells.add(cell_name)
            cell = module["cells"][cell_name]
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "output":
                    for out_bit in bits:
                        if isinstance(out_bit, int) and out_bit not in reached:
                            reached.add(out_bit)
                            queue.append(out_bit)
    return reached, cells


def pair_file(cone, register, command):
    lines = [f"// written by {command}", ""]
    lines.append(f"// registers fed by {register}, which the tiles do not share")
    lines.append("always_comb begin")
    lines.append("    if (cleared) begin")
    for name in cone:
        lines.append(f"        assert (u_mutant.{name} == u_original.{name});")
    lines.append("    end")
    lines.append("end")
    lines.append("")
    lines.append("// the mutated register must differ in a reset after the first, or the proof says nothing")
    lines.append("always_comb begin")
    lines.append(f"    cover (first_reset_done && u_mutant.{register} != u_original.{register});")
    lines.append("end")
    return "\n".join(lines) + "\n"


def equiv_script(shared, command):
    lines = [f"# written by {command}", "cd tile_mutant_miter"]
    for name in shared:
        lines.append(f"equiv_add u_original.{name} u_mutant.{name}")
    lines.append("cd ..")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--register", required=True, help="register of pe_tile whose reset is dropped")
    parser.add_argument("--out", required=True, type=Path, help="folder for the copy and the pair file")
    args = parser.parse_args()

    command = f"tests/formal/make_mutant.py --register {args.register}"
    try:
        args.out.mkdir(parents=True, exist_ok=True)
        mutant, line = drop_reset(TILE.read_text(), args.register)
        mutant = rename_module(mutant)
        header = f"// written by {command} from rtl/tile/pe_tile.sv, reset of {args.register} dropped at line {line}\n"
        (args.out / "pe_tile_mutant.sv").write_text(header + mutant)

        module = flatten_tile(args.out)
        names, words, bits = state_names(module)
        if args.register not in names:
            raise MutantError(f"{args.register} is not a register of the flattened tile")
        reached, cells = fanout_cone(module, names[args.register])
        cone = sorted(name for name, name_bits in names.items() if name_bits & reached and name != args.register)
        shared = sorted(name for name, name_bits in names.items() if not name_bits & reached)
        for cell_name, memory_words in sorted(words.items()):
            if cell_name in cells:
                cone += memory_words
            else:
                shared += memory_words
        (args.out / "register_pairs.svh").write_text(pair_file(cone, args.register, command))
        (args.out / "register_equiv.ys").write_text(equiv_script(shared, command))
    except (MutantError, OSError, subprocess.TimeoutExpired, json.JSONDecodeError, KeyError) as error:
        print(f"FAIL {error}")
        return 1

    print(f"mutant: reset of {args.register} dropped at rtl/tile/pe_tile.sv:{line}")
    print(f"state: {bits} flop and latch bits in {len(names)} wires, {sum(map(len, words.values()))} register file words")
    print(f"fed by {args.register}: {' '.join(cone)}")
    print(f"shared: {len(shared)} wires and words")
    return 0


if __name__ == "__main__":
    sys.exit(main())
