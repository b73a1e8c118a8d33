# ==========================================================================
# netlist.py : flat gate-level Verilog reader and cone signatures
# ==========================================================================
import glob
import gzip
import hashlib
import os
import re

# --------------------------------------------------------------------------
# Pin directions from LEF
# --------------------------------------------------------------------------
def lef_directions(paths):
    directions = {}
    macro = None
    pin = None
    for path in paths:
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
                    pin = None
    return directions


def kit_lefs(flow_home, extra):
    platform = os.path.join(flow_home, "platforms", "asap7", "lef")
    return sorted(glob.glob(os.path.join(platform, "*.lef"))) + list(extra)


# --------------------------------------------------------------------------
# Reader
# --------------------------------------------------------------------------
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for match in TOKEN.finditer(text):
        word = match.group(0)
        if word.startswith("\\"):
            word = word[1:]
        yield word


class Netlist:
    """One flat module: cells with pin to net maps, port directions."""

    def __init__(self, path, directions):
        self.directions = directions
        self.ports = {}
        self.widths = {}
        self.cells = {}
        self.aliases = {}
        self.read(path)
        self.index()

    # bits of a net expression, most significant first
    def bits(self, stream, word):
        if word == "{":
            result = []
            while True:
                word = next(stream)
                if word == "}":
                    return result
                if word == ",":
                    continue
                result.extend(self.bits(stream, word))
        if re.match(r"\d+'", word):
            size, value = word.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0]]
            number = int(value[1:].replace("_", ""), base)
            return ["1'b%d" % ((number >> bit) & 1) for bit in reversed(range(int(size)))]
        name = word
        peek = next(stream)
        if peek == "[":
            high = int(next(stream))
            close = next(stream)
            if close == ":":
                low = int(next(stream))
                next(stream)
                step = -1 if high >= low else 1
                bits = ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
            else:
                bits = ["%s[%d]" % (name, high)]
            self.pending = None
            return bits
        self.pending = peek
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
        return [name]

    def read(self, path):
        with open(path) as handle:
            stream = iter(list(tokens(handle.read())))
        self.pending = None

        def take():
            if self.pending is not None:
                word, self.pending = self.pending, None
                return word
            return next(stream)

        class Source:
            def __iter__(inner):
                return inner

            def __next__(inner):
                return take()

        source = Source()
        word = take()
        while word != "module":
            word = take()
        self.name = take()
        while take() != ";":
            pass
        while True:
            word = take()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                kind = word
                width = None
                word = take()
                if word == "[":
                    high = int(take())
                    take()
                    low = int(take())
                    take()
                    width = (high, low)
                    word = take()
                while True:
                    if width:
                        self.widths[word] = width
                        step = -1 if width[0] >= width[1] else 1
                        names = ["%s[%d]" % (word, bit) for bit in range(width[0], width[1] + step, step)]
                    else:
                        names = [word]
                    if kind != "wire":
                        for name in names:
                            self.ports[name] = kind
                    separator = take()
                    if separator == ";":
                        break
                    word = take()
                continue
            if word == "assign":
                left = self.bits(source, take())
                take_equal = take()
                if take_equal != "=":
                    raise ValueError("assign without '=' in %s" % path)
                right = self.bits(source, take())
                if take() != ";":
                    raise ValueError("assign not ended in %s" % path)
                for target, value in zip(left, right):
                    self.aliases[target] = value
                continue
            cell_type = word
            name = take()
            if take() != "(":
                raise ValueError("cell %s %s: no pin list" % (cell_type, name))
            pins = {}
            while True:
                word = take()
                if word == ")":
                    break
                if word == ",":
                    continue
                if word != ".":
                    raise ValueError("cell %s: positional connection" % name)
                pin = take()
                take()
                word = take()
                if word == ")":
                    pins[pin] = []
                    continue
                nets = self.bits(source, word)
                closing = take()
                if closing != ")":
                    raise ValueError("cell %s pin %s: unexpected %s" % (name, pin, closing))
                pins[pin] = nets
            if take() != ";":
                raise ValueError("cell %s not ended" % name)
            self.cells[name] = (cell_type, self.expand(cell_type, pins))

    def expand(self, cell_type, pins):
        result = {}
        for pin, nets in pins.items():
            if len(nets) == 1:
                result[pin] = nets[0]
            else:
                for offset, net in enumerate(nets):
                    result["%s[%d]" % (pin, len(nets) - 1 - offset)] = net
        return result

    # ----------------------------------------------------------------------
    # Connectivity
    # ----------------------------------------------------------------------
    def canonical(self, net):
        seen = 0
        while net in self.aliases and seen < 64:
            net = self.aliases[net]
            seen += 1
        return net

    def direction(self, cell_type, pin):
        pins = self.directions.get(cell_type)
        if pins is None:
            raise KeyError("no LEF view of %s" % cell_type)
        base = pin
        if base not in pins:
            base = re.sub(r"\[\d+\]$", "", pin)
            if base not in pins and pin + "" not in pins:
                raise KeyError("%s has no pin %s" % (cell_type, pin))
        return pins.get(pin, pins.get(base))

    def index(self):
        self.driver = {}
        self.loads = {}
        for name in sorted(self.cells):
            cell_type, pins = self.cells[name]
            for pin in sorted(pins):
                net = self.canonical(pins[pin])
                pins[pin] = net
                if self.direction(cell_type, pin) == "OUTPUT":
                    if net in self.driver:
                        raise ValueError("net %s has two drivers" % net)
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, kind in self.ports.items():
            net = self.canonical(port)
            if kind == "input":
                self.driver.setdefault(net, ("PORT", port))
            else:
                self.loads.setdefault(net, []).append(("PORT", port))


