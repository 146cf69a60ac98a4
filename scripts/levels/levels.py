# ----------------------------------------------------------------------------
# levels.py  Threshold share, utilization, clock arrival and IR by level
# ----------------------------------------------------------------------------

# Run inside OpenROAD: openroad -exit -python scripts/levels/levels.py ...
import argparse
import os
import re
import statistics
import sys
import tomllib

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from settings import read_settings

# Specification, section 8.1: the slice outline is set from 54% utilization,
# counting cells, taps and macros over the core. The figure is stated in
# whole percent, so the floorplan's figure must round to it.
SLICE_UTILIZATION_PCT = 54

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def load(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
        return None
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{path} holds no design")
        return None
    return chip.getBlock()


def is_physical(master):
    name = master.getName()
    if master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "CORE_ANTENNACELL"):
        return True
    return name.startswith(("TAPCELL", "FILLER", "DECAP"))


# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

def slvt_share(level, block, limit):
    cells = 0
    slvt = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or is_physical(master):
            continue
        cells += 1
        if master.getName().endswith("_ASAP7_75t_SL"):
            slvt += 1
    if cells == 0:
        fail(f"{level}: no standard cells found")
        return
    share = 100.0 * slvt / cells
    print(f"{'slvt':12s}{level:12s}{slvt:>8d} of {cells:<8d}{share:8.2f}%   limit {limit}%")
    if share > limit:
        fail(f"{level}: SLVT share {share:.2f}% over {limit}%")


# ----------------------------------------------------------------------------
# Slice utilization
# ----------------------------------------------------------------------------

def utilization(block):
    """Cells, taps and macros over the core; fill and decap left out."""
    core = block.getCoreArea()
    used = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if name.startswith(("FILLER", "DECAP")):
            continue
        used += master.getWidth() * master.getHeight()
    return 100.0 * used / (core.dx() * core.dy())


def slice_utilization(floorplan, final):
    start = utilization(floorplan)
    end = utilization(final)
    print(f"{'utilization':12s}{'slice':12s}{start:8.2f}% at the floorplan, {end:.2f}% final, "
          f"specification {SLICE_UTILIZATION_PCT}%")
    if round(start) != SLICE_UTILIZATION_PCT:
        fail(f"slice utilization {start:.2f}% at the floorplan, not the specification's {SLICE_UTILIZATION_PCT}%")
    if floorplan.getCoreArea().dx() != final.getCoreArea().dx() or \
       floorplan.getCoreArea().dy() != final.getCoreArea().dy():
        fail("the slice's final core differs from its floorplan's")


# ----------------------------------------------------------------------------
# Clock arrival across the levels
# ----------------------------------------------------------------------------

