#!/usr/bin/env python3

import argparse
import collections
import re
import sys

CLASSES = ("free-running", "synchroniser", "behind-gate", "load-enabled-ungated")

RULES = """\
Rules
  clock       a register's clock pin is followed back through buffers, inverters, delay cells, clock
              gates (GCLK to CLK) and clock multiplexers to an input port; at a multiplexer whose
              select comes from {test_port}, the input it selects at {test_port} = 0 is the functional
              clock and the other the test clock
  module      first component of the instance name
  class       behind-gate           the clock path passes a clock gate
              synchroniser          a stage of a synchroniser: the name matches {sync_pattern}
              load-enabled-ungated  the name carries an enable kind of synthesis ($_DFFE_, $_SDFFE_,
                                    $_SDFFCE_, $_DFFSRE_, $_ALDFFE_) and the register's output reaches
                                    its own data input through logic (the feedback multiplexer);
                                    without a kind in the name, a hold multiplexer alone
              free-running          every other register, which loads in every cycle
  hold-mux    the cells from the output back to the data input feed nothing else, and through them
              the register either keeps its value or takes one that does not depend on it
  mux cells   the cells from a load-enabled register's output back to its data input that feed
              nothing else
  share       behind-gate / (behind-gate + load-enabled-ungated)
"""


class CensusError(Exception):
    pass


# KIT CELLS
# Pins of the kit's standard cells by family
FAMILIES = {
    "a21o": ("logic", "X", "A1 A2 B1"),
    "a21oi": ("logic", "Y", "A1 A2 B1"),
    "a221oi": ("logic", "Y", "A1 A2 B1 B2 C1"),
    "a22oi": ("logic", "Y", "A1 A2 B1 B2"),
    "and2": ("logic", "X", "A B"),
    "and3": ("logic", "X", "A B C"),
    "and4": ("logic", "X", "A B C D"),
    "antennanp": ("physical", "", "A"),
    "buf": ("buffer", "X", "A"),
    "decap": ("physical", "", ""),
    "dfrbp": ("flop", "Q Q_N", "CLK D RESET_B"),
    "dfrbpq": ("flop", "Q", "CLK D RESET_B"),
    "dlhq": ("latch", "Q", "D GATE"),
    "dlhr": ("latch", "Q Q_N", "D GATE RESET_B"),
    "dlhrq": ("latch", "Q", "D GATE RESET_B"),
    "dllr": ("latch", "Q Q_N", "D GATE_N RESET_B"),
    "dllrq": ("latch", "Q", "D GATE_N RESET_B"),
    "dlygate4sd1": ("buffer", "X", "A"),
    "dlygate4sd2": ("buffer", "X", "A"),
    "dlygate4sd3": ("buffer", "X", "A"),
    "ebufn": ("logic", "Z", "A TE_B"),
    "einvn": ("logic", "Z", "A TE_B"),
    "fill": ("physical", "", ""),
    "inv": ("inverter", "Y", "A"),
    "lgcp": ("gate", "GCLK", "CLK GATE"),
    "mux2": ("mux", "X", "A0 A1 S"),
    "mux4": ("logic", "X", "A0 A1 A2 A3 S0 S1"),
    "nand2": ("logic", "Y", "A B"),
    "nand2b": ("logic", "Y", "A_N B"),
    "nand3": ("logic", "Y", "A B C"),
    "nand3b": ("logic", "Y", "A_N B C"),
    "nand4": ("logic", "Y", "A B C D"),
    "nor2": ("logic", "Y", "A B"),
    "nor2b": ("logic", "Y", "A B_N"),
    "nor3": ("logic", "Y", "A B C"),
    "nor4": ("logic", "Y", "A B C D"),
    "o21ai": ("logic", "Y", "A1 A2 B1"),
    "or2": ("logic", "X", "A B"),
    "or3": ("logic", "X", "A B C"),
    "or4": ("logic", "X", "A B C D"),
    "sdfbbp": ("flop", "Q Q_N", "CLK D RESET_B SCD SCE SET_B"),
    "sdfrbp": ("flop", "Q Q_N", "CLK D RESET_B SCD SCE"),
    "sdfrbpq": ("flop", "Q", "CLK D RESET_B SCD SCE"),
    "sighold": ("physical", "", "SH"),
    "slgcp": ("gate", "GCLK", "CLK GATE SCE"),
    "tiehi": ("tie", "L_HI", ""),
    "tielo": ("tie", "L_LO", ""),
    "xnor2": ("logic", "Y", "A B"),
    "xor2": ("logic", "X", "A B"),
}

KIT_NAMES = """
a21o_1 a21o_2 a21oi_1 a21oi_2 a221oi_1 a22oi_1 and2_1 and2_2 and3_1 and3_2 and4_1 and4_2 antennanp
buf_1 buf_16 buf_2 buf_4 buf_8 decap_4 decap_8 dfrbp_1 dfrbp_2 dfrbpq_1 dfrbpq_2 dlhq_1 dlhr_1 dlhrq_1
dllr_1 dllrq_1 dlygate4sd1_1 dlygate4sd2_1 dlygate4sd3_1 ebufn_2 ebufn_4 ebufn_8 einvn_2 einvn_4 einvn_8
fill_1 fill_2 fill_4 fill_8 inv_1 inv_16 inv_2 inv_4 inv_8 lgcp_1 mux2_1 mux2_2 mux4_1 nand2_1 nand2_2
nand2b_1 nand2b_2 nand3_1 nand3b_1 nand4_1 nor2_1 nor2_2 nor2b_1 nor2b_2 nor3_1 nor3_2 nor4_1 nor4_2
o21ai_1 or2_1 or2_2 or3_1 or3_2 or4_1 or4_2 sdfbbp_1 sdfrbp_1 sdfrbp_2 sdfrbpq_1 sdfrbpq_2 sighold
slgcp_1 tiehi tielo xnor2_1 xor2_1
"""

MACRO = re.compile(r"RM_IHPSG13_(1P|2P)_\d+x\d+_c\d_bm_bist$")
MACRO_PINS = "CLK MEN WEN REN ADDR DIN DLY DOUT BM BIST_CLK BIST_EN BIST_MEN BIST_WEN BIST_REN BIST_ADDR BIST_DIN BIST_BM"