# --------------------------------------------------------------------------
# Cell classes
# --------------------------------------------------------------------------
CELL = re.compile(r"^(?P<base>[A-Za-z0-9]+?)(x[0-9p]+|xp[0-9]+)(f)?_ASAP7_75t_(?P<flavour>[A-Z]+)$")
SYMMETRIC = re.compile(r"^(N?AND|N?OR|XN?OR)\d+$")


def base_of(cell_type):
    match = CELL.match(cell_type)
    return match.group("base") if match else cell_type


def kind_of(cell_type):
    base = base_of(cell_type)
    if base in ("BUF", "HB1", "HB2", "HB3", "HB4"):
        return "buffer"
    if base == "INV":
        return "inverter"
    if base in ("TIEHI", "TIELO"):
        return "tie"
    if base.startswith(("DFF", "SDF", "DHL", "DLL", "ICG", "ASYNC")):
        return "register"
    if base.startswith(("TAPCELL", "FILLER", "DECAP")):
        return "physical"
    if cell_type.endswith("_ASAP7_75t_R") or cell_type.endswith("_ASAP7_75t_L") or cell_type.endswith("_ASAP7_75t_SL"):
        return "logic"
    return "macro"


def register_key(name):
    """A register's name without the cell kind that synthesis appends, which
    changes with the style of the RTL (an enable, a reset value)."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def digest(*parts):
    text = repr(parts).encode()
    if PATTERNS <= 512:
        return int.from_bytes(hashlib.blake2b(text, digest_size=PATTERNS // 8).digest(), "big")
    return int.from_bytes(hashlib.shake_256(text).digest(PATTERNS // 8), "big")


# --------------------------------------------------------------------------
# Cell functions from Liberty
# --------------------------------------------------------------------------
PATTERNS = 512
ALL = (1 << PATTERNS) - 1


def set_patterns(count):
    """More patterns find changes behind wide conditions (a match of a
    dozen bits differs in about one pattern in 4,000)."""
    global PATTERNS, ALL
    if count % 8:
        raise ValueError("patterns must be a multiple of 8")
    PATTERNS = count
    ALL = (1 << PATTERNS) - 1


def liberty_functions(paths):
    """Output pin functions of every cell, as Python expressions over the
    input pin names."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as stream:
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    text = match.group(1)
                    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
                    text = re.sub(r"\b1\b", "ALL", re.sub(r"\b0\b", "ZERO", text))
                    functions.setdefault(cell, {})[pin] = compile(text, cell + "/" + pin, "eval")
    return functions


def kit_liberty(flow_home):
    folder = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    paths = []
    for flavour in ("RVT", "LVT", "SLVT"):
        for family in ("INVBUF", "SIMPLE", "AO", "OA", "SEQ"):
            paths += glob.glob(os.path.join(folder, "asap7sc7p5t_%s_%s_SS_nldm_*.lib*" % (family, flavour)))
    return sorted(paths)


