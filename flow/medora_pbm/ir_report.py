#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ir_report.py  Drop per level and rail against the budget split
# ----------------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

# Shares of the 2.4% allowed at peak power: the slice grid and the top grid.
BUDGET_PCT = {"pbm_slice": 0.4, "medora_pbm": 2.0}
RAILS = {"pbm_slice": ("VDD", "VSS"), "medora_pbm": ("VDD", "VDD_EVT", "VSS")}
SUPPLY_V = 0.7


def worst_drop(path, net):
    # Each line of the solver's voltage file is instance, terminal, layer, x,
    # y and volts. Instance names may hold commas, so volts is read last.
    worst = None
    rows = 0
    lines = pathlib.Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("Instance,"):
        sys.exit(f"ir_report: {path} has no header line")
    for line in lines[1:]:
        fields = [field.strip() for field in line.rsplit(",", 5)]
        try:
            volts = float(fields[5])
        except (ValueError, IndexError):
            sys.exit(f"ir_report: cannot read '{line}' in {path}")
        drop = volts if net == "VSS" else SUPPLY_V - volts
        worst = drop if worst is None else max(worst, drop)
        rows += 1
    if rows == 0:
        sys.exit(f"ir_report: {path} holds no node voltages")
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True)
    arguments = parser.parse_args()
    folder = pathlib.Path(arguments.dir)

    failed = False
    lines = ["level        rail      drop_mV  drop_pct  budget_pct  power_mW  verdict"]
    for level, rails in RAILS.items():
        power_file = folder / f"{level}.power_mw"
        if not power_file.exists():
            sys.exit(f"ir_report: {power_file} is missing")
        power = float(power_file.read_text())
        for rail in rails:
            voltage_file = folder / f"{level}.{rail}.voltage.csv"
            if not voltage_file.exists():
                sys.exit(f"ir_report: {voltage_file} is missing")
            drop = worst_drop(voltage_file, rail)
            percent = 100.0 * drop / SUPPLY_V
            verdict = "ok" if percent <= BUDGET_PCT[level] else "OVER"
            failed |= verdict != "ok"
            lines.append(f"{level:<12} {rail:<8} {drop * 1e3:8.2f} {percent:9.3f} {BUDGET_PCT[level]:11.1f}"
                         f" {power:9.1f}  {verdict}")
    report = "\n".join(lines)
    print(report)
    (folder / "ir_floorplan.txt").write_text(report + "\n")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
