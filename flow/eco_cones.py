#!/usr/bin/env python3
import argparse
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

KIT_PREFIX = "sky130_fd_sc_hd__"
CLOCK_PINS = {"CLK", "CLK_N", "clk0", "clk1"}
RESET_PINS = {"RESET_B", "SET_B"}
BUFFER = re.compile(r"buf|bufbuf|clkbuf|dlygate\w+|dlymetal\w+|clkdlybuf\w+")
INVERTER = re.compile(r"inv|clkinv|clkinvlp|bufinv")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", re.S)
DECLARATION = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)\s*;", re.M)


class PlanError(Exception):
    pass


def family(master):
    # Cells of one function differ only in the drive strength after the last underscore.
    return re.sub(r"_\d+$", "", master)


def base_name(name):
    # Synthesis appends the register's inference type after a dollar sign; the RTL name is before it.
    return name.split("$", 1)[0]


def db_name(name):
    # The database keeps the brackets of an escaped Verilog name escaped, and those of a port bit not.
    return name.replace("[", "\\[").replace("]", "\\]")


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


# LEF
def read_pins(paths):
    directions = defaultdict(dict)
    for path in paths:
        text = Path(path).read_text()
        for macro in re.finditer(r"^\s*MACRO (\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            for pin in re.finditer(r"PIN (\S+)(.*?)END\s+\1", macro.group(2), re.S):
                kind = re.search(r"DIRECTION (\w+)", pin.group(2))
                use = re.search(r"USE (\w+)", pin.group(2))
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                directions[macro.group(1)][pin.group(1)] = kind.group(1) if kind else "INPUT"
    return directions


# NETLIST
class Netlist:
    def __init__(self, path, directions):
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/|//[^\n]*", "", text, flags=re.S)
        module = re.search(r"\bmodule\s+\w+\s*\(.*?\)\s*;(.*?)\bendmodule", text, re.S)
        if not module:
            raise PlanError(f"{path}: no module")
        body = module.group(1)
        self.path = path
        self.cells = {}
        self.ports = {}
        self.driver = {}
        for match in DECLARATION.finditer(body):
            direction, msb, lsb, name = match.groups()
            name = net_name(name)
            if msb is None:
                self.ports[name] = direction
            else:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    self.ports[f"{name}[{bit}]"] = direction
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("port", name)
        for match in INSTANCE.finditer(body):
            master, name, connections = match.groups()
            if master in ("module", "input", "output", "wire", "inout", "assign"):
                continue
            name = net_name(name)
            if master not in directions:
                raise PlanError(f"{path}: no LEF pins for {master} ({name})")
            pins = {}
            for pin, value in CONNECTION.findall(connections):
                value = value.strip()
                if not value:
                    continue
                if value.startswith("{"):
                    bits = [net_name(part) for part in re.findall(r"\\\S+|[^\s{},]+", value)]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                else:
                    pins[pin] = net_name(value)
            for pin, net in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    raise PlanError(f"{path}: {master} has no pin {pin} ({name})")
                if direction == "OUTPUT":
                    if net in self.driver:
                        raise PlanError(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
            self.cells[name] = (master, pins)

    def master(self, name):
        return self.cells[name][0]

    def inputs(self, name, directions):
        master, pins = self.cells[name]
        return sorted((pin, net) for pin, net in pins.items() if directions[master].get(pin) != "OUTPUT")

    def outputs(self, name, directions):
        master, pins = self.cells[name]
        return sorted((pin, net) for pin, net in pins.items() if directions[master].get(pin) == "OUTPUT")


def kind_of(master):
    if not master.startswith(KIT_PREFIX):
        return "macro"
    base = master[len(KIT_PREFIX):]
    if re.match(r"(s?e?df|s?dlclkp|dlx|dlr)", base):
        return "sequential"
    if base.startswith("conb"):
        return "tie"
    return "logic"


# Synthesis swaps the inputs of a gate where the function allows, so inputs are compared as sets:
# the pins of one group (A1, A2), and groups of one size and polarity among themselves (the A and
# B groups of a22oi). Mux data pins and the adders' carry are named apart and handled alone.
def canonical(cell, inputs):
    if cell.startswith("mux"):
        return inputs
    groups = defaultdict(list)
    for pin, number in inputs:
        groups["A" if cell.startswith(("fa", "ha")) else re.sub(r"\d", "", pin)].append(number)
    kinds = defaultdict(list)
    for key, numbers in groups.items():
        kinds[(key.endswith("_N"), len(numbers))].append(tuple(sorted(numbers)))
    return tuple((kind, tuple(sorted(members))) for kind, members in sorted(kinds.items()))


# CONE SIGNATURES
# A net's signature names the function that drives it, built from gate families and pins down to
# the leaves: register and macro outputs by their RTL names, ports and constants. Buffers are
# looked through and inverters only flip the polarity, since synthesis builds the reset and enable
# trees to a different depth after any change. Both netlists share one table, so that equal
# numbers mean equal structure.
class Signatures:
    def __init__(self, directions):
        self.directions = directions
        self.table = {}
        self.negation = {}

    def negate(self, number):
        if number not in self.negation:
            inverse = self.intern(("not", number))
            self.negation[number] = inverse
            self.negation[inverse] = number
        return self.negation[number]

    def intern(self, key):
        if key not in self.table:
            self.table[key] = len(self.table)
        return self.table[key]

    def of_netlist(self, netlist):
        result = {}
        for start in list(netlist.driver):
            if start in result:
                continue
            stack = [start]
            while stack:
                net = stack[-1]
                if net in result:
                    stack.pop()
                    continue
                owner, pin = netlist.driver[net]
                if owner == "port":
                    result[net] = self.intern(("port", pin))
                    stack.pop()
                    continue
                master = netlist.master(owner)
                kind = kind_of(master)
                if kind in ("sequential", "macro"):
                    result[net] = self.intern(("q", base_name(owner), pin))
                    stack.pop()
                    continue
                if kind == "tie":
                    result[net] = self.intern(("const", pin))
                    stack.pop()
                    continue
                pending = [n for _, n in netlist.inputs(owner, self.directions)
                           if n not in result and n in netlist.driver]
                if pending:
                    if len(stack) > 200000:
                        raise PlanError(f"{netlist.path}: a combinational loop through {owner}")
                    stack.extend(pending)
                    continue
                inputs = tuple((p, result.get(n, self.intern(("undriven", n))))
                               for p, n in netlist.inputs(owner, self.directions))
                cell = family(master)[len(KIT_PREFIX):]
                if BUFFER.fullmatch(cell):
                    result[net] = inputs[0][1]
                elif INVERTER.fullmatch(cell):
                    result[net] = self.negate(inputs[0][1])
                else:
                    result[net] = self.intern(("gate", cell, pin, canonical(cell, inputs)))
                stack.pop()
        return result


# FUNCTION BY RANDOM PATTERNS
# Both netlists are simulated with the same random words at every leaf of one name. A register
# whose next state then differs has another function; equal words are no proof, which the
# equivalence checks after the layout give.
PATTERN_BITS = 1024


def read_functions(path):
    functions = defaultdict(dict)
    cell = pin = None
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
        if match:
            cell, pin = match.group(1), None
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
        if match and cell and pin:
            if not re.fullmatch(r"[()!&| A-Za-z0-9_]*", match.group(1)):
                raise PlanError(f"{path}: cannot read the function of {cell}/{pin}: {match.group(1)}")
            expression = re.sub(r"\b([A-Za-z_]\w*)\b", r'value["\1"]', match.group(1)).replace("!", "~")
            functions[cell][pin] = eval(f"lambda value, mask: ({expression}) & mask")
    return functions


def simulate(netlist, directions, functions, leaf_words):
    mask = (1 << PATTERN_BITS) - 1
    words = {}
    for start in list(netlist.driver):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in words:
                stack.pop()
                continue
            owner, pin = netlist.driver[net]
            if owner == "port":
                words[net] = leaf_words(("port", pin))
                stack.pop()
                continue
            master = netlist.master(owner)
            kind = kind_of(master)
            if kind in ("sequential", "macro"):
                words[net] = leaf_words(("q", base_name(owner), pin))
                stack.pop()
                continue
            if kind == "tie":
                words[net] = mask if pin == "HI" else 0
                stack.pop()
                continue
            inputs = netlist.inputs(owner, directions)
            pending = [n for _, n in inputs if n not in words and n in netlist.driver]
            if pending:
                stack.extend(pending)
                continue
            function = functions.get(master, {}).get(pin)
            if function is None:
                raise PlanError(f"no function for {master}/{pin}")
            values = {p: words.get(n, 0) for p, n in inputs}
            words[net] = function(values, mask)
            stack.pop()
    return words


# ENDPOINTS
# An endpoint is an input of a register, clock gate or macro other than its clock, or an output
# port.
def endpoints(netlist, directions):
    result = {}
    for name, (master, pins) in netlist.cells.items():
        if kind_of(master) not in ("sequential", "macro"):
            continue
        for pin, net in pins.items():
            if directions[master].get(pin) == "OUTPUT" or pin in CLOCK_PINS:
                continue
            result[(base_name(name), pin)] = net
    for name, direction in netlist.ports.items():
        if direction == "output":
            result[("port", name)] = name
    return result


# BUFFER TREES
# Layout buffered the long nets to the macro pins with chains and trees of buffers and inverters.
# Where such a tree serves only pins that take one new reference, in one polarity, the new net
# drives the input of the highest repeater of the tree, and the repeaters below it stay. The
# gates above it are left dead and swept. Where that input has the other polarity, the net
# drives it through a new inverter, unless the net one repeater lower has the pins' own.
def load_map(netlist, directions):
    # The input pins on each net, antenna diodes left out, and the output ports.
    loads = defaultdict(list)
    for name, (master, pins) in netlist.cells.items():
        for pin, net in pins.items():
            if directions[master].get(pin) != "OUTPUT" and "__diode_" not in master:
                loads[net].append((name, pin))
    for name, direction in netlist.ports.items():
        if direction == "output":
            loads[name].append(("port", name))
    return loads


def reused_trees(routed, directions, replacements):
    loads = load_map(routed, directions)
    wanted = {(instance, pin): ref for instance, pin, ref in replacements}

    def repeater(name):
        # True for an inverter, False for a buffer, None for any other cell.
        if name == "port" or kind_of(routed.master(name)) != "logic":
            return None
        cell = family(routed.master(name))[len(KIT_PREFIX):]
        if BUFFER.fullmatch(cell):
            return False
        if INVERTER.fullmatch(cell):
            return True
        return None

    leaves_of = {}

    def leaves(net):
        # The replaced pins that the net reaches through repeaters, each with the parity of its
        # path, or None where the net reaches anything else.
        if net in leaves_of:
            return leaves_of[net]
        found = []
        for name, pin in loads[net]:
            if (name, pin) in wanted:
                found.append((name, pin, False))
                continue
            inverting = repeater(name)
            outputs = routed.outputs(name, directions) if inverting is not None else []
            below = leaves(outputs[0][1]) if len(outputs) == 1 else None
            if below is None:
                found = None
                break
            found.extend((leaf, leaf_pin, parity != inverting) for leaf, leaf_pin, parity in below)
        leaves_of[net] = found
        return found

    def parity_of(net, ref):
        # The one parity of the net's paths to its pins, where they all take the reference.
        found = leaves(net)
        if not found or any(wanted[(leaf, pin)] != ref for leaf, pin, _ in found):
            return None
        parities = {parity for _, _, parity in found}
        return parities.pop() if len(parities) == 1 else None

    cuts = []
    done = set()
    for instance, pin, ref in replacements:
        if (instance, pin) in done:
            continue
        net = routed.cells[instance][1].get(pin)
        candidates = []
        while net is not None and parity_of(net, ref) is not None:
            parity = parity_of(net, ref)
            candidates.append(([(name, load_pin) for name, load_pin in loads[net]], parity, net))
            owner, _ = routed.driver.get(net, ("port", None))
            inverting = repeater(owner)
            if inverting is None:
                break
            candidates.append(([(owner, routed.inputs(owner, directions)[0][0])], parity != inverting, net))
            net = routed.inputs(owner, directions)[0][1]
        if not candidates:
            cuts.append(([(instance, pin)], False, ref))
            done.add((instance, pin))
            continue
        pins, parity, net = candidates[-1]
        if parity and len(candidates) > 1 and not candidates[-2][1]:
            pins, parity, net = candidates[-2]
        done.update((leaf, leaf_pin) for leaf, leaf_pin, _ in leaves(net))
        cuts.append((pins, parity, ref))
    return cuts


# A list line names a register, or a macro input pin as INSTANCE/PIN. A star is the only
# wildcard, since names hold brackets.
def read_list(path):
    groups = []
    reason = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line:
            continue
        if line.startswith("#"):
            reason = line.lstrip("#").strip()
            groups.append((reason, []))
            continue
        if reason is None:
            raise PlanError(f"{path}:{number}: a register before the first reason line")
        groups[-1][1].append(line)
    return groups


# PLAN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--registers", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--merge-free-gates", action="store_true",
                        help="let a new register join a leaf of any always-enabled gate of its clock")
    parser.add_argument("--near-sources", action="store_true",
                        help="list the nets of the same function that a pin may take instead, for placement")
    parser.add_argument("--reuse-trees", action="store_true",
                        help="replace a pin's input above the buffer tree that serves it alone")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions = read_pins(args.lef)
    release = Netlist(args.release, directions)
    eco = Netlist(args.eco, directions)
    routed = Netlist(args.routed, directions)
    signatures = Signatures(directions)
    release_signature = signatures.of_netlist(release)
    eco_signature = signatures.of_netlist(eco)

    # REGISTERS OF BOTH NETLISTS
    def registers(netlist):
        return {base_name(name): name for name, (master, _) in netlist.cells.items()
                if kind_of(master) in ("sequential", "macro")}

    release_registers = registers(release)
    eco_registers = registers(eco)
    routed_registers = registers(routed)
    new = sorted(set(eco_registers) - set(release_registers))
    removed = sorted(set(release_registers) - set(eco_registers))

    # DIFFERENCES
    functions = read_functions(args.liberty)

    def leaf_words(key):
        return random.Random(repr(key)).getrandbits(PATTERN_BITS)

    release_words = simulate(release, directions, functions, leaf_words)
    eco_words = simulate(eco, directions, functions, leaf_words)
    release_ends = endpoints(release, directions)
    eco_ends = endpoints(eco, directions)
    differing = defaultdict(list)
    function_differs = set()
    pin_function_differs = defaultdict(set)
    for key, net in eco_ends.items():
        owner, pin = key
        if owner in new:
            continue
        if key not in release_ends:
            differing[owner].append(f"{pin} is new")
            function_differs.add(owner)
            pin_function_differs[owner].add(pin)
        elif eco_signature.get(net) != release_signature.get(release_ends[key]):
            if eco_words.get(net, 0) != release_words.get(release_ends[key], 0):
                differing[owner].append(f"{pin} differs in function")
                function_differs.add(owner)
                pin_function_differs[owner].add(pin)
            else:
                differing[owner].append(f"{pin} differs in structure")
    for key in release_ends:
        if key not in eco_ends and key[0] not in removed:
            differing[key[0]].append(f"{key[1]} is gone")
            function_differs.add(key[0])
            pin_function_differs[key[0]].add(key[1])
    retyped = sorted(name for name in set(eco_registers) & set(release_registers)
                     if family(eco.master(eco_registers[name])) != family(release.master(release_registers[name])))

    # LISTED REGISTERS AND MACRO PINS
    # A listed macro has only its listed pins replaced, and any other pin of another function is a
    # fault. A listed register has every pin replaced whose cone differs.
    def wildcard(pattern):
        return re.compile(".*".join(re.escape(part) for part in pattern.split("*")))

    listed = {}
    listed_pins = defaultdict(set)
    faults = []
    for reason, patterns in read_list(args.registers):
        for pattern in patterns:
            instance_pattern, _, pin_pattern = pattern.partition("/")
            regex = wildcard(instance_pattern)
            matches = [name for name in sorted(set(eco_registers) | set(release_registers))
                       if regex.fullmatch(name)]
            if not matches:
                faults.append(f"listed register {pattern} is in neither netlist")
            for name in matches:
                listed[name] = reason
                if not pin_pattern:
                    continue
                if name not in eco_registers or kind_of(eco.master(eco_registers[name])) != "macro":
                    faults.append(f"listed pin {pattern} names {name}, which is no macro of the ECO netlist")
                    continue
                pins = [pin for owner, pin in eco_ends if owner == name and wildcard(pin_pattern).fullmatch(pin)]
                if not pins:
                    faults.append(f"listed pin {pattern} matches no input of {name}")
                listed_pins[name].update(pins)
    for name in new:
        if name not in listed:
            faults.append(f"new register {name} is not listed")
    # A register of another type is replaced whole: the new flop takes the old one's clock, scan
    # and output nets, and its data pins take the new cones.
    for name in retyped:
        old_master = release.master(release_registers[name])
        new_master = eco.master(eco_registers[name])
        if name not in listed:
            faults.append(f"register {name} changes type from {old_master} to {new_master} but is not listed")
        elif kind_of(new_master) != "sequential" or "dlclkp" in new_master or name not in routed_registers:
            faults.append(f"register {name} changes type from {old_master} to {new_master}, "
                          f"which the patch cannot follow")
    for name in removed:
        faults.append(f"register {name} is gone from the ECO netlist, which the patch cannot follow")
    for name in listed:
        if name in eco_registers and name not in routed_registers and name not in new:
            faults.append(f"listed register {name} is not in the routed database")
    unlisted = sorted(name for name in function_differs if name not in listed)
    for name in unlisted:
        faults.append(f"register {name} changes function ({', '.join(differing[name])}) but is not listed")
    for name, pins in sorted(listed_pins.items()):
        for pin in sorted(pin_function_differs[name] - pins):
            faults.append(f"pin {name}/{pin} changes function but is not listed")
    restructured = sorted(name for name in differing if name not in function_differs and name not in listed)
    unchanged = sorted(name for name in listed if name not in new and name not in function_differs)

    # COPIES
    # Every listed endpoint gets the ECO netlist's cone. A gate whose output has the signature of
    # a net of the routed netlist is not copied: that net is used. The signature is taken in the
    # routed netlist itself, since layout repair rebuilt some logic under the old gate names
    # (_26933_ of the release drives local_address[0], no longer its complement).
    routed_signature = signatures.of_netlist(routed)
    release_by_signature = {}
    for net, number in routed_signature.items():
        owner, pin = routed.driver[net]
        if owner == "port" or kind_of(routed.master(owner)) != "logic":
            continue
        release_by_signature.setdefault(number, (owner, pin))

    plan = []
    copied = {}
    net_refs = {}
    cone_cells = set()
    reused = set()

    def cone_of(net):
        stack = [net]
        while stack:
            current = stack.pop()
            owner, _ = eco.driver.get(current, ("port", None))
            if owner == "port" or owner in cone_cells or kind_of(eco.master(owner)) != "logic":
                continue
            cone_cells.add(owner)
            stack.extend(n for _, n in eco.inputs(owner, directions))

    def reference(net):
        # What a pin of the patch connects to in the database.
        if net in net_refs:
            return net_refs[net]
        if net not in eco.driver:
            raise PlanError(f"{args.eco}: net {net} has no driver")
        owner, pin = eco.driver[net]
        if owner == "port":
            ref = f"port {pin}"
        else:
            master = eco.master(owner)
            kind = kind_of(master)
            if kind in ("sequential", "macro"):
                name = base_name(owner)
                if "dlclkp" in master:
                    raise PlanError(f"a listed cone reads the gated clock of {owner}")
                ref = f"pin {db_name(routed_registers.get(name, eco_registers[name]))} {pin}"
            elif kind == "tie":
                ref = f"const {1 if pin == 'HI' else 0}"
            elif eco_signature[net] in release_by_signature:
                gate, gate_pin = release_by_signature[eco_signature[net]]
                reused.add(gate)
                ref = f"pin {db_name(gate)} {gate_pin}"
            else:
                ref = copy(owner, net)
        net_refs[net] = ref
        return ref

    def copy(owner, net):
        if owner not in copied:
            name = args.prefix + re.sub(r"\W", "_", owner).strip("_")
            copied[owner] = name
            plan.append(f"cell {name} {eco.master(owner)}")
            for pin, output in eco.outputs(owner, directions):
                copy_net = args.prefix + re.sub(r"\W", "_", output).strip("_")
                net_refs[output] = f"net {copy_net}"
                plan.append(f"net {copy_net} {name} {pin}")
            for pin, source in eco.inputs(owner, directions):
                plan.append(f"connect {name} {pin} {reference(source)}")
        return net_refs[net]

    # CLOCK CLASSES
    # A clock gate whose enable is tied to 1 passes its clock in every mode, so with
    # --merge-free-gates the registers behind every such gate on one clock form one class, and a
    # new register may join the nearest leaf of any of them. Sign-off's equivalence checks prove
    # a gate as an enable, so the clock of such a register is the same.
    free_gates = {}
    if args.merge_free_gates:
        tied = signatures.intern(("const", "HI"))
        for name, (master, pins) in eco.cells.items():
            if "dlclkp" in master and eco_signature.get(pins.get("GATE")) == tied:
                free_gates[eco_signature[pins["GCLK"]]] = ("free gate", eco_signature[pins["CLK"]],
                                                           eco_signature.get(pins.get("SCE")))

    def clock_class(signature):
        return free_gates.get(signature, signature)

    # New registers come first, so that cones may read them. A retyped register keeps the output
    # nets of the one that it replaces.
    classes = {}
    retyped_listed = [name for name in retyped if name in listed and name in routed_registers]
    for name in new:
        instance = eco_registers[name]
        master, pins = eco.cells[instance]
        plan.append(f"register {db_name(instance)} {master}")
        for pin, output in eco.outputs(instance, directions):
            net_refs[output] = f"net {db_name(output)}"
            plan.append(f"net {db_name(output)} {db_name(instance)} {pin}")
    for name in retyped_listed:
        instance = eco_registers[name]
        plan.append(f"retype {db_name(instance)} {eco.master(instance)} {db_name(routed_registers[name])}")
        for pin, output in eco.outputs(instance, directions):
            net_refs[output] = f"pin {db_name(instance)} {pin}"
    for name in new:
        instance = eco_registers[name]
        master, pins = eco.cells[instance]
        for pin, net in sorted(pins.items()):
            if directions[master].get(pin) == "OUTPUT":
                continue
            if pin in CLOCK_PINS or pin in RESET_PINS:
                # The clock and reset join the nets of a register that shares them, chosen by place.
                key = (pin, clock_class(eco_signature[net]))
                if key not in classes:
                    members = sorted(routed_registers[base_name(other)] for other, (m, p) in eco.cells.items()
                                     if kind_of(m) == "sequential" and p.get(pin) is not None
                                     and clock_class(eco_signature.get(p[pin])) == key[1]
                                     and base_name(other) in routed_registers and base_name(other) not in new)
                    if not members:
                        raise PlanError(f"no register of the database shares the {pin} net of {instance}")
                    classes[key] = (f"{pin.lower()}{len(classes)}", members)
                plan.append(f"shared {db_name(instance)} {pin} {classes[key][0]}")
                continue
            cone_of(net)
            plan.append(f"connect {db_name(instance)} {pin} {reference(net)}")
    for name in retyped_listed:
        instance = eco_registers[name]
        master, pins = eco.cells[instance]
        for pin, net in sorted(pins.items()):
            if directions[master].get(pin) == "OUTPUT" or pin in CLOCK_PINS:
                continue
            if pin in RESET_PINS:
                faults.append(f"the retyped register {instance} has a reset, which the patch cannot follow")
                continue
            cone_of(net)
            plan.append(f"connect {db_name(instance)} {pin} {reference(net)}")
    replacements = []
    for name in sorted(listed):
        if name in new or name in retyped_listed or name not in differing:
            continue
        instance = eco_registers.get(name)
        if instance is None:
            continue
        master, pins = eco.cells[instance]
        for pin, net in sorted(pins.items()):
            key = (name, pin)
            if directions[master].get(pin) == "OUTPUT" or pin in CLOCK_PINS:
                continue
            if name in listed_pins and pin not in listed_pins[name]:
                continue
            if eco_signature.get(net) == release_signature.get(release_ends.get(key)):
                continue
            if pin in RESET_PINS:
                faults.append(f"the reset of {instance} changes, which the patch cannot follow")
                continue
            cone_of(net)
            replacements.append((routed_registers[name], pin, reference(net)))
    if args.reuse_trees:
        cuts = reused_trees(routed, directions, replacements)
    else:
        cuts = [([(instance, pin)], False, ref) for instance, pin, ref in replacements]
    tree_inverters = 0
    for pins, inverted, ref in cuts:
        if inverted:
            tree_inverters += 1
            name = f"{args.prefix}tree_inverter_{tree_inverters}"
            plan.append(f"inverter {name} {KIT_PREFIX}inv_2")
            plan.append(f"net {name}_y {name} Y")
            plan.append(f"connect {name} A {ref}")
            ref = f"net {name}_y"
        for instance, pin in pins:
            plan.append(f"replace {db_name(instance)} {pin} {ref}")

    # NEAR SOURCES
    # A pin that reads a net of the routed design may read any net of the same function, such as
    # a buffered copy of it. Placement takes the one whose driver is nearest. Reset trees are left
    # out: a load deep in one would see the reset's fall late, and the late reset flag must see it
    # first.
    if args.near_sources:
        pending = [net for _, pins in routed.cells.values() for pin, net in pins.items() if pin in RESET_PINS]
        reset_nets = set()
        while pending:
            net = pending.pop()
            if net in reset_nets:
                continue
            reset_nets.add(net)
            owner, _ = routed.driver.get(net, ("port", None))
            if owner != "port" and kind_of(routed.master(owner)) == "logic":
                pending.extend(source for _, source in routed.inputs(owner, directions))
        resets = {routed_signature[net] for net in reset_nets if net in routed_signature}
        routed_loads = load_map(routed, directions)

        # A repeater below a replaced pin carries the new function, so it is no copy of the old.
        downstream = set()
        pending = [line.split()[1].replace("\\", "") for line in plan if line.startswith("replace ")]
        while pending:
            name = pending.pop()
            if name in downstream or name not in routed.cells:
                continue
            downstream.add(name)
            cell = family(routed.master(name))[len(KIT_PREFIX):]
            if kind_of(routed.master(name)) == "logic" and (BUFFER.fullmatch(cell) or INVERTER.fullmatch(cell)):
                for _, net in routed.outputs(name, directions):
                    pending.extend(owner for owner, _ in routed_loads[net])
        copies = defaultdict(list)
        output_net = {}
        for net, (owner, pin) in routed.driver.items():
            if owner != "port" and kind_of(routed.master(owner)) in ("logic", "sequential"):
                copies[routed_signature[net]].append((owner, pin))
                output_net[(owner, pin)] = net
        for line in list(plan):
            words = line.split()
            if words[0] not in ("connect", "replace") or words[3] != "pin":
                continue
            driver = (words[4].replace("\\", ""), words[5])
            if driver not in output_net:
                continue
            number = routed_signature[output_net[driver]]
            same = sorted(source for source in copies[number] if source[0] not in downstream)
            if len(same) > 1 and number not in resets:
                plan.append(f"source {words[1]} {words[2]} "
                            + " ".join(f"{db_name(owner)} {pin}" for owner, pin in same))
    for key, (label, members) in sorted(classes.items(), key=lambda item: item[1][0]):
        plan.append(f"class {label} {key[0]} " + " ".join(db_name(member) for member in members))

    # REPORT
    lines = [f"release netlist {args.release}: {len(release.cells)} cells, {len(release_registers)} registers and macros",
             f"ECO netlist {args.eco}: {len(eco.cells)} cells, {len(eco_registers)} registers and macros",
             f"new registers: {len(new)}",
             f"registers whose next state {PATTERN_BITS} random patterns show to differ: {len(function_differs)}",
             f"registers whose cone differs in structure, with no difference in those patterns: "
             f"{len(differing) - len(function_differs)}",
             f"listed registers: {len(listed)}"]
    if retyped_listed or listed_pins:
        lines += [f"registers replaced for a change of type: {len(retyped_listed)}",
                  f"listed macro pins: {sum(len(pins) for pins in listed_pins.values())}"]
    lines += [f"synthesized cone count: {len(cone_cells)} cells in the cones of the listed registers",
              f"copied gates: {len(copied)}",
              f"gates of the routed design reused: {len(reused)}",
              f"clock and reset classes: {len(classes)}"]
    if args.reuse_trees:
        replaced = {(instance, pin) for instance, pin, _ in replacements}
        reused_cuts = sum(1 for pins, _, _ in cuts if len(pins) > 1 or pins[0] not in replaced)
        lines += [f"buffer trees reused: {reused_cuts}",
                  f"inverters added at reused trees: {tree_inverters}"]
    for name in new:
        lines.append(f"new {eco_registers[name]} {eco.master(eco_registers[name])}: {listed.get(name, 'not listed')}")
    for name in sorted(function_differs):
        lines.append(f"changed {name} ({', '.join(differing[name])}): {listed.get(name, 'NOT LISTED')}")
    for name in unchanged:
        lines.append(f"listed, no difference in the random patterns {name} "
                     f"({', '.join(differing.get(name, ['same structure']))})")
    # Restructured cones keep the release's gates; they are counted by register group.
    groups = defaultdict(int)
    for name in restructured:
        groups[re.sub(r"\[\d+\]", "[*]", name)] += 1
    for group, count in sorted(groups.items()):
        lines.append(f"restructured, left as in the release: {count} x {group}")
    for fault in faults:
        lines.append(f"FAIL {fault}")
    lines.append(f"eco_cones: {len(faults)} faults, {len(unlisted)} registers of another function not listed, "
                 f"{len(restructured)} restructured ones left as in the release")
    Path(args.report).write_text("\n".join(lines) + "\n")
    Path(args.plan).write_text("\n".join(plan) + "\n")
    print("\n".join(line for line in lines if not line.startswith(("restructured", "new ", "changed", "listed,"))))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    try:
        main()
    except PlanError as error:
        sys.exit(f"eco_cones: {error}")