class Simulation:
    """Bit-parallel random simulation of every net. Registers, macros and
    ports are leaves, each given the same random patterns in every netlist
    by its instance and pin name, so equal patterns mean equal functions
    with near certainty. The result is proven by equivalence afterwards."""

    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.memo = {}

    def leaf(self, instance, pin):
        return digest("leaf", register_key(instance), pin)

    def of(self, net):
        stack = [net]
        netlist = self.netlist
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            if current in ("1'b0", "1'b1"):
                self.memo[current] = ALL if current == "1'b1" else 0
                stack.pop()
                continue
            source = netlist.driver.get(current)
            if source is None:
                self.memo[current] = 0
                stack.pop()
                continue
            instance, pin = source
            if instance == "PORT":
                self.memo[current] = self.leaf("PORT", pin)
                stack.pop()
                continue
            cell_type, pins = netlist.cells[instance]
            kind = kind_of(cell_type)
            if kind in ("register", "macro"):
                self.memo[current] = self.leaf(instance, pin)
                stack.pop()
                continue
            inputs = {name: pins[name] for name in pins if netlist.direction(cell_type, name) != "OUTPUT"}
            missing = [value for value in inputs.values() if value not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            expression = self.functions.get(cell_type, {}).get(pin)
            if expression is None:
                raise KeyError("no function of %s/%s" % (cell_type, pin))
            values = {name: self.memo[value] for name, value in inputs.items()}
            values["ALL"] = ALL
            values["ZERO"] = 0
            self.memo[current] = eval(expression, {}, values) & ALL
        return self.memo[net]


# --------------------------------------------------------------------------
# Exact comparison of two cones
# --------------------------------------------------------------------------
# Random patterns cannot tell two functions apart that differ only where a
# wide condition holds: rst_n and rst_n & ~(write to one address with nine
# data bits zero) differ in one pattern in 262,144. A net is therefore
# reused only where its cone reads the same registers and ports as the one
# it stands for, and, where those are few enough, where the two agree on
# every assignment of them.
EXHAUSTIVE = 20


class NetlistView:
    """Drivers of one netlist as leaves and gates."""

    def __init__(self, netlist):
        self.netlist = netlist

    def source(self, net):
        if net in ("1'b0", "1'b1"):
            return ("const", 1 if net == "1'b1" else 0)
        source = self.netlist.driver.get(net)
        if source is None:
            return ("const", 0)
        instance, pin = source
        if instance == "PORT":
            return ("leaf", ("PORT", pin))
        cell_type, pins = self.netlist.cells[instance]
        if kind_of(cell_type) in ("register", "macro"):
            return ("leaf", (register_key(instance), pin))
        inputs = {name: pins[name] for name in pins if self.netlist.direction(cell_type, name) != "OUTPUT"}
        return ("gate", cell_type, pin, inputs)


class PatchView(NetlistView):
    """The routed netlist with the patch's cells and registers beside it.
    The patch drives new nets only, so no cone of the routed netlist
    changes as the patch grows."""

    def __init__(self, netlist):
        NetlistView.__init__(self, netlist)
        self.drivers = {}

    def add_gate(self, net, cell_type, pin, inputs):
        self.drivers[net] = ("gate", cell_type, pin, dict(inputs))

    def add_leaf(self, net, name, pin):
        self.drivers[net] = ("leaf", (register_key(name), pin))

    def source(self, net):
        if net in self.drivers:
            return self.drivers[net]
        return NetlistView.source(self, net)


class Cones:
    def __init__(self, functions, exhaustive=EXHAUSTIVE):
        self.functions = functions
        self.exhaustive = exhaustive
        self.supports = {}
        self.undecided = 0
        self.refused = 0
        self.proved = 0

    def support(self, view, net):
        memo = self.supports.setdefault(id(view), {})
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            source = view.source(current)
            if source[0] == "const":
                memo[current] = frozenset()
                stack.pop()
            elif source[0] == "leaf":
                memo[current] = frozenset([source[1]])
                stack.pop()
            else:
                missing = [item for item in source[3].values() if item not in memo]
                if missing:
                    stack.extend(missing)
                    continue
                stack.pop()
                memo[current] = frozenset().union(*(memo[item] for item in source[3].values()))
        return memo[net]

    def value(self, view, net, leaf, full, memo):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            source = view.source(current)
            if source[0] == "const":
                memo[current] = full if source[1] else 0
                stack.pop()
            elif source[0] == "leaf":
                memo[current] = leaf(source[1])
                stack.pop()
            else:
                _, cell_type, pin, inputs = source
                missing = [item for item in inputs.values() if item not in memo]
                if missing:
                    stack.extend(missing)
                    continue
                stack.pop()
                expression = self.functions.get(cell_type, {}).get(pin)
                if expression is None:
                    raise KeyError("no function of %s/%s" % (cell_type, pin))
                values = {name: memo[item] for name, item in inputs.items()}
                values["ALL"] = full
                values["ZERO"] = 0
                memo[current] = eval(expression, {}, values) & full
        return memo[net]

    def signature(self, view, net):
        """The random patterns of Simulation, for a net of any view."""
        return self.value(view, net, lambda key: digest("leaf", key[0], key[1]), ALL, {})

    def same(self, view_a, net_a, view_b, net_b, invert=False):
        """True where net_b computes net_a (its complement with invert),
        False where it does not or reads other leaves. Above the
        exhaustive limit, equal leaves and equal random patterns are taken
        and counted as undecided; the ECO's equivalence run decides."""
        support = self.support(view_a, net_a)
        if support != self.support(view_b, net_b):
            self.refused += 1
            return False
        if len(support) > self.exhaustive:
            first = self.signature(view_a, net_a)
            second = self.signature(view_b, net_b)
            if (first ^ (ALL if invert else 0)) != second:
                self.refused += 1
                return False
            self.undecided += 1
            return True
        order = sorted(support)
        count = 1 << len(order)
        full = (1 << count) - 1
        patterns = {}
        for index, key in enumerate(order):
            block = 1 << index
            pattern = ((1 << block) - 1) << block
            length = block * 2
            while length < count:
                pattern |= pattern << length
                length *= 2
            patterns[key] = pattern
        first = self.value(view_a, net_a, patterns.__getitem__, full, {})
        second = self.value(view_b, net_b, patterns.__getitem__, full, {})
        if (first ^ (full if invert else 0)) != second:
            self.refused += 1
            return False
        self.proved += 1
        return True
