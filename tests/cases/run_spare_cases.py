#!/usr/bin/env python3
import os
import re
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
SCRIPTS = os.path.join(ROOT, "scripts")
PLAN = os.path.join(HERE, "spare_plan.mk")
KINDS = ["INVx2", "BUFx4", "NAND2x1", "NOR2x1", "AND2x2", "OR2x2", "AOI22x1", "OAI22x1", "XOR2x1", "SDFHx1", "TIELOx1",
         "TIEHIx1"]

CLOCK_LEAVES = {"0,1": "clknet_1_clk_core", "2,1": "clknet_0_pclk"}


def run(arguments):
    result = subprocess.run([sys.executable] + arguments, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def floorplan(case, config=PLAN, *options):
    return run([os.path.join(SCRIPTS, "check_floorplan.py"), "--def", os.path.join(HERE, case), "--config", config,
                "--only", "spares"] + list(options))


def cells(case, config=PLAN):
    return run([os.path.join(SCRIPTS, "check_cells.py"), "--def", os.path.join(HERE, case), "--config", config,
                "--only", "spares"])


def verdict(status, output, patterns):
    """Whether the run failed exactly on the patterns: each failure line matches one, and each matches a line."""
    failures = [line for line in output.splitlines() if line.startswith("FAIL ")]
    stray = [line for line in failures if not any(re.search(pattern, line) for pattern in patterns)]
    unseen = [pattern for pattern in patterns if not any(re.search(pattern, line) for line in failures)]
    return status == (1 if patterns else 0) and not stray and not unseen


def table(work):
    path = os.path.join(work, "spares.tsv")
    status, output = run([os.path.join(SCRIPTS, "spare_table.py"), "--def", os.path.join(HERE, "spares_used.def"),
                          "--config", PLAN, "--out", path])
    if status:
        return False, output
    with open(path) as handle:
        lines = [line.rstrip("\n").split("\t") for line in handle if not line.startswith("#")]
    header, rows = lines[0], [dict(zip(lines[0], line)) for line in lines[1:]]
    states = {row["instance"]: row["state"] for row in rows}
    used = [row for row in rows if row["state"] == "used"]
    flops = {row["instance"]: row for row in rows if row["kind"] == "SDFHx1"}

    # the spare flip-flops form one chain from scan_in[15] to scan_out[15]
    order = [name for name, row in flops.items() if row["scan_from"] == "scan_in[15]"]
    while order and flops[order[-1]]["scan_to"] in flops:
        order.append(flops[order[-1]]["scan_to"])
    ok = (len(rows) == 120 and len(header) == 14 and list(states.values()).count("unused") == 119
          and [row["instance"] for row in used] == ["spare_2_0_NAND2x1_0"]
          and used[0]["pins"] == "A=fix_select Y=fix_select_n"
          and all(row["clock_net"] == CLOCK_LEAVES.get(row["tile"], "clknet_0_clk_core") for row in flops.values())
          and len(order) == 8 and flops[order[-1]]["scan_to"] == "scan_out[15]"
          and all(row["tie_net"] == "spare_%s_%s_low" % tuple(row["tile"].split(",")) for row in rows
                  if not row["kind"].startswith("TIEHI")))
    return ok, output + "".join("\t".join(line) + "\n" for line in lines[:20])


def main():
    results = []

    def expect(text, outcome, patterns):
        status, output = outcome
        results.append((text, verdict(status, output, patterns), output))

    expect("spares_good.def passes", floorplan("spares_good.def"), [])
    expect("spares_good.def passes with every spare required unused",
           floorplan("spares_good.def", PLAN, "--spares-unused"), [])
    expect("spares_good.def passes with the group's setting on one line",
           floorplan("spares_good.def", os.path.join(HERE, "spare_plan_line.mk")), [])
    expect("spares_good.def is refused where the plan bounds the reach from cells above the band at 100 um",
           floorplan("spares_good.def", os.path.join(HERE, "spare_plan_outside.mk")),
           [r"^FAIL spares: reach of %s outside the band 1[23]\d\.\d um at most \(100 um\)" % kind for kind in KINDS])
    expect("spares_good.def is refused where the settings plan no spares",
           floorplan("spares_good.def", os.path.join(ROOT, "flow", "config.mk")),
           [r"^FAIL spares: 120 spare_\* cells, and the settings plan none"])
    expect("spares_missing_cell.def is refused on its count and its group",
           floorplan("spares_missing_cell.def"),
           [r"^FAIL spares: 119 spare cells, 120 planned",
            r"^FAIL spares: 7 of 8 groups .*tile 2,1 has NOR2x1 1 of 2; spare_2_1_NOR2x1_1 is missing$"])
    expect("spares_misnumbered.def is refused on its group",
           floorplan("spares_misnumbered.def"),
           [r"^FAIL spares: 7 of 8 groups .*: spare_0_1_INVx2_1 is missing; spare_0_1_INVx2_5 is numbered beyond"])
    expect("spares_unplanned_kind.def is refused on its count and the kind",
           floorplan("spares_unplanned_kind.def"),
           [r"^FAIL spares: 121 spare cells", r"^FAIL spares: 1 spares of a kind .*spare_1_0_NAND3x1_0"])
    expect("spares_wrong_master.def is refused on the master",
           floorplan("spares_wrong_master.def"),
           [r"^FAIL spares: 1 spares on another master .*spare_3_1_INVx2_0 INVx2_ASAP7_75t_L \(INVx2_ASAP7_75t_R\)"])
    expect("spares_out_of_tile.def is refused on the tile",
           floorplan("spares_out_of_tile.def"), [r"^FAIL spares: 119 spares with their centre .*spare_1_1_BUFx4_0 .*tile 2,1$"])
    expect("spares_in_channel.def is refused on the channel",
           floorplan("spares_in_channel.def"),
           [r"^FAIL spares: 1 spares over .*spare_0_1_TIEHIx1_0 over the channel u_state_bank0 to u_state_bank1$"])
    expect("spares_used.def passes with its used spare reported",
           floorplan("spares_used.def"), [])
    status, output = floorplan("spares_used.def")
    results.append(("spares_used.def names its used spare", bool(re.search(
        r"^INFO spares: 1 of 120 spares used: spare_2_0_NAND2x1_0 \(A=fix_select, Y=fix_select_n\)$", output, re.M)),
        output))
    expect("spares_used.def is refused where every spare must be unused",
           floorplan("spares_used.def", PLAN, "--spares-unused"),
           [r"^FAIL spares: 1 of 120 spares used: spare_2_0_NAND2x1_0 .*every spare must be unused$"])
    expect("spares_open_input.def is refused on the open input",
           floorplan("spares_open_input.def"), [r"^FAIL spares: 1 faults of spare pins.*spare_3_1_AOI22x1_0 B2 is open$"])
    expect("spares_unclocked.def is refused on the flip-flop's clock, its net and its root",
           floorplan("spares_unclocked.def"),
           [r"^FAIL spares: 1 faults of spare pins.*spare_1_1_SDFHx1_0 CLK is on spare_clock_cut, not a clock net$",
            r"^FAIL spares: 6 spare flip-flops on clk_core and 1 on pclk by their clock roots, 7 and 1 planned, "
            r"and 1 traced to no port$",
            r"^FAIL spares: 1 spare flip-flops whose clock traces back to no port: "
            r"spare_1_1_SDFHx1_0 spare_clock_cut has 0 drivers$"])
    expect("spares_pclk_extra.def is refused on the count by clock and on the pclk tiles",
           floorplan("spares_pclk_extra.def"),
           [r"^FAIL spares: 6 spare flip-flops on clk_core and 2 on pclk by their clock roots, 7 and 1 planned$",
            r"^FAIL spares: pclk spare flip-flops in tiles 1,0 2,1, planned in the top 1 .*\(2,1 3, 1,0 1 of 2 "])
    expect("spares_pclk_tile.def is refused on the pclk tile alone",
           floorplan("spares_pclk_tile.def"),
           [r"^FAIL spares: pclk spare flip-flops in tiles 1,0, planned in the top 1 .*\(2,1 3, 1,0 1 of 2 "])
    expect("spares_clock_shorted.def is refused on the root of the shorted leaf",
           floorplan("spares_clock_shorted.def"),
           [r"^FAIL spares: 6 spare flip-flops on clk_core and 1 on pclk .*, and 1 traced to no port$",
            r"^FAIL spares: 1 spare flip-flops whose clock traces back to no port: "
            r"spare_0_1_SDFHx1_0 clknet_1_clk_core has 2 drivers \(clkbuf_1_clk_core/Y \S+/Y\)$"])
    expect("spares_register_unclocked.def is refused on the register that the ranking cannot place",
           floorplan("spares_register_unclocked.def"),
           [r"^FAIL spares: 13 of 14 registers in the logic band traced .*: apb_register_0 apb_clock_cut has 0 drivers$"])
    expect("spares_gated_clock.def is refused on the gated spare",
           floorplan("spares_gated_clock.def"),
           [r"^FAIL spares: 1 spare flip-flops behind a clock gate .*: spare_3_0_SDFHx1_0 \(clock gates 1, inverters 0\)$"])
    expect("spares_inverted_clock.def is refused on the inverted spare",
           floorplan("spares_inverted_clock.def"),
           [r"^FAIL spares: 1 spare flip-flops behind a clock gate .*: spare_3_1_SDFHx1_0 \(clock gates 0, inverters 1\)$"])
    expect("spares_good.def is refused where the plan lacks SPARE_PCLK_GROUPS",
           floorplan("spares_good.def", os.path.join(HERE, "spare_plan_no_pclk.mk")),
           [r"^FAIL spares: spare flip-flops not counted by clock: the settings lack SPARE_PCLK_GROUPS$"])
    expect("spares_far.def is refused on the reach of every kind",
           floorplan("spares_far.def"), [r"^FAIL spares: reach of %s \d+\.\d um at most \(60 um\)" % kind for kind in KINDS])

    expect("cell check: spares_good.def passes", cells("spares_good.def"), [])
    expect("cell check: spares_good.def is refused where the settings plan no spares",
           cells("spares_good.def", os.path.join(ROOT, "flow", "config.mk")), [r"^FAIL 120 spare_\* cells"])
    expect("cell check: spares_missing_cell.def is refused on the count of its group",
           cells("spares_missing_cell.def"),
           [r"^FAIL 119 spare cells by kind: .*NOR2x1 15 of 16",
            r"^FAIL 7 of 8 groups .*tile 2,1 has NOR2x1 1 of 2; spare_2_1_NOR2x1_1 is missing$"])
    expect("cell check: spares_misnumbered.def is refused on its group", cells("spares_misnumbered.def"),
           [r"^FAIL 7 of 8 groups .*spare_0_1_INVx2_5 is numbered beyond"])
    expect("cell check: spares_unplanned_kind.def is refused on the kind",
           cells("spares_unplanned_kind.def"),
           [r"^FAIL 121 spare cells by kind", r"^FAIL 1 spares of no planned kind.*spare_1_0_NAND3x1_0"])
    expect("cell check: spares_wrong_master.def is refused on the master",
           cells("spares_wrong_master.def"), [r"^FAIL 1 spares on another master .*spare_3_1_INVx2_0"])

    with tempfile.TemporaryDirectory() as work:
        ok, output = table(work)
        results.append(("spare table of spares_used.def: 120 spares, one used, the flip-flops on their leaves and one chain",
                        ok, output))

    failed = 0
    for text, ok, output in results:
        print("%s: %s" % ("ok" if ok else "not ok", text))
        if not ok:
            failed += 1
            print(output)
    print("%d passed, %d failed" % (len(results) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
