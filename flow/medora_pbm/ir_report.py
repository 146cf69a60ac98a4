#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ir_report.py  Drop per level and rail against the budget split
# ----------------------------------------------------------------------------

import argparse
import pathlib
import sys

# Shares of the 2.4% allowed at peak power: the slice grid and the top grid.
BUDGET_PCT = {"pbm_slice": 0.4, "medora_pbm": 2.0}
RAILS = {"pbm_slice": ("VDD", "VSS"), "medora_pbm": ("VDD", "VDD_EVT", "VSS")}
SUPPLY_V = 0.7


def node_drops(path, net):
    # Each line of the solver's voltage file is instance, terminal, layer, x,
    # y and volts. Instance names may hold commas, so volts is read last.
    drops = {}
    lines = pathlib.Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("Instance,"):
        sys.exit(f"ir_report: {path} has no header line")
    for line in lines[1:]:
        fields = [field.strip() for field in line.rsplit(",", 5)]
        try:
            volts = float(fields[5])
        except (ValueError, IndexError):
            sys.exit(f"ir_report: cannot read '{line}' in {path}")
        drops[tuple(fields[:5])] = volts if net == "VSS" else SUPPLY_V - volts
    if not drops:
        sys.exit(f"ir_report: {path} holds no node voltages")
    return drops


def median(values):
    ordered = sorted(values)
    return ordered[len(ordered) // 2]


def main():
    parser = argparse.ArgumentParser(description="IR drop per level and rail")
    parser.add_argument("--dir", required=True)
    arguments = parser.parse_args()
    folder = pathlib.Path(arguments.dir)

    failed = False
    lines = ["level        rail      worst_mV  worst_pct  median_mV  zero_mV  load_mV  load_pct"
             "  budget_pct  power_mW  verdict"]
    for level, rails in RAILS.items():
        power_file = folder / f"{level}.power_mw"
        if not power_file.exists():
            sys.exit(f"ir_report: {power_file} is missing")
        power = float(power_file.read_text())
        for rail in rails:
            files = [folder / f"{level}.{rail}.{kind}.csv" for kind in ("voltage", "zero")]
            for path in files:
                if not path.exists():
                    sys.exit(f"ir_report: {path} is missing")
            loaded = node_drops(files[0], rail)
            unloaded = node_drops(files[1], rail)
            if loaded.keys() != unloaded.keys():
                sys.exit(f"ir_report: {files[0]} and {files[1]} list different nodes")

            # The solver leaves some nodes below the supply with no load at
            # all, so the load's own share is the difference node by node.
            # The verdict is taken on the solver's worst figure as it stands.
            worst = max(loaded.values())
            load = max(loaded[node] - unloaded[node] for node in loaded)
            percent = 100.0 * worst / SUPPLY_V
            verdict = "ok" if percent <= BUDGET_PCT[level] else "OVER"
            failed |= verdict != "ok"
            lines.append(f"{level:<12} {rail:<8} {worst * 1e3:9.2f} {percent:10.3f}"
                         f" {median(loaded.values()) * 1e3:10.2f} {max(unloaded.values()) * 1e3:8.2f}"
                         f" {load * 1e3:8.2f} {100.0 * load / SUPPLY_V:9.3f} {BUDGET_PCT[level]:11.1f}"
                         f" {power:9.1f}  {verdict}")
    report = "\n".join(lines)
    print(report)
    (folder / "ir_floorplan.txt").write_text(report + "\n")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
