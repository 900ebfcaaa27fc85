import re

TOKEN = re.compile(r"\\\S+|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|[()\[\]{},;.=:#]")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


class Instance:
    def __init__(self, name, master, connections):
        self.name = name
        self.master = master
        self.connections = connections


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.vectors = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, name):
        direction, msb, lsb = self.ports[name]
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def display(name):
    return name[1:] if name.startswith("\\") else name


def constant_bits(token):
    width, value = token.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else digit * 4 for digit in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(int(width), "0")[-int(width):]
    return [f"1'b{bit.lower()}" for bit in bits]


class Reader:
    def __init__(self, text):
        self.tokens = TOKEN.findall(COMMENT.sub("", text))
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            raise ValueError(f"expected {expected!r}, found {token!r} at token {self.position}")
        self.position += 1
        return token

    def skip_to(self, token):
        while self.take() != token:
            pass

    def range(self):
        if self.peek() != "[":
            return None, None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, netlist):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression(netlist)
                if self.take() == "}":
                    return bits
        if "'" in token:
            return constant_bits(token)
        if self.peek() == "[":
            self.take("[")
            index = self.take()
            if self.peek() == ":":
                raise ValueError(f"part select of {display(token)} is not supported")
            self.take("]")
            return [f"{token}[{index}]"]
        if token in netlist.vectors:
            msb, lsb = netlist.vectors[token]
            step = -1 if msb >= lsb else 1
            return [f"{token}[{index}]" for index in range(msb, lsb + step, step)]
        return [token]


def read(path):
    with open(path) as stream:
        reader = Reader(stream.read())
    netlist = Netlist()
    while reader.peek() is not None:
        token = reader.take()
        if token == "module":
            if netlist.module is not None:
                raise ValueError("the netlist must hold one flat module")
            netlist.module = reader.take()
            reader.skip_to(";")
        elif token in ("input", "output", "inout", "wire"):
            msb, lsb = reader.range()
            while True:
                name = reader.take()
                if token != "wire":
                    netlist.ports[name] = (token, msb, lsb)
                if msb is not None:
                    netlist.vectors[name] = (msb, lsb)
                if reader.take() == ";":
                    break
        elif token == "assign":
            left = reader.expression(netlist)
            reader.take("=")
            right = reader.expression(netlist)
            reader.take(";")
            if len(left) != len(right):
                raise ValueError(f"assign of {len(right)} bits to {len(left)} bits")
            netlist.assigns += list(zip(left, right))
        elif token == "endmodule":
            continue
        else:
            master = token
            if reader.peek() == "#":
                raise ValueError(f"parameters on {master} are not supported")
            name = reader.take()
            reader.take("(")
            connections = {}
            while reader.peek() != ")":
                reader.take(".")
                pin = reader.take()
                reader.take("(")
                connections[pin] = [] if reader.peek() == ")" else reader.expression(netlist)
                reader.take(")")
                if reader.peek() == ",":
                    reader.take(",")
            reader.take(")")
            reader.take(";")
            netlist.instances.append(Instance(name, master, connections))
    if netlist.module is None:
        raise ValueError(f"no module in {path}")
    return netlist
