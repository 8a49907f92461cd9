#!/usr/bin/env python3
import argparse
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(HERE)), "scripts"))
from check_floorplan import platform_lefs, read_config, read_lef_sizes  # noqa: E402

PINS = ["clk_core", "pclk", "scan_en", "scan_in[15]", "scan_out[15]", "fft_valid", "hist_data[63]", "paddr[0]"]
# the tied inputs of each kind, typed in from the cell library rather than read by the checks' own code
INPUTS = {"INV": ["A"], "BUF": ["A"], "NAND2": ["A", "B"], "NOR2": ["A", "B"], "AND2": ["A", "B"], "OR2": ["A", "B"],
          "XOR2": ["A", "B"], "AOI22": ["A1", "A2", "B1", "B2"], "OAI22": ["A1", "A2", "B1", "B2"],
          "NAND3": ["A", "B", "C"]}
# cell, master, input pin, its net, output net, tile and row offset from the tile's group
CLOCK_CELLS = [
    ("clkbuf_0_clk_core", "BUFx4_ASAP7_75t_R", "A", "clk_core", "clknet_0_clk_core", (1, 1), -2),
    ("clkbuf_1_clk_core", "BUFx4_ASAP7_75t_R", "A", "clk_core", "clknet_1_clk_core", (0, 1), -2),
    ("clkbuf_0_pclk", "BUFx4_ASAP7_75t_R", "A", "pclk", "clknet_0_pclk", (2, 1), -2),
    ("apb_clock_gate", "ICGx1_ASAP7_75t_R", "CLK", "clknet_0_pclk", "apb_clock_gated", (2, 1), -3),
]
CLOCK_NETS = ["clknet_0_clk_core", "clknet_1_clk_core", "clknet_0_pclk", "apb_clock_gated"]
SPARE_CLOCKS = {(0, 1): "clknet_1_clk_core", (2, 1): "clknet_0_pclk"}
APB_REGISTERS = [((2, 1), 2), ((2, 1), 3), ((2, 1), 4), ((1, 0), 2)]
DBU = 1000
SITE = 54
ROW = 270


def section(text, name):
    match = re.search(r"^%s \d+ ;\n(.*?)^END %s\n" % (name, name), text, re.S | re.M)
    if not match:
        raise ValueError("the DEF has no %s section" % name)
    return match.group(1)


def inputs_of(kind):
    return INPUTS[re.sub(r"x\d+$", "", kind)]