def read_arrivals(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
        return None
    registers = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["pin", "level", "cell", "clocks", "arrival_min", "arrival_max"]:
            fail(f"{path}: unexpected header")
            return None
        for line in handle:
            words = line.rstrip("\n").split("\t")
            if len(words) != 6:
                fail(f"{path}: unparsed line: {line.strip()}")
                return None
            pin, level, cell, clocks, early, late = words
            if not early or not late:
                fail(f"{path}: {pin} has no clock arrival")
                continue
            kind = "macro" if cell.startswith("fake") else "register"
            for clock in clocks.split(","):
                registers.setdefault((clock, kind), []).append((level, pin, float(early), float(late)))
    if not registers:
        fail(f"{path} lists no clocked register")
    return registers


def clock_arrivals(corner, path, skew_max):
    registers = read_arrivals(path)
    if registers is None:
        return
    for (clock, kind), entries in sorted(registers.items()):
        levels = {}
        for level, pin, early, late in entries:
            levels.setdefault(level, []).append((late, pin))
        for level, values in sorted(levels.items()):
            times = [time for time, _ in values]
            print(f"{'arrival':12s}{corner:4s}{clock:10s}{kind:10s}{level:10s}{len(times):>7d}"
                  f"{min(times):9.3f}{statistics.fmean(times):9.3f}{max(times):9.3f}")
        if kind != "register" or len(levels) < 2:
            continue

        late_all = [(late, pin) for level, pin, early, late in entries]
        first = min(late_all)
        last = max(late_all)
        skew = last[0] - first[0]
        top = statistics.fmean(time for time, _ in levels["top"]) if "top" in levels else None
        offsets = [statistics.fmean(time for time, _ in values) - top
                   for level, values in levels.items() if level != "top" and top is not None]
        offset = max(offsets, key=abs) if offsets else 0.0
        print(f"{'skew':12s}{corner:4s}{clock:10s}{skew:9.3f} ns over {len(late_all)} registers "
              f"({first[1]} at {first[0]:.3f}, {last[1]} at {last[0]:.3f}), "
              f"a slice's mean up to {offset:+.3f} ns from the top's")
        if skew_max is None:
            fail(f"{corner} {clock}: skew across the levels {skew:.3f} ns cannot be judged, "
                 f"the specification gives no figure for it")
        elif skew > skew_max:
            fail(f"{corner} {clock}: skew across the levels {skew:.3f} ns over {skew_max} ns")


# ----------------------------------------------------------------------------
# IR drop per rail
# ----------------------------------------------------------------------------

def supply_nets(block):
    return sorted(net.getName() for net in block.getNets() if net.getSigType() in ("POWER", "GROUND"))


def read_ir(path, net):
    """Worst drop in volts and the supply voltage, from the IR report section."""
    if not os.path.isfile(path):
        fail(f"missing file {path}")
        return None
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^#+ IR report #+$(.*?)^#+$", text, re.M | re.S)
    if section is None:
        fail(f"{path} has no IR report section")
        return None
    fields = {}
    for line in section.group(1).strip().splitlines():
        match = re.match(r"^([A-Za-z ]+?)\s*:\s*(\S+)", line)
        if not match:
            fail(f"{path}: unparsed line: {line.strip()}")
            return None
        fields[match.group(1)] = match.group(2)
    if fields.get("Net") != net:
        fail(f"{path} reports net {fields.get('Net')}, not {net}")
        return None
    try:
        return float(fields["Worstcase IR drop"]), float(fields["Supply voltage"])
    except (KeyError, ValueError):
        fail(f"{path}: no worst drop or supply voltage")
        return None


def ir_drops(levels, reports, shares):
    """Worst drop of every rail at each level, in percent of the supply."""
    drops = {}
    expected = {}
    for level, block in levels.items():
        if block is None:
            continue
        found = {}
        for net in supply_nets(block):
            expected.setdefault(net, set()).add(level)
            named = reports.get(level, {})
            path = named.get(net) or (os.path.join(named[""], f"{net}.log") if "" in named else None)
            if path is None:
                fail(f"{level}: no IR report named for {net}")
                continue
            figures = read_ir(path, net)
            if figures is not None:
                found[net] = figures
        volts = max((supply for _, supply in found.values()), default=0.0)
        if found and volts <= 0:
            fail(f"{level}: no IR report gives a supply voltage")
            continue
        for net, (drop, _) in found.items():
            drops.setdefault(net, {})[level] = 100.0 * drop / volts

    limit = sum(shares.values())
    for net in sorted(expected):
        by_level = drops.get(net, {})
        total = sum(by_level.values())
        parts = ", ".join(f"{level} {pct:.3f}%" for level, pct in sorted(by_level.items()))
        missing = sorted(expected[net] - set(by_level))
        if missing:
            print(f"{'ir':12s}{net:12s}{'':9s}   ({parts}) not judged, no figure from {', '.join(missing)}")
            continue
        print(f"{'ir':12s}{net:12s}{total:8.3f}%   ({parts}) limit {limit:.1f}% at the measured peak")
        if total > limit:
            fail(f"{net}: drops of the levels add to {total:.3f}%, over {limit:.1f}%")
    return drops


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def ir_reports(folders, files):
    """{level: {net: IR log}} from LEVEL=FOLDER, which holds NET.log for each
    supply net, and LEVEL:NET=FILE, which takes the place of one of them."""
    found = {}
    for value in folders:
        level, _, folder = value.partition("=")
        if not folder:
            raise SystemExit(f"FAIL unparsed --ir-dir {value}, expected LEVEL=FOLDER")
        found[level] = {"": folder}
    for value in files:
        match = re.match(r"^([^:=]+):([^:=]+)=(.+)$", value)
        if not match:
            raise SystemExit(f"FAIL unparsed --ir {value}, expected LEVEL:NET=FILE")
        found.setdefault(match.group(1), {})[match.group(2)] = match.group(3)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-floorplan", required=True)
    parser.add_argument("--slice-odb", required=True)
    parser.add_argument("--top-odb", required=True)
    parser.add_argument("--arrivals", required=True, help="flat timing's work folder")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corners", default="SS TT FF")
    parser.add_argument("--ir-dir", action="append", default=[], help="LEVEL=folder of NET.log")
    parser.add_argument("--ir", action="append", default=[], help="LEVEL:NET=IR log")
    parser.add_argument("--limits", action="append", default=[], help="LEVEL=limits file")
    parser.add_argument("--settings", default="flow/common/asap7.mk")
    parser.add_argument("--skew-max-ns", default="")
    args = parser.parse_args()

    # Flow settings and limits
    try:
        slvt_limit = float(read_settings(args.settings)["SLVT_SHARE_MAX_PCT"])
    except (FileNotFoundError, KeyError, ValueError):
        fail(f"{args.settings} gives no SLVT_SHARE_MAX_PCT")
        slvt_limit = None
    shares = {}
    for entry in args.limits:
        level, _, path = entry.partition("=")
        if not os.path.isfile(path):
            fail(f"missing file {path}")
            continue
        with open(path, "rb") as handle:
            share = tomllib.load(handle).get("limits", {}).get("ir_drop_pct")
        if share is None:
            fail(f"{path} gives no ir_drop_pct")
            continue
        shares[level] = share
    skew_max = float(args.skew_max_ns) if args.skew_max_ns else None

    levels = {"pbm_slice": load(args.slice_odb), "medora_pbm": load(args.top_odb)}
    floorplan = load(args.slice_floorplan)

    print(f"{'figure':12s}{'level':12s}value")
    if slvt_limit is not None:
        for level, block in levels.items():
            if block is not None:
                slvt_share(level, block, slvt_limit)
    if floorplan is not None and levels["pbm_slice"] is not None:
        slice_utilization(floorplan, levels["pbm_slice"])

    for corner in args.corners.split():
        clock_arrivals(corner, os.path.join(args.arrivals, args.mode, corner, "arrivals.tsv"), skew_max)

    if set(shares) != set(levels):
        fail(f"IR shares given for {sorted(shares)}, levels are {sorted(levels)}")
    ir_drops(levels, ir_reports(args.ir_dir, args.ir), shares)

    if failures:
        print(f"FAIL levels check: {len(failures)} failures")
        sys.exit(1)
    print("levels check: pass")


try:
    main()
except SystemExit:
    raise
except Exception as error:
    print(f"FAIL levels check stopped: {error!r}")
    sys.exit(2)
