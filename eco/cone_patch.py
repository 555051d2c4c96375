#!/usr/bin/env python3
"""Functional patch of the routed database from two synthesized netlists.

We compare the synthesized netlist of the released RTL with that of the
patched RTL, sink by sink: every input pin of a register, latch, clock gate,
macro or pad, and every output port. Every net is simulated over 32,768
random settings of the registers and inputs, and a sink whose values differ
is changed. The changed cones of the patched netlist are then written as a
Tcl script of plain netlist edits for the routed database: a gate is copied
only where no net of the routed netlist carries the same values, so logic
that the patch leaves alone is shared. Before the script is written, the
routed netlist with the edits is simulated against the patched netlist, and
any difference stops it. The cone of every changed sink is then proved
against the patched netlist with ABC. A counterexample becomes one more
pattern and the edits are made again, since simulation can take a routed
net as equal to a new one (run 019: a comparator against the first-window
limit). Sign-off's equivalence check proves the whole result.
"""

import argparse
import collections
import functools
import hashlib
import operator
import random
import os
import re
import subprocess
import sys
import tempfile

SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl[lh]|s?lgcp|sighold)|^sg13g2_IOPad|^RM_")
BUFFER = re.compile(r"^sg13g2_buf_\d+$")
TIE = {"sg13g2_tiehi": "1", "sg13g2_tielo": "0"}

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bhdBHD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


class Netlist:
    """One flat module: instances, their pin nets and the ports."""

    def __init__(self, path, directions):
        self.path = path
        self.cells = {}
        self.pins = {}
        self.inputs = []
        self.outputs = []
        self.widths = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.read(path)
        self.link(directions)

    def read(self, path):
        text = open(path).read()
        module = re.search(r"\bmodule\b(.*?)\bendmodule\b", text, re.S)
        if not module:
            raise SystemExit("cone_patch: no module in %s" % path)
        for statement in module.group(1).split(";")[1:]:
            tokens = self.tokens(statement)
            if not tokens:
                continue
            head = tokens[0]
            if head in ("input", "output", "wire", "inout"):
                self.declare(head, tokens[1:])
            elif head == "assign":
                raise SystemExit("cone_patch: assign statements are not handled (%s)" % path)
            else:
                self.instance(tokens)

    @staticmethod
    def tokens(statement):
        statement = re.sub(r"\(\*.*?\*\)", " ", statement, flags=re.S)
        out = []
        for escaped, plain, sized, number, mark in TOKEN.findall(statement):
            out.append(escaped or plain or sized or number or mark)
        return out

    def declare(self, kind, tokens):
        width = None
        if tokens[0] == "[":
            high, low = int(tokens[1]), int(tokens[3])
            width = (high, low)
            tokens = tokens[5:]
        for name in (token for token in tokens if token != ","):
            self.widths[name] = width
            bits = self.expand(name)
            if kind == "input":
                self.inputs.extend(bits)
            elif kind == "output":
                self.outputs.extend(bits)

    def expand(self, name):
        width = self.widths.get(name)
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]

    def expression(self, tokens):
        """Bits of a pin expression, most significant first."""
        bits = []
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in ("{", "}", ","):
                index += 1
            elif "'" in token:
                size, value = token.split("'")
                base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
                number = int(value[1:].replace("_", ""), base)
                bits.extend("1'b%d" % ((number >> bit) & 1) for bit in range(int(size) - 1, -1, -1))
                index += 1
            elif index + 3 < len(tokens) and tokens[index + 1] == "[" and tokens[index + 3] == "]":
                bits.append("%s[%s]" % (token, tokens[index + 2]))
                index += 4
            else:
                bits.extend(self.expand(token))
                index += 1
        return bits

    def instance(self, tokens):
        cell, name = tokens[0], tokens[1]
        if tokens[2] != "(":
            raise SystemExit("cone_patch: unparsed statement at %s %s in %s" % (cell, name, self.path))
        self.cells[name] = cell
        pins = {}
        index = 3
        while index < len(tokens):
            if tokens[index] == ".":
                pin = tokens[index + 1]
                depth = 0
                start = index + 3
                end = start
                while True:
                    if tokens[end] == "(":
                        depth += 1
                    elif tokens[end] == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    end += 1
                pins[pin] = self.expression(tokens[start:end])
                index = end + 1
            else:
                index += 1
        self.pins[name] = pins

    def link(self, directions):
        for name in self.inputs:
            self.driver[name] = ("port", name)
        for name, pins in self.pins.items():
            cell = self.cells[name]
            if cell not in directions:
                raise SystemExit("cone_patch: no Liberty cell %s (instance %s)" % (cell, name))
            for pin, bits in pins.items():
                if pin not in directions[cell]:
                    raise SystemExit("cone_patch: no pin %s on %s" % (pin, cell))
                output = directions[cell][pin] == "output"
                for position, net in enumerate(bits):
                    key = (name, pin, position if len(bits) > 1 else None)
                    if output:
                        self.driver[net] = key
                    else:
                        self.loads[net].append(key)

    def sequential(self, name):
        return bool(SEQUENTIAL.match(self.cells[name]))

    def edited(self, operations, directions):
        """A copy with the netlist edits applied: ("make", instance, cell),
        ("connect", net, instance, pin) and ("disconnect", net, instance, pin)."""
        copy = Netlist.__new__(Netlist)
        copy.path = self.path + " (edited)"
        copy.cells = dict(self.cells)
        copy.pins = dict(self.pins)
        copy.inputs = list(self.inputs)
        copy.outputs = list(self.outputs)
        copy.widths = dict(self.widths)
        copy.driver = {}
        copy.loads = collections.defaultdict(list)
        touched = set()
        for operation in operations:
            if operation[0] == "make":
                copy.cells[operation[1]] = operation[2]
                copy.pins[operation[1]] = {}
                touched.add(operation[1])
                continue
            kind, net, instance, pin = operation
            if instance not in touched:
                copy.pins[instance] = {key: list(bits) for key, bits in copy.pins[instance].items()}
                touched.add(instance)
            if kind == "connect":
                copy.pins[instance][pin] = [net]
            else:
                if copy.pins[instance].get(pin) != [net]:
                    raise SystemExit("cone_patch: %s/%s is not on %s" % (instance, pin, net))
                del copy.pins[instance][pin]
        copy.link(directions)
        return copy

    def sinks(self):
        """Input pins of registers, latches, clock gates, macros and pads,
        and output ports, each with its net."""
        for name, pins in self.pins.items():
            if not self.sequential(name):
                continue
            cell = self.cells[name]
            for pin, bits in pins.items():
                if DIRECTIONS[cell][pin] == "output":
                    continue
                for position, net in enumerate(bits):
                    yield (name, pin, position if len(bits) > 1 else None), net
        for port in self.outputs:
            yield ("port", port, None), port