class Design:
    def __init__(self, text, plan, sizes):
        self.header = re.search(r"^VERSION.*?^DIEAREA[^\n]*\n", text, re.S | re.M).group(0)
        rows = re.findall(r"^ROW [^\n]*\n", text, re.M)
        self.rows = rows[0] + rows[-1]
        first = rows[0].split()
        last = rows[-1].split()
        self.core = (int(first[3]), int(first[4]), int(first[3]) + int(first[7]) * SITE, int(last[4]) + ROW)
        lines = [line.strip() for line in section(text, "COMPONENTS").split(";\n") if line.strip()]
        self.macros = [line for line in lines if "fakeram7_256x256" in line]
        sram_south = min(int(re.search(r"\( (\d+) (\d+) \)", line).group(2)) for line in self.macros)
        self.band = (self.core[0], self.core[1], self.core[2], sram_south - round(float(plan["SRAM_HALO_UM"]) * DBU))
        self.pins = {}
        for block in section(text, "PINS").split(";\n"):
            match = re.match(r"\s*- (\S+) ", block)
            if match and match.group(1) in PINS:
                self.pins[match.group(1)] = block.rstrip() + " ;\n"
        missing = sorted(set(PINS) - set(self.pins))
        if missing or len(self.macros) != 6:
            raise ValueError("the DEF lacks pins %s or has %d SRAMs" % (missing, len(self.macros)))
        self.blockages = section(text, "BLOCKAGES")
        self.sizes = sizes
        self.logic = self.sample(lines, plan)
        self.components = []
        self.nets = {}

    def sample(self, lines, plan):
        """Logic cells nearest to each tile's corners and centre, and every fiftieth cell above the band."""
        cells = []
        for line in lines:
            words = line.split()
            master = words[2]
            if re.match(r"(TAPCELL|FILLER|DECAP|fakeram)", master) or "PLACED" not in words:
                continue
            x, y = int(words[words.index("(") + 1]), int(words[words.index("(") + 2])
            width = round(self.sizes[master][0] * DBU)
            cells.append((x + width / 2, y + ROW / 2, words[1], master, line))
        columns, rows = (int(value) for value in plan["SPARE_GRID"].split())
        band = self.band
        chosen = {}
        for row in range(rows):
            for column in range(columns):
                x0 = band[0] + (band[2] - band[0]) * column / columns
                x1 = band[0] + (band[2] - band[0]) * (column + 1) / columns
                y0 = band[1] + (band[3] - band[1]) * row / rows
                y1 = band[1] + (band[3] - band[1]) * (row + 1) / rows
                for x, y in ((x0, y0), (x1, y0), (x0, y1), (x1, y1), ((x0 + x1) / 2, (y0 + y1) / 2)):
                    inside = [cell for cell in cells if x0 <= cell[0] <= x1 and y0 <= cell[1] <= y1]
                    cell = min(inside, key=lambda cell: abs(cell[0] - x) + abs(cell[1] - y))
                    chosen[cell[2]] = cell
        above = sorted((cell for cell in cells if cell[1] > band[3]), key=lambda cell: cell[2])
        for cell in above[::50]:
            chosen[cell[2]] = cell
        return [chosen[name] for name in sorted(chosen)]

    def place_groups(self, plan):
        columns, rows = (int(value) for value in plan["SPARE_GRID"].split())
        group = [(entry.split(":")[0], int(entry.split(":")[1])) for entry in plan["SPARE_GROUP"].split()]
        length = sum(round(self.sizes[master][0] * DBU) * count for master, count in group)
        band = self.band
        chain = "scan_spare_in"
        self.nets = {"clk_core": [("PIN", "clk_core")], "pclk": [("PIN", "pclk")], "scan_en": [("PIN", "scan_en")],
                     chain: [("PIN", "scan_in[15]")]}
        self.nets.update({net: [] for net in CLOCK_NETS})
        self.origins = {}
        for row in range(rows):
            for column in range(columns):
                centre_x = band[0] + (band[2] - band[0]) * (column + 0.5) / columns
                centre_y = band[1] + (band[3] - band[1]) * (row + 0.5) / rows
                x = band[0] + round((centre_x - length / 2 - band[0]) / SITE) * SITE
                row_index = round((centre_y - band[1]) / ROW - 0.5)
                y = band[1] + row_index * ROW
                low = "spare_%d_%d_low" % (column, row)
                self.nets[low] = []
                self.origins[(column, row)] = (x, y)
                for master, count in group:
                    kind = master.split("_ASAP7")[0]
                    for index in range(count):
                        name = "spare_%d_%d_%s_%d" % (column, row, kind, index)
                        self.components.append([name, master, x, y, "FS" if row_index % 2 else "N"])
                        x += round(self.sizes[master][0] * DBU)
                        if kind.startswith("TIELO"):
                            self.nets[low].insert(0, (name, "L"))
                        elif kind.startswith("SDFH"):
                            self.nets[low].append((name, "D"))
                            self.nets[SPARE_CLOCKS.get((column, row), "clknet_0_clk_core")].append((name, "CLK"))
                            self.nets["scan_en"].append((name, "SE"))
                            self.nets[chain].append((name, "SI"))
                            chain = "scan_spare_%d_%d" % (column, row)
                            self.nets[chain] = [(name, "QN")]
                        elif not kind.startswith("TIEHI"):
                            self.nets[low] += [(name, pin) for pin in inputs_of(kind)]
        self.nets[chain].append(("PIN", "scan_out[15]"))

        # clock trees: a buffer on each root, a leaf of its own for group 0,1, and pclk registers behind a
        # clock gate in tiles 2,1 and 1,0, so that tile 2,1 holds the most
        for name, master, pin, net, output, tile, offset in CLOCK_CELLS:
            self.add_cell(name, master, tile, offset)
            self.nets[net].append((name, pin))
            self.nets[output].append((name, "GCLK" if master.startswith("ICG") else "Y"))
        for index, (tile, offset) in enumerate(APB_REGISTERS):
            name = "apb_register_%d" % index
            self.add_cell(name, "SDFHx1_ASAP7_75t_R", tile, offset)
            self.nets["apb_clock_gated"].append((name, "CLK"))
        for cell in self.logic:
            if cell[3].startswith("SDFH"):
                self.nets["clknet_0_clk_core"].append((cell[2], "CLK"))

    def add_cell(self, name, master, tile, offset):
        x, y = self.origins[tile]
        component = [name, master, x, y, "N"]
        self.move(component, x, y + offset * ROW)
        self.components.append(component)

    def connect(self, name, pin, net):
        self.disconnect(name, pin)
        self.nets.setdefault(net, []).append((name, pin))

    def move(self, component, x, y):
        component[2], component[3] = x, y
        component[4] = "FS" if (y - self.band[1]) // ROW % 2 else "N"

    def component(self, name):
        return next(component for component in self.components if component[0] == name)

    def disconnect(self, name, pin):
        for members in self.nets.values():
            if (name, pin) in members:
                members.remove((name, pin))

    def remove(self, name):
        self.components.remove(self.component(name))
        for members in self.nets.values():
            members[:] = [member for member in members if member[0] != name]

    def write(self, path):
        out = self.header + self.rows + "\n"
        components = sorted(self.macros) + [cell[4] for cell in self.logic] + [
            "- %s %s + PLACED ( %d %d ) %s" % tuple(component) for component in self.components]
        out += "COMPONENTS %d ;\n" % len(components) + "".join("    %s ;\n" % line.lstrip() for line in components)
        out += "END COMPONENTS\n\n"
        out += "PINS %d ;\n" % len(self.pins) + "".join(self.pins[name] for name in sorted(self.pins)) + "END PINS\n\n"
        out += "BLOCKAGES %d ;\n" % self.blockages.count(";") + self.blockages + "END BLOCKAGES\n\n"
        out += "NETS %d ;\n" % len(self.nets)
        for net in sorted(self.nets):
            out += "    - %s %s + USE SIGNAL ;\n" % (net, " ".join("( %s %s )" % member for member in self.nets[net]))
        out += "END NETS\n\nEND DESIGN\n"
        with open(os.path.join(HERE, path), "w") as handle:
            handle.write(out)


