#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# xcheck.py  Four-state reset check of a gate-level netlist
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import netlist
from simulator import compile_bench, fail, run_bench

FLOP = re.compile(r"^(S?DFF|SDF)\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|INV|HB)\w*_ASAP7_75t_\w+$")


# ----------------------------------------------------------------------------
# Bad input: one flop whose data input is unknown
# ----------------------------------------------------------------------------

def driving_flop(cells, port):
    """The flop behind an output port, through buffers and inverters."""
    drivers = {}
    for cell in cells:
        for pin, expression in cell.pins.items():
            if pin in ("Y", "Q", "QN"):
                for net in netlist.tokens(expression):
                    drivers[net] = cell
    net = port
    for _ in range(32):
        cell = drivers.get(net)
        if cell is None:
            fail(f"no cell drives {net}")
        if FLOP.match(cell.cell):
            return cell
        if not BUFFER.match(cell.cell):
            fail(f"{port} is driven by {cell.cell} {cell.name}, not by a flop through buffers")
        net = netlist.tokens(cell.pins["A"])[0]
    fail(f"no flop found behind {port}")


def apply_case(text, top, case_path):
    edits = []
    with open(case_path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.split()
            if len(words) != 2 or words[0] != "unknown-data":
                fail(f"{case_path}: unparsed line: {line}")
            edits.append(words[1])
    if not edits:
        fail(f"{case_path} names no edit")

    cells = netlist.instances(text, top, keep=lambda cell: "ASAP7" in cell)
    flops = {driving_flop(cells, port).name: (driving_flop(cells, port), port) for port in edits}
    for flop, port in sorted(flops.values(), key=lambda item: -item[0].start):
        body = text[flop.start:flop.end]
        edited, count = re.subn(r"\.D\s*\((.*?)\)", ".D(1'bx)", body, count=1)
        if count != 1:
            fail(f"flop {flop.name} has no D pin")
        text = text[:flop.start] + edited + text[flop.end:]
        print(f"case: data input of {flop.cell} {flop.name} behind {port} made unknown")
    return text


# ----------------------------------------------------------------------------
# Payload outputs and their valids
# ----------------------------------------------------------------------------

def read_payload(path, ports):
    """{payload port: valid port} for the ports of this level."""
    outputs = {port.name for port in ports if port.direction != "input"}
    inputs = {port.name for port in ports if port.direction == "input"}
    rules = []
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.split()
            if len(words) != 2:
                fail(f"{path}: unparsed line: {line}")
            rules.append(words)
    if not rules:
        fail(f"{path} names no payload")

    payload = {}
    for pattern, valid in rules:
        for name in sorted(outputs):
            if name == valid or not fnmatch.fnmatchcase(name, pattern):
                continue
            if valid not in outputs and valid not in inputs:
                fail(f"{path}: {valid}, the valid of {name}, is not a port")
            payload[name] = valid
    return payload


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

def bench(top, ports, clocks, resets, holds, payload, reset_cycles, cycles, window):
    names = {port.name for port in ports}
    for name in list(clocks) + list(resets) + list(holds):
        if name not in names:
            fail(f"{name} is not a port of {top}")

    lines = ["`timescale 1ns/1ps", "module xcheck_tb;", ""]
    for port in ports:
        declared = "" if port.width == 1 else f"[{port.msb}:{port.lsb}] "
        if port.direction == "input":
            if port.name in clocks:
                value = "1'b0"
            elif port.name in resets:
                value = "1'b0" if resets[port.name] == "low" else "1'b1"
            else:
                value = f"{port.width}'d{holds.get(port.name, 0)}"
            lines.append(f"  reg  {declared}{port.name} = {value};")
        else:
            lines.append(f"  wire {declared}{port.name};")
    lines.append("")

    connections = ",\n".join(f"    .{port.name}({port.name})" for port in ports)
    lines += [f"  {top} dut (", connections, "  );", ""]

    for name, period in clocks.items():
        lines.append(f"  always #({period / 2:.4f}) {name} = ~{name};")
    main_clock = next(iter(clocks))
    lines.append("")

    outputs = [port for port in ports if port.direction != "input"]
    lines.append(f"  reg [{len(outputs) - 1}:0] reported = 0;")
    lines.append("  integer cycle;")
    lines.append("")
    lines.append("  task check_outputs;")
    lines.append("    begin")
    for index, port in enumerate(outputs):
        qualified = f" && {payload[port.name]} !== 1'b0" if port.name in payload else ""
        lines.append(f"      if (^{port.name} === 1'bx{qualified} && !reported[{index}]) begin")
        lines.append(f"        reported[{index}] = 1'b1;")
        lines.append(f"        $display(\"UNKNOWN %0d {port.name} %b\", cycle, {port.name});")
        lines.append("      end")
    lines.append("    end")
    lines.append("  endtask")
    lines.append("")

    release = "".join(f"    {name} = {'1' if level == 'low' else '0'};\n" for name, level in resets.items())
    lines += [
        "  initial begin",
        f"    repeat ({reset_cycles}) @(posedge {main_clock});",
        f"    @(negedge {main_clock});",
        release.rstrip("\n"),
        f"    $display(\"RELEASED %0t\", $time);",
        f"    for (cycle = 1; cycle <= {cycles + window}; cycle = cycle + 1) begin",
        f"      @(negedge {main_clock});",
        f"      if (cycle > {cycles}) check_outputs;",
        "    end",
        f"    $display(\"CHECKED {len(outputs)} {sum(port.width for port in outputs)} {cycles + 1} {cycles + window}\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

def judge(output, ports):
    widths = {port.name: port for port in ports}
    unknown = []
    checked = None
    released = None
    sram_warnings = []
    early_warnings = 0
    for line in output:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNKNOWN" and len(words) == 4 and words[2] in widths:
            port = widths[words[2]]
            value = words[3]
            bits = [port.bits()[index] for index, bit in enumerate(value) if bit not in "01"]
            unknown.append((int(words[1]), port.name, bits))
        elif words[0] == "CHECKED" and len(words) == 5:
            checked = [int(word) for word in words[1:]]
        elif words[0] == "RELEASED" and len(words) == 2:
            released = int(words[1])
        elif line.startswith("warning: ce_in=1") and " in fake" in line:
            if released is None:
                early_warnings += 1
            else:
                sram_warnings.append(line)
        elif re.match(r"\S+:\d+: \$finish called at \d+", line):
            continue
        else:
            fail(f"unparsed simulator line: {line}")

    if released is None or checked is None:
        fail("the simulation ended before its checks ran")
    if early_warnings:
        print(f"{early_warnings} SRAM accesses with an unknown address or write enable in reset")
    if sram_warnings:
        print(f"UNKNOWN SRAM access after reset, {len(sram_warnings)} in all, the first:")
        print(f"  {sram_warnings[0]}")

    outputs, bits, first, last = checked
    print(f"{outputs} outputs ({bits} bits) checked in cycles {first} to {last} after reset")
    for cycle, name, unknown_bits in unknown:
        shown = " ".join(unknown_bits[:8]) + (" ..." if len(unknown_bits) > 8 else "")
        print(f"UNKNOWN {name}: {len(unknown_bits)} of {widths[name].width} bits in cycle {cycle} ({shown})")
    return not unknown and not sram_warnings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="netlist of the level")
    parser.add_argument("--link", action="append", default=[], help="netlists of its hardened blocks")
    parser.add_argument("--top", required=True)
    parser.add_argument("--design", required=True, help="designs/NAME.json, for clocks and resets")
    parser.add_argument("--models", action="append", required=True, help="cell and macro models")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE for an input not idle at 0")
    parser.add_argument("--case", help="bad-input edit of the netlist")
    parser.add_argument("--payload", help="outputs judged only while their valid is not 0")
    parser.add_argument("--work", required=True)
    parser.add_argument("--reset-cycles", type=int, default=16)
    parser.add_argument("--cycles", type=int, default=32, help="cycles after release before the first check")
    parser.add_argument("--window", type=int, default=16, help="cycles checked")
    parser.add_argument("--timeout", type=int, default=280)
    args = parser.parse_args()

    optional = [path for path in (args.case, args.payload) if path]
    for path in [args.netlist, args.design] + args.link + args.models + optional:
        if not os.path.isfile(path):
            fail(f"missing file {path}")
    os.makedirs(args.work, exist_ok=True)

    design = json.load(open(args.design))
    clocks = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}
    resets = {reset["port"]: reset["active"] for reset in [design["reset"]] + design.get("more_resets", [])}
    holds = {}
    for item in args.hold:
        name, _, value = item.partition("=")
        if not value.isdigit():
            fail(f"--hold {item} is not PORT=VALUE")
        holds[name] = int(value)

    text = open(args.netlist).read()
    ports = netlist.ports(text, args.top)
    level = args.netlist
    if args.case:
        text = apply_case(text, args.top, args.case)
        level = os.path.join(args.work, "netlist.v")
        with open(level, "w") as handle:
            handle.write(text)

    payload = read_payload(args.payload, ports) if args.payload else {}
    if payload:
        print(f"{len(payload)} payload outputs judged only while their valid is not 0")

    tb_path = os.path.join(args.work, "xcheck_tb.v")
    with open(tb_path, "w") as handle:
        handle.write(bench(args.top, ports, clocks, resets, holds, payload,
                           args.reset_cycles, args.cycles, args.window))

    image = compile_bench(args.work, "xcheck_tb", [tb_path, level] + args.link + args.models, args.timeout)
    output = run_bench(args.work, image, args.timeout)

    if judge(output, ports):
        print(f"PASS xcheck {args.top}: every output known, payload while its valid is 0")
        return
    print(f"FAIL xcheck {args.top}")
    sys.exit(1)


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        print(f"FAIL xcheck stopped: {error!r}")
        sys.exit(2)
