#!/usr/bin/env python3
# Register next states of two flat netlists compared in algebraic normal form
import argparse
import fnmatch
import gzip
import itertools
import re
import sys
import time
from functools import reduce
from pathlib import Path

sys.dont_write_bytecode = True
# Cuts are rebuilt by recursion through AND and OR chains, as deep as a carry chain
sys.setrecursionlimit(20000)
sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Connectivity, NetlistError, is_constant, kit_name, read_netlist

ZERO = frozenset()
ONE = frozenset([0])
SCAN_ENABLE = "SE"
# Case splits on one register, so 16 cases at most
SPLITS = 4
# A rebuilt OR or XOR past this many monomials is cut whole, to keep products of cuts small
SPREAD = 64
# Puts back in one decision; a cut can come back through a buffer of its own net
SUBSTITUTIONS = 20000
REGISTER_SUFFIX = re.compile(r"\$_\w*_$")
LIBERTY_LINE = re.compile(r"[{}]|\b(direction|function|next_state|clear|preset)\s*:")
LIBERTY_ITEM = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*("[^"]*"|[^;{}"]*?)\s*;', re.S)
FUNCTION_TOKEN = re.compile(r"[A-Za-z_][\w\[\]]*|\d+|\S")


class Failure:
    def __init__(self, reason):
        self.reason = reason


# Liberty reading

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        try:
            with opener(path, "rt", errors="replace") as handle:
                text = handle.read()
        except OSError as error:
            raise NetlistError("%s: %s" % (path, error))
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        # Timing tables are most of the text and carry nothing read here
        text = "\n".join(line for line in text.splitlines() if LIBERTY_LINE.search(line))
        stack = []
        cell = None
        for match in LIBERTY_ITEM.finditer(text):
            group, names, close, key, value = match.groups()
            if group:
                names = [n.strip().strip('"') for n in names.split(",")]
                stack.append((group, names))
                if group == "cell":
                    cell = {"pins": {}, "functions": {}, "ff": None, "state": False, "macro": False}
                    cells[kit_name(names[0])] = cell
                elif cell is None:
                    continue
                elif group == "ff":
                    cell["ff"] = {"variables": names}
                elif group in ("latch", "statetable", "ff_bank", "latch_bank"):
                    cell["state"] = True
                elif group == "memory":
                    cell["macro"] = True
            elif close:
                if not stack:
                    raise NetlistError("%s: unbalanced braces" % path)
                if stack.pop()[0] == "cell":
                    cell = None
            elif cell is not None and len(stack) >= 2:
                group, names = stack[-1]
                value = value.strip().strip('"')
                if group in ("pin", "bus") and stack[-2][0] == "cell":
                    for pin in names:
                        if key == "direction":
                            cell["pins"][pin] = value
                        elif key == "function":
                            cell["functions"][pin] = value
                elif group == "ff" and key in ("next_state", "clear", "preset"):
                    cell["ff"][key] = value
    return cells


# Local functions as truth tables

class Expression:
    def __init__(self, text, inputs, full):
        self.tokens = FUNCTION_TOKEN.findall(text)
        self.position = 0
        self.inputs = inputs
        self.full = full

    def parse(self):
        value = self.disjunction()
        if self.position != len(self.tokens):
            raise ValueError("trailing '%s'" % self.tokens[self.position])
        return value

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def disjunction(self):
        value = self.conjunction()
        while self.peek() in ("+", "|"):
            self.position += 1
            value |= self.conjunction()
        return value

    def conjunction(self):
        value = self.exclusive()
        while True:
            token = self.peek()
            if token in ("*", "&"):
                self.position += 1
            elif token is None or token in ("+", "|", ")", "^", "'"):
                return value
            value &= self.exclusive()

    def exclusive(self):
        value = self.unary()
        while self.peek() == "^":
            self.position += 1
            value ^= self.unary()
        return value

    def unary(self):
        token = self.peek()
        if token is None:
            raise ValueError("unexpected end")
        self.position += 1
        if token in ("!", "~"):
            return self.full ^ self.unary()
        if token == "(":
            value = self.disjunction()
            if self.peek() != ")":
                raise ValueError("missing ')'")
            self.position += 1
        elif token in ("0", "1"):
            value = self.full if token == "1" else 0
        elif token in self.inputs:
            value = self.inputs[token]
        else:
            raise ValueError("unknown name '%s'" % token)
        while self.peek() == "'":
            self.position += 1
            value ^= self.full
        return value


