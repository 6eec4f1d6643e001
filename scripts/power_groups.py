#!/usr/bin/env python3
"""Power of the top by group, from a sign-off run's power folder.

Reads the per-instance table (instances.tsv) and the clock listing
(clocks.log) that the sign-off command's power check writes, and sums the
power into groups: clock network (cells whose output carries a clock,
clock gates apart), hold cells (delay cells and buffers added for hold:
repair_timing's hold* cells, the scan script's *_scan_hold cells and the
delay cells on register clock pins), registers, other logic, SRAM macros
and partitions. A report, not a check: it prints the groups and fails only
when its inputs are missing or a line cannot be read.

usage: power_groups.py POWER_FOLDER [--label TEXT]
"""
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("folder")
parser.add_argument("--label", default="")
args = parser.parse_args()
folder = Path(args.folder)


def fail(message):
    print(f"power groups: FAIL, {message}")
    sys.exit(1)


for name in ("instances.tsv", "clocks.log"):
    if not (folder / name).is_file():
        fail(f"{folder / name} is missing")

clock_cells = set()
registers = set()
for number, line in enumerate((folder / "clocks.log").read_text().splitlines(), 1):
    if line.startswith("GROUP clock "):
        clock_cells.add(line.split(" ", 2)[2])
    elif line.startswith("GROUP sequential "):
        registers.add(line.split(" ", 2)[2])
if not clock_cells or not registers:
    fail(f"{folder / 'clocks.log'} lists no clock cells or no registers")

GROUPS = ["clock gates", "clock buffers", "hold cells", "registers", "other logic", "SRAM macros", "partitions"]
power = {group: 0.0 for group in GROUPS}
count = {group: 0 for group in GROUPS}
hold_name = re.compile(r"^hold\d+$|_scan_hold$|_clock_delay$|^eco_dir_mask_delay_")

with open(folder / "instances.tsv") as table:
    header = table.readline().rstrip("\n").split("\t")
    if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"unexpected header in instances.tsv: {header}")
    for number, line in enumerate(table, 2):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6:
            fail(f"instances.tsv line {number} has {len(fields)} fields")
        name, cell = fields[0], fields[1]
        try:
            total = float(fields[5])
        except ValueError:
            fail(f"instances.tsv line {number}: total '{fields[5]}' is not a number")
        if cell.startswith("sky130_sram_"):
            group = "SRAM macros"
        elif cell == "xcorr_corr":
            group = "partitions"
        elif name in clock_cells:
            group = "clock gates" if "dlclkp" in cell else "clock buffers"
        elif name in registers:
            group = "registers"
        elif hold_name.search(name) or cell.startswith("sky130_fd_sc_hd__dlygate"):
            group = "hold cells"
        else:
            group = "other logic"
        power[group] += total
        count[group] += 1

total = sum(power.values())
print(f"power groups{': ' + args.label if args.label else ''} (from {folder})")
print(f"  {'group':<16}{'cells':>8}{'mW':>10}{'share':>8}")
for group in GROUPS:
    print(f"  {group:<16}{count[group]:>8}{power[group] * 1e3:>10.2f}{power[group] / total * 100:>7.1f}%")
print(f"  {'total':<16}{sum(count.values()):>8}{total * 1e3:>10.2f}")
