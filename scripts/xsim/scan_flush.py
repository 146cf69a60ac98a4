#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_flush.py  Shift simulation through every scan chain
# ----------------------------------------------------------------------------

import argparse
import json
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import netlist
from simulator import compile_bench, fail, run_bench

LAG_SEARCH = 64
LAG_MIN_BITS = 32


# ----------------------------------------------------------------------------
# Bad inputs: a chain link opened or a flop bypassed
# ----------------------------------------------------------------------------

def apply_case(text, top, chains, case_path):
    edits = []
    with open(case_path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.split()
            if len(words) != 3 or words[0] not in ("open-link", "skip-flop") or not words[2].isdigit():
                fail(f"{case_path}: unparsed line: {line}")
            edits.append((words[0], words[1], int(words[2])))
    if not edits:
        fail(f"{case_path} names no edit")

    flops = {cell.name: cell for cell in netlist.instances(text, top, keep=lambda cell: cell.startswith("SDF"))}
    replacements = []
    for kind, scan_in, position in edits:
        chain = next((chain for chain in chains if chain["scan_in"] == scan_in), None)
        if chain is None or position + 1 >= len(chain["flops"]):
            fail(f"{case_path}: no link {position} on a chain from {scan_in}")
        # database names escape brackets, Verilog names do not
        names = [chain["flops"][index].replace("\\", "") for index in (position, position + 1)]
        for name in names:
            if name not in flops:
                fail(f"{case_path}: flop {name} not found in the netlist")
        flop, after = flops[names[0]], flops[names[1]]
        source = "" if kind == "open-link" else flop.pins["SI"]
        replacements.append((after, source))
        action = "left open" if kind == "open-link" else f"joined to the scan input of {flop.name}, bypassing it"
        print(f"case: scan input of link {position + 1} ({after.name}) on the chain from {scan_in} {action}")

    for cell, source in sorted(replacements, key=lambda item: -item[0].start):
        body = text[cell.start:cell.end]
        edited, count = re.subn(r"\.SI\s*\((?:\\\S+\s|[^()])*\)", f".SI({source})", body, count=1)
        if count != 1:
            fail(f"flop {cell.name} has no SI pin")
        text = text[:cell.start] + edited + text[cell.end:]
    return text


# ----------------------------------------------------------------------------
# Shift cone
# ----------------------------------------------------------------------------

# In shift, a scan flop takes SI and ignores D, and a clock gate with its test
# enable high ignores ENA. Cells reached only through those pins are left out
# of the simulation, so their outputs float. A shift path that does depend on
# them, such as a test enable wired to functional logic, then reads an unknown
# value and fails.
def shift_cone(text, module, outputs, blocks):
    cells = netlist.instances(text, module)
    drivers = {}
    for cell in cells:
        if cell.cell not in outputs and cell.cell not in blocks:
            fail(f"{module}: no model of {cell.cell} ({cell.name})")
        for pin in outputs.get(cell.cell, set()) | set(blocks.get(cell.cell, {}).get("outputs", ())):
            if pin in cell.pins:
                for net in netlist.tokens(cell.pins[pin]):
                    drivers[net] = cell

    def followed(cell):
        if cell.cell.startswith("SDF"):
            return ("SI", "SE", "CLK")
        if cell.cell.startswith("ICG"):
            return ("SE", "CLK")
        if cell.cell in blocks:
            return blocks[cell.cell]["inputs"]
        return [pin for pin in cell.pins if pin not in outputs[cell.cell]]

    # The flow moves a port onto a net of another name, such as a slice's
    # scan_out, and the netlist then drives the port through an assignment.
    aliases = dict(netlist.assigns(text, module))

    ports = netlist.ports(text, module)
    pending = []
    for cell in cells:
        if cell.cell.startswith("SDF") or cell.cell.startswith("ICG"):
            pending += [net for pin in followed(cell) if pin in cell.pins for net in netlist.tokens(cell.pins[pin])]
    for port in ports:
        if port.direction == "output" and port.name.startswith("scan_out"):
            pending += port.bits()

    kept = set()
    nets = set()
    while pending:
        net = pending.pop()
        if net in nets:
            continue
        nets.add(net)
        cell = drivers.get(net)
        if cell is None and net in aliases:
            pending.append(aliases[net])
            continue
        if cell is None or id(cell) in kept:
            continue
        kept.add(id(cell))
        pending += [net for pin in followed(cell) if pin in cell.pins for net in netlist.tokens(cell.pins[pin])]

    inputs = {port.name for port in ports if port.direction == "input" and any(bit in nets for bit in port.bits())}
    dropped = [cell for cell in cells if id(cell) not in kept]
    print(f"{module}: {len(kept)} of {len(cells)} cells in the shift cone")
    return netlist.remove_instances(text, dropped), inputs, {port.name for port in ports if port.direction == "output"}


# ----------------------------------------------------------------------------
# Testbench and stimulus
# ----------------------------------------------------------------------------

def patterns(chains, margin):
    result = []
    for index, chain in enumerate(chains):
        generator = random.Random(index + 1)
        result.append([generator.randint(0, 1) for _ in range(chain["length"] + margin)])
    return result


def bench(top, ports, chains, clocks, resets, holds, cycles):
    names = {port.name for port in ports}
    for name in list(clocks) + list(resets) + list(holds):
        if name not in names:
            fail(f"{name} is not a port of {top}")

    lines = ["`timescale 1ns/1ps", "module flush_tb;", ""]
    for port in ports:
        declared = "" if port.width == 1 else f"[{port.msb}:{port.lsb}] "
        if port.direction == "input":
            if port.name in resets:
                value = "1'b1" if resets[port.name] == "low" else "1'b0"
            else:
                value = f"{port.width}'d{holds.get(port.name, 0)}"
            lines.append(f"  reg  {declared}{port.name} = {value};")
        else:
            lines.append(f"  wire {declared}{port.name};")
    lines.append("")
    connections = ",\n".join(f"    .{port.name}({port.name})" for port in ports)
    lines += [f"  {top} dut (", connections, "  );", ""]

    half = min(clocks.values()) / 2
    outputs = ", ".join(chain["scan_out"] for chain in chains)
    formats = "".join("%b" for _ in chains)
    lines += [
        f"  reg [{len(chains) - 1}:0] stimulus [0:{cycles - 1}];",
        "  integer cycle;",
        "",
        "  initial begin",
        "    $readmemb(\"stimulus.mem\", stimulus);",
        f"    #({half:.3f});",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        f"      $display(\"S %0d {formats}\", cycle, {outputs});",
    ]
    for index, chain in enumerate(chains):
        lines.append(f"      {chain['scan_in']} = stimulus[cycle][{index}];")
    lines.append(f"      #({half:.3f});")
    lines += [f"      {name} = 1'b1;" for name in clocks]
    lines.append(f"      #({half:.3f});")
    lines += [f"      {name} = 1'b0;" for name in clocks]
    lines += [
        "    end",
        f"    $display(\"S %0d {formats}\", cycle, {outputs});",
        "    $display(\"FLUSH END\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

def lag_matches(samples, pattern, lag, parity):
    """Whether the samples are the pattern delayed by lag cycles."""
    compared = samples[lag:]
    if len(compared) < LAG_MIN_BITS:
        return False
    return all(bit == str(pattern[index] ^ parity) for index, bit in enumerate(compared) if index < len(pattern))


def judge(output, chains, stimuli, cycles):
    samples = [[] for _ in chains]
    ended = False
    for line in output:
        words = line.split()
        if not words:
            continue
        if words[0] == "S" and len(words) == 3 and len(words[2]) == len(chains):
            if int(words[1]) != len(samples[0]):
                fail(f"sample out of order: {line}")
            for index, bit in enumerate(words[2]):
                samples[index].append(bit)
        elif line == "FLUSH END":
            ended = True
        elif re.match(r"\S+:\d+: \$finish called at \d+", line):
            continue
        else:
            fail(f"unparsed simulator line: {line}")
    if not ended or len(samples[0]) != cycles + 1:
        fail(f"the simulation ended after {len(samples[0])} of {cycles + 1} samples")

    good = True
    for chain, pattern, seen in zip(chains, stimuli, samples):
        length = chain["length"]
        parity = chain["inversions"] % 2
        window = seen[length:length + len(pattern)]
        unknown = [index for index, bit in enumerate(window) if bit not in "01"]
        wrong = [index for index, bit in enumerate(window) if bit in "01" and int(bit) != pattern[index] ^ parity]
        name = f"chain {chain['scan_in']} -> {chain['scan_out']}: {length} flops"
        if not unknown and not wrong:
            print(f"{name}, {len(pattern)} bits shifted in, {len(window)} out and compared, pass")
            continue

        good = False
        print(f"FAIL {name}, {len(window)} bits compared: {len(unknown)} unknown, {len(wrong)} wrong")
        if unknown:
            floating = ", scan_out undriven" if window[unknown[0]] == "z" else ""
            print(f"  first unknown bit {unknown[0]} of the pattern, cycle {length + unknown[0]}{floating}")
        if wrong:
            print(f"  first wrong bit {wrong[0]} of the pattern, cycle {length + wrong[0]}")
        for lag in range(max(1, length - LAG_SEARCH), length + LAG_SEARCH + 1):
            for shifted_parity in (0, 1):
                if (lag, shifted_parity) != (length, parity) and lag_matches(seen, pattern, lag, shifted_parity):
                    kind = "inverting" if shifted_parity else "non-inverting"
                    print(f"  the pattern comes out through {lag} flops, {kind}; the database has {length}")
    return good


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="netlist written from the placed database")
    parser.add_argument("--chains", required=True, help="chains traced in the database")
    parser.add_argument("--link", action="append", default=[], help="netlists of its hardened blocks")
    parser.add_argument("--design", required=True, help="designs/NAME.json, for clocks and resets")
    parser.add_argument("--models", action="append", required=True, help="cell and macro models")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE for an input not at 0")
    parser.add_argument("--case", help="bad-input edit of the netlist")
    parser.add_argument("--margin", type=int, default=64, help="pattern bits beyond the chain length")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    for path in [args.netlist, args.chains, args.design] + args.link + args.models + \
            ([args.case] if args.case else []):
        if not os.path.isfile(path):
            fail(f"missing file {path}")
    os.makedirs(args.work, exist_ok=True)

    traced = json.load(open(args.chains))
    chains = traced["chains"]
    if traced.get("failures") or not chains:
        fail(f"{args.chains} holds no clean chain trace")
    for chain in chains:
        if not chain["scan_out"] or chain["length"] < 1:
            fail(f"chain from {chain['scan_in']} has no scan output")

    design = json.load(open(args.design))
    clocks = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}
    resets = {reset["port"]: reset["active"] for reset in [design["reset"]] + design.get("more_resets", [])}
    holds = {"test_mode": 1, "scan_en": 1}
    for item in args.hold:
        name, _, value = item.partition("=")
        if not value.isdigit():
            fail(f"--hold {item} is not PORT=VALUE")
        holds[name] = int(value)

    outputs = netlist.output_pins(args.models)
    blocks = {}
    linked = []
    for index, path in enumerate(args.link):
        text = open(path).read()
        module = re.search(r"^module\s+(\S+)\s*\(", text, re.M).group(1)
        text, inputs, block_outputs = shift_cone(text, module, outputs, blocks)
        blocks[module] = {"inputs": inputs, "outputs": block_outputs}
        linked.append(os.path.join(args.work, f"link{index}.v"))
        with open(linked[-1], "w") as handle:
            handle.write(text)

    text = open(args.netlist).read()
    ports = netlist.ports(text, traced["design"])
    if args.case:
        text = apply_case(text, traced["design"], chains, args.case)
    text, _, _ = shift_cone(text, traced["design"], outputs, blocks)
    level = os.path.join(args.work, "netlist.v")
    with open(level, "w") as handle:
        handle.write(text)

    stimuli = patterns(chains, args.margin)
    # Every chain is filled with its pattern, and the margin's bits come out
    # after the chain's own length; the first samples are power-up state.
    cycles = max(len(pattern) for pattern in stimuli)
    with open(os.path.join(args.work, "stimulus.mem"), "w") as handle:
        for cycle in range(cycles):
            bits = "".join(str(pattern[cycle]) if cycle < len(pattern) else "0" for pattern in reversed(stimuli))
            handle.write(bits + "\n")

    tb_path = os.path.join(args.work, "flush_tb.v")
    with open(tb_path, "w") as handle:
        handle.write(bench(traced["design"], ports, chains, clocks, resets, holds, cycles))

    image = compile_bench(args.work, "flush_tb", [tb_path, level] + linked + args.models, args.timeout)
    output = run_bench(args.work, image, args.timeout)

    if judge(output, chains, stimuli, cycles):
        print(f"PASS scan-flush {traced['design']}: {len(chains)} of {len(chains)} chains shift as traced")
        return
    print(f"FAIL scan-flush {traced['design']}")
    sys.exit(1)


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        print(f"FAIL scan_flush stopped: {error!r}")
        sys.exit(2)