# Truth tables over n inputs, one bit per row
class Table:

    def __init__(self, names):
        self.names = names
        self.size = len(names)
        self.rows = 1 << self.size
        self.full = (1 << self.rows) - 1
        self.variables = [sum(1 << r for r in range(self.rows) if r >> i & 1) for i in range(self.size)]

    def function(self, text, extra=None):
        inputs = dict(zip(self.names, self.variables))
        inputs.update(extra or {})
        return Expression(text, inputs, self.full).parse()

    def exists(self, f, indices):
        for i in indices:
            shift = 1 << i
            low = (f & ~self.variables[i] & self.full) | ((f & self.variables[i]) >> shift)
            f = low | (low << shift)
        return f

    def support(self, f):
        return [i for i in range(self.size) if self.exists(f, [i]) != f]

    def and_parts(self, f, support):
        if len(support) <= 1:
            return [f]
        first, rest = support[0], support[1:]
        for size in range(len(rest)):
            for chosen in itertools.combinations(rest, size):
                block = [first] + list(chosen)
                others = [i for i in rest if i not in chosen]
                head = self.exists(f, others)
                tail = self.exists(f, block)
                if head & tail == f:
                    return [head] + self.and_parts(tail, others)
        return [f]

    def monomials(self, f):
        for i in range(self.size):
            f ^= (f & ~self.variables[i] & self.full) << (1 << i)
        return [tuple(self.names[i] for i in range(self.size) if r >> i & 1) for r in range(self.rows) if f >> r & 1]

    def form(self, f):
        # Constant, pin, AND of parts over disjoint pins, or ANF sum. An AND is kept as one so
        # that OR, NAND and NOR trees keep their factors.
        if f == 0:
            return ("const", 0)
        if f == self.full:
            return ("const", 1)
        for sign in (0, 1):
            g = f ^ self.full if sign else f
            support = self.support(g)
            if len(support) == 1 and g == self.variables[support[0]]:
                return ("pin", sign, self.names[support[0]])
            parts = self.and_parts(g, support)
            if len(parts) > 1:
                return ("and", sign, [self.form(p) for p in parts])
        return ("sum", self.monomials(f))


def form_pins(form):
    if form[0] == "pin":
        return {form[2]}
    if form[0] == "and":
        return set().union(*(form_pins(p) for p in form[2]))
    if form[0] == "sum":
        return {pin for monomial in form[1] for pin in monomial}
    return set()


class CellModel:
    def __init__(self, name, record):
        self.name = name
        self.directions = {p: d for p, d in record["pins"].items() if d in ("input", "output", "inout")}
        self.macro = record["macro"]
        self.inputs = sorted(p for p, d in self.directions.items() if d == "input")
        self.outputs = {}
        self.flop = None
        self.problem = None
        table = Table(self.inputs)
        if record["ff"] and not record["state"]:
            self.read_flop(record, table)
        elif not self.macro:
            for pin, direction in self.directions.items():
                text = record["functions"].get(pin)
                if direction != "output" or text is None or record["state"]:
                    continue
                try:
                    self.outputs[pin] = table.form(table.function(text))
                except ValueError:
                    pass

    def read_flop(self, record, table):
        ff = record["ff"]
        state, inverse = (ff["variables"] + ["", ""])[:2]
        single = Table([state])
        extra = {state: single.variables[0], inverse: single.full ^ single.variables[0]}
        polarity = {}
        for pin, text in record["functions"].items():
            if self.directions.get(pin) != "output":
                continue
            try:
                f = Expression(text, extra, single.full).parse()
            except ValueError:
                continue
            if f in (single.variables[0], single.full ^ single.variables[0]):
                polarity[pin] = 0 if f == single.variables[0] else 1
        # The register value is Q: a QN output is its inverse whichever ff variable it names
        if "QN" in polarity:
            offset = 1 ^ polarity["QN"]
        elif "Q" in polarity:
            offset = polarity["Q"]
        else:
            self.problem = "has neither Q nor QN as a function of its state"
            return
        try:
            next_state = table.function(ff["next_state"]) ^ (table.full if offset else 0)
            guards = {key: table.form(table.function(ff[key])) for key in ("clear", "preset") if key in ff}
        except (KeyError, ValueError) as error:
            self.problem = "next state not readable (%s)" % error
            return
        self.flop = {
            "next": table.form(next_state),
            "guards": guards,
            "outputs": {pin: offset ^ k for pin, k in polarity.items()},
        }


