#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import namedtuple

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


class ParseError(Exception):
    pass


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0
        self.skipped = 0

    def ok(self, text):
        self.passed += 1
        print("ok   " + text)

    def fail(self, text):
        self.failed += 1
        print("FAIL " + text)

    def skip(self, text):
        self.skipped += 1
        print("skip " + text)

    def check(self, good, text, problems=()):
        if good:
            self.ok(text)
        else:
            self.fail(text + ": " + "; ".join(problems))


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise ParseError("cannot read %s (%s)" % (path, error.strerror))


# rst simple tables
# a line whose first column is blank continues the row above it

def rst_table(path, title):
    lines = read(path).splitlines()
    for number, line in enumerate(lines):
        if line.strip() == ".. table:: " + title:
            break
    else:
        raise ParseError("%s has no table '%s'" % (path, title))
    borders = []
    for index in range(number + 1, len(lines)):
        if re.fullmatch(r"\s*=+( +=+)*\s*", lines[index]):
            borders.append(index)
            if len(borders) == 3:
                break
        elif borders and not lines[index].strip():
            raise ParseError("%s, table '%s': blank line at line %d" % (path, title, index + 1))
    if len(borders) != 3:
        raise ParseError("%s, table '%s': expected three border lines" % (path, title))
    border = lines[borders[0]]
    spans = [match.span() for match in re.finditer(r"=+", border)]

    def cut(line):
        cells = []
        for position, (start, end) in enumerate(spans):
            stop = spans[position + 1][0] if position + 1 < len(spans) else len(line)
            cells.append(line[start:stop].strip())
        before = line[:spans[0][0]]
        if before.strip():
            raise ParseError("%s, table '%s': text left of the first column: %r" % (path, title, line))
        return cells

    header = cut(lines[borders[0] + 1])
    rows = []
    for index in range(borders[1] + 1, borders[2]):
        cells = cut(lines[index])
        if not cells[0] and rows:
            for position, cell in enumerate(cells):
                if cell:
                    rows[-1][1][position] = (rows[-1][1][position] + " " + cell).strip()
        elif not cells[0]:
            raise ParseError("%s, table '%s': first row has an empty first column" % (path, title))
        else:
            rows.append((index + 1, cells))
    return header, rows


def expect_header(header, wanted, where):
    if header != wanted:
        raise ParseError("%s: columns %s, expected %s" % (where, header, wanted))


# pad list

SIDES = ("west", "south", "east", "north")
FIRST_PAD = {"west": 1, "south": 15, "east": 29, "north": 43}
SUPPLY_CELLS = {
    "sg13g2_IOPadVdd": ("VDD", "power"),
    "sg13g2_IOPadVss": ("VSS", "ground"),
    "sg13g2_IOPadIOVdd": ("IOVDD", "power"),
    "sg13g2_IOPadIOVss": ("IOVSS", "ground"),
}
PAD_COLUMNS = ["pad", "side", "order", "instance", "name", "cell", "dir", "supply",
               "functional", "scan shift", "test capture"]
Pad = namedtuple("Pad", "line number side order instance name cell direction supply modes")


def doc_pads(path):
    header, rows = rst_table(path, "Pad list")
    expect_header(header, PAD_COLUMNS, path + ", Pad list")
    pads = []
    for line, cells in rows:
        if not (cells[0].isdigit() and cells[2].isdigit()):
            raise ParseError("%s line %d: pad and order must be numbers" % (path, line))
        if cells[1] not in SIDES:
            raise ParseError("%s line %d: unknown side %r" % (path, line, cells[1]))
        if cells[6] not in ("in", "out", "power", "ground"):
            raise ParseError("%s line %d: unknown direction %r" % (path, line, cells[6]))
        pads.append(Pad(line, int(cells[0]), cells[1], int(cells[2]), cells[3], cells[4],
                        cells[5], cells[6], cells[7], cells[8:11]))
    return pads


# the names follow the pad script's own rule: u_pad_ and the port for a
# signal, net, side letter and count for a supply
def script_pads(path):
    text = read(path)
    match = re.search(r"set\s+pad_table\s*\{(.*?)\n\}", text, re.S)
    if not match:
        raise ParseError("%s: no pad_table" % path)
    body = match.group(1)
    found = {}
    for side, names in re.findall(r"(\w+)\s*\{([^}]*)\}", body):
        if side not in SIDES:
            raise ParseError("%s: unknown side %r" % (path, side))
        count = {}
        for order, pad in enumerate(names.split(), 1):
            if pad in ("vdd", "vss", "iovdd", "iovss"):
                index = count.get(pad, 0)
                count[pad] = index + 1
                instance = "u_pad_%s_%s%d" % (pad, side[0], index)
            else:
                instance = "u_pad_" + pad
            if instance in found:
                raise ParseError("%s: %s placed twice" % (path, instance))
            found[instance] = (side, order)
    if sorted({side for side, _ in found.values()}) != sorted(SIDES):
        raise ParseError("%s: pad_table does not name all four sides" % path)
    return found


def verilog_module(text, name, path):
    match = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(name), text, re.S)
    if not match:
        raise ParseError("%s: no module %s" % (path, name))
    return match.group(1)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def port_directions(module):
    ports = {}
    for direction, high, low, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:logic\s+|wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*[,;]?\s*$",
            module, re.M):
        if high:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports["%s[%d]" % (name, bit)] = direction
        else:
            ports[name] = direction
    return ports


def pad_instances(module, path):
    found = {}
    for cell, instance, body in re.findall(r"\b(sg13g2_IOPad\w+)\s+(\\?[\w\[\].]+)\s*\((.*?)\)\s*;", module, re.S):
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", body.strip(), re.S):
            connections[pin] = net.replace("\\", "").replace(" ", "")
        if instance in found:
            raise ParseError("%s: instance %s twice" % (path, instance))
        found[instance] = (cell, connections)
    return found


