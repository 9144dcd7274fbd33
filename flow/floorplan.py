"""Floorplan of gather from the synthesized netlist: outline, macros, blockages and pins.

Run as: openroad -python -exit flow/floorplan.py 1_synth.odb OUTPUT_FOLDER
"""

import json
import math
import re
import sys
from pathlib import Path

import odb

# OUTLINE
ASPECT = 1.5               # height over width
UTILIZATION = 0.52         # cells and macros over the core
MARGIN = 1.08              # die edge to core edge, four rows
STEP = 0.27                # outline unit: keeps both sides on the site and row grid
# Fixed at RTL freeze (commit e04fc4e). The outline that the netlist asks for
# is still derived and reported beside it.
FROZEN_DIE_UM = (151.74, 227.61)

# UNITS BY HALF
SOUTH_UNITS = {"gather_front", "gather_index", "gather_lane", "gather_coalescer", "gather_csr", "gather_reset_sync"}
NORTH_UNITS = {"gather_xbar", "gather_assembly"}
SPLIT_UNITS = {"gather_tracker"}  # issue in the south, capture and queue in the north

# MACROS
DESCRIPTOR = "fakeram7_64x256"
RECORD = "fakeregfile_128x64"
BANK = "fakeregfile_64x64"
BANK_CHANNEL = 16.0        # between the two banks of a facing pair
PAIR_GAP = 0.54            # between the backs of two pairs
ROW_GAP = 4.32             # between the two bank rows
RECORD_GAP = 2.16          # between the two record macros
WEST_STRIP = 0.14          # of the core width, for the return registers
EAST_STRIP = 0.15          # of the core width, for the response capture
XBAR_GAP = 8.0             # least room between the bank block and the record SRAMs

# PINS
EDGE_PITCH = 0.192         # one M4 and one M6 pin at each step on the east and west edges
TOP_PITCH = 0.096          # M5 pins on the north and south edges


def snap(value, step=STEP):
    return math.ceil(value / step - 1e-9) * step


def grid(value, pitch, offset):
    return offset + round((value - offset) / pitch) * pitch


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