# Values
# anf is a frozenset of monomials, each an int mask over variable indices (0 is the constant 1).
# A product keeps its factors (parts) and an XOR its terms, for cuts taken later.

class Value:
    __slots__ = ("anf", "parts", "terms", "sign", "cut", "reduced", "structure")

    def __init__(self, anf, parts=None, sign=0, cut=False, terms=None):
        self.anf = anf
        self.parts = parts
        self.terms = terms
        self.sign = sign
        self.cut = cut
        self.reduced = None
        self.structure = None


FALSE = Value(ZERO)
TRUE = Value(ONE)


def negate(value):
    return Value(value.anf ^ ONE, value.parts, value.sign ^ 1, value.cut, value.terms)


def bits_of(mask):
    bits = []
    while mask:
        bits.append(mask & -mask)
        mask ^= bits[-1]
    return bits


# Affine factors over disjoint variables, and what is left
def affine_split(anf):
    factors = []
    while len(anf) > 1:
        by_cofactor = {}
        for atom in bits_of(reduce(lambda x, m: x | m, anf, 0)):
            by_cofactor.setdefault(frozenset(m ^ atom for m in anf if m & atom), []).append(atom)
        for rest, group in by_cofactor.items():
            # anf is (c xor the group) and rest when rest has none of the group and the
            # monomials without it are rest itself (c = 1) or none (c = 0)
            mask = sum(group)
            if any(m & mask for m in rest):
                continue
            outside = frozenset(m for m in anf if not m & mask)
            if outside == rest:
                factors.append(frozenset(group) | ONE)
            elif not outside:
                factors.append(frozenset(group))
            else:
                continue
            anf = rest
            break
        else:
            break
    return factors, anf


def multiply(a, b):
    if len(a) > len(b):
        a, b = b, a
    result = set()
    for x in a:
        for y in b:
            m = x | y
            if m in result:
                result.discard(m)
            else:
                result.add(m)
    return frozenset(result)


