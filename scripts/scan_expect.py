#!/usr/bin/env python3
"""Expected length and inverting flip-flops of every scan chain, for the scan shift bench."""

import argparse
import re
import sys
from collections import defaultdict

PORT_CHAINS = 9
TOP_CHAINS = 13
PORTS = 4
LINE_CHAIN = 8

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.MULTILINE)
INVERTING = re.compile(r"^(SDF[HL]x|DFF[HL]QNx|DFFASRHQNx)")
PLAIN = re.compile(r"^DFF[HL]Qx")
LATCH = re.compile(r"^D[HL]Lx")
HEADER = re.compile(r"^\s*chain\s+position\s+instance(\s+kind)?\s*$")
LINE = re.compile(r"^\s*(\d+)\s+(\d+)\s+(\S+)(?:\s+(flop|lockup|partition))?\s*$")


class ChainError(Exception):
    pass


def plain_name(name):
    return name.strip().lstrip("\\").replace("\\", "")


def read_masters(netlist):
    with open(netlist) as text:
        return {plain_name(instance): master for master, instance in INSTANCE.findall(text.read())}


# Flip-flops per chain, how many of them invert, and the partitions passed.
# A line without a kind is a flip-flop.
def read_chains(path, netlist, chains):
    masters = read_masters(netlist)
    length = defaultdict(int)
    inverting = defaultdict(int)
    passes = defaultdict(int)
    positions = set()
    seen = set()
    with open(path) as text:
        for number, line in enumerate(text, 1):
            where = f"{path}:{number}"
            if not line.strip() or line.lstrip().startswith("#") or (not positions and HEADER.match(line)):
                continue
            match = LINE.match(line)
            if not match:
                raise ChainError(f"{where}: unreadable line: {line.rstrip()}")
            chain, position, instance, kind = int(match[1]), int(match[2]), plain_name(match[3]), match[4] or "flop"
            if chain >= chains:
                raise ChainError(f"{where}: chain {chain} does not exist at this level")
            if (chain, position) in positions:
                raise ChainError(f"{where}: chain {chain} position {position} listed twice")
            if instance in seen:
                raise ChainError(f"{where}: {instance} listed twice")
            positions.add((chain, position))
            seen.add(instance)
            cell = instance.split("/")[0] if kind == "partition" else instance
            if cell not in masters:
                raise ChainError(f"{where}: {cell} is not in {netlist}")
            master = masters[cell]
            if kind == "partition":
                if master != "gmpd_port":
                    raise ChainError(f"{where}: {cell} is a {master}, not a partition")
                passes[chain] += 1
            elif kind == "lockup":
                if not LATCH.match(master):
                    raise ChainError(f"{where}: {instance} is a {master}, not a latch")
            elif INVERTING.match(master):
                inverting[chain] += 1
                length[chain] += 1
            elif PLAIN.match(master):
                length[chain] += 1
            else:
                raise ChainError(f"{where}: {instance} is a {master}, not a flip-flop")
    return length, inverting, passes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--port-chains", required=True)
    parser.add_argument("--port-netlist", required=True)
    parser.add_argument("--top-chains")
    parser.add_argument("--top-netlist")
    args = parser.parse_args()
    if (args.top_chains is None) != (args.top_netlist is None):
        parser.error("--top-chains and --top-netlist go together")

    try:
        port_length, port_inverting, _ = read_chains(args.port_chains, args.port_netlist, PORT_CHAINS)
        for chain in range(PORT_CHAINS):
            if port_length[chain] == 0:
                raise ChainError(f"{args.port_chains}: partition chain {chain} has no flip-flop")

        expected = {}
        if args.top_chains is None:
            for chain in range(PORT_CHAINS):
                expected[chain] = (port_length[chain], port_inverting[chain])
        else:
            top_length, top_inverting, top_passes = read_chains(args.top_chains, args.top_netlist, TOP_CHAINS)
            # core chains pass all four partitions, line chain k passes partition k once, the APB chain none
            for chain in range(TOP_CHAINS):
                if chain < LINE_CHAIN:
                    passes, inner = PORTS, chain
                elif chain < LINE_CHAIN + PORTS:
                    passes, inner = 1, LINE_CHAIN
                else:
                    passes, inner = 0, 0
                if top_passes and top_passes[chain] != passes:
                    raise ChainError(f"{args.top_chains}: top chain {chain} passes {top_passes[chain]} partitions, not {passes}")
                length = top_length[chain] + passes * port_length[inner]
                inverting = top_inverting[chain] + passes * port_inverting[inner]
                if length == 0:
                    raise ChainError(f"{args.top_chains}: top chain {chain} has no flip-flop")
                expected[chain] = (length, inverting)
            if not top_passes:
                print(f"scan_expect: {args.top_chains} names no partition, so the passes are not checked", file=sys.stderr)
    except (ChainError, OSError) as error:
        print(f"scan_expect: {error}", file=sys.stderr)
        return 1

    for chain, (length, inverting) in sorted(expected.items()):
        print(chain, length, inverting)
    return 0


if __name__ == "__main__":
    sys.exit(main())
