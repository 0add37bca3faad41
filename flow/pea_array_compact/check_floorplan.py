"""Hold a placed pea_array_compact and its flow settings to its floorplan and to the specification's targets.

Run in OpenROAD's Python, on 3_3_place_gp.odb or a later database:
openroad -python -no_splash -exit flow/pea_array_compact/check_floorplan.py --db DB --floorplan floorplan.tcl
    --config flow/pea_array_compact/config.mk --sdc FUNC_SDC SHIFT_SDC
"""

import argparse
import re
import sys
from pathlib import Path

import odb

# limits of the specification
DIE_AREA_MAX_UM2 = 155000.0
ASPECT = 1.2
REGION_UTILIZATION_MAX = 0.60
REGION_AREAS_UM2 = {"fabric": 3775.6, "core": 1949.4}
NORTH_PIN_CLEARANCE = 5.0
FABRIC_PIN_PITCH_MIN = 0.72
CORE_PIN_PITCH = 0.96
MAX_TRANSITION_PS = 250.0

SETTINGS = {"MIN_ROUTING_LAYER": "M2", "MAX_ROUTING_LAYER": "M7"}
SIGNAL_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
SUPPLY_TOP_LAYERS = ("M8", "M9")
TRACK = 0.048
CORE_GROUP_REACH = 10.0
SRAM_MASTER = "fakeram_256x64"
CONTEXT_WIDTH = 128
STAGING = re.compile(r"^u_ahb\.staging\[(\d+)\]")
STAGING_BITS = 512
CORE_PREFIXES = ("u_command.", "u_sequencer.", "u_flow.", "u_core_reset.", "u_status.")
CLOCK_PASSES = re.compile(r"^(ICG|BUF|INV|CKINV|HB)")
DATA_PASSES = re.compile(r"^(BUF|INV|HB)")

failures = []


def check(condition, words):
    print(("pass  " if condition else "FAIL  ") + words)
    if not condition:
        failures.append(words)


def give_up(words):
    print(f"FAIL  {words}")
    print("floorplan check could not run")
    sys.exit(1)


def tcl_words(line):
    words, position = [], 0
    while position < len(line):
        if line[position].isspace():
            position += 1
        elif line[position] == "{":
            depth, start = 0, position
            while position < len(line):
                depth += {"{": 1, "}": -1}.get(line[position], 0)
                position += 1
                if depth == 0:
                    break
            words.append(line[start + 1:position - 1])
        else:
            start = position
            while position < len(line) and not line[position].isspace():
                position += 1
            words.append(line[start:position])
    return words


def read_floorplan(path):
    """The dictionary that flow/pea_array/floorplan.py writes into floorplan.tcl."""
    plan = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        words = tcl_words(line)
        if words[:2] == ["set", "::floorplan"]:
            continue
        if words[:3] != ["dict", "set", "::floorplan"] or len(words) < 5:
            give_up(f"floorplan {path} line {number} not read: {line[:60]}")
        *keys, value = words[3:]
        place = plan
        for key in keys[:-1]:
            place = place.setdefault(key, {})
        place[keys[-1]] = value.split()
    for key in ("die", "core", "tile", "sram", "region", "pin"):
        if key not in plan:
            give_up(f"floorplan {path} has no {key} entry")
    return plan


def settings(path):
    found = {}
    for line in Path(path).read_text().splitlines():
        if match := re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line):
            found[match[1]] = match[2]
    return found


def plain(name):
    return name.replace("\\", "")


def inside(box, area):
    return (box.xMin() >= area[0] and box.yMin() >= area[1]
            and box.xMax() <= area[2] and box.yMax() <= area[3])


def overlap(box, area):
    width = min(box.xMax(), area[2]) - max(box.xMin(), area[0])
    height = min(box.yMax(), area[3]) - max(box.yMin(), area[1])
    return max(width, 0) * max(height, 0)


def drivers(net):
    return [iterm for iterm in net.getITerms() if iterm.isOutputSignal()] if net else []


