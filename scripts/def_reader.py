"""DEF section reader"""

import linecache
import re

TOKEN = re.compile(r'"[^"]*"|\(|\)|(?:\\.|[^\s()\\])+')
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PLACE_STATUS = {"PLACED", "FIXED", "COVER"}
WIRE_STATUS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}

# Block sections that are passed over whole, up to their END line
SKIPPED_BLOCKS = {"VIAS", "NONDEFAULTRULES", "BLOCKAGES", "REGIONS", "GROUPS", "FILLS", "SCANCHAINS",
                  "PROPERTYDEFINITIONS", "STYLES", "SLOTS", "PINPROPERTIES", "COMPONENTMASKSHIFT", "EXTENSION"}
# Statements that are passed over, up to their semicolon
SKIPPED_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "TRACKS", "GCELLGRID", "TECHNOLOGY", "HISTORY",
                      "NAMESCASESENSITIVE"}
# Net attributes with one value
NET_VALUES = {"USE", "SOURCE", "NONDEFAULTRULE", "WEIGHT", "PATTERN", "ESTCAP", "ORIGINAL", "FREQUENCY",
              "VOLTAGE", "XTALK", "SHIELDNET"}
# Words that can never name a via
RESERVED = {"SHAPE", "STYLE", "MASK", "ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD", "USE", "SOURCE", "LAYER",
            "POLYGON", "PORT", "SUBNET", "VPIN", "END", ")", "*"}
COMPONENT_VALUES = {"SOURCE", "EEQMASTER", "WEIGHT", "REGION", "MASKSHIFT"}
PIN_VALUES = {"NET", "DIRECTION", "USE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"}


class DefError(Exception):
    pass


class Design:
    def __init__(self, path):
        self.path = path
        self.name = None
        self.units = None
        self.die = None
        self.rows = {}
        self.components = {}
        self.pins = {}
        self.special_nets = {}
        self.nets = {}


class Statement:
    """Tokens of one statement, with the line of each, read through a cursor."""

    def __init__(self, path, tokens, lines):
        self.path = path
        self.tokens = tokens
        self.lines = lines
        self.at = 0

    def fail(self, why, at=None):
        at = min(self.at if at is None else at, len(self.tokens) - 1)
        line = self.lines[at]
        text = linecache.getline(self.path, line).strip()
        raise DefError(f"{self.path} line {line}: {why}: {text}")

    def done(self):
        return self.at >= len(self.tokens)

    def peek(self, ahead=0):
        at = self.at + ahead
        return self.tokens[at] if at < len(self.tokens) else None

    def take(self):
        if self.done():
            self.fail("statement ends early", len(self.tokens) - 1)
        token = self.tokens[self.at]
        self.at += 1
        return token

    def expect(self, token):
        if self.peek() != token:
            self.fail(f"expected '{token}', found '{self.peek()}'")
        self.at += 1

    def number(self):
        token = self.take()
        try:
            return int(token)
        except ValueError:
            try:
                return float(token)
            except ValueError:
                self.fail(f"expected a number, found '{token}'", self.at - 1)

    def point(self, last=None):
        """( x y [extension] ), where * repeats a coordinate of the last point."""
        self.expect("(")
        values = []
        while self.peek() != ")":
            token = self.take()
            if token == "*" and last is not None and len(values) < 2:
                values.append(last[len(values)])
            else:
                self.at -= 1
                values.append(self.number())
        self.expect(")")
        if len(values) not in (2, 3):
            self.fail("a point needs two coordinates and at most an extension", self.at - 1)
        return tuple(values)

    def value_group(self):
        """Tokens up to the next + or the end of the statement."""
        values = []
        while not self.done() and self.peek() != "+":
            values.append(self.take())
        return tuple(values)


def statements(path):
    """Yield each statement as its tokens; an END line is a statement of its own."""
    tokens, lines = [], []
    with open(path) as source:
        for number, text in enumerate(source, 1):
            for match in TOKEN.finditer(text):
                token = match.group()
                if token.startswith("#"):
                    break
                if not tokens and token == "END":
                    words = text.split()
                    if len(words) != 2 or words[0] != "END":
                        raise DefError(f"{path} line {number}: an END line needs one name: {text.strip()}")
                    yield Statement(path, words, [number, number])
                    break
                if token == ";":
                    yield Statement(path, tokens, lines)
                    tokens, lines = [], []
                    continue
                tokens.append(token)
                lines.append(number)
    if tokens:
        raise DefError(f"{path} line {lines[0]}: statement without its semicolon")


