#!/usr/bin/env python3
# ============================================================================
# check_rtl_pair.py: pair RTL and netlist registers, cut them open
# ============================================================================

import argparse
import json
import re
import sys


# ----------------------------------------------------------------------------
# Cell kinds
# ----------------------------------------------------------------------------

# Netlist flops: clock, data, active-low clear, output, inverted output
NETLIST_FLOPS = {
    "sg13g2_dfrbpq_1": ("CLK", "D", "RESET_B", "Q", None),
    "sg13g2_dfrbpq_2": ("CLK", "D", "RESET_B", "Q", None),
    "sg13g2_dfrbp_1":  ("CLK", "D", "RESET_B", "Q", "Q_N"),
    "sg13g2_dfrbp_2":  ("CLK", "D", "RESET_B", "Q", "Q_N"),
}

RTL_FLOPS = {"$dff", "$adff", "$aldff"}

SEQUENTIAL = re.compile(r"\$_?(.*(dff|DFF|latch|LATCH|SR_).*|sr|mem.*|assert|assume|cover|print|check)$")

FLOP_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")

REGISTER_SUFFIX = re.compile(r"_reg(\[\d+\])?$")


def is_constant(bit):
    return isinstance(bit, str)


def flip(bit):
    return "1" if bit == "0" else "0"


# ----------------------------------------------------------------------------
# Design rebuilt as a combinational module
# ----------------------------------------------------------------------------

class Side:

    def __init__(self, module):
        self.module = module
        self.next_bit = 1 + max([b for net in module["netnames"].values()
                                 for b in net["bits"] if not is_constant(b)] + [1])
        self.cells = {}
        self.ports = {}
        self.replace = {}
        self.count = 0
        self.inputs = {}

    def new_bit(self):
        self.next_bit += 1
        return self.next_bit

    def gate(self, kind, **pins):
        self.count += 1
        output = self.new_bit()
        connections = {pin: [bit] for pin, bit in pins.items()}
        connections["Y"] = [output]
        self.cells["$cut$%d" % self.count] = {"type": kind, "parameters": {}, "connections": connections}
        return output

    def invert(self, bit):
        if is_constant(bit):
            return flip(bit)
        return self.gate("$_NOT_", A=bit)

    def conjoin(self, left, right):
        if "0" in (left, right):
            return "0"
        if left == "1":
            return right
        if right == "1":
            return left
        return self.gate("$_AND_", A=left, B=right)

    def disjoin(self, left, right):
        if "1" in (left, right):
            return "1"
        if left == "0":
            return right
        if right == "0":
            return left
        return self.gate("$_OR_", A=left, B=right)

    def matches(self, bits, value):
        """1 where bits equal the constant value, both LSB first"""
        result = "1"
        for bit, wanted in zip(bits, value):
            result = self.conjoin(result, bit if wanted == "1" else self.invert(bit))
        return result

    def add_input(self, name, width=1):
        if name not in self.inputs:
            self.inputs[name] = [self.new_bit() for _ in range(width)]
            self.ports[name] = {"direction": "input", "bits": self.inputs[name]}
        return self.inputs[name]

    def add_output(self, name, bits):
        self.ports[name] = {"direction": "output", "bits": list(bits)}

    def resolve(self, bit):
        while bit in self.replace:
            bit = self.replace[bit]
        return bit

    def resolved_cells(self, prefix, remap):
        cells = {}
        for name, cell in self.cells.items():
            connections = {pin: [remap(self.resolve(b)) for b in bits] for pin, bits in cell["connections"].items()}
            cells[prefix + name] = {"type": cell["type"], "parameters": cell["parameters"], "connections": connections}
        return cells


