#!/usr/bin/env python3
# ======================================================================
# vt_share.py
# SLVT share of the standard cells
# ======================================================================

import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

LIMIT_PCT = 32.0
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
SUFFIX = re.compile(r"_ASAP7_75t_(SRAM|SL|R|L)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL_LINE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}

MASTER_DUMP = """
read_db {path}
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {{
  set master [$inst getMaster]
  dict incr counts "[$master getName] [$master isBlock]"
}}
dict for {{key count}} $counts {{
  puts "MASTER $key $count"
}}
"""


def verdict(passed, message):
    print(f"CHECK vt {'PASS' if passed else 'FAIL'}{'' if passed else ': ' + message}")
    sys.exit(0 if passed else 1)


# Masters and counts of a database, through openroad
def database_masters(path):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(MASTER_DUMP.format(path=path))
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "4", script.name],
                            capture_output=True, text=True)
    Path(script.name).unlink()
    if result.returncode != 0:
        print(result.stdout[-2000:] + result.stderr[-2000:], file=sys.stderr)
        verdict(False, f"openroad could not read {path}")
    masters = {}
    for line in result.stdout.splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[0] == "MASTER":
            masters[(fields[1], fields[2] == "1")] = int(fields[3])
    return masters


# Masters and counts of a flat gate-level netlist
def netlist_masters(path):
    masters = {}
    for match in CELL_LINE.finditer(Path(path).read_text()):
        cell = match.group(1)
        if cell in KEYWORDS:
            continue
        key = (cell, cell.startswith("fakeram"))
        masters[key] = masters.get(key, 0) + 1
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="placed or routed .odb, or a flat gate-level .v netlist")
    arguments = parser.parse_args()

    path = Path(arguments.design)
    if not path.is_file():
        verdict(False, f"no design at '{path}'")
    masters = database_masters(path) if path.suffix == ".odb" else netlist_masters(path)

    # Taps, fill and decap carry no logic and are left out, so that fill
    # cannot dilute the share. Macros are not standard cells.
    counts = {name: 0 for name in FLAVOURS.values()}
    physical = macros = 0
    unknown = []
    for (cell, block), count in masters.items():
        if block:
            macros += count
        elif PHYSICAL.match(cell):
            physical += count
        elif SUFFIX.search(cell):
            counts[FLAVOURS[SUFFIX.search(cell).group(1)]] += count
        else:
            unknown.append(cell)
    total = sum(counts.values())

    print(f"{'flavour':<8} {'cells':>8} {'share':>8}")
    for name, count in counts.items():
        share = 100.0 * count / total if total else 0.0
        print(f"{name:<8} {count:>8} {share:>7.2f}%")
    print(f"note: {total} standard cells counted, {physical} taps, fill and decap and {macros} macros left out")

    if unknown:
        print(f"{'unknown':<8} {len(unknown):>8} masters, for example {unknown[0]}")
        verdict(False, "cells of no known flavour")
    if total == 0:
        verdict(False, "no standard cells")

    share = 100.0 * counts["SLVT"] / total
    result = "PASS" if share <= LIMIT_PCT else "FAIL"
    print(f"{'slvt_pct':<8} {share:>8.2f} {LIMIT_PCT:>8.1f}  {result}")
    verdict(result == "PASS", f"SLVT share {share:.2f}% over {LIMIT_PCT}%")


if __name__ == "__main__":
    main()
