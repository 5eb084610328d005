"""Copy of a gate netlist with one scan chain deliberately broken."""

import argparse
import json
import re
import sys

from netlist import Netlist, read_liberty


def connect(netlist, instance, pin, net_text):
    start, end = netlist.spans[instance]
    statement = netlist.text[start:end]
    pattern = re.compile(r"\.%s\(\s*(\\\S+\s|[^()\s]+)\s*\)" % pin)
    match = pattern.search(statement)
    if not match:
        raise SystemExit(f"{instance} has no {pin} connection")
    return start, end, statement[:match.start()] + f".{pin}({net_text})" + statement[match.end():], match.group(1)


def pin_text(netlist, instance, pin):
    start, end = netlist.spans[instance]
    match = re.search(r"\.%s\(\s*(\\\S+\s|[^()\s]+)\s*\)" % pin, netlist.text[start:end])
    if not match:
        raise SystemExit(f"{instance} has no {pin} connection")
    return match.group(1)


def driven_by_logic(netlist, instance):
    drivers = netlist.drivers.get(netlist.net(instance, "D"), [])
    if len(drivers) != 1 or drivers[0][0] == "<port>":
        return False
    return netlist.cell(drivers[0][0]).kind == "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["rewire", "bypass", "invert", "skip"])
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("target")
    parser.add_argument("--liberty", action="append", required=True)
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.liberty:
        cells.update(read_liberty(path))
    netlist = Netlist(arguments.netlist, cells)
    with open(arguments.chains) as handle:
        chains = json.load(handle)["chains"]
    flops = {chain["chain"]: [name for name in chain["elements"] if netlist.cell(name).kind == "flop"]
             for chain in chains}
    wires = ""
    extra = ""

    # Scan input of a flop in the middle of chain 3 taken from the logic ahead of its functional input
    if arguments.kind == "rewire":
        victim = next(name for name in flops[3][len(flops[3]) // 2:] if driven_by_logic(netlist, name))
        edits = [connect(netlist, victim, "SCD", pin_text(netlist, victim, "D"))]
        description = f"chain 3: SCD of {victim} rewired from {edits[0][3].strip()} to its D net"

    # First lockup latch of chain 0 removed, and the next flop fed from the latch's input
    elif arguments.kind == "bypass":
        elements = next(chain["elements"] for chain in chains if chain["chain"] == 0)
        latch = next(name for name in elements if netlist.cell(name).kind == "latch")
        following = elements[elements.index(latch) + 1]
        start, end = netlist.spans[latch]
        edits = [connect(netlist, following, "SCD", pin_text(netlist, latch, "D")), (start, end, "", None)]
        description = f"chain 0: lockup latch {latch} removed, {following} fed from {edits[0][3].strip()}"

    # Inverter between two flops of chain 5
    elif arguments.kind == "invert":
        victim = flops[5][len(flops[5]) // 3]
        edits = [connect(netlist, victim, "SCD", "scan_fault_inverted")]
        wires = " wire scan_fault_inverted;\n"
        extra = f" sg13g2_inv_1 scan_fault_inverter (.A({edits[0][3]}), .Y(scan_fault_inverted));\n"
        description = f"chain 5: inverter inserted ahead of {victim}"

    # One flop of chain 6 left out, so the chain is one shorter and the flop is on no chain
    else:
        position = next(index for index in range(len(flops[6]) // 2, len(flops[6]) - 1)
                        if driven_by_logic(netlist, flops[6][index]))
        skipped, victim = flops[6][position], flops[6][position + 1]
        edits = [connect(netlist, skipped, "SCD", pin_text(netlist, skipped, "D")),
                 connect(netlist, victim, "SCD", pin_text(netlist, skipped, "SCD"))]
        description = f"chain 6: {skipped} left out, {victim} fed from {edits[1][3].strip()}"

    text = netlist.text
    for start, end, statement, _ in sorted(edits, reverse=True):
        text = text[:start] + statement + text[end:]
    head = text.index(";", text.index("module")) + 1
    tail = text.rindex("endmodule")
    text = text[:head] + "\n" + wires + text[head:tail] + extra + text[tail:]
    with open(arguments.target, "w") as handle:
        handle.write(text)
    print(f"Fault {arguments.kind}: {description}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
