# ----------------------------------------------------------------------------
# netlist.py  Reading of flat gate-level Verilog netlists
# ----------------------------------------------------------------------------

import re

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\\\S+|[A-Za-z_]\w*)\s*;", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(")


class NetlistError(Exception):
    pass


class Port:
    def __init__(self, direction, name, msb, lsb):
        self.direction = direction
        self.name = name
        self.msb = msb
        self.lsb = lsb

    @property
    def width(self):
        return 1 if self.msb is None else abs(self.msb - self.lsb) + 1

    def bits(self):
        """Net names of the port's bits, most significant first."""
        if self.msb is None:
            return [self.name]
        step = -1 if self.msb >= self.lsb else 1
        return [f"{self.name}[{index}]" for index in range(self.msb, self.lsb + step, step)]


class Instance:
    def __init__(self, cell, name, start, end, pins):
        self.cell = cell
        self.name = name
        self.start = start
        self.end = end
        self.pins = pins


def module_text(text, module):
    match = re.search(r"^module\s+" + re.escape(module) + r"\s*\(", text, re.M)
    if not match:
        raise NetlistError(f"module {module} not found")
    end = text.find("\nendmodule", match.end())
    if end < 0:
        raise NetlistError(f"module {module} has no endmodule")
    return match.start(), text[match.start():end]


def ports(text, module):
    _, body = module_text(text, module)
    result = []
    for direction, msb, lsb, name in DECLARATION.findall(body):
        result.append(Port(direction, name.rstrip(), None if msb == "" else int(msb),
                           None if lsb == "" else int(lsb)))
    if not result:
        raise NetlistError(f"module {module} declares no ports")
    return result


def tokens(expression):
    """Bit nets of a pin expression as Verilog source, most significant first."""
    result = []
    position = 0
    expression = expression.strip()
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise NetlistError(f"unbalanced concatenation: {expression[:60]}")
        expression = expression[1:-1]
    while position < len(expression):
        char = expression[position]
        if char in " \t\n,":
            position += 1
            continue
        if char == "\\":
            end = position
            while end < len(expression) and not expression[end].isspace():
                end += 1
            name = expression[position:end] + " "
            select = re.compile(r"\s*(\[\d+\])").match(expression, end)
            if select:
                name += select.group(1)
                end = select.end()
            result.append(name)
            position = end
            continue
        match = re.compile(r"(\d+)'([bh])([0-9a-fA-FxXzZ_]+)|([A-Za-z_][\w$]*)(\s*\[\d+\])?").match(expression, position)
        if not match:
            raise NetlistError(f"unparsed pin expression: {expression[position:position + 60]}")
        if match.group(4):
            name = match.group(4) + (match.group(5) or "").replace(" ", "")
            result.append(name)
        else:
            width, base, digits = int(match.group(1)), match.group(2), match.group(3).replace("_", "")
            bits = digits if base == "b" else "".join(
                "xxxx" if digit in "xX" else "zzzz" if digit in "zZ" else f"{int(digit, 16):04b}"
                for digit in digits)
            bits = bits[-width:].rjust(width, bits[0] if bits[0] in "xz" else "0")
            result += [f"1'b{bit}" for bit in bits]
        position = match.end()
    return result


ASSIGN = re.compile(r"^\s*assign\s+((?:\\\S+\s|[^=;\\])+?)\s*=\s*((?:\\\S+\s|[^=;\\])+?)\s*;", re.M)


def assigns(text, module):
    """(target bit, source bit) of every continuous assignment in a module."""
    _, body = module_text(text, module)
    result = []
    matches = ASSIGN.findall(body)
    if len(matches) != len(re.findall(r"^\s*assign\b", body, re.M)):
        raise NetlistError(f"module {module} holds an assignment that is not parsed")
    for target, source in matches:
        targets, sources = tokens(target), tokens(source)
        if len(targets) != len(sources):
            raise NetlistError(f"assignment of {len(sources)} bits to {len(targets)}: {target} = {source}")
        result += zip(targets, sources)
    return result


