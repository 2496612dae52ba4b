"""Cell pins, functions and sequential groups, read in place from Liberty files."""

import gzip
import re

CELL = re.compile(r"cell\s*\(\s*\"?([^\"()\s]+)\"?\s*\)\s*\{")
PIN = re.compile(r"\b(pin|bus)\s*\(\s*\"?([^\"()\s]+)\"?\s*\)\s*\{")
DIRECTION = re.compile(r"\bdirection\s*:\s*\"?(\w+)\"?\s*;")
FUNCTION = re.compile(r"\bfunction\s*:\s*\"([^\"]*)\"")
STATE_FUNCTION = re.compile(r"\bstate_function\s*:\s*\"([^\"]*)\"")
CLOCK_ATTRIBUTE = re.compile(r"\bclock\s*:\s*true\s*;")
SEQUENTIAL = re.compile(r"\b(ff|latch)\s*\(\s*\"?([^,\"()\s]+)\"?\s*,\s*\"?([^,\"()\s]+)\"?\s*\)\s*\{([^{}]*)\}")
ATTRIBUTE = re.compile(r"(\w+)\s*:\s*(\"[^\"]*\"|[^;]*?)\s*;")
STATETABLE = re.compile(r"\bstatetable\s*\(\s*\"([^\"]*)\"\s*,\s*\"([^\"]*)\"\s*\)[\s\\]*\{[\s\\]*"
                        r"table\s*:\s*\"(.*?)\"\s*;", re.S)
GATING = re.compile(r"\bclock_gating_integrated_cell\s*:\s*\"?(\w+)\"?\s*;")
TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]\.]*)|([01])|(.))")


class LibertyError(Exception):
    pass


# Boolean expressions: ('var', name), ('const', 0/1), ('not', e), ('and'|'or'|'xor', (e, ...))
def parse_function(text):
    """Expression tree of a Liberty function string."""
    tokens = []
    for name, constant, other in TOKEN.findall(text):
        if name:
            tokens.append(("name", name))
        elif constant:
            tokens.append(("const", int(constant)))
        elif other.strip():
            tokens.append(("op", other))
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else (None, None)

    def take():
        token = peek()
        position[0] += 1
        return token

    def starts_operand(token):
        kind, value = token
        return kind in ("name", "const") or (kind == "op" and value in "(!")

    def parse_or():
        terms = [parse_and()]
        while peek() in (("op", "+"), ("op", "|")):
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else ("or", tuple(terms))

    def parse_and():
        terms = [parse_xor()]
        while True:
            token = peek()
            if token in (("op", "*"), ("op", "&")):
                take()
                terms.append(parse_xor())
            elif starts_operand(token):
                terms.append(parse_xor())
            else:
                break
        return terms[0] if len(terms) == 1 else ("and", tuple(terms))

    def parse_xor():
        terms = [parse_unary()]
        while peek() == ("op", "^"):
            take()
            terms.append(parse_unary())
        return terms[0] if len(terms) == 1 else ("xor", tuple(terms))

    def parse_unary():
        if peek() == ("op", "!"):
            take()
            return ("not", parse_unary())
        result = parse_primary()
        while peek() == ("op", "'"):
            take()
            result = ("not", result)
        return result

    def parse_primary():
        kind, value = take()
        if kind == "name":
            return ("var", value)
        if kind == "const":
            return ("const", value)
        if (kind, value) == ("op", "("):
            inner = parse_or()
            if take() != ("op", ")"):
                raise LibertyError(f"unbalanced parenthesis in {text!r}")
            return inner
        raise LibertyError(f"unexpected {value!r} in function {text!r}")

    if not tokens:
        raise LibertyError("empty function")
    tree = parse_or()
    if position[0] != len(tokens):
        raise LibertyError(f"trailing tokens in function {text!r}")
    return tree


def variables(expression, found=None):
    """Variable names of an expression, in order of first appearance."""
    if found is None:
        found = []
    kind = expression[0]
    if kind == "var":
        if expression[1] not in found:
            found.append(expression[1])
    elif kind == "not":
        variables(expression[1], found)
    elif kind in ("and", "or", "xor"):
        for term in expression[1]:
            variables(term, found)
    return found