# Variables and cuts shared by both netlists
class Space:

    def __init__(self, limit, expansion, fixed=None):
        self.limit = limit
        self.expansion = expansion
        self.fixed = fixed or {}
        self.index = {}
        self.names = [None]
        self.cuts = {}
        self.cut_mask = 0
        self.definitions = {}
        self.exact = {}
        self.origins = {}
        self.undone = 0
        self.split = 0
        self.largest = (0, "")

    def variable(self, name):
        if name in self.fixed:
            return TRUE if self.fixed[name] else FALSE
        index = self.index.get(name)
        if index is None:
            index = self.index[name] = len(self.names)
            self.names.append(name)
        return Value(frozenset([1 << index]))

    # Cut table
    def cut(self, key):
        index = self.cuts.get(key)
        if index is None:
            index = self.cuts[key] = len(self.names)
            self.names.append(key)
            self.cut_mask |= 1 << index
        return frozenset([1 << index])

    def definition(self, index):
        key = self.names[index]
        return key[1] if key[0] == "sum" else self.definitions[index]

    def expand(self, anf):
        while True:
            present = reduce(lambda x, m: x | m, anf, 0) & self.cut_mask
            if not present:
                return anf
            index = present.bit_length() - 1
            bit = 1 << index
            definition = self.definition(index)
            cofactor = frozenset(m ^ bit for m in anf if m & bit)
            if definition is None or len(definition) * len(cofactor) > self.expansion:
                return None
            anf = frozenset(m for m in anf if not m & bit) ^ multiply(definition, cofactor)

    def substitute(self, anf, bit, replacement):
        cofactor = frozenset(m ^ bit for m in anf if m & bit)
        if len(replacement) * len(cofactor) > self.expansion:
            return None
        return frozenset(m for m in anf if not m & bit) ^ multiply(replacement, cofactor)

    def is_affine_cut(self, bit):
        key = self.names[bit.bit_length() - 1]
        return key[0] == "sum" and self.affine(key[1])

    def decide(self, anf):
        # Zero test, None past the expansion limit
        # Cuts that are not affine are put back first, newest first and a cut whole by its
        # inputs where known.
        for _ in range(SUBSTITUTIONS):
            present = reduce(lambda x, m: x | m, anf, 0)
            pending = [b for b in bits_of(present & self.cut_mask) if not self.is_affine_cut(b)]
            if not pending:
                break
            index = pending[-1].bit_length() - 1
            definition = self.definition(index)
            if index in self.origins:
                # The variable stands for its value without the constant term
                origin = self.origins[index]
                structure = self.reduced(origin, self.expansion) ^ (self.canonical(origin.anf) & ONE)
                if not any(m & pending[-1] for m in structure):
                    definition = structure
            anf = None if definition is None else self.substitute(anf, pending[-1], definition)
            if anf is None:
                return None
        else:
            return None
        return self.independent(anf)

    def independent(self, anf):
        # Linear relations removed
        # Cuts go first, so that a variable is replaced rather than a cut inside a product.
        present = reduce(lambda x, m: x | m, anf, 0)
        rows = {}
        for atom in [b for b in bits_of(present & self.cut_mask) if self.is_affine_cut(b)] + \
                bits_of(present & ~self.cut_mask):
            vector = sum(self.names[atom.bit_length() - 1][1]) if atom & self.cut_mask else atom
            combination = {atom}
            while vector:
                top = 1 << (vector.bit_length() - 1)
                if top not in rows:
                    rows[top] = (vector, combination)
                    break
                vector ^= rows[top][0]
                combination = combination ^ rows[top][1]
            if not vector:
                anf = self.substitute(anf, atom, frozenset(combination - {atom}))
                if anf is None:
                    return None
        return anf

    def canonical(self, anf):
        # Cut keys are exact where the expansion allows, so that equal functions get one variable
        if anf not in self.exact:
            self.exact[anf] = anf
            if any(m & self.cut_mask for m in anf):
                self.exact[anf] = self.expand(anf) or anf
        return self.exact[anf]

    def linear(self, anf):
        # Affine over affine cuts
        exact = set()
        for m in anf:
            if m & (m - 1):
                return None
            if m & self.cut_mask:
                key = self.names[m.bit_length() - 1]
                if key[0] != "sum" or not self.affine(key[1]):
                    return None
                exact.symmetric_difference_update(key[1])
            else:
                exact.symmetric_difference_update([m])
        return frozenset(exact)

    def cut_operand(self, anf, value=None):
        anf = self.canonical(anf)
        variable = self.cut(("sum", anf - ONE))
        if value is not None and not self.affine(anf):
            self.origins.setdefault(max(variable).bit_length() - 1, value)
        return variable | (anf & ONE)

    def product_key(self, parts):
        # Affine factors as a reduced system of equations, so that equality compares of any shape
        # meet, and the other factors as they are; None for a product that is 0
        equations = []
        others = {}
        for anf, value in parts.items():
            exact = self.linear(anf) or anf
            if self.affine(exact):
                equations.append(exact)
            else:
                others[exact] = value

        # An XOR split into an OR and a NAND of the same sums lands in two factors far apart in the
        # AND tree. Factors over shared cuts are multiplied together and split into pieces over
        # disjoint cuts; a group whose pieces are all affine becomes equations.
        structures = {f: self.reduced(v, self.expansion) for f, v in others.items()}
        groups = []
        for f in sorted(others, key=len):
            atoms = reduce(lambda x, m: x | m, structures[f], 0) & self.cut_mask
            joined = [g for g in groups if g[0] & atoms]
            groups = [g for g in groups if not g[0] & atoms]
            groups.append((reduce(lambda x, g: x | g[0], joined, atoms), sum((g[1] for g in joined), [f])))
        for _, members in groups:
            found = []
            rest = ONE
            for f in members:
                pieces, left = affine_split(structures[f])
                found += pieces
                rest = multiply(rest, left) if len(rest) * len(left) <= self.expansion else None
                if rest is None:
                    break
            if rest is not None:
                rest = self.independent(rest)
            if rest is not None:
                pieces, rest = affine_split(rest)
                found += pieces
                found = [self.linear(piece) for piece in found]
                if rest == ONE and None not in found:
                    equations += found
                    for f in members:
                        del others[f]

        # Row reduction, bit 0 holding the right-hand side
        rows = {}
        for f in equations:
            row = reduce(lambda x, m: x | m, f, 0) | (0 if 0 in f else 1)
            for pivot in sorted(rows, reverse=True):
                if row & pivot:
                    row ^= rows[pivot]
            if row == 1:
                return None
            if row:
                pivot = 1 << (row.bit_length() - 1)
                for other in rows:
                    if rows[other] & pivot:
                        rows[other] ^= row
                rows[pivot] = row
        return ("and", frozenset(rows.values()), frozenset(others))

    def cut_product(self, parts):
        key = self.product_key(parts)
        if key is None:
            return FALSE
        if key not in self.cuts:
            # The definition is taken over cut sums, before the variable itself exists, so that
            # putting cuts back newest first ends
            definition = ONE
            for part in sorted(parts.values(), key=lambda p: len(p.anf)):
                term = self.reduced(part)
                if definition is None or len(definition) * len(term) > self.expansion:
                    definition = None
                else:
                    definition = multiply(definition, term)
            anf = self.cut(key)
            self.definitions[len(self.names) - 1] = definition
            return Value(anf, parts, 0, True)
        return Value(self.cut(key), parts, 0, True)

    def reduced(self, value, spread=SPREAD):
        # A value over cut sums. Products and XORs that are not affine are rebuilt from their
        # inputs, so that an OR and a NAND of the same sums keep one set of variables. Past spread
        # monomials a value is cut whole instead; decide rebuilds those without the bound.
        cache = value.reduced if spread == SPREAD else value.structure
        if cache is not None:
            return cache
        if value.cut and spread == SPREAD:
            result = value.anf
        elif self.affine(value.anf) or (value.parts is None and value.terms is None):
            result = self.cut_operand(value.anf, value) if len(value.anf) > 2 else value.anf
        elif value.parts is not None:
            result = ONE
            for part in sorted(value.parts.values(), key=lambda p: len(p.anf)):
                term = self.reduced(part, spread)
                if len(result) * len(term) > self.expansion:
                    result = self.cut_product(value.parts).anf
                    break
                result = multiply(result, term)
            result = result ^ ONE if value.sign else result
        else:
            result = ONE if value.sign else ZERO
            for term in value.terms:
                result ^= self.reduced(term, spread)
        if len(result) > spread and (value.sign or value.parts is None):
            result = self.cut_operand(value.anf, value)
        if spread == SPREAD:
            value.reduced = result
        else:
            value.structure = result
        return result

    def affine(self, anf):
        return all(m & (m - 1) == 0 and not m & self.cut_mask for m in anf)

    # Products
    def factors(self, value):
        # A product that comes out affine, such as an XOR made of AND and OR cells, is one factor
        if value.parts is None or value.sign or self.affine(value.anf):
            return {value.anf: value}
        return value.parts

    def conjunction(self, x, y):
        if not x.anf or not y.anf:
            return FALSE
        if x.anf == ONE:
            return y
        if y.anf == ONE:
            return x
        fx, fy = self.factors(x), self.factors(y)
        if fx.keys() <= fy.keys():
            return y
        if fy.keys() <= fx.keys():
            return x
        parts = dict(fx)
        parts.update(fy)
        if (x.cut and not x.sign) or (y.cut and not y.sign):
            return self.cut_product(parts)
        a, b = x.anf, y.anf
        if len(a) * len(b) > self.limit:
            a, b = self.reduced(x), self.reduced(y)
            if len(a) * len(b) > self.expansion:
                return self.cut_product(parts)
        return Value(multiply(a, b), parts)

    def split_variable(self, anf):
        # Most nonlinear variable
        counts = {}
        seen = set()
        pending = [anf]
        while pending:
            for m in pending.pop():
                if m & (m - 1):
                    for bit in bits_of(m & ~self.cut_mask):
                        counts[bit] = counts.get(bit, 0) + 1
                for bit in bits_of(m & self.cut_mask):
                    if bit not in seen:
                        seen.add(bit)
                        key = self.names[bit.bit_length() - 1]
                        definition = self.definition(bit.bit_length() - 1)
                        if definition is not None:
                            pending.append(definition)
                        elif key[0] == "and":
                            pending += list(key[2])
        if not counts:
            return None
        return self.names[max(counts, key=lambda b: (counts[b], b)).bit_length() - 1]

    # Cell evaluation
    def evaluate(self, form, pins):
        kind = form[0]
        if kind == "const":
            return TRUE if form[1] else FALSE
        if kind == "pin":
            value = pins[form[2]]
            if isinstance(value, Failure) or not form[1]:
                return value
            return negate(value)
        if kind == "and":
            parts = [self.evaluate(p, pins) for p in form[2]]
            result = self.product(parts)
            if isinstance(result, Failure) or not form[1]:
                return result
            return negate(result)
        terms = []
        for monomial in form[1]:
            term = self.product([pins[p] for p in monomial])
            if isinstance(term, Failure):
                return term
            if term.anf:
                terms.append(term)
        constant = sum(1 for t in terms if t.anf == ONE) & 1
        terms = [t for t in terms if t.anf != ONE]
        if not terms:
            return TRUE if constant else FALSE
        if len(terms) == 1:
            return negate(terms[0]) if constant else terms[0]
        anf = reduce(lambda a, t: a ^ t.anf, terms, ONE if constant else ZERO)
        return Value(anf, sign=constant, terms=tuple(terms))

    def product(self, parts):
        if any(not isinstance(p, Failure) and not p.anf for p in parts):
            return FALSE
        failed = next((p for p in parts if isinstance(p, Failure)), None)
        if failed:
            return failed
        parts = sorted(parts, key=lambda p: len(p.anf))
        return reduce(self.conjunction, parts, TRUE)


