"""Scan chains of the hand-off netlist, traced from each scan_in to its scan_out, as a plain description."""

import argparse
import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tb", "scan"))
from netlist import Netlist, liberty_groups, read_liberty  # noqa: E402


class TraceError(Exception):
    pass


def scan_enable_pins(paths):
    pins = {}
    for path in paths:
        with open(path) as handle:
            root = liberty_groups(handle.read())
        for library in root["groups"]:
            for cell in (group for group in library["groups"] if group["type"] == "cell"):
                for test_cell in (group for group in cell["groups"] if group["type"] == "test_cell"):
                    for pin in test_cell["groups"]:
                        if pin["type"] == "pin" and pin["attrs"].get("signal_type") == "test_scan_enable":
                            pins[cell["args"][0]] = pin["args"][0]
    return pins


class Tracer:
    def __init__(self, netlist):
        self.netlist = netlist
        self.roots = {}

    def through(self, net):
        """Loads of a net and of the buffers and inverters behind it, with the inversion on the way."""
        found = []
        seen = set()
        todo = [(net, 0)]
        while todo:
            current, parity = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for port, port_net in self.netlist.port_nets.items():
                if port_net == current and self.netlist.ports[port] == "output":
                    found.append(("<port>", port, parity))
            for instance, pin in self.netlist.loads.get(current, []):
                cell = self.netlist.cell(instance)
                if cell is not None and cell.kind in ("buffer", "inverter"):
                    todo.append((self.netlist.net(instance, cell.outputs[0]), parity ^ (cell.kind == "inverter")))
                else:
                    found.append((instance, pin, parity))
        return found

    def source(self, net):
        """Port or instance behind a net through buffers and inverters, with the inversion on the way."""
        parity = 0
        for _ in range(200):
            drivers = self.netlist.drivers.get(net, [])
            if len(drivers) != 1:
                return f"<{len(drivers)} drivers>", parity
            instance, pin = drivers[0]
            if instance == "<port>":
                return pin, parity
            cell = self.netlist.cell(instance)
            if cell is None or cell.kind not in ("buffer", "inverter"):
                return instance, parity
            parity ^= cell.kind == "inverter"
            net = self.netlist.net(instance, cell.inputs[0])
        return "<too deep>", parity

    def clock_root(self, instance):
        """Clock port that reaches a register's clock pin through the tree and its clock gates."""
        cell = self.netlist.cell(instance)
        net = self.netlist.net(instance, cell.clock_pin)
        parity = 0
        path = []
        for _ in range(200):
            if net in self.roots:
                root, tail = self.roots[net]
                parity ^= tail
                break
            path.append((net, parity))
            drivers = self.netlist.drivers.get(net, [])
            if len(drivers) != 1:
                raise TraceError(f"clock of {instance} has {len(drivers)} drivers on {net}")
            driver, pin = drivers[0]
            if driver == "<port>":
                root = pin
                break
            driver_cell = self.netlist.cell(driver)
            if driver_cell is None or driver_cell.kind not in ("buffer", "inverter", "clock_gate"):
                raise TraceError(f"clock of {instance} comes from {driver}, which is no buffer or clock gate")
            parity ^= driver_cell.kind == "inverter"
            source = driver_cell.clock_pin if driver_cell.kind == "clock_gate" else driver_cell.inputs[0]
            net = self.netlist.net(driver, source)
        else:
            raise TraceError(f"clock of {instance} is deeper than 200 cells")
        for step, step_parity in path:
            self.roots[step] = (root, parity ^ step_parity)
        return root, parity

    def chain(self, index):
        netlist = self.netlist
        scan_in = f"scan_in[{index}]"
        scan_out = f"scan_out[{index}]"
        if scan_in not in netlist.port_nets:
            raise TraceError(f"no port {scan_in}")
        net = netlist.port_nets[scan_in]
        place = scan_in
        parity = 0
        flops = []
        latches = []
        waiting = None
        while True:
            stops = []
            for instance, pin, hop in self.through(net):
                if instance == "<port>":
                    if pin.startswith("scan_out["):
                        stops.append(("port", pin, hop))
                    continue
                cell = netlist.cell(instance)
                if cell is None:
                    continue
                if cell.kind == "flop" and pin == cell.scan_in:
                    stops.append(("flop", instance, hop))
                elif cell.kind == "latch" and pin == cell.data_in:
                    stops.append(("latch", instance, hop))
            if len(stops) != 1:
                names = ", ".join(stop[1] for stop in stops[:3])
                raise TraceError(f"chain {index} reaches {len(stops)} scan inputs after {place}{': ' + names if names else ''}")
            kind, name, hop = stops[0]
            parity ^= hop
            if kind == "port":
                if name != scan_out:
                    raise TraceError(f"chain {index} ends at {name}, not {scan_out}")
                if waiting is not None:
                    raise TraceError(f"chain {index} ends on lockup latch {waiting['latch']}")
                break
            cell = netlist.cell(name)
            if kind == "latch":
                if not flops or waiting is not None:
                    raise TraceError(f"lockup latch {name} of chain {index} does not follow a flop")
                enable_root, enable_parity = self.clock_root(name)
                open_low = cell.negative_clock ^ enable_parity
                before = flops[-1]
                if enable_root != before["domain"]:
                    raise TraceError(f"lockup latch {name} is clocked from {enable_root}, but {before['name']} from {before['domain']}")
                if not open_low:
                    raise TraceError(f"lockup latch {name} is open while {enable_root} is high")
                waiting = {"latch": name, "cell": netlist.instances[name][0], "enable": enable_root, "after": before["name"]}
            else:
                domain, clock_parity = self.clock_root(name)
                if clock_parity ^ cell.negative_clock:
                    raise TraceError(f"{name} takes the falling edge of {domain}")
                if flops and flops[-1]["domain"] != domain:
                    if waiting is None:
                        raise TraceError(f"chain {index} hops from {flops[-1]['name']} ({flops[-1]['domain']}) to {name} ({domain}) without a lockup latch")
                    waiting.update({"before": name, "from": flops[-1]["domain"], "to": domain, "position": len(flops)})
                    latches.append(waiting)
                elif waiting is not None:
                    raise TraceError(f"lockup latch {waiting['latch']} sits between two {domain} flops")
                waiting = None
                flops.append({"name": name, "domain": domain})
            outputs = [(pin, 0) for pin in cell.true_outputs] + [(pin, 1) for pin in cell.inverted_outputs]
            net = None
            for pin, inverted in outputs:
                net = netlist.net(name, pin)
                if net is not None:
                    parity ^= inverted
                    break
            if net is None:
                raise TraceError(f"{name} on chain {index} has no connected output")
            place = name
        if parity:
            raise TraceError(f"chain {index} inverts the shifted data")
        segments = []
        for flop in flops:
            if segments and segments[-1][0] == flop["domain"]:
                segments[-1][1] += 1
            else:
                segments.append([flop["domain"], 1])
        return {"chain": index, "scan_in": scan_in, "scan_out": scan_out, "length": len(flops),
                "segments": segments, "lockups": latches, "elements": [flop["name"] for flop in flops]}