def read_components(statement):
    statement.expect("-")
    name, master = statement.take(), statement.take()
    record = {"master": master, "status": "UNPLACED", "place": None, "orient": None}
    while not statement.done():
        statement.expect("+")
        keyword = statement.take()
        if keyword in PLACE_STATUS:
            record["status"] = keyword
            record["place"] = statement.point()
            record["orient"] = statement.take()
            if record["orient"] not in ORIENTATIONS:
                statement.fail(f"unknown orientation '{record['orient']}'", statement.at - 1)
        elif keyword == "UNPLACED":
            record["status"] = keyword
        elif keyword in COMPONENT_VALUES or keyword in ("HALO", "ROUTEHALO", "PROPERTY"):
            record[keyword] = statement.value_group()
        else:
            statement.fail(f"unknown component attribute '{keyword}'", statement.at - 1)
    return name, record


def read_pin(statement):
    statement.expect("-")
    name = statement.take()
    record = {"ports": []}
    port = None
    while not statement.done():
        statement.expect("+")
        keyword = statement.take()
        if keyword == "PORT" or port is None and keyword in {"LAYER", "POLYGON", "VIA"} | PLACE_STATUS:
            port = {"shapes": [], "status": None, "place": None, "orient": None}
            record["ports"].append(port)
            if keyword == "PORT":
                continue
        if keyword in PIN_VALUES:
            record[keyword] = statement.value_group()
        elif keyword == "SPECIAL":
            record[keyword] = True
        elif keyword == "LAYER":
            layer = statement.take()
            options = []
            while statement.peek() in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                options += [statement.take(), statement.take()]
            port["shapes"].append(("LAYER", layer, tuple(options), statement.point(), statement.point()))
        elif keyword == "POLYGON":
            layer = statement.take()
            points = []
            while statement.peek() == "(":
                points.append(statement.point(points[-1] if points else None))
            port["shapes"].append(("POLYGON", layer, tuple(points)))
        elif keyword == "VIA":
            via = statement.take()
            port["shapes"].append(("VIA", via, statement.point()))
        elif keyword in PLACE_STATUS:
            port["status"] = keyword
            port["place"] = statement.point()
            port["orient"] = statement.take()
        elif keyword.startswith("ANTENNA") or keyword == "PROPERTY":
            record.setdefault(keyword, []).append(statement.value_group())
        else:
            statement.fail(f"unknown pin attribute '{keyword}'", statement.at - 1)
    for port in record["ports"]:
        port["shapes"] = tuple(sorted(port["shapes"]))
    return name, record


def read_wiring(statement, special, status):
    """Every wire, via and patch of one wiring statement, in absolute units."""
    elements = []
    while True:
        layer = statement.take()
        width = statement.number() if special else None
        shape, style, last, mask = None, None, None, None
        while not statement.done():
            token = statement.peek()
            if token == "(":
                point = statement.point(last)
                if last is not None:
                    ends = sorted([last, point])
                    elements.append(("wire", status, layer, width, shape, style, mask) + tuple(ends))
                last, mask = point, None
            elif token == "+" and statement.peek(1) in ("SHAPE", "STYLE", "MASK"):
                statement.take()
                keyword, value = statement.take(), statement.take()
                if keyword == "SHAPE":
                    shape = value
                elif keyword == "STYLE":
                    style = value
                else:
                    mask = value
            elif token in ("TAPER",):
                statement.take()
            elif token in ("TAPERRULE", "STYLE", "MASK"):
                statement.take()
                value = statement.take()
                if token == "STYLE":
                    style = value
                elif token == "MASK":
                    mask = value
            elif token == "RECT":
                statement.take()
                statement.expect("(")
                box = [statement.number() for _ in range(4)]
                statement.expect(")")
                if last is None:
                    statement.fail("a patch needs a point before it")
                x, y = last[0], last[1]
                elements.append(("rect", status, layer, mask, x + box[0], y + box[1], x + box[2], y + box[3]))
            elif token == "VIRTUAL":
                statement.take()
                last = statement.point(last)
            elif token in ("NEW", "+") or token is None:
                break
            elif token in RESERVED:
                statement.fail(f"'{token}' out of place in the wiring")
            else:
                via = statement.take()
                orient = statement.take() if statement.peek() in ORIENTATIONS else "N"
                if last is None:
                    statement.fail(f"via {via} without a point")
                elements.append(("via", status, layer, via, orient, mask, last[0], last[1]))
                mask = None
        if statement.peek() == "NEW":
            statement.take()
            continue
        return elements


