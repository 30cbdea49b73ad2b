#!/usr/bin/env python3
"""Scan chain table checks, shift patterns and the comparison of the shifted-out bits"""

import argparse
import random
import re
import sys

CHAINS = 8
MARGIN = 16
PART = 64
SIGNATURE = 64


def fail(message):
    print(f"SCAN FAIL: {message}")
    sys.exit(1)


def read_table(path):
    chains = [[] for _ in range(CHAINS)]
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read the chain table: {error}")
    if not lines or lines[0].split("\t") != ["chain", "position", "instance"]:
        fail(f"{path} has no chain, position, instance header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            fail(f"{path} line {number} is malformed: {line!r}")
        chain, position, instance = int(fields[0]), int(fields[1]), fields[2]
        if chain >= CHAINS:
            fail(f"{path} line {number} names chain {chain}")
        if position != len(chains[chain]):
            fail(f"{path} line {number}: chain {chain} position {position}, expected {len(chains[chain])}")
        chains[chain].append(instance)
    for chain, instances in enumerate(chains):
        if not instances:
            fail(f"{path} has no entries for chain {chain}")
    return chains


def read_scan_cells(path):
    """Scan flip-flop instances of the netlist, with the escape removed"""
    cells = {}
    pattern = re.compile(r"^\s*(SDF\w+)\s+(\\\S+|\w+)\s*\(")
    try:
        with open(path) as netlist:
            for line in netlist:
                match = pattern.match(line)
                if match:
                    cells[match.group(2).lstrip("\\")] = match.group(1)
    except OSError as error:
        fail(f"cannot read the netlist: {error}")
    return cells


def shift_patterns(lengths):
    """Alternating bits, a walking one and random bits, then zeros to fill and flush the chains

    Returns the patterns and the cycle at which the random bits start.
    """
    # Every bit passes through every stage, so a short pattern exercises the whole chain,
    # and the zeros keep the simulation cheap.
    segment = max(lengths) + MARGIN
    patterns = []
    for chain in range(CHAINS):
        generator = random.Random(chain + 1)
        bits = [(cycle + chain) % 2 for cycle in range(PART)]
        bits += [1 if cycle == chain + 1 else 0 for cycle in range(PART)]
        bits += [generator.randrange(2) for _ in range(2 * PART)]
        bits += [0] * (2 * segment - len(bits))
        patterns.append(bits)
    return patterns, 2 * PART


def prepare(arguments):
    chains = read_table(arguments.table)
    cells = read_scan_cells(arguments.netlist)

    # Table against the netlist
    listed = set()
    for chain, instances in enumerate(chains):
        for instance in instances:
            if instance not in cells:
                fail(f"chain {chain}: {instance} is not a scan flip-flop of the netlist")
            if instance in listed:
                fail(f"chain {chain}: {instance} is listed twice")
            listed.add(instance)
    missing = sorted(set(cells) - listed)
    if missing:
        fail(f"in no chain: {len(missing)} of {len(cells)} scan flip-flops, the first is {missing[0]}")

    lengths = [len(instances) for instances in chains]
    patterns, _ = shift_patterns(lengths)
    with open(arguments.patterns, "w") as output:
        for cycle in range(len(patterns[0])):
            output.write("".join(str(patterns[chain][cycle]) for chain in reversed(range(CHAINS))) + "\n")
    print(f"{len(cells)} scan flip-flops in {CHAINS} chains of {min(lengths)} to {max(lengths)}, "
          f"{len(patterns[0])} shift cycles")


def check(arguments):
    lengths = [len(instances) for instances in read_table(arguments.table)]
    patterns, random_start = shift_patterns(lengths)
    cycles = len(patterns[0])
    try:
        lines = open(arguments.observed).read().split()
    except OSError as error:
        fail(f"cannot read the shifted-out bits: {error}")
    if len(lines) != cycles or any(len(line) != CHAINS for line in lines):
        fail(f"{arguments.observed} holds {len(lines)} samples, expected {cycles} of {CHAINS} bits")

    # Expected and seen streams, as text
    streams = ["".join(line[CHAINS - 1 - chain] for line in lines) for chain in range(CHAINS)]
    inputs = ["".join(map(str, bits)) for bits in patterns]
    flipped = [bits.translate(str.maketrans("01", "10")) for bits in inputs]

    failures = 0
    for chain, length in enumerate(lengths):
        inverted = length % 2 == 1
        expected = (flipped if inverted else inputs)[chain][:cycles - length]
        seen = streams[chain][length:]
        sense = "inverted" if inverted else "not inverted"
        if seen == expected:
            print(f"chain {chain} PASS: {length} flip-flops, scan_in[{chain}] returns after {length} cycles, {sense}")
            continue
        failures += 1
        first = next(cycle for cycle, (a, b) in enumerate(zip(seen, expected)) if a != b) + length
        unknown = next((cycle for cycle, bit in enumerate(seen) if bit not in "01"), None)
        if unknown is not None:
            reason = f"scan_out[{chain}] is {seen[unknown]} at cycle {unknown + length}"
        else:
            reason = f"scan_out[{chain}] first differs at cycle {first}"

        # Where the random segment of some chain shows up instead
        found = "no scan input found at scan_out"
        for source in range(CHAINS):
            for name, candidates in (("not inverted", inputs), ("inverted", flipped)):
                signature = candidates[source][random_start:random_start + SIGNATURE]
                position = streams[chain].find(signature)
                if position >= 0:
                    found = f"it carries scan_in[{source}] after {position - random_start} cycles, {name}"
        print(f"chain {chain} FAIL: expected scan_in[{chain}] after {length} cycles, {sense}; {reason}; {found}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    prepare_parser = commands.add_parser("prepare")
    prepare_parser.add_argument("netlist")
    prepare_parser.add_argument("table")
    prepare_parser.add_argument("patterns")
    check_parser = commands.add_parser("check")
    check_parser.add_argument("table")
    check_parser.add_argument("observed")
    arguments = parser.parse_args()
    if arguments.command == "prepare":
        prepare(arguments)
    else:
        sys.exit(1 if check(arguments) else 0)


if __name__ == "__main__":
    main()