def split_pins(body):
    """Pin name and expression of every connection in an instance body."""
    pins = {}
    starts = [match for match in PIN.finditer(body)]
    for index, match in enumerate(starts):
        depth = 1
        position = match.end()
        while depth:
            if position >= len(body):
                raise NetlistError(f"unbalanced pin {match.group(1)}")
            char = body[position]
            if char == "\\":
                while position < len(body) and not body[position].isspace():
                    position += 1
                continue
            if char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
            position += 1
        pins[match.group(1)] = body[match.end():position - 1]
        if index + 1 < len(starts) and starts[index + 1].start() < position:
            raise NetlistError(f"overlapping pins near {match.group(1)}")
    return pins


def instances(text, module, keep=None):
    """Instances of a module; keep limits them to the cells it accepts."""
    offset, body = module_text(text, module)
    result = []
    for match in INSTANCE.finditer(body):
        cell = match.group(1)
        if cell in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            continue
        if keep is not None and not keep(cell):
            continue
        name = match.group(2).strip()
        if name.startswith("\\"):
            name = name[1:]
        result.append(Instance(cell, name, offset + match.start(), offset + match.end(),
                               split_pins(match.group(3))))
    return result


def output_pins(paths):
    """Output pin names of every module in the model files."""
    result = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.S | re.M):
            names = set()
            for declaration in re.finditer(r"\boutput\b([^;)]*)", match.group(2)):
                for part in declaration.group(1).split(","):
                    words = re.findall(r"[A-Za-z_]\w*", re.sub(r"\[[^\]]*\]", "", part))
                    words = [word for word in words if word not in ("reg", "wire", "logic", "output", "input")]
                    if words:
                        names.add(words[-1])
            result[match.group(1)] = names
    return result


def remove_instances(text, cells):
    """Text with the given instances cut out."""
    pieces = []
    position = 0
    for cell in sorted(cells, key=lambda item: item.start):
        pieces.append(text[position:cell.start])
        position = cell.end
    pieces.append(text[position:])
    return "".join(pieces)


# ----------------------------------------------------------------------------
# Hierarchy
# ----------------------------------------------------------------------------

MODULE = re.compile(r"^module\s+(\\\S+|[A-Za-z_][\w$]*)", re.M)
ANY_INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
KEYWORDS = ("module", "input", "output", "inout", "wire", "assign", "reg")


def modules(texts):
    """{module name: text} over netlist texts; a module defined twice is an error."""
    result = {}
    for text in texts:
        for match in MODULE.finditer(text):
            name = match.group(1)
            if name in result:
                raise NetlistError(f"module {name} defined twice")
            result[name] = text
    return result


def children(text, module):
    """Every instance of a module, of cells and of modules alike."""
    offset, body = module_text(text, module)
    result = []
    for match in ANY_INSTANCE.finditer(body):
        if match.group(1) in KEYWORDS:
            continue
        name = match.group(2).strip()
        if name.startswith("\\"):
            name = name[1:]
        result.append(Instance(match.group(1), name, offset + match.start(), offset + match.end(),
                               split_pins(match.group(3))))
    return result


def leaf_cells(texts, top):
    """(path, module, instance) of every cell below top, the path a list of
    instance names and module the one that instantiates the cell."""
    defined = modules(texts)
    parsed = {}
    result = []
    pending = [([], top)]
    while pending:
        path, module = pending.pop()
        if module not in defined:
            raise NetlistError(f"module {module} not found")
        if module not in parsed:
            parsed[module] = children(defined[module], module)
        for child in parsed[module]:
            if child.cell in defined:
                pending.append((path + [child.name], child.cell))
            else:
                result.append((path + [child.name], module, child))
    return result


def reference(path):
    """Verilog hierarchical reference of an instance path."""
    parts = []
    for name in path:
        if re.fullmatch(r"[A-Za-z_][\w$]*", name):
            parts.append(name)
        else:
            parts.append("\\" + name + " ")
    return ".".join(parts)
