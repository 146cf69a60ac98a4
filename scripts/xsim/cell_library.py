#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cell_library.py  Kit cell and macro models for gate-level simulation
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

FLAVOURS = ("R", "L", "SL")

STDCELL_FILES = (
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
)

# The shift simulation runs about 14,000 cycles through 14,000 flops, and
# the kit's models of the scan flops, two tables and a dozen gates each, take
# over ten minutes for it. With --plain-scan-flops each becomes one table of
# the same function, which takes under five.
PLAIN_SCAN_TABLE = """primitive scan_flop_{edge_name} (qn, clk, se, si, d);
	output qn;
	reg qn;
	input clk, se, si, d;
	table
	// clk  se si d : qn : next
	   {edge} 1  0  ? : ?  : 1;
	   {edge} 1  1  ? : ?  : 0;
	   {edge} 0  ?  0 : ?  : 1;
	   {edge} 0  ?  1 : ?  : 0;
	   {edge} ?  0  0 : ?  : 1;
	   {edge} ?  1  1 : ?  : 0;
	   {other} ?  ?  ? : ?  : {result};
	   ?    *  ?  ? : ?  : -;
	   ?    ?  *  ? : ?  : -;
	   ?    ?  ?  * : ?  : -;
	endtable
endprimitive"""

# An edge from or to an unknown clock leaves the flop unknown.
PLAIN_SCAN_EDGES = {
    "rise": ("(01)", [("(0x)", "x"), ("(x1)", "x"), ("(?0)", "-"), ("(1?)", "-")]),
    "fall": ("(10)", [("(1x)", "x"), ("(x0)", "x"), ("(?1)", "-"), ("(0?)", "-")]),
}

PLAIN_SCAN_FLOP = """module {name} (QN, D, SE, SI, CLK);
	output QN;
	input D, SE, SI, CLK;
	scan_flop_{edge_name} #0.01 u_flop (QN, CLK, SE, SI, D);
endmodule"""

SRAM_MODELS = ("fakeram_256x64", "fakeram7_256x32", "fakeram7_2048x39")

# Cells without logic that a placed netlist may carry
EMPTY_CELLS = ("TAPCELL", "FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4",
               "DECAPx6", "DECAPx10")

# Sequential outputs get 10 ps, one step of the kit's 1ns/10ps timescale.
# With zero delay, a flop behind a clock gate sees its gated edge a few
# events late and can capture the value its upstream flop has just launched.
OUTPUT_DELAY = (
    (r"buf \(QN, int_fwire_IQN\);", "buf #0.01 (QN, int_fwire_IQN);"),
    (r"buf \(Q, int_fwire_IQ\);", "buf #0.01 (Q, int_fwire_IQ);"),
)

# The kit's single-port macro models OR each write into the old word, which
# keeps a never-written word unknown for ever. Their specify blocks hold only
# zero placeholders in a form that Icarus refuses.
SRAM_WRITE = (r"mem\[addr_in\] <= \(wd_in\) \| \(mem\[addr_in\]\);", "mem[addr_in] <= wd_in;")
SRAM_SPECIFY = (r"\n\s*specify\b.*?\bendspecify", "")