def check_against_design(report, pads, path, label):
    text = strip_comments(read(path))
    module = verilog_module(text, "savaii_eq", path)
    ports = port_directions(module)
    instances = pad_instances(module, path)
    if not ports or not instances:
        raise ParseError("%s: found %d ports and %d pad instances" % (path, len(ports), len(instances)))
    report.ok("%s: %d pad instances, %d port bits in %s" % (label, len(instances), len(ports), path))
    listed = {pad.instance for pad in pads}
    for pad in pads:
        problems = []
        if pad.instance not in instances:
            report.fail("%s pad %d %s: no such instance" % (label, pad.number, pad.instance))
            continue
        cell, connections = instances[pad.instance]
        if cell != pad.cell:
            problems.append("cell %s, table says %s" % (cell, pad.cell))
        if cell in SUPPLY_CELLS:
            net, direction = SUPPLY_CELLS[cell]
            if connections:
                problems.append("supply pad has connections %s" % connections)
            if pad.name != net or pad.direction != direction:
                problems.append("a %s pad is %s %s, table says %s %s" % (cell, net, direction, pad.name, pad.direction))
            described = "%s, %s" % (cell, net)
        else:
            port = connections.get("pad")
            if port != pad.name:
                problems.append("pad pin on %s, table says %s" % (port, pad.name))
            wanted = {"input": "in", "output": "out"}.get(ports.get(port, ""), "none")
            if wanted != pad.direction:
                problems.append("port %s is %s, table says %s" % (port, ports.get(port, "not a port"), pad.direction))
            kind = "in" if cell == "sg13g2_IOPadIn" else "out" if cell.startswith("sg13g2_IOPadOut") else "?"
            if kind != pad.direction:
                problems.append("cell %s does not drive %s" % (cell, pad.direction))
            described = "%s on %s, %s" % (cell, port, wanted)
        report.check(not problems, "%s pad %d %s: %s" % (label, pad.number, pad.instance, described), problems)
    extra = sorted(set(instances) - listed)
    report.check(not extra, "%s: every pad instance is in the table" % label, ["not listed: " + " ".join(extra)])
    on_pads = {connections.get("pad") for _, connections in instances.values()}
    bare = sorted(set(ports) - on_pads)
    report.check(not bare, "%s: every port bit has a pad" % label, ["no pad: " + " ".join(bare)])


