# ----------------------------------------------------------------------------
# scan_chains.py  Scan chains traced through a placed database
# ----------------------------------------------------------------------------

# Run inside OpenROAD: openroad -exit -no_init -python scripts/xsim/scan_chains.py ...
import argparse
import json
import re
import sys

import openroad

SCAN_FLOP = re.compile(r"^SDF[HL]x")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7")
INVERTER = re.compile(r"^INV\w*_ASAP7")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def next_links(net, scan_out):
    """Scan inputs, block scan inputs and scan output ports that a net reaches
    through buffers and inverters, with the inversions on the way."""
    links = []
    pending = [(net, 0)]
    while pending:
        net, inversions = pending.pop()
        if net is None:
            continue
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT" and scan_out.match(bterm.getName()):
                links.append(("port", bterm.getName(), None, inversions))
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            pin = iterm.getMTerm().getName()
            if master.isBlock():
                if pin == "scan_in":
                    links.append(("block", inst.getName(), inst, inversions))
                continue
            if pin == "SI" and SCAN_FLOP.match(master.getName()):
                links.append(("flop", inst.getName(), inst, inversions))
            elif BUFFER.match(master.getName()) or INVERTER.match(master.getName()):
                step = 1 if INVERTER.match(master.getName()) else 0
                for other in inst.getITerms():
                    if other.isOutputSignal():
                        pending.append((other.getNet(), inversions + step))
    return links


def trace(block, port, scan_out, blocks):
    chain = {"scan_in": port.getName(), "scan_out": None, "flops": [], "blocks": [],
             "length": 0, "inversions": 0}
    net = port.getNet()
    seen = set()
    while True:
        links = next_links(net, scan_out)
        if len(links) != 1:
            where = net.getName() if net is not None else "an unconnected port"
            if not links:
                fail(f"chain from {chain['scan_in']} stops at {where} after {chain['length']} flops")
            else:
                names = ", ".join(link[1] for link in links[:4])
                fail(f"chain from {chain['scan_in']} forks at {where} into {names}")
            return chain
        kind, name, inst, inversions = links[0]
        chain["inversions"] += inversions
        if kind == "port":
            chain["scan_out"] = name
            return chain
        if name in seen:
            fail(f"chain from {chain['scan_in']} loops at {name}")
            return chain
        seen.add(name)
        if kind == "flop":
            chain["flops"].append(name)
            chain["length"] += 1
            chain["inversions"] += 1
            net = inst.findITerm("QN").getNet()
            continue

        master = inst.getMaster().getName()
        if master not in blocks:
            fail(f"chain from {chain['scan_in']} enters {name} ({master}), whose chains are not given")
            return chain
        inner = blocks[master]
        chain["blocks"].append({"instance": name, "master": master, "length": inner["length"]})
        chain["length"] += inner["length"]
        chain["inversions"] += inner["inversions"]
        output = inst.findITerm("scan_out")
        net = output.getNet() if output is not None else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--chains", required=True, help="JSON file written with the chains")
    parser.add_argument("--verilog", help="netlist written from the database")
    parser.add_argument("--block", action="append", default=[],
                        help="MASTER=JSON, the chains of a hardened block")
    parser.add_argument("--scan-in", default=r"^scan_in(\[\d+\])?$")
    parser.add_argument("--scan-out", default=r"^scan_out(\[\d+\])?$")
    args = parser.parse_args()

    blocks = {}
    for item in args.block:
        master, _, path = item.partition("=")
        inner = json.load(open(path))
        if inner.get("failures") or len(inner["chains"]) != 1:
            fail(f"{path} does not hold exactly one good chain for {master}")
            continue
        blocks[master] = inner["chains"][0]

    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(args.odb)
    block = design.getBlock()
    if block is None:
        fail(f"no block in {args.odb}")
        sys.exit(1)

    scan_in = re.compile(args.scan_in)
    scan_out = re.compile(args.scan_out)
    ports = sorted((bterm for bterm in block.getBTerms()
                    if bterm.getIoType() == "INPUT" and scan_in.match(bterm.getName())),
                   key=lambda bterm: bterm.getName())
    if not ports:
        fail(f"no scan input port in {block.getName()}")

    chains = [trace(block, port, scan_out, blocks) for port in ports]

    # ------------------------------------------------------------------------
    # Every scan flop on exactly one chain, every scan output driven once
    # ------------------------------------------------------------------------

    scan_flops = {inst.getName() for inst in block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName())}
    on_chains = [name for chain in chains for name in chain["flops"]]
    missing = scan_flops - set(on_chains)
    if missing:
        fail(f"{len(missing)} scan flops are on no chain, e.g. {sorted(missing)[0]}")
    if len(on_chains) != len(set(on_chains)):
        fail("a scan flop lies on two chains")
    ends = [chain["scan_out"] for chain in chains if chain["scan_out"]]
    if len(ends) != len(set(ends)):
        fail("two chains end at one scan output")

    for chain in chains:
        parity = "inverting" if chain["inversions"] % 2 else "non-inverting"
        inner = "".join(f", {entry['instance']} {entry['length']}" for entry in chain["blocks"])
        print(f"chain {chain['scan_in']} -> {chain['scan_out']}: {chain['length']} flops "
              f"({len(chain['flops'])} own{inner}), {parity}")

    with open(args.chains, "w") as handle:
        json.dump({"design": block.getName(), "odb": args.odb, "scan_flops": len(scan_flops),
                   "chains": chains, "failures": failures}, handle, indent=1)

    if args.verilog:
        design.evalTclString(f"write_verilog {args.verilog}")

    if failures:
        print(f"scan_chains: {len(failures)} failures")
        sys.exit(1)
    print(f"scan_chains: {len(chains)} chains, {len(scan_flops)} scan flops")


try:
    main()
except SystemExit:
    raise
except Exception as error:
    print(f"FAIL scan_chains stopped: {error!r}")
    sys.exit(2)
