"""Structural Verilog reader"""

import re
from pathlib import Path

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][\w$]*)|('[sS]?[bBoOdDhH][\w?]+|\d[\w.']*)|(\S)", re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "logic", "tri", "supply0", "supply1", "parameter", "localparam"}


class Unreadable(Exception):
    pass


def identifier(token):
    """Name without the escape and its closing space"""
    return token[1:] if token.startswith("\\") else token


def tokens_of(text):
    for match in TOKEN.finditer(text):
        token = match.group(1) or match.group(2) or match.group(3) or match.group(4)
        if token:
            yield token


def skip_group(tokens, position):
    """Position after the parenthesis that closes the one at position"""
    depth = 0
    while position < len(tokens):
        if tokens[position] == "(":
            depth += 1
        elif tokens[position] == ")":
            depth -= 1
            if depth == 0:
                return position + 1
        position += 1
    raise Unreadable("file ends inside parentheses")


def skip_statement(tokens, position):
    while position < len(tokens) and tokens[position] != ";":
        position += 1
    if position == len(tokens):
        raise Unreadable("file ends inside a statement")
    return position + 1


def read_instances(tokens, position, module):
    """Instances of one statement (master, optional parameters, one or more names with connections)"""
    master = identifier(tokens[position])
    position += 1
    if tokens[position] == "#":
        position = skip_group(tokens, position + 1)
    instances = []
    while True:
        name = tokens[position]
        if name in "();,#" or position + 1 >= len(tokens) or tokens[position + 1] != "(":
            raise Unreadable(f"module {module}: cannot read the statement that starts with {master} {name}")
        position = skip_group(tokens, position + 1)
        instances.append((master, identifier(name)))
        if tokens[position] == ",":
            position += 1
            continue
        if tokens[position] != ";":
            raise Unreadable(f"module {module}: {master} {identifier(name)} does not end with a semicolon")
        return instances, position + 1


def read_netlist(path):
    """Modules of a netlist, each as a list of (master, instance name)"""
    try:
        text = Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"cannot read {path}: {error}")
    tokens = list(tokens_of(text))
    modules = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != "module":
            raise Unreadable(f"{path}: {tokens[position]!r} outside a module")
        name = identifier(tokens[position + 1])
        position = skip_statement(tokens, position + 2)
        instances = []
        while True:
            if position >= len(tokens):
                raise Unreadable(f"{path}: module {name} has no endmodule")
            word = tokens[position]
            if word == "endmodule":
                position += 1
                break
            if word in DECLARATIONS or word == "assign":
                position = skip_statement(tokens, position)
            elif re.match(r"\\|[A-Za-z_]", word):
                found, position = read_instances(tokens, position, name)
                instances.extend(found)
            else:
                raise Unreadable(f"{path}: module {name}: unexpected {word!r}")
        if name in modules:
            raise Unreadable(f"{path}: module {name} is written twice")
        modules[name] = instances
    if not modules:
        raise Unreadable(f"{path} holds no module")
    return modules


def top_module(modules):
    """The one module that no other module instantiates"""
    used = {master for instances in modules.values() for master, _ in instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise Unreadable(f"{len(tops)} top modules: {', '.join(sorted(tops)[:5])}")
    return tops[0]