def def_pads(path):
    text = read(path)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die:
        raise ParseError("%s: no DIEAREA" % path)
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    found = {}
    for instance, cell, x, y in re.findall(
            r"^\s*-\s+(u_pad_\w+)\s+(\w+)\s+[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M):
        # delay cells behind a pad carry its name too, so only I/O cells count
        if cell.startswith("sg13g2_IOPad"):
            found[instance] = (cell, int(x), int(y))
    if not found:
        raise ParseError("%s: no placed u_pad_ components" % path)
    sides = {side: [] for side in SIDES}
    for instance, (cell, x, y) in found.items():
        distance = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        sides[min(distance, key=distance.get)].append((instance, x, y))
    numbers = {}
    sorts = {"west": lambda item: -item[2], "south": lambda item: item[1],
             "east": lambda item: item[2], "north": lambda item: -item[1]}
    for side in SIDES:
        for position, (instance, _, _) in enumerate(sorted(sides[side], key=sorts[side])):
            numbers[instance] = (side, FIRST_PAD[side] + position, found[instance][0])
    return numbers


def check_pads(report, args):
    try:
        pads = doc_pads(args.pads)
    except ParseError as error:
        report.fail("pad list: cannot parse: %s" % error)
        return
    problems = []
    if len(pads) != 56:
        problems.append("%d rows, 56 wanted" % len(pads))
    for field in ("number", "instance"):
        values = [getattr(pad, field) for pad in pads]
        twice = sorted({value for value in values if values.count(value) > 1}, key=str)
        if twice:
            problems.append("%s listed twice: %s" % (field, twice))
    if sorted(pad.number for pad in pads) != list(range(1, 57)):
        problems.append("pad numbers are not 1 to 56")
    report.check(not problems, "pad list: %d rows in %s" % (len(pads), args.pads), problems)

    # numbering rule, counterclockwise from the north end of the west side
    for pad in pads:
        wanted = FIRST_PAD[pad.side] + (pad.order - 1 if pad.side == "west" else 14 - pad.order)
        empty = [column for column, text in zip(PAD_COLUMNS[8:], pad.modes) if not text]
        supply = SUPPLY_CELLS.get(pad.cell, ("IOVDD",))[0]
        problems = []
        if not 1 <= pad.order <= 14 or wanted != pad.number:
            problems.append("%s %d is pad %d by the numbering rule" % (pad.side, pad.order, wanted))
        if pad.supply != supply:
            problems.append("supply %s, %s wanted" % (pad.supply, supply))
        if empty:
            problems.append("empty mode columns: " + ", ".join(empty))
        report.check(not problems, "table pad %d %s: number, supply, modes filled" % (pad.number, pad.instance), problems)

    try:
        placed = script_pads(args.pad_script)
    except ParseError as error:
        report.fail("pad script: cannot parse: %s" % error)
    else:
        report.ok("pad script: %d pads in %s" % (len(placed), args.pad_script))
        for pad in pads:
            where = placed.get(pad.instance)
            if where is None:
                report.fail("pad script pad %d %s: not in the pad table" % (pad.number, pad.instance))
            else:
                report.check(where == (pad.side, pad.order),
                             "pad script pad %d %s: %s %d" % (pad.number, pad.instance, where[0], where[1]),
                             ["table says %s %d" % (pad.side, pad.order)])
        extra = sorted(set(placed) - {pad.instance for pad in pads})
        report.check(not extra, "pad script: every placed pad is in the table", ["not listed: " + " ".join(extra)])

    for path, label in ((args.netlist, "netlist"), (os.path.join(args.rtl, "savaii_eq.sv"), "rtl")):
        try:
            check_against_design(report, pads, path, label)
        except ParseError as error:
            report.fail("%s: cannot parse: %s" % (label, error))

    if not args.def_file:
        report.skip("def: pad positions not checked, no DEF given (--def)")
        return
    try:
        numbers = def_pads(args.def_file)
    except ParseError as error:
        report.fail("def: cannot parse: %s" % error)
        return
    report.ok("def: %d placed pads in %s" % (len(numbers), args.def_file))
    for pad in pads:
        where = numbers.get(pad.instance)
        if where is None:
            report.fail("def pad %d %s: not placed" % (pad.number, pad.instance))
            continue
        side, number, cell = where
        report.check((side, number, cell) == (pad.side, pad.number, pad.cell),
                     "def pad %d %s: %s, pad %d by position, %s" % (pad.number, pad.instance, side, number, cell),
                     ["table says %s, pad %d, %s" % (pad.side, pad.number, pad.cell)])
    extra = sorted(set(numbers) - {pad.instance for pad in pads})
    report.check(not extra, "def: every placed pad is in the table", ["not listed: " + " ".join(extra)])


# systemverilog expressions
# only sized literals, casts, slices, && and ||, comparisons and the
# conditional operator are taken, since python ranks & and ! differently

LITERAL = re.compile(r"(\d+)?'([sS]?)([dhbo])([0-9a-fA-F_]+)")
BASES = {"d": 10, "h": 16, "b": 2, "o": 8}


def literal_value(match):
    return int(match.group(4).replace("_", ""), BASES[match.group(3).lower()])


def split_top(expr, separator):
    parts, depth, current = [], 0, ""
    for char in expr:
        if char in "([{":
            depth += 1
        elif char in ")]}":
            depth -= 1
        if char == separator and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    parts.append(current)
    return [part.strip() for part in parts]


def strip_parens(expr):
    expr = expr.strip()
    while expr.startswith("(") and expr.endswith(")"):
        depth = 0
        for position, char in enumerate(expr):
            depth += char == "("
            depth -= char == ")"
            if depth == 0 and position < len(expr) - 1:
                return expr
        expr = expr[1:-1].strip()
    return expr


def ternary(expr):
    expr = strip_parens(expr)
    depth, question = 0, None
    for position, char in enumerate(expr):
        if char in "([{":
            depth += 1
        elif char in ")]}":
            depth -= 1
        elif depth == 0 and char == "?" and question is None:
            question = position
        elif depth == 0 and char == ":" and question is not None:
            return expr[:question].strip(), expr[question + 1:position].strip(), expr[position + 1:].strip()
    return None


def to_python(expr):
    parts = ternary(expr)
    if parts:
        return "((%s) if (%s) else (%s))" % (to_python(parts[1]), to_python(parts[0]), to_python(parts[2]))
    if re.search(r"(?<![&|])[&|^~](?![&|])|!(?!=)", expr):
        raise ParseError("operator not handled in %r" % expr)
    text = re.sub(r"\b\d+'\(", "(", expr)
    text = LITERAL.sub(lambda match: str(literal_value(match)), text)
    if re.search(r"'[01xz]", text):
        if re.search(r"'[1xz]", text):
            raise ParseError("unsized fill literal in %r" % expr)
        text = re.sub(r"'0", "0", text)
    text = re.sub(r"\b(\w+)\[(\d+):(\d+)\]",
                  lambda m: "((%s >> %s) & %d)" % (m.group(1), m.group(3), (1 << (int(m.group(2)) - int(m.group(3)) + 1)) - 1),
                  text)
    text = re.sub(r"\b(\w+)\[(\d+)\]", lambda m: "((%s >> %s) & 1)" % (m.group(1), m.group(2)), text)
    text = text.replace("&&", " and ").replace("||", " or ")
    if re.search(r"[{}`$?]", text):
        raise ParseError("cannot evaluate %r" % expr)
    return text


def evaluate(expr, names):
    try:
        return int(eval(to_python(expr), {"__builtins__": {}}, dict(names)))
    except ParseError:
        raise
    except Exception as error:
        raise ParseError("cannot evaluate %r (%s)" % (expr, error))


class Source:
    def __init__(self, folder, name):
        self.path = os.path.join(folder, name + ".sv")
        self.text = strip_comments(read(self.path))
        self._resets = None
        self._conditionals = None
        self.params = {}
        self.widths = {}
        for kind, high, low, name, value in re.findall(
                r"\b(parameter|localparam)\s+(?:int\s+|logic\s*(?:\[(\d+):(\d+)\])?\s*)?(\w+)\s*=\s*([^;,)]+)", self.text):
            self.params[name] = evaluate(value, self.params)
            if high:
                self.widths[name] = int(high) - int(low) + 1
        for high, low, name in re.findall(
                r"^\s*(?:input\s+|output\s+)?(?:logic|wire|reg)\s+(?:signed\s+)?(?:\[(\d+):(\d+)\])?\s*(\w+)\s*[,;\[]",
                self.text, re.M):
            self.widths.setdefault(name, int(high) - int(low) + 1 if high else 1)
        self.inputs = set(re.findall(r"^\s*input\s+logic\s+(?:\[\d+:\d+\]\s*)?(\w+)", self.text, re.M))

    def fail(self, what):
        raise ParseError("%s: %s" % (self.path, what))

    def assignments(self, name):
        return re.findall(r"(?<![\w.\]])%s\s*=(?!=)\s*([^;]+);" % re.escape(name), self.text)

    def assignment(self, name):
        found = self.assignments(name)
        if len(found) != 1:
            self.fail("%d assignments to %s, one wanted" % (len(found), name))
        return found[0].strip()

    def resets(self):
        if self._resets is None:
            self._resets = {}
            for match in re.finditer(r"\bif\s*\(\s*!\s*\w*rst\w*\s*\)\s*begin\b", self.text):
                block = self.block(match.end())
                for name, value in re.findall(r"(?<![\w.\]])(\w+)\s*<=\s*([^;]+);", block):
                    self._resets.setdefault(name, value.strip())
        return self._resets

    def block(self, start):
        depth = 1
        for match in re.finditer(r"\b(begin|end)\b", self.text[start:]):
            depth += 1 if match.group(1) == "begin" else -1
            if depth == 0:
                return self.text[start:start + match.start()]
        self.fail("unbalanced begin and end")

    def conditionals(self):
        if self._conditionals is not None:
            return self._conditionals
        found = []
        for match in re.finditer(r"\bif\s*\(", self.text):
            depth, position = 1, match.end()
            while depth and position < len(self.text):
                depth += {"(": 1, ")": -1}.get(self.text[position], 0)
                position += 1
            condition = self.text[match.end():position - 1]
            rest = self.text[position:]
            opening = re.match(r"\s*begin\b", rest)
            body = self.block(position + opening.end()) if opening else rest.split(";", 1)[0] + ";"
            found.append((condition, body))
        self._conditionals = found
        return found

    def instance(self, module):
        match = re.search(r"\b%s\s+\w+\s*\((.*?)\)\s*;" % re.escape(module), self.text, re.S)
        if not match:
            self.fail("no instance of %s" % module)
        return dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(1)))