def write_miter(gold, gate, labels, condition, probes, path):
    """One module with shared inputs and an output per compared bit, high on
    a difference"""
    offset = gold.next_bit + 1
    shared = {}
    for label in labels:
        if gold.ports[label]["direction"] == "input":
            shared.update(zip(gate.ports[label]["bits"], gold.ports[label]["bits"]))

    def gate_bit(bit):
        if is_constant(bit):
            return bit
        return shared.get(bit, bit + offset)

    miter = Side({"netnames": {}})
    miter.next_bit = 2 * offset + gate.next_bit
    cells = gold.resolved_cells("gold.", lambda bit: bit)
    cells.update(gate.resolved_cells("gate.", gate_bit))
    ports = {}
    decided = {}
    for label in labels:
        if gold.ports[label]["direction"] == "input":
            ports[label] = {"direction": "input", "bits": gold.ports[label]["bits"]}
            continue
        for position, (left, right) in enumerate(zip(gold.ports[label]["bits"], gate.ports[label]["bits"])):
            left = gold.resolve(left)
            right = gate_bit(gate.resolve(right))
            if is_constant(left) and is_constant(right):
                difference = "0" if left == right else "1"
            elif is_constant(left) or is_constant(right):
                difference = right if left == "0" else left if right == "0" else \
                    miter.invert(right if left == "1" else left)
            else:
                difference = miter.gate("$_XOR_", A=left, B=right)
            if condition is not None:
                difference = miter.conjoin(difference, gold.resolve(condition))
            name = label if len(gold.ports[label]["bits"]) == 1 else "%s[%d]" % (label, position)
            # Constant results are decided here, since an AIG output that is
            # constant carries no name
            if is_constant(difference):
                decided[name] = difference
                continue
            ports[name] = {"direction": "output", "bits": [difference]}
    for label, (side, bit) in sorted(probes.items()):
        bit = side.resolve(bit) if side is gold else gate_bit(gate.resolve(bit))
        if is_constant(bit):
            decided[label] = bit
        else:
            ports[label] = {"direction": "output", "bits": [miter.gate("$_BUF_", A=bit)]}
    cells.update(miter.cells)
    with open(path, "w") as handle:
        json.dump({"creator": "check_rtl_pair.py", "modules": {"miter": {
            "attributes": {"top": "00000000000000000000000000000001"},
            "ports": ports, "cells": cells, "netnames": {}}}}, handle)
    return ports, decided


# ----------------------------------------------------------------------------
# Names and flops
# ----------------------------------------------------------------------------

def bit_names(module):
    """Every public name of every bit, indexed as Yosys names a register"""
    names = {}
    for net, entry in module["netnames"].items():
        if entry.get("hide_name"):
            continue
        bits = entry["bits"]
        offset = entry.get("offset", 0)
        upto = entry.get("upto", 0)
        for position, bit in enumerate(bits):
            index = offset + (len(bits) - 1 - position if upto else position)
            labels = names.setdefault(bit, [])
            if len(bits) == 1:
                labels.append(net)
            labels.append("%s[%d]" % (net, index))
    return names


def rtl_flops(module):
    flops = {}
    for name, cell in module["cells"].items():
        if cell["type"] not in RTL_FLOPS:
            continue
        parameters = cell["parameters"]
        pins = cell["connections"]
        for position, q in enumerate(pins["Q"]):
            flop = {"cell": name, "clock": pins["CLK"][0], "rising": parameters["CLK_POLARITY"].endswith("1"),
                    "d": pins["D"][position], "q": q}
            if cell["type"] == "$adff":
                flop["async"] = (pins["ARST"][0], parameters["ARST_POLARITY"].endswith("1"),
                                 parameters["ARST_VALUE"][::-1][position])
            elif cell["type"] == "$aldff":
                flop["async"] = (pins["ALOAD"][0], parameters["ALOAD_POLARITY"].endswith("1"),
                                 pins["AD"][position])
            flops[q] = flop
    return flops


def netlist_flops(module):
    flops = {}
    for name, cell in module["cells"].items():
        if cell["type"] not in NETLIST_FLOPS:
            continue
        clock, data, clear, q, q_inverted = NETLIST_FLOPS[cell["type"]]
        pins = cell["connections"]
        flops[FLOP_SUFFIX.sub("", name)] = {
            "cell": name, "clock": pins[clock][0], "rising": True, "d": pins[data][0], "q": pins[q][0],
            "q_inverted": pins[q_inverted][0] if q_inverted else None,
            "async": (pins[clear][0], False, "0")}
    return flops


