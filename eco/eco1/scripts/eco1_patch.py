"""Writes the netlist edits of ECO 1 for a routed rcmd: the late-record term of the
lookahead store's stale rule, added beside the gates that synthesis made of the released
rule.

    python3 scripts/eco1_patch.py --netlist 6_final.v --liberty LIB.. --edits eco1_edits.tcl

The released rule (stale) and the open row of the held record's channel are found among
the netlist's nets by their values over random register states, computed from the
Liberty functions of the cells. The new term is the top bit of the held row less the open
row, through a borrow chain from the flops' inverted outputs, ANDed with the channel's
open flag and ORed into stale. Every load of the stale net moves to the new net. The
edits are router commands, and the new cells stand where their pins are."""

import argparse
import gzip
import random
import re
import sys

WIDTH = 4096
MASK = (1 << WIDTH) - 1
PREFIX = "eco1_"

# Cells of the new term
CELL_AND = "AND2x2_ASAP7_75t_L"
CELL_NOR = "NOR2x1_ASAP7_75t_L"
CELL_XOR = "XOR2x1_ASAP7_75t_L"
CELL_XNOR = "XNOR2x1_ASAP7_75t_L"
CELL_INV = "INVx1_ASAP7_75t_L"
CELL_INV_STRONG = "INVx2_ASAP7_75t_L"
CELL_AO21 = "AO21x1_ASAP7_75t_L"
CELL_AO22 = "AO22x1_ASAP7_75t_L"
CELL_AOI221 = "AOI221x1_ASAP7_75t_L"
CELL_OAI22 = "OAI22x1_ASAP7_75t_L"
CELL_OA21 = "OA21x2_ASAP7_75t_L"


def fail(text):
    print(f"ECO1 FAIL {text}")
    sys.exit(1)


# Liberty: output functions of combinational cells, and the sequential ones
def read_liberty(paths):
    functions = {}
    sequential = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            cell = None
            pin = None
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    continue
                if cell is None:
                    continue
                if re.match(r"\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(", line):
                    sequential.add(cell)
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and pin is not None:
                    functions[cell][pin] = match.group(1)
    return functions, sequential


def python_of(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b([A-Za-z]\w*)\b", r"v['\1']", text)
    return compile(text, function, "eval")


# Netlist: instances with their pin connections, and the port assigns
def read_netlist(path):
    with open(path) as stream:
        text = stream.read()
    body = text[text.index("module"):]
    instances = {}
    assigns = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("module", "input", "output", "wire", "endmodule", "inout")):
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=")
            assigns.append((left.strip(), right.strip()))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            fail(f"unparsed statement: {statement[:120]}")
        cell, name, pins = match.groups()
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", pins):
            connections[pin] = net.strip()
        instances[name.strip()] = (cell, connections)
    return instances, assigns


