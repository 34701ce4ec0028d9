import gzip
import os
import re

PHYSICAL_ONLY = re.compile(r"^(FILLER|FILLERxp5|DECAP|TAPCELL)")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
SPARE_NAME = re.compile(r"^spare_[a-z0-9]+_g\d+_[a-z0-9]+$")


class NetlistError(Exception):
    pass


def open_text(path):
    if not os.path.isfile(path):
        raise NetlistError(f"{path}: no such file")
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def platform_dir():
    if os.environ.get("PLATFORM_DIR"):
        return os.environ["PLATFORM_DIR"]
    return os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")


def default_lefs():
    lef_dir = os.path.join(platform_dir(), "lef")
    lefs = [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
    lefs.append(os.path.join(lef_dir, "fakeregfile_128x64.lef"))
    return lefs


def read_pin_directions(lef_paths):
    """Pin directions of every macro, as {master: {pin: direction}}."""
    masters = {}
    for path in lef_paths:
        master = None
        pin = None
        with open_text(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    masters[master] = {}
                elif words[0] == "PIN" and master:
                    pin = words[1]
                    masters[master][pin] = "INPUT"
                elif words[0] == "DIRECTION" and master and pin:
                    masters[master][pin] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master:
                        master = None
    if not masters:
        raise NetlistError("no cells found in the LEF files")
    return masters


class Design:
    """Flat connectivity: instances with their pins, nets with their pins and ports."""

    def __init__(self):
        self.masters = {}
        self.pins = {}
        self.ports = {}
        self.net_pins = {}
        self.net_ports = {}
        self.alias = {}

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name

    def add_pin(self, inst, pin, net):
        self.pins.setdefault(inst, {})[pin] = net

    def finish(self):
        for inst, pins in self.pins.items():
            for pin, net in pins.items():
                net = self.net(net)
                pins[pin] = net
                self.net_pins.setdefault(net, []).append((inst, pin))
        for port, (direction, net) in self.ports.items():
            net = self.net(net)
            self.ports[port] = (direction, net)
            self.net_ports.setdefault(net, []).append(port)

    def standard_cells(self):
        return {inst: master for inst, master in self.masters.items()
                if STANDARD_CELL.search(master) and not PHYSICAL_ONLY.match(master)}

    def driver(self, net, directions):
        """The instance pin or input port that drives a net, or None."""
        for port in self.net_ports.get(net, []):
            if self.ports[port][0] == "INPUT":
                return ("port", port)
        for inst, pin in self.net_pins.get(net, []):
            if directions.get(self.masters[inst], {}).get(pin) == "OUTPUT":
                return (inst, pin)
        return None


# structural verilog
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=]")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def bits(net, widths):
    """Bit names of a port or wire, as the netlists name them (name[index])."""
    if net in widths:
        high, low = widths[net]
        step = 1 if high >= low else -1
        return [f"{net}[{index}]" for index in range(high, low - step, -step)]
    return [net]


def read_verilog(path):
    with open_text(path) as source:
        words = tokens(source.read())
    if "endmodule" not in words:
        raise NetlistError(f"{path}: no endmodule, the file may be cut short")
    design = Design()
    widths = {}
    position = 0
    count = len(words)

    def name_at(index):
        word = words[index]
        return word[1:] if word.startswith("\\") else word

    def expression(index):
        """A net expression starting at index, as (bit names, next index)."""
        word = words[index]
        if word == "{":
            result = []
            index += 1
            while words[index] != "}":
                part, index = expression(index)
                result += part
                if words[index] == ",":
                    index += 1
            return result, index + 1
        if "'" in word:
            size, value = word.split("'")
            base = value[0].lower()
            digits = value[1:].replace("_", "")
            if base == "b":
                binary = digits
            elif base == "h":
                binary = "".join(f"{int(d, 16):04b}" if d not in "xXzZ" else d * 4 for d in digits)
            else:
                binary = f"{int(digits):b}"
            binary = binary.rjust(int(size), "0")[-int(size):]
            return [f"1'b{bit}" for bit in binary], index + 1
        name = name_at(index)
        index += 1
        if index < count and words[index] == "[":
            high = int(words[index + 1])
            if words[index + 2] == ":":
                low = int(words[index + 3])
                step = 1 if high >= low else -1
                return [f"{name}[{bit}]" for bit in range(high, low - step, -step)], index + 5
            return [f"{name}[{high}]"], index + 3
        return bits(name, widths), index

    while position < count:
        word = words[position]
        if word in ("input", "output", "inout", "wire"):
            position += 1
            width = None
            if words[position] == "[":
                width = (int(words[position + 1]), int(words[position + 3]))
                position += 5
            while words[position] != ";":
                if words[position] != ",":
                    name = name_at(position)
                    if width:
                        widths[name] = width
                    if word != "wire":
                        for bit in bits(name, widths):
                            design.ports[bit] = (word.upper(), bit)
                position += 1
            position += 1
        elif word == "assign":
            left, position = expression(position + 1)
            right, position = expression(position + 1)
            for target, source in zip(left, right):
                if target in design.ports and source in design.ports:
                    design.ports[target] = (design.ports[target][0], source)
                elif target in design.ports:
                    design.alias[source] = target
                else:
                    design.alias[target] = source
            position += 1
        elif word in ("module", "endmodule"):
            position += 1
            if word == "module":
                while words[position] != ";":
                    position += 1
                position += 1
        elif position + 2 < count and words[position + 2] == "(" and words[position + 1] not in ("(",):
            master = word
            inst = name_at(position + 1)
            design.masters[inst] = master
            position += 3
            while words[position] != ")":
                if words[position] == ".":
                    pin = words[position + 1]
                    position += 3
                    if words[position] != ")":
                        nets, position = expression(position)
                        if len(nets) == 1:
                            design.add_pin(inst, pin, nets[0])
                        else:
                            for offset, net in enumerate(reversed(nets)):
                                design.add_pin(inst, f"{pin}[{offset}]", net)
                    position += 1
                else:
                    position += 1
            position += 2
        else:
            raise NetlistError(f"{path}: cannot parse near '{' '.join(words[position:position + 6])}'")
    design.finish()
    if not design.masters:
        raise NetlistError(f"{path}: no instances")
    return design


# def
def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = Design()
    section = None
    statement = []
    with open_text(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement += words
            if statement[-1] != ";":
                continue
            if section == "COMPONENTS":
                design.masters[unescape(statement[1])] = statement[2]
            elif section == "PINS":
                port = unescape(statement[1])
                net = unescape(statement[statement.index("NET") + 1]) if "NET" in statement else port
                direction = statement[statement.index("DIRECTION") + 1] if "DIRECTION" in statement else "INPUT"
                design.ports[port] = (direction, net)
            elif section == "NETS":
                net = unescape(statement[1])
                index = 2
                while index + 3 < len(statement) and statement[index] == "(":
                    inst = unescape(statement[index + 1])
                    pin = unescape(statement[index + 2])
                    if inst != "PIN":
                        design.add_pin(inst, pin, net)
                    index += 4
            statement = []
    design.finish()
    if not design.masters:
        raise NetlistError(f"{path}: no components")
    return design


def read_design(path):
    if path.endswith(".def") or path.endswith(".def.gz"):
        return read_def(path)
    return read_verilog(path)


# spare cell inventory
def read_spares(path, masters):
    """Spare cells of an ECO's inventory, as {name: master}, from the first two fields of each line."""
    spares = {}
    with open_text(path) as inventory:
        for number, line in enumerate(inventory, 1):
            fields = line.split()
            if not fields or line.startswith("#"):
                continue
            if len(fields) < 2:
                raise NetlistError(f"{path} line {number}: no master")
            name, master = fields[0], fields[1]
            if not SPARE_NAME.match(name):
                raise NetlistError(f"{path} line {number}: {name} is not a spare cell's name")
            if name in spares:
                raise NetlistError(f"{path} line {number}: {name} is listed twice")
            spares[name] = master

    # an inventory that disagrees with the design would exempt the wrong cells
    missing = sorted(name for name in spares if name not in masters)
    if missing:
        raise NetlistError(f"{path} lists {len(missing)} cells that the design lacks, first {missing[0]}")
    for name, master in sorted(spares.items()):
        if masters[name] != master:
            raise NetlistError(f"{name} is {masters[name]} in the design, {master} in {path}")
    return spares
