#!/usr/bin/env python3
"""Scan shift simulation of every chain"""

import argparse
import collections
import re
import sys
import time
from pathlib import Path

import netlist_sim as sim
from netlist_sim import ROOT, SimulationError

BENCH = "scan_shift_tb"
CHAINS = 8
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLAMP = re.compile(r"u_lane1_clamp_scan_out")
# Buffers and inverters followed from one scan flop to the next. Repair after placement can
# string a flop's output through long buffer chains: in r12, after the tree, the next scan input
# behind u_lane1/u_lane_ingress.decide_register[22]_reg sat 54 buffers down.
MAXIMUM_HOPS = 256


class Nets:
    """The pins on each net of a flat netlist, with assigned nets merged."""

    def __init__(self, module):
        self.parent = {}
        for target, source in module.assigns:
            target, source = self.find(target), self.find(source)
            if target != source:
                self.parent[target] = source
        self.loads = collections.defaultdict(list)
        self.instances = []
        for master, name, pins in module.instances:
            index = len(self.instances)
            self.instances.append((master, name, {pin: [self.find(bit) for bit in bits] for pin, bits in pins.items()}))
            for pin, bits in self.instances[index][2].items():
                for bit in bits:
                    self.loads[bit].append((index, pin))

    def find(self, bit):
        root = bit
        while root in self.parent:
            root = self.parent[root]
        return root

    def net(self, index, pin):
        bits = self.instances[index][2].get(pin, [])
        return bits[0] if len(bits) == 1 else None


def next_stage(nets, net, ports):
    """Scan flops or the port reached from a net through buffers, inverters and the lane-1 clamp."""
    found = []
    frontier = [(net, 0)]
    seen = {net}
    for _ in range(MAXIMUM_HOPS):
        following = []
        for current, inversions in frontier:
            if current in ports:
                found.append(("port", ports[current], inversions))
            for index, pin in nets.loads[current]:
                master, name, _ = nets.instances[index]
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", index, inversions))
                    continue
                if (BUFFER.match(master) or INVERTER.match(master)) and pin == "A" or CLAMP.search(name) and pin == "A":
                    output = nets.net(index, "Y")
                    if output is not None and output not in seen:
                        seen.add(output)
                        following.append((output, inversions + (1 if INVERTER.match(master) else 0)))
        frontier = following
        if not frontier:
            break
    return found


def trace_chains(module):
    nets = Nets(module)
    ports = {nets.find(f"scan_out[{chain}]"): chain for chain in range(CHAINS)}
    chains = []
    for chain in range(CHAINS):
        net = nets.find(f"scan_in[{chain}]")
        flops, inversions = [], 0
        while True:
            found = next_stage(nets, net, ports)
            if len(found) != 1:
                where = nets.instances[flops[-1]][1] if flops else f"scan_in[{chain}]"
                targets = ", ".join(nets.instances[item[1]][1] if item[0] == "flop" else f"scan_out[{item[1]}]" for item in found)
                raise SimulationError(f"chain {chain} {'forks' if found else 'ends'} after {where}"
                                      + (f" (reaches {targets})" if found else ""))
            kind, target, extra = found[0]
            inversions += extra
            if kind == "port":
                if target != chain or not flops:
                    raise SimulationError(f"chain {chain} reaches scan_out[{target}] after {len(flops)} flops")
                break
            if target in flops:
                raise SimulationError(f"chain {chain} loops at {nets.instances[target][1]}")
            flops.append(target)
            inversions += 1
            net = nets.net(target, "QN")
            if net is None:
                raise SimulationError(f"{nets.instances[target][1]} has no QN net")
        chains.append({"flops": flops, "invert": inversions % 2})
        print(f"chain {chain}: {len(flops)} flops, {'inverting' if inversions % 2 else 'not inverting'}, "
              f"{nets.instances[flops[0]][1].lstrip(chr(92))} to {nets.instances[flops[-1]][1].lstrip(chr(92))}",
              flush=True)

    # Every scan flop must sit on a chain
    chained = {index for chain in chains for index in chain["flops"]}
    loose = [name for index, (master, name, _) in enumerate(nets.instances) if SCAN_FLOP.match(master) and index not in chained]
    if loose:
        raise SimulationError(f"{len(loose)} scan flops are on no chain, such as {loose[0].lstrip(chr(92))}")
    return nets, chains


def write_forces(work, nets, chains, broken):
    lines = ["module scan_forces;", "  initial begin"]
    if broken is not None:
        flops = chains[broken]["flops"]
        _, name, _ = nets.instances[flops[len(flops) // 2]]
        print(f"breaking chain {broken} at {name.lstrip(chr(92))}: SI held at 0", flush=True)
        lines.append(f"    force {sim.hierarchical_reference(BENCH + '.dut', [name], 'SI')} = 1'b0;")
    lines += ["  end", "endmodule", ""]
    forces = work / "scan_forces.v"
    forces.write_text("\n".join(lines))
    return forces


def main():
    parser = argparse.ArgumentParser(description="Traces the eight scan chains of the netlist and shifts a pattern "
                                                 "through each of them in scan mode.")
    parser.add_argument("netlist", help="flat netlist of book_engine with its scan chains stitched")
    parser.add_argument("--work", default=ROOT / "build/scan_shift_sim")
    parser.add_argument("--break-chain", type=int, choices=range(CHAINS), metavar="CHAIN",
                        help="hold the SI pin of the middle flop of this chain at 0, which must fail")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each compile and run")
    arguments = parser.parse_args()
    started = time.monotonic()
    work = Path(arguments.work)

    try:
        library, ports = sim.cell_library(work)
        modules, top = sim.read_netlist(arguments.netlist)
        if top != "book_engine" or len(modules) != 1:
            raise SimulationError("the scan chains are traced in a flat netlist of book_engine")
        sim.check_masters(modules, top, ports)
        nets, chains = trace_chains(modules[top])
        forces = write_forces(work, nets, chains, arguments.break_chain)

        sources = [ROOT / "tb/scan_shift_tb.sv", forces, Path(arguments.netlist).resolve(), library, sim.SRAM_MODEL]
        image = sim.compile_bench(work, BENCH, sources, arguments.timeout, ["scan_forces"])
        plusargs = [f"+length{chain}={len(item['flops'])}" for chain, item in enumerate(chains)]
        plusargs += [f"+invert{chain}={item['invert']}" for chain, item in enumerate(chains)]
        passed, lines, elapsed = sim.run_bench(work, image, "scan_shift", plusargs, arguments.timeout, "SCAN SHIFT")
    except SimulationError as problem:
        print(f"FAIL  scan_shift_sim: {problem}")
        print("scan_shift_sim: FAIL")
        return 1

    sim.write_summary(work, "scan_shift_sim", {
        "passed": passed, "seconds": round(elapsed, 1),
        "chains": [{"length": len(item["flops"]), "invert": item["invert"]} for item in chains],
        "errors": [line for line in lines if "ERROR" in line][:30]})
    total = sum(len(item["flops"]) for item in chains)
    print(f"{'PASS' if passed else 'FAIL'}  scan_shift_sim: {CHAINS} chains, {total} flops, "
          f"{time.monotonic() - started:.0f} s")
    print(f"scan_shift_sim: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