def clock_root(net):
    """The port behind a clock net, through clock gates, buffers and inverters."""
    for _ in range(50):
        if net is None:
            return None
        ports = [bterm.getName() for bterm in net.getBTerms()]
        if ports:
            return ports[0]
        driving = drivers(net)
        if len(driving) != 1 or not CLOCK_PASSES.match(driving[0].getInst().getMaster().getName()):
            return None
        inst = driving[0].getInst()
        pin = inst.findITerm("CLK") or inst.findITerm("A")
        net = pin.getNet() if pin else None
    return None


def first_register(net):
    """The clocked cell that a port's net reaches, through buffers and inverters."""
    for _ in range(50):
        if net is None:
            return None
        loads = [iterm.getInst() for iterm in net.getITerms() if iterm.isInputSignal()]
        for inst in loads:
            if inst.findITerm("CLK") and not inst.getMaster().isBlock():
                return inst
        passes = [inst for inst in loads if DATA_PASSES.match(inst.getMaster().getName())]
        if not passes:
            return None
        output = [iterm for iterm in passes[0].getITerms() if iterm.isOutputSignal()]
        net = output[0].getNet() if output else None
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--db", required=True)
    parser.add_argument("--floorplan", required=True, help="floorplan.tcl of flow/pea_array/floorplan.py --pairs")
    parser.add_argument("--config", required=True)
    parser.add_argument("--sdc", required=True, nargs="+", help="the top's SDC of every mode")
    options = parser.parse_args()

    for path in (options.db, options.floorplan, options.config, *options.sdc):
        if not Path(path).is_file():
            give_up(f"input {path} is missing")

    plan = read_floorplan(options.floorplan)
    database = odb.dbDatabase.create()
    odb.read_db(database, options.db)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        give_up(f"{options.db} holds no design")
    block = chip.getBlock()
    units = block.getDbUnitsPerMicron()
    rows = block.getRows()
    if not rows:
        give_up("the database has no rows")
    site = rows[0].getSite()

    def dbu(value):
        return int(round(float(value) * units))

    def um(value):
        return value / units

    # flow settings
    config = settings(options.config)
    for key, wanted in SETTINGS.items():
        check(config.get(key) == wanted, f"setting {key} is {config.get(key)} (wanted {wanted})")
    sdc_file = config.get("SDC_FILE")
    check(sdc_file in options.sdc, f"setting SDC_FILE is {sdc_file}, one of the SDC files checked")
    for path in options.sdc:
        limits = re.findall(r"^\s*set_max_transition\s+(\S+)\s+\[current_design\]", Path(path).read_text(), re.M)
        check(len(limits) == 1 and float(limits[0]) <= MAX_TRANSITION_PS,
              f"{Path(path).name} limits the transition of the design to {', '.join(limits) or 'nothing'} ps "
              f"(at most {MAX_TRANSITION_PS:g})")
    pdn_script = config.get("PDN_TCL")
    check(bool(pdn_script) and Path(pdn_script).is_file(), f"setting PDN_TCL is {pdn_script}, a script that exists")

    # outline
    die = block.getDieArea()
    width, height = um(die.dx()), um(die.dy())
    planned_die = [dbu(value) for value in plan["die"]]
    check([die.xMin(), die.yMin(), die.xMax(), die.yMax()] == planned_die,
          f"die is {width:.3f} x {height:.3f} um, as planned ({', '.join(plan['die'])})")
    check(width * height <= DIE_AREA_MAX_UM2, f"die area {width * height:.1f} um2 (at most {DIE_AREA_MAX_UM2:.0f})")
    check(die.dy() % site.getHeight() == 0 and die.dx() % site.getWidth() == 0
          and abs(die.dx() - ASPECT * die.dy()) <= site.getWidth(),
          f"aspect {width / height:.4f}, {ASPECT}:1 within one site, height {die.dy() // site.getHeight()} rows")
    core = block.getCoreArea()
    check([core.xMin(), core.yMin(), core.xMax(), core.yMax()] == [dbu(value) for value in plan["core"]],
          f"core area ({um(core.xMin()):.3f}, {um(core.yMin()):.3f}) to ({um(core.xMax()):.3f}, {um(core.yMax()):.3f}) as planned")

    # tiles on the grid
    tiles = [inst for inst in block.getInsts() if inst.getMaster().getName() == "pe_tile"]
    check(len(tiles) == len(plan["tile"]) == 16, f"{len(tiles)} tiles placed, {len(plan['tile'])} planned (16 wanted)")
    tile_master = tiles[0].getMaster() if tiles else None
    misplaced = []
    for inst in tiles:
        indices = re.findall(r"\d+", inst.getName())
        key = " ".join(indices[-2:])
        wanted = plan["tile"].get(key)
        x, y = inst.getBBox().xMin(), inst.getBBox().yMin()
        if not wanted or (x, y) != (dbu(wanted[0]), dbu(wanted[1])) or inst.getOrient() != wanted[2]:
            misplaced.append(f"{inst.getName()} at ({um(x):.3f}, {um(y):.3f}) {inst.getOrient()}")
    check(tiles and not misplaced, f"every tile at its place on the grid ({len(misplaced)} not: {misplaced[:2]})")

    # context SRAM halves
    srams = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() == SRAM_MASTER:
            match = re.search(r"g_column\[(\d+)\]\.u_sram\.u_(low|high)$", plain(inst.getName()))
            srams[(match[1], match[2]) if match else inst.getName()] = inst
    check(len(srams) == len(plan["sram"]) == 8, f"{len(srams)} {SRAM_MASTER} halves placed, {len(plan['sram'])} planned (8 wanted)")
    for key in sorted(plan["sram"]):
        x, y, orientation = plan["sram"][key]
        inst = srams.get(tuple(key.split()))
        if inst is None:
            check(False, f"SRAM half {key}: no instance")
            continue
        placed = (inst.getBBox().xMin(), inst.getBBox().yMin())
        check(placed == (dbu(x), dbu(y)) and inst.getOrient() == orientation,
              f"SRAM half {key} at ({um(placed[0]):.3f}, {um(placed[1]):.3f}) {inst.getOrient()} "
              f"(planned ({x}, {y}) {orientation})")

    # the strip between the planned halves of each column
    sram_master = database.findMaster(SRAM_MASTER)
    if sram_master is None:
        give_up(f"the database has no {SRAM_MASTER} view")
    planned = {}
    for key, (x, y, _) in plan["sram"].items():
        planned[tuple(key.split())] = (dbu(x), dbu(y), dbu(x) + sram_master.getWidth(), dbu(y) + sram_master.getHeight())
    strips = {}
    for column in sorted({column for column, _ in planned}):
        west, east = sorted((planned.get((column, half)) or (0, 0, 0, 0) for half in ("low", "high")))
        strips[column] = (west[2], min(west[1], east[1]), east[0], max(west[3], east[3]))

    grid_top = max(dbu(place[1]) for place in plan["tile"].values()) + (tile_master.getHeight() if tile_master else 0)
    middle = (die.xMin() + die.xMax()) / 2
    for column in sorted({key[0] for key in srams if isinstance(key, tuple)}):
        pair = [srams.get((column, half)) for half in ("low", "high")]
        if None in pair:
            check(False, f"column {column}: the pair is incomplete")
            continue
        west, east = sorted(pair, key=lambda inst: inst.getBBox().xMin())
        edges = []
        for inst in (west, east):
            xs = [(iterm.getBBox().xMin() + iterm.getBBox().xMax()) // 2 for iterm in inst.getITerms()
                  if iterm.getSigType() not in ("POWER", "GROUND")]
            edges.append((min(xs), max(xs)) if xs else None)
        west_box, east_box = west.getBBox(), east.getBBox()
        facing = (edges[0] and edges[1] and edges[0][0] >= west_box.xMax() - dbu(TRACK)
                  and edges[1][1] <= east_box.xMin() + dbu(TRACK) and west_box.xMax() < east_box.xMin())
        pins_at = [f"{um(low):.3f}" if low == high else f"{um(low):.3f} to {um(high):.3f}"
                   for low, high in (edge or (0, 0) for edge in edges)]
        check(west.getOrient() == "MY" and east.getOrient() == "R0" and facing,
              f"column {column}: west half {west.getOrient()} with its pins at x {pins_at[0]}, east half "
              f"{east.getOrient()} with its pins at x {pins_at[1]}, facing the strip from "
              f"{um(west_box.xMax()):.3f} to {um(east_box.xMin()):.3f}")

        column_tiles = [plan["tile"][key] for key in plan["tile"] if key.split()[1] == column]
        if not column_tiles or tile_master is None:
            check(False, f"column {column}: no tile column planned under the pair")
            continue
        left = dbu(column_tiles[0][0])
        right = left + tile_master.getWidth()
        above = min(west_box.yMin(), east_box.yMin()) >= grid_top
        columns = len({key.split()[1] for key in plan["tile"]})
        if int(column) in (0, columns - 1):
            offset = (west_box.xMin() + east_box.xMax()) / 2 - (left + right) / 2
            rule = "centred over its column"
        elif int(column) < columns / 2:
            offset = west_box.xMin() - left
            rule = "at its column's west edge"
        else:
            offset = east_box.xMax() - right
            rule = "at its column's east edge"
        check(above and abs(offset) <= dbu(TRACK),
              f"column {column}: pair above row 0, {rule} ({um(offset):+.3f} um, within {TRACK})")

    # registers: clock domains of the control block and the context output registers
    fabric_registers, core_registers, staging = [], [], {}
    outputs = {column: [] for column in strips}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            continue
        pin = inst.findITerm("CLK")
        if pin is None or pin.getNet() is None:
            continue
        root = clock_root(pin.getNet())
        name = plain(inst.getName())
        if root == "clk_fabric" and (match := STAGING.match(name)):
            staging[match[1]] = inst
        elif root == "clk_fabric":
            fabric_registers.append(inst)
        elif root == "clk_core" and name.startswith(CORE_PREFIXES):
            core_registers.append(inst)
        if match := re.match(r"u_store\.g_column\[(\d+)\]\.(captured\[|u_capture_gate\.)", name):
            outputs.setdefault(match[1], []).append(inst)

    # control regions: the fabric side at the north end of the west margin, the core side between the pairs of columns 1 and 2
    if ({"fabric", "core"} <= set(plan["region"]) and "0 0" in plan["tile"] and tile_master
            and ("1", "high") in planned and ("2", "low") in planned):
        fabric_box = [dbu(value) for value in plan["region"]["fabric"]]
        core_box = [dbu(value) for value in plan["region"]["core"]]
        grid_left = dbu(plan["tile"]["0 0"][0])
        check(fabric_box[2] <= grid_left and fabric_box[1] >= grid_top and fabric_box[3] <= core.yMax(),
              f"region fabric {um(fabric_box[2] - fabric_box[0]):.3f} x {um(fabric_box[3] - fabric_box[1]):.3f} um "
              f"west of the grid at {um(grid_left):.3f} and above row 0 at {um(grid_top):.3f}")
        west_pair, east_pair = planned[("1", "high")], planned[("2", "low")]
        check(core_box[0] >= west_pair[2] and core_box[2] <= east_pair[0] and core_box[1] >= grid_top
              and core_box[3] <= core.yMax() and core_box[0] <= middle <= core_box[2],
              f"region core {um(core_box[2] - core_box[0]):.3f} x {um(core_box[3] - core_box[1]):.3f} um between the pairs "
              f"of columns 1 and 2 ({um(west_pair[2]):.3f} to {um(east_pair[0]):.3f}), under the middle of the die")
    else:
        check(False, "the floorplan gives no fabric and core regions beside four complete pairs")

    # control regions: members and use
    for name, members in (("fabric", fabric_registers), ("core", core_registers)):
        if name not in plan["region"]:
            check(False, f"region {name}: not in the floorplan")
            continue
        box = [dbu(value) for value in plan["region"][name]]
        outside = [plain(inst.getName()) for inst in members if not inside(inst.getBBox(), box)]
        check(members and not outside,
              f"region {name}: {len(outside)} of its {len(members)} registers and clock gates outside "
              f"({', '.join(plan['region'][name])}) {outside[:2]}")

        area = um(box[2] - box[0]) * um(box[3] - box[1])
        check(abs(area - REGION_AREAS_UM2[name]) <= 0.05,
              f"region {name}: {um(box[2] - box[0]):.3f} x {um(box[3] - box[1]):.3f} = {area:.1f} um2 in the floorplan "
              f"({REGION_AREAS_UM2[name]} specified)")

        room = sum(overlap(row.getBBox(), box) for row in rows)
        room -= sum(overlap(blockage.getBBox(), box) for blockage in block.getBlockages())
        # fillers of a routed database take the free rows, so they are not use
        used = sum(overlap(inst.getBBox(), box) for inst in block.getInsts()
                   if not inst.getMaster().isBlock() and inst.isPlaced()
                   and inst.getMaster().getType() != "CORE_SPACER")
        utilization = used / room if room else float("inf")
        check(room > 0 and utilization <= REGION_UTILIZATION_MAX,
              f"region {name}: {100 * utilization:.1f}% used ({um(um(used)):.1f} of {um(um(room)):.1f} um2 of rows, "
              f"at most {100 * REGION_UTILIZATION_MAX:.0f}%)")

    # staging registers: bit n in the strip of column n / 128, which its SRAM halves' write data pins face
    per_column = {column: 0 for column in strips}
    astray = []
    for bit, inst in sorted(staging.items(), key=lambda item: int(item[0])):
        column = str(int(bit) // CONTEXT_WIDTH)
        if column in strips and inside(inst.getBBox(), strips[column]):
            per_column[column] += 1
        else:
            astray.append(f"{plain(inst.getName())} (column {column})")
    check(len(staging) == STAGING_BITS and not astray
          and all(count == CONTEXT_WIDTH for count in per_column.values()),
          f"staging buffer: {len(staging)} registers on clk_fabric ({STAGING_BITS} wanted), "
          f"{', '.join(f'{count} in the strip of column {column}' for column, count in sorted(per_column.items()))}; "
          f"{len(astray)} outside their column's strip {astray[:2]}")

    for column, box in sorted(strips.items()):
        room = sum(overlap(row.getBBox(), box) for row in rows)
        room -= sum(overlap(blockage.getBBox(), box) for blockage in block.getBlockages())
        used = sum(overlap(inst.getBBox(), box) for inst in block.getInsts()
                   if not inst.getMaster().isBlock() and inst.isPlaced()
                   and inst.getMaster().getType() != "CORE_SPACER")
        utilization = used / room if room else float("inf")
        check(room > 0 and utilization <= REGION_UTILIZATION_MAX,
              f"column {column}: strip between the halves {100 * utilization:.1f}% used ({um(um(used)):.1f} of "
              f"{um(um(room)):.1f} um2 of rows, at most {100 * REGION_UTILIZATION_MAX:.0f}%)")

    # context output registers
    for column in sorted(strips):
        members = outputs.get(column, [])
        gates = [inst for inst in members if ".u_capture_gate." in plain(inst.getName())]
        outside = [plain(inst.getName()) for inst in members if not inside(inst.getBBox(), strips[column])]
        check(len(members) - len(gates) == CONTEXT_WIDTH and len(gates) == 1 and not outside,
              f"column {column}: {len(members) - len(gates)} output registers and {len(gates)} clock gate "
              f"inside the strip between the halves ({len(outside)} outside: {outside[:2]})")

    # pins at the generator's places
    pins = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        shapes = [shape for bpin in bterm.getBPins() for shape in bpin.getBoxes()]
        pins[bterm.getName()] = shapes[0] if shapes else None
    unplanned = sorted(set(pins) ^ set(plan["pin"]))
    check(not unplanned, f"{len(pins)} ports, {len(plan['pin'])} planned ({len(unplanned)} differ: {unplanned[:3]})")
    moved = []
    for name, shape in pins.items():
        wanted = plan["pin"].get(name)
        if wanted is None:
            continue
        if (shape is None or shape.getTechLayer().getName() != wanted[0]
                or abs((shape.xMin() + shape.xMax()) / 2 - dbu(wanted[1])) > dbu(TRACK)
                or abs((shape.yMin() + shape.yMax()) / 2 - dbu(wanted[2])) > dbu(TRACK)):
            moved.append(name)
    check(not moved, f"every pin at its planned place, within a track ({len(moved)} not: {moved[:3]})")

    def edge(name):
        shape = pins.get(name)
        if shape is None:
            return None
        layer = shape.getTechLayer().getName()
        if layer == "M5" and shape.yMax() == die.yMax():
            return "north"
        if layer == "M4" and shape.xMin() == die.xMin():
            return "west"
        if layer == "M4" and shape.xMax() == die.xMax():
            return "east"
        return None

    def x_of(name):
        return (pins[name].xMin() + pins[name].xMax()) / 2

    def y_of(name):
        return (pins[name].yMin() + pins[name].yMax()) / 2

    # north pins: the core clock at the middle
    core_box = [dbu(value) for value in plan["region"].get("core", [0, 0, 0, 0])]
    check(edge("clk_core") == "north" and abs(x_of("clk_core") - middle) <= dbu(TRACK)
          and core_box[0] <= x_of("clk_core") <= core_box[2],
          "clk_core at the middle of the north edge (within a track), over the core region")

    # the scan chains of the top itself: the ports beyond the tile rows' chains, told apart by their clock
    tile_chains = len([term for term in tile_master.getMTerms() if term.getName().startswith("scan_in[")]) if tile_master else 0
    row_count = len({key.split()[0] for key in plan["tile"]})
    chain_ports = sorted((int(re.search(r"\d+", name)[0]) for name in pins if name.startswith("scan_in[")))
    top_chains = [index for index in chain_ports if index >= row_count * tile_chains]
    chain_clock = {}
    for index in top_chains:
        bterm = block.findBTerm(f"scan_in[{index}]")
        register = first_register(bterm.getNet() if bterm else None)
        chain_clock[index] = clock_root(register.findITerm("CLK").getNet()) if register else None
    fabric_chains = [index for index, clock in chain_clock.items() if clock == "clk_fabric"]
    core_chains = [index for index, clock in chain_clock.items() if clock == "clk_core"]
    check(tile_chains > 0 and len(fabric_chains) == 1 and len(core_chains) + 1 == len(top_chains),
          f"top chains {top_chains}: fabric {fabric_chains}, core {core_chains} (every one traced to a clock)")

    # north pins: the fabric group over the west margin
    fabric_group = (["clk_fabric", "rst_fabric_n"] + [name for name in pins if name.startswith("ahb_")]
                    + [f"scan_{way}[{index}]" for index in fabric_chains for way in ("in", "out")])
    off_edge = [name for name in fabric_group if edge(name) != "north"]
    check(not off_edge and len(fabric_group) > 4, f"fabric group: {len(fabric_group)} pins on the north edge "
                                                  f"({len(off_edge)} not: {off_edge[:3]})")
    if not off_edge:
        xs = sorted(x_of(name) for name in fabric_group)
        pitch = min(after - before for before, after in zip(xs, xs[1:]))
        check(pitch >= dbu(FABRIC_PIN_PITCH_MIN) - 1,
              f"fabric group at {um(pitch):.3f} um or more apart (at least {FABRIC_PIN_PITCH_MIN})")
        sram_west = min((place[0] for place in planned.values()), default=0)
        margin = dbu(plan["tile"]["0 0"][0]) if "0 0" in plan["tile"] else 0
        beyond = [name for name in fabric_group if x_of(name) > margin]
        clearance = dbu(NORTH_PIN_CLEARANCE)
        check(xs[0] >= die.xMin() + clearance and xs[-1] <= sram_west - clearance,
              f"fabric group from {um(xs[0]):.3f} to {um(xs[-1]):.3f} um, {NORTH_PIN_CLEARANCE:g} um or more from "
              f"the west edge and from column 0's pair at {um(sram_west):.3f} um ({len(beyond)} pins east of the "
              f"west margin at {um(margin):.3f} um: {beyond[:2]})")
        fabric_box = [dbu(value) for value in plan["region"].get("fabric", [0, 0, 0, 0])]
        check(fabric_box[0] <= x_of("clk_fabric") <= fabric_box[2],
              f"clk_fabric at {um(x_of('clk_fabric')):.3f} um, over the fabric region")

    # north pins: the core group beside clk_core
    core_group = (["scan_en", "test_mode", "rst_core_n", "array_stall"]
                  + [f"scan_{way}[{index}]" for index in core_chains for way in ("in", "out")])
    off_edge = [name for name in core_group if edge(name) != "north"]
    far = [name for name in core_group if name in pins and pins[name] and abs(x_of(name) - middle) > dbu(CORE_GROUP_REACH)]
    check(not off_edge and not far, f"core group: {len(core_group)} pins on the north edge within "
                                    f"{CORE_GROUP_REACH:g} um of clk_core ({len(off_edge) + len(far)} not: {(off_edge + far)[:3]})")
    if not off_edge:
        xs = sorted(x_of(name) for name in core_group + ["clk_core"])
        steps = [after - before for before, after in zip(xs, xs[1:])]
        off_pitch = [step for step in steps if abs(step / dbu(CORE_PIN_PITCH) - round(step / dbu(CORE_PIN_PITCH))) > 0.05
                     or step < dbu(CORE_PIN_PITCH) - 1]
        check(not off_pitch, f"core group on a {CORE_PIN_PITCH} um pitch ({len(off_pitch)} gaps off it)")

    # west and east pins beside their tile rows
    for row in sorted({key.split()[0] for key in plan["tile"]}):
        bottom = dbu(plan["tile"][f"{row} 0"][1])
        top = bottom + (tile_master.getHeight() if tile_master else 0)
        number = int(row)
        west = ([f"row_in_data[{32 * number + bit}]" for bit in range(32)]
                + [f"row_in_valid[{number}]", f"row_in_ready[{number}]"]
                + [f"scan_in[{tile_chains * number + chain}]" for chain in range(tile_chains)])
        east = ([f"row_out_data[{32 * number + bit}]" for bit in range(32)]
                + [f"row_out_valid[{number}]", f"row_out_ready[{number}]"]
                + [f"scan_out[{tile_chains * number + chain}]" for chain in range(tile_chains)])
        for side, names in (("west", west), ("east", east)):
            wrong = [name for name in names if edge(name) != side or not bottom <= y_of(name) <= top]
            check(not wrong, f"row {row}: {len(names)} pins on the {side} edge beside the row "
                             f"({um(bottom):.3f} to {um(top):.3f} um) ({len(wrong)} not: {wrong[:3]})")

    # layers: signals on M1 to M7, supply straps on M8 and M9
    pin_layers = sorted({shape.getTechLayer().getName() for shape in pins.values() if shape})
    wire_layers, routed = set(), 0
    supply = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for wire in swire.getWires():
                    if not wire.isVia():
                        supply.setdefault(net.getName(), set()).add(wire.getTechLayer().getName())
            continue
        wire = net.getWire()
        if wire is None:
            continue
        routed += 1
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while (kind := decoder.next()) != odb.dbWireDecoder.END_DECODE:
            if kind in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
                wire_layers.add(decoder.getLayer().getName())
    stray = sorted((set(pin_layers) | wire_layers) - set(SIGNAL_LAYERS))
    check(pin_layers and not stray, f"signal pins on {', '.join(pin_layers)}, {routed} routed signal nets "
                                    f"on {', '.join(sorted(wire_layers)) or 'no layer yet'} (none outside M1 to M7: {stray})")
    for net in ("VDD", "VSS"):
        layers = supply.get(net, set())
        check(set(SUPPLY_TOP_LAYERS) <= layers,
              f"{net} straps on {', '.join(sorted(layers)) or 'no layer'} (M8 and M9 wanted)")

    print(f"{len(failures)} checks failed" if failures else "floorplan targets of pea_array_compact hold")
    sys.exit(1 if failures else 0)


try:
    main()
except SystemExit:
    raise
except Exception as error:
    give_up(f"{type(error).__name__}: {error}")
