#!/usr/bin/env python3
# ============================================================================
# check_rtl_result.py: partners and verdict from ABC's swept miter
# ============================================================================

import argparse
import json
import re
import sys


def outputs(aig, names):
    """Literal of every named output of an AIGER file after sweeping"""
    with open(aig, "rb") as handle:
        header = handle.readline().split()
        if header[0] != b"aig" or int(header[3]) != 0:
            sys.exit("%s is not a combinational binary AIGER file" % aig)
        literals = [int(handle.readline()) for _ in range(int(header[4]))]
    return {name: literals[index] for index, name in names.items()}


def output_names(path):
    names = {}
    for line in open(path):
        fields = line.split()
        if fields[0] == "output":
            names[int(fields[1])] = fields[3]
    return names


# ----------------------------------------------------------------------------
# Partners
# ----------------------------------------------------------------------------

def read_aiger(path):
    """Inputs, output literals and AND gates of a binary AIGER file"""
    data = open(path, "rb").read()
    position = data.index(b"\n")
    _, variables, inputs, latches, count, ands = data[:position].split()[:6]
    if int(latches) != 0:
        sys.exit("%s has latches" % path)
    lines = data[position + 1:].split(b"\n", int(count))
    literals = [int(line) for line in lines[:int(count)]]
    rest = lines[int(count)]
    gates = []
    index = 0
    for gate in range(int(ands)):
        deltas = []
        for _ in range(2):
            value = shift = 0
            while True:
                byte = rest[index]
                index += 1
                value |= (byte & 0x7F) << shift
                shift += 7
                if byte < 0x80:
                    break
            deltas.append(value)
        left = 2 * (int(inputs) + gate + 1)
        first = left - deltas[0]
        gates.append((first, first - deltas[1]))
    return int(inputs), literals, gates


def simulate(inputs, gates, values, start=0, only=None):
    """Values of AND gates from the input words; variable v sits at index v"""
    full = (1 << WIDTH) - 1
    for gate, (first, second) in enumerate(gates):
        variable = inputs + gate + 1
        if only is not None and variable not in only:
            continue
        left = values[first >> 1] ^ (full if first & 1 else 0)
        right = values[second >> 1] ^ (full if second & 1 else 0)
        values[variable] = left & right
    return values


def cone(literal, inputs, gates):
    found = set()
    stack = [literal >> 1]
    while stack:
        variable = stack.pop()
        if variable in found or variable <= inputs:
            continue
        found.add(variable)
        first, second = gates[variable - inputs - 1]
        stack.extend((first >> 1, second >> 1))
    return found


WIDTH = 256