def width(source, expr):
    expr = strip_parens(expr)
    parts = ternary(expr)
    if parts:
        return max(width(source, parts[1]), width(source, parts[2]))
    if expr.startswith("{") and expr.endswith("}"):
        inner = expr[1:-1].strip()
        repeat = re.fullmatch(r"(\d+)\s*\{(.*)\}", inner, re.S)
        if repeat:
            return int(repeat.group(1)) * width(source, repeat.group(2))
        return sum(width(source, part) for part in split_top(inner, ","))
    match = LITERAL.fullmatch(expr)
    if match and match.group(1):
        return int(match.group(1))
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", expr)
    if match:
        return int(match.group(2)) - int(match.group(3)) + 1
    if re.fullmatch(r"\w+\[\w+\]", expr):
        return 1
    if expr in source.widths:
        return source.widths[expr]
    source.fail("no width for %r" % expr)


def is_zero_literal(expr):
    match = LITERAL.fullmatch(expr.strip())
    return bool(match) and literal_value(match) == 0


# a register's width counts from its highest bit that is not tied to zero
def used_part(expr):
    expr = strip_parens(expr)
    if expr.startswith("{") and expr.endswith("}") and not re.fullmatch(r"\{\s*\d+\s*\{.*\}\s*\}", expr, re.S):
        parts = split_top(expr[1:-1], ",")
        while len(parts) > 1 and is_zero_literal(parts[0]):
            parts = parts[1:]
        return "{" + ", ".join(parts) + "}" if len(parts) > 1 else parts[0]
    return expr


def reset_value(source, expr, resets, notes):
    expr = strip_parens(expr)
    if expr.startswith("{") and expr.endswith("}"):
        value = 0
        for part in split_top(expr[1:-1], ","):
            value = (value << width(source, part)) | reset_value(source, part, resets, notes)
        return value
    if LITERAL.fullmatch(expr) or expr == "'0":
        return evaluate(expr, {})
    if expr in source.params:
        return source.params[expr]
    if expr in resets:
        return evaluate(resets[expr], source.params)
    if expr in source.inputs:
        notes.add(expr)
        return 0
    if re.fullmatch(r"\w+", expr):
        return reset_value(source, source.assignment(expr), resets, notes)
    source.fail("cannot take the reset value of %r" % expr)


# access from the write strobes
# a register loaded from the write data under its address's strobe is RW, one
# cleared by a strobe and a data bit is W1C, and one set by such a strobe W1S
def access(source, expr, address_name, address, data, extra=""):
    strobes = strobes_for(source, address_name, address, extra)

    def named(condition):
        return [name for name in strobes if re.search(r"\b%s\b" % name, condition)]

    def direct(condition):
        return any(evaluate(literal, {}) == address for literal in re.findall(
            r"\b%s\s*==\s*([0-9]*'[dhb][0-9a-fA-F_]+)" % address_name, condition))

    def with_data_bit(condition):
        texts = [condition] if direct(condition) else []
        texts += [" ".join(source.assignments(name)) for name in named(condition)]
        return any(re.search(r"\b%s\[" % data, text) for text in texts)

    registers = [name for name in re.findall(r"\b[a-z_]\w*\b", expr) if name in source.resets()]
    kinds = set()
    for register in registers:
        for condition, body in source.conditionals():
            if not (named(condition) or direct(condition)):
                continue
            for value in re.findall(r"(?<![\w.\]])%s\s*<=\s*([^;]+);" % register, body):
                if re.search(r"\b%s\b" % data, value):
                    kinds.add("RW")
                elif re.fullmatch(r"1'b1|1", value.strip()) and with_data_bit(condition):
                    kinds.add("W1S")
        for value in re.findall(r"(?<![\w.\]])%s\s*<=\s*([^;]+);" % register, source.text):
            for name in strobes:
                if re.search(r"!\s*\(\s*%s\s*&&\s*%s\[\d+\]\s*\)" % (name, data), value):
                    kinds.add("W1C")
    if "RW" in kinds:
        return "RW"
    if "W1C" in kinds:
        return "R/W1C"
    if "W1S" in kinds:
        return "R/W1S"
    return "R"


# a wire read whole stands for its assignment
def expand(source, expr):
    name = strip_parens(expr)
    if re.fullmatch(r"\w+", name) and name not in source.resets() and name not in source.params \
            and name not in source.inputs and len(source.assignments(name)) == 1:
        return expand(source, source.assignment(name))
    return expr


Entry = namedtuple("Entry", "family index width access reset")


def strobes_for(source, address_name, value, extra=""):
    found = []
    for name, rhs in re.findall(r"\bassign\s+(\w+)\s*=\s*([^;]+);", source.text):
        for literal in re.findall(r"\b%s\s*==\s*([0-9]*'[dhb][0-9a-fA-F_]+)" % address_name, rhs):
            if evaluate(literal, {}) == value and (not extra or re.search(r"\b%s\b" % extra, rhs)):
                found.append(name)
    return found


