#!/usr/bin/env python3
"""Flip-flop triples behind the voters of the synthesized netlist.

usage: scripts/voted_registers.py NETLIST OUT

NETLIST is the flow's hierarchical synthesis result (1_2_yosys.v), in which
every tmr_vote instance is a module of its own. Yosys flattens it with the
voters kept, and each bit of a voter whose three inputs come straight from
flip-flops gives one line of OUT: the three instance names as the placed
database has them. The design's RTL is elaborated too, and the number of
voters must match, so that voters lost to a change of the synthesis settings
stop the script instead of leaving their registers unchecked.
"""

import json
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
FLOP = re.compile(r"^sg13g2_s?df")


def fail(message):
    print(f"voted_registers: FAIL {message}")
    sys.exit(1)


def yosys(script, log):
    result = subprocess.run(["yosys", "-q", "-l", log, "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"yosys stopped ({result.returncode}), see {log}: {result.stderr.strip()[-300:]}")


def cell_libraries():
    flow_home = os.environ.get("FLOW_HOME")
    pdk_root = os.environ.get("PDK_ROOT")
    if not flow_home or not pdk_root:
        fail("FLOW_HOME and PDK_ROOT must be set")
    platform = os.path.join(flow_home, "platforms", "ihp-sg13g2", "lib")
    sram = os.path.join(pdk_root, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib")
    libraries = [os.path.join(platform, "sg13g2_stdcell_typ_1p20V_25C.lib"),
                 os.path.join(platform, "sg13g2_io_typ_1p2V_3p3V_25C.lib"),
                 os.path.join(sram, "RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib"),
                 os.path.join(sram, "RM_IHPSG13_1P_512x16_c2_bm_bist_typ_1p20V_25C.lib")]
    for library in libraries:
        if not os.path.isfile(library):
            fail(f"no cell library at {library}")
    return "; ".join(f"read_liberty -lib {library}" for library in libraries)


def voter_count_in_rtl(work):
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    files = " ".join(os.path.join(ROOT, name) for name in design["files"])
    tally = os.path.join(work, "rtl_voters.txt")
    yosys(f"{cell_libraries()}; "
          f"read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top {design['top']} {files}; "
          f"hierarchy -top {design['top']}; setattr -mod -unset keep_hierarchy *; setattr -mod -set keep_hierarchy 1 tmr_vote*; flatten; "
          f"tee -q -o {tally} select -count t:tmr_vote*",
          os.path.join(work, "rtl.log"))
    with open(tally) as handle:
        match = re.search(r"(\d+) objects", handle.read())
    if not match:
        fail("yosys did not count the RTL's voters")
    return int(match.group(1))


def main():
    if len(sys.argv) != 3:
        fail("usage: scripts/voted_registers.py NETLIST OUT")
    netlist, out = sys.argv[1], sys.argv[2]
    if not os.path.isfile(netlist):
        fail(f"no netlist at {netlist}")

    with tempfile.TemporaryDirectory(prefix="voted_") as work:
        flat = os.path.join(work, "flat.json")
        yosys(f"{cell_libraries()}; read_verilog -sv {netlist}; hierarchy -top delgany; "
              f"setattr -mod -unset keep_hierarchy *; setattr -mod -set keep_hierarchy 1 tmr_vote*; flatten -separator /; opt_clean; "
              f"write_json {flat}",
              os.path.join(work, "netlist.log"))
        with open(flat) as handle:
            top = json.load(handle)["modules"]["delgany"]
        rtl_voters = voter_count_in_rtl(work)

    # Flattened names join the instance names with '/', as the database's do
    def name_of(cell, cell_name):
        return cell_name.lstrip("\\")

    # Bits driven by a flip-flop's Q
    flop_of = {}
    for cell_name, cell in top["cells"].items():
        if FLOP.match(cell["type"]):
            for bit in cell["connections"].get("Q", []):
                flop_of[bit] = name_of(cell, cell_name)

    voters = 0
    triples = set()
    unregistered = 0
    for cell_name, cell in top["cells"].items():
        if not cell["type"].lstrip("\\").startswith("tmr_vote"):
            continue
        voters += 1
        inputs = [cell["connections"].get(port, []) for port in "abc"]
        if not inputs[0] or len(set(map(len, inputs))) != 1:
            fail(f"voter {name_of(cell, cell_name)} has inputs of widths {[len(bits) for bits in inputs]}")
        for bits in zip(*inputs):
            names = [flop_of.get(bit) for bit in bits]
            if all(names):
                triples.add(tuple(sorted(names)))
            else:
                unregistered += 1

    if voters != rtl_voters:
        fail(f"{voters} voters in {netlist}, {rtl_voters} in the RTL")
    if not triples:
        fail("no voter is fed by flip-flops")

    with open(out, "w") as handle:
        handle.write(f"# {len(triples)} flip-flop triples behind {voters} voters of {netlist} "
                     f"({unregistered} voter bits fed by logic); written by scripts/voted_registers.py\n")
        for triple in sorted(triples):
            handle.write("\t".join(triple) + "\n")
    print(f"voted_registers: {len(triples)} triples behind {voters} voters ({unregistered} voter bits fed by logic)")


if __name__ == "__main__":
    main()