# Netlist side

class Side:
    def __init__(self, label, path, models, space, holds):
        self.label = label
        self.path = path
        self.module = read_netlist(path)
        self.models = models
        self.space = space
        self.connectivity = Connectivity(self.module, {name: m.directions for name, m in models.items()})
        if self.connectivity.unknown:
            raise NetlistError("%s: unknown cells %s" % (path, ", ".join(sorted(self.connectivity.unknown))))
        inputs = set(self.module.port_bits("input"))
        self.holds = {}
        for name, level in holds.items():
            if name not in inputs:
                raise NetlistError("%s: no input port %s to hold" % (path, name))
            self.holds[name] = level
        self.memos = {}
        self.memo = {}
        self.registers = {}
        for index, (cell, name, _) in enumerate(self.module.instances):
            model = self.model(cell)
            if model.flop is not None or model.problem is not None:
                register = register_name(name)
                if register in self.registers:
                    raise NetlistError("%s: two flops named %s" % (path, register))
                self.registers[register] = index

    def model(self, cell):
        return self.models.get(kit_name(cell)) or self.models[cell]

    def resolve(self, bit):
        return self.connectivity.resolve(bit)

    def pin_nets(self, connections, pins):
        return {pin: self.resolve(connections[pin][0]) if connections.get(pin) else None for pin in pins}

    def plan(self, bit):
        # Nets needed, and the value from them
        if is_constant(bit):
            return [], lambda: TRUE if bit == "'1" else FALSE if bit == "'0" else Failure("reaches %s" % bit)
        driver = self.connectivity.drivers.get(bit)
        if driver is None:
            return [], lambda: Failure("%s has no driver" % bit)
        if driver[0] == "port":
            if bit in self.holds:
                return [], lambda: TRUE if self.holds[bit] else FALSE
            return [], lambda: self.space.variable("port " + bit)
        cell, name, connections = self.module.instances[driver[1]]
        pin = driver[2]
        model = self.model(cell)
        instance = name.lstrip("\\")
        if model.macro:
            bits = connections[pin]
            label = "%s/%s" % (instance, pin) if len(bits) == 1 else \
                "%s/%s[%d]" % (instance, pin, len(bits) - 1 - bits.index(bit))
            return [], lambda: self.space.variable("macro " + label)
        if model.flop is not None:
            inverted = model.flop["outputs"].get(pin)
            if inverted is None:
                return [], lambda: Failure("%s pin %s of %s has no function" % (cell, pin, instance))
            state = self.space.variable("flop " + register_name(name))
            return [], lambda: negate(state) if inverted else state
        form = model.outputs.get(pin)
        if form is None:
            reason = model.problem or "pin %s has no function" % pin
            return [], lambda: Failure("%s %s (%s) %s" % ("cell", instance, cell, reason))
        nets = self.pin_nets(connections, form_pins(form))
        missing = [p for p, n in nets.items() if n is None]
        if missing:
            return [], lambda: Failure("%s pin %s is not connected" % (instance, missing[0]))
        return list(nets.values()), lambda: self.space.evaluate(form, {p: self.memo[n] for p, n in nets.items()})

    def value(self, bit):
        bit = self.resolve(bit)
        stack = [bit]
        plans = {}
        while stack:
            net = stack[-1]
            if net in self.memo:
                stack.pop()
                continue
            if net not in plans:
                plans[net] = self.plan(net)
                pending = [n for n in plans[net][0] if n not in self.memo]
                looped = next((n for n in pending if n in plans), None)
                if looped is not None:
                    self.memo[net] = Failure("combinational loop through %s" % looped)
                    del plans[net]
                    stack.pop()
                    continue
                if pending:
                    stack.extend(pending)
                    continue
            result = plans.pop(net)[1]()

            # An XOR made of AND and OR cells over cut sums comes out affine over them; it is made exact
            if not isinstance(result, Failure) and any(m & self.space.cut_mask for m in result.anf):
                exact = self.space.linear(result.anf)
                if exact is not None:
                    result = Value(exact, result.parts, result.sign, False, result.terms)
            if not isinstance(result, Failure) and len(result.anf) > self.space.largest[0]:
                self.space.largest = (len(result.anf), "%s net %s" % (self.label, net))
            self.memo[net] = result
            stack.pop()
        return self.memo[bit]

    def next_state(self, register):
        index = self.registers.get(register)
        if index is None:
            return Failure("not a flop in %s" % self.label)
        cell, name, connections = self.module.instances[index]
        model = self.model(cell)
        if model.flop is None:
            return Failure("%s in %s: %s" % (cell, self.label, model.problem))
        forms = dict(model.flop["guards"], next=model.flop["next"])
        pins = set().union(*(form_pins(f) for f in forms.values()))
        if SCAN_ENABLE in model.inputs:
            pins.add(SCAN_ENABLE)
        nets = self.pin_nets(connections, pins)
        missing = [p for p, n in nets.items() if n is None]
        if missing:
            return Failure("pin %s is not connected in %s" % (missing[0], self.label))
        values = {p: self.value(n) for p, n in nets.items()}
        if SCAN_ENABLE in values:
            enable = values[SCAN_ENABLE]
            if isinstance(enable, Failure) or enable.anf:
                return Failure("%s is not 0 under the holds in %s" % (SCAN_ENABLE, self.label))
        for key, form in model.flop["guards"].items():
            guard = self.space.evaluate(form, values)
            if isinstance(guard, Failure) or guard.anf:
                return Failure("%s is not held inactive in %s" % (key, self.label))
        result = self.space.evaluate(model.flop["next"], values)
        if isinstance(result, Failure):
            return Failure("undecided in %s: %s" % (self.label, result.reason))
        return result


