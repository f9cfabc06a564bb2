import glob
import gzip
import itertools
import os
import re

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
TABLE_INPUTS = 9


class CellError(Exception):
    pass


# Liberty groups
def block_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise CellError("unbalanced braces in Liberty")


def groups(text, kind):
    found = []
    pattern = re.compile(r"\b" + kind + r"\s*\(([^)]*)\)\s*\{")
    position = 0
    while True:
        match = pattern.search(text, position)
        if not match:
            return found
        end = block_end(text, match.end() - 1)
        found.append((match.group(1).strip().strip('"'), text[match.end():end]))
        position = end + 1


def own_attributes(body):
    out = []
    position = 0
    while True:
        brace = body.find("{", position)
        if brace < 0:
            out.append(body[position:])
            return "".join(out)
        out.append(body[position:body.rfind(";", position, brace) + 1])
        position = block_end(body, brace) + 1


def attribute(body, name):
    match = re.search(r"(?<![\w])" + name + r"\s*:\s*(\"[^\"]*\"|[^;\s]+)\s*;", body)
    return match.group(1).strip('"') if match else None


# Liberty boolean functions, read into nested tuples
def parse(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise CellError(f"cannot read function '{text}'")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def starts_primary(token):
        return token is not None and (token in ("!", "(", "0", "1") or re.match(r"[A-Za-z_]", token))

    def primary():
        token = take() if peek() else None
        if token == "!":
            value = ("not", primary())
        elif token == "(":
            value = alternatives()
            if take() != ")":
                raise CellError(f"unbalanced function '{text}'")
        elif token in ("0", "1"):
            value = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            value = ("var", token)
        else:
            raise CellError(f"cannot read function '{text}'")
        while peek() == "'":
            take()
            value = ("not", value)
        return value

    def product():
        terms = [primary()]
        while peek() in ("*", "&") or starts_primary(peek()):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def exclusive():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def alternatives():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("or", terms)

    tree = alternatives()
    if peek() is not None:
        raise CellError(f"cannot read function '{text}'")
    return tree


def verilog(tree):
    kind = tree[0]
    if kind == "var":
        return tree[1]
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        return f"~{verilog(tree[1])}"
    joiner = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + joiner.join(verilog(term) for term in tree[1]) + ")"


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    results = [evaluate(term, values) for term in tree[1]]
    if kind == "and":
        return int(all(results))
    if kind == "or":
        return int(any(results))
    return sum(results) % 2


def support(tree):
    if tree[0] == "var":
        return [tree[1]]
    if tree[0] == "const":
        return []
    if tree[0] == "not":
        return support(tree[1])
    names = []
    for term in tree[1]:
        names += [name for name in support(term) if name not in names]
    return names


# A combinational output becomes a UDP whose rows are the prime cubes of both
# the ones and the zeros of its function. An input at X then gives a known
# output whenever one cube decides it, as the silicon would, where the Liberty
# sum of products evaluated in Verilog would give X.
def table(name, pin, tree):
    inputs = support(tree)
    count = len(inputs)
    values = {point: evaluate(tree, dict(zip(inputs, point))) for point in itertools.product((0, 1), repeat=count)}
    cubes = []
    for cube in itertools.product((0, 1, None), repeat=count):
        free = [index for index, value in enumerate(cube) if value is None]
        seen = set()
        for fill in itertools.product((0, 1), repeat=len(free)):
            point = list(cube)
            for index, value in zip(free, fill):
                point[index] = value
            seen.add(values[tuple(point)])
            if len(seen) > 1:
                break
        if len(seen) == 1:
            cubes.append((cube, seen.pop()))
    covers = lambda wide, narrow: all(a is None or a == b for a, b in zip(wide, narrow))
    primes = [(cube, value) for cube, value in cubes
              if not any(other != cube and covers(other, cube) for other, _ in cubes)]
    rows = ["    " + " ".join("?" if value is None else str(value) for value in cube) + f" : {output};"
            for cube, output in primes]
    udp = f"{name}_{pin}_table"
    text = (f"primitive {udp} ({pin}, {', '.join(inputs)});\n  output {pin};\n  input {', '.join(inputs)};\n"
            "  table\n" + "\n".join(rows) + "\n  endtable\nendprimitive\n")
    return text, f"  {udp} u_{pin.lower()} ({pin}, {', '.join(inputs)});"


# sequential elements
# A flop takes its next state at a rising edge of its clock to 1. An edge
# from 0 to X makes the state X unless the next state equals it, so that an
# unknown clock gate enable cannot hide X. The next state is computed only at
# the edge, which makes shift simulation about twice as fast as a continuous
# next-state net would.
def flop(state, ff):
    clock = parse(ff["clocked_on"])
    if clock[0] == "var":
        edge, level, lines = f"posedge {clock[1]}", f"{clock[1]} === 1'b1", []
    elif clock[0] == "not" and clock[1][0] == "var":
        edge, level, lines = f"negedge {clock[1][1]}", f"{clock[1][1]} === 1'b0", []
    else:
        edge, level, lines = "posedge clock_value", "clock_value === 1'b1", [f"  wire clock_value = {verilog(clock)};"]
    data = verilog(parse(ff["next_state"]))
    lines.insert(0, f"  reg {state};")
    events = [edge]
    checks = []
    for kind, value in (("clear", "0"), ("preset", "1")):
        if ff.get(kind):
            lines.append(f"  wire {kind}_value = {verilog(parse(ff[kind]))};")
            events.append(f"posedge {kind}_value")
            checks.append((kind, value))
    lines.append(f"  always @({' or '.join(events)})")
    prefix = "    "
    if len(checks) == 2:
        lines.append(f"{prefix}if (clear_value === 1'b1 && preset_value === 1'b1) {state} <= 1'b{ff['both']};")
        prefix = "    else "
    for kind, value in checks:
        lines.append(f"{prefix}if ({kind}_value === 1'b1) {state} <= 1'b{value};")
        prefix = "    else "
    if checks:
        known = " || ".join(f"{kind}_value !== 1'b0" for kind, _ in checks)
        lines.append(f"{prefix}if ({known}) {state} <= 1'bx;")
    lines.append(f"{prefix}{state} <= {level} ? {data} : {state} === {data} ? {state} : 1'bx;")
    return lines


def latch(state, enable, data):
    return [
        f"  reg {state};",
        f"  always @({enable} or {data})",
        f"    if ({enable} === 1'b1) {state} <= {data};",
        f"    else if ({enable} !== 1'b0 && {state} !== {data}) {state} <= 1'bx;",
    ]


def cell_model(name, body):
    """module text, primitives, and the state name of a single flop or None"""
    pins = {}
    for pin, pin_body in groups(body, "pin"):
        own = own_attributes(pin_body)
        pins[pin] = {key: attribute(own, key) for key in ("direction", "function", "state_function", "three_state")}
        pins[pin]["gate"] = [key for key in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin")
                             if attribute(own, key) == "true"]
    inputs = [pin for pin, info in pins.items() if info["direction"] == "input"]
    outputs = [pin for pin, info in pins.items() if info["direction"] == "output"]
    if any(info["three_state"] for info in pins.values()):
        raise CellError(f"{name}: three-state outputs are not modelled")
    own = own_attributes(body)
    header = f"module {name} ({', '.join(outputs + inputs)});" if outputs + inputs else f"module {name};"
    lines = [header] + [f"  input {pin};" for pin in inputs] + [f"  output {pin};" for pin in outputs]
    primitives = []
    states = {}
    flop_state = None

    gating = attribute(own, "clock_gating_integrated_cell")
    flops = groups(body, "ff")
    latches = groups(body, "latch")
    if gating:
        if gating != "latch_posedge_precontrol":
            raise CellError(f"{name}: clock gate style {gating} is not modelled")
        role = {key: pin for pin, info in pins.items() for key in info["gate"]}
        clock = role.get("clock_gate_clock_pin")
        enable = role.get("clock_gate_enable_pin")
        test = role.get("clock_gate_test_pin")
        if not clock or not enable:
            raise CellError(f"{name}: clock gate pins not found")
        state = [node for node in re.findall(r"internal_node\s*:\s*\"?(\w+)", body)] or ["IQ"]
        lines.append(f"  wire enable_value = {enable}{f' | {test}' if test else ''};")
        lines += latch(state[0], f"~{clock}", "enable_value")
        states[state[0]] = state[0]
    elif flops:
        if len(flops) > 1 or latches:
            raise CellError(f"{name}: more than one state element")
        names, ff_body = flops[0]
        state, inverse = (part.strip() for part in names.split(","))
        own_ff = own_attributes(ff_body)
        ff = {key: attribute(own_ff, key) for key in ("clocked_on", "next_state", "clear", "preset")}
        ff["both"] = {"L": "0", "H": "1"}.get(attribute(own_ff, "clear_preset_var1"), "x")
        lines += flop(state, ff)
        states.update({state: state, inverse: f"~{state}"})
        flop_state = state
    elif latches:
        names, latch_body = latches[0]
        state, inverse = (part.strip() for part in names.split(","))
        own_latch = own_attributes(latch_body)
        if attribute(own_latch, "clear") or attribute(own_latch, "preset"):
            raise CellError(f"{name}: latch with clear or preset is not modelled")
        lines.append(f"  wire enable_value = {verilog(parse(attribute(own_latch, 'enable')))};")
        lines.append(f"  wire data_value = {verilog(parse(attribute(own_latch, 'data_in')))};")
        lines += latch(state, "enable_value", "data_value")
        states.update({state: state, inverse: f"~{state}"})
    elif re.search(r"\bstatetable\s*\(", body):
        raise CellError(f"{name}: state table is not modelled")

    for pin in outputs:
        function = pins[pin]["function"] or pins[pin]["state_function"]
        if function is None:
            raise CellError(f"{name}: output {pin} has no function")
        tree = parse(function)
        used = support(tree)
        if any(variable in states for variable in used) or not used or len(used) > TABLE_INPUTS:
            text = verilog(tree)
            for variable, replacement in states.items():
                text = re.sub(r"\b" + variable + r"\b", replacement, text)
            lines.append(f"  assign {pin} = {text};")
        else:
            unknown = [variable for variable in used if variable not in inputs]
            if unknown:
                raise CellError(f"{name}: function of {pin} reads {', '.join(unknown)}")
            primitive, instance = table(name, pin, tree)
            primitives.append(primitive)
            lines.append(instance)
    lines.append("endmodule\n")
    return "\n".join(lines), primitives, flop_state


def liberty_files(flavour):
    pattern = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM", f"asap7sc7p5t_*_{flavour}_TT_nldm_*.lib*")
    newest = {}
    for path in sorted(path for path in glob.glob(pattern) if "FAKE" not in path):
        newest[os.path.basename(path).split("_")[1]] = path
    return sorted(newest.values())


def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def write_models(cells, path, empty=()):
    """Verilog models of the named standard cells from the TT Liberty of their
    flavour, and the state name of each single-flop cell. A cell of empty that
    Liberty lacks (a tap or filler without pins) becomes an empty module."""
    wanted = {}
    for cell in cells:
        match = re.match(r".*_ASAP7_75t_(\w+)$", cell)
        if not match or match.group(1) not in FLAVOURS:
            raise CellError(f"{cell} is not an ASAP7 standard cell")
        wanted.setdefault(FLAVOURS[match.group(1)], set()).add(cell)
    models = {}
    for flavour, names in sorted(wanted.items()):
        files = liberty_files(flavour)
        if not files:
            raise CellError(f"no {flavour} TT Liberty under $FLOW_HOME/platforms/asap7/lib/NLDM")
        for library in files:
            text = read_liberty(library)
            for name in sorted(names - set(models)):
                match = re.search(r"\bcell\s*\(\s*\"?" + re.escape(name) + r"\"?\s*\)\s*\{", text)
                if match:
                    models[name] = cell_model(name, text[match.end():block_end(text, match.end() - 1)])
    for name in set(empty) - set(models):
        models[name] = (f"module {name};\nendmodule\n", [], None)
    missing = sorted(set(cells) - set(models))
    if missing:
        raise CellError(f"no Liberty cell for {', '.join(missing[:5])}")
    with open(path, "w") as handle:
        handle.write("`timescale 1ps / 1ps\n\n")
        for name in sorted(models):
            handle.write("".join(primitive + "\n" for primitive in models[name][1]))
            handle.write(models[name][0] + "\n")
    return {name: models[name][2] for name in models}
