"""Scan chains of a gate netlist, traced from scan_in to scan_out, and the shift results."""

import argparse
import json
import re
import sys

from netlist import Netlist, read_liberty


def clock_root(netlist, net, memo):
    path = []
    visited = set()
    parity = 0
    while True:
        if net in visited:
            root, tail = (f"<loop through {net}>", 0)
            break
        visited.add(net)
        if net in memo:
            root, tail = memo[net]
            parity ^= tail
            break
        path.append((net, parity))
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            root, tail = (f"<{len(drivers)} drivers on {net}>", 0)
            break
        instance, pin = drivers[0]
        if instance == "<port>":
            root, tail = pin, 0
            break
        cell = netlist.cell(instance)
        if cell is None or cell.kind not in ("buffer", "inverter", "clock_gate"):
            root, tail = (f"<{netlist.instances[instance][0]} {instance}>", 0)
            break
        if cell.kind == "inverter":
            parity ^= 1
        source = cell.clock_pin if cell.kind == "clock_gate" else cell.inputs[0]
        net = netlist.net(instance, source)
    for step, step_parity in path:
        memo[step] = (root, parity ^ step_parity)
    return memo[path[0][0]] if path else (root, parity)


def next_stops(netlist, net, output_ports):
    stops = []
    seen = set()
    queue = [(net, 0)]
    while queue:
        current, parity = queue.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in output_ports:
            stops.append(("port", output_ports[current], parity))
        for instance, pin in netlist.loads.get(current, []):
            cell = netlist.cell(instance)
            if cell is None:
                continue
            if cell.kind in ("buffer", "inverter"):
                queue.append((netlist.net(instance, cell.outputs[0]), parity ^ (cell.kind == "inverter")))
            elif cell.kind == "flop" and pin == cell.scan_in:
                stops.append(("flop", instance, parity))
            elif cell.kind == "latch" and pin == cell.data_in:
                stops.append(("latch", instance, parity))
    return stops


def output_net(netlist, instance):
    cell = netlist.cell(instance)
    for pin in cell.true_outputs:
        net = netlist.net(instance, pin)
        if net is not None:
            return net, 0
    for pin in cell.inverted_outputs:
        net = netlist.net(instance, pin)
        if net is not None:
            return net, 1
    return None, 0


def trace_chain(netlist, chain, claimed, memo):
    result = {"chain": chain, "length": 0, "lockups": 0, "complete": False, "trees": [], "errors": [], "elements": []}
    errors = result["errors"]
    port = f"scan_in[{chain}]"
    if port not in netlist.port_nets:
        errors.append(f"no port {port}")
        return result
    net = netlist.port_nets[port]
    parity = 0
    previous_flop = None
    pending_latch = None
    place = port
    output_ports = {value: key for key, value in netlist.port_nets.items()
                    if netlist.ports[key] == "output" and key.startswith("scan_out[")}
    while True:
        stops = next_stops(netlist, net, output_ports)
        if not stops:
            errors.append(f"broken after {place}: net {net} reaches no scan input and no scan_out")
            return result
        if len(stops) > 1:
            names = ", ".join(stop[1] for stop in stops[:4])
            errors.append(f"net {net} after {place} fans out to {len(stops)} scan inputs ({names})")
            return result
        kind, name, hop_parity = stops[0]
        parity ^= hop_parity
        if kind == "port":
            if name != f"scan_out[{chain}]":
                errors.append(f"ends at {name}")
            else:
                result["complete"] = True
            break
        if name in claimed:
            errors.append(f"{kind} {name} after {place} is already on chain {claimed[name]}")
            return result
        claimed[name] = chain
        result["elements"].append(name)
        cell = netlist.cell(name)
        if kind == "latch":
            result["lockups"] += 1
            if pending_latch is not None:
                errors.append(f"two lockup latches in a row at {name}")
            if previous_flop is None:
                errors.append(f"lockup latch {name} ahead of the first flop")
            else:
                launch_cell = netlist.cell(previous_flop)
                launch = clock_root(netlist, netlist.net(previous_flop, launch_cell.clock_pin), memo)
                gate = clock_root(netlist, netlist.net(name, cell.clock_pin), memo)
                if gate[0] != launch[0]:
                    errors.append(f"lockup latch {name} is clocked from {gate[0]}, but {previous_flop} launches on {launch[0]}")
                elif gate[1] ^ cell.negative_clock == launch[1] ^ launch_cell.negative_clock:
                    errors.append(f"lockup latch {name} is open while {previous_flop}'s clock is high")
            pending_latch = name
        else:
            root = clock_root(netlist, netlist.net(name, cell.clock_pin), memo)[0]
            if root.startswith("<"):
                errors.append(f"clock of {name} comes from {root}, not from a clock port")
            if previous_flop is not None:
                before = clock_root(netlist, netlist.net(previous_flop, netlist.cell(previous_flop).clock_pin), memo)[0]
                if before != root and pending_latch is None:
                    errors.append(f"hop from {previous_flop} ({before}) to {name} ({root}) has no lockup latch")
            if not result["trees"] or result["trees"][-1] != root:
                result["trees"].append(root)
            result["length"] += 1
            previous_flop = name
            pending_latch = None
        net, output_parity = output_net(netlist, name)
        parity ^= output_parity
        if net is None:
            errors.append(f"{name} has an unconnected output")
            return result
        place = name
    if parity:
        errors.append("inverts the shifted data")
    return result