def truth_table(expression, names):
    """Integer whose bit r is the value for the assignment r (bit i of r = names[i])."""
    rows = 1 << len(names)
    full = (1 << rows) - 1
    columns = {}
    for i, name in enumerate(names):
        mask = 0
        for row in range(rows):
            if (row >> i) & 1:
                mask |= 1 << row
        columns[name] = mask

    def value(e):
        kind = e[0]
        if kind == "var":
            if e[1] not in columns:
                raise LibertyError(f"variable {e[1]} is not among {names}")
            return columns[e[1]]
        if kind == "const":
            return full if e[1] else 0
        if kind == "not":
            return full & ~value(e[1])
        parts = [value(t) for t in e[1]]
        result = parts[0]
        for part in parts[1:]:
            if kind == "and":
                result &= part
            elif kind == "or":
                result |= part
            else:
                result ^= part
        return result

    return value(expression)


def sum_of_products(names, table):
    """Expression for a truth table over names (minterms; the model factors it later)."""
    terms = []
    for row in range(1 << len(names)):
        if (table >> row) & 1:
            literals = []
            for i, name in enumerate(names):
                literal = ("var", name)
                literals.append(literal if (row >> i) & 1 else ("not", literal))
            terms.append(("and", tuple(literals)) if len(literals) > 1 else literals[0])
    if not terms:
        return ("const", 0)
    return ("or", tuple(terms)) if len(terms) > 1 else terms[0]


class Pin:
    __slots__ = ("name", "direction", "function", "clock", "bus")

    def __init__(self, name, direction, function=None, clock=False, bus=False):
        self.name = name
        self.direction = direction
        self.function = function
        self.clock = clock
        self.bus = bus


class Sequential:
    """An ff or latch group. Clear forces the state variable to 0, preset to 1."""

    def __init__(self, kind, state, state_inverse):
        self.kind = kind
        self.state = state
        self.state_inverse = state_inverse
        self.clocked_on = None
        self.next_state = None
        self.enable = None
        self.data_in = None
        self.clear = None
        self.preset = None
        self.clear_preset_var1 = None


class Cell:
    def __init__(self, name, source):
        self.name = name
        self.source = source
        self.pins = {}
        self.sequential = None
        self.clock_gating = None
        self.macro = False

    @property
    def inputs(self):
        return [p.name for p in self.pins.values() if p.direction == "input"]

    @property
    def outputs(self):
        return [p.name for p in self.pins.values() if p.direction == "output"]


def is_word(character):
    return character.isalnum() or character == "_"


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rb") as handle:
        return handle.read().decode("latin-1")


def unquote(value):
    value = value.strip()
    if value.startswith('"') and value.endswith('"'):
        return value[1:-1]
    return value


