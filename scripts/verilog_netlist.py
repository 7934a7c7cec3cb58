# ----------------------------------------------------------------------------
# verilog_netlist.py   Reader for flat gate-level Verilog netlists
# ----------------------------------------------------------------------------

import re
import sys
from collections import Counter

TOKEN = re.compile(
    r"\s*(?:"
    r"(//[^\n]*|/\*.*?\*/)"
    r"|\\(\S+)"
    r"|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|([A-Za-z_][\w$]*)"
    r"|(\S))",
    re.S)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}


class Instance:
    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins


class Module:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.instances = []
        self.assigns = []

    def fanout(self):
        """Number of places where each net is named, ports and assigns included."""
        count = Counter()
        for instance in self.instances:
            for net in instance.pins.values():
                for bit in net_bits(net):
                    count[bit] += 1
        for left, right in self.assigns:
            for bit in net_bits(left) + net_bits(right):
                count[bit] += 1
        for port, direction in self.directions.items():
            if direction == "output":
                count[port] += 1
        return count


def tokens(text):
    for match in TOKEN.finditer(text):
        comment, escaped, number, name, symbol = match.groups()
        if comment is not None:
            continue
        if escaped is not None:
            yield escaped
        elif number is not None:
            yield number
        elif name is not None:
            yield name
        elif symbol is not None:
            yield symbol


def statements(stream):
    """Token lists ended by ';', with 'module' and 'endmodule' on their own."""
    current = []
    for token in stream:
        if token == "endmodule" and not current:
            yield ["endmodule"]
            continue
        if token == ";":
            yield current
            current = []
        else:
            current.append(token)


def join_net(parts):
    text = ""
    for part in parts:
        if text and part not in "[]:" and text[-1] not in "[:":
            text += " "
        text += part
    return text


def net_bits(expression):
    """Net names in a connection, one for each bit select or bare name."""
    found = []
    expression = re.sub(r"\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+", " ", expression)
    for match in re.finditer(r"([^\s{},\[\]:]+)(?:\s*\[(\d+)(?::(\d+))?\])?", expression):
        name, first, last = match.groups()
        if name.isdigit():
            continue
        if first is None:
            found.append(name)
        elif last is None:
            found.append(f"{name}[{first}]")
        else:
            step = 1 if int(last) >= int(first) else -1
            found.extend(f"{name}[{index}]" for index in range(int(first), int(last) + step, step))
    return found


def split_top(parts, separator):
    groups, depth, current = [], 0, []
    for part in parts:
        if part in "({":
            depth += 1
        elif part in ")}":
            depth -= 1
        if part == separator and depth == 0:
            groups.append(current)
            current = []
        else:
            current.append(part)
    if current:
        groups.append(current)
    return groups


def parse_instance(parts):
    master = parts[0]
    index = 1
    if parts[index] == "#":
        depth = 0
        for index in range(2, len(parts)):
            if parts[index] == "(":
                depth += 1
            elif parts[index] == ")":
                depth -= 1
                if depth == 0:
                    break
        index += 1
    name = parts[index]
    body = parts[index + 2:-1]
    pins = {}
    for connection in split_top(body, ","):
        if len(connection) >= 3 and connection[0] == ".":
            pins[connection[1]] = join_net(connection[3:-1])
    return Instance(master, name, pins)


def read(path):
    with open(path) as handle:
        text = handle.read()
    modules = {}
    module = None
    for parts in statements(tokens(text)):
        if not parts:
            continue
        if parts[0] == "module":
            module = Module(parts[1])
            modules[module.name] = module
        elif parts[0] == "endmodule":
            module = None
        elif module is None:
            continue
        elif parts[0] in DECLARATIONS:
            direction = parts[0]
            for group in split_top(parts[1:], ","):
                names = [part for part in group if part not in "[]:" and not part.isdigit()]
                if names:
                    if direction in ("input", "output", "inout"):
                        width = re.findall(r"\d+", " ".join(group[:-1]))
                        if len(width) == 2:
                            high, low = int(width[0]), int(width[1])
                            for bit in range(min(high, low), max(high, low) + 1):
                                module.directions[f"{names[-1]}[{bit}]"] = direction
                        module.directions[names[-1]] = direction
        elif parts[0] == "assign":
            for group in split_top(parts[1:], ","):
                if "=" in group:
                    split = group.index("=")
                    module.assigns.append((join_net(group[:split]), join_net(group[split + 1:])))
        else:
            module.instances.append(parse_instance(parts))
    return modules


def top_module(path, name=None):
    modules = read(path)
    if name and name in modules:
        return modules[name]
    if len(modules) == 1:
        return next(iter(modules.values()))
    sys.exit(f"{path}: no module {name} among {len(modules)} modules")
