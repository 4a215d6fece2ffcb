"""Reader of the flat structural netlists that the layout writes."""

import re

STATEMENT = re.compile(r"(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
DECLARATION = re.compile(r"^(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.+)$", re.S)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


class NetlistError(Exception):
    pass


def split_concatenation(text):
    text = text.strip()
    if text.startswith("{"):
        if not text.endswith("}"):
            raise NetlistError(f"unparsed connection: {text[:80]}")
        return [part.strip() for part in text[1:-1].split(",") if part.strip()]
    return [text] if text else []


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.assigns = []

    def port_bits(self, name):
        width = self.ports[name][1]
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


def read(path):
    """Modules of a netlist by name, each with its ports and its instances' pin nets."""
    with open(path) as source:
        text = re.sub(r"//[^\n]*", "", source.read())
    modules = {}
    module = None
    for raw in text.split(";"):
        statement = raw.strip()
        if not statement:
            continue
        while statement.startswith("endmodule"):
            module = None
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head == "module":
            name = statement.split(None, 2)[1].split("(")[0]
            module = modules[name] = Module(name)
            continue
        if module is None:
            raise NetlistError(f"statement outside a module: {statement[:80]}")
        if head in ("input", "output", "inout"):
            match = DECLARATION.match(statement)
            if not match:
                raise NetlistError(f"unparsed declaration: {statement[:80]}")
            width = (int(match.group(3)), int(match.group(4))) if match.group(2) else None
            for name in match.group(5).split(","):
                module.ports[name.strip()] = (match.group(1), width)
            continue
        if head in ("wire", "reg", "supply0", "supply1"):
            continue
        if head == "assign":
            left, _, right = statement[len("assign"):].partition("=")
            module.assigns.append((left.strip(), right.strip()))
            continue
        match = STATEMENT.match(statement)
        if not match:
            raise NetlistError(f"unparsed statement in {module.name}: {statement[:80]}")
        cell, instance, body = match.groups()
        pins = {}
        for pin, net in CONNECTION.findall(body):
            pins[pin] = split_concatenation(net)
        module.instances[instance] = (cell, pins)
    if module is not None:
        raise NetlistError(f"module {module.name} has no endmodule")
    return modules
