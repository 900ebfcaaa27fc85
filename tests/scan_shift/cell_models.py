import argparse
import re
import sys

import liberty
import netlist

EXPRESSION_TOKEN = re.compile(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]")


class Expression:
    def __init__(self, text):
        self.tokens = EXPRESSION_TOKEN.findall(text)
        if "".join(self.tokens) != re.sub(r"\s+", "", text):
            raise ValueError(f"cannot read liberty expression {text!r}")
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def verilog(self):
        result = self.disjunction()
        if self.peek() is not None:
            raise ValueError(f"trailing {self.peek()!r} in liberty expression")
        return result

    # liberty precedence, lowest first: + |, then * & and juxtaposition, then ^, then ! and '
    def disjunction(self):
        terms = [self.conjunction()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.conjunction())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def conjunction(self):
        factors = [self.exclusive()]
        while self.peek() is not None and self.peek() not in ("+", "|", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            factors.append(self.exclusive())
        return factors[0] if len(factors) == 1 else "(" + " & ".join(factors) + ")"

    def exclusive(self):
        operands = [self.unary()]
        while self.peek() == "^":
            self.take()
            operands.append(self.unary())
        return operands[0] if len(operands) == 1 else "(" + " ^ ".join(operands) + ")"

    def unary(self):
        token = self.take()
        if token == "!":
            result = "~" + self.unary()
        elif token == "(":
            result = self.disjunction()
            if self.take() != ")":
                raise ValueError("unbalanced parentheses in liberty expression")
        elif token in ("0", "1"):
            result = "1'b" + token
        elif re.match(r"[A-Za-z_]", token):
            result = token
        else:
            raise ValueError(f"unexpected {token!r} in liberty expression")
        while self.peek() == "'":
            self.take()
            result = "~" + result
        return result


def translate(text):
    return Expression(text).verilog()


def port_declarations(cell):
    lines = []
    for pin in cell.order:
        attributes = cell.pins[pin]
        if attributes["direction"] not in ("input", "output"):
            continue
        width = attributes["width"]
        bits = "" if width == 1 else f" [{attributes['low'] + width - 1}:{attributes['low']}]"
        lines.append(f"  {attributes['direction']}{bits} {pin};")
    return lines


def prime_terms(rows):
    # merges rows that differ in one input, so that the latch enable and data stay known when an
    # input that does not matter is unknown (ENA of the clock gate while SE is high)
    terms = set(rows)
    while True:
        merged = set()
        used = set()
        for first in terms:
            for second in terms:
                differences = [index for index in range(len(first)) if first[index] != second[index]]
                if len(differences) == 1 and "-" not in (first[differences[0]], second[differences[0]]):
                    index = differences[0]
                    merged.add(first[:index] + "-" + first[index + 1:])
                    used.update((first, second))
        if not merged:
            return sorted(terms)
        terms = (terms - used) | merged


def sum_of_terms(terms, inputs):
    products = []
    for term in terms:
        factors = [("~" if value == "L" else "") + name for name, value in zip(inputs, term) if value != "-"]
        products.append("(" + " & ".join(factors) + ")" if factors else "1'b1")
    return " | ".join(products) or "1'b0"


def statetable_lines(group):
    # rows whose next state is N hold the node, so the table is a latch: open on the other rows and
    # loaded with the rows that give H
    inputs = group.arguments[0].split()
    state = group.arguments[1].split()
    if len(state) != 1:
        raise ValueError("a statetable with more than one internal node is not supported")
    opening = []
    loading = []
    for row in group.attributes["table"].split(","):
        fields = [field.split() for field in row.split(":")]
        if len(fields) != 3 or len(fields[0]) != len(inputs) or len(fields[2]) != 1:
            raise ValueError(f"cannot read statetable row {row!r}")
        if any(value not in ("L", "H", "-") for value in fields[0]) or fields[1] != ["-"]:
            raise ValueError(f"statetable row {row!r} is not supported")
        if fields[2][0] == "N":
            continue
        if fields[2][0] not in ("L", "H"):
            raise ValueError(f"statetable output {fields[2][0]!r} is not supported")
        opening.append("".join(fields[0]))
        if fields[2][0] == "H":
            loading.append("".join(fields[0]))
    enable = sum_of_terms(prime_terms(opening), inputs)
    data = sum_of_terms(prime_terms(loading), inputs)
    return [f"  reg {state[0]};", "", "  always_latch begin", f"    if ({enable}) begin",
            f"      {state[0]} = {data};", "    end", "  end"]


# models are generated from the kit liberty alone (the 'function' of each output, the 'ff', 'latch'
# and 'statetable' groups), because yosys read_liberty models no sequential cell and the kit's own
# verilog covers the RVT cells only. a cell with none of them, a memory macro, becomes a black box
# with unknown outputs.
def model(cell):
    ports = [pin for pin in cell.order if cell.pins[pin]["direction"] in ("input", "output")]
    lines = [f"module {cell.name} ({', '.join(ports)});"]
    lines += port_declarations(cell)
    for group in cell.ff:
        for unsupported in ("clear", "preset"):
            if unsupported in group.attributes:
                raise ValueError(f"{cell.name}: a flop with {unsupported} is not supported")
        state, inverse = group.arguments
        clock = group.attributes["clocked_on"].strip()
        edge = "posedge"
        if clock.startswith("!"):
            edge = "negedge"
            clock = clock[1:].strip("() ")
        lines += ["", f"  reg {state};", f"  wire {inverse} = ~{state};", "",
                  f"  always @({edge} {clock}) begin",
                  f"    {state} <= {translate(group.attributes['next_state'])};", "  end"]
    for group in cell.latch:
        for unsupported in ("clear", "preset"):
            if unsupported in group.attributes:
                raise ValueError(f"{cell.name}: a latch with {unsupported} is not supported")
        state, inverse = group.arguments
        lines += ["", f"  reg {state};", f"  wire {inverse} = ~{state};", "", "  always_latch begin",
                  f"    if ({translate(group.attributes['enable'])}) begin",
                  f"      {state} = {translate(group.attributes['data_in'])};", "    end", "  end"]
    for group in cell.statetable:
        lines += [""] + statetable_lines(group)
    lines.append("")
    for pin in cell.outputs():
        function = cell.pins[pin]["function"] or cell.pins[pin]["state_function"]
        if function is None:
            lines.append(f"  assign {pin} = 'x;")
        else:
            lines.append(f"  assign {pin} = {translate(function)};")
    lines += ["", "endmodule", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("platform")
    parser.add_argument("output")
    arguments = parser.parse_args()

    design = netlist.read(arguments.netlist)
    connected = {}
    for instance in design.instances:
        connected[instance.master] = connected.get(instance.master, False) or bool(instance.connections)
    cells = liberty.read_cells(connected, liberty.kit_files(arguments.platform))

    # physical cells (taps, fillers) carry no signal and have no liberty view
    missing = [master for master in connected if master not in cells and connected[master]]
    if missing:
        sys.exit(f"cell_models: no liberty view of {', '.join(sorted(missing))}")
    with open(arguments.output, "w") as stream:
        for master in sorted(connected):
            if master in cells:
                stream.write(model(cells[master]) + "\n")
            else:
                stream.write(f"module {master} ();\nendmodule\n\n")
    print(f"cell_models: {len(cells)} cells modelled, {len(connected) - len(cells)} physical cells left empty")


if __name__ == "__main__":
    main()
