#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clamp_sim.py  Four-state simulation of the region clamps
# ----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import netlist
from simulator import compile_bench, fail

RUNS = ("on", "announced", "unannounced")
BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clamp_tb.sv")

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")

# A clock gate is judged on its latch, since its output is low at every
# falling edge, when the monitor looks.
CLOCK_GATE_STATE = "int_fwire_IQ"

# Read output and words of each macro model
MEMORIES = {
    "fakeram_256x64":     ("rd_out", 256),
    "fakeram7_256x32":    ("rd_out", 256),
    "fakeram7_2048x39":   ("rd_out", 2048),
    "fakeregfile_128x64": ("rdata_out", 128),
}

# An access with an unknown enable or address, or a write of unknown data,
# puts an unknown into an always-on macro.
SINGLE_PORT_CHECK = (
    "  always @(posedge {ref}.clk)\n"
    "    if (checking && {ref}.ce_in !== 1'b0 && ({ref}.ce_in !== 1'b1 || ^{{{ref}.we_in, {ref}.addr_in}} === 1'bx ||\n"
    "        ({ref}.we_in !== 1'b0 && ^{ref}.wd_in === 1'bx)))\n"
    "      $display(\"MEMORY %0d {index}\", cycle);\n")
TWO_PORT_CHECK = (
    "  always @(posedge {ref}.wclk)\n"
    "    if (checking && {ref}.wen_in !== 1'b0 && ({ref}.wen_in !== 1'b1 || ^{ref}.waddr_in === 1'bx ||\n"
    "        ^({ref}.wdata_in & {ref}.wmask_in) === 1'bx))\n"
    "      $display(\"MEMORY %0d {index}\", cycle);\n"
    "  always @(posedge {ref}.rclk)\n"
    "    if (checking && {ref}.ren_in !== 1'b0 && ({ref}.ren_in !== 1'b1 || ^{ref}.raddr_in === 1'bx))\n"
    "      $display(\"MEMORY %0d {index}\", cycle);\n")

GROUP = 64
BRANCH = 32


# ----------------------------------------------------------------------------
# Bad input: a netlist pin tied to a constant
# ----------------------------------------------------------------------------

def find_cell(text, top, name):
    """The instance named by a path of instance names joined with '/', looked
    up through the hierarchy and, failing that, as one flat name."""
    parts = name.split("/")
    module = top
    for part in parts[:-1]:
        child = next((child for child in netlist.children(text, module) if child.name == part), None)
        if child is None:
            break
        module = child.cell
    else:
        cell = next((child for child in netlist.children(text, module) if child.name == parts[-1]), None)
        if cell is not None:
            return cell
    cell = next((child for child in netlist.children(text, top) if child.name == name), None)
    if cell is None:
        fail(f"cell {name} not found in the netlist")
    return cell