def read_net(statement, special):
    statement.expect("-")
    name = statement.take()
    record = {"connections": [], "wiring": [], "attributes": {}}

    # Read the connections
    while statement.peek() in ("(", "MUSTJOIN"):
        joined = statement.take() == "MUSTJOIN"
        if joined:
            statement.expect("(")
        owner, pin = statement.take(), statement.take()
        if statement.peek() == "+":
            statement.take()
            if statement.take() != "SYNTHESIZED":
                statement.fail("unknown connection attribute", statement.at - 1)
        statement.expect(")")
        record["connections"].append((owner, pin) if not joined else ("MUSTJOIN", owner, pin))

    # Read the attributes and the wiring
    while not statement.done():
        statement.expect("+")
        keyword = statement.take()
        if keyword in WIRE_STATUS:
            record["wiring"] += read_wiring(statement, special, keyword)
        elif special and keyword in ("RECT", "POLYGON"):
            layer = statement.take()
            mask = None
            if statement.peek() == "+" and statement.peek(1) == "MASK":
                statement.take(), statement.take()
                mask = statement.take()
            points = []
            while statement.peek() == "(":
                points.append(statement.point(points[-1] if points else None))
            if keyword == "RECT" and len(points) != 2:
                statement.fail("a rectangle needs two points")
            if keyword == "RECT":
                (x1, y1), (x2, y2) = points
                record["wiring"].append(("rect", "ROUTED", layer, mask, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            else:
                record["wiring"].append(("polygon", "ROUTED", layer, mask) + tuple(points))
        elif keyword in NET_VALUES:
            record["attributes"][keyword] = statement.take()
        elif keyword == "FIXEDBUMP":
            record["attributes"][keyword] = True
        elif keyword == "PROPERTY":
            record["attributes"].setdefault(keyword, []).append(statement.value_group())
        else:
            statement.fail(f"unknown net attribute '{keyword}'", statement.at - 1)
    record["connections"] = tuple(sorted(record["connections"]))
    record["wiring"] = tuple(sorted(record["wiring"], key=repr))
    return name, record


def read_section(design, source, head, reader, table):
    expected = int(head.tokens[1]) if len(head.tokens) > 1 else None
    count = 0
    for statement in source:
        if statement.tokens == ["END", head.tokens[0]]:
            if expected is not None and count != expected:
                raise DefError(f"{design.path}: {head.tokens[0]} declares {expected} entries and holds {count}")
            return
        if statement.tokens[0] == "END":
            statement.fail(f"END of another section inside {head.tokens[0]}", 0)
        name, record = reader(statement)
        count += 1
        if head.tokens[0] == "PINS":
            table.setdefault(name, []).append(record)
        elif name in table:
            statement.fail(f"{name} appears twice", 1)
        else:
            table[name] = record
    raise DefError(f"{design.path}: {head.tokens[0]} has no END line")


def read_def(path, through=None):
    """Read a DEF, or with through="COMPONENTS" only its header and components."""
    design = Design(path)
    source = statements(path)
    for statement in source:
        if through == "COMPONENTS" and statement.tokens[0] in ("PINS", "SPECIALNETS", "NETS"):
            break
        keyword = statement.tokens[0]
        if keyword == "DESIGN":
            design.name = statement.tokens[1]
        elif keyword == "UNITS":
            if statement.tokens[1:3] != ["DISTANCE", "MICRONS"]:
                statement.fail("unknown units")
            design.units = int(statement.tokens[3])
        elif keyword == "DIEAREA":
            statement.take()
            points = []
            while not statement.done():
                points.append(statement.point())
            design.die = tuple(points)
        elif keyword == "ROW":
            statement.take()
            name = statement.take()
            if name in design.rows:
                statement.fail(f"row {name} appears twice", 1)
            design.rows[name] = tuple(statement.tokens[2:])
        elif keyword == "COMPONENTS":
            read_section(design, source, statement, read_components, design.components)
            if through == "COMPONENTS":
                break
        elif keyword == "PINS":
            read_section(design, source, statement, read_pin, design.pins)
        elif keyword == "SPECIALNETS":
            read_section(design, source, statement, lambda each: read_net(each, True), design.special_nets)
        elif keyword == "NETS":
            read_section(design, source, statement, lambda each: read_net(each, False), design.nets)
        elif keyword in SKIPPED_BLOCKS:
            for inner in source:
                if inner.tokens == ["END", keyword]:
                    break
            else:
                raise DefError(f"{path}: {keyword} has no END line")
        elif keyword in SKIPPED_STATEMENTS:
            continue
        elif statement.tokens == ["END", "DESIGN"]:
            break
        else:
            statement.fail(f"unknown statement '{keyword}'", 0)
    else:
        raise DefError(f"{path}: no END DESIGN line")
    if design.die is None or design.units is None:
        raise DefError(f"{path}: no DIEAREA or UNITS")
    return design


def element_box(element):
    """Box of a wiring element, without the width of the wire."""
    kind = element[0]
    if kind == "wire":
        (x1, y1, *_), (x2, y2, *_) = element[-2:]
        return min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)
    if kind == "via":
        x, y = element[-2:]
        return x, y, x, y
    if kind == "rect":
        x1, y1, x2, y2 = element[-4:]
        return min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)
    points = element[4:]
    xs, ys = [point[0] for point in points], [point[1] for point in points]
    return min(xs), min(ys), max(xs), max(ys)
