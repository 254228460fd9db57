# =============================================================================
# netlist.py : reader of flat structural netlists and DEF components
# =============================================================================

import re
from collections import defaultdict

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.order = []
        self.instances = []
        self.assigns = []

    def bits(self, port):
        direction, width = self.ports[port]
        if width is None:
            return [port]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{port}[{index}]" for index in range(high, low + step, step)]


def clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def split_list(text):
    """Comma-separated items, with escaped names kept whole."""
    items, current = [], []
    for token in re.findall(r"\\\S+\s?|[^,\\]+|,|\\", text):
        if token == ",":
            items.append("".join(current))
            current = []
        else:
            current.append(token)
    items.append("".join(current))
    return [item.strip() for item in items if item.strip()]


def net_list(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise NetlistError(f"unparsed concatenation '{expression[:60]}'")
        return [clean(item) for item in split_list(expression[1:-1])]
    return [clean(expression)] if expression else []


def statements(text):
    """Statements of the netlist, split at semicolons outside escaped names."""
    current = []
    for token in re.findall(r"\\\S+\s?|[^;\\]+|;|\\", text):
        if token == ";":
            yield "".join(current).strip()
            current = []
        else:
            current.append(token)
    rest = "".join(current).strip()
    if rest:
        yield rest


CONNECTION = re.compile(r"\.\s*(\\\S+\s|[A-Za-z_][\w$]*)\s*\(")
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)$", re.S)
DECLARATION = re.compile(r"^(input|output|inout|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)


def parse_connections(body):
    connections = {}
    leftover = []
    position = 0
    while True:
        match = CONNECTION.search(body, position)
        if not match:
            break
        depth, index = 1, match.end()
        while depth and index < len(body):
            if body[index] == "(":
                depth += 1
            elif body[index] == ")":
                depth -= 1
            index += 1
        connections[clean(match.group(1))] = net_list(body[match.end():index - 1])
        leftover.append(body[position:match.start()])
        position = index
    leftover.append(body[position:])
    if "".join(leftover).replace(",", "").strip():
        raise NetlistError(f"unparsed connections '{body[:60]}'")
    return connections


def read_verilog(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    modules = {}
    module = None
    for statement in statements(text):
        statement = " ".join(statement.split())
        while statement.startswith("endmodule"):
            module = None
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        if statement.startswith("module "):
            match = re.match(r"module\s+(\S+?)\s*(\((.*)\))?$", statement, re.S)
            if not match:
                raise NetlistError(f"{path}: unparsed module header")
            module = Module(clean(match.group(1)))
            module.order = [clean(port) for port in split_list(match.group(3) or "")]
            modules[module.name] = module
            continue
        if module is None:
            raise NetlistError(f"{path}: statement outside a module: '{statement[:60]}'")
        declaration = DECLARATION.match(statement)
        if declaration:
            kind, _, high, low, names = declaration.groups()
            if kind != "wire":
                width = (int(high), int(low)) if high is not None else None
                for name in split_list(names):
                    module.ports[clean(name)] = (kind, width)
            continue
        if statement.startswith("assign "):
            left, equals, right = statement[len("assign "):].partition("=")
            if not equals:
                raise NetlistError(f"{path}: unparsed assignment '{statement[:60]}'")
            module.assigns.append((net_list(left), net_list(right)))
            continue
        instance = INSTANCE.match(statement)
        if not instance:
            raise NetlistError(f"{path}: unparsed statement '{statement[:60]}'")
        master, name, body = instance.groups()
        module.instances.append((master, clean(name), parse_connections(body)))
    return modules


def top_module(modules, name=None):
    if name:
        if name not in modules:
            raise NetlistError(f"no module {name}")
        return modules[name]
    if len(modules) != 1:
        raise NetlistError(f"{len(modules)} modules where one was expected")
    return next(iter(modules.values()))


def read_def_components(path):
    """(instance, master) of every DEF component, checked against the count."""
    text = open(path).read()
    match = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        raise NetlistError(f"{path}: no COMPONENTS section")
    found = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", match.group(2), re.M)
    if len(found) != int(match.group(1)):
        raise NetlistError(f"{path}: {len(found)} components read of {match.group(1)}")
    return [(clean(name), master) for name, master in found]


def components(path):
    if path.endswith(".def"):
        return read_def_components(path)
    module = top_module(read_verilog(path))
    return [(name, master) for master, name, _ in module.instances]


class Connectivity:
    """Nets of one module with their pins, aliases joined."""

    def __init__(self, module):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            if len(left) != len(right):
                raise NetlistError(f"{module.name}: assignment of {len(right)} bits to {len(left)}")
            for a, b in zip(left, right):
                self.join(a, b)
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        self.pins = {}
        for master, name, connections in module.instances:
            pins = {}
            for pin, nets in connections.items():
                for index, net in enumerate(nets):
                    bit = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]"
                    pins[bit] = self.find(net)
            self.pins[name] = (master, pins)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        self.parent[net] = root
        return root

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[a] = b

    def index(self, outputs):
        """Loads and drivers of every net, given a function naming output pins."""
        for name, (master, pins) in self.pins.items():
            for pin, net in pins.items():
                if outputs(master, pin):
                    self.drivers[net].append((name, pin))
                else:
                    self.loads[net].append((name, pin))
