# Cell functions from Liberty files

import gzip
import re


def read_cells(paths, used):
    """Return the pins, flop, latch and clock gate groups of each used cell."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            cell = pin = group = None
            depth = cell_depth = pin_depth = group_depth = 0
            for line in file:
                stripped = line.strip()
                found = re.match(r"cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", stripped)
                if found and depth == 1:
                    cell = {"pins": {}, "ff": None, "latch": None, "icg": False} if found.group(1) in used else None
                    if cell is not None:
                        cells[found.group(1)] = cell
                    cell_depth = depth
                elif cell is not None:
                    found = re.match(r"pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", stripped)
                    if found and depth == cell_depth + 1:
                        pin = {"direction": None, "function": None, "roles": set()}
                        cell["pins"][found.group(1)] = pin
                        pin_depth = depth
                    found_group = re.match(r"(ff|latch)\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{", stripped)
                    if found_group and depth == cell_depth + 1:
                        group = {"state": found_group.group(2), "complement": found_group.group(3)}
                        cell[found_group.group(1)] = group
                        group_depth = depth
                    attribute = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", stripped)
                    if attribute:
                        key, value = attribute.groups()
                        if key == "clock_gating_integrated_cell":
                            cell["icg"] = True
                        elif pin is not None and depth == pin_depth + 1:
                            if key in ("direction", "function", "state_function"):
                                pin["function" if key == "state_function" else key] = value.strip()
                            elif key in ("clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin",
                                         "clock_gate_clock_pin", "clock") and value.strip() == "true":
                                pin["roles"].add(key)
                        elif group is not None and depth == group_depth + 1:
                            group[key] = value.strip()
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if group is not None and depth <= group_depth:
                    group = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    return cells


def inputs_of(cell):
    return [pin for pin, data in cell["pins"].items() if data["direction"] == "input"]


def outputs_of(cell):
    return [pin for pin, data in cell["pins"].items() if data["direction"] == "output"]


TOKENS = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[()!'*&+|^])")


def compile_function(expression, names):
    """Compile a Liberty function into postfix operations over the named inputs, or raise ValueError."""
    tokens = TOKENS.findall(expression)
    if "".join(tokens) != re.sub(r"\s+", "", expression):
        raise ValueError(f"unreadable function {expression}")
    position = 0
    program = []

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            expr()
            if take() != ")":
                raise ValueError(f"unbalanced function {expression}")
        elif token == "!":
            primary()
            program.append("NOT")
        elif token in ("0", "1"):
            program.append("C" + token)
        elif token in names:
            program.append(f"L{names.index(token)}")
        else:
            raise ValueError(f"unknown name {token} in {expression}")
        while peek() == "'":
            take()
            program.append("NOT")

    def term():
        primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            primary()
            program.append("AND")

    def xor_term():
        term()
        while peek() == "^":
            take()
            term()
            program.append("XOR")

    def expr():
        xor_term()
        while peek() in ("+", "|"):
            take()
            xor_term()
            program.append("OR")

    expr()
    if position != len(tokens):
        raise ValueError(f"trailing tokens in {expression}")
    return program


def verilog_expression(expression, names):
    """Write a Liberty function as a Verilog expression."""
    stack = []
    for operation in compile_function(expression, names):
        if operation.startswith("L"):
            stack.append(names[int(operation[1:])])
        elif operation in ("C0", "C1"):
            stack.append("1'b" + operation[1])
        elif operation == "NOT":
            stack.append(f"~{stack.pop()}")
        else:
            right, left = stack.pop(), stack.pop()
            stack.append(f"({left} {dict(AND='&', OR='|', XOR='^')[operation]} {right})")
    return stack[0]
