#!/usr/bin/env python3
"""Chain lengths from the layout's chain files, as the list a scan shift testbench takes."""

import argparse
import re
import sys
from pathlib import Path

LINE = re.compile(r"^chain (\d+) (\d+) \S+ \S+$")


def read_chains(path):
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        match = LINE.match(line)
        if not match:
            sys.exit(f"scan_chain_list: {path}:{number}: line not understood: {line!r}")
        chain, length = int(match[1]), int(match[2])
        if chain in chains:
            sys.exit(f"scan_chain_list: {path}:{number}: chain {chain} given twice")
        chains[chain] = length
    if not chains:
        sys.exit(f"scan_chain_list: {path}: no chains")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", help="chain file of the slice")
    parser.add_argument("--top", help="chain file of the top's own flops")
    parser.add_argument("--slices", type=int, default=0, help="slice instances, slice s on chains 6s to 6s+5")
    args = parser.parse_args()

    chains = {}
    if args.slice:
        slice_chains = read_chains(args.slice)
        if sorted(slice_chains) != list(range(6)):
            sys.exit(f"scan_chain_list: {args.slice}: expected chains 0 to 5, found {sorted(slice_chains)}")
        for instance in range(max(args.slices, 1)):
            for chain, length in slice_chains.items():
                chains[6 * instance + chain] = length
    if args.top:
        for chain, length in read_chains(args.top).items():
            if chain in chains:
                sys.exit(f"scan_chain_list: {args.top}: chain {chain} is also a slice chain")
            chains[chain] = length
    if not chains:
        sys.exit("scan_chain_list: no chain file given")
    print(",".join(f"{chain}:{length}" for chain, length in sorted(chains.items())))


if __name__ == "__main__":
    main()