# The clamp simulation must see no unknown but those of the switched region.
# With --known-start every flop and latch table starts at 0, and a macro
# holds its last word while ce_in is low instead of reading unknown, as the
# kit's models do to flag an idle read. Each macro warning names its instance,
# so that those inside the region can be told apart.
KNOWN_START_STATE = (r"(^primitive (?!\w*_err\b)\w+ \(q,.*?\n\s*reg q;\n\s*input [^;]*;)", "\\1\n\tinitial q = 1'b0;")
SRAM_IDLE_HOLD = (r"\n\s*else\s*begin\s*// Make sure read fails if ce_in is low\s*rd_out <= 'x;\s*end", "")
SRAM_WARNING = (r'(\$display\("warning: ce_in=1, we_in is %b, addr_in = %x in \w+)"', '\\1 %m"')


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def substitute(text, pattern, replacement, name):
    result, count = re.subn(pattern, replacement, text)
    if count == 0:
        fail(f"{name}: no line matches {pattern}")
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--plain-scan-flops", action="store_true")
    parser.add_argument("--known-start", action="store_true")
    parser.add_argument("--kit", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog"))
    args = parser.parse_args()

    primitives = {}
    modules = []

    # ------------------------------------------------------------------------
    # Standard cells in three flavours
    # ------------------------------------------------------------------------

    for name in STDCELL_FILES:
        path = os.path.join(args.kit, "stdcell", name)
        if not os.path.isfile(path):
            fail(f"missing kit model {path}")
        text = open(path).read()

        for match in re.finditer(r"^primitive (\w+).*?^endprimitive", text, re.S | re.M):
            table = primitives.setdefault(match.group(1), match.group(0))
            if table != match.group(0):
                fail(f"{name}: primitive {match.group(1)} differs from an earlier file's")
        text = re.sub(r"^primitive .*?^endprimitive", "", text, flags=re.S | re.M)

        if "SEQ" in name:
            for pattern, replacement in OUTPUT_DELAY:
                text = substitute(text, pattern, replacement, name)
            if args.plain_scan_flops:
                text, count = re.subn(
                    r"module (SDF([HL])x\d\w*) \(QN, D, SE, SI, CLK\);.*?endmodule",
                    lambda match: PLAIN_SCAN_FLOP.format(
                        name=match.group(1), edge_name="rise" if match.group(2) == "H" else "fall"),
                    text, flags=re.S)
                for edge_name, (edge, others) in PLAIN_SCAN_EDGES.items():
                    rows = PLAIN_SCAN_TABLE.format(edge_name=edge_name, edge=edge, other="{other}",
                                                   result="{result}")
                    lines = rows.splitlines()
                    index = next(i for i, line in enumerate(lines) if "{other}" in line)
                    lines[index:index + 1] = [lines[index].format(other=other, result=result)
                                              for other, result in others]
                    primitives[f"scan_flop_{edge_name}"] = "\n".join(lines)
                if count == 0:
                    fail(f"{name}: no scan flop models found")

        for flavour in FLAVOURS:
            modules.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))

    if not primitives:
        fail("no primitive tables found in the kit models")
    if args.known_start:
        sequential = 0
        for name, table in primitives.items():
            edited, count = re.subn(KNOWN_START_STATE[0], KNOWN_START_STATE[1], table, flags=re.S | re.M)
            primitives[name] = edited
            sequential += count
        if sequential == 0:
            fail("no sequential primitive tables found in the kit models")

    for flavour in FLAVOURS:
        for cell in EMPTY_CELLS:
            modules.append(f"module {cell}_ASAP7_75t_{flavour};\nendmodule\n")

    # ------------------------------------------------------------------------
    # SRAM macros
    # ------------------------------------------------------------------------

    for name in SRAM_MODELS:
        path = os.path.join(args.kit, f"{name}.v")
        if not os.path.isfile(path):
            fail(f"missing kit model {path}")
        text = substitute(open(path).read(), SRAM_WRITE[0], SRAM_WRITE[1], name)
        text = re.sub(SRAM_SPECIFY[0], SRAM_SPECIFY[1], text, flags=re.S)
        if args.known_start:
            text = substitute(text, SRAM_IDLE_HOLD[0], SRAM_IDLE_HOLD[1], name)
            text = substitute(text, SRAM_WARNING[0], SRAM_WARNING[1], name)
        modules.append("`timescale 1ns/10ps\n" + text)

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as out:
        out.write("`timescale 1ns/10ps\n")
        out.write("\n".join(primitives.values()) + "\n")
        out.write("\n".join(modules))
    print(f"models written to {args.out}")


if __name__ == "__main__":
    main()