def slice_of(source, text):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]|(\w+)\[(\d+)\]", text.strip())
    if not match:
        source.fail("connection %r is not a slice" % text)
    if match.group(1):
        low, size = int(match.group(3)), int(match.group(2)) - int(match.group(3)) + 1
    else:
        low, size = int(match.group(5)), 1
    return lambda value: (value >> low) & ((1 << size) - 1)


# window slave of the tap-window ECO
# eq_mf_window decodes its addresses on reg_addr ahead of the request
# registers, so the frozen slave must be kept from seeing them, and it answers
# through an override at the end of the frozen slave's always_ff

def always_ff_statements(source):
    found = []
    for match in re.finditer(r"\balways_ff\s*@\s*\(", source.text):
        depth, position = 1, match.end()
        while depth and position < len(source.text):
            depth += {"(": 1, ")": -1}.get(source.text[position], 0)
            position += 1
        procedural_statement(source, position, [], found)
    return found


def procedural_statement(source, position, conditions, found):
    text = source.text
    keyword = re.compile(r"\s*(begin|end|if|else)\b")
    match = keyword.match(text, position)
    if match and match.group(1) == "begin":
        position = match.end()
        while True:
            match = keyword.match(text, position)
            if match and match.group(1) == "end":
                return match.end()
            position = procedural_statement(source, position, conditions, found)
    if match and match.group(1) == "if":
        opening = re.compile(r"\s*\(").match(text, match.end())
        if not opening:
            source.fail("if without a condition")
        depth, position = 1, opening.end()
        while depth and position < len(text):
            depth += {"(": 1, ")": -1}.get(text[position], 0)
            position += 1
        condition = text[opening.end():position - 1].strip()
        position = procedural_statement(source, position, conditions + [(condition, True)], found)
        match = keyword.match(text, position)
        if match and match.group(1) == "else":
            position = procedural_statement(source, match.end(), conditions + [(condition, False)], found)
        return position
    match = re.compile(r"\s*(\w+)\s*<=\s*([^;]+);").match(text, position)
    if not match:
        source.fail("cannot parse the statement at %r" % text[position:position + 40].strip())
    found.append((match.group(1), match.group(2).strip(), conditions))
    return match.end()


def is_reset(condition):
    return re.fullmatch(r"!\s*\w*rst\w*", condition.strip()) is not None


def terms(expr):
    parts, depth, current, position = [], 0, "", 0
    expr = strip_parens(expr)
    while position < len(expr):
        char = expr[position]
        depth += char in "([{"
        depth -= char in ")]}"
        if depth == 0 and expr.startswith("&&", position):
            parts.append(current.strip())
            current, position = "", position + 2
            continue
        current += char
        position += 1
    parts.append(current.strip())
    return parts


def identifiers(expr):
    return set(re.findall(r"\b[A-Za-z_]\w*\b", re.sub(r"\d*'[sS]?[dhbo][0-9a-fA-F_]+", " ", expr)))


# a condition on the address alone, after its wires are expanded
def address_condition(source, condition, address_name):
    expr = expand(source, condition)
    names = identifiers(expr) - set(source.params)
    return expr if names == {address_name} else None


def drives(source, statements, name, wanted, seen=None):
    seen = set() if seen is None else seen
    if name == wanted:
        return True
    if name in seen:
        return False
    seen.add(name)
    sources = source.assignments(name) + [rhs for lhs, rhs, _ in statements if lhs == name]
    return any(drives(source, statements, other, wanted, seen) for expr in sources for other in identifiers(expr))


def window_map(folder, mf):
    ports = mf.instance("eq_mf_window")
    window = Source(folder, "eq_mf_window")
    statements = always_ff_statements(window)
    resets = window.resets()

    def port_on(net):
        found = [port for port, connection in ports.items() if re.fullmatch(r"%s(\[\d+(:\d+)?\])?" % net, connection)]
        if len(found) != 1:
            mf.fail("u_window takes %s on %d ports, one wanted" % (net, len(found)))
        return found[0]

    port_address = port_on("reg_addr")
    request_address = port_on("request_address")
    request_data = port_on("request_data")
    request_write = port_on("request_write")
    if ports[port_address] != "reg_addr" or ports[request_address] != "request_address":
        mf.fail("u_window does not take the whole reg_addr and request_address")

    # decode ahead of the frozen request register
    frozen_request = re.findall(r"(?<![\w.\]])request\s*<=\s*([^;]+);", mf.text)
    frozen_request = [value.strip() for value in frozen_request if not is_zero_literal(value.strip())]
    if len(frozen_request) != 1:
        mf.fail("%d loads of the request register, one wanted" % len(frozen_request))
    gate = [port for port, connection in ports.items() if connection == frozen_request[0]]
    if not gate:
        mf.fail("the request register takes %s, not an output of u_window, so the frozen slave also answers "
                "the window's addresses" % frozen_request[0])
    excluded = [strip_parens(term[1:]) for term in terms(window.assignment(gate[0])) if term.startswith("!")]
    decodes = [term for term in excluded if address_condition(window, term, port_address)]
    if len(decodes) != 1:
        window.fail("%s is not gated by one address decode on %s" % (gate[0], port_address))
    decode = address_condition(window, decodes[0], port_address)
    locals_decoded = [local for local in range(1 << 12) if evaluate(decode, {port_address: local})]
    if not any(set(terms(rhs)) >= {"reg_req", decodes[0]} for _, rhs, _ in statements):
        window.fail("no request register takes reg_req && %s" % decodes[0])

    # ack and read data override, after every other load of reg_rdata
    override = None
    for match in re.finditer(r"\bif\s*\(\s*(\w+)\s*\)\s*begin\s*reg_ack\s*<=\s*1'b1\s*;\s*reg_rdata\s*<=\s*([^;]+);\s*end", mf.text):
        net = used_part(match.group(2))
        ack = [port for port, connection in ports.items() if connection == match.group(1)]
        data = [port for port, connection in ports.items() if connection == net]
        if ack and data:
            override = (match.end(), ack[0], data[0], net)
    if override is None:
        mf.fail("no reg_ack and reg_rdata override from u_window")
    later = [match.start() for match in re.finditer(r"(?<![\w.\]])reg_rdata\s*<=", mf.text) if match.start() > override[0]]
    if later:
        mf.fail("reg_rdata is loaded again after the u_window override, so the window read is lost")
    path_width = min(width(mf, override[3]), width(window, override[2]))

    def selected(expr, local):
        expr = strip_parens(expr)
        parts = ternary(expr)
        if not parts:
            name = expand(window, expr).strip()
            if name not in resets:
                window.fail("read data %r is not a register with a reset" % expr)
            return name
        condition = address_condition(window, parts[0], request_address)
        if condition:
            return selected(parts[1] if evaluate(condition, {request_address: local}) else parts[2], local)
        if not is_zero_literal(parts[2]):
            window.fail("read data outside a read is %r, zero wanted" % parts[2])
        return selected(parts[1], local)

    read = window.assignment(override[2])
    found = {}
    for local in locals_decoded:
        register = selected(read, local)
        size = width(window, register)
        if size > path_width:
            window.fail("%s is %d bits, the read path to reg_rdata %d" % (register, size, path_width))
        written = False
        for lhs, rhs, conditions in statements:
            if lhs != register or request_data not in identifiers(rhs) or any(is_reset(condition) and polarity for condition, polarity in conditions):
                continue
            on_address = True
            strobes = []
            for condition, polarity in conditions:
                expr = address_condition(window, condition, request_address)
                if expr:
                    on_address = on_address and bool(evaluate(expr, {request_address: local})) == polarity
                elif polarity:
                    strobes.append(condition)
            if on_address and any(drives(window, statements, name, request_write)
                                  for strobe in strobes for name in identifiers(strobe)):
                written = True
        found[local] = Entry("mf:" + register, None, size, "RW" if written else "R",
                             evaluate(resets[register], window.params))
    return found


