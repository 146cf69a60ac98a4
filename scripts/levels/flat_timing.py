#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# flat_timing.py  Flat timing of the top with its slices linked
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from settings import read_settings

SESSION = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_timing.tcl")

# The platform's Liberty lists by corner, and its name for each corner
CORNER_LISTS = {"SS": "WC_NLDM_LIB_FILES_T", "TT": "TC_NLDM_LIB_FILES_T", "FF": "BC_NLDM_LIB_FILES_T"}

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def stop(message):
    print(f"FAIL {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_toml(path):
    if not os.path.isfile(path):
        stop(f"missing file {path}")
    with open(path, "rb") as handle:
        return tomllib.load(handle)


def corner_libraries(flow_home, common, configs, corner):
    """The kit's Liberty files of one corner for every flavour the flow uses,
    then the SRAM views that either level's flow reads."""
    platform = os.path.join(flow_home, "platforms", "asap7")
    kit = read_settings(os.path.join(platform, "config.mk"))
    library_dir = os.path.join(platform, "lib", "NLDM")
    template = kit.get(CORNER_LISTS[corner])
    if not template:
        stop(f"the platform's config.mk has no {CORNER_LISTS[corner]}")

    flavours = read_settings(common).get("ASAP7_USE_VT", "").split()
    if not flavours:
        stop(f"{common} sets no ASAP7_USE_VT")
    libraries = []
    for flavour in flavours:
        tag = re.sub(r"VT$", "", flavour)
        for name in template.split():
            libraries.append(name.replace("$(LIB_DIR)", library_dir).replace("PLACEHOLDER", tag))

    macros = []
    for config in configs:
        for name in read_settings(config).get("MACRO_NAMES", "").split():
            if name not in macros:
                macros.append(name)
    libraries += [os.path.join(library_dir, f"{name}.lib") for name in macros]
    return libraries


def slice_srams(config):
    names = read_settings(config).get("MACRO_NAMES", "").split()
    if not names:
        stop(f"{config} sets no MACRO_NAMES")
    return [f"*/{name}" for name in names]


def apply_case(path, instances):
    """A bad case edits the list of SPEF paths."""
    edits = 0
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.split()
            if len(words) != 3 or words[0] != "spef-path":
                stop(f"{path}: unparsed line: {line}")
            if words[1] not in instances:
                stop(f"{path}: {words[1]} is not among the SPEF paths")
            instances[instances.index(words[1])] = words[2]
            print(f"case: slice parasitics of {words[1]} read at {words[2]}")
            edits += 1
    if not edits:
        stop(f"{path} names no edit")
    return instances


# ----------------------------------------------------------------------------
# One session
# ----------------------------------------------------------------------------

def run_session(args, mode, sdc, corner, libraries, instances, work):
    out = os.path.join(work, mode, corner)
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)
    environment = dict(os.environ)
    environment.pop("FLOW_TEST_FREE", None)
    environment.update({
        "FLAT_OUT": out,
        "FLAT_LIBS": " ".join(libraries),
        "FLAT_DESIGN": args.design,
        "FLAT_BLOCK": args.block,
        "FLAT_TOP_NETLIST": args.top_netlist,
        "FLAT_SLICE_NETLIST": args.slice_netlist,
        "FLAT_TOP_SPEF": os.path.join(args.top_parasitics, f"{corner}.spef"),
        "FLAT_SLICE_SPEF": os.path.join(args.slice_parasitics, f"{corner}.spef"),
        "FLAT_INSTANCES": " ".join(instances),
        "FLAT_SDC": " ".join(sdc),
        "FLAT_SLICE_SRAMS": " ".join(slice_srams(args.slice_config)),
        "FLAT_PATHS": str(args.paths),
    })
    command = ["sta", "-no_splash", "-no_init", "-threads", str(args.threads), "-exit", SESSION]
    log = os.path.join(out, "session.log")
    start = time.time()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    env=environment, timeout=args.timeout)
        status = result.returncode
    except subprocess.TimeoutExpired:
        fail(f"{mode} {corner}: sta did not finish in {args.timeout} s")
        return None
    print(f"{mode} {corner}: sta ran {time.time() - start:.0f} s, exit {status}")

    session = {"out": out, "slack": {}, "clocks": {}, "reference": [], "annotation": {}, "done": False}
    with open(log) as handle:
        lines = handle.read().splitlines()
    for line in lines:
        if re.match(r"^(Warning|Error|FAIL)", line):
            fail(f"{mode} {corner}: {line}")
    summary = os.path.join(out, "summary.tsv")
    if not os.path.isfile(summary):
        fail(f"{mode} {corner}: no summary written, see {log}")
        return None
    with open(summary) as handle:
        for line in handle:
            words = line.rstrip("\n").split("\t")
            if words[0] == "slack":
                check, group = words[1], words[2]
                count, worst, total, failing = int(words[3]), float(words[4]), float(words[5]), int(words[6])
                session["slack"][(check, group)] = (count, worst, total, failing)
            elif words[0] == "clock":
                session["clocks"][words[1]] = {"period": float(words[2])}
            elif words[0] == "time_unit_ns":
                session["unit"] = float(words[1])
            elif words[0] == "reference":
                session["reference"].append(words[1:])
            elif words[0] == "done":
                session["done"] = True
            elif words[0] == "annotation":
                session["annotation"][words[1]] = (int(words[2]), words[3:])
            elif words[0] == "unclocked":
                session["unclocked"] = (int(words[1]), words[2:])
            elif words[0] in ("instances", "slice_scan_data_removed", "stopped", "fail"):
                session[words[0]] = words[1:]
            else:
                fail(f"{mode} {corner}: unparsed summary line: {line.strip()}")
    if status != 0 or not session["done"]:
        fail(f"{mode} {corner}: the session stopped (exit {status}), see {log}")
        return None

    judge_annotation(session, mode, corner)
    read_uncertainty(session, mode, corner)
    return session


