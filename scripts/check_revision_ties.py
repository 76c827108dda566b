#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import deque
from pathlib import Path

BITS = 24
TIE_INSTANCE = "u_regs.u_revision.g_bit[{bit}].u_tie.u_cell"
TIE_SCOPE = "u_regs.u_revision."
READ_REGISTER = "u_regs.reg_rdata[{bit}]"
TIE_TYPE = re.compile(r"^sky130_fd_sc_hd__conb_\d+$")
# Cells on a net that are not logic: antenna diodes and the kit's physical cells
PASSIVE_TYPE = re.compile(r"^sky130_fd_sc_hd__(diode|tap|fill|decap|tapvpwrvgnd)")
DEFAULT_LIBERTY = "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"
MAX_DEPTH = 24


class ParseError(Exception):
    pass


# LIBERTY
# Pin directions and which cells hold state, read from the cell library.
def read_liberty(path):
    cells = {}
    depth = 0
    cell = pin = None
    cell_depth = pin_depth = -1
    group = re.compile(r"^\s*(cell|pin|bus|ff|latch|statetable|ff_bank|latch_bank)\s*\(([^)]*)\)\s*\{")
    direction = re.compile(r"^\s*direction\s*:\s*\"?(\w+)\"?\s*;")
    try:
        handle = open(path)
    except OSError as error:
        raise ParseError(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            match = group.match(line)
            if match:
                kind = match.group(1)
                name = match.group(2).strip().strip('"')
                if kind == "cell":
                    cell = name
                    cell_depth = depth
                    cells[cell] = {"pins": {}, "sequential": False}
                elif cell is not None and kind in ("pin", "bus") and pin is None:
                    pin = name
                    pin_depth = depth
                elif cell is not None and kind in ("ff", "latch", "statetable", "ff_bank", "latch_bank"):
                    cells[cell]["sequential"] = True
            elif pin is not None:
                match = direction.match(line)
                if match:
                    cells[cell]["pins"][pin] = match.group(1)
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    if not cells:
        raise ParseError(f"{path}: no cell found")
    return cells


# NETLIST
TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'\s*[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.=:#])
  | (?P<space>\s+)
""", re.VERBOSE)


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?m)(^|[^\\\S])//.*$", r"\1", text)
    position = 0
    result = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            line = text.count("\n", 0, position) + 1
            raise ParseError(f"line {line}: cannot read {text[position:position + 30]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        word = match.group()
        if kind == "escaped":
            word = word[1:]
        elif kind == "number":
            word = re.sub(r"\s+", "", word)
        result.append((kind, word))
    return result


class Netlist:
    def __init__(self):
        self.instances = {}     # name -> (type, {pin: [net or None, ..]})
        self.aliases = {}       # net -> net, from assign statements
        self.constants = set()  # nets that an assign ties to a constant
        self.ranges = {}        # bus -> (msb, lsb)

    def root(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net


def read_netlist(text, top):
    words = tokens(text)
    netlist = Netlist()
    index = 0
    found = False

    def peek(offset=0):
        return words[index + offset] if index + offset < len(words) else (None, None)

    def expect(word):
        nonlocal index
        if peek()[1] != word:
            raise ParseError(f"expected {word!r}, found {peek()[1]!r} near token {index}")
        index += 1

    def bits(name):
        if name in netlist.ranges:
            msb, lsb = netlist.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]

    def expression():
        nonlocal index
        kind, word = peek()
        if word == "{":
            index += 1
            items = []
            while True:
                items += expression()
                if peek()[1] == ",":
                    index += 1
                    continue
                expect("}")
                return items
        if kind == "number":
            index += 1
            width = re.match(r"(\d*)'", word)
            count = int(width.group(1)) if width and width.group(1) else 1
            return [None] * count
        if kind in ("name", "escaped"):
            index += 1
            if peek()[1] == "[":
                index += 1
                high = peek()[1]
                index += 1
                if peek()[1] == ":":
                    index += 1
                    low = peek()[1]
                    index += 1
                    expect("]")
                    high, low = int(high), int(low)
                    step = -1 if high >= low else 1
                    return [f"{word}[{bit}]" for bit in range(high, low + step, step)]
                expect("]")
                return [f"{word}[{int(high)}]"]
            return bits(word)
        raise ParseError(f"cannot read the connection at {word!r}")

    while index < len(words):
        kind, word = peek()
        if word == "module":
            name = peek(1)[1]
            index += 2
            if name != top:
                while index < len(words) and peek()[1] != "endmodule":
                    index += 1
                index += 1
                continue
            found = True
            while peek()[1] != ";":
                index += 1
            index += 1
            continue
        if not found:
            index += 1
            continue
        if word == "endmodule":
            break
        if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg", "logic"):
            index += 1
            msb = lsb = None
            if peek()[1] == "[":
                msb, lsb = int(peek(1)[1]), int(peek(3)[1])
                index += 5
            while peek()[1] != ";":
                kind, name = peek()
                if kind in ("name", "escaped") and msb is not None:
                    netlist.ranges[name] = (msb, lsb)
                index += 1
            index += 1
            continue
        if word == "assign":
            index += 1
            left = expression()
            expect("=")
            right = expression()
            expect(";")
            if len(left) != len(right):
                raise ParseError(f"assign of {len(right)} bits to {len(left)}")
            for target, source in zip(left, right):
                if source is None:
                    netlist.constants.add(target)
                else:
                    netlist.aliases[target] = source
            continue
        if kind in ("name", "escaped"):
            cell = word
            index += 1
            if peek()[1] == "#":
                depth = 0
                index += 1
                while True:
                    if peek()[1] == "(":
                        depth += 1
                    elif peek()[1] == ")":
                        depth -= 1
                    index += 1
                    if depth == 0:
                        break
            instance = peek()[1]
            index += 1
            expect("(")
            pins = {}
            while peek()[1] != ")":
                if peek()[1] == ",":
                    index += 1
                    continue
                expect(".")
                pin = peek()[1]
                index += 1
                expect("(")
                pins[pin] = [] if peek()[1] == ")" else expression()
                expect(")")
            expect(")")
            expect(";")
            if instance in netlist.instances:
                raise ParseError(f"instance {instance} appears twice")
            netlist.instances[instance] = (cell, pins)
            continue
        raise ParseError(f"cannot read the statement at {word!r}")
    if not found:
        raise ParseError(f"no module {top}")
    if not netlist.instances:
        raise ParseError(f"module {top} has no instances")
    return netlist


# CONNECTIVITY
def connections(netlist):
    on_net = {}
    for instance, (cell, pins) in netlist.instances.items():
        for pin, nets in pins.items():
            for net in nets:
                if net is not None:
                    on_net.setdefault(netlist.root(net), []).append((instance, pin))
    return on_net


def pin_direction(cells, cell, pin):
    if cell not in cells:
        return None
    return cells[cell]["pins"].get(pin)


def logic_loads(netlist, cells, on_net, net, driver):
    loads = []
    problems = []
    for instance, pin in on_net.get(net, []):
        if (instance, pin) == driver:
            continue
        cell = netlist.instances[instance][0]
        direction = pin_direction(cells, cell, pin)
        if direction is None:
            raise ParseError(f"pin {pin} of {instance} ({cell}) is not in the library")
        if direction != "input":
            problems.append(f"net {net} is also driven by {instance}/{pin}")
        elif not PASSIVE_TYPE.match(cell):
            loads.append((instance, pin))
    if net in netlist.constants:
        problems.append(f"net {net} is also tied to a constant by an assign")
    return loads, problems


# Follows the net through logic to the registers that it reaches, with the pin of each.
def registers_reached(netlist, cells, on_net, net):
    reached = set()
    queue = deque([(net, 0)])
    seen = {net}
    while queue:
        current, depth = queue.popleft()
        for instance, pin in on_net.get(current, []):
            cell, pins = netlist.instances[instance]
            if pin_direction(cells, cell, pin) != "input" or PASSIVE_TYPE.match(cell):
                continue
            if cell not in cells or cells[cell]["sequential"]:
                reached.add((instance, pin))
                continue
            if depth >= MAX_DEPTH:
                continue
            for other, nets in pins.items():
                if pin_direction(cells, cell, other) != "output":
                    continue
                for following in nets:
                    if following is None:
                        continue
                    following = netlist.root(following)
                    if following not in seen:
                        seen.add(following)
                        queue.append((following, depth + 1))
    return reached


# CHECK
def expected_value(grade, base, metal):
    return (grade << 16) | (base << 8) | metal


def check(netlist, cells, value, quiet=False):
    on_net = connections(netlist)
    failures = []
    rows = []
    expected = {TIE_INSTANCE.format(bit=bit) for bit in range(BITS)}
    for instance, (cell, _) in netlist.instances.items():
        if instance.startswith(TIE_SCOPE) and TIE_TYPE.match(cell) and instance not in expected:
            failures.append(f"tie cell {instance} is not one of the {BITS} revision ties")
    for bit in range(BITS):
        level = (value >> bit) & 1
        pin = "HI" if level else "LO"
        other = "LO" if level else "HI"
        name = TIE_INSTANCE.format(bit=bit)
        if name not in netlist.instances:
            failures.append(f"bit {bit}: tie cell {name} is missing")
            continue
        cell, pins = netlist.instances[name]
        if not TIE_TYPE.match(cell):
            failures.append(f"bit {bit}: {name} is a {cell}, not a tie cell")
            continue
        nets = [net for net in pins.get(pin, []) if net is not None]
        if len(nets) != 1:
            failures.append(f"bit {bit}: {name}/{pin} is not connected")
            continue
        net = netlist.root(nets[0])
        loads, problems = logic_loads(netlist, cells, on_net, net, (name, pin))
        failures += [f"bit {bit}: {problem}" for problem in problems]
        if not loads:
            failures.append(f"bit {bit}: net {net} on {name}/{pin} reaches no logic")
        for spare in pins.get(other, []):
            if spare is None:
                continue
            spare = netlist.root(spare)
            spare_loads, spare_problems = logic_loads(netlist, cells, on_net, spare, (name, other))
            failures += [f"bit {bit}: {problem}" for problem in spare_problems]
            if spare_loads:
                failures.append(f"bit {bit}: {name}/{other}, the output for the other value, drives "
                                f"{spare_loads[0][0]}/{spare_loads[0][1]}")
        register = READ_REGISTER.format(bit=bit)
        reached = registers_reached(netlist, cells, on_net, net)
        own = sorted(instance for instance, data_pin in reached
                     if data_pin == "D" and (instance == register or instance.startswith(register + "$")
                                             or instance.startswith(register + "_")))
        if not own:
            names = ", ".join(sorted(f"{instance}/{data_pin}" for instance, data_pin in reached)[:3]) or "none"
            failures.append(f"bit {bit}: net {net} does not reach the D pin of {register} (reaches {names})")
        rows.append((bit, name, pin, net, len(loads), own[0] if own else "-"))
    if not quiet:
        print(f"{'bit':>3}  {'pin':3}  {'loads':>5}  tie cell / net / read register")
        for bit, name, pin, net, count, own in rows:
            print(f"{bit:>3}  {pin:3}  {count:>5}  {name}  {net}  {own}")
    return failures


# SELF-TEST
# Each fault is made in the text of the netlist and read again, and the check must fail on it.
def instance_span(text, name):
    escaped = "\\" + name + " "
    start = text.find(escaped)
    if start < 0:
        start = text.find(" " + name + " ")
        if start < 0:
            raise ParseError(f"self-test: {name} not found in the text")
    end = text.index(";", start)
    return start, end


def swap_outputs(text, name):
    start, end = instance_span(text, name)
    statement = text[start:end].replace(".HI(", ".@@(").replace(".LO(", ".HI(").replace(".@@(", ".LO(")
    return text[:start] + statement + text[end:]


def cut_output(text, name, pin):
    start, end = instance_span(text, name)
    statement = re.sub(r"\." + pin + r"\s*\([^)]*\)", "." + pin + "(self_test_open)", text[start:end])
    return text[:start] + statement + text[end:]


def exchange_nets(text, first, second, pin):
    nets = []
    spans = [instance_span(text, first), instance_span(text, second)]
    for start, end in spans:
        match = re.search(r"\." + pin + r"\s*\(([^)]*)\)", text[start:end])
        if match is None:
            raise ParseError(f"self-test: no {pin} connection to exchange")
        nets.append(match.group(1))
    result = text
    for (start, end), net in sorted(zip(spans, reversed(nets)), reverse=True):
        statement = re.sub(r"\." + pin + r"\s*\([^)]*\)", lambda _: "." + pin + "(" + net + ")", result[start:end])
        result = result[:start] + statement + result[end:]
    return result


def self_test(text, top, cells, value):
    first_low = next(bit for bit in range(BITS) if not (value >> bit) & 1)
    second_low = next(bit for bit in range(first_low + 1, BITS) if not (value >> bit) & 1)
    first_high = next(bit for bit in range(BITS) if (value >> bit) & 1)
    pin_of = {bit: "HI" if (value >> bit) & 1 else "LO" for bit in range(BITS)}
    name = TIE_INSTANCE.format
    faults = [
        (f"bit {first_low} wired to the other output of its tie cell", swap_outputs(text, name(bit=first_low))),
        (f"bit {first_high} wired to the other output of its tie cell", swap_outputs(text, name(bit=first_high))),
        (f"tie cell of bit {first_high} cut from its net",
         cut_output(text, name(bit=first_high), pin_of[first_high])),
        (f"bits {first_low} and {second_low} on each other's tie cells",
         exchange_nets(text, name(bit=first_low), name(bit=second_low), "LO")),
    ]
    status = 0
    for title, faulty in faults:
        failures = check(read_netlist(faulty, top), cells, value, quiet=True)
        if failures:
            print(f"self-test: caught {title}: {failures[0]}")
        else:
            print(f"self-test: MISSED {title}")
            status = 1
    return status


def main():
    parser = argparse.ArgumentParser(
        description="Check that every REVISION bit of a netlist comes from its own tie cell.")
    parser.add_argument("netlist")
    parser.add_argument("--grade", type=int, required=True, help="clk_core rate in MHz (75 or 90)")
    parser.add_argument("--base", type=lambda text: int(text, 0), default=0x14)
    parser.add_argument("--metal", type=lambda text: int(text, 0), default=0x00)
    parser.add_argument("--top", default="cfr")
    parser.add_argument("--liberty", help="cell library for pin directions (default: the kit's slow corner)")
    parser.add_argument("--self-test", action="store_true",
                        help="also check that faults made in the netlist are caught")
    args = parser.parse_args()

    if args.grade not in (75, 90) or not 0 <= args.base <= 0xFF or not 0 <= args.metal <= 0xFF:
        print(f"check_revision_ties: grade {args.grade}, base {args.base:#x} or metal {args.metal:#x} "
              "is not a release 1.4 value")
        sys.exit(2)
    value = expected_value(args.grade, args.base, args.metal)
    liberty = args.liberty
    if liberty is None:
        if not os.environ.get("PDK_ROOT"):
            print("check_revision_ties: PDK_ROOT is not set and no --liberty is given")
            sys.exit(2)
        liberty = str(Path(os.environ["PDK_ROOT"]) / DEFAULT_LIBERTY)
    try:
        cells = read_liberty(liberty)
        text = Path(args.netlist).read_text()
        netlist = read_netlist(text, args.top)
        failures = check(netlist, cells, value)
        status = self_test(text, args.top, cells, value) if args.self_test else 0
    except (ParseError, OSError, ValueError) as error:
        print(f"check_revision_ties: {args.netlist}: {error}")
        sys.exit(2)

    for failure in failures:
        print(f"FAIL {failure}")
    verdict = "PASS" if not failures else "FAIL"
    print(f"REVISION TIES {verdict}: {args.netlist}, expected 0x{value:08X}, {BITS} bits, "
          f"{len(failures)} faults")
    if args.self_test:
        print(f"REVISION TIES SELF-TEST {'PASS' if status == 0 else 'FAIL'}")
    sys.exit(1 if failures or status else 0)


if __name__ == "__main__":
    main()