def statetable_latch(cell, header, outputs, table):
    """An ICG statetable as a latch: enable = rows that set the state, data_in = value they set."""
    inputs = header.split()
    if len(outputs.split()) != 1:
        raise LibertyError(f"{cell.name}: statetable with several outputs")
    state = outputs.split()[0]
    rows = []
    for row in table.replace("\\\n", " ").replace("\\", " ").split(","):
        row = row.strip()
        if not row:
            continue
        fields = [f.split() for f in row.split(":")]
        if len(fields) != 3 or len(fields[0]) != len(inputs) or len(fields[1]) != 1 or len(fields[2]) != 1:
            raise LibertyError(f"{cell.name}: statetable row {row!r} not understood")
        if fields[1][0] != "-":
            raise LibertyError(f"{cell.name}: statetable row {row!r} depends on the current state")
        rows.append((fields[0], fields[2][0]))
    enable_table = 0
    data_table = 0
    for assignment in range(1 << len(inputs)):
        chosen = None
        for pattern, result in rows:
            if all(p == "-" or (p == "H") == bool((assignment >> i) & 1) for i, p in enumerate(pattern)):
                if any(p not in "LH-" for p in pattern):
                    raise LibertyError(f"{cell.name}: statetable symbol in {pattern} not supported")
                chosen = result
                break
        if chosen is None or chosen == "N":
            continue
        if chosen not in "LH":
            raise LibertyError(f"{cell.name}: statetable result {chosen!r} not supported")
        enable_table |= 1 << assignment
        if chosen == "H":
            data_table |= 1 << assignment

    # data_in only matters where enable is 1; drop the inputs it does not depend on there
    support = list(range(len(inputs)))
    for i in list(support):
        trial = [j for j in support if j != i]
        if consistent_without(enable_table, data_table, len(inputs), trial):
            support = trial
    data_names = [inputs[i] for i in support]
    reduced = 0
    for assignment in range(1 << len(inputs)):
        if (enable_table >> assignment) & 1 and (data_table >> assignment) & 1:
            row = 0
            for k, i in enumerate(support):
                if (assignment >> i) & 1:
                    row |= 1 << k
            reduced |= 1 << row
    latch = Sequential("latch", state, None)
    latch.enable = sum_of_products(inputs, enable_table)
    latch.data_in = sum_of_products(data_names, reduced)
    return latch


def consistent_without(enable_table, data_table, count, support):
    seen = {}
    for assignment in range(1 << count):
        if not (enable_table >> assignment) & 1:
            continue
        key = tuple((assignment >> i) & 1 for i in support)
        value = (data_table >> assignment) & 1
        if seen.setdefault(key, value) != value:
            return False
    return True


def parse_cell(name, block, source, macro):
    cell = Cell(name, source)
    cell.macro = macro
    gating = GATING.search(block)
    if gating:
        cell.clock_gating = gating.group(1)
    headers = list(PIN.finditer(block))
    for k, header in enumerate(headers):
        end = headers[k + 1].start() if k + 1 < len(headers) else len(block)
        region = block[header.end():end]
        direction = DIRECTION.search(region)
        if not direction:
            raise LibertyError(f"{source}: pin {header.group(2)} of {name} has no direction")
        function = FUNCTION.search(region)
        state_function = STATE_FUNCTION.search(region)
        text = function.group(1) if function else state_function.group(1) if state_function else None
        pin = Pin(header.group(2), direction.group(1), clock=bool(CLOCK_ATTRIBUTE.search(region)),
                  bus=header.group(1) == "bus")
        if text is not None and direction.group(1) == "output" and not macro:
            pin.function = parse_function(text)
        cell.pins[pin.name] = pin
    for match in SEQUENTIAL.finditer(block):
        kind, state, inverse, body = match.groups()
        group = Sequential(kind, state, inverse)
        for key, value in ATTRIBUTE.findall(body):
            value = unquote(value)
            if key in ("clocked_on", "next_state", "enable", "data_in", "clear", "preset"):
                setattr(group, key, parse_function(value))
            elif key == "clear_preset_var1":
                group.clear_preset_var1 = value
        if cell.sequential is not None:
            raise LibertyError(f"{source}: {name} has two sequential groups")
        cell.sequential = group
    table = STATETABLE.search(block)
    if table:
        if cell.sequential is not None:
            raise LibertyError(f"{source}: {name} has a statetable beside an ff or latch")
        cell.sequential = statetable_latch(cell, table.group(1), table.group(2), table.group(3))
    return cell


def read_cells(paths, wanted=None, macro=False):
    """Cells by name from the files, only those in wanted if given. The first file that
    holds a cell wins."""
    cells = {}
    for path in paths:
        text = read_text(path)
        headers = [h for h in CELL.finditer(text) if h.start() == 0 or not is_word(text[h.start() - 1])]
        for k, header in enumerate(headers):
            name = header.group(1)
            if name in cells or (wanted is not None and name not in wanted):
                continue
            end = headers[k + 1].start() if k + 1 < len(headers) else len(text)
            cells[name] = parse_cell(name, text[header.end():end], path, macro)
    return cells