def judge_annotation(session, mode, corner):
    path = os.path.join(session["out"], "annotation.txt")
    found = session["annotation"]
    if set(found) != {"unannotated", "partially", "loaded"}:
        fail(f"{mode} {corner}: no annotation counts in the summary")
        return
    if found["partially"][0]:
        fail(f"{mode} {corner}: {found['partially'][0]} drivers partially annotated ({path})")
    count, names = found["loaded"]
    if count:
        fail(f"{mode} {corner}: {count} drivers with loads have no parasitics, first {', '.join(names)} ({path})")
    unclocked, names = session.get("unclocked", (None, []))
    if unclocked is None:
        fail(f"{mode} {corner}: no count of unclocked registers in the summary")
    elif unclocked:
        fail(f"{mode} {corner}: {unclocked} registers have no clock, first {', '.join(names)}")


def read_uncertainty(session, mode, corner):
    path = os.path.join(session["out"], "constraints.sdc")
    if "unit" not in session:
        fail(f"{mode} {corner}: no time unit in the summary")
        return
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^set_clock_uncertainty -(setup|hold) (\S+) (.*)$", line)
            if not match:
                continue
            side, value, target = match.groups()
            for name in re.findall(r"[\w\[\]]+", target.replace("get_clocks", "")):
                if name in session["clocks"]:
                    session["clocks"][name][side] = float(value) * session["unit"]


# ----------------------------------------------------------------------------
# Judgement
# ----------------------------------------------------------------------------

def clock_limit(limits, mode, name):
    for entry in limits.get("timing", {}).get("clock", []):
        if "modes" in entry and mode not in entry["modes"]:
            continue
        if fnmatch.fnmatchcase(name, entry["name"]):
            return entry
    return None


def judge_clocks(limits, mode, corner, session):
    for name, clock in sorted(session["clocks"].items()):
        entry = clock_limit(limits, mode, name)
        if entry is None:
            fail(f"{mode} {corner}: clock {name} has no limit in the top's limits")
            continue
        if clock["period"] > entry["period_ns"] + 1e-6:
            fail(f"{mode} {corner}: {name} period {clock['period']:.3f} ns over {entry['period_ns']} ns")
        hold, setup = entry["uncertainty_ns"]
        for side, least in (("hold", hold), ("setup", setup)):
            if side not in clock:
                fail(f"{mode} {corner}: {name} has no {side} uncertainty")
            elif clock[side] < least - 1e-6:
                fail(f"{mode} {corner}: {name} {side} uncertainty {clock[side]:.3f} ns under {least} ns")
    for entry in limits.get("timing", {}).get("clock", []):
        if mode in entry.get("modes", [mode]) and "*" not in entry["name"] and entry["name"] not in session["clocks"]:
            fail(f"{mode} {corner}: the limits name {entry['name']}, which the session does not have")


def judge_slack(mode, corner, session):
    for check in ("setup", "hold"):
        if (check, "all") not in session["slack"]:
            fail(f"{mode} {corner}: no {check} endpoint was timed")
            continue
        count, worst, total, failing = session["slack"][(check, "all")]
        if worst < 0:
            fail(f"{mode} {corner}: {check} WNS {worst:.3f} ns, TNS {total:.3f} ns on {failing} of {count} endpoints")


