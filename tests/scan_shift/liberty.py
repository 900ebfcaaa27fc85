import glob
import gzip
import os
import re

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')
CELL_START = re.compile(r'cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{')
TYPE_GROUP = re.compile(r'type\s*\(\s*"?(\w+)"?\s*\)\s*\{([^{}]*)\}')
UNTERMINATED = re.compile(r'^(\s*\w+\s*:[^;{}\n]*?)\s*$', re.M)
TABLE_PAYLOAD = re.compile(r'\b(?:values|index_\d)\s*\((?:[^()"]|"[^"]*")*\)\s*;?')
COMMENT = re.compile(r'/\*.*?\*/', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


class Cell:
    def __init__(self, name, group, types):
        self.name = name
        self.attributes = group.attributes
        self.pins = {}
        self.order = []
        for pin in group.children("pin"):
            self.add_pin(pin.arguments[0], pin.attributes, 1, 0)
        for bus in group.children("bus"):
            bus_type = types.get(bus.attributes.get("bus_type"))
            if bus_type is None:
                raise ValueError(f"{name}: bus {bus.arguments[0]} has an unknown type")
            self.add_pin(bus.arguments[0], bus.attributes, *bus_type)
        self.ff = group.children("ff")
        self.latch = group.children("latch")
        self.statetable = group.children("statetable")

    def add_pin(self, name, attributes, width, low):
        self.pins[name] = {
            "direction": attributes.get("direction", ""),
            "function": attributes.get("function"),
            "state_function": attributes.get("state_function"),
            "clock_gate_clock_pin": attributes.get("clock_gate_clock_pin") == "true",
            "clock_gate_out_pin": attributes.get("clock_gate_out_pin") == "true",
            "clock_gate_test_pin": attributes.get("clock_gate_test_pin") == "true",
            "width": width,
            "low": low,
        }
        self.order.append(name)

    def inputs(self):
        return [pin for pin in self.order if self.pins[pin]["direction"] == "input"]

    def outputs(self):
        return [pin for pin in self.order if self.pins[pin]["direction"] == "output"]

    def is_sequential(self):
        return bool(self.ff or self.latch or self.statetable)

    def is_clock_gate(self):
        return "clock_gating_integrated_cell" in self.attributes

    def single_input_function(self):
        # buffers and delay cells pass their input, inverters invert it
        inputs = self.inputs()
        outputs = self.outputs()
        if self.is_sequential() or len(inputs) != 1 or len(outputs) != 1:
            return None
        function = (self.pins[outputs[0]]["function"] or "").replace(" ", "")
        function = function.replace("(", "").replace(")", "")
        if function == inputs[0]:
            return "buffer"
        if function in ("!" + inputs[0], inputs[0] + "'"):
            return "inverter"
        return None


def parse_group_body(tokens, position, group):
    while position < len(tokens) and tokens[position] != "}":
        name = tokens[position]
        position += 1
        if position < len(tokens) and tokens[position] == ":":
            position += 1
            value = []
            while tokens[position] not in (";", "}"):
                value.append(tokens[position])
                position += 1
            if tokens[position] == ";":
                position += 1
            group.attributes[name] = " ".join(item.strip('"') for item in value)
        elif position < len(tokens) and tokens[position] == "(":
            position += 1
            arguments = []
            while tokens[position] != ")":
                if tokens[position] != ",":
                    arguments.append(tokens[position].strip('"'))
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == "{":
                child = Group(name, arguments)
                position = parse_group_body(tokens, position + 1, child)
                group.groups.append(child)
            elif position < len(tokens) and tokens[position] == ";":
                position += 1
        elif name == ";":
            continue
        else:
            raise ValueError(f"unexpected liberty token {name!r}")
    return position + 1


BRACE = re.compile(r"[{}]")


def matching_brace(text, start):
    depth = 0
    for match in BRACE.finditer(text, start):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return match.end()
    raise ValueError("unbalanced braces")


def inside_word(text, position):
    return position > 0 and (text[position - 1].isalnum() or text[position - 1] == "_")


def read_text(path):
    if path.endswith(".gz"):
        with gzip.open(path, "rt") as stream:
            return stream.read()
    with open(path) as stream:
        return stream.read()


def kit_files(platform):
    folder = os.path.join(platform, "lib", "NLDM")
    # function does not depend on the corner, so one corner serves every threshold voltage
    files = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_TT_nldm_*.lib*")))
    files += sorted(glob.glob(os.path.join(folder, "fakeram*.lib")))
    return files


def read_cells(names, files):
    wanted = set(names)
    cells = {}
    for path in files:
        if not wanted - cells.keys():
            break
        text = read_text(path)
        types = {}
        for match in TYPE_GROUP.finditer(text):
            if inside_word(text, match.start()):
                continue
            body = dict(re.findall(r"(\w+)\s*:\s*([^;]+);", match.group(2)))
            width = int(body.get("bit_width", 1))
            low = min(int(body.get("bit_from", 0)), int(body.get("bit_to", 0)))
            types[match.group(1)] = (width, low)
        for match in CELL_START.finditer(text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            if inside_word(text, match.start()):
                continue
            body = text[match.end() - 1:matching_brace(text, match.end() - 1)]
            body = COMMENT.sub("", body).replace("\\\n", " ")
            body = TABLE_PAYLOAD.sub("", body)
            # the kit leaves some simple attributes without their semicolon
            body = UNTERMINATED.sub(r"\1;", body)
            tokens = TOKEN.findall(body)
            group = Group("cell", [name])
            parse_group_body(tokens, 1, group)
            cells[name] = Cell(name, group, types)
    return cells
