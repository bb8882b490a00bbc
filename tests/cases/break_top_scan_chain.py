#!/usr/bin/env python3
# =============================================================================
# break_top_scan_chain.py : top netlist with a cut chain and a stuck flop
# =============================================================================

# Run as: tests/cases/break_top_scan_chain.py TOP OUT, with TOP the top's
# database (.odb) or netlist (.v) and OUT the netlist to write. Chain 13 is
# cut between its two input retiming flops in the spine, which the trace
# must find. The 100th flop of chain 32 gets its scan enable tied low, which
# leaves the chain whole for the trace and stops it shifting in simulation.

import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from scan_chains import SCAN, Design, Parser, tokenize  # noqa: E402

CUT_CHAIN   = 13
STUCK_CHAIN = 32
STUCK_FLOP  = 100


def netlist_text(source, target):
    if not source.endswith(".odb"):
        with open(source) as handle:
            return handle.read()
    script = f"{target}.tcl"
    with open(script, "w") as handle:
        handle.write(f"read_db {source}\nwrite_verilog {target}\n")
    subprocess.run(["openroad", "-exit", "-no_init", script], check=True,
                   stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    os.remove(script)
    with open(target) as handle:
        return handle.read()


# Flops of one chain in order, through buffers and inverters
def chain_flops(design, chain, count):
    net = design.net(f"scan_in[{chain}]")
    flops = []
    while len(flops) < count:
        scan_inputs, _ = design.spread(net)
        if len(scan_inputs) != 1:
            raise SystemExit(f"break_top_scan_chain: chain {chain} ends after {len(flops)} flops")
        flop = scan_inputs[0][0]
        flops.append(flop)
        net = design.pin_net(flop, "QN")
    return flops


def reconnect(text, instance, pin, connection):
    header = re.search(rf"^\s*\w+\s+{re.escape(instance)}\s*\(", text, re.M)
    if header is None:
        raise SystemExit(f"break_top_scan_chain: no instance {instance}")
    end = text.index(";", header.end())
    body, count = re.subn(rf"\.{pin}\([^)]*\)", f".{pin}({connection})", text[header.end():end])
    if count != 1:
        raise SystemExit(f"break_top_scan_chain: {instance} has {count} {pin} pins")
    return text[:header.end()] + body + text[end:]


def main():
    source, target = sys.argv[1:3]
    text = netlist_text(source, target)
    module = Parser(tokenize(text)).modules()[0]
    design = Design(module)

    cut = f"scan_in_stop_{CUT_CHAIN}"
    if not SCAN.match(design.cells.get(cut, "")):
        raise SystemExit(f"break_top_scan_chain: no retiming flop {cut}")
    text = reconnect(text, cut, "SI", "")
    print(f"break_top_scan_chain: chain {CUT_CHAIN} cut at {cut}")

    stuck = chain_flops(design, STUCK_CHAIN, STUCK_FLOP)[-1]
    text = reconnect(text, stuck, "SE", "1'b0")
    print(f"break_top_scan_chain: chain {STUCK_CHAIN} stuck at {stuck}")

    banner = "// " + "=" * 77
    with open(target, "w") as handle:
        handle.write(f"{banner}\n// {os.path.basename(target)} : written by tests/cases/break_top_scan_chain.py\n{banner}\n")
        handle.write(text)


if __name__ == "__main__":
    main()