def print_table(sessions):
    print()
    print(f"{'mode':14s}{'corner':8s}{'check':7s}{'class':8s}{'endpoints':>10s}{'WNS ns':>10s}"
          f"{'TNS ns':>12s}{'failing':>9s}")
    for (mode, corner), session in sessions.items():
        for check in ("setup", "hold"):
            for group in ("all", "top", "slice", "across"):
                if (check, group) not in session["slack"]:
                    continue
                count, worst, total, failing = session["slack"][(check, group)]
                print(f"{mode:14s}{corner:8s}{check:7s}{group:8s}{count:10d}{worst:10.3f}"
                      f"{total:12.3f}{failing:9d}")
    print()
    for (mode, corner), session in sessions.items():
        for clock, pin in session["reference"]:
            print(f"{mode} {corner}: port budgets of {clock} count from {pin}")


def write_results(path, sessions):
    with open(path, "w") as handle:
        handle.write("mode\tcorner\tcheck\tclass\tendpoints\twns_ns\ttns_ns\tfailing\n")
        for (mode, corner), session in sessions.items():
            for (check, group), (count, worst, total, failing) in sorted(session["slack"].items()):
                handle.write(f"{mode}\t{corner}\t{check}\t{group}\t{count}\t{worst:.4f}\t{total:.4f}\t{failing}\n")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    sys.stdout.reconfigure(line_buffering=True)
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True, help="the top's sign-off configuration")
    parser.add_argument("--design", default="medora_pbm")
    parser.add_argument("--block", default="pbm_slice")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--top-parasitics", required=True, help="folder of CORNER.spef")
    parser.add_argument("--slice-parasitics", required=True, help="folder of CORNER.spef")
    parser.add_argument("--instances", required=True, help="SPEF paths of the slice, one per instance")
    parser.add_argument("--corners", default="SS TT FF")
    parser.add_argument("--modes", default="", help="default: every mode of the configuration")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--common", default="flow/common/asap7.mk")
    parser.add_argument("--top-config", default="flow/medora_pbm/config.mk")
    parser.add_argument("--slice-config", default="flow/pbm_slice/config.mk")
    parser.add_argument("--case", default="")
    parser.add_argument("--paths", type=int, default=10)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    if shutil.which("sta") is None:
        stop("sta is not installed")
    config = read_toml(args.config)
    limits = read_toml(config["include"]) if "include" in config else config
    if not limits.get("timing", {}).get("clock"):
        stop(f"{config.get('include', args.config)} gives no clock limits")
    modes = [(entry["name"], entry["sdc"]) for entry in config.get("mode", [])]
    if args.modes:
        wanted = args.modes.split()
        modes = [mode for mode in modes if mode[0] in wanted]
        for name in set(wanted) - {mode[0] for mode in modes}:
            stop(f"{args.config} has no mode {name}")
    if not modes:
        stop(f"{args.config} names no mode")
    corners = args.corners.split()
    for corner in corners:
        if corner not in CORNER_LISTS:
            stop(f"unknown corner {corner}")

    instances = args.instances.split()
    if args.case:
        instances = apply_case(args.case, instances)

    # Every input is looked for before the first session.
    needed = [args.top_netlist, args.slice_netlist, args.common, args.top_config, args.slice_config]
    needed += [path for _, sdc in modes for path in sdc]
    for corner in corners:
        needed += [os.path.join(args.top_parasitics, f"{corner}.spef"),
                   os.path.join(args.slice_parasitics, f"{corner}.spef")]
    libraries = {corner: corner_libraries(args.flow_home, args.common, [args.slice_config, args.top_config], corner)
                 for corner in corners}
    needed += [path for corner in corners for path in libraries[corner]]
    missing = [path for path in needed if not os.path.isfile(path)]
    for path in missing:
        fail(f"missing file {path}")
    if missing:
        print(f"FAIL flat timing: {len(missing)} inputs missing")
        sys.exit(1)

    os.makedirs(args.work, exist_ok=True)
    sessions = {}
    for corner in corners:
        for mode, sdc in modes:
            session = run_session(args, mode, sdc, corner, libraries[corner], instances, args.work)
            if session is None:
                continue
            sessions[(mode, corner)] = session
            judge_clocks(limits, mode, corner, session)
            judge_slack(mode, corner, session)

    print_table(sessions)
    write_results(os.path.join(args.work, "results.tsv"), sessions)
    if failures:
        print(f"FAIL flat timing: {len(failures)} failures, {len(sessions)} of "
              f"{len(modes) * len(corners)} sessions complete")
        sys.exit(1)
    print(f"flat timing: pass, {len(sessions)} sessions")


try:
    main()
except SystemExit:
    raise
except Exception as error:
    print(f"FAIL flat timing stopped: {error!r}")
    sys.exit(2)
