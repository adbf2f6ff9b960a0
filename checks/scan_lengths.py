#!/usr/bin/env python3
"""Expected scan chain lengths of a level, from the flow's chain lists."""

import argparse
import re
import sys

PORT = re.compile(r"scan_(in|out)\[(\d+)\]$")
TILE_PIN = re.compile(r"(u_tile\d+)/scan_(in|out)\[(\d+)\]$")


class ChainError(Exception):
    pass


def read_chains(path):
    """Chains of a scan_chains.txt as {start: (end, clock, flops)}."""
    chains = {}
    seen = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            where = f"{path}:{number}"
            if not line.strip():
                continue
            if line.startswith("chain "):
                fields = line.split()
                if len(fields) != 5 or not fields[4].isdigit():
                    raise ChainError(f"{where}: header is not 'chain IN OUT CLOCK LENGTH'")
                start, end, clock, length = fields[1], fields[2], fields[3], int(fields[4])
                if start in chains:
                    raise ChainError(f"{where}: second chain from {start}")
                current = start
                chains[start] = (end, clock, [], length)
            elif line[0].isspace() and current is not None:
                flop = line.strip()
                if flop in seen:
                    raise ChainError(f"{where}: {flop} is also in the chain from {seen[flop]}")
                seen[flop] = current
                chains[current][2].append(flop)
            else:
                raise ChainError(f"{where}: cannot read '{line.rstrip()}'")
    if not chains:
        raise ChainError(f"{path}: no chains")
    result = {}
    for start, (end, clock, flops, length) in chains.items():
        if len(flops) != length:
            raise ChainError(f"{path}: chain from {start} lists {len(flops)} flops, header says {length}")
        result[start] = (end, clock, flops)
    return result


def read_hops(path):
    """Chains of the top that pass through the tiles, as {index: [nodes]}."""
    hops = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            match = re.match(r"chain (\d+): (.+)$", line.strip())
            if not match:
                raise ChainError(f"{path}:{number}: cannot read '{line.rstrip()}'")
            index = int(match.group(1))
            if index in hops:
                raise ChainError(f"{path}:{number}: chain {index} given twice")
            hops[index] = [node.strip() for node in match.group(2).split("->")]
    return hops


def port_index(name, direction):
    match = PORT.match(name)
    if not match or match.group(1) != direction:
        raise ChainError(f"'{name}' is not a scan_{direction} port")
    return int(match.group(2))


def check_ports(lengths, ports):
    missing = sorted(set(range(ports)) - set(lengths))
    extra = sorted(set(lengths) - set(range(ports)))
    if missing or extra:
        raise ChainError(f"chains from scan_in{sorted(lengths)} for {ports} ports")


def tile_lengths(chains, ports):
    lengths = {}
    for start, (end, _, flops) in chains.items():
        index = port_index(start, "in")
        if port_index(end, "out") != index:
            raise ChainError(f"chain from {start} ends on {end}")
        lengths[index] = len(flops)
    check_ports(lengths, ports)
    return lengths


def top_lengths(chains, hops, tile, ports):
    lengths = {}
    lines = []
    for index, nodes in sorted(hops.items()):
        if port_index(nodes[0], "in") != index:
            raise ChainError(f"hops of chain {index} start at {nodes[0]}")
        total = 0
        parts = []
        for node in nodes[1:-1]:
            match = TILE_PIN.match(node)
            if not match or match.group(2) != "in":
                raise ChainError(f"hops of chain {index} pass '{node}'")
            flops = tile[int(match.group(3))]
            total += flops
            parts.append(f"{match.group(1)} {flops}")
        end = nodes[-1]
        if TILE_PIN.match(end):
            if end not in chains:
                raise ChainError(f"chain {index} leaves the tiles at {end}, where no chain of the top starts")
            top_end, _, flops = chains.pop(end)
            total += len(flops)
            parts.append(f"top {len(flops)}")
            end = top_end
        if port_index(end, "out") != index:
            raise ChainError(f"chain {index} ends on {end}")
        lengths[index] = total
        lines.append(f"chain {index}: " + " + ".join(parts) + f" = {total}")
    for start, (end, _, flops) in chains.items():
        index = port_index(start, "in")
        if index in lengths:
            raise ChainError(f"chain {index} is both in the top's list and in the tile hops")
        if port_index(end, "out") != index:
            raise ChainError(f"chain from {start} ends on {end}")
        lengths[index] = len(flops)
        lines.append(f"chain {index}: top {len(flops)}")
    check_ports(lengths, ports)
    return lengths, sorted(lines, key=lambda line: int(line.split()[1].rstrip(":")))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, help="the level's scan_chains.txt")
    parser.add_argument("--hops", help="the top's scan_tile_hops.txt")
    parser.add_argument("--tile-chains", help="the tile's scan_chains.txt, with --hops")
    parser.add_argument("--ports", type=int, required=True, help="number of scan_in ports")
    parser.add_argument("--out", required=True, help="lengths file for the bench")
    args = parser.parse_args()

    try:
        chains = read_chains(args.chains)
        if args.hops:
            if not args.tile_chains:
                raise ChainError("--hops needs --tile-chains")
            tile = tile_lengths(read_chains(args.tile_chains), 5)
            lengths, lines = top_lengths(chains, read_hops(args.hops), tile, args.ports)
        else:
            lengths = tile_lengths(chains, args.ports)
            lines = [f"chain {index}: {length}" for index, length in sorted(lengths.items())]
    except (ChainError, OSError) as error:
        print(f"FAIL {error}")
        return 1

    with open(args.out, "w") as handle:
        for index, length in sorted(lengths.items()):
            handle.write(f"{index} {length}\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
