#!/usr/bin/env python3
"""Power of a sign-off run by class of instance, from its power/instances.tsv."""
import csv
import re
import sys
from collections import defaultdict


def classify(instance, cell):
    if cell.startswith("fakeram"):
        return "macros"
    if cell.startswith("ICG"):
        return "clock gates"
    if cell.startswith(("SDF", "DFF", "DHL", "DLL")) and not instance.startswith("spare_"):
        return "flops"
    if instance.startswith("spare_"):
        return "spare cells"
    if re.match(r"(clkbuf|clkload|clknet)", instance) or re.match(r"CLK", cell):
        return "clock tree"
    if re.match(r"(hold|eco_hold_)\d+$", instance):
        return "hold buffers"
    if cell.startswith(("TAPCELL", "FILLER", "DECAP", "TIE")):
        return "physical"
    return "logic"


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: power_breakdown.py build/signoff/rutland_jdc/power/instances.tsv")
    totals = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    cells = defaultdict(lambda: [0, 0.0])
    with open(sys.argv[1]) as table:
        rows = csv.DictReader(table, delimiter="\t")
        expected = {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"}
        if set(rows.fieldnames or []) != expected:
            sys.exit(f"power_breakdown: FAIL unexpected columns {rows.fieldnames}")
        for row in rows:
            values = [float(row[key]) for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
            entry = totals[classify(row["instance"], row["cell"])]
            entry[0] += 1
            for index, value in enumerate(values):
                entry[index + 1] += value * 1e3
            master = re.sub(r"_ASAP7_75t_(SL|L|R)$", "", row["cell"])
            cells[master][0] += 1
            cells[master][1] += values[3] * 1e3
    if not totals:
        sys.exit("power_breakdown: FAIL no instances")

    print(f"{'class':<14} {'count':>7} {'internal':>9} {'switching':>9} {'leakage':>8} {'total mW':>9}")
    grand = [0, 0.0, 0.0, 0.0, 0.0]
    for name, entry in sorted(totals.items(), key=lambda item: -item[1][4]):
        print(f"{name:<14} {entry[0]:>7} {entry[1]:>9.3f} {entry[2]:>9.3f} {entry[3]:>8.3f} {entry[4]:>9.3f}")
        grand = [a + b for a, b in zip(grand, entry)]
    print(f"{'total':<14} {grand[0]:>7} {grand[1]:>9.3f} {grand[2]:>9.3f} {grand[3]:>8.3f} {grand[4]:>9.3f}")
    print()
    print(f"{'cell':<14} {'count':>7} {'total mW':>9}")
    for name, entry in sorted(cells.items(), key=lambda item: -item[1][1])[:12]:
        print(f"{name:<14} {entry[0]:>7} {entry[1]:>9.3f}")


if __name__ == "__main__":
    main()