def register_name(instance):
    return REGISTER_SUFFIX.sub("", instance.lstrip("\\"))


def compare(spaces, gold, gate, register, case=()):
    # Each case has variables and cuts of its own, so that no cut of another case shapes it
    key = tuple(sorted(case))
    if key not in spaces:
        spaces[key] = Space(spaces[()].limit, spaces[()].expansion, dict(case))
    space = spaces[key]
    for side in (gold, gate):
        side.space = space
        side.memo = side.memos.setdefault(key, {})
    where = " with %s" % ", ".join("%s=%d" % (n.split(" ", 1)[1], v) for n, v in case) if case else ""
    gold_next = gold.next_state(register)
    gate_next = gate.next_state(register)
    for result in (gold_next, gate_next):
        if isinstance(result, Failure):
            return result.reason + where
    if gold_next.anf == gate_next.anf:
        return None
    difference = space.decide(gold_next.anf ^ gate_next.anf)
    if difference is None:
        # Selects and masks make sums that cancel only together; with them fixed the logic is XOR again
        name = space.split_variable(gold_next.anf ^ gate_next.anf) if len(case) < SPLITS else None
        if name is None:
            return "undecided: the ANFs differ over cut variables (%d and %d monomials)%s" % (
                len(gold_next.anf), len(gate_next.anf), where)
        for level in (0, 1):
            reason = compare(spaces, gold, gate, register, case + ((name, level),))
            if reason:
                return reason
        spaces[()].split += 1
        return None
    if not difference:
        spaces[()].undone += 1
        return None
    return "mismatch: %d monomials differ (%d in gold, %d in gate)%s" % (
        len(difference), len(gold_next.anf), len(gate_next.anf), where)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gold", required=True)
    parser.add_argument("--gate", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--register", action="append", required=True, help="glob on the register name")
    parser.add_argument("--hold", action="append", default=[], help="PORT=0 or PORT=1")
    parser.add_argument("--limit", type=int, default=1000, help="monomials in a product before it is cut")
    parser.add_argument("--expansion", type=int, default=100000, help="monomials when cut variables are put back")
    parser.add_argument("--report", help="one line for every register")
    arguments = parser.parse_args()
    started = time.time()

    def finish(lines, verdict):
        every = list(spaces.values())
        largest = max(s.largest for s in every)
        print("elapsed %.1f s, largest ANF %d monomials (%s), %d cut variables in %d cases; equal only with cuts "
              "undone %d, with a case split %d" % (time.time() - started, largest[0], largest[1],
                                                   sum(len(s.cuts) for s in every), len(every),
                                                   spaces[()].undone, spaces[()].split))
        print(verdict)
        if arguments.report:
            with open(arguments.report, "w") as report:
                report.write("\n".join(lines + [verdict]) + "\n")
        sys.exit(0 if verdict.startswith("PASS") else 1)

    space = Space(arguments.limit, arguments.expansion)
    spaces = {(): space}

    # Holds
    holds = {}
    for hold in arguments.hold:
        name, _, level = hold.partition("=")
        if level not in ("0", "1"):
            print("FAIL: hold %s is not PORT=0 or PORT=1" % hold)
            sys.exit(1)
        holds[name] = int(level)

    # Libraries and netlists
    try:
        models = {name: CellModel(name, record) for name, record in read_liberty(arguments.liberty).items()}
        gold = Side("gold", arguments.gold, models, space, holds)
        gate = Side("gate", arguments.gate, models, space, holds)
    except (NetlistError, KeyError) as error:
        print("FAIL: %s" % error)
        sys.exit(1)
    print("read %d cells, %s and %s in %.1f s" % (len(models), arguments.gold, arguments.gate, time.time() - started))

    # Registers
    lines = []
    chosen = set()
    for pattern in arguments.register:
        matched = {r for r in set(gold.registers) | set(gate.registers) if r == pattern or fnmatch.fnmatchcase(r, pattern)}
        if not matched:
            lines.append("%s: no register matches" % pattern)
        chosen |= matched
    unmatched = list(lines)
    failures = []
    for register in sorted(chosen):
        reason = compare(spaces, gold, gate, register)
        if reason is None:
            lines.append("%s: equal" % register)
        else:
            lines.append("%s: %s" % (register, reason))
            failures.append(lines[-1])
    for line in unmatched + failures:
        print(line)

    sources = "gold %s, gate %s" % (arguments.gold, arguments.gate)
    if failures or unmatched:
        finish(lines, "FAIL: %d of %d registers' next states not proven equal, %d patterns match nothing (%s)" % (
            len(failures), len(chosen), len(unmatched), sources))
    finish(lines, "PASS: %d of %d registers' next states equal (%s)" % (len(chosen), len(chosen), sources))


if __name__ == "__main__":
    main()
