#!/usr/bin/env python3
"""Traces the accumulator loops of a flat netlist and times their path group."""

import argparse
import fnmatch
import glob
import gzip
import json
import os
import re
import subprocess
import sys
import time
from collections import defaultdict, deque

import numpy

PASS_LINE = "ACCUMULATOR LOOPS PASS"
FAIL_LINE = "ACCUMULATOR LOOPS FAIL"


class CheckError(Exception):
    pass


# Liberty views

LIBERTY_LINE = re.compile(
    r"^\s*(cell|pin|bus|ff|latch|statetable|memory|direction|clock|clock_gating_integrated_cell|is_macro_cell)"
    r"\s*[(:]\s*\"?([^\")]*)")


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    depth = 0
    cell = None
    cell_depth = 0
    pin = None
    pin_depth = 0
    with opener(path, "rt", errors="replace") as handle:
        for line in handle:
            match = LIBERTY_LINE.match(line)
            if match:
                key, value = match.group(1), match.group(2).strip()
                if key == "cell":
                    cell = {"pins": {}, "clocks": set(), "kind": "logic"}
                    cells[value] = cell
                    cell_depth = depth
                elif cell is None:
                    pass
                elif key in ("pin", "bus"):
                    pin = value
                    pin_depth = depth
                    cell["pins"].setdefault(pin, "input")
                elif key == "direction" and pin is not None:
                    cell["pins"][pin] = value.rstrip(";").strip()
                elif key == "clock" and pin is not None and value.startswith("true"):
                    cell["clocks"].add(pin)
                elif key in ("ff", "latch", "statetable") and cell["kind"] == "logic":
                    cell["kind"] = "register"
                elif key == "clock_gating_integrated_cell":
                    cell["kind"] = "gate"
                elif key == "memory" or (key == "is_macro_cell" and value.startswith("true")):
                    cell["kind"] = "macro"
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None


def internal_cell(name):
    """Views of the generic gates and flops that an RTL synthesis writes."""
    if not name.startswith("$_"):
        return None
    if "DFF" in name or "DLATCH" in name or name.startswith("$_SR_"):
        return {"pins": {"Q": "output"}, "clocks": {"C", "E"} if "DLATCH" in name else {"C"},
                "kind": "register", "generic": True}
    return {"pins": {"Y": "output"}, "clocks": set(), "kind": "logic", "generic": True}


