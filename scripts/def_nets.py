"""The NETS section of a DEF file, read line by line so that a copy can keep every other line as it was."""
import re

ENTRY = re.compile(r"^    - (\S+)(?: |$)")
PIN_LINE = re.compile(r"^      \( ")
WIRE_LINE = re.compile(r"^      (?:\+ (?:ROUTED|FIXED|COVER|NOSHIELD) |NEW )")
PROPERTY_LINE = re.compile(r"^      \+ (?:USE|SOURCE|WEIGHT|NONDEFAULTRULE|ORIGINAL|PATTERN|ESTCAP|FIXEDBUMP|FREQUENCY)\b")
HEADER = re.compile(rb"^NETS (\d+) ;\s*$")


class DefError(Exception):
    pass


class Net:
    def __init__(self, name, first, last):
        self.name = name
        self.first = first
        self.last = last
        self.pins = set()
        self.wiring = []
        self.properties = []


class DefNets:
    """lines holds the file's lines with their endings; header and end are the indices of NETS and END NETS."""

    def __init__(self, path):
        self.path = path
        try:
            with open(path, "rb") as handle:
                self.lines = handle.read().splitlines(keepends=True)
        except OSError as error:
            raise DefError(f"{path}: {error.strerror}")
        if not self.lines or self.lines[-1].strip() != b"END DESIGN":
            raise DefError(f"{path}: no END DESIGN at the end, the file is cut short")
        self.header = self._find(HEADER, "NETS")
        self.end = self._find(re.compile(rb"^END NETS\s*$"), "END NETS")
        if self.end < self.header:
            raise DefError(f"{path}: END NETS before NETS")
        self.count = int(HEADER.match(self.lines[self.header]).group(1))
        self.nets = {}
        self.order = []
        self._read()
        if len(self.order) != self.count:
            raise DefError(f"{path}: NETS says {self.count} nets, the section holds {len(self.order)}")

    def _find(self, pattern, label):
        found = [index for index, line in enumerate(self.lines) if pattern.match(line)]
        if len(found) != 1:
            raise DefError(f"{self.path}: {len(found)} {label} lines")
        return found[0]

    def _read(self):
        net = None
        section = None
        for index in range(self.header + 1, self.end):
            text = self.lines[index].decode("ascii", errors="replace").rstrip("\r\n")
            entry = ENTRY.match(text)
            if entry:
                if net is not None:
                    raise DefError(f"{self.path}:{index + 1}: net {entry.group(1)} starts inside {net.name}")
                net = Net(entry.group(1), index, None)
                if net.name in self.nets:
                    raise DefError(f"{self.path}:{index + 1}: net {net.name} twice")
                section = "pins"
                body = text[entry.end():]
            elif net is None:
                raise DefError(f"{self.path}:{index + 1}: line outside a net: {text[:60]}")
            elif PIN_LINE.match(text) and section == "pins":
                body = text
            elif WIRE_LINE.match(text):
                section = "wiring"
                body = text
            elif PROPERTY_LINE.match(text):
                section = "properties"
                body = text
            else:
                raise DefError(f"{self.path}:{index + 1}: unparsed line in net {net.name}: {text[:60]}")
            self._take(net, body, section, index)
            if text.endswith(";"):
                net.last = index
                self.nets[net.name] = net
                self.order.append(net.name)
                net = None
        if net is not None:
            raise DefError(f"{self.path}: net {net.name} has no end")

    def _take(self, net, body, section, index):
        tokens = body.rstrip(";").split()
        # Pins come first, up to the first property; wiring statements run to the end of their line.
        if section == "pins":
            split = tokens.index("+") if "+" in tokens else len(tokens)
            pins, rest = tokens[:split], tokens[split:]
            if len(pins) % 4 or any(pins[at] != "(" or pins[at + 3] != ")" for at in range(0, len(pins), 4)):
                raise DefError(f"{self.path}:{index + 1}: unparsed pins in net {net.name}")
            net.pins.update((pins[at + 1], pins[at + 2]) for at in range(0, len(pins), 4))
            if rest:
                net.properties.append(" ".join(rest))
        elif section == "wiring":
            net.wiring.append(" ".join(tokens))
        else:
            net.properties.append(" ".join(tokens))

    def entry(self, name):
        net = self.nets[name]
        return self.lines[net.first:net.last + 1]

    def outside(self, ignored=()):
        """Every line outside the section, with its line number, less the sections named in ignored."""
        lines = []
        skipping = None
        for index, line in enumerate(self.lines):
            if self.header <= index <= self.end:
                continue
            words = line.split()
            if skipping is None and words and words[0].decode("ascii", errors="replace") in ignored:
                skipping = words[0]
            if skipping is None:
                lines.append((index + 1, line))
            elif words[:2] == [b"END", skipping]:
                skipping = None
        return lines


def read_list(path):
    try:
        with open(path) as handle:
            names = [line.strip() for line in handle if line.strip()]
    except OSError as error:
        raise DefError(f"{path}: {error.strerror}")
    if not names:
        raise DefError(f"{path}: empty list")
    return names