PATTERNS = 32768
CONSTANT = "constant 0"
HOLD = {}
COUNTEREXAMPLES = []   # leaf seed -> 0 or 1, one pattern each, from the proof
NETLISTS = {}
ROUNDS = 8
MASK = (1 << PATTERNS) - 1


class Values:
    """Values of every net over PATTERNS random settings of the leaves
    (register, latch, clock gate, macro and pad outputs, input ports),
    buffers looked through. Two nets with equal values are taken as the same
    function. Sign-off's equivalence check later proves the patched netlist
    against the patched RTL, so a false match cannot pass unseen."""

    def __init__(self, netlist, functions, alias=None, overrides=None):
        self.netlist = netlist
        self.functions = functions
        self.alias = alias or {}
        self.overrides = dict(HOLD)
        self.overrides.update(overrides or {})
        self.memo = {}

    def through(self, net):
        """The net behind any buffers."""
        netlist = self.netlist
        while True:
            driver = netlist.driver.get(net)
            if driver is None or driver[0] == "port":
                return net
            cell = netlist.cells[driver[0]]
            if BUFFER.match(cell):
                net = netlist.pins[driver[0]]["A"][0]
            elif cell == "sg13g2_IOPadIn" and driver[1] == "p2c":
                net = netlist.pins[driver[0]]["pad"][0]
            else:
                return net

    def __call__(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            pending = [child for child in self.children(top) if child not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            self.memo[top] = self.make(top)
            stack.pop()
        return self.memo[net]

    def gate(self, net):
        """The combinational gate behind a net, or None for a leaf."""
        netlist = self.netlist
        net = self.through(net)
        if net in self.overrides:
            return None
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "port" or net.startswith("1'b"):
            return None
        name = driver[0]
        if netlist.sequential(name):
            return None
        return driver

    def children(self, net):
        driver = self.gate(net)
        if driver is None:
            return []
        name = driver[0]
        cell = self.netlist.cells[name]
        return [self.netlist.pins[name][pin][0] for pin in sorted(self.netlist.pins[name])
                if DIRECTIONS[cell][pin] != "output"]

    def leaf(self, net):
        """("value", bits) for a constant or held net, ("seed", text) for a
        leaf, or None for a gate's output."""
        netlist = self.netlist
        net = self.through(net)
        if net in self.overrides:
            return ("value", self.overrides[net])
        if net.startswith("1'b"):
            return ("value", MASK if net.endswith("1") else 0)
        driver = netlist.driver.get(net)
        if driver is None:
            return ("value", 0)
        if driver[0] == "port":
            return ("seed", repr(driver))
        if netlist.sequential(driver[0]):
            name, pin, position = driver
            key = self.alias.get(name, name)
            if key == CONSTANT:
                return ("value", 0 if pin == "Q" else MASK)
            return ("seed", repr((key, pin, position)))
        return None

    def make(self, net):
        netlist = self.netlist
        net = self.through(net)
        leaf = self.leaf(net)
        if leaf is not None:
            kind, value = leaf
            return value if kind == "value" else random_bits(value)
        driver = netlist.driver.get(net)
        name, pin, position = driver
        cell = netlist.cells[name]
        inputs = {p: self(netlist.pins[name][p][0]) for p in netlist.pins[name] if DIRECTIONS[cell][p] != "output"}
        return evaluate(self.functions[cell][pin], inputs)


def random_bits(seed):
    """A leaf's values: a quarter of the patterns uniform, a quarter mostly 0,
    a quarter mostly 1 and a quarter almost always 0. Uniform values alone
    hardly ever make a long carry or a zero test come true; a copy with
    uniform patterns only took a wrong net as equal in run 017."""
    source = random.Random(hashlib.sha1(seed.encode()).digest())
    quarter = PATTERNS // 4

    def word(count, kind):
        return functools.reduce(kind, (source.getrandbits(quarter) for index in range(count)))

    uniform = source.getrandbits(quarter)
    sparse = word(4, operator.and_)
    dense = word(4, operator.or_)
    sparser = word(6, operator.and_)
    value = uniform | (sparse << quarter) | (dense << 2 * quarter) | (sparser << 3 * quarter)
    for index, pattern in enumerate(COUNTEREXAMPLES):
        if seed in pattern:
            value = value | (1 << index) if pattern[seed] else value & ~(1 << index)
    return value


@functools.lru_cache(maxsize=None)
def compiled(function):
    """A Liberty function as Python over a dict of pin values, made once."""
    if function.strip() in ("0", "1"):
        return compile("MASK" if function.strip() == "1" else "0", function, "eval")
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: "inputs[%r]" % match.group(1), text)
    return compile(text, function, "eval")


def evaluate(function, inputs):
    """A Liberty function over bit-parallel values."""
    return eval(compiled(function), {"inputs": inputs, "MASK": MASK}) & MASK


def liberty_directions(paths):
    directions = collections.defaultdict(dict)
    functions = collections.defaultdict(dict)
    for path in paths:
        cell = None
        pin = None
        for line in open(path):
            match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                directions[cell]
                continue
            match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if match and cell:
                pin = match.group(2)
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if match and cell and pin and pin not in directions[cell]:
                directions[cell][pin] = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin and pin not in functions[cell]:
                functions[cell][pin] = match.group(1)
    if not directions:
        raise SystemExit("cone_patch: no Liberty cells read")
    return directions, functions


def cut_bits(netlist, old_name, new_name):
    """Bit pairs of two signals of the patched netlist."""
    nets = set(netlist.driver) | set(netlist.loads)

    def bits(name):
        found = {}
        for net in nets:
            match = re.match(re.escape(name) + r"(\[(\d+)\])?$", net)
            if match:
                found[int(match.group(2)) if match.group(2) else None] = net
        return found

    old_bits = bits(old_name)
    new_bits = bits(new_name)
    if not old_bits or sorted(old_bits, key=str) != sorted(new_bits, key=str):
        raise SystemExit("cone_patch: the cut %s=%s has no matching bits in the patched netlist" % (old_name, new_name))
    return [(old_bits[index], new_bits[index]) for index in sorted(old_bits, key=str)]


def prove(pairs, gold, gate, work):
    """Proves with ABC that each (gold net, gate net) pair has one function of
    the leaves. Returns None, or a counterexample as leaf seed -> 0 or 1."""
    lines = []
    inputs = {}
    tables = {}

    def table(functions, cell, pin, ins):
        key = (cell, pin)
        if key not in tables:
            code = compiled(functions[cell][pin])
            rows = []
            for number in range(1 << len(ins)):
                bits = {name: (number >> (len(ins) - 1 - index)) & 1 for index, name in enumerate(ins)}
                if eval(code, {"inputs": bits, "MASK": 1}) & 1:
                    rows.append(("".join(str(bits[name]) for name in ins) + " 1").strip())
            tables[key] = rows
        return tables[key]

    def emit(values, prefix, root, memo):
        stack = [root]
        while stack:
            net = values.through(stack[-1])
            if net in memo:
                stack.pop()
                continue
            leaf = values.leaf(net)
            if leaf is not None:
                kind, value = leaf
                if kind == "value":
                    memo[net] = "one" if value else "zero"
                else:
                    memo[net] = inputs.setdefault(value, "leaf%d" % len(inputs))
                stack.pop()
                continue
            name, pin, position = values.netlist.driver[net]
            cell = values.netlist.cells[name]
            ins = sorted(p for p in values.netlist.pins[name] if DIRECTIONS[cell][p] != "output")
            pending = [values.netlist.pins[name][p][0] for p in ins
                       if values.through(values.netlist.pins[name][p][0]) not in memo]
            if pending:
                stack.extend(pending)
                continue
            signal = "%s%d" % (prefix, len(memo))
            memo[net] = signal
            sources = [memo[values.through(values.netlist.pins[name][p][0])] for p in ins]
            lines.append(".names %s %s" % (" ".join(sources), signal))
            lines.extend(table(values.functions, cell, pin, ins))
            stack.pop()
        return memo[values.through(root)]

    gold_memo = {}
    gate_memo = {}
    outputs = []
    for index, (gold_net, gate_net) in enumerate(pairs):
        left = emit(gold, "g", gold_net, gold_memo)
        right = emit(gate, "t", gate_net, gate_memo)
        outputs.append("differ%d" % index)
        lines.append(".names %s %s differ%d\n10 1\n01 1" % (left, right, index))
    path = os.path.join(work, "miter.blif")
    with open(path, "w") as out:
        out.write(".model miter\n.inputs %s\n.outputs %s\n" % (" ".join(inputs.values()), " ".join(outputs)))
        out.write(".names one\n1\n.names zero\n")
        out.write("\n".join(lines) + "\n.end\n")
    cex = os.path.join(work, "cex.txt")
    try:
        run = subprocess.run(["yosys-abc", "-c", "read_blif %s; strash; iprove; write_cex -n %s" % (path, cex)],
                             capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise SystemExit("cone_patch: the proof did not run: %s" % error)
    if "UNSATISFIABLE" in run.stdout:
        return None
    if "SATISFIABLE" not in run.stdout:
        raise SystemExit("cone_patch: the proof gave no verdict:\n%s%s" % (run.stdout, run.stderr))
    names = {name: seed for seed, name in inputs.items()}
    found = {}
    for line in open(cex):
        match = re.match(r"^(leaf\d+)@0=([01])$", line.strip())
        if match:
            found[names[match.group(1)]] = int(match.group(2))
    if not found:
        raise SystemExit("cone_patch: the proof found a difference but wrote no counterexample (%s)" % cex)
    return found


def busy(value):
    """Enough ones and zeros to trust a match; rarer nets are copied."""
    ones = bin(value).count("1")
    return 256 <= ones <= PATTERNS - 256


def tcl_net(name):
    """A net of the edits: made here (a variable) or found in the database."""
    if name.startswith("eco_net_"):
        return "$" + name
    return "[get_nets {%s}]" % name


def tcl_pin(name):
    return "[get_pins {%s}]" % name


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--before", required=True, help="synthesized netlist of the released RTL")
    parser.add_argument("--after", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--final", required=True, help="netlist written from the routed database")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tcl", required=True, help="netlist edits to write")
    parser.add_argument("--report", required=True)
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=0|1",
                        help="input held in functional mode, as sign-off's [[inserted]] holds it")
    parser.add_argument("--cut", action="append", default=[], metavar="OLD=NEW",
                        help="signals of the patched RTL, kept by it, where the patch moves every load of OLD to NEW")
    args = parser.parse_args()

    global DIRECTIONS
    DIRECTIONS, functions = liberty_directions(args.liberty)
    for text in args.hold:
        port, _, level = text.partition("=")
        if level not in ("0", "1"):
            raise SystemExit("cone_patch: --hold takes PORT=0 or PORT=1, not %s" % text)
        HOLD[port] = MASK if level == "1" else 0
    for path in (args.before, args.after, args.final):
        if path not in NETLISTS:
            NETLISTS[path] = Netlist(path, DIRECTIONS)
    before, after, final = NETLISTS[args.before], NETLISTS[args.after], NETLISTS[args.final]
    report = open(args.report, "w")

    def say(text):
        print(text)
        report.write(text + "\n")

    # Registers are matched by name. Synthesis merges registers of equal
    # function and may keep another of them in the patched netlist (a sign
    # bit, say), so a register found on one side only is first matched to a
    # register of the other side with the same next state, clock and reset;
    # both then read as one leaf. What is left over on the new side is a new
    # flop, made as the flow's scan flop; eco/apply.tcl joins it to a clock
    # leaf and a scan chain once it is placed.
    old_sequential = {name for name in before.cells if before.sequential(name)}
    new_sequential = {name for name in after.cells if after.sequential(name)}
    missing = sorted(name for name in old_sequential if name not in final.cells)
    if missing:
        raise SystemExit("cone_patch: %d registers are not in the routed netlist, e.g. %s" % (len(missing), missing[0]))
    def flops(names, netlist):
        return [name for name in sorted(names) if re.match(r"^sg13g2_dfrbpq?_\d+$", netlist.cells[name])]

    def vector(name):
        return re.sub(r"(\[\d+\])?\$.*$", "", name)

    def module(name):
        return name.rsplit(".", 1)[0]

    def twin_of(name, netlist, values, others, other_netlist, other_values):
        """A register of the other side with the same next state once both
        read as one leaf: first of the same vector, then of the same module
        (the top bit of a Gray count and of its binary count, say)."""
        same_vector = [other for other in others if vector(other) == vector(name)]
        same_module = [other for other in others if module(other) == module(name) and other not in same_vector]
        pins = netlist.pins[name]
        for other in same_vector + same_module:
            if netlist.cells[name] != other_netlist.cells[other]:
                continue
            mine = Values(netlist, functions, {name: other})
            theirs = other_netlist.pins[other]
            if (mine(pins["D"][0]) == other_values(theirs["D"][0])
                    and values(pins["CLK"][0]) == other_values(theirs["CLK"][0])
                    and values(pins["RESET_B"][0]) == other_values(theirs["RESET_B"][0])):
                return other
        return None

    def constant(name, netlist):
        """A flop with a reset to 0 whose next state is 0 while it holds 0.
        Simulation alone took the sign bit of an average for constant, since
        few random states lead it out of 0, so ABC proves it."""
        values = Values(netlist, functions, {name: CONSTANT})
        pins = netlist.pins[name]
        if values(pins["D"][0]) != 0:
            return False
        with tempfile.TemporaryDirectory() as work:
            return prove([(pins["D"][0], pins["Q"][0])], values, values, work) is None

    plain_old = Values(before, functions)
    plain_new = Values(after, functions)
    new_alias = {}
    old_alias = {}
    for name in flops(new_sequential - old_sequential, after):
        twin = twin_of(name, after, plain_new, flops(old_sequential, before), before, plain_old)
        if twin:
            new_alias[name] = twin
        elif constant(name, after):
            new_alias[name] = CONSTANT
    for name in flops(old_sequential - new_sequential, before):
        if name in new_alias.values():
            continue
        twin = twin_of(name, before, plain_old, flops(new_sequential & old_sequential, after), after, plain_new)
        if twin:
            old_alias[name] = twin
        elif constant(name, before):
            old_alias[name] = CONSTANT
    alias = dict(new_alias)
    alias.update(old_alias)
    old_values = Values(before, functions, old_alias)
    new_values = Values(after, functions, new_alias)
    removed = sorted(name for name in old_sequential - new_sequential
                     if name not in old_alias and name not in new_alias.values())
    added_flops = sorted(name for name in new_sequential - old_sequential if name not in new_alias)
    for name, twin in sorted(new_alias.items()):
        say("new register %s read as %s" % (name, twin))
    for name, twin in sorted(old_alias.items()):
        say("old register %s read as %s" % (name, twin))
    for name in removed:
        say("register removed: %s" % name)
    for name in added_flops:
        say("register added: %s (%s)" % (name, after.cells[name]))
    if removed:
        raise SystemExit("cone_patch: the patch removes registers, which this script does not handle")
    for name in added_flops:
        if not re.match(r"^sg13g2_dfrbpq?_\d+$", after.cells[name]):
            raise SystemExit("cone_patch: %s is a new %s; only flops with a reset can be added" % (name, after.cells[name]))

    old_signature = old_values
    new_signature = new_values
    old_sinks = dict(before.sinks())
    changed = []
    for sink, net in after.sinks():
        if sink[0] in added_flops:
            continue
        if sink[0] in new_alias:
            continue
        if sink not in old_sinks:
            raise SystemExit("cone_patch: sink %s is new" % (sink,))
        if new_signature(net) != old_signature(old_sinks[sink]):
            changed.append((sink, net))
    say("%d of %d sinks changed" % (len(changed), len(old_sinks)))

    # The routed netlist must read as its own synthesized netlist at every
    # sink, or the simulation cannot be trusted to judge the edits.
    routed_plain = Values(final, functions)
    bad = []
    for (instance, pin, position), net in before.sinks():
        side = pin if instance == "port" else final.pins[instance][pin][position or 0]
        if routed_plain(side) != plain_old(net):
            bad.append("%s/%s" % (instance, pin))
    if bad:
        raise SystemExit("cone_patch: the routed netlist differs from its synthesized netlist at %d sinks, e.g. %s"
                         % (len(bad), ", ".join(bad[:5])))
    say("routed netlist equal to its synthesized netlist at all %d sinks" % len(old_sinks))

    def patched_mismatches(side, values):
        """Sinks of the patched netlist that another netlist drives otherwise."""
        bad = []
        for (instance, pin, position), net in after.sinks():
            if instance == "port":
                side_net = pin
            else:
                target = new_alias.get(instance, instance)
                if target == CONSTANT:
                    continue
                if target not in side.pins or pin not in side.pins[target]:
                    bad.append("%s/%s (missing)" % (instance, pin))
                    continue
                side_net = side.pins[target][pin][position or 0]
            if values(side_net) != new_values(net):
                bad.append("%s/%s" % (instance, pin))
        return bad

    # nets of the released netlist by cone, where the routed database still has them
    reuse = {}
    for net in before.driver:
        if net in final.driver or net in final.loads:
            value = old_signature(net)
            if busy(value):
                reuse.setdefault(value, net)

    def final_net(instance, pin, position):
        bits = final.pins[instance][pin]
        return bits[position or 0]

    edits = []
    operations = []

    def make_cell(name, cell):
        edits.append("make_instance {%s} %s" % (name, cell))
        operations.append(("make", name, cell))

    def make_net(name):
        edits.append("set %s [make_net %s]" % (name, name))

    def connect(net, instance, pin):
        edits.append("connect_pin %s %s" % (tcl_net(net), tcl_pin("%s/%s" % (instance, pin))))
        operations.append(("connect", net, instance, pin))

    def disconnect(net, instance, pin):
        edits.append("disconnect_pin %s %s" % (tcl_net(net), tcl_pin("%s/%s" % (instance, pin))))
        operations.append(("disconnect", net, instance, pin))

    made_nets = {}
    made_cells = []
    net_names = iter("eco_net_%d" % number for number in range(10 ** 6))
    counter = collections.Counter()

    def place(net):
        """The routed database's net for a net of the patched netlist."""
        net = new_signature.through(net)
        if net in made_nets:
            return made_nets[net]
        driver = after.driver.get(net)
        if driver and driver[0] != "port" and new_alias.get(driver[0]) == CONSTANT:
            made_nets[net] = place("1'b0" if driver[1] == "Q" else "1'b1")
            return made_nets[net]
        signature = new_signature(net)
        if net.startswith("1'b"):
            cell = "sg13g2_tiehi" if net.endswith("1") else "sg13g2_tielo"
            name = "eco_tie_%d" % len(made_cells)
            result = next(net_names)
            make_cell(name, cell)
            make_net(result)
            connect(result, name, "L_HI" if net.endswith("1") else "L_LO")
            made_cells.append(name)
            counter[cell] += 1
            made_nets[net] = result
            return result
        if busy(signature) and signature in reuse:
            made_nets[net] = reuse[signature]
            return made_nets[net]
        driver = after.driver.get(net)
        if driver is None:
            raise SystemExit("cone_patch: undriven net %s in the patched netlist" % net)
        if driver[0] == "port":
            made_nets[net] = net
            return net
        name, pin, position = driver
        if name in added_flops:
            result = next(net_names)
            made_nets[net] = result
            make_flop(name, pin, result)
            return result
        if after.sequential(name):
            made_nets[net] = final_net(new_alias.get(name, name), pin, position)
            return made_nets[net]
        cell = after.cells[name]
        copy = "eco_%d" % len(made_cells)
        result = next(net_names)
        made_nets[net] = result
        made_cells.append(copy)
        counter[cell] += 1
        make_cell(copy, cell)
        make_net(result)
        connect(result, copy, pin)
        for input_pin in sorted(after.pins[name]):
            if DIRECTIONS[cell][input_pin] == "output":
                continue
            connect(place(after.pins[name][input_pin][0]), copy, input_pin)
        return result

    flop_inputs = []

    def make_flop(name, pin, result):
        """A new flop, its output net and, for later, its data and reset."""
        if pin != "Q":
            raise SystemExit("cone_patch: new flop %s drives from pin %s" % (name, pin))
        made_cells.append(name)
        counter["sg13g2_sdfrbpq_1"] += 1
        make_cell(name, "sg13g2_sdfrbpq_1")
        make_net(result)
        connect(result, name, "Q")
        flop_inputs.append(name)

    def siblings(name, pin):
        """The routed nets on the same pin of old registers that share the
        new flop's net on that pin, buffers looked through."""
        net = new_signature.through(after.pins[name][pin][0])
        found = []
        for other in sorted(old_sequential):
            if pin not in after.pins.get(other, {}) or not after.cells[other].startswith("sg13g2_dfrbp"):
                continue
            if new_signature.through(after.pins[other][pin][0]) == net:
                final_pin = final.pins[other].get(pin)
                if final_pin and final_pin[0] not in found:
                    found.append(final_pin[0])
        return found

    def join_flops():
        done = set()
        while len(done) < len(flop_inputs):
            for name in list(flop_inputs):
                if name in done:
                    continue
                done.add(name)
                connect(place(after.pins[name]["D"][0]), name, "D")
                resets = siblings(name, "RESET_B")
                if not resets:
                    raise SystemExit("cone_patch: no old register shares the reset of %s" % name)
                connect(resets[0], name, "RESET_B")
                edits.append("dict set eco_reset_nets {%s} [list %s]" % (name, " ".join("{%s}" % net for net in resets)))
                clocks = siblings(name, "CLK")
                if not clocks:
                    raise SystemExit("cone_patch: no old register shares the clock of %s" % name)
                connect(clocks[0], name, "CLK")
                edits.append("dict set eco_clock_leaves {%s} [list %s]" % (name, " ".join("{%s}" % net for net in clocks)))

    rewired = []
    cut = []

    # A cut moves the loads of the old signal to the new one and keeps the
    # routed logic behind them. The routed nets that carry the old signal are
    # found by their values; the cut is taken only if it alone makes every
    # sink of the routed netlist read as the patched netlist's.
    cut_pairs = []
    if args.cut:
        routed = Values(final, functions, old_alias)
        by_value = collections.defaultdict(list)
        for net in final.driver:
            if final.driver[net][0] == "port" or routed.through(net) != net:
                continue
            value = routed(net)
            if busy(value):
                by_value[value].append(net)
        overrides = {}
        for text in args.cut:
            if text.count("=") != 1:
                raise SystemExit("cone_patch: --cut takes OLD=NEW, not %s" % text)
            old_name, new_name = text.split("=")
            for old_net, new_net in cut_bits(after, old_name, new_name):
                roots = by_value.get(new_values(old_net), []) if busy(new_values(old_net)) else []
                if not roots:
                    raise SystemExit("cone_patch: no routed net carries %s" % old_net)
                for root in roots:
                    overrides[root] = new_values(new_net)
                cut_pairs.append((new_net, roots))
                say("cut %s -> %s at %s" % (old_net, new_net, ", ".join(roots)))
        bad = [pin for pin in patched_mismatches(final, Values(final, functions, old_alias, overrides))
               if pin.split("/")[0] not in added_flops]
        if bad:
            raise SystemExit("cone_patch: the cut leaves %d sinks different, e.g. %s" % (len(bad), ", ".join(bad[:5])))
        for new_net, roots in cut_pairs:
            source = place(new_net)
            for root in roots:
                for instance, pin, position in list(final.loads[root]):
                    if position is not None:
                        raise SystemExit("cone_patch: the cut reaches the bus pin %s/%s" % (instance, pin))
                    disconnect(root, instance, pin)
                    connect(source, instance, pin)
                    rewired.append("%s/%s" % (instance, pin))
                cut.append(root)
        changed = []

    for (instance, pin, position), net in changed:
        if instance == "port":
            raise SystemExit("cone_patch: output port %s changed; ports are not rewired here" % pin)
        source = place(net)
        if position is not None:
            raise SystemExit("cone_patch: bus pin %s/%s[%d] changed; macro buses are not rewired here" % (instance, pin, position))
        old = final_net(instance, pin, None)
        if old == source:
            continue
        disconnect(old, instance, pin)
        connect(source, instance, pin)
        rewired.append("%s/%s" % (instance, pin))
        if old not in cut:
            cut.append(old)

    join_flops()

    # the routed netlist with the edits must read as the patched netlist
    edited = final.edited(operations, DIRECTIONS)
    bad = patched_mismatches(edited, Values(edited, functions, old_alias))
    if bad:
        raise SystemExit("cone_patch: with the edits the routed netlist differs from the patched netlist at %d sinks, e.g. %s"
                         % (len(bad), ", ".join(bad[:5])))
    say("edited routed netlist equal to the patched netlist at all %d sinks" % len(list(after.sinks())))

    # proof of the edited cones
    touched = {pin.split("/")[0] for pin in rewired} | set(added_flops)
    pairs = []
    for (instance, pin, position), net in after.sinks():
        if instance in touched:
            target = new_alias.get(instance, instance)
            pairs.append((net, edited.pins[target][pin][position or 0]))
    with tempfile.TemporaryDirectory() as work:
        counterexample = prove(pairs, new_values, Values(edited, functions, old_alias), work)
    if counterexample:
        if len(COUNTEREXAMPLES) == ROUNDS:
            raise SystemExit("cone_patch: the edited cones still differ after %d counterexamples" % ROUNDS)
        COUNTEREXAMPLES.append(counterexample)
        say("proof: an edited cone differs from the patched netlist; counterexample %d added to the patterns, "
            "edits made again" % len(COUNTEREXAMPLES))
        report.close()
        return main()
    say("proof: the %d sinks of the %d edited registers, clock gates and new flops equal the patched netlist, "
        "after %d counterexamples" % (len(pairs), len(touched), len(COUNTEREXAMPLES)))
    say("%d pins rewired, %d cells to add" % (len(rewired), len(made_cells)))
    for cell, count in sorted(counter.items()):
        say("  %s %d" % (cell, count))
    for pin in rewired:
        say("rewired %s" % pin)

    with open(args.tcl, "w") as out:
        out.write("# Netlist edits made by eco/cone_patch.py from %s and %s; generated, do not edit\n" % (args.before, args.after))
        out.write("\n".join(edits) + "\n")
        out.write("\n# nets that lost a sink, where the sweep starts\n")
        out.write("set eco_cut_nets [list %s]\n" % " ".join("{%s}" % net for net in cut))
        out.write("\n# new flops, joined to a clock leaf and a scan chain after placement\n")
        out.write("set eco_new_flops [list %s]\n" % " ".join("{%s}" % name for name in flop_inputs))
    return 0


if __name__ == "__main__":
    sys.exit(main())