def default_liberty():
    flow = os.environ.get("FLOW_HOME")
    if not flow:
        raise CheckError("FLOW_HOME is not set and no --liberty was given")
    lib_dir = os.path.join(flow, "platforms", "asap7", "lib", "NLDM")
    files = []
    for flavour in ("LVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
            found = sorted(glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_{group}_{flavour}_SS_nldm_*.lib*")))
            if not found:
                raise CheckError(f"no SS Liberty for {group} {flavour} in {lib_dir}")
            files.append(found[-1])
    for macro in ("fakeram_256x128", "fakeram7_64x256"):
        path = os.path.join(lib_dir, macro + ".lib")
        if not os.path.exists(path):
            raise CheckError(f"missing {path}")
        files.append(path)
    return files


# netlist

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>.)
""", re.S | re.X)


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            tokens.append(("name", value[1:]))
        else:
            tokens.append((kind, value))
    return tokens


def bus_key(name, index):
    return f"{name}\x01{index}"


def literal_bits(text):
    if "'" not in text:
        value = int(text)
        return [str((value >> k) & 1) for k in range(31, -1, -1)]
    size, rest = text.split("'", 1)
    rest = rest.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[rest[0].lower()]
    digits = rest[1:].replace("_", "").lower()
    width = int(size) if size else 32
    if base == 10:
        value = int(digits)
        bits = [str((value >> k) & 1) for k in range(width - 1, -1, -1)]
        return bits
    per = {2: 1, 8: 3, 16: 4}[base]
    bits = []
    for digit in digits:
        if digit in "xz?":
            bits.extend(["x"] * per)
        else:
            value = int(digit, base)
            bits.extend(str((value >> k) & 1) for k in range(per - 1, -1, -1))
    bits = ["0"] * max(0, width - len(bits)) + bits
    return bits[-width:]


class Netlist:
    def __init__(self, path):
        with open(path, errors="replace") as handle:
            self.tokens = tokenize(handle.read())
        self.position = 0
        self.widths = {}
        self.ports = {}
        self.assigns = []
        self.instances = []
        self.module = None
        self.parse()

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ("end", "")

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token[1] != expected:
            raise CheckError(f"netlist: expected '{expected}' but found '{token[1]}' at token {self.position}")
        self.position += 1
        return token

    def skip_to(self, mark):
        while self.peek()[1] != mark:
            if self.peek()[0] == "end":
                raise CheckError(f"netlist: missing '{mark}'")
            self.position += 1
        self.position += 1

    def parse(self):
        modules = 0
        while self.peek()[0] != "end":
            kind, value = self.take()
            if value != "module":
                continue
            modules += 1
            if modules > 1:
                raise CheckError("netlist: more than one module, a flat netlist is needed")
            self.module = self.take()[1]
            self.skip_to(";")
            self.parse_body()

    def parse_range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        high = int(self.take()[1])
        self.take(":")
        low = int(self.take()[1])
        self.take("]")
        return high, low

    def parse_body(self):
        while True:
            kind, value = self.peek()
            if kind == "end":
                raise CheckError("netlist: missing endmodule")
            if value == "endmodule":
                self.take()
                return
            if value in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                self.take()
                while self.peek()[1] in ("wire", "reg", "signed"):
                    self.take()
                width = self.parse_range()
                while True:
                    name = self.take()[1]
                    if width is not None:
                        self.widths[name] = width
                    if value in ("input", "output", "inout"):
                        self.ports[name] = value
                    if self.peek()[1] == ",":
                        self.take()
                        continue
                    self.take(";")
                    break
            elif value == "assign":
                self.take()
                left = self.parse_expression_tokens("=")
                right = self.parse_expression_tokens(";")
                self.assigns.append((left, right))
            elif kind == "name":
                cell = self.take()[1]
                if self.peek()[1] == "#":
                    self.take()
                    self.skip_balanced()
                name = self.take()[1]
                self.take("(")
                connections = {}
                while self.peek()[1] != ")":
                    if self.peek()[1] == ",":
                        self.take()
                        continue
                    self.take(".")
                    pin = self.take()[1]
                    self.take("(")
                    connections[pin] = self.parse_expression_tokens(")")
                self.take(")")
                self.take(";")
                self.instances.append((cell, name, connections))
            else:
                raise CheckError(f"netlist: cannot read '{value}' at token {self.position}")

    def skip_balanced(self):
        self.take("(")
        level = 1
        while level:
            value = self.take()[1]
            if value == "(":
                level += 1
            elif value == ")":
                level -= 1

    def parse_expression_tokens(self, end):
        start = self.position
        level = 0
        while True:
            value = self.peek()[1]
            if self.peek()[0] == "end":
                raise CheckError("netlist: unterminated expression")
            if level == 0 and value == end:
                tokens = self.tokens[start:self.position]
                self.take()
                return tokens
            if value in "({[":
                level += 1
            elif value in ")}]":
                level -= 1
            self.position += 1

    def bits(self, tokens):
        """Bit keys of an expression, most significant first."""
        result, rest = self.expression(tokens, 0)
        if rest != len(tokens):
            raise CheckError(f"netlist: cannot read expression {' '.join(t[1] for t in tokens)}")
        return result

    def expression(self, tokens, at):
        if at >= len(tokens):
            return [], at
        kind, value = tokens[at]
        if value == "{":
            at += 1
            if tokens[at][0] == "number" and at + 1 < len(tokens) and tokens[at + 1][1] == "{":
                count = int(tokens[at][1])
                inner, at = self.expression(tokens, at + 1)
                at += 1
                return inner * count, at
            parts = []
            while tokens[at][1] != "}":
                if tokens[at][1] == ",":
                    at += 1
                    continue
                part, at = self.expression(tokens, at)
                parts.extend(part)
            return parts, at + 1
        if kind == "number":
            return literal_bits(value), at + 1
        if kind == "name":
            at += 1
            width = self.widths.get(value)
            if at < len(tokens) and tokens[at][1] == "[":
                high = int(tokens[at + 1][1])
                if tokens[at + 2][1] == ":":
                    low = int(tokens[at + 3][1])
                    at += 5
                else:
                    low = high
                    at += 3
                step = -1 if high >= low else 1
                return [bus_key(value, k) for k in range(high, low + step, step)], at
            if width is None:
                return [value], at
            high, low = width
            step = -1 if high >= low else 1
            return [bus_key(value, k) for k in range(high, low + step, step)], at
        raise CheckError(f"netlist: unexpected '{value}' in an expression")


class Nets:
    """Bit keys joined by assignments, numbered."""

    def __init__(self):
        self.parent = {}
        self.number = {}

    def find(self, key):
        parent = self.parent
        root = key
        while parent.get(root, root) != root:
            root = parent[root]
        while parent.get(key, key) != root:
            parent[key], key = root, parent[key]
        return root

    def join(self, first, second):
        a = self.find(first)
        b = self.find(second)
        if a == b:
            return
        if a in ("0", "1", "x"):
            a, b = b, a
        self.parent[a] = b

    def id(self, key):
        root = self.find(key)
        if root not in self.number:
            self.number[root] = len(self.number)
        return self.number[root]


# cones

def bit_list(value, count):
    if not value:
        return numpy.zeros(0, dtype=numpy.int64)
    raw = numpy.frombuffer(value.to_bytes((count + 7) // 8, "little"), dtype=numpy.uint8)
    return numpy.flatnonzero(numpy.unpackbits(raw, bitorder="little"))


class Design:
    def __init__(self, netlist_path, liberty_files):
        started = time.time()
        self.views = {}
        for path in liberty_files:
            read_liberty(path, self.views)
        netlist = Netlist(netlist_path)
        self.top = netlist.module
        self.seconds_read = time.time() - started

        nets = Nets()
        for left, right in netlist.assigns:
            left_bits = netlist.bits(left)
            right_bits = netlist.bits(right)
            if len(right_bits) < len(left_bits):
                right_bits = ["0"] * (len(left_bits) - len(right_bits)) + right_bits
            for target, source in zip(left_bits[::-1], right_bits[::-1]):
                nets.join(target, source)

        constant = {nets.id("0"), nets.id("1"), nets.id("x")}

        # registers, logic and boundaries
        self.registers = []
        register_output = {}
        logic_inputs = []
        logic_outputs = []
        driver = {}
        sinks = []
        missing = set()
        for cell, name, connections in netlist.instances:
            view = self.views.get(cell) or internal_cell(cell)
            if view is None:
                missing.add(cell)
                continue
            inputs = []
            outputs = []
            for pin, tokens in connections.items():
                direction = view["pins"].get(pin)
                if direction is None:
                    if view.get("generic"):
                        direction = "input"
                    else:
                        raise CheckError(f"netlist: {cell} has no pin {pin} ({name})")
                ids = [nets.id(key) for key in netlist.bits(tokens)]
                if direction == "output":
                    outputs.extend(ids)
                elif pin not in view["clocks"]:
                    inputs.extend(ids)
            if view["kind"] == "register":
                index = len(self.registers)
                q_names = [netlist.bits(connections[pin]) for pin in connections
                           if view["pins"].get(pin) == "output"]
                self.registers.append({"instance": name, "cell": cell, "inputs": inputs,
                                       "output_key": q_names[0][0] if q_names and q_names[0] else "",
                                       "generic": bool(view.get("generic"))})
                for net in outputs:
                    register_output[net] = index
            elif view["kind"] == "logic":
                index = len(logic_inputs)
                logic_inputs.append(inputs)
                logic_outputs.append(outputs)
                for net in outputs:
                    if net in driver:
                        raise CheckError(f"netlist: net driven twice near {name}")
                    driver[net] = index
            else:
                sinks.append(name)
        if missing:
            raise CheckError("netlist: no view of " + " ".join(sorted(missing)))
        self.logic_count = len(logic_inputs)
        self.boundary_count = len(sinks)

        # cones of the register inputs, through logic only
        count = len(self.registers)
        cone = {}
        level = {}
        for net, index in register_output.items():
            cone[net] = 1 << index
            level[net] = 0
        done = [False] * len(logic_inputs)
        active = [False] * len(logic_inputs)
        loops = 0

        def evaluate(start):
            nonlocal loops
            stack = [start]
            while stack:
                index = stack[-1]
                if done[index]:
                    stack.pop()
                    continue
                active[index] = True
                pending = False
                for net in logic_inputs[index]:
                    if net in cone:
                        continue
                    source = driver.get(net)
                    if source is None or done[source]:
                        continue
                    if active[source]:
                        loops += 1
                        cone[net] = 0
                        level[net] = 0
                        continue
                    stack.append(source)
                    pending = True
                if pending:
                    continue
                bits = 0
                depth = 0
                for net in logic_inputs[index]:
                    if net in cone:
                        bits |= cone[net]
                        depth = max(depth, level[net])
                for net in logic_outputs[index]:
                    if net not in cone:
                        cone[net] = bits
                        level[net] = depth + 1
                done[index] = True
                active[index] = False
                stack.pop()

        for index in range(len(logic_inputs)):
            if not done[index]:
                evaluate(index)
        if loops:
            raise CheckError(f"netlist: {loops} combinational loops")

        self.fanin = []
        self.depth = []
        for register in self.registers:
            bits = 0
            depth = 0
            for net in register["inputs"]:
                if net in cone:
                    bits |= cone[net]
                    depth = max(depth, level[net])
            self.fanin.append(bits)
            self.depth.append(depth)
        self.sources = [bit_list(bits, count).tolist() for bits in self.fanin]
        self.seconds_cones = time.time() - started - self.seconds_read

        # names and words
        self.word_of = []
        self.index_of = []
        self.name_of = []
        self.words = defaultdict(dict)
        for number, register in enumerate(self.registers):
            name = register_name(register)
            self.name_of.append(name)
            match = re.match(r"^(.*)\[(\d+)\]$", name)
            if match:
                word, bit = match.group(1), int(match.group(2))
            else:
                word, bit = name, 0
            if bit in self.words[word]:
                word, bit = name, 0
            self.word_of.append(word)
            self.index_of.append(bit)
            self.words[word][bit] = number


def register_name(register):
    """The RTL name of a register bit: a generic flop's output net, or a library flop's own name."""
    key = register["output_key"]
    if register["generic"] and key and not re.fullmatch(r"_\d+_(\x01\d+)?", key):
        return key.replace("\x01", "[") + ("]" if "\x01" in key else "")
    return re.sub(r"\$[^$\[\]]*$", "", register["instance"])


# loops

def rising_run(counts, length=4):
    run = 1
    for previous, current in zip(counts, counts[1:]):
        run = run + 1 if current > previous else 1
        if run >= length:
            return True
    return False


def trace(design, max_registers):
    registers = len(design.registers)
    word_of = design.word_of
    index_of = design.index_of
    words = design.words
    sources = design.sources
    fanin = design.fanin

    fanout = [[] for _ in range(registers)]
    for target in range(registers):
        for source in sources[target]:
            fanout[source].append(target)

    # operand words: the count of a source word's bits in the cone grows with the bit
    operands = {}
    for word, bits in words.items():
        if len(bits) < 4:
            continue
        order = sorted(bits)
        counts = defaultdict(lambda: [0] * len(order))
        for position, bit in enumerate(order):
            for source in sources[bits[bit]]:
                counts[word_of[source]][position] += 1
        found = set()
        for source_word, values in counts.items():
            runs = []
            for position in range(len(order)):
                if position and order[position] != order[position - 1] + 1:
                    runs.append([])
                if not runs:
                    runs.append([])
                runs[-1].append(values[position])
            if any(rising_run(run) for run in runs):
                found.add(source_word)
        operands[word] = found

    def neighbours(register):
        bits = words[word_of[register]]
        bit = index_of[register]
        return [bits[k] for k in (bit - 1, bit + 1) if k in bits]

    def next_bit(register, step):
        return words[word_of[register]].get(index_of[register] + step)

    # A move takes no neighbour of the source bit along, and the source does not
    # carry into the target's next bit, as the lowest bit of an adder would.
    def is_move(source, target):
        if any((fanin[target] >> other) & 1 for other in neighbours(source)):
            return False
        upper = next_bit(target, 1)
        return upper is None or not (fanin[upper] >> source) & 1

    # An operand bit closes the loop only where it also carries: its lower bit reaches
    # the same stage, or it reaches the stage's next bit. A bit that merely holds
    # itself does neither.
    def carries(operand, stage):
        lower = next_bit(operand, -1)
        if lower is not None and (fanin[stage] >> lower) & 1:
            return True
        upper = next_bit(stage, 1)
        return upper is not None and bool((fanin[upper] >> operand) & 1)

    # A register stage is an adder when two words feed it as operands, one of them
    # possibly itself. Its loop runs through plain moves from it back to an operand.
    loops = []
    for word, found in operands.items():
        if len(found) < 2:
            continue
        for bit, start in words[word].items():
            closing = {source for source in sources[start]
                       if word_of[source] in found and carries(source, start)}
            if not closing:
                continue
            distance = {start: 0}
            queue = deque([start])
            length = None
            while queue:
                node = queue.popleft()
                if node in closing:
                    length = distance[node] + 1
                    break
                if distance[node] + 1 >= max_registers:
                    continue
                for target in fanout[node]:
                    if target not in distance and len(words[word_of[target]]) > 1 and is_move(node, target):
                        distance[target] = distance[node] + 1
                        queue.append(target)
            if length is None:
                continue

            # every register on a loop of that length
            back = {node: 0 for node in closing}
            queue = deque(closing)
            while queue:
                node = queue.popleft()
                if back[node] + 1 >= length:
                    continue
                for source in sources[node]:
                    if source not in back and len(words[word_of[source]]) > 1 and is_move(source, node):
                        back[source] = back[node] + 1
                        queue.append(source)
            members = sorted(node for node in distance
                             if node in back and distance[node] + back[node] + 1 == length)
            loops.append({"stage": start, "registers": length, "members": members,
                          "operands": sorted(found)})

    # An adder word loops over a run of neighbouring bits. A loop through a lone bit
    # (a sign or the end of a packed field) is no accumulator and is set aside.
    stages = defaultdict(set)
    for loop in loops:
        stages[word_of[loop["stage"]]].add(index_of[loop["stage"]])
    kept = []
    lone = []
    for loop in loops:
        bits = stages[word_of[loop["stage"]]]
        bit = index_of[loop["stage"]]
        low = bit
        while low - 1 in bits:
            low -= 1
        high = bit
        while high + 1 in bits:
            high += 1
        (kept if high - low + 1 >= 4 else lone).append(loop)
    return kept, lone


def summarize(design, loops):
    """One line per adder word: its loop lengths and the words on its loops."""
    by_word = defaultdict(lambda: {"bits": 0, "lengths": set(), "members": set(), "operands": set()})
    for loop in loops:
        entry = by_word[design.word_of[loop["stage"]]]
        entry["bits"] += 1
        entry["lengths"].add(loop["registers"])
        entry["members"].update(design.word_of[m] for m in loop["members"])
        entry["operands"].update(loop["operands"])
    return by_word


def self_loops(design):
    rows = []
    for word, bits in sorted(design.words.items()):
        own = [number for number in bits.values() if (design.fanin[number] >> number) & 1]
        if not own:
            continue
        depth = max(design.depth[number] for number in own)
        rows.append((word, len(own), len(bits), depth))
    return rows


# timing

STA_SCRIPT = """\
foreach path {{{libraries}}} {{
    read_liberty $path
}}
read_verilog {{{netlist}}}
link_design {top}
read_sdc {{{sdc}}}
{spef}
set found [find_timing_paths -path_group {group} -path_delay max -group_path_count 1000000 \\
    -endpoint_path_count 1 -unique_paths_to_endpoint]
puts "group paths [llength $found]"
foreach path_end $found {{
    puts "endpoint [get_full_name [$path_end pin]] [sta::format_time [$path_end slack] 3]"
}}
report_checks -path_group {group} -path_delay max -fields {{fanout cap slew}} -digits 1 > {{{report}}}
"""


def group_timing(design, args, liberty, out_dir):
    spef = ""
    if args.spef:
        spef = f"read_spef {{{args.spef}}}\nset_propagated_clock [all_clocks]"
    script = os.path.join(out_dir, "group.tcl")
    report = os.path.join(out_dir, "group_worst.txt")
    with open(script, "w") as handle:
        handle.write(STA_SCRIPT.format(libraries=" ".join(liberty), netlist=args.netlist, top=design.top,
                                       sdc=args.sdc, spef=spef, group=args.group, report=report))
    log = os.path.join(out_dir, "group.log")
    try:
        with open(log, "w") as handle:
            result = subprocess.run([args.sta, "-no_init", "-exit", script], stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=args.timeout)
    except FileNotFoundError:
        raise CheckError(f"timer '{args.sta}' not found")
    except subprocess.TimeoutExpired:
        raise CheckError(f"timer ran past {args.timeout} s")
    with open(log, errors="replace") as handle:
        text = handle.read()
    if result.returncode != 0 or "group paths" not in text:
        lines = [line for line in text.splitlines() if line.startswith("Error")][:5]
        raise CheckError(f"timer failed (exit {result.returncode}), see {log}: {' '.join(lines)}")
    endpoints = {}
    for line in text.splitlines():
        if line.startswith("endpoint "):
            _, pin, slack = line.split()
            endpoints[pin.rsplit("/", 1)[0]] = float(slack)
    return endpoints, log, report


# main

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="*", help="views of the cells (default: the kit's SS corner)")
    parser.add_argument("--sdc", help="constraints with the path group; without them no timing is done")
    parser.add_argument("--spef", help="parasitics of a routed design")
    parser.add_argument("--group", default="accumulator")
    parser.add_argument("--reference", help="loop list of a reference run (such as the RTL) to match")
    parser.add_argument("--write-loops", help="write the loop list here")
    parser.add_argument("--report", help="write the full listing here")
    parser.add_argument("--out", default="build/own/loops", help="folder for the timer's files")
    parser.add_argument("--max-registers", type=int, default=16, help="longest loop searched")
    parser.add_argument("--allow", nargs="*", default=[], metavar="WORD=N",
                        help="accept a loop of N registers through the adder word WORD")
    parser.add_argument("--self-only", nargs="*", default=[], metavar="PATTERN",
                        help="adder words (glob) whose loops must run through themselves alone")
    parser.add_argument("--sta", default=os.environ.get("STA", "sta"))
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    problems = []
    try:
        allowed = {}
        for item in args.allow:
            word, _, registers = item.rpartition("=")
            if not word or not registers.isdigit():
                raise CheckError(f"--allow takes WORD=N, not {item}")
            allowed[word] = int(registers)
        liberty = args.liberty if args.liberty else default_liberty()
        for path in liberty + [args.netlist] + ([args.sdc] if args.sdc else []):
            if not os.path.exists(path):
                raise CheckError(f"missing {path}")
        design = Design(args.netlist, liberty)
        print(f"{args.netlist}: {len(design.registers)} registers, {design.logic_count} logic cells, "
              f"{design.boundary_count} macros and clock gates "
              f"(read {design.seconds_read:.0f} s, cones {design.seconds_cones:.0f} s)")
        if not design.registers:
            raise CheckError("netlist has no registers")

        loops, lone = trace(design, args.max_registers)
        words = summarize(design, loops)
        listing = []

        # accumulators
        print(f"{'adder word':48} {'bits':>5} {'registers':>9}  loop words")
        for word in sorted(words):
            entry = words[word]
            lengths = sorted(entry["lengths"])
            text = "/".join(str(n) for n in lengths)
            others = sorted(entry["members"] - {word})
            line = f"{word:48} {entry['bits']:5} {text:>9}  {' '.join(others) if others else '-'}"
            print(line)
            listing.append(line)
            if lengths != [allowed.get(word, 1)]:
                problems.append(f"{word} loop has {text} registers")
            if others and any(fnmatch.fnmatchcase(word, pattern) for pattern in args.self_only):
                problems.append(f"{word} loops through {' '.join(others)}")
        # words held to self-loops take no other such word of their own unit into their adders
        held = {word for word in design.words if any(fnmatch.fnmatchcase(word, p) for p in args.self_only)}
        for word in sorted(held):
            unit = word.rsplit(".", 1)[0]
            feeders = set()
            for number in design.words[word].values():
                cone = design.fanin[number]
                for other in held - {word}:
                    if other.rsplit(".", 1)[0] != unit:
                        continue
                    if any((cone >> bit) & 1 for bit in design.words[other].values()):
                        feeders.add(other)
            if feeders:
                problems.append(f"{word} loops through {' '.join(sorted(feeders))}")
                print(f"{word} is fed by {' '.join(sorted(feeders))}")
        for pattern in args.self_only:
            if not any(fnmatch.fnmatchcase(word, pattern) for word in words):
                problems.append(f"no adder word matches {pattern}")
        if not words:
            problems.append("no accumulator loop found")
        for word in sorted(set(allowed) - set(words)):
            problems.append(f"{word} is allowed a loop but has none")

        loop_registers = sorted({member for loop in loops for member in loop["members"]})
        record = {word: sorted(words[word]["lengths"]) for word in words}
        if args.write_loops:
            with open(args.write_loops, "w") as handle:
                json.dump(record, handle, indent=1, sort_keys=True)

        # against the reference
        if args.reference:
            with open(args.reference) as handle:
                reference = json.load(handle)
            for word, lengths in sorted(reference.items()):
                if word not in record:
                    problems.append(f"{word} has no accumulator loop here but has one in the reference")
                elif record[word] != lengths:
                    problems.append(f"{word} loop has {record[word]} registers here, {lengths} in the reference")
            for word in sorted(set(record) - set(reference)):
                problems.append(f"{word} has an accumulator loop here but none in the reference")
            print(f"reference {args.reference}: {len(reference)} adder words")

        # timing of the group
        if args.sdc:
            os.makedirs(args.out, exist_ok=True)
            endpoints, log, report = group_timing(design, args, liberty, args.out)
            print(f"path group {args.group}: {len(endpoints)} endpoints ({log})")
            if not endpoints:
                problems.append(f"path group {args.group} matches no path")
            else:
                worst_pin = min(endpoints, key=endpoints.get)
                worst = endpoints[worst_pin]
                print(f"worst slack of {args.group}: {worst:.1f} ps at {worst_pin} ({report})")
                if worst < 0:
                    problems.append(f"{args.group} slack {worst:.1f} ps")
            outside = [number for number in loop_registers
                       if design.registers[number]["instance"] not in endpoints]
            if outside:
                names = sorted({design.word_of[n] for n in outside})
                problems.append(f"{len(outside)} loop registers outside the group ({' '.join(names[:8])})")
                print(f"loop registers outside {args.group}: {' '.join(names)}")
            else:
                print(f"all {len(loop_registers)} loop registers end paths of {args.group}")

        # listing
        if args.report:
            with open(args.report, "w") as handle:
                handle.write(f"{args.netlist}\n\nAdder loops (word, bits, registers in loop, other loop words)\n")
                handle.write("\n".join(listing) + "\n\n")
                handle.write("Loops through lone bits, set aside (stage bit, registers)\n")
                for loop in lone:
                    handle.write(f"{design.name_of[loop['stage']]:56} {loop['registers']:3}\n")
                handle.write("\n")
                handle.write("Registers on a loop through logic alone (word, looping bits, bits, cone depth)\n")
                for word, own, bits, depth in self_loops(design):
                    kind = "adder" if word in words and words[word]["lengths"] == {1} else "hold or count"
                    handle.write(f"{word:56} {own:5} {bits:5} {depth:4}  {kind}\n")
            print(f"listing in {args.report}")
    except CheckError as error:
        problems.append(str(error))

    for problem in problems:
        print(f"problem: {problem}")
    if problems:
        print(f"{FAIL_LINE} {len(problems)} problems: {problems[0]}")
        return 1
    print(PASS_LINE)
    return 0


if __name__ == "__main__":
    sys.exit(main())