class Floorplan:
    def __init__(self, odb_path, out, hierarchy):
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, str(odb_path))
        self.block = self.db.getChip().getBlock()
        self.dbu = self.block.getDbUnitsPerMicron()
        self.out = out
        self.units = hierarchy
        self.macros = {}
        for inst in self.block.getInsts():
            master = inst.getMaster()
            if master.isBlock():
                self.macros.setdefault(master.getName(), []).append(inst)
        for name, count in ((DESCRIPTOR, 1), (RECORD, 2), (BANK, 8)):
            found = len(self.macros.get(name, []))
            if found != count:
                sys.exit(f"floorplan: {found} instances of {name}, expected {count}")
        for insts in self.macros.values():
            insts.sort(key=lambda inst: natural_key(inst.getName()))
        self.tcl_macros = []
        self.tcl_pins = []
        self.report = {}

    def um(self, value):
        return value / self.dbu

    def size(self, inst):
        master = inst.getMaster()
        return self.um(master.getWidth()), self.um(master.getHeight())

    # AREAS
    def areas(self):
        halves = {"south": 0.0, "north": 0.0}
        cells = 0.0
        for inst in self.block.getInsts():
            master = inst.getMaster()
            if master.isBlock():
                continue
            area = self.um(master.getWidth()) * self.um(master.getHeight())
            cells += area
            top = inst.getName().split("/")[0]
            kind = self.units.get(top.replace("\\", ""), "")
            if kind in SOUTH_UNITS:
                halves["south"] += area
            elif kind in NORTH_UNITS:
                halves["north"] += area
            else:
                halves["south"] += area / 2
                halves["north"] += area / 2
        macro_area = {}
        for name, insts in self.macros.items():
            width, height = self.size(insts[0])
            macro_area[name] = width * height * len(insts)
        halves["south"] += macro_area[DESCRIPTOR] + macro_area[RECORD] / 2
        halves["north"] += macro_area[BANK] + macro_area[RECORD] / 2
        return cells, sum(macro_area.values()), halves

    # OUTLINE
    def outline(self):
        cells, macros, halves = self.areas()
        core_needed = (cells + macros) / UTILIZATION
        # (w - 2m)(1.5 w - 2m) = core area, with w the die width
        a, b, c = ASPECT, -2 * MARGIN * (1 + ASPECT), 4 * MARGIN ** 2 - core_needed
        width = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)
        unit = snap(width / 2)
        derived = (2 * unit, 3 * unit)
        self.die = (0.0, 0.0) + FROZEN_DIE_UM
        self.core = (MARGIN, MARGIN, FROZEN_DIE_UM[0] - MARGIN, FROZEN_DIE_UM[1] - MARGIN)
        core_width = self.core[2] - self.core[0]
        core_height = self.core[3] - self.core[1]
        south_share = halves["south"] / (halves["south"] + halves["north"])
        self.boundary = snap(self.core[1] + core_height * south_share, 0.54)
        self.report.update({
            "cell_area_um2": round(cells, 1), "macro_area_um2": round(macros, 1),
            "die_um": [round(v, 3) for v in self.die], "core_um": [round(v, 3) for v in self.core],
            "derived_die_um": [round(v, 3) for v in derived],
            "utilization": round((cells + macros) / (core_width * core_height), 4),
            "south_area_um2": round(halves["south"], 1), "north_area_um2": round(halves["north"], 1),
            "boundary_y_um": round(self.boundary, 3),
        })
        (self.out / "die_area.txt").write_text(" ".join(f"{v:.3f}" for v in self.die) + "\n")
        (self.out / "core_area.txt").write_text(" ".join(f"{v:.3f}" for v in self.core) + "\n")

    # MACROS
    def place(self, inst, x, y, orientation):
        x = round(x / 0.054) * 0.054
        y = round(y / 0.27) * 0.27
        width, height = self.size(inst)
        self.tcl_macros.append(f"place_macro -macro_name {{{inst.getName()}}} -location {{{x:.3f} {y:.3f}}} -orientation {orientation}")
        self.report.setdefault("macros", {})[inst.getName()] = [round(x, 3), round(y, 3), orientation]
        return (x, y, x + width, y + height)

    def blockage(self, box, soft=False, density=None):
        x1, y1, x2, y2 = box
        if x2 - x1 <= 0 or y2 - y1 <= 0:
            return
        options = " -soft" if soft else ""
        if density is not None:
            options = f" -max_density {density}"
        self.tcl_macros.append(f"create_blockage -region {{{x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f}}}{options}")

    def strips(self, block_width, record_width):
        """West and east strips, narrowed alike where the core is too narrow for the nominal ones."""
        core_width = self.core[2] - self.core[0]
        west, east = WEST_STRIP * core_width, EAST_STRIP * core_width
        room = core_width - block_width - record_width - XBAR_GAP
        if room < west + east:
            west, east = west * room / (west + east), east * room / (west + east)
        if min(west, east) < 6:
            sys.exit(f"floorplan: the core is {core_width:.1f} um wide, too narrow for the bank block and the record SRAMs")
        self.report["strips_um"] = [round(west, 2), round(east, 2)]
        return west, east

    def place_macros(self):
        cx1, cy1, cx2, cy2 = self.core
        banks = self.macros[BANK]
        bank_width, bank_height = self.size(banks[0])
        block_width = 4 * bank_width + 2 * BANK_CHANNEL + PAIR_GAP
        block_height = 2 * bank_height + ROW_GAP
        west_strip, east_strip = self.strips(block_width, self.size(self.macros[RECORD][0])[0])

        # Descriptor SRAM in the south-west corner, its pins facing east
        descriptor = self.macros[DESCRIPTOR][0]
        self.descriptor_box = self.place(descriptor, cx1, cy1, "MY")
        if self.descriptor_box[3] > self.boundary - 5:
            sys.exit("floorplan: the descriptor SRAM does not fit in the south half")

        # Record SRAMs stacked across the boundary in the east, pins facing west
        south, north = self.macros[RECORD]
        record_width, record_height = self.size(south)
        record_x = cx2 - east_strip - record_width
        self.record_boxes = [
            self.place(south, record_x, self.boundary - RECORD_GAP / 2 - record_height, "R0"),
            self.place(north, record_x, self.boundary + RECORD_GAP / 2, "R0"),
        ]
        self.blockage((record_x, self.record_boxes[0][3], self.record_boxes[0][2], self.record_boxes[1][1]))

        # Banks in two rows of two facing pairs, west of centre in the north half
        block_x = cx1 + west_strip
        north_height = cy2 - self.boundary
        block_y = self.boundary + (north_height - block_height) / 2
        if north_height < block_height + 4:
            sys.exit("floorplan: the bank block does not fit in the north half")
        columns = [
            (block_x, "MY"),
            (block_x + bank_width + BANK_CHANNEL, "R0"),
            (block_x + 2 * bank_width + BANK_CHANNEL + PAIR_GAP, "MY"),
            (block_x + 3 * bank_width + 2 * BANK_CHANNEL + PAIR_GAP, "R0"),
        ]
        self.bank_boxes = []
        for index, inst in enumerate(banks):
            row, column = divmod(index, 4)
            x, orientation = columns[column]
            y = block_y + row * (bank_height + ROW_GAP)
            self.bank_boxes.append(self.place(inst, x, y, orientation))
        self.bank_rows = [(self.bank_boxes[0][1], self.bank_boxes[0][3]), (self.bank_boxes[4][1], self.bank_boxes[4][3])]

        # Narrow gaps hold no cells: between the pairs and between the rows
        left, right = self.bank_boxes[1][2], self.bank_boxes[2][0]
        self.blockage((left, block_y, right, block_y + block_height))
        self.blockage((block_x, self.bank_rows[0][1], block_x + block_width, self.bank_rows[1][0]))

        # The channels take the align stage and the hold buffers, so the placer
        # may fill them only to half density.
        for row_low, row_high in self.bank_rows:
            for first in (0, 2):
                x1 = self.bank_boxes[first][2]
                x2 = self.bank_boxes[first + 1][0]
                self.blockage((x1, row_low, x2, row_high), density=50)
                self.report.setdefault("channels_um", []).append(
                    [round(x1, 3), round(row_low, 3), round(x2, 3), round(row_high, 3)])
        self.report["bank_block_um"] = [round(block_x, 3), round(block_y, 3),
                                        round(block_x + block_width, 3), round(block_y + block_height, 3)]

    # PINS
    def ports(self, pattern):
        found = [term for term in self.block.getBTerms() if re.fullmatch(pattern, term.getName())]
        return sorted(found, key=lambda term: natural_key(term.getName()))

    def pin(self, term, layer, x, y):
        if layer in ("M4", "M6"):
            size = "0.240 0.024" if layer == "M4" else "0.240 0.032"
        else:
            size = "0.024 0.240"
        self.tcl_pins.append(f"place_pin -pin_name {{{term.getName()}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
                             f"-pin_size {{{size}}} -force_to_die_boundary")
        self.placed.add(term.getName())

    def side_pins(self, terms, side, low, high):
        """Pins in name order from low to high along one edge, M4 and M6 in turn (M5 on north and south)."""
        if not terms:
            return
        x1, y1, x2, y2 = self.die
        if side in ("west", "east"):
            slots = len(terms) / 2
            pitch = EDGE_PITCH
        else:
            slots = len(terms)
            pitch = TOP_PITCH
        span = high - low
        if slots * pitch > span:
            sys.exit(f"floorplan: {len(terms)} pins need {slots * pitch:.1f} um on the {side} edge, {span:.1f} given")
        start = low + (span - slots * pitch) / 2
        for index, term in enumerate(terms):
            if side in ("west", "east"):
                layer = "M4" if index % 2 == 0 else "M6"
                step = index // 2
                y = start + (step + 0.5) * pitch
                y = grid(y, 0.048, 0.012) if layer == "M4" else grid(y, 0.064, 0.016)
                self.pin(term, layer, x1 if side == "west" else x2, y)
            else:
                x = grid(start + (index + 0.5) * pitch, 0.048, 0.012)
                self.pin(term, "M5", x, y1 if side == "south" else y2)

    def place_pins(self):
        self.placed = set()
        x1, y1, x2, y2 = self.die
        cx1, cy1, cx2, cy2 = self.core
        middle = (x1 + x2) / 2

        # West: fabric link. Requests above the descriptor SRAM, responses by bank row.
        request = self.ports(r"fab_req_(valid|line\[\d+\]|id\[\d+\])") + self.ports(r"fab_req_ready")
        self.side_pins(request, "west", self.descriptor_box[3] + 2, self.boundary - 2)
        for row, (row_low, row_high) in enumerate(self.bank_rows):
            bits = []
            for bank in range(4 * row, 4 * row + 4):
                bits += [term for term in self.ports(r"fab_rsp_data\[\d+\]")
                         if 64 * bank <= int(re.search(r"\d+", term.getName()).group()) < 64 * bank + 64]
            self.side_pins(bits, "west", row_low, row_high)
        control = self.ports(r"fab_rsp_(valid|ready|id\[\d+\]|status\[\d+\])")
        self.side_pins(control, "west", self.bank_rows[0][1], self.bank_rows[1][0])

        # East: memory link. Requests in the south half, responses in the north half.
        self.side_pins(self.ports(r"mem_req_.*"), "east", cy1 + 2, self.boundary - 2)
        responses = self.ports(r"mem_rsp_(valid|ready|error|tag\[\d+\])") + self.ports(r"mem_rsp_data\[\d+\]")
        self.side_pins(responses, "east", self.boundary + 2, cy2 - 2)

        # South: AXI4-Lite, east of the descriptor SRAM
        self.side_pins(self.ports(r"cfg_.*"), "south", self.descriptor_box[2] + 2, cx2 - 2)

        # North: clocks in the middle, resets, test and scan either side
        self.side_pins(self.ports(r"clk|aclk"), "north", middle - 2, middle + 2)
        west_group = self.ports(r"rst_n|aresetn|test_mode|scan_en") + self.ports(r"scan_in\[\d+\]")
        self.side_pins(west_group, "north", middle - 24, middle - 4)
        self.side_pins(self.ports(r"scan_out\[\d+\]"), "north", middle + 4, middle + 24)

        missing = [term.getName() for term in self.block.getBTerms()
                   if term.getSigType() not in ("POWER", "GROUND") and term.getName() not in self.placed]
        if missing:
            sys.exit(f"floorplan: ports without a place: {' '.join(missing[:10])}")

    def write(self):
        (self.out / "macros.tcl").write_text(
            "# Macros and blockages, written by flow/floorplan.py\n" + "\n".join(self.tcl_macros) + "\n")
        (self.out / "pins.tcl").write_text(
            "# Pins, written by flow/floorplan.py\n" + "\n".join(self.tcl_pins) + "\n")
        (self.out / "floorplan.json").write_text(json.dumps(self.report, indent=1) + "\n")
        (self.out / "floorplan_vars.tcl").write_text(
            f"set floorplan_boundary {self.boundary:.3f}\n"
            f"set floorplan_core {{{' '.join(f'{v:.3f}' for v in self.core)}}}\n")
        print(f"floorplan: die {self.report['die_um']}, utilization {self.report['utilization']:.3f}, "
              f"boundary at y = {self.boundary:.2f} um, {len(self.placed)} pins")


def main():
    odb_path, out = Path(sys.argv[1]), Path(sys.argv[2])
    out.mkdir(parents=True, exist_ok=True)
    hierarchy = json.loads((out.parent / "hierarchy.json").read_text())["units"]
    plan = Floorplan(odb_path, out, hierarchy)
    plan.outline()
    plan.place_macros()
    plan.place_pins()
    plan.write()


main()
