#!/usr/bin/env python3
import argparse
import math
import re
from pathlib import Path

ROWS = 4
COLUMNS = 4
TOP_CHAINS = 3
CHANNEL = 10.0
ASPECT = 1.2
SRAM_HALO = 3.0
CORE_INSET_SITES = 40
CORE_INSET_ROWS = 8

TRACK = 0.048
EDGE_PIN_LAYER = "M4"
NORTH_PIN_LAYER = "M5"
PIN_DEPTH = 0.24
NORTH_PIN_PITCH = 0.96
NORTH_PIN_CLEARANCE = 5.0

BUMP_PITCH = 50.0
PAD_SIDE = 16.0
MESH_PITCH = 10.0
MESH_WIDTH = 1.6

# pea_array_compact (--pairs): each context SRAM is two 256x64 halves side by
# side, the west half mirrored, with one register strip between their pin edges
PAIR_WIDTH = 47.6
ROW_HALO = 1.08
FABRIC_PIN_PITCH = 0.72


def read_lef_macros(path):
    macros = {}
    text = Path(path).read_text()
    for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        pins = {}
        for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s", body, re.M | re.S):
            port = re.search(r"LAYER\s+(\S+)\s*;\s*RECT\s+([-\d.\s]+);", pin.group(2))
            if port:
                pins[pin.group(1)] = (port.group(1), tuple(float(v) for v in port.group(2).split()))
        macros[name] = {"size": (float(size.group(1)), float(size.group(2))), "pins": pins}
    return macros


