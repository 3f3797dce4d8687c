import argparse
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>(?:\s|\\\n)+)
  | (?P<comment>/\*.*?\*/)
  | (?P<string>"(?:[^"\\\n]|\\.)*")
  | (?P<word>[A-Za-z0-9_.+\-\[\]]+)
  | (?P<punct>[(){}:;,])
""", re.S | re.X)
PIN_GROUPS = {"timing"}


class LibertyError(Exception):
    pass


class Token:
    def __init__(self, kind, text, start, end, line):
        self.kind = kind
        self.text = text
        self.start = start
        self.end = end
        self.line = line


class Statement:
    def __init__(self, keyword, start, line):
        self.keyword = keyword
        self.start = start
        self.line = line
        self.end = start
        self.kind = None
        self.args = []
        self.value = None
        self.children = []

    @property
    def name(self):
        return self.args[0] if self.args else None

    def groups(self, keyword=None):
        return [child for child in self.children if child.kind == "group" and keyword in (None, child.keyword)]

    def attributes(self, keyword):
        return [child for child in self.children if child.kind == "simple" and child.keyword == keyword]

    def complexes(self, keyword):
        return [child for child in self.children if child.kind == "complex" and child.keyword == keyword]


def tokenize(text):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            raise LibertyError(f"line {line}: unexpected text {text[position:position + 20]!r}")
        kind = match.lastgroup
        if kind not in ("space", "comment"):
            tokens.append(Token(kind, match.group(), match.start(), match.end(), line))
        line += match.group().count("\n")
        position = match.end()
    return tokens


def unquote(token):
    return token.text[1:-1] if token.kind == "string" else token.text


class Parser:
    def __init__(self, text):
        self.tokens = tokenize(text)
        self.index = 0

    def peek(self, text=None):
        if self.index >= len(self.tokens):
            return None
        token = self.tokens[self.index]
        return token if text is None or token.text == text else None

    def take(self, text=None):
        token = self.peek()
        if token is None:
            raise LibertyError("unexpected end of file")
        if text is not None and token.text != text:
            raise LibertyError(f"line {token.line}: expected {text!r}, found {token.text!r}")
        self.index += 1
        return token

    def value(self):
        token = self.take()
        if token.kind not in ("word", "string"):
            raise LibertyError(f"line {token.line}: expected a value, found {token.text!r}")
        return token

    def statements(self, closing):
        body = []
        while True:
            token = self.peek()
            if closing and token is not None and token.text == "}":
                return body
            if token is None:
                if closing:
                    raise LibertyError("a group is not closed")
                return body
            body.append(self.statement())

    # Simple attributes may end without a semicolon, as the area of the timing model does.
    def statement(self):
        keyword = self.take()
        if keyword.kind != "word":
            raise LibertyError(f"line {keyword.line}: expected an attribute or group, found {keyword.text!r}")
        statement = Statement(keyword.text, keyword.start, keyword.line)
        if self.peek(":"):
            self.take(":")
            statement.kind = "simple"
            statement.value = unquote(self.value())
            end = self.tokens[self.index - 1].end
        else:
            self.take("(")
            while not self.peek(")"):
                statement.args.append(unquote(self.value()))
                if not self.peek(")"):
                    self.take(",")
            end = self.take(")").end
            if self.peek("{"):
                self.take("{")
                statement.kind = "group"
                statement.children = self.statements(closing=True)
                end = self.take("}").end
            else:
                statement.kind = "complex"
        if statement.kind != "group" and self.peek(";"):
            end = self.take(";").end
        statement.end = end
        return statement


def parse(text):
    body = Parser(text).statements(closing=False)
    if len(body) != 1 or body[0].kind != "group" or body[0].keyword != "library":
        raise LibertyError("the file does not hold exactly one library group")
    return body[0]


# Lines are added and removed whole, so a statement must stand on lines of its own.
def line_start(text, offset):
    start = text.rfind("\n", 0, offset) + 1
    if text[start:offset].strip():
        raise LibertyError(f"line {text.count(chr(10), 0, offset) + 1}: a statement shares its line")
    return start


def line_end(text, offset):
    end = text.find("\n", offset)
    end = len(text) if end < 0 else end + 1
    if text[offset:end].strip():
        raise LibertyError(f"line {text.count(chr(10), 0, offset) + 1}: a statement shares its line")
    return end


def indent(text, offset):
    return text[line_start(text, offset):offset]


def only_cell(library):
    cells = library.groups("cell")
    if len(cells) != 1:
        raise LibertyError(f"expected one cell group in library {library.name}, found {len(cells)}")
    return cells[0]


def supply_edits(text, supply):
    library = parse(text)
    cell = only_cell(library)
    edits = []

    # LIBRARY
    if library.complexes("voltage_map"):
        raise LibertyError("the library already has a voltage map")
    nominal = library.attributes("nom_voltage")
    if len(nominal) != 1:
        raise LibertyError("the library has no nom_voltage")
    try:
        nominal_voltage = float(nominal[0].value)
    except ValueError:
        raise LibertyError(f"nom_voltage {nominal[0].value!r} is not a number")
    if abs(nominal_voltage - supply) > 1e-6:
        raise LibertyError(f"nom_voltage is {nominal[0].value} V, the supply is given as {supply} V")
    margin = indent(text, nominal[0].start)
    edits.append((line_end(text, nominal[0].end), line_end(text, nominal[0].end),
                  f"{margin}voltage_map (VDD, {supply:.2f});\n{margin}voltage_map (VSS, 0.00);\n"))

    # SUPPLY PINS
    supplies = {}
    signals = []
    for child in cell.children:
        if child.kind == "simple":
            if child.keyword in ("related_power_pin", "related_ground_pin"):
                raise LibertyError(f"line {child.line}: the cell already names a supply pin")
            continue
        if child.kind != "group" or child.keyword not in ("pin", "bus"):
            raise LibertyError(f"line {child.line}: unknown construct {child.keyword} in cell {cell.name}")
        if child.keyword == "pin" and child.name in ("VDD", "VSS"):
            if child.name in supplies:
                raise LibertyError(f"line {child.line}: pin {child.name} appears twice")
            supplies[child.name] = child
        else:
            signals.append(child)
    for name in ("VDD", "VSS"):
        if name not in supplies:
            raise LibertyError(f"cell {cell.name} has no pin {name}")
        pin = supplies[name]
        attributes = {child.keyword: child.value for child in pin.children if child.kind == "simple"}
        if len(pin.children) != len(attributes) or attributes.get("direction") != "input" \
                or set(attributes) - {"direction", "capacitance"}:
            raise LibertyError(f"line {pin.line}: pin {name} holds more than a direction and capacitance")

    # The pg_pin groups take the place of the first supply pin, and both pin groups go.
    first = min(supplies.values(), key=lambda pin: pin.start)
    margin = indent(text, first.start)
    pg_pins = "".join(f"{margin}pg_pin (\"{name}\") {{\n"
                      f"{margin}  voltage_name : {name};\n"
                      f"{margin}  pg_type : {kind};\n"
                      f"{margin}}}\n"
                      for name, kind in (("VDD", "primary_power"), ("VSS", "primary_ground")))
    for pin in supplies.values():
        replacement = pg_pins if pin is first else ""
        edits.append((line_start(text, pin.start), line_end(text, pin.end), replacement))

    # SIGNAL PINS
    def relate(group):
        for child in group.children:
            if child.keyword in ("related_power_pin", "related_ground_pin", "pg_pin"):
                raise LibertyError(f"line {child.line}: {group.keyword} {group.name} already names a supply pin")
        directions = group.attributes("direction")
        if len(directions) != 1:
            raise LibertyError(f"line {group.line}: {group.keyword} {group.name} has no single direction")
        margin = indent(text, directions[0].start)
        position = line_end(text, directions[0].end)
        edits.append((position, position, f"{margin}related_power_pin : VDD;\n{margin}related_ground_pin : VSS;\n"))

    count = 0
    for signal in signals:
        relate(signal)
        count += 1
        allowed = {"pin"} if signal.keyword == "bus" else PIN_GROUPS
        for child in signal.groups():
            if child.keyword not in allowed:
                raise LibertyError(f"line {child.line}: unknown construct {child.keyword} in {signal.keyword} {signal.name}")
            if child.keyword == "pin":
                relate(child)
                count += 1
                for inner in child.groups():
                    if inner.keyword not in PIN_GROUPS:
                        raise LibertyError(f"line {inner.line}: unknown construct {inner.keyword} in pin {child.name}")
    if not signals:
        raise LibertyError(f"cell {cell.name} has no signal pins")
    return edits, count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model")
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    text = open(args.model).read()
    try:
        edits, count = supply_edits(text, args.supply)
    except LibertyError as error:
        sys.exit(f"liberty_supply: {args.model}: {error}")

    # Edits are applied from the end, so that earlier offsets stay valid.
    edits.sort(key=lambda edit: (edit[0], edit[1]), reverse=True)
    for (start, end, _), (_, earlier_end, _) in zip(edits, edits[1:]):
        if earlier_end > start:
            sys.exit(f"liberty_supply: {args.model}: overlapping edits at offset {start}")
    for start, end, replacement in edits:
        text = text[:start] + replacement + text[end:]
    header = ("/* Generated by flow/liberty_supply.py from the write_timing_model output:"
              " pg_pin groups for VDD and VSS, voltage map and related supply pins */\n")
    with open(args.out, "w") as out:
        out.write(header + text)
    print(f"liberty_supply: {args.out}: VDD {args.supply:.2f} V, VSS 0 V, {count} signal pins and buses related")


if __name__ == "__main__":
    main()