def plain(name):
    return name[1:] if name.startswith("\\") else name


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    functions, sequential = read_liberty(args.liberty)
    instances, assigns = read_netlist(args.netlist)
    print(f"{len(instances)} instances, {len(functions)} Liberty cells")

    # Drivers: the output pins of each cell
    compiled = {}
    drivers = {}
    sources = set()
    for name, (cell, connections) in instances.items():
        if cell not in functions:
            fail(f"{name}: cell {cell} is not in the Liberty files")
        outputs = [pin for pin in connections if pin in functions[cell]]
        for pin in outputs:
            net = connections[pin]
            if not net:
                continue
            if cell in sequential or not functions[cell][pin]:
                sources.add(net)
            else:
                key = (cell, pin)
                if key not in compiled:
                    compiled[key] = python_of(functions[cell][pin])
                drivers[net] = (name, pin)
    consumers = {}
    for name, (cell, connections) in instances.items():
        for pin, net in connections.items():
            if pin not in functions[cell] or not functions[cell][pin] or cell in sequential:
                consumers.setdefault(net, []).append((name, pin))

    # Random values at the sources, then every driven net in order of its inputs
    generator = random.Random(args.seed)
    values = {}

    def value(net, depth=0):
        if net in values:
            return values[net]
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return MASK
        if net not in drivers:
            values[net] = generator.getrandbits(WIDTH)
            return values[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in values:
                stack.pop()
                continue
            name, pin = drivers[top]
            cell, connections = instances[name]
            missing = [connections[p] for p in connections
                       if p not in functions[cell] or not functions[cell][p]]
            pending = [n for n in missing if n not in values and n in drivers]
            if pending:
                stack.extend(pending)
                continue
            inputs = {}
            for p, n in connections.items():
                if p in functions[cell] and functions[cell][p]:
                    continue
                if n in values:
                    inputs[p] = values[n]
                elif n in ("1'b0", "1'h0"):
                    inputs[p] = 0
                elif n in ("1'b1", "1'h1"):
                    inputs[p] = MASK
                else:
                    values[n] = generator.getrandbits(WIDTH)
                    inputs[p] = values[n]
            values[top] = eval(compiled[(cell, pin)], {}, {"v": inputs}) & MASK
            stack.pop()
        return values[net]

    for net in sorted(sources):
        values[net] = generator.getrandbits(WIDTH)

    # Registers by their RTL names, through the flops' outputs
    flops = {}
    for name, (cell, connections) in instances.items():
        if cell in sequential and "$" in name:
            flops[plain(name).split("$")[0]] = (name, cell, connections)

    def register(rtl_name):
        if rtl_name not in flops:
            fail(f"no flop for register {rtl_name}")
        name, cell, connections = flops[rtl_name]
        if "QN" in connections:
            return MASK ^ value(connections["QN"]), connections["QN"], True
        if "Q" in connections:
            return value(connections["Q"]), connections["Q"], False
        fail(f"{name}: no Q or QN")

    store = "u_row_store"
    held_row = [register(f"{store}.held_record[{48 + bit}]") for bit in range(8)]
    held_channel_bits = [register(f"{store}.held_record[{56 + bit}]")[0] for bit in range(2)]
    four_channel = register("u_config.cfg_four_channel")[0]
    open_flag = [register(f"{store}.g_channel[{c}].is_open")[0] for c in range(4)]
    looked_up = [register(f"{store}.g_channel[{c}].next_looked_up")[0] for c in range(4)]
    row_registers = [[register(f"{store}.g_channel[{c}].row[{bit}]") for bit in range(8)] for c in range(4)]
    rows = [[row_registers[c][bit][0] for bit in range(8)] for c in range(4)]

    # Reference signals of the released rule
    channel_select = []
    for c in range(4):
        select = MASK
        for bit in range(2):
            wanted = (c >> bit) & 1
            bit_value = held_channel_bits[bit] & four_channel
            select &= bit_value if wanted else MASK ^ bit_value
        channel_select.append(select)

    def by_channel(per_channel):
        result = 0
        for c in range(4):
            result |= channel_select[c] & per_channel[c]
        return result

    open_row = [by_channel([rows[c][bit] for c in range(4)]) for bit in range(8)]
    open_valid = by_channel(open_flag)
    looked = by_channel(looked_up)
    equal = MASK
    for bit in range(8):
        equal &= MASK ^ (held_row[bit][0] ^ open_row[bit])
    # held row = open row + 1, bit by bit with the carry of the increment
    next_equal = MASK
    carry = MASK
    for bit in range(8):
        incremented = open_row[bit] ^ carry
        carry &= open_row[bit]
        next_equal &= MASK ^ (held_row[bit][0] ^ incremented)
    stale = open_valid & (equal | (looked & next_equal))

    # Nets of those values, either polarity
    wanted = {"stale": stale, "open_valid": open_valid}
    for c in range(4):
        wanted[f"channel_{c}"] = channel_select[c]
    for net in list(drivers):
        value(net)
    by_value = {}
    for net, bits in values.items():
        by_value.setdefault(bits, []).append((net, False))
        by_value.setdefault(MASK ^ bits, []).append((net, True))
    found = {}
    others = {}
    for label, bits in wanted.items():
        matches = by_value.get(bits, [])
        matches = [m for m in matches if m[0] in drivers or m[0] in sources]
        if not matches:
            if label == "stale":
                fail("no net carries the released stale rule")
            found[label] = None
            print(f"{label}: no net")
            continue
        # The true polarity first, then the net with the most loads
        matches.sort(key=lambda m: (m[1], -len(consumers.get(m[0], []))))
        found[label] = matches[0]
        others[label] = matches[1:]
        print(f"{label}: {len(matches)} nets, taken {matches[0][0]}{' inverted' if matches[0][1] else ''}")

    edits = Edits()
    for label in wanted:
        if found[label] is None:
            fail(f"no net carries {label}")

    def net_of(label, inverted):
        net, found_inverted = found[label]
        if found_inverted == inverted:
            return net
        return edits.cell(CELL_INV, {"A": net}, f"{label}{'_n' if inverted else ''}")

    # Register bits in either polarity, with one inverter for each that needs it
    flipped = {}

    def bit_of(register_tuple, inverted, label):
        _, net, flop_inverted = register_tuple
        if flop_inverted == inverted:
            return net
        if net not in flipped:
            flipped[net] = edits.cell(CELL_INV_STRONG, {"A": net}, label)
        return flipped[net]

    # Top bit of held row less channel row, for each channel. The borrow into bit 7 is a
    # prefix tree over bits 0 to 6, so that the term is ready about when the channel
    # select is, and the row search's paths through the rule keep their slack.
    distance_parts = []
    distance_top = distance_parts
    for c in range(4):
        a = held_row
        b = row_registers[c]
        equal = [edits.cell(CELL_XNOR, {"A": bit_of(a[i], True, f"held_row_{i}_n"),
                                        "B": bit_of(b[i], True, f"row_{c}_{i}_n")},
                            f"c{c}_equal_{i}") if i > 0 else None for i in range(7)]
        borrow = [edits.cell(CELL_NOR, {"A": bit_of(a[i], False, f"held_row_{i}"),
                                        "B": bit_of(b[i], True, f"row_{c}_{i}_n")},
                             f"c{c}_borrow_{i}") for i in range(7)]
        borrow_65 = edits.cell(CELL_AO21, {"A1": equal[6], "A2": borrow[5], "B": borrow[6]}, f"c{c}_borrow_65")
        equal_65 = edits.cell(CELL_AND, {"A": equal[6], "B": equal[5]}, f"c{c}_equal_65")
        borrow_43 = edits.cell(CELL_AO21, {"A1": equal[4], "A2": borrow[3], "B": borrow[4]}, f"c{c}_borrow_43")
        equal_43 = edits.cell(CELL_AND, {"A": equal[4], "B": equal[3]}, f"c{c}_equal_43")
        borrow_21 = edits.cell(CELL_AO21, {"A1": equal[2], "A2": borrow[1], "B": borrow[2]}, f"c{c}_borrow_21")
        equal_21 = edits.cell(CELL_AND, {"A": equal[2], "B": equal[1]}, f"c{c}_equal_21")
        borrow_63 = edits.cell(CELL_AO21, {"A1": equal_65, "A2": borrow_43, "B": borrow_65}, f"c{c}_borrow_63")
        equal_63 = edits.cell(CELL_AND, {"A": equal_65, "B": equal_43}, f"c{c}_equal_63")
        borrow_20 = edits.cell(CELL_AO21, {"A1": equal_21, "A2": borrow[0], "B": borrow_21}, f"c{c}_borrow_20")
        borrow_60 = edits.cell(CELL_AO21, {"A1": equal_63, "A2": borrow_20, "B": borrow_63}, f"c{c}_borrow_60")
        top_sum = edits.cell(CELL_XOR, {"A": bit_of(a[7], True, "held_row_7_n"),
                                        "B": bit_of(b[7], True, f"row_{c}_7_n")}, f"c{c}_top_sum")
        distance_top.append((top_sum, borrow_60))

    inverted_selects = all(found[f"channel_{c}"][1] for c in range(4))
    kind = CELL_XNOR if inverted_selects else CELL_XOR
    suffix = "_n" if inverted_selects else ""
    terms = [edits.cell(kind, {"A": top_sum, "B": borrow_60}, f"c{c}_distance_top{suffix}")
             for c, (top_sum, borrow_60) in enumerate(distance_parts)]
    distance_top = terms
    distance_top_n = terms

    # The held record's channel picks its term. Synthesis keeps the channel selects
    # inverted, so the pick is two OAI22 of inverted terms where it does.
    stale_net, stale_inverted = found["stale"]
    if inverted_selects:
        pairs = []
        for first in (0, 2):
            pairs.append(edits.cell(CELL_OAI22, {
                "A1": found[f"channel_{first}"][0], "A2": distance_top_n[first],
                "B1": found[f"channel_{first + 1}"][0], "B2": distance_top_n[first + 1]},
                f"late_{first}{first + 1}"))
        late_n = edits.cell(CELL_NOR, {"A": pairs[0], "B": pairs[1]}, "late_n")
    else:
        select = [net_of(f"channel_{c}", False) for c in range(4)]
        late_01 = edits.cell(CELL_AO22, {"A1": select[0], "A2": distance_top[0], "B1": select[1],
                                         "B2": distance_top[1]}, "late_01")
        late_n = edits.cell(CELL_AOI221, {"A1": select[2], "A2": distance_top[2], "B1": select[3],
                                          "B2": distance_top[3], "C": late_01}, "late_n")
    if not stale_inverted:
        late = edits.cell(CELL_INV, {"A": late_n}, "late")
        new_stale = edits.cell(CELL_AO21, {"A1": net_of("open_valid", False), "A2": late, "B": stale_net}, "stale")
    else:
        new_stale = edits.cell(CELL_OA21, {"A1": net_of("open_valid", True), "A2": late_n, "B": stale_net}, "stale_n")

    # Check the new net against the patched rule before any edit is written
    distance = [0] * 8
    borrow_value = 0
    for bit in range(8):
        a = held_row[bit][0]
        b = open_row[bit]
        distance[bit] = a ^ b ^ borrow_value
        borrow_value = ((MASK ^ a) & b) | ((MASK ^ (a ^ b)) & borrow_value)
    patched = stale | (open_valid & distance[7])
    computed = edits.evaluate(values, functions, compiled_function=python_of)
    expected = (MASK ^ patched) if stale_inverted else patched
    if computed[new_stale] != expected:
        fail("the new net does not carry the patched stale rule")
    if patched == stale:
        fail("the random states never reach the late range")

    # Every load of the stale net moves to the new one. Another net of the released rule
    # that is not made from this one moves its loads too, through an inverter where its
    # polarity differs.
    loads = [load for load in consumers.get(stale_net, []) if not load[0].startswith(PREFIX)]
    if not loads:
        fail(f"{stale_net} has no loads")
    edits.move_loads(stale_net, new_stale, loads)
    moved = len(loads)
    for net, inverted in others["stale"]:
        name, _ = drivers.get(net, (None, None))
        if name is not None and stale_net in instances[name][1].values():
            print(f"{plain(net)} is made from {plain(stale_net)} and follows it")
            continue
        target = new_stale
        if inverted != stale_inverted:
            target = edits.cell(CELL_INV, {"A": new_stale}, f"stale_copy_{len(edits.cells)}")
        extra = [load for load in consumers.get(net, []) if not load[0].startswith(PREFIX)]
        edits.move_loads(net, target, extra)
        moved += len(extra)
        print(f"{plain(net)} carries the released rule too: {len(extra)} loads moved")
    edits.write(args.edits, instances)
    print(f"ECO1 PASS {len(edits.cells)} cells added, {moved} loads moved from the released rule's nets")


class Edits:
    """New cells and rewired loads, written as router commands"""

    def __init__(self):
        self.cells = []
        self.moves = []

    def cell(self, master, pins, label):
        name = f"{PREFIX}{label}"
        output = f"{PREFIX}{label}_out"
        self.cells.append((name, master, dict(pins), output))
        return output

    def evaluate(self, values, functions, compiled_function):
        computed = dict(values)
        for name, master, pins, output in self.cells:
            pin = "Y"
            inputs = {p: computed[n] for p, n in pins.items()}
            computed[output] = eval(compiled_function(functions[master][pin]), {}, {"v": inputs}) & MASK
        return computed

    def move_loads(self, old, new, loads):
        self.moves.append((old, new, loads))

    def write(self, path, instances):
        with open(path, "w") as stream:
            stream.write("# ECO 1 edits, written by scripts/eco1_patch.py from the routed netlist\n")
            for name, master, pins, output in self.cells:
                connections = " ".join(f"{pin} {{{plain(net)}}}" for pin, net in pins.items())
                stream.write(f"eco_add_cell {name} {master} {output} {{{connections}}}\n")
            for old, new, loads in self.moves:
                for name, pin in loads:
                    stream.write(f"eco_move_load {{{plain(old)}}} {new} {{{plain(name)}}} {pin}\n")

if __name__ == "__main__":
    main()