def describe_loads(tracer, port):
    loads = collections.Counter()
    for instance, pin, parity in tracer.through(tracer.netlist.port_nets[port]):
        cell = instance if instance == "<port>" else tracer.netlist.instances[instance][0]
        loads[(cell, pin, "inverted" if parity else "direct")] += 1
    return loads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--top", default="arran_ttr")
    parser.add_argument("--out", required=True)
    parser.add_argument("--json")
    parser.add_argument("--compare", help="chains traced by tb/scan/scan_chains.py, which must agree element by element")
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.liberty:
        cells.update(read_liberty(path))
    enables = scan_enable_pins(arguments.liberty)
    netlist = Netlist(arguments.netlist, cells, arguments.top)
    tracer = Tracer(netlist)
    errors = []

    # Chains
    indices = sorted(int(match.group(1)) for port in netlist.ports for match in [re.fullmatch(r"scan_in\[(\d+)\]", port)] if match)
    outputs = sorted(int(match.group(1)) for port in netlist.ports for match in [re.fullmatch(r"scan_out\[(\d+)\]", port)] if match)
    if not indices or indices != outputs:
        errors.append(f"scan_in bits {indices} and scan_out bits {outputs} do not pair up")
    chains = []
    for index in indices:
        try:
            chains.append(tracer.chain(index))
        except TraceError as error:
            errors.append(str(error))
    scan_flops = sorted(name for name, (cell_name, _) in netlist.instances.items()
                        if cell_name in cells and cells[cell_name].kind == "flop" and cells[cell_name].scan_in)
    on_chain = {name for chain in chains for name in chain["elements"]}
    off_chain = [name for name in scan_flops if name not in on_chain]
    if off_chain and len(chains) == len(indices):
        errors.append(f"{len(off_chain)} scan flops are on no chain, such as {off_chain[0]}")
    if arguments.compare:
        with open(arguments.compare) as handle:
            theirs = {chain["chain"]: chain for chain in json.load(handle)["chains"]}
        for chain in chains:
            other = theirs.get(chain["chain"])
            ours = list(chain["elements"])
            for latch in sorted(chain["lockups"], key=lambda latch: -latch["position"]):
                ours.insert(latch["position"], latch["latch"])
            if other is None or other["elements"] != ours or other["errors"] or not other["complete"]:
                errors.append(f"chain {chain['chain']} differs from the trace in {arguments.compare}")
        if set(theirs) != {chain["chain"] for chain in chains}:
            errors.append(f"{arguments.compare} has chains {sorted(theirs)}")
    unknown = sorted({cell for cell, _ in netlist.instances.values() if cell not in cells})
    if unknown:
        errors.append(f"cells without a Liberty view: {', '.join(unknown)}")

    # Scan enable: every scan flop's enable from scan_en, uninverted
    enable_sources = collections.Counter()
    for name in scan_flops:
        cell_name = netlist.instances[name][0]
        if cell_name not in enables:
            errors.append(f"{cell_name} has no scan enable pin in its Liberty")
            break
        enable_sources[tracer.source(netlist.net(name, enables[cell_name]))] += 1
    if set(enable_sources) != {("scan_en", 0)}:
        others = [f"{count} from {source}{' inverted' if parity else ''}" for (source, parity), count in enable_sources.items()
                  if (source, parity) != ("scan_en", 0)]
        errors.append(f"scan enables not driven straight from scan_en: {', '.join(others[:3])}")
    test_loads = describe_loads(tracer, "test_mode")
    gate_pins = {(cell, pin) for (cell, pin, parity) in test_loads if cells.get(cell) and cells[cell].kind == "clock_gate"}
    gates = sum(count for (cell, pin, parity), count in test_loads.items() if (cell, pin) in gate_pins)
    ungated = [name for name, (cell_name, _) in netlist.instances.items()
               if cells.get(cell_name) and cells[cell_name].kind == "clock_gate" and
               tracer.source(netlist.net(name, "SCE" if "SCE" in cells[cell_name].directions else cells[cell_name].inputs[0]))
               != ("test_mode", 0)]
    if ungated:
        errors.append(f"{len(ungated)} clock gates are not opened by test_mode, such as {ungated[0]}")

    # Description
    total = sum(chain["length"] for chain in chains)
    latches = sum(len(chain["lockups"]) for chain in chains)
    lines = [
        f"# arran_ttr scan chains, traced through {arguments.netlist}",
        "# Generated by scripts/scan_description.py from the netlist alone. Do not edit.",
        "",
        f"{len(chains)} chains, {total:,} scan flops of {len(scan_flops):,} in the netlist, {latches} lockup latches.",
        "Data shifts from scan_in[n] to scan_out[n] on the rising edge of every tree, uninverted.",
        "",
        "Settings",
        "",
        f"{'phase':<12}{'scan_en':>8}{'test_mode':>10}  clocks and resets",
        f"{'shift':<12}{'1':>8}{'1':>10}  test_clk (40 ns in the shift constraints) on core_clk, bus_clk, smp_clk and sec_clk; resets held high",
        f"{'capture':<12}{'0':>8}{'1':>10}  test_clk pulses on the same four pins; resets held high; no capture constraints are written",
        f"{'functional':<12}{'0':>8}{'0':>10}  the four functional clocks",
        "",
        f"scan_en drives the scan enable of all {sum(enable_sources.values()):,} scan flops without inversion "
        "(1 selects the scan input).",
        f"test_mode drives {gates} clock gates' scan enable (1 holds the gate open) and {sum(test_loads.values()) - gates} "
        "other loads: " + ", ".join(f"{count} x {cell}/{pin}" for (cell, pin, parity), count in sorted(test_loads.items())
                                    if (cell, pin) not in gate_pins) + ".",
        "With test_mode at 1 the resets reach the flops without their synchronisers, so every reset is held high "
        "through shift and capture.",
        "",
        "Chains",
        "",
        f"{'chain':<6}{'scan_in':<13}{'scan_out':<13}{'flops':>6}{'lockups':>9}  clock domains in shift order (flops)",
    ]
    for chain in chains:
        order = " > ".join(f"{domain} ({count})" for domain, count in chain["segments"])
        lines.append(f"{chain['chain']:<6}{chain['scan_in']:<13}{chain['scan_out']:<13}{chain['length']:>6}"
                     f"{len(chain['lockups']):>9}  {order}")
    lines += ["", "Lockup latches", "",
              "Each latch is transparent while the clock of the tree before it is low, so it holds that tree's last bit",
              "for half a test_clk period into the next tree.", "",
              f"{'chain':<6}{'after flop':>11}  {'latch':<18}{'cell':<16}{'hop':<22}enable"]
    for chain in chains:
        for latch in chain["lockups"]:
            lines.append(f"{chain['chain']:<6}{latch['position']:>11}  {latch['latch']:<18}{latch['cell']:<16}"
                         f"{latch['from'] + ' > ' + latch['to']:<22}{latch['enable']}, low")
    lines += ["", "Order", "", "Position 1 is nearest scan_in; lockup latches stand between the positions they separate.", "",
              f"{'chain':<6}{'position':>9}  {'domain':<10}instance"]
    for chain in chains:
        latches_at = {latch["position"]: latch for latch in chain["lockups"]}
        domains = [domain for domain, count in chain["segments"] for _ in range(count)]
        for position, (name, domain) in enumerate(zip(chain["elements"], domains), start=1):
            if position - 1 in latches_at:
                latch = latches_at[position - 1]
                lines.append(f"{chain['chain']:<6}{'':>9}  {'latch':<10}{latch['latch'].lstrip(chr(92))}")
            lines.append(f"{chain['chain']:<6}{position:>9}  {domain:<10}{name.lstrip(chr(92))}")
    if errors:
        lines[3:3] = ["", "The trace found these faults:"] + [f"  {error}" for error in errors]
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if arguments.json:
        with open(arguments.json, "w") as handle:
            json.dump({"netlist": arguments.netlist, "scan_flops": len(scan_flops), "chains": chains, "errors": errors}, handle, indent=1)

    for chain in chains:
        print(f"chain {chain['chain']}: {chain['length']} flops, {len(chain['lockups'])} lockup latches, "
              f"{' > '.join(domain for domain, _ in chain['segments'])}")
    for error in errors:
        print(f"FAIL {error}")
    if errors:
        print(f"scan_description: {len(errors)} faults, description written to {arguments.out} with them")
        return 1
    lengths = [chain["length"] for chain in chains]
    print(f"scan_description: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, {total} scan flops, "
          f"{latches} lockup latches, written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