def main():
    parser = argparse.ArgumentParser(description="Writes the spare checks' cases from a placed DEF of this design.")
    parser.add_argument("def_file", help="placed DEF without spares, such as build/flow/place/tignish_spe.def")
    parser.add_argument("--config", default=os.path.join(HERE, "spare_plan.mk"))
    arguments = parser.parse_args()
    plan = read_config(arguments.config)
    text = open(arguments.def_file).read()
    sizes = read_lef_sizes(platform_lefs())

    def design():
        made = Design(text, plan, sizes)
        made.place_groups(plan)
        return made

    design().write("spares_good.def")

    # a group without one of its cells
    made = design()
    made.remove("spare_2_1_NOR2x1_1")
    made.write("spares_missing_cell.def")

    # a group with its count right but one cell misnumbered
    made = design()
    made.component("spare_0_1_INVx2_1")[0] = "spare_0_1_INVx2_5"
    for members in made.nets.values():
        members[:] = [("spare_0_1_INVx2_5" if inst == "spare_0_1_INVx2_1" else inst, pin) for inst, pin in members]
    made.write("spares_misnumbered.def")

    # a kind that the plan does not have, tied like the others
    made = design()
    tie = made.component("spare_1_0_TIEHIx1_0")
    made.components.append(["spare_1_0_NAND3x1_0", "NAND3x1_ASAP7_75t_R", tie[2] + 162, tie[3], tie[4]])
    made.nets["spare_1_0_low"] += [("spare_1_0_NAND3x1_0", pin) for pin in INPUTS["NAND3"]]
    made.write("spares_unplanned_kind.def")

    # a Vt swap
    made = design()
    made.component("spare_3_1_INVx2_0")[1] = "INVx2_ASAP7_75t_L"
    made.write("spares_wrong_master.def")

    # one cell a tile east of its group, in the band and clear of every keep-out
    made = design()
    cell = made.component("spare_1_1_BUFx4_0")
    cell[2] += round((made.band[2] - made.band[0]) / int(plan["SPARE_GRID"].split()[0]) / SITE) * SITE
    made.write("spares_out_of_tile.def")

    # one cell in its own tile but under the mouth of the state banks' channel
    made = design()
    made.move(made.component("spare_0_1_TIEHIx1_0"), made.band[0] + round((45000 - made.band[0]) / SITE) * SITE,
              made.band[1] + 304 * ROW)
    made.write("spares_in_channel.def")

    # a NAND2 taken into use by a metal-only fix: its input from a logic cell, its output to another
    made = design()
    drivers = [cell[2] for cell in made.logic if re.match(r"(INV|BUF)x", cell[3])]
    if len(drivers) < 2:
        raise ValueError("the sample of logic cells holds fewer than two buffers or inverters")
    made.disconnect("spare_2_0_NAND2x1_0", "A")
    made.nets["fix_select"] = [(drivers[0], "Y"), ("spare_2_0_NAND2x1_0", "A")]
    made.nets["fix_select_n"] = [("spare_2_0_NAND2x1_0", "Y"), (drivers[1], "A")]
    made.write("spares_used.def")

    # an input left open
    made = design()
    made.disconnect("spare_3_1_AOI22x1_0", "B2")
    made.write("spares_open_input.def")

    # a spare flip-flop cut from its clock
    made = design()
    made.disconnect("spare_1_1_SDFHx1_0", "CLK")
    made.nets["spare_clock_cut"] = [("spare_1_1_SDFHx1_0", "CLK")]
    made.write("spares_unclocked.def")

    # a spare flip-flop of a clk_core tile moved to pclk
    made = design()
    made.connect("spare_1_0_SDFHx1_0", "CLK", "clknet_0_pclk")
    made.write("spares_pclk_extra.def")

    # the count on each clock kept, with the pclk spare in the tile with the second most pclk registers
    made = design()
    made.connect("spare_2_1_SDFHx1_0", "CLK", "clknet_0_clk_core")
    made.connect("spare_1_0_SDFHx1_0", "CLK", "clknet_0_pclk")
    made.write("spares_pclk_tile.def")

    # a logic output shorted to the leaf of group 0,1, which the forward reach from the ports still finds
    made = design()
    gate = next(cell[2] for cell in made.logic if cell[3].startswith("AND2"))
    made.nets["clknet_1_clk_core"].append((gate, "Y"))
    made.write("spares_clock_shorted.def")

    # a pclk register of the ranked tiles cut from its clock
    made = design()
    made.connect("apb_register_0", "CLK", "apb_clock_cut")
    made.write("spares_register_unclocked.def")

    # a spare flip-flop behind a clock gate of its own
    made = design()
    made.add_cell("core_clock_gate", "ICGx1_ASAP7_75t_R", (3, 0), -2)
    made.nets["clknet_0_clk_core"].append(("core_clock_gate", "CLK"))
    made.nets["core_clock_gated"] = [("core_clock_gate", "GCLK")]
    made.connect("spare_3_0_SDFHx1_0", "CLK", "core_clock_gated")
    made.write("spares_gated_clock.def")

    # a spare flip-flop on the inverted clock
    made = design()
    made.add_cell("core_clock_inverter", "INVx2_ASAP7_75t_R", (3, 1), -2)
    made.nets["clknet_0_clk_core"].append(("core_clock_inverter", "A"))
    made.nets["core_clock_inverted"] = [("core_clock_inverter", "Y")]
    made.connect("spare_3_1_SDFHx1_0", "CLK", "core_clock_inverted")
    made.write("spares_inverted_clock.def")

    # the south-west group in the north-east corner of its own tile, out of reach of the tile's far corner
    made = design()
    columns, rows = (int(value) for value in plan["SPARE_GRID"].split())
    group = [component for component in made.components if component[0].startswith("spare_0_0_")]
    east = made.band[0] + (made.band[2] - made.band[0]) / columns - 1000
    north = made.band[1] + (made.band[3] - made.band[1]) / rows - 2 * ROW
    end = group[-1][2] + round(sizes[group[-1][1]][0] * DBU)
    shift_x = round((east - end) / SITE) * SITE
    shift_y = round((north - group[0][3]) / ROW) * ROW
    for component in group:
        made.move(component, component[2] + shift_x, component[3] + shift_y)
    made.write("spares_far.def")

if __name__ == "__main__":
    main()
