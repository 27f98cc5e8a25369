#!/usr/bin/env python3
"""Checks that an asynchronously asserted reset reaches registers only through their reset pins.

The RTL is read with Yosys, flattened with test_mode tied low and mapped to single-bit gates. A
reset pin's asynchronous group is every flop whose asynchronous clear or set it reaches, directly
or through a flop of the group. No other flop may have the pin or a group flop in the cone of its
data (sync reset and enable included), and no clock gate or macro in the cone of an input other
than its clock. Only the first stage of a named synchronizer may sample the reset as data.
"""

import argparse
import json
import os
import subprocess
import sys
from collections import defaultdict, deque

KIT = os.environ.get("PDK_ROOT", "/opt/pdk") + "/ihp-sg13g2/libs.ref"
LIBERTY = [
    KIT + "/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
    KIT + "/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib",
]


def fail(message):
    print("RESET CONES FAIL (%s)" % message)
    sys.exit(1)


# NETLIST
def read_netlist(design, rtl_dir, work):
    os.makedirs(work, exist_ok=True)
    files = [os.path.join(rtl_dir, os.path.relpath(name, "rtl")) for name in design["files"]]
    for name in files:
        if not os.path.isfile(name):
            fail("no file " + name)
    script = os.path.join(work, "netlist.ys")
    netlist = os.path.join(work, "netlist.json")
    with open(script, "w") as f:
        for liberty in LIBERTY:
            f.write("read_liberty -lib %s\n" % liberty)
        f.write("read_slang --top %s %s\n" % (design["top"], " ".join(files)))
        f.write("hierarchy -top %s\nproc\nflatten\n" % design["top"])
        f.write("delete -port %s/test_mode\nconnect -set test_mode 1'b0\n" % design["top"])
        f.write("opt_expr\nopt_clean\ntechmap\nopt_expr\nopt_clean\n")
        f.write("write_json %s\n" % netlist)
    log = os.path.join(work, "yosys.log")
    if subprocess.run(["yosys", "-q", "-l", log, "-s", script]).returncode != 0:
        fail("yosys, see " + log)
    with open(netlist) as f:
        return json.load(f)["modules"][design["top"]]


# CELL KINDS
def async_ports(kind):
    """Asynchronous control inputs of a flop type, or None for a cell that is not a flop."""
    if kind.startswith("$_ALDFF"):
        return {"L", "AD"}
    if kind.startswith("$_DFFSR"):
        return {"S", "R"}
    if kind.startswith("$_DFF_") or kind.startswith("$_DFFE_"):
        return {"R"} if len(kind.split("_")[2]) >= 3 else set()
    if kind.startswith("$_SDFF") or kind.startswith("$_DLATCH"):
        return set()
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl", help="RTL folder, design.json's paths are relative to rtl/")
    parser.add_argument("--work", required=True)
    parser.add_argument("--synchronizer", action="append", default=[],
                        help="instance whose first stage may sample a reset, e.g. u_reset_seq.u_sync")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    with open("design.json") as f:
        design = json.load(f)
    resets = [design["reset"]["port"]] + [entry["port"] for entry in design.get("more_resets", [])]
    module = read_netlist(design, args.rtl, args.work)

    names = {}
    for name, net in module["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int) and (bit not in names or (names[bit][0].startswith("$")
                                                                and not name.startswith("$"))):
                label = name if len(net["bits"]) == 1 else "%s[%d]" % (name, index)
                names[bit] = (name, label)

    roots = {}
    for port in resets:
        if port not in module["ports"]:
            fail("no reset port " + port)
        for bit in module["ports"][port]["bits"]:
            roots[bit] = port
    for instance in args.synchronizer:
        if instance + ".stage" not in module["netnames"]:
            fail("no synchronizer " + instance)

    # FANOUT
    readers = defaultdict(list)
    for cell_name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input":
                for bit in bits:
                    if isinstance(bit, int):
                        readers[bit].append((cell_name, port))

    def q_name(cell):
        bit = cell["connections"]["Q"][0]
        return names.get(bit, ("?", "?"))[0]

    # TAINT
    # Forward from the reset pins through gates. A flop whose asynchronous input is reached joins the
    # group and its outputs carry the taint on; a data input reached anywhere else is a violation.
    origin = {bit: port for bit, port in roots.items()}
    queue = deque(roots)
    group = set()
    hits = defaultdict(set)
    while queue:
        bit = queue.popleft()
        for cell_name, port in readers[bit]:
            cell = module["cells"][cell_name]
            kind = cell["type"]
            flop_async = async_ports(kind)
            if flop_async is None and kind.startswith("$_"):
                for out_port, direction in cell["port_directions"].items():
                    if direction == "output":
                        for out in cell["connections"][out_port]:
                            if isinstance(out, int) and out not in origin:
                                origin[out] = origin[bit]
                                queue.append(out)
                continue
            if flop_async is None:
                if "CLK" not in port:
                    hits[(cell_name, port)].add(origin[bit])
                continue
            if port == "C":
                continue
            if port in flop_async:
                if cell_name not in group:
                    group.add(cell_name)
                    for out in cell["connections"]["Q"]:
                        if isinstance(out, int) and out not in origin:
                            origin[out] = names.get(out, ("?", "?"))[1]
                            queue.append(out)
                continue
            first = names.get(cell["connections"]["Q"][0], ("?", "?"))[1]
            if any(first == instance + ".stage[0]" for instance in args.synchronizer):
                continue
            hits[cell_name].add(origin[bit])

    violations = defaultdict(set)
    for sink, sources in hits.items():
        if isinstance(sink, tuple):
            violations["%s (%s)" % sink] |= sources
        elif sink not in group:
            violations[q_name(module["cells"][sink])] |= sources

    # REPORT
    members = sorted({q_name(module["cells"][name]) for name in group})
    lines = ["reset pins: " + ", ".join(resets),
             "asynchronous group: %d flops in %d registers" % (len(group), len(members))]
    lines += ["  " + name for name in members]
    lines.append("violations: %d" % len(violations))
    for sink in sorted(violations):
        sources = sorted(violations[sink])
        lines.append("  %s reads %s%s" % (sink, ", ".join(sources[:3]),
                                           " and %d more" % (len(sources) - 3) if len(sources) > 3 else ""))
    lines.append("RESET CONES PASS" if not violations else "RESET CONES FAIL")
    with open(args.report, "w") as f:
        f.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if not violations else 1)


if __name__ == "__main__":
    main()