def rtl_map(folder):
    decoded = {}
    notes = set()

    def put(address, entry):
        if address in decoded:
            raise ParseError("0x%04X decoded twice (%s, %s)" % (address, decoded[address].family, entry.family))
        decoded[address] = entry

    # chip decoder
    access_unit = Source(folder, "eq_ring_access")
    space = {name: access_unit.assignment(name) for name in ("chip_space", "dfe_space", "mf_space")}
    regs_index = slice_of(access_unit, access_unit.assignment("regs_addr"))
    dfe_address = slice_of(access_unit, access_unit.assignment("dreg_addr"))
    mf_address = slice_of(access_unit, access_unit.assignment("mf_addr"))
    in_space = {name: [a for a in range(1 << 13) if evaluate(expr, {"access_addr": a})] for name, expr in space.items()}

    # chip registers
    regs = Source(folder, "eq_ring_regs")
    resets = regs.resets()
    case = re.search(r"\bcase\s*\(\s*addr\s*\)(.*?)\bendcase\b", regs.text, re.S)
    if not case:
        regs.fail("no case on addr")
    items = re.findall(r"([\w']+)\s*:\s*rdata\s*=\s*([^;]+);", case.group(1))
    if not items:
        regs.fail("no rdata items in the case on addr")
    labels = {}
    default = None
    for label, expr in items:
        if label == "default":
            default = expr.strip()
        else:
            labels[evaluate(label, {})] = expr.strip()
    for address in in_space["chip_space"]:
        index = regs_index(address)
        expr = labels.get(index, default)
        if expr is None:
            continue
        names = [name for name in re.findall(r"\b[A-Za-z_]\w*\b", used_part(expr)) if not LITERAL.fullmatch(name)]
        if len(set(names)) != 1:
            regs.fail("read item %r names %s, one register wanted" % (expr, names))
        full = expand(regs, expr)
        put(address, Entry("chip:" + names[0].upper(), None, width(regs, used_part(full)),
                           access(regs, full, "addr", index, "wdata", "write"),
                           reset_value(regs, full, resets, notes)))

    # feedforward and feedback taps
    dfe = Source(folder, "eq_dfe")
    forward = Source(folder, "eq_dfe_ff")
    feedback = Source(folder, "eq_dfe_fb")
    ff_range = dfe.assignment("ff_range")
    fb_range = dfe.assignment("fb_range")
    ff_ports = dfe.instance("eq_dfe_ff")
    fb_ports = dfe.instance("eq_dfe_fb")
    ff_tap = slice_of(dfe, ff_ports["ring_tap"])
    ff_q = slice_of(dfe, ff_ports["ring_q"])
    fb_tap = slice_of(dfe, fb_ports["ring_tap"])
    fb_hi = slice_of(dfe, fb_ports["ring_hi"])

    ff_read = ternary(forward.assignment("ring_rdata"))
    if not ff_read or ff_read[0] != "ring_q":
        forward.fail("ring_rdata is not selected by ring_q")
    ff_resets = forward.resets()
    ff_tap_reset = {}
    for half in (ff_read[1], ff_read[2]):
        taps = re.search(r"\b%s\s*=\s*(\w+)\[k\]\s*;" % half, forward.text)
        if not taps:
            forward.fail("%s is not read from a tap array" % half)
        store = re.search(r"\bassign\s+%s\[k\]\s*=\s*(\w+)\s*;" % taps.group(1), forward.text)
        if not store or store.group(1) not in ff_resets:
            forward.fail("%s[k] is not a register with a reset" % taps.group(1))
        ff_tap_reset[half] = ff_resets[store.group(1)]
    ff_written = bool(re.search(r"\bring_write\s*=\s*ring_req\s*&&\s*ring_we\b", forward.text)) and \
        any("ring_wdata" in rhs for rhs in re.findall(r"<=\s*([^;]+);", forward.text) + re.findall(r"\bassign\s+\w+\s*=\s*([^;]+);", forward.text))

    fb_read = ternary(feedback.assignments("ring_rdata")[0])
    if not fb_read or fb_read[0] != "ring_hi":
        feedback.fail("ring_rdata is not selected by ring_hi")
    fb_gate = re.search(r"\bif\s*\(\s*!\s*(\w+)\s*\)\s*begin\s*ring_value\s*=\s*'0\s*;", feedback.text)
    fb_resets = feedback.resets()
    if not fb_gate or evaluate(fb_resets.get(fb_gate.group(1), "1"), {}) != 0 or \
            evaluate(fb_resets.get("row_valid", "1"), {}) != 0:
        feedback.fail("ring_value is not gated by a row valid flag that resets to zero")
    fb_written = bool(re.search(r"\bassign\s+pending_take\s*=\s*ring_req\s*&&\s*ring_we\b", feedback.text)) and \
        "ring_wdata" in feedback.text

    for address in in_space["dfe_space"]:
        local = dfe_address(address)
        if evaluate(ff_range, {"dreg_addr": local}):
            half = ff_read[1] if ff_q(local) else ff_read[2]
            k = ff_tap(local)
            put(address, Entry("ff:" + half, k, width(forward, half), "RW" if ff_written else "R",
                               evaluate(ff_tap_reset[half], {"k": k})))
        if evaluate(fb_range, {"dreg_addr": local}):
            half = fb_read[1] if fb_hi(local) else fb_read[2]
            put(address, Entry("fb:" + used_part(half), fb_tap(local), width(feedback, used_part(half)),
                               "RW" if fb_written else "R", 0))

    # matched-filter taps and control registers
    mf = Source(folder, "eq_mf")
    names = dict(mf.params)
    decode = mf.assignment("decode_tap")
    bank = re.search(r"\bport_bank\s*<=\s*(request_address\[\d+\])\s*;", mf.text)
    index = re.search(r"(request_address\[\d+:\d+\])\s*<", decode)
    if not bank or not index:
        mf.fail("no bank bit or tap index in the tap decode")
    tap_read = re.search(r"\breg_rdata\s*<=\s*(\{[^;]*\?\s*port_field\s*:[^;]*\})\s*;", mf.text)
    if not tap_read:
        mf.fail("no tap read data")
    mf_resets = mf.resets()
    gate = ternary(used_part(tap_read.group(1)))
    if not gate or evaluate(mf_resets.get(gate[0], "1"), {}) != 0 or \
            evaluate(mf_resets.get("tap_valid", "1"), {}) != 0 or not is_zero_literal(gate[2]):
        mf.fail("tap read data is not gated by a valid flag that resets to zero")
    tap_written = bool(re.search(r"\bassign\s+tap_write_now\s*=[^;]*\brequest_write\b", mf.text)) and \
        bool(re.search(r"\btap_din\b[^;]*=[^;]*\brequest_data\b", mf.text))
    control = re.search(r"\bcase\s*\(\s*request_address\s*\)(.*?)\bendcase\b", mf.text, re.S)
    if not control:
        mf.fail("no case on request_address")
    controls = {}
    for label, expr in re.findall(r"([\w']+)\s*:\s*control_read\s*=\s*([^;]+);", control.group(1)):
        if label != "default":
            controls[evaluate(label, {})] = expr.strip()
        elif not is_zero_literal(expr.strip()):
            mf.fail("control_read default is not zero")
    window = window_map(folder, mf) if re.search(r"\beq_mf_window\s+\w+\s*\(", mf.text) else {}
    for address in in_space["mf_space"]:
        local = mf_address(address)
        variables = dict(names, request_address=local)
        if local in window:
            put(address, window[local])
        elif evaluate(decode, variables):
            put(address, Entry("mf:bank%d" % evaluate(bank.group(1), variables), evaluate(index.group(1), variables),
                               width(mf, used_part(tap_read.group(1))), "RW" if tap_written else "R", 0))
        elif local in controls:
            expr = controls[local]
            put(address, Entry("mf:control", None, width(mf, used_part(expr)),
                               access(mf, expr, "request_address", local, "request_data"),
                               reset_value(mf, expr, mf_resets, notes)))
    return decoded, notes


