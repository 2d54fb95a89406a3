import re
from dataclasses import dataclass, field

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=\#])
""", re.VERBOSE | re.DOTALL)

DIRECTIONS = ("input", "output", "inout")
DECLARATIONS = DIRECTIONS + ("wire", "tri", "supply0", "supply1")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class NetlistError(Exception):
    pass


@dataclass
class Port:
    name: str
    direction: str
    width: int


@dataclass
class Module:
    name: str
    ports: list = field(default_factory=list)
    instances: list = field(default_factory=list)  # (cell, name, {pin: net text})


def tokens(text, path):
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"{path}:{line}: unparsed text {text[position:position + 40]!r}")
        kind = match.lastgroup
        if kind not in ("space", "comment", "attribute"):
            value = match.group()
            if kind == "escaped":
                value = value[1:]
            yield kind, value, line
        line += match.group().count("\n")
        position = match.end()


def read(path):
    """{module name: Module} of a structural netlist."""
    with open(path) as stream:
        text = stream.read()
    statements = []
    current = []
    for token in tokens(text, path):
        current.append(token)
        if token[1] in (";", "endmodule") and token[0] in ("symbol", "name"):
            statements.append(current)
            current = []
    if current:
        raise NetlistError(f"{path}:{current[0][2]}: statement without an end")

    modules = {}
    module = None
    for statement in statements:
        words = [value for _, value, _ in statement]
        line = statement[0][2]
        head = words[0]
        if head == "module":
            module = Module(words[1])
            modules[module.name] = module
            if len(words) > 2 and words[2] == "#":
                raise NetlistError(f"{path}:{line}: parameterised module {module.name}")
        elif module is None:
            raise NetlistError(f"{path}:{line}: {head} outside a module")
        elif head == "endmodule":
            module = None
            if len(words) > 1:
                raise NetlistError(f"{path}:{line}: text after endmodule")
        elif head in DECLARATIONS:
            width, names = declaration(words, path, line)
            if head in DIRECTIONS:
                module.ports += [Port(name, head, width) for name in names]
        elif head == "assign":
            if "=" not in words:
                raise NetlistError(f"{path}:{line}: assign without '='")
        elif len(words) > 3 and statement[0][0] == "name" and words[2] == "(" and words[-2] == ")":
            module.instances.append((head, words[1], connections(words[3:-2], path, line)))
        else:
            raise NetlistError(f"{path}:{line}: unparsed statement {' '.join(words[:6])}")
    if module is not None:
        raise NetlistError(f"{path}: module {module.name} has no endmodule")
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


def declaration(words, path, line):
    rest = words[1:-1]
    width = 1
    if rest and rest[0] in ("wire", "reg", "logic"):
        rest = rest[1:]
    if rest and rest[0] == "[":
        if len(rest) < 5 or rest[2] != ":" or rest[4] != "]":
            raise NetlistError(f"{path}:{line}: unparsed range in {' '.join(words[:8])}")
        width = abs(int(rest[1]) - int(rest[3])) + 1
        rest = rest[5:]
    names = [name for index, name in enumerate(rest) if index % 2 == 0]
    if any(separator != "," for separator in rest[1::2]) or not names:
        raise NetlistError(f"{path}:{line}: unparsed declaration {' '.join(words[:8])}")
    return width, names


def connections(words, path, line):
    """{pin: connected text} of an instance's named connections."""
    found = {}
    index = 0
    while index < len(words):
        if words[index] == ",":
            index += 1
            continue
        if words[index] != "." or index + 2 >= len(words) or words[index + 2] != "(":
            raise NetlistError(f"{path}:{line}: unparsed connection near {' '.join(words[index:index + 4])}")
        pin = words[index + 1]
        depth = 0
        end = index + 2
        while True:
            if words[end] == "(":
                depth += 1
            elif words[end] == ")":
                depth -= 1
                if depth == 0:
                    break
            end += 1
            if end >= len(words):
                raise NetlistError(f"{path}:{line}: unbalanced connection of pin {pin}")
        found[pin] = " ".join(words[index + 3:end])
        index = end + 1
    return found


def top_module(modules):
    """The one module that no other instantiates."""
    used = {cell for module in modules.values() for cell, _, _ in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise NetlistError(f"expected one top module, found {', '.join(tops) or 'none'}")
    return tops[0]
