#!/usr/bin/env python3
# ======================================================================
# scan_shift_sim.py
# Scan shift simulation of the stitched netlist
# ======================================================================

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
BENCH = REPO / "tests" / "scan"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LIBERTY = PLATFORM / "lib" / "NLDM"
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL_LINE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)


def fail(message):
    print(f"scan_shift_sim: {message}", file=sys.stderr)
    sys.exit(1)


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-20:]
        fail(f"{command[0]} failed, see {log}\n" + "\n".join(tail))


# Chain file
def read_chains(path, ports):
    chains = json.loads(Path(path).read_text())["chains"]
    length = [0] * ports
    invert = [0] * ports
    for chain in chains:
        port = int(re.fullmatch(r"scan_in\[(\d+)\]", chain["scan_in"]).group(1))
        if chain["scan_out"] != f"scan_out[{port}]":
            fail(f"chain {chain['name']} ends on {chain['scan_out']}")
        length[port] = chain["length"]
        invert[port] = chain["inversions"] % 2
    return chains, length, invert


def write_header(path, length, invert):
    def array(values):
        return "'{" + ", ".join(str(value) for value in values) + "}"
    Path(path).write_text(
        f"localparam int CHAINS = {len(length)};\n"
        f"localparam int CHAIN_LENGTH [CHAINS] = {array(length)};\n"
        f"localparam bit CHAIN_INVERT [CHAINS] = {array(invert)};\n")


# Cut one link: the scan input of one chain element is tied low
def cut_link(text, chains, port, position):
    chain = next(chain for chain in chains if chain["scan_in"] == f"scan_in[{port}]")
    flops = [cell[0] for cell in chain["cells"] if cell[1] == "flop"]
    name = flops[position].replace("\\", "")
    match = re.search(r"[\s\\]" + re.escape(name) + r"\s+\(", text)
    if not match:
        fail(f"{name} not found in the netlist")
    start = match.start()
    end = text.find(");", start)
    instance = text[start:end]
    cut, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", instance)
    if count != 1:
        fail(f"{name} has no SI connection")
    print(f"scan_shift_sim: scan input of {name} (flop {position} of chain {port}) tied low")
    return text[:start] + cut + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--work", default=str(REPO / "build" / "scan" / "sim"))
    parser.add_argument("--top", default="rxb")
    parser.add_argument("--ports", type=int, default=16)
    parser.add_argument("--cut", metavar="CHAIN:FLOP", help="tie one scan input low and expect that chain alone to fail")
    arguments = parser.parse_args()

    for path in (arguments.netlist, arguments.chains):
        if not Path(path).is_file():
            fail(f"{path} not found")
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    chains, length, invert = read_chains(arguments.chains, arguments.ports)
    write_header(work / "scan_chains.svh", length, invert)

    text = Path(arguments.netlist).read_text()
    if arguments.cut:
        port, position = (int(value) for value in arguments.cut.split(":"))
        text = cut_link(text, chains, port, position)
    netlist = work / "netlist.v"
    netlist.write_text(text)

    # Every scan flop of the netlist must sit on a chain of the file
    cell_types = {}
    for match in CELL_LINE.finditer(text):
        cell_types[match.group(1)] = cell_types.get(match.group(1), 0) + 1
    scan_flops = sum(count for cell, count in cell_types.items() if re.match(r"SDF[HL]x", cell))
    if scan_flops != sum(length):
        fail(f"the netlist holds {scan_flops} scan flops, the chains {sum(length)}")

    # Cell models: Liberty functions, own clock gate, macros as black boxes
    standard, macros, gates, physical = set(), set(), set(), set()
    for cell in cell_types:
        vt = re.search(r"_ASAP7_75t_(\w+)$", cell)
        if PHYSICAL.match(cell):
            physical.add(cell)
        elif cell.startswith("ICG"):
            gates.add(cell)
        elif vt:
            standard.add(VT_NAMES[vt.group(1)])
        elif (LIBERTY / f"{cell}.lib").is_file():
            macros.add(cell)
    model = (BENCH / "icg_model.v").read_text()
    (work / "icg_models.v").write_text("\n".join(model.replace("ICG_MODEL", gate) for gate in sorted(gates)))

    script = []
    for vt in sorted(standard):
        for family in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
            for lib in sorted(LIBERTY.glob(f"asap7sc7p5t_{family}_{vt}_TT_nldm_*.lib*"))[:1]:
                script.append(f"read_liberty -ignore_miss_func {lib}")
    for macro in sorted(macros):
        script.append(f"read_liberty -lib {LIBERTY / macro}.lib")
    script.append(f"read_verilog {work / 'icg_models.v'}")
    script.append(f"read_verilog {netlist}")
    for cell in sorted(physical):
        script.append(f"delete {arguments.top}/t:{cell}")
    script.append(f"hierarchy -check -top {arguments.top}")
    script.append(f"write_verilog -noattr {work / 'sim_netlist.v'}")
    script.append(f"write_verilog -noattr -blackboxes {work / 'sim_macros.v'}")
    (work / "models.ys").write_text("\n".join(script) + "\n")
    run(["yosys", "-q", "-s", str(work / "models.ys")], work / "yosys.log")

    # Verilator build and run
    build = work / "obj"
    run(["verilator", "--binary", "--timing", "-j", "4", "--top-module", "scan_shift_tb",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-PINMISSING", "-Wno-UNOPTFLAT", "-Wno-LATCH",
         "-Wno-COMBDLY", "-Wno-MULTIDRIVEN", "-CFLAGS", "-O0", "--Mdir", str(build), f"-I{work}",
         str(work / "sim_netlist.v"), str(work / "sim_macros.v"), str(BENCH / "scan_shift_tb.sv")],
        work / "verilator.log")
    result = subprocess.run([str(build / "Vscan_shift_tb")], capture_output=True, text=True)
    output = result.stdout + result.stderr
    (work / "run.log").write_text(output)
    print(output, end="")

    verdicts = dict(re.findall(r"^chain\s+(\d+)\s.*\s(PASS|FAIL)$", output, re.M))
    if len(verdicts) != arguments.ports:
        fail(f"{len(verdicts)} chain results for {arguments.ports} chains")
    failing = sorted(int(chain) for chain, verdict in verdicts.items() if verdict == "FAIL")

    if arguments.cut:
        if result.returncode != 0 and failing == [port]:
            print(f"scan_shift_sim: cut chain {port} failed alone, as expected")
            return
        fail(f"expected chain {port} alone to fail, got failing chains {failing} (exit {result.returncode})")
    if result.returncode != 0 or failing:
        fail(f"failing chains {failing}")


if __name__ == "__main__":
    main()