def read_site(path, name):
    text = Path(path).read_text()
    match = re.search(rf"^SITE\s+{name}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S)
    return float(match.group(1)), float(match.group(2))


def snap_down(value, step):
    return math.floor(value / step + 1e-6) * step


def snap_up(value, step):
    return math.ceil(value / step - 1e-6) * step


def snap_near(value, offset, pitch):
    return offset + round((value - offset) / pitch) * pitch


def pin_centre(rect):
    return (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2


def edge_of(rect, width, height):
    x, y = pin_centre(rect)
    distances = {"west": x, "east": width - x, "south": y, "north": height - y}
    return min(distances, key=distances.get)


class Floorplan:
    def __init__(self, tile, sram, site, pairs=False):
        self.tile, self.sram, self.pairs = tile, sram, pairs
        self.site_width, self.row_height = site
        tile_width, tile_height = tile["size"]
        sram_width, sram_height = sram["size"]

        # sizes
        # The grid is four tiles and three channels each way. Tiles sit on the
        # M4 and M5 track pitch, so that their pins stay on the top's tracks,
        # and the channel is rounded down to it, never exceeding 10 um.
        # The north strip holds the channel to row 0 and the SRAMs with a halo
        # above and below (10 + 3 + 84 + 3 = 100 um). The south margin is one
        # channel, so that row 3 has the clearance of the inner rows. The
        # height follows, the width is 1.2 times the height, and the west and
        # east margins for the row FIFOs take what is left of the width.
        self.pitch_x = snap_down(tile_width + CHANNEL, TRACK)
        self.pitch_y = snap_down(tile_height + CHANNEL, TRACK)
        self.channel_x = self.pitch_x - tile_width
        self.channel_y = self.pitch_y - tile_height
        self.grid_width = (COLUMNS - 1) * self.pitch_x + tile_width
        self.grid_height = (ROWS - 1) * self.pitch_y + tile_height
        self.north = self.channel_y + SRAM_HALO + sram_height + SRAM_HALO
        self.south = CHANNEL

        self.inset_x = CORE_INSET_SITES * self.site_width
        self.inset_y = CORE_INSET_ROWS * self.row_height
        self.height = snap_up(self.south + self.grid_height + self.north, self.row_height)
        self.width = snap_up(ASPECT * self.height, self.site_width)
        self.margin = (self.width - self.grid_width) / 2

        grid_left = snap_down(self.margin, TRACK)
        grid_bottom = snap_up(self.south, TRACK)
        self.tiles = {}
        for row in range(ROWS):
            for column in range(COLUMNS):
                self.tiles[row, column] = (grid_left + column * self.pitch_x,
                                           grid_bottom + (ROWS - 1 - row) * self.pitch_y)

        # SRAMs
        # Every fakeram pin is on its west edge, on M4, a horizontal layer that
        # can reach the pins only across a vertical edge. The SRAM is therefore
        # upright (R0 or MY) and never turned. Each sits at the outer side of
        # its column with its pins towards the middle of the die, which faces
        # them to the column's SRAM output and distribution registers and to
        # the sequencer and staging buffer in the control block.
        sram_bottom = snap_up(grid_bottom + self.grid_height + self.channel_y + SRAM_HALO, TRACK)
        self.srams = {}
        self.regions = {}
        if pairs:
            self.place_pairs(sram_bottom)
        for column in range(COLUMNS if not pairs else 0):
            left, _ = self.tiles[0, column]
            if column < COLUMNS / 2:
                self.srams[column] = (left, sram_bottom, "MY")
            else:
                self.srams[column] = (left + tile_width - sram_width, sram_bottom, "R0")

        self.chains = sum(1 for name in tile["pins"] if name.startswith("scan_in["))
        self.pins = {}
        self.place_edge_pins()
        if pairs:
            self.place_compact_north_pins()
        else:
            self.place_north_pins()

    # pea_array_compact: two halves a column, each upright, the west half
    # mirrored (pins on its east edge) and the east half as drawn (pins on its
    # west edge), so that both pin edges face the register strip between them.
    # The pairs of the outer columns are centred over their columns; those of
    # columns 1 and 2 sit at their columns' outer edges, which leaves the
    # pocket between them for the core side of the control block. The fabric
    # side of the control block takes the north end of the west margin, above
    # row 0's input FIFO, beside the AHB pins.
    def place_pairs(self, sram_bottom):
        tile_width, _ = self.tile["size"]
        sram_width, sram_height = self.sram["size"]
        self.pair_width = PAIR_WIDTH
        self.strip = PAIR_WIDTH - 2 * sram_width
        pair_left = {}
        for column in range(COLUMNS):
            left, _ = self.tiles[0, column]
            if column in (0, COLUMNS - 1):
                offset = (tile_width - PAIR_WIDTH) / 2
            elif column < COLUMNS / 2:
                offset = 0.0
            else:
                offset = tile_width - PAIR_WIDTH
            pair_left[column] = left + snap_down(offset, TRACK)
            self.srams[column, "low"] = (pair_left[column], sram_bottom, "MY")
            self.srams[column, "high"] = (pair_left[column] + PAIR_WIDTH - sram_width, sram_bottom, "R0")
        grid_left, _ = self.tiles[0, 0]
        _, row0_bottom = self.tiles[0, 0]
        grid_top = row0_bottom + self.tile["size"][1]
        top = self.height - self.inset_y
        self.regions["fabric"] = (self.inset_x, grid_top, grid_left, top)
        # the core region starts at the SRAMs' row halo, above the distribution strip's region
        self.regions["core"] = (pair_left[COLUMNS // 2 - 1] + PAIR_WIDTH, sram_bottom - ROW_HALO,
                                pair_left[COLUMNS // 2], top)
        self.sram_top = sram_bottom + sram_height

    def die_area(self):
        return (0.0, 0.0, self.width, self.height)

    def core_area(self):
        return (self.inset_x, self.inset_y, self.width - self.inset_x, self.height - self.inset_y)

    def tile_pin_y(self, row, column, name):
        layer, rect = self.tile["pins"][name]
        return self.tiles[row, column][1] + pin_centre(rect)[1]

    def track_y(self, y):
        return snap_near(y, 0.012, 0.048)

    def add_pin(self, name, layer, x, y):
        taken = {(pin[0], round(pin[1], 3), round(pin[2], 3)) for pin in self.pins.values()}
        if (layer, round(x, 3), round(y, 3)) in taken:
            raise SystemExit(f"pin {name} lands on another pin at ({x:.3f}, {y:.3f})")
        self.pins[name] = (layer, x, y)

    def free_slot(self, layer, x, y):
        used = {round(pin[2], 3) for pin in self.pins.values() if pin[0] == layer and round(pin[1], 3) == round(x, 3)}
        step = 0
        while True:
            for candidate in (y + step * 0.096, y - step * 0.096):
                if all(abs(candidate - other) > 0.09 for other in used):
                    return candidate
            step += 1

    # west and east pins beside their tile rows, level with the tile pins they feed
    def place_edge_pins(self):
        west, east = 0.0, self.width
        for row in range(ROWS):
            first, last = 0, COLUMNS - 1
            for bit in range(32):
                self.add_pin(f"row_in_data[{32 * row + bit}]", EDGE_PIN_LAYER, west,
                             self.track_y(self.tile_pin_y(row, first, f"op_in_data[{bit}]")))
                self.add_pin(f"row_out_data[{32 * row + bit}]", EDGE_PIN_LAYER, east,
                             self.track_y(self.tile_pin_y(row, last, f"res_out_data[{bit}]")))
            for chain in range(self.chains):
                self.add_pin(f"scan_in[{self.chains * row + chain}]", EDGE_PIN_LAYER, west,
                             self.track_y(self.tile_pin_y(row, first, f"scan_in[{chain}]")))
                self.add_pin(f"scan_out[{self.chains * row + chain}]", EDGE_PIN_LAYER, east,
                             self.track_y(self.tile_pin_y(row, last, f"scan_out[{chain}]")))
            valid_in = self.track_y(self.tile_pin_y(row, first, "op_in_valid"))
            self.add_pin(f"row_in_valid[{row}]", EDGE_PIN_LAYER, west, valid_in)
            self.add_pin(f"row_in_ready[{row}]", EDGE_PIN_LAYER, west,
                         self.track_y(self.free_slot(EDGE_PIN_LAYER, west, valid_in)))
            valid_out = self.track_y(self.tile_pin_y(row, last, "res_out_valid"))
            self.add_pin(f"row_out_valid[{row}]", EDGE_PIN_LAYER, east, valid_out)
            self.add_pin(f"row_out_ready[{row}]", EDGE_PIN_LAYER, east,
                         self.track_y(self.free_slot(EDGE_PIN_LAYER, east, valid_out)))

    # north pins: the core clock at the middle of the die, above the control
    # block, the fabric side of the control port to its west and the core side
    # to its east. Each of the top's own chains has both its ports at the end
    # nearest the registers it links: the core chains at the two ends, the
    # fabric chain beside the fabric ports. Empty slots keep the clocks apart
    # from their neighbours.
    def place_north_pins(self):
        west_chain, east_chain, fabric_chain = range(ROWS * self.chains, ROWS * self.chains + TOP_CHAINS)
        ahb_inputs = (["ahb_hsel", "ahb_hwrite", "ahb_hready"]
                      + [f"ahb_htrans[{bit}]" for bit in range(2)]
                      + [f"ahb_hsize[{bit}]" for bit in range(3)]
                      + [f"ahb_haddr[{bit}]" for bit in range(12)]
                      + [f"ahb_hwdata[{bit}]" for bit in range(32)])
        ahb_outputs = (["ahb_hreadyout", "ahb_hresp"]
                       + [f"ahb_hrdata[{bit}]" for bit in range(32)])
        west = ([None, None, "clk_fabric", None, "rst_fabric_n",
                 f"scan_in[{fabric_chain}]", f"scan_out[{fabric_chain}]"] + ahb_inputs
                + ["scan_en", "test_mode", f"scan_in[{west_chain}]", f"scan_out[{west_chain}]"])
        east = ([None, None, "rst_core_n", "array_stall"] + ahb_outputs
                + [f"scan_in[{east_chain}]", f"scan_out[{east_chain}]"])
        # the group stays between the two middle SRAMs, closing up from the
        # nominal pitch where it would otherwise reach over them
        middle = snap_near(self.width / 2, 0.012, 0.048)
        west_sram, east_sram = self.srams[COLUMNS // 2 - 1], self.srams[COLUMNS // 2]
        room = min(middle - (west_sram[0] + self.sram["size"][0]), east_sram[0] - middle) - NORTH_PIN_CLEARANCE
        pitch = min(NORTH_PIN_PITCH, snap_down(room / max(len(west), len(east)), TRACK))
        top = self.height
        self.add_pin("clk_core", NORTH_PIN_LAYER, middle, top)
        for step, name in enumerate(west, start=1):
            if name:
                self.add_pin(name, NORTH_PIN_LAYER, snap_near(middle - step * pitch, 0.012, 0.048), top)
        for step, name in enumerate(east, start=1):
            if name:
                self.add_pin(name, NORTH_PIN_LAYER, snap_near(middle + step * pitch, 0.012, 0.048), top)
        self.north_pin_pitch = pitch

    # pea_array_compact: the core group stays at the middle of the die, over
    # the pocket between the pairs of columns 1 and 2, and the fabric group
    # (its clock, reset and chain, and the AHB-Lite port) stands over the
    # fabric region at the north end of the west margin, at FABRIC_PIN_PITCH
    # or closer where the edge up to column 0's pair is shorter than the group.
    def place_compact_north_pins(self):
        west_chain, east_chain, fabric_chain = range(ROWS * self.chains, ROWS * self.chains + TOP_CHAINS)
        ahb_inputs = (["ahb_hsel", "ahb_hwrite", "ahb_hready"]
                      + [f"ahb_htrans[{bit}]" for bit in range(2)]
                      + [f"ahb_hsize[{bit}]" for bit in range(3)]
                      + [f"ahb_haddr[{bit}]" for bit in range(12)]
                      + [f"ahb_hwdata[{bit}]" for bit in range(32)])
        ahb_outputs = (["ahb_hreadyout", "ahb_hresp"]
                       + [f"ahb_hrdata[{bit}]" for bit in range(32)])
        top = self.height
        core_west = [None, None, "scan_en", "test_mode", f"scan_in[{west_chain}]", f"scan_out[{west_chain}]"]
        core_east = [None, None, "rst_core_n", "array_stall", f"scan_in[{east_chain}]", f"scan_out[{east_chain}]"]
        middle = snap_near(self.width / 2, 0.012, 0.048)
        self.add_pin("clk_core", NORTH_PIN_LAYER, middle, top)
        for step, name in enumerate(core_west, start=1):
            if name:
                self.add_pin(name, NORTH_PIN_LAYER, snap_near(middle - step * NORTH_PIN_PITCH, 0.012, 0.048), top)
        for step, name in enumerate(core_east, start=1):
            if name:
                self.add_pin(name, NORTH_PIN_LAYER, snap_near(middle + step * NORTH_PIN_PITCH, 0.012, 0.048), top)
        self.core_pin_pitch = NORTH_PIN_PITCH

        # the fabric clock in the middle of its group, inputs to its west and outputs to its east
        west = list(reversed(ahb_inputs)) + [f"scan_in[{fabric_chain}]", "rst_fabric_n", None, None]
        east = [None, None, f"scan_out[{fabric_chain}]"] + ahb_outputs
        sram_west = min(x for (x, _, _) in self.srams.values())
        x0, x1 = NORTH_PIN_CLEARANCE, sram_west - NORTH_PIN_CLEARANCE
        count = len(west) + 1 + len(east)
        pitch = min(FABRIC_PIN_PITCH, snap_down((x1 - x0) / count, TRACK))
        centre = snap_near(x0 + (len(west) + 0.5) * (x1 - x0) / count, 0.012, 0.048)
        self.add_pin("clk_fabric", NORTH_PIN_LAYER, centre, top)
        for step, name in enumerate(reversed(west), start=1):
            if name:
                self.add_pin(name, NORTH_PIN_LAYER, snap_near(centre - step * pitch, 0.012, 0.048), top)
        for step, name in enumerate(east, start=1):
            if name:
                self.add_pin(name, NORTH_PIN_LAYER, snap_near(centre + step * pitch, 0.012, 0.048), top)
        self.north_pin_pitch = pitch
        self.fabric_pin_span = (centre - len(west) * pitch, centre + len(east) * pitch)

    # supply mesh and bumps
    # Bumps of each rail stand on a square grid of BUMP_PITCH, the ground grid
    # offset by half a pitch both ways, and the pair is centred on the die.
    # M9 and M8 straps of a rail run at MESH_PITCH, placed so that two straps of
    # the pad's own rail pass under every pad, 5 um either side of its centre.
    def bumps(self):
        span_x = self.width - PAD_SIDE - BUMP_PITCH / 2
        span_y = self.height - PAD_SIDE - BUMP_PITCH / 2
        count_x = int(span_x // BUMP_PITCH) + 1
        count_y = int(span_y // BUMP_PITCH) + 1
        origin_x = snap_near((self.width - (count_x - 1) * BUMP_PITCH - BUMP_PITCH / 2) / 2, 0.0, 0.08)
        origin_y = snap_near((self.height - (count_y - 1) * BUMP_PITCH - BUMP_PITCH / 2) / 2, 0.0, 0.08)
        pads = {"VDD": [], "VSS": []}
        for i in range(count_x):
            for j in range(count_y):
                pads["VDD"].append((origin_x + i * BUMP_PITCH, origin_y + j * BUMP_PITCH))
                pads["VSS"].append((origin_x + BUMP_PITCH / 2 + i * BUMP_PITCH,
                                    origin_y + BUMP_PITCH / 2 + j * BUMP_PITCH))
        return origin_x, origin_y, pads

    def mesh(self):
        origin_x, origin_y, _ = self.bumps()
        quarter = MESH_PITCH / 2
        start_x = {"VDD": (origin_x + quarter) % MESH_PITCH, "VSS": origin_x % MESH_PITCH}
        start_y = {"VDD": (origin_y + quarter) % MESH_PITCH, "VSS": origin_y % MESH_PITCH}
        return start_x, start_y

    def straps(self, net, axis):
        start_x, start_y = self.mesh()
        start, length = (start_x[net], self.width) if axis == "x" else (start_y[net], self.height)
        positions, position = [], start
        while position + MESH_WIDTH / 2 <= length:
            if position - MESH_WIDTH / 2 >= 0:
                positions.append(round(position, 4))
            position += MESH_PITCH
        return positions

    def sources(self):
        _, _, pads = self.bumps()
        points = {}
        for net, centres in pads.items():
            columns, rows = self.straps(net, "x"), self.straps(net, "y")
            points[net] = []
            for x, y in centres:
                under_x = [column for column in columns if abs(column - x) + MESH_WIDTH / 2 <= PAD_SIDE / 2]
                under_y = [row for row in rows if abs(row - y) + MESH_WIDTH / 2 <= PAD_SIDE / 2]
                points[net].append([(column, row) for column in under_x for row in under_y])
        return points


def tcl_list(values):
    return "{" + " ".join(f"{value:.4f}" if isinstance(value, float) else str(value) for value in values) + "}"


def write_tcl(plan, path):
    lines = ["set ::floorplan [dict create]",
             f"dict set ::floorplan die {tcl_list(plan.die_area())}",
             f"dict set ::floorplan core {tcl_list(plan.core_area())}",
             f"dict set ::floorplan rows {ROWS}",
             f"dict set ::floorplan columns {COLUMNS}"]
    for (row, column), (x, y) in sorted(plan.tiles.items()):
        lines.append(f"dict set ::floorplan tile {{{row} {column}}} {tcl_list((x, y, 'R0'))}")
    for column, (x, y, orientation) in sorted(plan.srams.items()):
        key = f"{{{column[0]} {column[1]}}}" if isinstance(column, tuple) else column
        lines.append(f"dict set ::floorplan sram {key} {tcl_list((x, y, orientation))}")
    for name, box in sorted(plan.regions.items()):
        lines.append(f"dict set ::floorplan region {name} {tcl_list(box)}")
    for name, (layer, x, y) in sorted(plan.pins.items()):
        if layer == EDGE_PIN_LAYER:
            size = (PIN_DEPTH, 0.024)
            x = PIN_DEPTH / 2 if x == 0 else x - PIN_DEPTH / 2
        else:
            size = (0.024, PIN_DEPTH)
            y -= PIN_DEPTH / 2
        lines.append(f"dict set ::floorplan pin {{{name}}} {tcl_list((layer, x, y, *size))}")
    start_x, start_y = plan.mesh()
    for net in ("VDD", "VSS"):
        lines.append(f"dict set ::floorplan mesh {net} {tcl_list((start_x[net], start_y[net]))}")
    lines.append(f"dict set ::floorplan mesh pitch {MESH_PITCH}")
    lines.append(f"dict set ::floorplan mesh width {MESH_WIDTH}")
    for net, pads in plan.sources().items():
        flat = [value for points in pads for point in points for value in point]
        lines.append(f"dict set ::floorplan sources {net} {tcl_list(flat)}")
    Path(path).write_text("\n".join(lines) + "\n")


def write_make(plan, path):
    die = " ".join(f"{value:.4f}" for value in plan.die_area())
    core = " ".join(f"{value:.4f}" for value in plan.core_area())
    Path(path).write_text(f"export DIE_AREA = {die}\nexport CORE_AREA = {core}\n")


def write_sources(plan, path):
    lines = ["[power]",
             f"# bumps at a {BUMP_PITCH:g} um pitch for each rail, {PAD_SIDE:g} um pads; each line is one pad,",
             "# given as the crossings of its own rail's M9 and M8 straps under it"]
    for net, pads in plan.sources().items():
        lines.append(f"sources.{net} = [")
        for points in pads:
            lines.append("    " + ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in points) + ",")
        lines.append("]")
    Path(path).write_text("\n".join(lines) + "\n")


def write_summary(plan, path):
    _, _, pads = plan.bumps()
    tile_width, tile_height = plan.tile["size"]
    rows = [("tile", f"{tile_width:.3f} x {tile_height:.3f}"),
            ("channels (x, y)", f"{plan.channel_x:.3f}, {plan.channel_y:.3f}"),
            ("tile grid", f"{plan.grid_width:.3f} x {plan.grid_height:.3f}"),
            ("north strip", f"{plan.north:.3f}"),
            ("south margin", f"{plan.south:.3f}"),
            ("west and east margins", f"{plan.margin:.3f}"),
            ("die", f"{plan.width:.3f} x {plan.height:.3f}"),
            ("aspect", f"{plan.width / plan.height:.4f}"),
            ("bumps", f"{len(pads['VDD'])} VDD, {len(pads['VSS'])} VSS"),
            ("north pin pitch", f"{plan.north_pin_pitch:.3f}")]
    for (row, column), (x, y) in sorted(plan.tiles.items()):
        rows.append((f"tile ({row}, {column})", f"{x:.3f}, {y:.3f}"))
    for column, (x, y, orientation) in sorted(plan.srams.items()):
        label = f"sram {column[0]} {column[1]}" if isinstance(column, tuple) else f"sram {column}"
        rows.append((label, f"{x:.3f}, {y:.3f} {orientation}"))
    if plan.pairs:
        rows.append(("pair width, strip", f"{plan.pair_width:.3f}, {plan.strip:.3f}"))
        rows.append(("core pin pitch", f"{plan.core_pin_pitch:.3f}"))
        rows.append(("fabric pins x", f"{plan.fabric_pin_span[0]:.3f} to {plan.fabric_pin_span[1]:.3f}"))
    for name, (x0, y0, x1, y1) in sorted(plan.regions.items()):
        rows.append((f"region {name}", f"({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f}), "
                                       f"{x1 - x0:.3f} x {y1 - y0:.3f} = {(x1 - x0) * (y1 - y0):.1f} um2"))
    if plan.pairs:
        rows.append(("die area", f"{plan.width * plan.height:.1f} um2"))
    Path(path).write_text("".join(f"{name:24s} {value}\n" for name, value in rows))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--sram-lef", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--sources")
    parser.add_argument("--pairs", action="store_true",
                        help="pea_array_compact: two fakeram_256x64 halves for each context SRAM")
    args = parser.parse_args()

    tile = read_lef_macros(args.tile_lef)["pe_tile"]
    sram = read_lef_macros(args.sram_lef)["fakeram_256x64" if args.pairs else "fakeram_256x128"]
    site = read_site(args.cell_lef, "asap7sc7p5t")
    tile_width, tile_height = tile["size"]
    for name, (layer, rect) in tile["pins"].items():
        expected = {"op_in": "west", "res_in": "west", "scan_in": "west",
                    "op_out": "east", "res_out": "east", "scan_out": "east"}
        side = next((edge for prefix, edge in expected.items() if name.startswith(prefix)), None)
        if side and edge_of(rect, tile_width, tile_height) != side:
            raise SystemExit(f"tile pin {name} is not on the {side} edge")

    plan = Floorplan(tile, sram, site, pairs=args.pairs)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_tcl(plan, out / "floorplan.tcl")
    write_make(plan, out / "floorplan.mk")
    write_summary(plan, out / "summary.txt")
    if args.sources:
        write_sources(plan, args.sources)


if __name__ == "__main__":
    main()