def match(arguments):
    """An RTL register without a partner pairs with the netlist register whose
    clock, data, set and clear it matches in random simulation, with its own
    state read as the candidate's. The final proof decides."""
    import random
    random.seed(1)
    inputs, literals, gates = read_aiger(arguments.aig)
    input_names = {}
    for line in open(arguments.map):
        fields = line.split()
        if fields[0] == "input":
            input_names.setdefault(fields[3], int(fields[1]) + 1)
    names = output_names(arguments.map)

    full = (1 << WIDTH) - 1
    values = [0] * (inputs + len(gates) + 1)
    for variable in range(1, inputs + 1):
        values[variable] = random.getrandbits(WIDTH)
    simulate(inputs, gates, values)

    def value(literal):
        if isinstance(literal, str):
            return full if literal == "1" else 0
        return values[literal >> 1] ^ (full if literal & 1 else 0)

    # Probes that are constant are not AIG outputs
    probes = {}
    fixed = json.load(open(arguments.summary))["probes"]
    for name, literal in [(name, literals[index]) for index, name in names.items()] + list(fixed.items()):
        found = re.match(r"p:(rtl|net):([cdsr]):(.*)$", name)
        if found:
            side, key, register = found.groups()
            probes.setdefault(side, {}).setdefault(register, {})[key] = literal

    # Netlist registers by the values of clock, set and clear
    netlist = {}
    for register, keys in sorted(probes.get("net", {}).items()):
        netlist.setdefault(tuple(value(keys[k]) for k in "csr"), []).append(register)

    # Registers that no compared bit reads need no partner
    read = set()
    for index, name in names.items():
        if not name.startswith("p:"):
            read.update(cone(literals[index], inputs, gates))
    read = {variable for literal in [2 * v for v in read] for variable in
            (gates[(literal >> 1) - inputs - 1][0] >> 1, gates[(literal >> 1) - inputs - 1][1] >> 1)
            if variable <= inputs}

    def likeness(left, right):
        common = 0
        while common < min(len(left), len(right)) and left[common] == right[common]:
            common += 1
        return common

    found = 0
    with open(arguments.hints, "w") as hints:
        for register, keys in sorted(probes.get("rtl", {}).items()):
            state = input_names.get("q:" + register)
            if state not in read:
                continue
            data = keys["d"]
            # Data with the register's own state forced low and high
            cofactors = []
            for forced in (0, full):
                if isinstance(data, str):
                    cofactors.append(value(data))
                    continue
                trial = list(values)
                if state is not None:
                    trial[state] = forced
                simulate(inputs, gates, trial, only=cone(data, inputs, gates))
                cofactors.append(trial[data >> 1] ^ (full if data & 1 else 0))
            # A constant first, then of several candidates the one named most
            # alike
            partner = None
            for constant, forced in (("0", 0), ("1", full)):
                reset = value(keys["s" if constant == "0" else "r"])
                if cofactors[1 if forced else 0] == forced and reset == 0:
                    partner = constant
            candidates = []
            for candidate in netlist.get(tuple(value(keys[k]) for k in "csr"), []):
                if "q:" + candidate not in input_names or "d" not in probes["net"][candidate]:
                    continue
                own = values[input_names["q:" + candidate]]
                if (own & cofactors[1]) | (~own & cofactors[0]) == value(probes["net"][candidate]["d"]):
                    candidates.append((-likeness(candidate, register), candidate))
            if candidates and partner is None:
                partner = min(candidates)[1]
            if partner is None:
                print("  no partner    %s" % register)
            if partner is not None:
                hints.write("%s %s\n" % (register, partner))
                found += 1
    print("  partners      %d of %d found by function" % (found, len(probes.get("rtl", {}))))


# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

def verdict(arguments):
    summary = json.load(open(arguments.summary))
    literals = outputs(arguments.aig, output_names(arguments.map))
    compared = {name: literal for name, literal in literals.items() if not name.startswith("p:")}
    failed = sorted(name for name, literal in compared.items() if literal != 0) + summary["differ"]
    total = summary["compared"]

    log = open(arguments.log).read()
    counts = {}
    for kind in ("Unsat", "Sat", "Undef"):
        found = re.search(r"^%s\s+calls\s+(\d+)" % kind, log, re.M)
        counts[kind] = int(found.group(1)) if found else None

    print("  proved        %d of %d compared bits" % (total - len(failed), total))
    if counts["Sat"] is not None:
        print("  unresolved    %d differ, %d undecided" % (counts["Sat"], counts["Undef"]))
    for name in failed[:arguments.show]:
        print("  not proved    %s" % name)
    if len(failed) > arguments.show:
        print("  not proved    and %d more, see %s" % (len(failed) - arguments.show, arguments.report))
    with open(arguments.report, "w") as report:
        report.writelines(name + "\n" for name in failed)

    # Every compared bit must be an output of the AIG or decided as a constant
    if len(compared) != summary["outputs"] or total == 0:
        print("FAIL  check-rtl      %d of %d compared bits reached ABC" % (len(compared), summary["outputs"]))
        return 1
    if failed:
        print("FAIL  check-rtl      %d of %d compared bits not proved" % (len(failed), total))
        return 1
    print("PASS  check-rtl      %d compared bits proved equal" % total)
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    partners = commands.add_parser("match")
    partners.add_argument("--aig", required=True)
    partners.add_argument("--map", required=True)
    partners.add_argument("--hints", required=True)
    partners.add_argument("--summary", required=True)

    result = commands.add_parser("verdict")
    result.add_argument("--aig", required=True)
    result.add_argument("--map", required=True)
    result.add_argument("--log", required=True)
    result.add_argument("--summary", required=True)
    result.add_argument("--report", required=True)
    result.add_argument("--show", type=int, default=10)

    arguments = parser.parse_args()
    if arguments.command == "match":
        match(arguments)
        return 0
    return verdict(arguments)


if __name__ == "__main__":
    sys.exit(main())