def obligations(side, flop):
    """Clock, data, set and clear of one flop"""
    clock = flop["clock"] if flop["rising"] else side.invert(flop["clock"])
    set_bit = clear_bit = "0"
    if "async" in flop:
        control, active_high, value = flop["async"]
        active = control if active_high else side.invert(control)
        set_bit = side.conjoin(active, value)
        clear_bit = side.conjoin(active, side.invert(value))
    return {"c": clock, "d": flop["d"], "s": set_bit, "r": clear_bit}


def read_encodings(path):
    """State vectors and codes of the recoded state machines"""
    machines = {}
    text = open(path).read() if path else ""
    for kind, body, name in re.findall(r"set_fsm_(state_vector|encoding) \{ (.*?) \} -name \{(\S+)\}", text):
        side, machine = name.split("_", 1)
        entry = machines.setdefault(machine, {})
        if kind == "state_vector":
            entry[side + "_bits"] = [REGISTER_SUFFIX.sub(lambda m: m.group(1) or "", b) for b in body.split()]
        else:
            entry[side + "_codes"] = [code.split("#")[1] for _, code in (item.split("=") for item in body.split())]
    return machines


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--rtl-merged", required=True)
    parser.add_argument("--encodings")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--black-box", action="append", default=[])
    parser.add_argument("--tie", action="append", default=[])
    parser.add_argument("--hints")
    parser.add_argument("--probe", action="store_true")
    parser.add_argument("--miter", required=True)
    parser.add_argument("--pairs", required=True)
    parser.add_argument("--summary", required=True)
    arguments = parser.parse_args()
    problems = []

    # ------------------------------------------------------------------------
    # Read
    # ------------------------------------------------------------------------

    library = json.load(open(arguments.cells))["modules"]
    sequential = set()
    unmodelled = set()
    for name, module in library.items():
        if any(SEQUENTIAL.match(cell["type"]) for cell in module["cells"].values()):
            sequential.add(name)
        driven = {bit for cell in module["cells"].values()
                  for pin, bits in cell["connections"].items() if pin in ("Y", "Q") for bit in bits}
        for port in module["ports"].values():
            if port["direction"] == "input":
                driven.update(port["bits"])
        for port in module["ports"].values():
            if port["direction"] == "output" and any(b not in driven and not is_constant(b) for b in port["bits"]):
                unmodelled.add(name)

    gold = Side(json.load(open(arguments.rtl))["modules"][arguments.top])
    gate = Side(json.load(open(arguments.netlist))["modules"][arguments.top])
    merged = json.load(open(arguments.rtl_merged))["modules"][arguments.top]
    black_box = re.compile("|".join("(?:%s)$" % p.replace("*", ".*") for p in arguments.black_box))
    ties = dict(entry.split("=") for entry in arguments.tie)

    # ------------------------------------------------------------------------
    # Cells that the check cannot model
    # ------------------------------------------------------------------------

    for name, cell in gold.module["cells"].items():
        kind = cell["type"]
        if kind in RTL_FLOPS or black_box.match(kind):
            continue
        if not kind.startswith("$"):
            problems.append("RTL instance of a module without a model: %s (%s)" % (name, kind))
        elif SEQUENTIAL.match(kind):
            problems.append("RTL cell of an unsupported kind: %s (%s)" % (name, kind))

    for name, cell in gate.module["cells"].items():
        kind = cell["type"]
        if kind in NETLIST_FLOPS or black_box.match(kind):
            continue
        if kind.startswith("$"):
            if SEQUENTIAL.match(kind):
                problems.append("netlist cell of an unsupported kind: %s (%s)" % (name, kind))
        elif kind not in library:
            problems.append("netlist cell not in the library: %s (%s)" % (name, kind))
        elif kind in sequential:
            problems.append("unsupported sequential cell: %s (%s)" % (name, kind))
        elif kind in unmodelled:
            problems.append("cell without a function: %s (%s)" % (name, kind))

    # ------------------------------------------------------------------------
    # Flops of each side
    # ------------------------------------------------------------------------

    rtl = rtl_flops(gold.module)
    netlist = netlist_flops(gate.module)
    rtl_names = bit_names(gold.module)
    rtl_lookup = {}
    for q in rtl:
        for label in rtl_names.get(q, []):
            rtl_lookup[label] = q

    def rtl_label(q):
        return sorted(rtl_names.get(q, ["$bit%d" % q]))[0]

    # ------------------------------------------------------------------------
    # Recoded state machines
    # ------------------------------------------------------------------------

    # Synthesis recodes state machines, one-hot where it has room. The codes
    # come from Yosys's own extraction on the RTL. A machine counts as
    # recoded where the netlist holds state bits that the RTL lacks.
    machines = []
    for machine, entry in sorted(read_encodings(arguments.encodings).items()):
        rtl_bits = entry.get("r_bits", [])
        netlist_bits = entry.get("i_bits", [])
        if not all(b in rtl_lookup for b in rtl_bits) or not all(b in netlist for b in netlist_bits):
            continue
        if all(b in rtl_lookup for b in netlist_bits) and len(netlist_bits) == len(rtl_bits):
            continue
        # Vectors and codes are listed MSB first
        machines.append({
            "name": machine,
            "rtl": [rtl_lookup[b] for b in reversed(rtl_bits)],
            "netlist": list(reversed(netlist_bits)),
            "codes": [(r[::-1], n[::-1]) for r, n in zip(entry["r_codes"], entry["i_codes"])]})

    # ------------------------------------------------------------------------
    # Pairing
    # ------------------------------------------------------------------------

    # By name first. For a register that the netlist lacks, Yosys's merging
    # on the RTL names an equal register or a constant as the candidate; the
    # proof decides whether it holds.
    target = {}
    netlist_paired = set()
    in_machine = set()
    for machine in machines:
        in_machine.update(machine["rtl"])
        netlist_paired.update(machine["netlist"])

    for label in netlist:
        q = rtl_lookup.get(label)
        if q is not None and q not in target and q not in in_machine and label not in netlist_paired:
            target[q] = label
            netlist_paired.add(label)

    merged_names = bit_names(merged)
    merged_bits = {}
    representative = {}
    for bit, labels in merged_names.items():
        for label in labels:
            merged_bits[label] = bit
            if label in netlist and label in netlist_paired:
                representative.setdefault(bit, label)

    # Partners that an earlier pass proved equal in function
    hints = {}
    for line in open(arguments.hints) if arguments.hints else []:
        rtl_name, choice = line.split()
        hints[rtl_name] = choice

    unmatched_rtl = []
    for q in rtl:
        if q in target or q in in_machine:
            continue
        choice = hints.get(rtl_label(q))
        for label in rtl_names.get(q, []):
            bit = merged_bits.get(label)
            if bit in ("0", "1"):
                choice = bit
            elif bit is not None and bit in representative:
                choice = representative[bit]
            if choice is not None:
                break
        if choice is None:
            unmatched_rtl.append(q)
        elif choice not in ("0", "1"):
            netlist_paired.add(choice)
        if choice is not None:
            target[q] = choice

    unmatched_netlist = sorted(set(netlist) - netlist_paired)

    # ------------------------------------------------------------------------
    # Flop outputs become inputs
    # ------------------------------------------------------------------------

    # The library has no set flop, so synthesis keeps a register that resets
    # to 1 inverted in a clear flop. Such a flop is read here as the register
    # that it holds: input, data and reset value inverted.
    inverted = set()
    for q, choice in target.items():
        if choice not in ("0", "1") and rtl[q].get("async", (0, 0, "0"))[2] == "1":
            inverted.add(choice)
    for machine in machines:
        first = rtl[machine["rtl"][0]]
        if "async" in first:
            value = [rtl[q]["async"][2] for q in machine["rtl"]]
            code = next((n for r, n in machine["codes"] if list(r) == value), "")
            inverted.update(label for label, bit in zip(machine["netlist"], code) if bit == "1")

    for label, flop in netlist.items():
        bit = gate.add_input("q:" + label)[0]
        if label in inverted:
            control, active_high, _ = flop["async"]
            flop["d"] = gate.invert(flop["d"])
            flop["async"] = (control, active_high, "1")
            bit = gate.invert(bit)
        gate.replace[flop["q"]] = bit
        if flop["q_inverted"] is not None:
            gate.replace[flop["q_inverted"]] = gate.invert(bit)

    for q in unmatched_rtl:
        gold.replace[q] = gold.add_input("q:" + rtl_label(q))[0]
    for q, choice in target.items():
        gold.replace[q] = choice if choice in ("0", "1") else gold.add_input("q:" + choice)[0]

    # A recoded state reads as the RTL code of the netlist state it matches.
    # Netlist states that match no code are left out of the comparison.
    valid = None
    for machine in machines:
        states = [gold.matches([gold.add_input("q:" + b)[0] for b in machine["netlist"]], code)
                  for _, code in machine["codes"]]
        any_state = "0"
        for state in states:
            any_state = gold.disjoin(any_state, state)
        valid = gold.conjoin(valid or "1", any_state)
        for position, q in enumerate(machine["rtl"]):
            value = "0"
            for state, (code, _) in zip(states, machine["codes"]):
                if code[position] == "1":
                    value = gold.disjoin(value, state)
            gold.replace[q] = value

    # ------------------------------------------------------------------------
    # Flop inputs become outputs
    # ------------------------------------------------------------------------

    pairs = []
    netlist_side = {}

    def netlist_obligations(label):
        if label not in netlist_side:
            netlist_side[label] = obligations(gate, netlist[label])
        return netlist_side[label]

    for q, choice in sorted(target.items(), key=lambda item: rtl_label(item[0])):
        rtl_side = obligations(gold, rtl[q])
        if choice in ("0", "1"):
            label, kind = rtl_label(q), "constant"
            kept = {"d": choice, "s" if choice == "0" else "r": "0"}
        else:
            label, kind = (choice, "name") if rtl_lookup.get(choice) == q else (rtl_label(q), "merged")
            kept = netlist_obligations(choice)
        pairs.append((kind, rtl_label(q), choice))
        for key, bit in kept.items():
            gold.add_output("%s:%s" % (key, label), [rtl_side[key]])
            gate.add_output("%s:%s" % (key, label), [bit])

    for machine in machines:
        first = rtl[machine["rtl"][0]]
        next_state = [gold.matches([rtl[q]["d"] for q in machine["rtl"]], code) for code, _ in machine["codes"]]
        reset_code = None
        if "async" in first:
            reset_value = [rtl[q]["async"][2] for q in machine["rtl"]]
            reset_code = next((n for r, n in machine["codes"] if list(r) == reset_value), None)
            if reset_code is None:
                problems.append("state machine %s resets to a state without a code" % machine["name"])
                continue
        for position, label in enumerate(machine["netlist"]):
            data = "0"
            for state, (_, code) in zip(next_state, machine["codes"]):
                if code[position] == "1":
                    data = gold.disjoin(data, state)
            flop = dict(first, d=data)
            if reset_code is not None:
                flop["async"] = (first["async"][0], first["async"][1], reset_code[position])
            rtl_side = obligations(gold, flop)
            for key, bit in netlist_obligations(label).items():
                gold.add_output("%s:%s" % (key, label), [rtl_side[key]])
                gate.add_output("%s:%s" % (key, label), [bit])
            pairs.append(("encoded", machine["name"], label))

    # ------------------------------------------------------------------------
    # Black boxes become inputs and outputs
    # ------------------------------------------------------------------------

    boxes = {}
    for side, tag in ((gold, "RTL"), (gate, "netlist")):
        top_inputs = {}
        for name, port in side.module["ports"].items():
            side.ports[name] = {"direction": port["direction"], "bits": list(port["bits"])}
            if port["direction"] == "input":
                top_inputs.update((bit, name) for bit in port["bits"])
            elif port["direction"] != "output":
                problems.append("%s port %s is %s" % (tag, name, port["direction"]))
        boxes[tag] = {}
        for name, cell in side.module["cells"].items():
            if not black_box.match(cell["type"]):
                continue
            boxes[tag][name] = cell["type"]
            directions = cell["port_directions"]
            # A pad on a tied chip input drives the constant into the core
            tied = None
            for pin, direction in directions.items():
                for bit in cell["connections"][pin] if direction == "input" else []:
                    tied = ties.get(top_inputs.get(bit), tied)
            for pin, direction in sorted(directions.items()):
                bits = cell["connections"].get(pin, [])
                label = "b:%s.%s" % (name, pin)
                if direction == "output" and tied is not None:
                    side.replace.update((bit, tied) for bit in bits)
                elif direction == "output":
                    side.replace.update(zip(bits, side.add_input(label, len(bits))))
                elif direction == "input":
                    side.add_output(label, bits)
                else:
                    problems.append("%s black box pin %s.%s is %s" % (tag, name, pin, direction))
    for name in sorted(set(boxes["RTL"].items()) ^ set(boxes["netlist"].items())):
        problems.append("black box %s (%s) is not on both sides" % name)

    # ------------------------------------------------------------------------
    # Remaining logic
    # ------------------------------------------------------------------------

    for side, removed in ((gold, {f["cell"] for f in rtl.values()}),
                          (gate, {f["cell"] for f in netlist.values()})):
        for name, cell in side.module["cells"].items():
            if name in removed or black_box.match(cell["type"]):
                continue
            side.cells[name] = {"type": cell["type"], "parameters": cell.get("parameters", {}),
                                "connections": {pin: list(bits) for pin, bits in cell["connections"].items()}}

    # Inputs that only one side reads are added unused to the other
    for side, other in ((gold, gate), (gate, gold)):
        for label, bits in list(other.inputs.items()):
            side.add_input(label, len(bits))
    for label in sorted(set(gold.ports) ^ set(gate.ports)):
        problems.append("port %s is not on both sides" % label)
    for label in sorted(set(gold.ports) & set(gate.ports)):
        if len(gold.ports[label]["bits"]) != len(gate.ports[label]["bits"]):
            problems.append("port %s differs in width" % label)

    # ------------------------------------------------------------------------
    # Write
    # ------------------------------------------------------------------------

    # Raw functions of the registers still without a partner and of every
    # netlist register, for the search for equal pairs
    probes = {}
    if arguments.probe:
        for q in unmatched_rtl:
            for key, bit in obligations(gold, rtl[q]).items():
                probes["p:rtl:%s:%s" % (key, rtl_label(q))] = (gold, bit)
        for label in netlist:
            for key, bit in netlist_obligations(label).items():
                probes["p:net:%s:%s" % (key, label)] = (gate, bit)

    # Outputs count only in the codes of the recoded state machines
    ports, decided = write_miter(gold, gate, sorted(set(gold.ports) & set(gate.ports)), valid, probes,
                                 arguments.miter)
    outputs = sum(1 for label, port in ports.items() if port["direction"] == "output" and label not in probes)
    compared = outputs + sum(1 for label in decided if label not in probes)
    with open(arguments.summary, "w") as summary:
        json.dump({"compared": compared, "outputs": outputs,
                   "differ": sorted(name for name, value in decided.items() if value == "1" and name not in probes),
                   "probes": {name: value for name, value in decided.items() if name in probes}}, summary)

    with open(arguments.pairs, "w") as report:
        for kind, rtl_name, netlist_name in pairs:
            report.write("%-9s %s %s\n" % (kind, rtl_name, netlist_name))
        for q in unmatched_rtl:
            report.write("%-9s %s -\n" % ("rtl-only", rtl_label(q)))
        for label in unmatched_netlist:
            report.write("%-9s - %s\n" % ("net-only", label))

    counts = {kind: sum(1 for pair in pairs if pair[0] == kind) for kind in ("name", "merged", "constant", "encoded")}
    print("  registers     RTL %d, netlist %d" % (len(rtl), len(netlist)))
    print("  paired        %d by name, %d merged, %d constant, %d in %d recoded state machines"
          % (counts["name"], counts["merged"], counts["constant"], counts["encoded"], len(machines)))
    print("  unpaired      RTL %d, netlist %d" % (len(unmatched_rtl), len(unmatched_netlist)))
    print("  compared      %d bits" % compared)
    # The first pass may still find partners for these
    if not arguments.probe:
        for label in unmatched_netlist:
            problems.append("netlist register without an RTL partner: %s" % label)
    for problem in problems[:20]:
        print("  problem       " + problem)
    if len(problems) > 20:
        print("  problem       and %d more" % (len(problems) - 20))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