# ring map

RING_COLUMNS = ["address", "k", "name", "width", "access", "reset", "contents"]
BINDING = {
    "ID": "chip:CHIP_ID", "CTRL": "chip:CTRL", "STATUS": "chip:STATUS", "MU": "chip:MU",
    "FF_I": "ff:selected_i", "FF_Q": "ff:selected_q",
    "FB_LO": "fb:ring_value[15:0]", "FB_HI": "fb:ring_value[18:16]",
    "MF0": "mf:bank0", "MF1": "mf:bank1",
    "MF_STATUS": "mf:control", "MF_WIN_FIRST": "mf:window_first", "MF_WIN_LAST": "mf:window_last",
}
Row = namedtuple("Row", "line address name eco width access reset addresses")


def parse_number(text):
    text = text.strip()
    if re.fullmatch(r"0x[0-9A-Fa-f]+", text):
        return int(text, 16)
    if re.fullmatch(r"\d+", text):
        return int(text)
    raise ParseError("not a number: %r" % text)


def doc_rows(path):
    header, rows = rst_table(path, "Ring map")
    expect_header(header, RING_COLUMNS, path + ", Ring map")
    parsed = []
    for line, cells in rows:
        where = "%s line %d" % (path, line)
        address, k, name, size, kind, reset = cells[:6]
        eco = name.endswith("(ECO)")
        name = name.replace("(ECO)", "").strip()
        addresses = {}
        span = re.fullmatch(r"(0x[0-9A-Fa-f]+)-(0x[0-9A-Fa-f]+)", address)
        if span:
            for value in range(parse_number(span.group(1)), parse_number(span.group(2)) + 1):
                addresses[value] = None
        elif re.fullmatch(r"0x[0-9A-Fa-f]+", address):
            addresses[parse_number(address)] = None
        elif "k" in address:
            bounds = re.fullmatch(r"(\d+) to (\d+)", k)
            if not bounds:
                raise ParseError("%s: k range %r" % (where, k))
            formula = re.sub(r"(\d)\s*(?=[k(])", r"\1*", address)
            if not re.fullmatch(r"[0-9A-Fa-fx+\-*() k]+", formula):
                raise ParseError("%s: address %r" % (where, address))
            for index in range(int(bounds.group(1)), int(bounds.group(2)) + 1):
                addresses[eval(formula, {"__builtins__": {}}, {"k": index})] = index
        else:
            raise ParseError("%s: address %r" % (where, address))
        if name == "reserved":
            size_value = None
        elif re.fullmatch(r"\d+", size):
            size_value = int(size)
        else:
            raise ParseError("%s: width %r" % (where, size))
        split = re.fullmatch(r"(\S+) at k = (\d+), else (\S+)", reset)
        if split:
            special, at, other = parse_number(split.group(1)), int(split.group(2)), parse_number(split.group(3))
            reset_of = (lambda index, special=special, at=at, other=other: special if index == at else other)
        else:
            value = parse_number(reset)
            reset_of = (lambda index, value=value: value)
        if kind not in ("R", "RW", "R/W1C", "R/W1S"):
            raise ParseError("%s: access %r" % (where, kind))
        family = re.sub(r"\[k\]$", "", name)
        if name != "reserved" and family not in BINDING:
            raise ParseError("%s: no RTL binding for %r" % (where, name))
        parsed.append(Row(line, address, name, eco, size_value, kind, reset_of, addresses))
    return parsed


