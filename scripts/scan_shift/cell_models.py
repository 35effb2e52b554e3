# ============================================================================
# cell_models.py  --  zero-delay Verilog models from Liberty functions
# ============================================================================
import gzip
import re


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def group_body(text, start):
    """Text between the brace that opens at or after start and its match."""
    opening = text.index("{", start)
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:position]
    raise ValueError("unbalanced braces")


def attribute(body, name):
    match = re.search(r"\b%s\s*:\s*\"?([^\";]*)\"?\s*;" % name, body)
    return match.group(1).strip() if match else None


def groups(body, kind):
    """(arguments, body) of each direct group of one kind."""
    found = []
    for match in re.finditer(r"\b%s\s*\(([^)]*)\)\s*\{" % kind, body):
        found.append((match.group(1).strip(), group_body(body, match.start())))
    return found


def read_cells(paths, wanted):
    cells = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            body = group_body(text, match.start())
            pins = []
            for pin_name, pin_body in groups(body, "pin"):
                pins.append((pin_name, attribute(pin_body, "direction"),
                             attribute(pin_body, "function")))
            cells[name] = {
                "pins": pins,
                "ff": [(args, attribute(ff_body, "clocked_on"),
                        attribute(ff_body, "next_state"))
                       for args, ff_body in groups(body, "ff")],
                "gate": attribute(body, "clock_gating_integrated_cell"),
                "latch": bool(groups(body, "latch")),
            }
    return cells


TOKEN = re.compile(r"\s*(\w+|[!'*&+|^()])")


def expression(function):
    """A Liberty function in Verilog, with adjacent operands ANDed."""
    tokens = TOKEN.findall(function)
    out = []
    previous_operand = False
    for token in tokens:
        operand_start = token == "(" or token == "!" or re.match(r"\w", token)
        if previous_operand and operand_start:
            out.append("&")
        if token == "!":
            out.append("~")
        elif token == "'":
            out[-1] = "~(%s)" % out[-1]
        elif token in ("*", "&"):
            out.append("&")
        elif token in ("+", "|"):
            out.append("|")
        elif token == "0" or token == "1":
            out.append("1'b" + token)
        else:
            out.append(token)
        previous_operand = token == ")" or token == "'" or bool(re.match(r"\w", token))
    return " ".join(out)


def model(name, cell):
    inputs = [pin for pin, direction, _ in cell["pins"] if direction == "input"]
    outputs = [(pin, function) for pin, direction, function in cell["pins"]
               if direction == "output"]
    ports = ", ".join([pin for pin, _ in outputs] + inputs)
    lines = ["module %s (%s);" % (name, ports)]
    lines += ["  input %s;" % pin for pin in inputs]
    lines += ["  output %s;" % pin for pin, _ in outputs]

    if cell["gate"]:
        # Liberty gives a clock gate no function, so its model is written
        # here: the enable is latched while the clock is low, and the test
        # enable opens the gate like the functional one.
        if cell["gate"] != "latch_posedge_precontrol" or set(inputs) != {"CLK", "ENA", "SE"}:
            raise ValueError("%s: clock gate of kind %s" % (name, cell["gate"]))
        lines += [
            "  reg enable_latched;",
            "  always @(CLK or ENA or SE)",
            "    if (!CLK) enable_latched = ENA | SE;",
            "  assign GCLK = CLK & enable_latched;",
        ]
    elif cell["latch"]:
        raise ValueError("%s: latches are not modelled" % name)
    else:
        for args, clocked_on, next_state in cell["ff"]:
            state, inverse = [item.strip() for item in args.split(",")]
            edge = "negedge" if clocked_on.startswith("!") else "posedge"
            clock = clocked_on.lstrip("!").strip()
            lines += [
                "  reg %s;" % state,
                "  wire %s = ~%s;" % (inverse, state),
                "  always @(%s %s) %s <= %s;" % (edge, clock, state, expression(next_state)),
            ]
        for pin, function in outputs:
            if function is None:
                raise ValueError("%s: output %s has no function" % (name, pin))
            lines.append("  assign %s = %s;" % (pin, expression(function)))
    lines.append("endmodule")
    return "\n".join(lines)


def instantiated(netlist):
    """Cell names and whether each one is ever given connections."""
    text = read_text(netlist)
    used = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(\s*(\)|\.)", text, re.M):
        cell = match.group(1)
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        used[cell] = used.get(cell, False) or match.group(3) == "."
    return used


def write_models(netlist, liberty, output, skip=()):
    """Write the models of the netlist's cells but those in skip."""
    used = instantiated(netlist)
    wanted = {cell for cell in used if cell not in skip}
    cells = read_cells(liberty, wanted)
    models = ["// Generated by scripts/scan_shift/cell_models.py from the kit's Liberty."]
    for cell in sorted(wanted):
        if cell in cells:
            models.append(model(cell, cells[cell]))
        elif not used[cell]:
            models.append("module %s;\nendmodule" % cell)
        else:
            raise ValueError("no Liberty for %s" % cell)
    with open(output, "w") as handle:
        handle.write("\n\n".join(models) + "\n")
    return len(wanted)