def trace(arguments):
    cells = {}
    for path in arguments.liberty:
        cells.update(read_liberty(path))
    netlist = Netlist(arguments.netlist, cells, arguments.top)
    chains = sorted(int(match.group(1)) for port in netlist.ports
                    for match in [re.fullmatch(r"scan_in\[(\d+)\]", port)] if match)
    scan_flops = sorted(name for name, (cell_name, _) in netlist.instances.items()
                        if cell_name in cells and cells[cell_name].kind == "flop" and cells[cell_name].scan_in)
    unknown = sorted({cell_name for cell_name, _ in netlist.instances.values() if cell_name not in cells})

    claimed = {}
    memo = {}
    results = [trace_chain(netlist, chain, claimed, memo) for chain in chains]
    orphans = [name for name in scan_flops if name not in claimed]
    summary = {
        "netlist": arguments.netlist,
        "instances": len(netlist.instances),
        "scan_flops": len(scan_flops),
        "orphans": len(orphans),
        "orphan_examples": orphans[:5],
        "cells_without_liberty": unknown,
        "chains": results,
    }
    with open(arguments.json, "w") as handle:
        json.dump(summary, handle, indent=1)

    # Every chain that reaches its scan_out is shifted, whatever else the trace found
    with open(arguments.plusargs, "w") as handle:
        for result in results:
            length = result["length"] if result["complete"] else 0
            handle.write(f"+length{result['chain']}={length}\n")

    print(f"Netlist {arguments.netlist}: {len(netlist.instances)} instances, {len(scan_flops)} scan flops")
    for result in results:
        status = "traced" if not result["errors"] else "BROKEN"
        print(f"  chain {result['chain']}: {result['length']} flops, {result['lockups']} lockup latches, "
              f"trees {' > '.join(result['trees']) or '-'}: {status}")
        for error in result["errors"]:
            print(f"    {error}")
    if orphans:
        print(f"  {len(orphans)} scan flops are on no chain, for example {', '.join(orphans[:3])}")
    if unknown:
        print(f"  cells without a Liberty view (taken as loads only): {', '.join(unknown)}")
    return 0


def report(arguments):
    with open(arguments.json) as handle:
        summary = json.load(handle)
    shifted = {}
    ran = False
    if arguments.log:
        try:
            with open(arguments.log) as handle:
                for line in handle:
                    match = re.match(r"SHIFT chain (\d+) (PASS|FAIL)(.*)", line)
                    if match:
                        shifted[int(match.group(1))] = (match.group(2), match.group(3).strip())
                    if line.startswith("SHIFT done"):
                        ran = True
        except OSError:
            pass

    failures = 0
    print(f"{'chain':>5} {'length':>7} {'lockups':>8}  result")
    for result in summary["chains"]:
        chain = result["chain"]
        reasons = list(result["errors"])
        verdict, detail = shifted.get(chain, ("FAIL", "not simulated"))
        if verdict != "PASS":
            reasons.append(f"shift: {detail}")
        passed = not reasons
        failures += not passed
        print(f"{chain:>5} {result['length']:>7} {result['lockups']:>8}  {'pass' if passed else 'FAIL'}"
              f"{'' if passed else ': ' + '; '.join(reasons)}")
    if summary["orphans"]:
        failures += 1
        print(f"{summary['orphans']} scan flops are on no chain, for example {', '.join(summary['orphan_examples'])}")
    if not ran or arguments.status:
        failures += 1
        print(f"the shift simulation did not finish (status {arguments.status})")
    chains = summary["chains"]
    lengths = [result["length"] for result in chains]
    lockups = sum(result["lockups"] for result in chains)
    verdict = "PASS" if failures == 0 and chains else "FAIL"
    print(f"SCAN SHIFT {verdict}: {len(chains)} chains, {sum(lengths)} of {summary['scan_flops']} scan flops, "
          f"lengths {min(lengths, default=0)} to {max(lengths, default=0)}, {lockups} lockup latches, "
          f"{failures} failures")
    return 0 if verdict == "PASS" else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    tracer = commands.add_parser("trace")
    tracer.add_argument("netlist")
    tracer.add_argument("--liberty", action="append", required=True)
    tracer.add_argument("--top", default="arran_ttr")
    tracer.add_argument("--json", required=True)
    tracer.add_argument("--plusargs", required=True)
    reporter = commands.add_parser("report")
    reporter.add_argument("json")
    reporter.add_argument("--log")
    reporter.add_argument("--status", type=int, default=0)
    arguments = parser.parse_args()
    return trace(arguments) if arguments.command == "trace" else report(arguments)


if __name__ == "__main__":
    sys.exit(main())