def compare_rows(report, rows, decoded, label, eco_checked, eco_later=False):
    owner = {}
    for row in rows:
        for address in row.addresses:
            owner.setdefault(address, []).append(row)
    twice = sorted(address for address, owners in owner.items() if len(owners) > 1)
    outside = sorted(address for address in owner if not 0 <= address < 1 << 13)
    missing = sorted(address for address in range(1 << 13) if address not in owner)
    problems = []
    if twice:
        problems.append("%d addresses in two rows, first 0x%04X" % (len(twice), twice[0]))
    if missing:
        problems.append("%d addresses in no row, first 0x%04X" % (len(missing), missing[0]))
    if outside:
        problems.append("addresses beyond 13 bits, first 0x%X" % outside[0])
    report.check(not problems, "%s: every address 0x0000 to 0x1FFF in exactly one row" % label, problems)

    for row in rows:
        title = "%s 0x%04X %s%s" % (label, min(row.addresses), row.name, " (ECO)" if row.eco else "")
        if row.eco and not eco_checked:
            stray = [a for a in row.addresses if a in decoded]
            report.check(not stray, title + ": reserved in the frozen RTL", ["decoded there as %s" % decoded[stray[0]].family if stray else ""])
            if not eco_later:
                report.skip(title + ": ECO row not checked, no patched RTL given (--eco-rtl)")
            continue
        problems = []
        offsets = set()
        for address, k in sorted(row.addresses.items()):
            entry = decoded.get(address)
            if row.name == "reserved":
                if entry:
                    problems.append("0x%04X is %s in the RTL" % (address, entry.family))
                continue
            if entry is None:
                problems.append("0x%04X reads zero in the RTL" % address)
                continue
            family = BINDING[re.sub(r"\[k\]$", "", row.name)]
            if entry.family != family:
                problems.append("0x%04X is %s, %s wanted" % (address, entry.family, family))
            if entry.width != row.width:
                problems.append("0x%04X width %d" % (address, entry.width))
            if entry.access != row.access:
                problems.append("0x%04X access %s" % (address, entry.access))
            if entry.reset != row.reset(k):
                problems.append("0x%04X reset 0x%X" % (address, entry.reset))
            if k is not None:
                offsets.add(k - entry.index)
        if len(offsets) > 1:
            problems.append("k does not follow the RTL's tap index")
        if row.name == "reserved":
            summary = "reads zero"
        else:
            summary = "%d address%s, width %d, %s, reset as listed" % (
                len(row.addresses), "" if len(row.addresses) == 1 else "es", row.width, row.access)
        report.check(not problems, "%s: %s" % (title, summary), problems[:4] + (["and %d more" % (len(problems) - 4)] if len(problems) > 4 else []))


def check_ring(report, args):
    try:
        rows = doc_rows(args.interface)
    except ParseError as error:
        report.fail("ring map: cannot parse: %s" % error)
        return
    report.ok("ring map: %d rows in %s" % (len(rows), args.interface))

    try:
        decoded, notes = rtl_map(args.rtl)
    except ParseError as error:
        report.fail("rtl decoders: cannot parse: %s" % error)
    else:
        report.ok("rtl decoders: %d addresses decoded in %s" % (len(decoded), args.rtl))
        if notes:
            print("     reset values take the status inputs as zero: " + " ".join(sorted(notes)))
        compare_rows(report, rows, decoded, "ring", False, bool(args.eco_rtl))

    if not args.eco_rtl:
        return
    try:
        decoded, notes = rtl_map(args.eco_rtl)
    except ParseError as error:
        report.fail("eco rtl decoders: cannot parse: %s" % error)
        return
    report.ok("eco rtl decoders: %d addresses decoded in %s" % (len(decoded), args.eco_rtl))
    compare_rows(report, rows, decoded, "eco ring", True)


def main():
    parser = argparse.ArgumentParser(description="compare the pad list and the ring map with the design")
    parser.add_argument("--netlist", required=True, help="chip netlist (6_final.v or 1_2_yosys.v)")
    parser.add_argument("--def", dest="def_file", help="chip DEF with placed pads")
    parser.add_argument("--eco-rtl", help="RTL folder with the ECO applied")
    parser.add_argument("--pads", default=os.path.join(ROOT, "doc", "pads.rst"))
    parser.add_argument("--interface", default=os.path.join(ROOT, "doc", "interface.rst"))
    parser.add_argument("--pad-script", default=os.path.join(ROOT, "flow", "savaii_eq", "pads.tcl"))
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"))
    args = parser.parse_args()

    report = Report()
    check_pads(report, args)
    check_ring(report, args)

    total = report.passed + report.failed
    if report.failed:
        print("check-maps: failed, %d of %d checks, %d not checked" % (report.failed, total, report.skipped))
        return 1
    print("check-maps: passed, %d checks, %d not checked" % (total, report.skipped))
    return 0


if __name__ == "__main__":
    sys.exit(main())
