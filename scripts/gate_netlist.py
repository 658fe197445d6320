"""Readers for Liberty cells and flat gate-level Verilog, enough to trace nets between cells."""

import re
from pathlib import Path


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text, re.M):
            body = block(text, match.end() - 1)
            pins = {}
            for pin in re.finditer(r"^\s*pin\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)\s*\{", body, re.M):
                # a scan cell's test_cell group names its pins again, with less
                if pin.group(1) in pins:
                    continue
                pin_body = block(body, pin.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = {
                    "direction": direction.group(1) if direction else "input",
                    "function": function.group(1).replace(" ", "") if function else None,
                    "clock": bool(re.search(r"\bclock\s*:\s*\"?true", pin_body)),
                }
            resets = set()
            for expression in re.findall(r"^\s*(?:clear|preset)\s*:\s*\"([^\"]*)\"", body, re.M):
                resets.update(name for name in re.findall(r"[A-Za-z_]\w*", expression) if name in pins)
            cells[match.group(1)] = {
                "pins": pins,
                "flop": bool(re.search(r"^\s*ff\s*\(", body, re.M)),
                "latch": bool(re.search(r"^\s*latch\s*\(", body, re.M)),
                "clock_gate": "clock_gating_integrated_cell" in body,
                "resets": sorted(resets),
            }
    return cells


def block(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise ValueError("unbalanced braces in Liberty")


IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def split_connection(expression):
    expression = expression.strip()
    if expression.startswith("{") and expression.endswith("}"):
        parts = []
        depth = 0
        current = ""
        for char in expression[1:-1]:
            if char == "," and depth == 0:
                parts.append(current)
                current = ""
                continue
            depth += char == "{"
            depth -= char == "}"
            current += char
        parts.append(current)
        return [bit for part in parts for bit in split_connection(part)]
    return [clean(expression)] if expression else []


def read_verilog(path):
    """Modules of a flat netlist: ports with directions and widths, and instances with their connections."""
    text = re.sub(r"//[^\n]*", "", Path(path).read_text())
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(" + IDENTIFIER + r")\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        name, body = clean(match.group(1)), match.group(3)
        ports = {}
        for direction, width, names in re.findall(r"\b(input|output|inout)\s+(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", body):
            bits = None
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                bits = (high, low)
            for port in names.split(","):
                ports[clean(port)] = {"direction": direction, "bits": bits}
        instances = {}
        statements = re.split(r";\s*\n", body)
        for statement in statements:
            found = re.match(r"\s*(" + IDENTIFIER + r")\s+(?:#\(.*?\)\s*)?(" + IDENTIFIER + r")\s*\((.*)\)\s*$", statement, re.S)
            if not found or found.group(1) in ("input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"):
                continue
            connections = {}
            for pin, expression in re.findall(r"\.(" + IDENTIFIER + r")\s*\(((?:[^()]|\([^()]*\))*)\)", found.group(3), re.S):
                connections[clean(pin)] = split_connection(expression)
            instances[clean(found.group(2))] = {"cell": clean(found.group(1)), "pins": connections}
        assigns = [(clean(left), clean(right)) for left, right in re.findall(r"\bassign\s+(\S+)\s*=\s*(\S+)\s*;", body)]
        modules[name] = {"ports": ports, "instances": instances, "assigns": assigns}
    return modules


def port_bits(module):
    """Port names bit by bit as nets name them, with their direction."""
    bits = {}
    for name, port in module["ports"].items():
        if port["bits"] is None:
            bits[name] = port["direction"]
        else:
            high, low = port["bits"]
            step = -1 if high >= low else 1
            for index in range(high, low + step, step):
                bits[f"{name}[{index}]"] = port["direction"]
    return bits