def kit_cells():
    cells = {}
    for name in KIT_NAMES.split():
        family = re.sub(r"_\d+$", "", name)
        role, outputs, inputs = FAMILIES[family]
        cells["sg13g2_" + name] = (role, tuple(outputs.split()), tuple(inputs.split()))
    return cells


def macro_cell(master):
    ports = ("A",) if MACRO.match(master).group(1) == "1P" else ("A", "B")
    outputs = tuple(f"{port}_DOUT" for port in ports)
    inputs = tuple(f"{port}_{pin}" for port in ports for pin in MACRO_PINS.split() if pin != "DOUT")
    return ("macro", outputs, inputs)


# NETLIST READER
# One flat module of cell instances, declarations and simple assignments;
# any other statement stops the census
TOKEN = re.compile(r"""
    (?P<space>[ \t\r\f\v]+)
  | (?P<newline>\n)
  | (?P<comment>//[^\n]*)
  | (?P<block>/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d+\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<word>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.S | re.X)

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign"}
BEHAVIOUR = {"always", "always_ff", "always_comb", "initial", "reg", "logic", "integer", "parameter", "localparam",
             "supply0", "supply1", "tri", "wand", "wor", "generate", "function", "task", "specify", "defparam"}


class Lexer:
    def __init__(self, path):
        self.path = path
        self.text = open(path, errors="replace").read()
        self.position = 0
        self.line = 1
        self.pending = None

    def error(self, message, line=None):
        raise CensusError(f"{self.path}:{line or self.line}: {message}")

    def _scan(self):
        while self.position < len(self.text):
            match = TOKEN.match(self.text, self.position)
            if not match:
                snippet = self.text[self.position:].split("\n", 1)[0][:60]
                self.error(f"cannot read '{snippet}'")
            self.position = match.end()
            kind = match.lastgroup
            value = match.group()
            line = self.line
            self.line += value.count("\n")
            if kind in ("space", "newline", "comment", "block", "attribute"):
                continue
            return (kind, value, line)
        return ("end", "", self.line)

    def peek(self):
        if self.pending is None:
            self.pending = self._scan()
        return self.pending

    def next(self):
        token = self.peek()
        self.pending = None
        return token

    def expect(self, value):
        kind, text, line = self.next()
        if text != value:
            self.error(f"expected '{value}', found '{text or 'end of file'}'", line)
        return line

    def name(self):
        kind, text, line = self.next()
        if kind == "word" and text not in KEYWORDS:
            return text, False
        if kind == "escaped":
            return text[1:], True
        self.error(f"expected a name, found '{text or 'end of file'}'", line)

    def integer(self):
        kind, text, line = self.next()
        if kind != "number" or not text.isdigit():
            self.error(f"expected an integer, found '{text}'", line)
        return int(text)


def constant_bits(text, lexer, line):
    match = re.fullmatch(r"(\d+)\s*'[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        lexer.error(f"a bare number '{text}' is not a net", line)
    width = int(match.group(1))
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base in ("h", "o") and not re.search(r"[xz?]", digits):
        step = 4 if base == "h" else 3
        bits = "".join(format(int(digit, 16), f"0{step}b") for digit in digits)
    elif base == "d" and digits.isdigit():
        bits = format(int(digits), "b")
    else:
        lexer.error(f"constant '{text}' is not understood", line)
    bits = bits.rjust(width, bits[0] if bits[0] in "xz" else "0")[-width:]
    return ["1'b" + ("x" if bit in "xz?" else bit) for bit in bits]


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}        # name: (direction, bits)
        self.port_order = []
        self.vectors = {}      # name: (msb, lsb)
        self.scalars = set()
        self.instances = {}    # name: (master, {pin: [bits]})
        self.assigns = []      # (line, target bits, source bits)
        self._read()

    # DECLARATIONS
    def _declare(self, name, bounds, kind, lexer, line):
        # A port may be declared once more as a wire of the same width
        if name in self.kinds:
            if kind in self.kinds[name] or self.vectors.get(name) != bounds:
                lexer.error(f"'{name}' is declared twice", line)
            self.kinds[name].add(kind)
            return
        self.kinds[name] = {kind}
        if bounds:
            self.vectors[name] = bounds
        else:
            self.scalars.add(name)

    def _bits_of(self, name, escaped, select, lexer, line):
        if name in self.vectors:
            msb, lsb = self.vectors[name]
            step = -1 if msb >= lsb else 1
            if select is None:
                return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            high, low = select
            for index in (high, low):
                if not min(msb, lsb) <= index <= max(msb, lsb):
                    lexer.error(f"index {index} is outside '{name}' [{msb}:{lsb}]", line)
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        if name in self.scalars:
            if select is not None:
                lexer.error(f"'{name}' is not a vector", line)
            if escaped and re.search(r"\[\d+\]$", name) and name.rsplit("[", 1)[0] in self.vectors:
                lexer.error(f"escaped name '{name}' is also a bit of a vector", line)
            return [name]
        lexer.error(f"net '{name}' is not declared", line)

    def _range(self, lexer):
        if lexer.peek()[1] != "[":
            return None
        lexer.next()
        msb = lexer.integer()
        lexer.expect(":")
        lsb = lexer.integer()
        lexer.expect("]")
        return (msb, lsb)

    # EXPRESSIONS
    def _expression(self, lexer):
        kind, text, line = lexer.peek()
        if text == "{":
            lexer.next()
            bits = []
            while True:
                bits.extend(self._expression(lexer))
                kind, text, line = lexer.next()
                if text == "}":
                    return bits
                if text != ",":
                    lexer.error(f"expected ',' or '}}' in a concatenation, found '{text}'", line)
        if kind == "number":
            lexer.next()
            return constant_bits(text, lexer, line)
        name, escaped = lexer.name()
        select = None
        if lexer.peek()[1] == "[":
            lexer.next()
            high = lexer.integer()
            low = high
            if lexer.peek()[1] == ":":
                lexer.next()
                low = lexer.integer()
            lexer.expect("]")
            select = (high, low)
        return self._bits_of(name, escaped, select, lexer, line)

    # STATEMENTS
    def _read(self):
        lexer = Lexer(self.path)
        self.kinds = {}
        kind, text, line = lexer.next()
        if text != "module":
            lexer.error(f"expected 'module', found '{text or 'end of file'}'", line)
        self.module, _ = lexer.name()
        if lexer.peek()[1] == "(":
            lexer.next()
            if lexer.peek()[1] == ")":
                lexer.next()
            else:
                while True:
                    kind, text, line = lexer.peek()
                    if text in ("input", "output", "inout"):
                        lexer.error("port declarations in the header are not understood", line)
                    name, _ = lexer.name()
                    if name in self.port_order:
                        lexer.error(f"port '{name}' is listed twice in the header", line)
                    self.port_order.append(name)
                    kind, text, line = lexer.next()
                    if text == ")":
                        break
                    if text != ",":
                        lexer.error(f"expected ',' or ')' in the module header, found '{text}'", line)
        lexer.expect(";")

        while True:
            kind, text, line = lexer.next()
            if text == "endmodule":
                break
            if kind == "end":
                lexer.error("end of file before 'endmodule'", line)
            if text in ("input", "output", "inout"):
                self._port_declaration(text, lexer, line)
            elif text == "wire":
                self._wire_declaration(lexer)
            elif text == "assign":
                self._assign(lexer, line)
            elif kind in ("word", "escaped") and text not in KEYWORDS | BEHAVIOUR:
                self._instance(text.lstrip("\\"), lexer, line)
            else:
                lexer.error(f"statement starting with '{text}' is not understood", line)

        kind, text, line = lexer.next()
        if kind != "end":
            lexer.error(f"'{text}' after 'endmodule': the census reads one flat module", line)
        for name in self.port_order:
            if name not in self.ports:
                lexer.error(f"port '{name}' of the header has no direction")
        del self.kinds

    def _port_declaration(self, direction, lexer, line):
        if lexer.peek()[1] == "wire":
            lexer.next()
        bounds = self._range(lexer)
        while True:
            name, _ = lexer.name()
            if name not in self.port_order:
                lexer.error(f"'{name}' is declared {direction} but is not in the module header", line)
            if name in self.ports:
                lexer.error(f"port '{name}' is declared twice", line)
            self._declare(name, bounds, "port", lexer, line)
            self.ports[name] = (direction, self._bits_of(name, False, None, lexer, line))
            kind, text, line = lexer.next()
            if text == ";":
                return
            if text != ",":
                lexer.error(f"expected ',' or ';' in a port declaration, found '{text}'", line)

    def _wire_declaration(self, lexer):
        bounds = self._range(lexer)
        while True:
            line = lexer.peek()[2]
            name, _ = lexer.name()
            self._declare(name, bounds, "wire", lexer, line)
            kind, text, line = lexer.next()
            if text == ";":
                return
            if text != ",":
                lexer.error(f"expected ',' or ';' in a wire declaration, found '{text}'", line)

    def _assign(self, lexer, line):
        target = self._expression(lexer)
        lexer.expect("=")
        source = self._expression(lexer)
        lexer.expect(";")
        if len(target) != len(source):
            lexer.error(f"assignment of {len(source)} bits to {len(target)}", line)
        if any(bit.startswith("1'b") for bit in target):
            lexer.error("assignment to a constant", line)
        self.assigns.append((line, target, source))

    def _instance(self, master, lexer, line):
        if lexer.peek()[1] == "#":
            lexer.error(f"parameters of instance of '{master}' are not understood", line)
        name, _ = lexer.name()
        if name in self.instances:
            lexer.error(f"instance '{name}' appears twice", line)
        lexer.expect("(")
        pins = {}
        if lexer.peek()[1] == ")":
            lexer.next()
        else:
            while True:
                kind, text, pin_line = lexer.next()
                if text != ".":
                    lexer.error(f"connection by position in '{name}' is not understood", pin_line)
                pin, _ = lexer.name()
                if pin in pins:
                    lexer.error(f"pin '{pin}' of '{name}' is connected twice", pin_line)
                lexer.expect("(")
                if lexer.peek()[1] == ")":
                    bits = []
                else:
                    bits = self._expression(lexer)
                lexer.expect(")")
                pins[pin] = bits
                kind, text, pin_line = lexer.next()
                if text == ")":
                    break
                if text != ",":
                    lexer.error(f"expected ',' or ')' in the connections of '{name}', found '{text}'", pin_line)
        lexer.expect(";")
        self.instances[name] = (master, pins, line)


# CONNECTIVITY
class Design:
    def __init__(self, netlist):
        self.netlist = netlist
        self.kit = kit_cells()
        self.roles = {}
        self.driver = {}                      # net: ("port", name) | ("cell", instance, pin) | ("assign", source)
        self.loads = collections.defaultdict(list)
        for name, (direction, bits) in netlist.ports.items():
            for bit in bits:
                if direction == "input":
                    self._drive(bit, ("port", name), name)
                elif direction == "output":
                    self.loads[bit].append(("port", name))
                else:
                    raise CensusError(f"{netlist.path}: inout port '{name}' is not understood")
        for name, (master, pins, line) in netlist.instances.items():
            role, outputs, inputs = self._cell(master, name, line)
            self.roles[name] = role
            for pin, bits in pins.items():
                if pin not in outputs and pin not in inputs:
                    raise CensusError(f"{netlist.path}:{line}: '{master}' has no pin '{pin}' ({name})")
                if role != "macro" and len(bits) > 1:
                    raise CensusError(f"{netlist.path}:{line}: pin '{pin}' of '{name}' takes {len(bits)} bits")
                for bit in bits:
                    if pin in outputs:
                        if bit.startswith("1'b"):
                            raise CensusError(f"{netlist.path}:{line}: output '{pin}' of '{name}' is tied")
                        self._drive(bit, ("cell", name, pin), name)
                    elif not bit.startswith("1'b"):
                        self.loads[bit].append(("cell", name, pin))
        for line, target, source in netlist.assigns:
            for bit, origin in zip(target, source):
                self._drive(bit, ("assign", origin), f"the assignment at line {line}")
                if not origin.startswith("1'b"):
                    self.loads[origin].append(("assign", bit))

    def _cell(self, master, name, line):
        if master in self.kit:
            return self.kit[master]
        if MACRO.match(master):
            return macro_cell(master)
        raise CensusError(f"{self.netlist.path}:{line}: cell '{master}' of '{name}' is not a cell of the kit")

    def _drive(self, bit, origin, who):
        if bit in self.driver:
            first = self.driver[bit]
            first = first[1] if first[0] != "assign" else "an assignment"
            raise CensusError(f"{self.netlist.path}: net '{bit}' has two drivers, {first} and {who}")
        self.driver[bit] = origin

    def pin(self, instance, pin):
        bits = self.netlist.instances[instance][1].get(pin) or []
        return bits[0] if bits else None

    def resolve(self, net):
        # Through assignments to the net's real driver
        seen = set()
        while net is not None and not net.startswith("1'b"):
            origin = self.driver.get(net)
            if origin is None or origin[0] != "assign":
                return net, origin
            if net in seen:
                raise CensusError(f"{self.netlist.path}: assignments loop through '{net}'")
            seen.add(net)
            net = origin[1]
        return net, None


# CLOCK TRACE
Root = collections.namedtuple("Root", "functional test gates cells")


class ClockTracer:
    def __init__(self, design, test_port):
        self.design = design
        self.test_port = test_port
        self.memo = {}
        self.visiting = set()

    def _fail(self, start, message):
        raise CensusError(f"clock of '{start}': {message}")

    def select_polarity(self, net, start):
        # Whether the test-mode port reaches a multiplexer's select inverted
        inverted = False
        seen = set()
        while True:
            net, origin = self.design.resolve(net)
            if origin is None:
                self._fail(start, f"clock multiplexer select '{net}' has no driver")
            if origin[0] == "port":
                if origin[1] != self.test_port:
                    self._fail(start, f"clock multiplexer select comes from port '{origin[1]}', not '{self.test_port}'")
                return inverted
            instance = origin[1]
            role = self.design.roles[instance]
            if role not in ("buffer", "inverter") or instance in seen:
                self._fail(start, f"clock multiplexer select is made by '{instance}', which is no buffer or inverter")
            inverted ^= role == "inverter"
            seen.add(instance)
            net = self.design.pin(instance, "A")

    def trace(self, net, start):
        net, origin = self.design.resolve(net)
        if net in self.memo:
            return self.memo[net]
        if origin is None:
            self._fail(start, f"net '{net}' has no driver")
        if net in self.visiting:
            self._fail(start, f"net '{net}' lies on a loop")
        self.visiting.add(net)
        if origin[0] == "port":
            root = Root(origin[1], None, (), ())
        else:
            instance = origin[1]
            role = self.design.roles[instance]
            master = self.design.netlist.instances[instance][0]
            if role in ("buffer", "inverter"):
                below = self.trace(self.design.pin(instance, "A"), start)
                root = below._replace(cells=below.cells + (instance,))
            elif role == "gate":
                below = self.trace(self.design.pin(instance, "CLK"), start)
                root = below._replace(gates=(instance,) + below.gates, cells=below.cells + (instance,))
            elif role == "mux":
                inverted = self.select_polarity(self.design.pin(instance, "S"), start)
                functional_pin, test_pin = ("A1", "A0") if inverted else ("A0", "A1")
                functional = self.trace(self.design.pin(instance, functional_pin), start)
                test = self.trace(self.design.pin(instance, test_pin), start)
                if functional.test or test.test:
                    self._fail(start, f"clock multiplexer '{instance}' follows another clock multiplexer")
                if test.gates:
                    self._fail(start, f"the test clock of '{instance}' passes a clock gate")
                root = Root(functional.functional, test.functional, functional.gates,
                            functional.cells + test.cells + (instance,))
            else:
                self._fail(start, f"net '{net}' is driven by '{instance}' ({master}), which is no buffer, "
                                  "inverter, clock gate or clock multiplexer")
        self.visiting.discard(net)
        self.memo[net] = root
        return root


# FEEDBACK
# Logic functions of the kit's cells on words of truth-table bits
FUNCTIONS = {
    "a21o": lambda pin, ones: (pin["A1"] & pin["A2"]) | pin["B1"],
    "a21oi": lambda pin, ones: ones ^ ((pin["A1"] & pin["A2"]) | pin["B1"]),
    "a221oi": lambda pin, ones: ones ^ ((pin["A1"] & pin["A2"]) | (pin["B1"] & pin["B2"]) | pin["C1"]),
    "a22oi": lambda pin, ones: ones ^ ((pin["A1"] & pin["A2"]) | (pin["B1"] & pin["B2"])),
    "and2": lambda pin, ones: pin["A"] & pin["B"],
    "and3": lambda pin, ones: pin["A"] & pin["B"] & pin["C"],
    "and4": lambda pin, ones: pin["A"] & pin["B"] & pin["C"] & pin["D"],
    "buf": lambda pin, ones: pin["A"],
    "dlygate4sd1": lambda pin, ones: pin["A"],
    "dlygate4sd2": lambda pin, ones: pin["A"],
    "dlygate4sd3": lambda pin, ones: pin["A"],
    "inv": lambda pin, ones: ones ^ pin["A"],
    "mux2": lambda pin, ones: (pin["A0"] & (ones ^ pin["S"])) | (pin["A1"] & pin["S"]),
    "mux4": lambda pin, ones: (((pin["A0"] & (ones ^ pin["S0"])) | (pin["A1"] & pin["S0"])) & (ones ^ pin["S1"]))
                         | (((pin["A2"] & (ones ^ pin["S0"])) | (pin["A3"] & pin["S0"])) & pin["S1"]),
    "nand2": lambda pin, ones: ones ^ (pin["A"] & pin["B"]),
    "nand2b": lambda pin, ones: ones ^ ((ones ^ pin["A_N"]) & pin["B"]),
    "nand3": lambda pin, ones: ones ^ (pin["A"] & pin["B"] & pin["C"]),
    "nand3b": lambda pin, ones: ones ^ ((ones ^ pin["A_N"]) & pin["B"] & pin["C"]),
    "nand4": lambda pin, ones: ones ^ (pin["A"] & pin["B"] & pin["C"] & pin["D"]),
    "nor2": lambda pin, ones: ones ^ (pin["A"] | pin["B"]),
    "nor2b": lambda pin, ones: ones ^ (pin["A"] | (ones ^ pin["B_N"])),
    "nor3": lambda pin, ones: ones ^ (pin["A"] | pin["B"] | pin["C"]),
    "nor4": lambda pin, ones: ones ^ (pin["A"] | pin["B"] | pin["C"] | pin["D"]),
    "o21ai": lambda pin, ones: ones ^ ((pin["A1"] | pin["A2"]) & pin["B1"]),
    "or2": lambda pin, ones: pin["A"] | pin["B"],
    "or3": lambda pin, ones: pin["A"] | pin["B"] | pin["C"],
    "or4": lambda pin, ones: pin["A"] | pin["B"] | pin["C"] | pin["D"],
    "xnor2": lambda pin, ones: ones ^ pin["A"] ^ pin["B"],
    "xor2": lambda pin, ones: pin["A"] ^ pin["B"],
}


def family_of(master):
    return re.sub(r"_\d+$", "", master[len("sg13g2_"):])


def feedback(design, register, data_net, outputs, limit, leaf_limit):
    # The cells on paths from the register's outputs back to its data input;
    # returns whether there is such a path, whether those cells form a hold
    # multiplexer, and the cells
    cone = {}
    todo = [data_net]
    found = False
    while todo:
        net, origin = design.resolve(todo.pop())
        if origin is None or origin[0] != "cell":
            continue
        instance = origin[1]
        if instance == register:
            found = True
            continue
        if instance in cone:
            continue
        role = design.roles[instance]
        if role not in ("logic", "buffer", "inverter", "mux"):
            continue
        pins = design.netlist.instances[instance][1]
        inputs = {pin: bits[0] for pin, bits in pins.items() if pin != origin[2] and bits}
        cone[instance] = (net, inputs)
        if len(cone) > limit:
            raise CensusError(f"the data cone of '{register}' passes {limit} cells (--cone-limit)")
        todo.extend(net for net in inputs.values() if not net.startswith("1'b"))
    if not found:
        return False, False, []

    # Cells of the cone that the outputs reach
    reached = set()
    todo = list(outputs)
    while todo:
        net = todo.pop()
        for load in design.loads.get(net, ()):
            if load[0] == "assign":
                todo.append(load[1])
            elif load[0] == "cell" and load[1] in cone and load[1] not in reached:
                reached.add(load[1])
                todo.append(cone[load[1]][0])

    # Of those, the cells whose every load is the data pin or another such cell
    private = set()
    changed = True
    while changed:
        changed = False
        for instance in reached - private:
            loads = design.loads.get(cone[instance][0], ())
            if all((load[0] == "cell" and (load[1] in private or (load[1] == register and load[2] == "D")))
                   for load in loads):
                private.add(instance)
                changed = True
    if private != reached:
        return True, False, sorted(private)

    # Hold multiplexer: over these cells the data input keeps the output's
    # value or takes one that does not depend on it, and keeps it for some
    # value of the other inputs
    driven = {cone[instance][0]: instance for instance in reached}
    leaves = []
    for instance in reached:
        for net in cone[instance][1].values():
            net = design.resolve(net)[0]
            if net not in driven and net not in outputs and not net.startswith("1'b") and net not in leaves:
                leaves.append(net)
    if len(leaves) > leaf_limit:
        return True, False, sorted(private)
    size = 1 << (len(leaves) + 1)
    mask = (1 << size) - 1
    own = sum(1 << index for index in range(size) if index & 1)
    values = {"1'b0": 0, "1'b1": mask}
    for position, net in enumerate(leaves, 1):
        values[net] = sum(1 << index for index in range(size) if index >> position & 1)
    for position, net in enumerate(outputs):
        values[net] = own if position == 0 else mask ^ own

    def value(net):
        net = design.resolve(net)[0]
        if net in values:
            return values[net]
        if net in computing:
            raise KeyError(net)
        computing.add(net)
        instance = driven[net]
        function = FUNCTIONS.get(family_of(design.netlist.instances[instance][0]))
        if function is None:
            raise KeyError(instance)
        values[net] = function({pin: value(input_net) for pin, input_net in cone[instance][1].items()}, mask) & mask
        return values[net]

    computing = set()
    try:
        data = value(data_net)
    except KeyError:
        return True, False, sorted(private)
    low = data & ~own & mask
    high = (data & own) >> 1
    positive_unate = (low & ~high) == 0
    depends = low != high
    return True, positive_unate and depends, sorted(private)


# CENSUS
KIND = re.compile(r"\$_([A-Z]+)_([A-Z0-9]*)_$")
ENABLE_KINDS = {"DFFE", "SDFFE", "SDFFCE", "DFFSRE", "ALDFFE"}
PLAIN_KINDS = {"DFF", "SDFF", "DFFSR", "ALDFF"}


def module_of(name):
    return name.split(".", 1)[0] if "." in name else "(top)"


def group_of(name):
    return re.sub(r"\[\d+\]$", "", KIND.sub("", name))


def census(design, arguments):
    tracer = ClockTracer(design, arguments.test_port)
    sync = re.compile(arguments.sync_pattern)
    registers = []
    latches = []
    gates = {}
    macros = {}
    clock_cells = set()
    # Spares take no clock and are counted apart
    design.spare_prefix = arguments.spare_prefix
    design.spares = collections.Counter()
    for name, (master, pins, line) in design.netlist.instances.items():
        role = design.roles[name]
        if name.startswith(arguments.spare_prefix):
            design.spares[role] += 1
            continue
        if role == "gate":
            gates[name] = tracer.trace(design.pin(name, "CLK"), name)
            clock_cells.update(gates[name].cells)
            clock_cells.add(name)
        elif role == "macro":
            for pin in ("A_CLK", "B_CLK"):
                net = design.pin(name, pin)
                if net:
                    macros.setdefault(name, []).append(tracer.trace(net, name))
                    clock_cells.update(macros[name][-1].cells)
        elif role == "latch":
            enable_pin = "GATE" if "GATE" in pins else "GATE_N"
            latches.append((name, master, design.pin(name, enable_pin)))

    for name, (master, pins, line) in design.netlist.instances.items():
        if design.roles[name] != "flop" or name.startswith(arguments.spare_prefix):
            continue
        clock_net = design.pin(name, "CLK")
        if clock_net is None or clock_net.startswith("1'b"):
            raise CensusError(f"{design.netlist.path}:{line}: register '{name}' has no clock")
        root = tracer.trace(clock_net, name)
        clock_cells.update(root.cells)
        match = KIND.search(name)
        kind = match.group(1) if match else None
        if kind and kind not in ENABLE_KINDS | PLAIN_KINDS:
            raise CensusError(f"{design.netlist.path}:{line}: register kind '{match.group()}' of '{name}' is not understood")
        data_net = design.pin(name, "D")
        outputs = [design.pin(name, pin) for pin in ("Q", "Q_N") if design.pin(name, pin)]
        looped, hold, mux = (False, False, [])
        if data_net and not data_net.startswith("1'b"):
            looped, hold, mux = feedback(design, name, data_net, outputs, arguments.cone_limit, arguments.leaf_limit)
        structure = "hold-mux" if hold else ("loop" if looped else "-")
        notes = []
        if root.gates:
            category = "behind-gate"
            if kind in ENABLE_KINDS or hold:
                notes.append("behind a gate and load-enabled by a multiplexer")
        elif sync.search(name):
            category = "synchroniser"
            if kind in ENABLE_KINDS or hold:
                notes.append("synchroniser with a load enable")
        elif kind is None:
            category = "load-enabled-ungated" if hold else "free-running"
            notes.append("no synthesis kind in the name, class from the hold multiplexer")
        elif kind in ENABLE_KINDS:
            category = "load-enabled-ungated" if looped else "free-running"
            if not looped:
                notes.append("enable kind in the name but no feedback in the netlist")
        else:
            category = "free-running"
            if hold:
                notes.append("hold multiplexer in the netlist but no enable kind in the name")
        registers.append({
            "name": name, "cell": master, "clock": root.functional, "test_clock": root.test or "-",
            "module": module_of(name), "class": category, "kind": kind or "-",
            "gate": root.gates[0] if root.gates else "-", "mux": mux if category == "load-enabled-ungated" else [],
            "feedback": structure,
            "notes": "; ".join(notes) or "-",
        })

    if not registers:
        raise CensusError(f"{design.netlist.path}: no registers")
    clock_ports = arguments.clock_ports.split(",")
    declared = [port for port in clock_ports if design.netlist.ports.get(port, ("",))[0] == "input"]
    if not declared:
        raise CensusError(f"{design.netlist.path}: no clock port ({', '.join(clock_ports)})")
    for register in registers:
        if register["clock"] not in clock_ports:
            raise CensusError(f"clock of '{register['name']}' comes from port '{register['clock']}', "
                              f"which is no clock port ({', '.join(clock_ports)})")
        if register["test_clock"] not in ("-", arguments.test_clock):
            raise CensusError(f"test clock of '{register['name']}' comes from port '{register['test_clock']}', "
                              f"not '{arguments.test_clock}'")

    # Clock buffers below a gate, at the leaves (driving a register's clock
    # pin) and in the trunk
    design.buffer_place = {}
    clock_pins = {register["name"] for register in registers}
    for name in clock_cells:
        if design.roles[name] in ("buffer", "inverter"):
            output = design.pin(name, "X") or design.pin(name, "Y")
            root = tracer.memo[design.resolve(output)[0]]
            loads = design.loads.get(output, ())
            if root.gates:
                place = "below gates"
            elif any(load[0] == "cell" and load[1] in clock_pins and load[2] == "CLK" for load in loads):
                place = "leaves"
            else:
                place = "trunk"
            design.buffer_place[name] = (place, root.functional)

    # A synchroniser's first stage takes a port or another clock's register,
    # and each later stage the stage before it
    by_name = {register["name"]: register for register in registers}
    for register in registers:
        if register["class"] != "synchroniser":
            continue
        net, origin = design.resolve(design.pin(register["name"], "D"))
        while origin and origin[0] == "cell" and design.roles[origin[1]] == "buffer":
            net, origin = design.resolve(design.pin(origin[1], "A"))
        source = by_name.get(origin[1]) if origin and origin[0] == "cell" else None
        instance = register["name"].split(".stage", 1)[0]
        if origin and origin[0] == "port":
            continue
        if source and (source["clock"] != register["clock"] or source["name"].split(".stage", 1)[0] == instance):
            continue
        note = "synchroniser stage without a synchroniser's input"
        register["notes"] = note if register["notes"] == "-" else register["notes"] + "; " + note

    clocks = sorted({register["clock"] for register in registers})
    test_clocks = sorted({register["test_clock"] for register in registers} - {"-"})
    return registers, latches, gates, macros, clock_cells, clocks, test_clocks


# TABLES
def table(headers, rows, aligns=None):
    widths = [max(len(str(row[index])) for row in [headers] + rows) for index in range(len(headers))]
    aligns = aligns or ["<"] + [">"] * (len(headers) - 1)
    lines = []
    for row in [headers] + rows:
        lines.append("  ".join(f"{str(cell):{align}{width}}" for cell, align, width in zip(row, aligns, widths)).rstrip())
        if row is headers:
            lines.append("  ".join("-" * width for width in widths))
    return "\n".join(lines)


def rst_table(headers, rows):
    widths = [max(len(str(row[index])) for row in [headers] + rows) for index in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{str(cell):<{width}}" for cell, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def number(value):
    return f"{value:,}"


def share_text(gated, ungated):
    return f"{100.0 * gated / (gated + ungated):.1f}%" if gated + ungated else "-"


def count_rows(registers, key):
    counts = collections.defaultdict(collections.Counter)
    for register in registers:
        counts[register[key]][register["class"]] += 1
    keys = sorted(counts, key=lambda item: (-counts[item]["load-enabled-ungated"], item))
    rows = []
    for item in keys:
        row = counts[item]
        rows.append([item] + [number(row[category]) for category in CLASSES]
                    + [number(sum(row.values())), share_text(row["behind-gate"], row["load-enabled-ungated"])])
    total = collections.Counter(register["class"] for register in registers)
    rows.append(["total"] + [number(total[category]) for category in CLASSES]
                + [number(len(registers)), share_text(total["behind-gate"], total["load-enabled-ungated"])])
    return rows


# POWER
def read_power(path):
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            raise CensusError(f"{path}: header {header} is not {expected}")
        for line_number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise CensusError(f"{path}:{line_number}: {len(fields)} fields where 6 were expected")
            try:
                internal, switching, leakage, total = (float(field) for field in fields[2:])
            except ValueError:
                raise CensusError(f"{path}:{line_number}: a power figure is not a number")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                raise CensusError(f"{path}:{line_number}: the parts do not add up to the total")
            if fields[0] in power:
                raise CensusError(f"{path}:{line_number}: '{fields[0]}' appears twice")
            power[fields[0]] = (fields[1], internal + switching, leakage)
    return power


def power_tables(design, registers, latches, gates, macros, clock_cells, path):
    power = read_power(path)
    instances = design.netlist.instances
    missing = sorted(set(instances) - set(power))
    extra = sorted(set(power) - set(instances))
    if missing or extra:
        raise CensusError(f"{path}: {len(missing)} instances of the netlist have no power ({', '.join(missing[:3])}) "
                          f"and {len(extra)} rows name no instance ({', '.join(extra[:3])})")
    for name, (cell, dynamic, leakage) in power.items():
        if cell != instances[name][0]:
            raise CensusError(f"{path}: '{name}' is a {cell} there and a {instances[name][0]} in the netlist")

    # PARTS
    part_of = {}
    for name in clock_cells:
        if name in design.buffer_place:
            part_of[name] = "clock buffers, " + design.buffer_place[name][0]
        else:
            part_of[name] = {"gate": "clock gates", "mux": "clock multiplexers"}[design.roles[name]]
    for register in registers:
        part_of[register["name"]] = register["class"]
    for name, master, enable in latches:
        part_of[name] = "latches"
    for name in macros:
        part_of[name] = "SRAM macros"
    mux_owner = {}
    for register in registers:
        for cell in register["mux"]:
            if cell in part_of:
                raise CensusError(f"'{cell}' is a feedback multiplexer cell and in the part '{part_of[cell]}'")
            mux_owner[cell] = register["name"]
            part_of[cell] = "feedback multiplexers"
    dynamic = collections.defaultdict(float)
    cells = collections.Counter()
    leakage = 0.0
    for name in instances:
        if name.startswith(design.spare_prefix):
            part_of[name] = "spare cells"
    for name, (cell, power_dynamic, power_leakage) in power.items():
        part = part_of.get(name, "tie and fill cells" if design.roles[name] in ("tie", "physical") else "other logic")
        dynamic[part] += power_dynamic
        cells[part] += 1
        leakage += power_leakage
    total = sum(dynamic.values()) + leakage

    groups = [
        ("Clock network", ["clock buffers, trunk", "clock buffers, leaves", "clock buffers, below gates",
                           "clock gates", "clock multiplexers"]),
        ("Sequential", list(CLASSES) + ["latches"]),
        ("Combinational", ["feedback multiplexers", "other logic", "tie and fill cells", "spare cells"]),
        ("Macro", ["SRAM macros"]),
    ]
    part_rows = []
    for group, parts in groups:
        group_power = sum(dynamic[part] for part in parts)
        for part in parts:
            if cells[part]:
                part_rows.append([group, part, number(cells[part]), f"{dynamic[part] * 1e3:.3f}",
                                  f"{dynamic[part] / cells[part] * 1e6:.3f}", f"{100 * dynamic[part] / total:.1f}%"])
        part_rows.append([group, "all", number(sum(cells[part] for part in parts)), f"{group_power * 1e3:.3f}", "",
                          f"{100 * group_power / total:.1f}%"])
    part_rows.append(["Leakage", "every cell", number(len(power)), f"{leakage * 1e3:.3f}", "",
                      f"{100 * leakage / total:.1f}%"])
    part_rows.append(["Total", "", number(len(power)), f"{total * 1e3:.3f}", "", "100.0%"])
    part_headers = ["group", "part", "cells", "mW", "uW each", "share"]

    # PREDICTION
    # A group is one RTL register, the name without its last index; groups of
    # one bit keep their multiplexer
    behind = [register for register in registers if register["class"] == "behind-gate"]
    gated_average = sum(power[register["name"]][1] for register in behind) / len(behind) if behind else 0.0
    gate_average = sum(power[name][1] for name in gates) / len(gates) if gates else 0.0
    if not behind or not gates:
        raise CensusError("the netlist has no gated register to take the averages of the prediction from")
    groups_found = collections.defaultdict(list)
    for register in registers:
        if register["class"] == "load-enabled-ungated":
            groups_found[group_of(register["name"])].append(register)
    leaf_power = collections.defaultdict(float)
    for name, (place, clock) in design.buffer_place.items():
        if place == "leaves":
            leaf_power[clock] += power[name][1]
    leaf_sinks = collections.Counter(register["clock"] for register in registers if register["class"] != "behind-gate")
    leaf_each = {clock: leaf_power[clock] / leaf_sinks[clock] for clock in leaf_sinks}
    predictions = {}
    for key in ("module", "clock"):
        rows = collections.defaultdict(lambda: [0, 0, 0, 0.0, 0.0, 0.0, 0.0])
        for members in groups_found.values():
            row = rows[members[0][key]]
            row[0] += len(members)
            if len(members) < 2:
                continue
            now = sum(power[register["name"]][1] + sum(power[cell][1] for cell in register["mux"])
                      for register in members)
            after = len(members) * gated_average + gate_average
            row[1] += len(members)
            row[2] += 1
            row[3] += now
            row[4] += after
            row[5] += now - after
            row[6] += len(members) * leaf_each[members[0]["clock"]]
        order = sorted(rows, key=lambda item: -rows[item][5])
        totals = [sum(rows[item][index] for item in order) for index in range(7)]
        table_rows = []
        for item, row in [(item, rows[item]) for item in order] + [("total", totals)]:
            table_rows.append([item, number(row[0]), number(row[1]), number(row[2]), f"{row[3] * 1e3:.3f}",
                               f"{row[4] * 1e3:.3f}", f"{row[5] * 1e3:.3f}", f"{row[6] * 1e3:.3f}"])
        predictions[key] = (table_rows, totals[5], totals[6])
    saving = predictions["clock"][1]
    leaves = predictions["clock"][2]
    prediction_headers = ["ungated", "gated", "gates", "now mW", "after mW", "saving mW", "leaves mW"]

    lines = ["Power at the workload by part; dynamic power by part, leakage of every cell on its own line",
             table(part_headers, part_rows, ["<", "<", ">", ">", ">", ">"]), ""]
    lines.append(f"Averages: behind-gate register {gated_average * 1e6:.3f} uW, clock gate {gate_average * 1e6:.3f} uW, "
                 "leaf clock buffers per register on the free clock "
                 + ", ".join(f"{clock} {leaf_each[clock] * 1e6:.3f} uW" for clock in sorted(leaf_each)))
    lines.append("")
    lines.append("Prediction: every load-enabled ungated group of two or more bits behind one gate; a gated")
    lines.append("register falls to the behind-gate average, each group adds one gate at the gates' average and")
    lines.append("loses its mux cells (saving); the leaf clock buffers' power per register on the free clock,")
    lines.append("which the gated registers would leave as well, is given apart (leaves)")
    for key in ("module", "clock"):
        lines.append("")
        lines.append(table([key] + prediction_headers, predictions[key][0]))
    lines.append("")
    lines.append(f"Predicted power {total * 1e3:.3f} - {saving * 1e3:.3f} = {(total - saving) * 1e3:.3f} mW, "
                 f"and {(total - saving - leaves) * 1e3:.3f} mW with the leaves")
    return {
        "text": "\n".join(lines),
        "tables": [(part_headers, part_rows)] + [([key] + prediction_headers, predictions[key][0])
                                                  for key in ("module", "clock")],
    }


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Registers of a gate-level netlist by clock, module and class")
    parser.add_argument("netlist")
    parser.add_argument("--out", help="TSV of every register and latch")
    parser.add_argument("--min-gated-share", type=float, help="percent of load-enabled registers that must be behind a gate")
    parser.add_argument("--power", help="instance power table of a sign-off run on this netlist's layout")
    parser.add_argument("--rst", help="the tables again as reStructuredText")
    parser.add_argument("--clock-ports", default="core_clk,cpu_clk,rc_clk", help="functional clock ports")
    parser.add_argument("--test-clock", default="scan_clk", help="clock that the clock multiplexers select in test")
    parser.add_argument("--test-port", default="scan_mode", help="select of the clock multiplexers")
    parser.add_argument("--sync-pattern", default=r"\.u_\w+\.stage(\[\d+\])+(\$_\w+_)?$",
                        help="names of synchroniser stages")
    parser.add_argument("--cone-limit", type=int, default=20000, help="cells searched for a register's feedback")
    parser.add_argument("--leaf-limit", type=int, default=14, help="inputs of a feedback multiplexer that are evaluated")
    parser.add_argument("--spare-prefix", default="spare_", help="names of the spare cells, which are counted apart")
    arguments = parser.parse_args()

    try:
        netlist = Netlist(arguments.netlist)
        design = Design(netlist)
        registers, latches, gates, macros, clock_cells, clocks, test_clocks = census(design, arguments)
        power = None
        if arguments.power:
            power = power_tables(design, registers, latches, gates, macros, clock_cells, arguments.power)
    except (CensusError, OSError) as error:
        print(f"register_census: FAIL {error}", file=sys.stderr)
        sys.exit(2)

    counts = collections.Counter(register["class"] for register in registers)
    gated = counts["behind-gate"]
    ungated = counts["load-enabled-ungated"]
    headers = ["clock"] + list(CLASSES) + ["total", "gated share"]
    clock_rows = count_rows(registers, "clock")
    module_rows = count_rows(registers, "module")
    kinds = collections.defaultdict(collections.Counter)
    for register in registers:
        kinds[register["class"]][register["kind"]] += 1
    class_rows = [[category, number(counts[category]),
                   ", ".join(f"{kind} {number(count)}" for kind, count in sorted(kinds[category].items()))]
                  for category in CLASSES]
    class_rows.append(["total", number(len(registers)), ""])
    behind = collections.Counter(register["gate"] for register in registers if register["gate"] != "-")
    gate_rows = [[name, gates[name].functional, number(behind[name])] for name in sorted(gates)]
    notes = collections.defaultdict(collections.Counter)
    for register in registers:
        if register["notes"] != "-":
            notes[register["notes"]][group_of(register["name"])] += 1

    print(f"Register census of {arguments.netlist} (module {netlist.module}) by flow/register_census.py")
    print()
    print(RULES.format(test_port=arguments.test_port, sync_pattern=arguments.sync_pattern))
    print(f"{number(len(registers))} registers, {len(latches)} latches, {len(gates)} clock gates, "
          f"{len(macros)} SRAM macros (not counted)")
    print(f"Functional clocks: {', '.join(clocks)}; test clock: {', '.join(test_clocks) or 'none'}")
    spare_total = sum(design.spares.values())
    print(f"Spare cells, not counted: {spare_total}" + (" (" + ", ".join(
        f"{role} {count}" for role, count in sorted(design.spares.items())) + ")" if spare_total else ""))
    print()
    print(table(headers, clock_rows))
    print()
    print(table(["module"] + headers[1:], module_rows))
    print()
    print(table(["class", "registers", "synthesis kinds"], class_rows, ["<", ">", "<"]))
    print()
    if gate_rows:
        print(table(["clock gate", "clock", "registers"], gate_rows))
        print()
    if latches:
        print(table(["latch", "cell", "enable"], [list(latch) for latch in latches], ["<", "<", "<"]))
        print()
    for note, groups in sorted(notes.items()):
        print(f"Note: {number(sum(groups.values()))} registers: {note}")
        print("  " + ", ".join(f"{group} {count}" for group, count in sorted(groups.items(), key=lambda item: -item[1])))
    if notes:
        print()
    if power:
        print(power["text"])
        print()

    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write("name\tcell\tclock\tmodule\tclass\tkind\tgate\tfeedback\tmux_cells\tnotes\n")
            for register in registers:
                handle.write("\t".join([register["name"], register["cell"], register["clock"], register["module"],
                                        register["class"], register["kind"], register["gate"], register["feedback"],
                                        str(len(register["mux"])), register["notes"]]) + "\n")
            for name, master, enable in latches:
                handle.write("\t".join([name, master, "-", module_of(name), "latch", "-", "-", "-", "0", "-"]) + "\n")

    if arguments.rst:
        with open(arguments.rst, "w") as handle:
            handle.write(f"Tables of flow/register_census.py on {arguments.netlist}\n\n")
            handle.write(rst_table(headers, clock_rows) + "\n\n")
            handle.write(rst_table(["module"] + headers[1:], module_rows) + "\n\n")
            handle.write(rst_table(["class", "registers", "synthesis kinds"], class_rows) + "\n\n")
            if power:
                for headers_, rows in power["tables"]:
                    handle.write(rst_table(headers_, rows) + "\n\n")

    share = share_text(gated, ungated)
    print(f"Gated share of load-enabled registers: {number(gated)} / ({number(gated)} + {number(ungated)}) = {share}")
    if arguments.min_gated_share is not None:
        if gated + ungated and 100.0 * gated / (gated + ungated) < arguments.min_gated_share:
            print(f"FAIL gated share {share} is below {arguments.min_gated_share:g}%")
            sys.exit(1)
        print(f"PASS gated share {share} is at least {arguments.min_gated_share:g}%")


if __name__ == "__main__":
    main()
