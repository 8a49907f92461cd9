#!/usr/bin/env python3
import os
import shutil
import struct

HERE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "compare_releases")
TOP = "tignish_spe"
# release folders and their stages, as the release comparison lists them
RELEASES = [
    ("flow", ["floorplan", "place", "final"], (260400, 180360)),
    ("eco/flow", ["final"], (260400, 180360)),
    ("grade/flow", ["final"], (260400, 180360)),
    ("rows32/flow", ["floorplan", "place", "final"], (260400, 112320)),
    ("base/flow", ["floorplan", "place", "final"], (260400, 180360)),
]
FIRST_DATE = (2026, 1, 1, 0, 0, 0)
SECOND_DATE = (2026, 1, 2, 12, 30, 0)


def layout(release, stage, die, moved=False):
    x = 10044 if moved else 9990
    return "".join([
        "VERSION 5.8 ;\n",
        "DIVIDERCHAR \"/\" ;\n",
        "BUSBITCHARS \"[]\" ;\n",
        "DESIGN %s ;\n" % TOP,
        "UNITS DISTANCE MICRONS 1000 ;\n",
        "DIEAREA ( 0 0 ) ( %d %d ) ;\n" % die,
        "COMPONENTS 2 ;\n",
        "    - u_apb.irq_q SDFHx1_ASAP7_75t_R + PLACED ( %d 27270 ) FS ;\n" % x,
        "    - %s_%s_buffer BUFx2_ASAP7_75t_R + PLACED ( 12096 27270 ) FS ;\n" % (release.split("/")[0], stage),
        "END COMPONENTS\n",
        "END DESIGN\n",
    ])


def netlist(release):
    return "".join([
        "module %s (clk_core, irq);\n" % TOP,
        "  input clk_core;\n",
        "  output irq;\n",
        "  BUFx2_ASAP7_75t_R %s_final_buffer (.A(clk_core), .Y(irq));\n" % release.split("/")[0],
        "endmodule\n",
    ])


def record(kind, data=b""):
    return struct.pack(">HH", 4 + len(data), kind) + data


def text(value):
    return (value + "\0" * (len(value) % 2)).encode()


def gds(release, die, date=FIRST_DATE, layer=10):
    dates = struct.pack(">12h", *(date + date))
    box = [0, 0, die[0], 0, die[0], die[1], 0, die[1], 0, 0]
    return b"".join([
        record(0x0002, struct.pack(">h", 600)),
        record(0x0102, dates),
        record(0x0206, text(release.split("/")[0])),
        # user unit 1e-3 and database unit 1e-9 in the eight-byte real of the format
        record(0x0305, bytes.fromhex("3e4189374bc6a7ef3944b82fa09b5a51")),
        record(0x0502, dates),
        record(0x0606, text(TOP)),
        record(0x0800),
        record(0x0D02, struct.pack(">h", layer)),
        record(0x0E02, struct.pack(">h", 0)),
        record(0x1003, struct.pack(">10i", *box)),
        record(0x1100),
        record(0x0700),
        record(0x0400),
    ])


def write(root, path, data):
    path = os.path.join(HERE, root, path)
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "wb" if isinstance(data, bytes) else "w") as handle:
        handle.write(data)


def main():
    shutil.rmtree(HERE, ignore_errors=True)
    for release, stages, die in RELEASES:
        for stage in stages:
            write("reference", "%s/%s/%s.def" % (release, stage, TOP), layout(release, stage, die))
        write("reference", "%s/final/%s.v" % (release, TOP), netlist(release))
        write("reference", "%s/final/%s.gds" % (release, TOP), gds(release, die))

    # the base's GDS written a day later: its dates differ, and nothing else
    die = RELEASES[-1][2]
    write("base_dates", "base/flow/final/%s.gds" % TOP, gds("base/flow", die, SECOND_DATE))

    # the base's final DEF with one register a site further east
    write("base_def_changed", "base/flow/final/%s.def" % TOP, layout("base/flow", "final", die, moved=True))

    # the base's GDS with its outline on another layer
    write("base_gds_changed", "base/flow/final/%s.gds" % TOP, gds("base/flow", die, layer=11))


if __name__ == "__main__":
    main()