def apply_case(text, top, case_path):
    edits = []
    with open(case_path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.split()
            if len(words) != 4 or words[0] != "tie" or words[3] not in ("0", "1"):
                fail(f"{case_path}: unparsed line: {line}")
            edits.append((words[1], words[2], words[3]))
    if not edits:
        fail(f"{case_path} names no edit")

    replacements = []
    for name, pin, value in edits:
        cell = find_cell(text, top, name)
        if pin not in cell.pins:
            fail(f"{case_path}: {cell.cell} {name} has no pin {pin}")
        replacements.append((cell, pin, value))
        print(f"case: pin {pin} of {cell.cell} {name} tied to {value} (was {cell.pins[pin].strip()})")

    for cell, pin, value in sorted(replacements, key=lambda item: -item[0].start):
        body = text[cell.start:cell.end]
        edited, count = re.subn(r"\." + pin + r"\s*\((?:\\\S+\s|[^()])*\)", f".{pin}(1'b{value})", body, count=1)
        if count != 1:
            fail(f"{cell.name}: pin {pin} not edited")
        text = text[:cell.start] + edited + text[cell.end:]
    return text


# ----------------------------------------------------------------------------
# Cells of the region and storage of the always-on domain
# ----------------------------------------------------------------------------

def classify(texts, top, region, outputs):
    """Region cells with their outputs, and always-on storage."""
    flat_region = re.compile(r"^(" + re.escape(region) + r"[/.]|EVT_)")
    region_cells = []
    storage = []
    macros = []
    for path, module, cell in netlist.leaf_cells(texts, top):
        inside = (len(path) > 1 and path[0] == region) or (len(path) == 1 and flat_region.match(path[0]))
        if cell.cell in MEMORIES:
            pins = [MEMORIES[cell.cell][0]]
            macros.append((path, cell, inside))
        elif cell.cell in outputs:
            pins = sorted(outputs[cell.cell])
        else:
            fail(f"no model of {cell.cell} ({'/'.join(path)})")
        if inside:
            region_cells.append((path, cell, pins))
        elif SEQUENTIAL.match(cell.cell):
            if CLOCK_GATE.match(cell.cell):
                storage.append((path, module, cell, CLOCK_GATE_STATE, "ENA"))
            else:
                storage.append((path, module, cell, pins[0], "D"))
        elif cell.cell in MEMORIES:
            storage.append((path, module, cell, pins[0], None))
    return region_cells, storage, macros


def check_region_module(texts, top, region):
    """A region module must drive its outputs from cells alone, since a bare
    assign would pass the value of an always-on net through a dead region."""
    defined = netlist.modules(texts)
    top_children = netlist.children(defined[top], top)
    instance = next((child for child in top_children if child.name == region), None)
    if instance is None or instance.cell not in defined:
        return False
    pending = [instance.cell]
    while pending:
        module = pending.pop()
        _, body = netlist.module_text(defined[module], module)
        if re.search(r"^\s*assign\b", body, re.M):
            fail(f"region module {module} holds assign statements, which the simulation cannot force")
        pending += [child.cell for child in netlist.children(defined[module], module) if child.cell in defined]
    return True


# ----------------------------------------------------------------------------
# Hooks included by the testbench
# ----------------------------------------------------------------------------

def reduction_tree(leaves):
    """Wires that reduce the leaf expressions to one bit, unknown when any is."""
    lines = []
    level = 0
    names = leaves
    size = GROUP
    while len(names) > 1:
        count = (len(names) + size - 1) // size
        lines.append(f"  wire [{count - 1}:0] aon_level{level};")
        for index in range(count):
            members = ",\n      ".join(names[index * size:(index + 1) * size])
            lines.append(f"  assign aon_level{level}[{index}] = ^{{\n      {members}}};")
        names = [f"aon_level{level}[{index}]" for index in range(count)]
        level += 1
        size = BRANCH
    lines.append(f"  wire aon_state = ^{{{names[0]}}};")
    return lines


def write_hooks(work, ports, region_cells, storage, macros):
    widths = {port.name: port.width for port in ports}
    for name in ("deq0_nonempty", "enq0_queue"):
        if name not in widths:
            fail(f"the netlist has no port {name}")
    with open(os.path.join(work, "clamp_sizes.vh"), "w") as handle:
        handle.write(f"  localparam integer QUEUES = {widths['deq0_nonempty']};\n")
        handle.write(f"  localparam integer QW     = {widths['enq0_queue']};\n")

    lines = []

    # rail off and on
    forced = [f"{netlist.reference(['dut'] + path)}.{pin}" for path, cell, pins in region_cells for pin in pins]
    lines += ["  task region_off;", "    begin"]
    lines += [f"      force {target} = 'bx;" for target in forced]
    lines += ["    end", "  endtask", ""]
    lines += ["  task region_on;", "    begin"]
    lines += [f"      release {target};" for target in forced]
    lines += ["    end", "  endtask", ""]

    # Every region flop, latch and clock gate takes its notifier edge, which
    # the kit's tables answer with an unknown state.
    lines += ["  task region_unknown;", "    integer word;", "    begin"]
    for path, cell, pins in region_cells:
        if SEQUENTIAL.match(cell.cell):
            notifier = f"{netlist.reference(['dut'] + path)}.notifier"
            lines.append(f"      {notifier} = {notifier} !== 1'b0 ? 1'b0 : 1'b1;")
    for path, cell, inside in macros:
        if inside:
            reference = netlist.reference(["dut"] + path)
            output, words = MEMORIES[cell.cell]
            lines.append(f"      for (word = 0; word < {words}; word = word + 1) {reference}.mem[word] = 'bx;")
            lines.append(f"      {reference}.{output} = 'bx;")
    lines += ["    end", "  endtask", ""]

    lines += ["  task memories_known;", "    integer word;", "    begin"]
    for path, cell, inside in macros:
        reference = netlist.reference(["dut"] + path)
        output, words = MEMORIES[cell.cell]
        lines.append(f"      for (word = 0; word < {words}; word = word + 1) {reference}.mem[word] = 0;")
        lines.append(f"      {reference}.{output} = 0;")
    lines += ["    end", "  endtask", ""]

    # always-on storage
    leaves = [f"{netlist.reference(['dut'] + path)}.{pin}" for path, module, cell, pin, data in storage]
    lines += reduction_tree(leaves)
    lines += ["", f"  reg [{len(leaves) - 1}:0] aon_reported = 0;", "",
              "  task aon_report;", "    begin"]
    for group in range(0, len(leaves), GROUP):
        lines.append(f"      if (aon_level0[{group // GROUP}] === 1'bx) begin")
        for index in range(group, min(group + GROUP, len(leaves))):
            lines.append(f"        if (!aon_reported[{index}] && ^{leaves[index]} === 1'bx) begin")
            lines.append(f"          aon_reported[{index}] = 1'b1;")
            lines.append(f"          $display(\"UNKNOWN %0d {index}\", cycle);")
            lines.append("        end")
        lines.append("      end")
    lines += ["    end", "  endtask", ""]

    for index, (path, module, cell, pin, data) in enumerate(storage):
        if cell.cell == "fakeregfile_128x64":
            lines.append(TWO_PORT_CHECK.format(ref=netlist.reference(["dut"] + path), index=index))
        elif cell.cell in MEMORIES:
            lines.append(SINGLE_PORT_CHECK.format(ref=netlist.reference(["dut"] + path), index=index))

    with open(os.path.join(work, "clamp_hooks.vh"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return len(forced)


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def simulate(work, image, runs, plusargs, timeout):
    """Every run side by side, each in its own folder; {run: output lines}."""
    started = {}
    for run in runs:
        folder = os.path.join(work, run)
        os.makedirs(folder, exist_ok=True)
        log = open(os.path.join(folder, "run.log"), "w")
        process = subprocess.Popen(["vvp", "-n", image, f"+run={run}"] + plusargs, stdout=log,
                                   stderr=subprocess.STDOUT, cwd=folder)
        started[run] = (process, log, time.time())

    results = {}
    for run, (process, log, start) in started.items():
        try:
            process.wait(timeout=max(1, timeout - (time.time() - start)))
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            results[run] = (None, f"did not finish in {timeout} s")
            continue
        finally:
            log.close()
        lines = open(os.path.join(work, run, "run.log")).read().splitlines()
        if process.returncode != 0:
            results[run] = (None, f"vvp exit {process.returncode}: " + " | ".join(lines[-3:]))
        else:
            results[run] = (lines, f"{time.time() - start:.0f} s")
    return results


def normal(name):
    return name.replace("\\", "").replace(" ", "")


def family(path):
    """A storage name with its bit and slice numbers folded, for the summary."""
    return re.sub(r"\[\d+\]", "[*]", re.sub(r"^u_slice\d", "u_slice*", "/".join(path)))


def judge(run, lines, storage, region_macros):
    phases = []
    counts = {}
    unknown = []
    memory = []
    bench = []
    done = None
    region_warnings = 0
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "PHASE" and len(words) == 3:
            phases.append((int(words[1]), words[2]))
        elif words[0] == "COUNT" and len(words) == 6:
            counts.setdefault(words[2], {}).setdefault(words[4], {})[int(words[3])] = int(words[5])
        elif words[0] == "UNKNOWN" and len(words) == 3:
            unknown.append((int(words[1]), int(words[2])))
        elif words[0] == "MEMORY" and len(words) == 3:
            memory.append((int(words[1]), int(words[2])))
        elif words[0] == "BENCH":
            bench.append(line)
        elif words[0] == "DONE" and len(words) == 2:
            done = int(words[1])
        elif line.startswith("warning: ce_in=1"):
            if any(normal(line).endswith(name) for name in region_macros):
                region_warnings += 1
            else:
                memory.append((None, line))
        elif re.match(r"\S+:\d+: \$finish called at \d+", line):
            continue
        else:
            fail(f"{run}: unparsed simulator line: {line}")

    def phase(cycle):
        return next((name for start, name in reversed(phases) if start <= cycle), "reset")

    def total(label, key):
        return sum(counts.get(label, {}).get(key, {}).values())

    passed = True
    for line in bench:
        print(f"  {line}")
        passed = False

    # captures by the phase in which each was first seen
    by_phase = {}
    for cycle, index in unknown:
        by_phase.setdefault(phase(cycle), []).append((cycle, index))
    for name, items in by_phase.items():
        passed = False
        families = {}
        for cycle, index in items:
            families.setdefault(family(storage[index][0]), []).append((cycle, index))
        print(f"  UNKNOWN in {len(items)} always-on storage cells first seen in {name}, "
              f"cycles {items[0][0]} to {items[-1][0]}:")
        for group, members in sorted(families.items(), key=lambda item: item[1][0]):
            cycle, index = members[0]
            path, module, cell, pin, data = storage[index]
            source = f", {data} = {cell.pins.get(data, '').strip()} in {module}" if data else ""
            print(f"    {len(members):5d}  {group}  from cycle {cycle}, first {'/'.join(path)}{source}")
    for cycle, item in memory[:20]:
        passed = False
        if cycle is None:
            print(f"  UNKNOWN access to an always-on macro: {item}")
        else:
            path, module, cell, pin, data = storage[item]
            print(f"  UNKNOWN access to {cell.cell} {'/'.join(path)} at cycle {cycle} ({phase(cycle)})")
    if region_warnings:
        print(f"  {region_warnings} unknown accesses to region macros, inside the region and not judged")
    if done is None:
        print("  the run ended before its last step")
        return False

    print("  " + ", ".join(f"{name} at {start}" for start, name in phases))
    for label in ("before", "off", "end"):
        if label not in counts:
            print(f"  no counts read at {label}")
            return False
        print(f"  {label:6s}  tail drops {total(label, 'tail_drops'):5d}  evicted {total(label, 'evicted'):4d}  "
              f"abandoned {total(label, 'abandoned'):4d}  rail drops {total(label, 'rail_drops'):4d}  "
              f"egress beats {total(label, 'egress_beats'):6d}  AXI4 writes {total(label, 'axi_writes'):4d}  "
              f"reads {total(label, 'axi_reads'):4d}  STATUS {total(label, 'status'):x}")
    if run == "on":
        if total("end", "tail_drops") == 0:
            print("  no tail drop in the run")
            passed = False
    elif total("off", "tail_drops") == total("before", "tail_drops"):
        print("  no tail drop while the region was off")
        passed = False
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="top netlist")
    parser.add_argument("--link", action="append", default=[], help="netlists of its hardened blocks")
    parser.add_argument("--top", default="medora_pbm")
    parser.add_argument("--region", default="u_evt", help="instance on VDD_EVT")
    parser.add_argument("--models", action="append", required=True, help="cell and macro models")
    parser.add_argument("--case", help="bad-input edit of the top netlist")
    parser.add_argument("--run", action="append", choices=RUNS, help="runs, all three by default")
    parser.add_argument("--drop", type=int, default=2400, help="cycle of the drop after reset")
    parser.add_argument("--off", type=int, default=800, help="cycles with the rail off")
    parser.add_argument("--after", type=int, default=300, help="cycles after power good returns")
    parser.add_argument("--work", required=True)
    parser.add_argument("--compile-timeout", type=int, default=900)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    runs = args.run or list(RUNS)

    for path in [args.netlist, BENCH] + args.link + args.models + ([args.case] if args.case else []):
        if not os.path.isfile(path):
            fail(f"missing file {path}")
    os.makedirs(args.work, exist_ok=True)

    text = open(args.netlist).read()
    level = args.netlist
    if args.case:
        text = apply_case(text, args.top, args.case)
        level = os.path.join(args.work, "netlist.v")
        with open(level, "w") as handle:
            handle.write(text)
    texts = [text] + [open(path).read() for path in args.link]

    outputs = netlist.output_pins(args.models)
    kit = "\n".join(open(path).read() for path in args.models)
    if not re.search(r"\bwire\b[^;]*\b" + CLOCK_GATE_STATE + r"\b", kit):
        fail(f"the clock-gate models have no {CLOCK_GATE_STATE}")

    hierarchical = check_region_module(texts, args.top, args.region)
    region_cells, storage, macros = classify(texts, args.top, args.region, outputs)
    if not region_cells:
        fail(f"no cell found in {args.region}")
    ports = netlist.ports(text, args.top)
    forced = write_hooks(args.work, ports, region_cells, storage, macros)
    region_macros = [normal(netlist.reference(["dut"] + path)) for path, cell, inside in macros if inside]
    print(f"region {args.region} ({'a module' if hierarchical else 'flat names'}): {len(region_cells)} cells, "
          f"{forced} outputs forced, {sum(1 for path, cell, inside in macros if inside)} macros")
    print(f"always-on storage: {len(storage)} flops, latches, clock gates and macro outputs")

    image = compile_bench(args.work, "clamp_tb", [BENCH, level] + args.link + args.models,
                          args.compile_timeout, include_dirs=[args.work])
    plusargs = [f"+drop={args.drop}", f"+off={args.off}", f"+after={args.after}"]
    results = simulate(args.work, image, runs, plusargs, args.timeout)

    failed = []
    for run in runs:
        lines, note = results[run]
        print(f"{run} ({note})")
        if lines is None or not judge(run, lines, storage, region_macros):
            failed.append(run)
            print(f"FAIL clamp-sim {run}")
        else:
            print(f"PASS clamp-sim {run}")
    if failed:
        print(f"FAIL clamp-sim: {' '.join(failed)}")
        sys.exit(1)
    print("PASS clamp-sim: no always-on storage took an unknown")


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        print(f"FAIL clamp-sim stopped: {error!r}")
        sys.exit(2)
