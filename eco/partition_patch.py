# =============================================================================
# partition_patch.py : revision A1 net patch of the partition
# =============================================================================
"""Writes the net patch of revision A1 for the router's ECO stage.

The patch is given below as connections on the final netlist of revision A0.
Nets of A0 are found by their function, simulated with the same register
states as the synthesized netlist of the patched RTL, so that no name given
by synthesis is used. Spare cells are picked by place, and the patch is
written as Tcl only if every register input, memory input and clock gate
enable of the patched netlist agrees with that netlist in every vector.

    partition_patch.py A0.v A0.def A1_SYNTH.v LIBERTY_DIR OUT.tcl REPORT
"""
import collections
import functools
import gzip
import glob
import hashlib
import itertools
import math
import random
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "H", "L", "CON", "SN"}
MACRO_OUTPUTS = {"rd_out", "rdata_out"}
CLOCK_PINS = {"CLK", "clk", "wclk", "rclk"}
WIDTH = 2048
MASK = (1 << WIDTH) - 1
SEEDS = (11, 12, 13, 14)
SLVT_PREFERENCE_UM = 10.0


# -----------------------------------------------------------------------------
# Netlist and placement
# -----------------------------------------------------------------------------
def split_bus(text):
    text = text.strip()
    if text.startswith("{"):
        return [name.strip().lstrip("\\").strip() for name in text[1:-1].split(",")]
    return [text.lstrip("\\").strip()]


def read_netlist(path):
    text = re.sub(r"//.*", "", open(path).read())
    cells = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$\[\].]+)\s*\((.*?)\);", re.S | re.M)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire", "inout"):
            continue
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", body):
            if not nets.strip():
                continue
            names = split_bus(nets)
            if nets.strip().startswith("{"):
                for index, net in enumerate(names):
                    pins["%s[%d]" % (pin, len(names) - 1 - index)] = net
            else:
                pins[pin] = names[0]
        cells[name.lstrip("\\")] = [master, pins]
    return cells


def read_places(path):
    places = {}
    for name, x, y in re.findall(r"^\s*-\s+(\S+)\s+\S+\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                 open(path).read(), re.M):
        places[name.replace("\\", "")] = (int(x) / 1000.0, int(y) / 1000.0)
    return places


def read_functions(liberty_dir):
    functions = {}
    for path in sorted(glob.glob(liberty_dir + "/asap7sc7p5t_*_TT_nldm*.lib*")):
        opener = gzip.open if path.endswith(".gz") else open
        text = opener(path, "rt").read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            end = text.find("\n  cell (", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin.group(2))
                if function:
                    expression = function.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(match.group(1), {})[pin.group(1)] = expression
    if not functions:
        sys.exit("FAIL no cell functions under %s" % liberty_dir)
    return functions


def is_state(master):
    return master.startswith(("SDF", "DFF", "fake", "ICG", "TAP", "FILL", "DECAP"))


def register_name(instance):
    return re.sub(r"\$.*", "", instance)


def gate_name(instance):
    return re.sub(r"_clone\d+$", "", instance)


# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------
class Loop(Exception):
    pass


class Netlist:
    def __init__(self, cells, functions):
        self.cells = cells
        self.functions = functions
        self.gates = {}
        for name, (master, pins) in cells.items():
            if is_state(master) or master not in functions:
                continue
            for pin, expression in functions[master].items():
                if pins.get(pin):
                    self.gates[pins[pin]] = (name, expression)
        self.order = []
        state = {}
        sys.setrecursionlimit(200000)

        def visit(net):
            if state.get(net) == 2 or net not in self.gates:
                return
            if state.get(net) == 1:
                raise Loop(net)
            state[net] = 1
            for pin, source in cells[self.gates[net][0]][1].items():
                if pin not in OUTPUT_PINS:
                    visit(source)
            state[net] = 2
            self.order.append(net)

        for net in list(self.gates):
            visit(net)

    def sources(self):
        found = {}
        for name, (master, pins) in self.cells.items():
            if not is_state(master):
                continue
            for pin, net in pins.items():
                if pin in OUTPUT_PINS or (master.startswith("fake") and pin.split("[")[0] in MACRO_OUTPUTS):
                    found[net] = register_name(name) + "/" + pin
        return found

    def sinks(self):
        """Register D pins, macro inputs and clock gate enables, each with its nets (one a clone)."""
        found = collections.defaultdict(list)
        for name, (master, pins) in self.cells.items():
            if master.startswith(("SDF", "DFF")):
                found[register_name(name)].append(pins.get("D"))
            elif master.startswith("ICG"):
                for pin in ("ENA", "SE"):
                    found[gate_name(name) + "/" + pin].append(pins.get(pin))
            elif master.startswith("fake"):
                for pin, net in pins.items():
                    if pin not in CLOCK_PINS and pin.split("[")[0] not in MACRO_OUTPUTS:
                        found[name + "/" + pin].append(net)
        return found

    def simulate(self, values):
        values = dict(values)
        for net in self.order:
            name, expression = self.gates[net]
            scope = {}
            for pin, source in self.cells[name][1].items():
                if pin not in OUTPUT_PINS:
                    scope[pin] = MASK if source == "1'b1" else 0 if source == "1'b0" else values.get(source, 0)
            values[net] = (MASK if expression == "1" else 0 if expression == "0" else eval(expression, {}, scope)) & MASK
        return values


def stimulus(netlist, seed, fixed=None):
    """Random register states and inputs, keyed by name so that both netlists get the same."""
    fixed = fixed or {}

    def draw(key):
        if key in fixed:
            return fixed[key]
        return random.Random(hashlib.sha256(("%d/%s" % (seed, key)).encode()).digest()).getrandbits(WIDTH)

    sources = netlist.sources()
    values = {net: draw(key) for net, key in sources.items()}
    driven = set(netlist.gates) | set(values)
    for master, pins in netlist.cells.values():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS and net and net not in driven and not net.startswith("1'b"):
                values[net] = draw("port/" + net)
    # Half the vectors carry the CONTROL or LENGTH address, and most carry
    # tag and PPPoE types in the header, which random values almost never hit.
    chosen = draw("address")
    for bit in range(14):
        net = "cfg_addr[%d]" % bit
        if net in values and bit > 0 and "port/" + net not in fixed:
            constant = MASK if (0x0410 >> bit) & 1 else 0
            values[net] = (values[net] & ~chosen | constant & chosen) & MASK
    # Half the vectors issue a register access, which a frame's slot or a
    # memory access would almost always hide.
    issued = draw("issue")
    nets = {key: net for net, key in sources.items()}
    for register, value in (("p0_valid", 0), ("u_control.running", 1), ("u_control.request_pending", 1),
                            ("u_control.last_free_config", 0), ("u_control.request_state", 0),
                            ("u_control.request_rate", 0)):
        key = register + "/QN"
        if key in nets and key not in fixed:
            values[nets[key]] = (values[nets[key]] & ~issued | (0 if value else MASK) & issued) & MASK
    header = {int(key.split("[")[1].split("]")[0]): net for net, key in sources.items()
              if key.startswith("p0_header[") and key.endswith("/QN")}
    for field in range(3):
        picks = [draw("type/%d/%d" % (field, k)) for k in range(3)]
        for bit in range(16):
            net = header.get(16 * field + bit)
            if net is None:
                continue
            # Stored inverted; byte k of the field is header bits 8k..8k+7 swapped
            value = 0
            for k, kind in enumerate((0x8100, 0x88A8, 0x8864)):
                swapped = ((kind & 0xFF) << 8) | (kind >> 8)
                wanted = MASK if (swapped >> bit) & 1 else 0
                pick = picks[k] & ~(picks[0] if k else 0) & ~(picks[1] if k == 2 else 0)
                value |= wanted & pick
            any_pick = (picks[0] | picks[1] | picks[2]) & MASK
            values[net] = (values[net] & ~any_pick | (value ^ MASK) & any_pick) & MASK
    return values


def level(values, net):
    if net == "1'b1":
        return MASK
    if net == "1'b0":
        return 0
    return values.get(net)


def differences(patched, a1, seed, keys=None, a1_values=None):
    """Sinks of the patched RTL that the patched netlist lacks or computes otherwise."""
    old = patched.simulate(stimulus(patched, seed))
    new = a1_values if a1_values is not None else a1.simulate(stimulus(a1, seed))
    old_sinks = patched.sinks()
    found = []
    for sink, nets in sorted(a1.sinks().items()):
        if keys is not None and sink not in keys:
            continue
        if sink not in old_sinks:
            found.append("%s is missing from the patched netlist" % sink)
            continue
        wanted = level(new, nets[0])
        if wanted is None or any(level(old, net) != wanted for net in old_sinks[sink]):
            found.append("%s differs from the patched RTL (seed %d)" % (sink, seed))
    return found


# -----------------------------------------------------------------------------
# Patch
# -----------------------------------------------------------------------------
class Patch:
    """Connections on the A0 netlist: pins moved to nets, and spare gates."""

    def __init__(self, cells, places, netlist, a1, functions):
        self.cells = cells
        self.places = places
        self.netlist = netlist
        self.a1 = a1
        self.functions = functions
        self.a1_values = a1.simulate(stimulus(a1, SEEDS[0]))
        # Values of every net, and with the frame's bytes at zero, by which
        # a wanted function is found among the existing nets
        values = stimulus(netlist, SEEDS[0])
        self.plain = netlist.simulate(values)
        zeroed = dict(values)
        for name, (master, pins) in cells.items():
            if re.match(r"u_datapath\.p4_bytes\[\d+\]\$", name):
                zeroed[pins["QN"]] = MASK
        self.zeroed = netlist.simulate(zeroed)
        self.rank = {net: index for index, net in enumerate(netlist.order)}
        self.moves = []
        self.gates = []
        self.groups = {}
        self.change = None
        self.renamed = {}
        self.free = collections.defaultdict(list)
        for name, (master, pins) in cells.items():
            match = re.match(r"spare_(\d+)_", name)
            if match and not name.endswith("tie_low"):
                self.free[master.split("_")[0]].append(name)
        self.loads = collections.defaultdict(list)
        self.driver = {}
        for name, (master, pins) in cells.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = name
                else:
                    self.loads[net].append((name, pin))

        # Of the nets that carry one value, the patch takes the one with the
        # fewest gates behind it and then the fewest loads, since a net deep
        # in a datapath would carry its arrival and a new load into the
        # patched path.
        self.by_value = {}
        for net, value in self.plain.items():
            if net.startswith("spare_"):
                continue
            key = (self.depth(net), len(self.loads[net]), net)
            if value not in self.by_value or key < self.by_value[value][0]:
                self.by_value[value] = (key, net)
        self.by_value = {value: net for value, (key, net) in self.by_value.items()}

    def register(self, name):
        found = [cell for cell in self.cells if register_name(cell) == name]
        if len(found) != 1:
            sys.exit("FAIL register %s is not in the A0 netlist once" % name)
        return found[0]

    def output_of(self, name):
        return self.cells[self.register(name)][1]["QN"]

    def input_of(self, instance):
        return self.cells[instance][1]["D"]

    def functional_loads(self, net):
        """Loads of a net other than scan inputs and the buffers that lead
        only to scan inputs, which hold repair puts on scan links."""
        return [(name, pin) for name, pin in self.loads[net] if not self.scan_only(name, pin)]

    def scan_only(self, name, pin):
        if pin == "SI":
            return True
        master, pins = self.cells[name]
        if not master.startswith("BUF") or not self.loads[pins["Y"]]:
            return False
        return all(self.scan_only(load, load_pin) for load, load_pin in self.loads[pins["Y"]])

    def cone(self, net):
        """Nets of the logic ahead of a net, back to registers and ports."""
        found = set()
        stack = [net]
        while stack:
            net = stack.pop()
            if net in found or net not in self.netlist.gates:
                continue
            found.add(net)
            stack += [source for pin, source in self.cells[self.netlist.gates[net][0]][1].items()
                      if pin not in OUTPUT_PINS]
        return found

    def depth(self, net, memo={}):
        if net not in self.netlist.gates:
            return 0
        if net not in memo:
            pins = self.cells[self.netlist.gates[net][0]][1]
            memo[net] = 1 + max([self.depth(source) for pin, source in pins.items() if pin not in OUTPUT_PINS] or [0])
        return memo[net]

    def existing(self, value, what):
        """An existing net of the given value, else a spare inverter on one of its complement."""
        if value in self.by_value:
            return self.by_value[value]
        if value ^ MASK in self.by_value:
            return self.inverse(self.by_value[value ^ MASK])
        sys.exit("FAIL no net of A0 carries %s, nor its complement" % what)

    def inverse(self, net):
        """An existing net of the complement value, else a spare inverter."""
        wanted = self.plain[net] ^ MASK
        if wanted in self.by_value:
            return self.by_value[wanted]
        return self.gate("inverse_" + net.strip("_"), "INVx2", {"A": net})

    def zeroed_equal(self, net):
        """An existing net equal to what the given one holds with the bytes at zero."""
        wanted = self.zeroed[net]
        if wanted not in self.by_value:
            sys.exit("FAIL no net holds %s with the bytes at zero" % net)
        return self.by_value[wanted]

    def on_free_clock(self, instance):
        """The cell's clock comes from the clk port through buffers only."""
        net = self.cells[instance][1].get("CLK")
        while net != "clk":
            driver = self.driver.get(net)
            if driver is None or not self.cells[driver][0].startswith("BUF"):
                return False
            net = self.cells[driver][1]["A"]
        return True

    def check(self, instance, pin, net):
        if instance not in self.cells:
            sys.exit("FAIL the A0 netlist has no %s" % instance)
        found = self.cells[instance][1].get(pin)
        if found != net:
            sys.exit("FAIL %s/%s is on %s, not %s: the patch no longer fits this A0 netlist" % (instance, pin, found, net))

    def place_of(self, net):
        points = [self.places[name] for name in [self.driver.get(net)] if name in self.places]
        if not points:
            return None
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    def move(self, instance, pin, old, new):
        self.check(instance, pin, old)
        self.moves.append((instance, pin, new))

    def tie(self, instance, pin, old, level):
        self.check(instance, pin, old)
        self.moves.append((instance, pin, "tie_" + level))

    def gate(self, label, kind, inputs, near=(), fast=True):
        points = [p for p in (self.place_of(net) for net in list(inputs.values()) + list(near)
                              if isinstance(net, str) and not net.startswith(("eco_", "tie_"))) if p]
        points += 2 * [self.places[i] if isinstance(i, str) else i for i in near
                       if not isinstance(i, str) or i in self.places]
        points += [self.places[spare] for lbl, spare, k, ins, out, d in self.gates if out in inputs.values()]
        if not points:
            sys.exit("FAIL no placed logic around %s" % label)
        centre = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        spares = self.free[kind]
        if kind.startswith("SDF"):
            spares = [name for name in spares if self.on_free_clock(name)]
        if not spares:
            sys.exit("FAIL no spare %s left for %s" % (kind, label))
        # A gate of the patch takes an SLVT spare unless an RVT one stands
        # 10 um nearer, since it lands on a path end. A tie-high source
        # takes the nearest RVT spare and leaves the SLVT ones.
        def cost(name):
            slvt = self.cells[name][0].endswith("_SL")
            return math.dist(self.places[name], centre) + (0.0 if slvt == fast else SLVT_PREFERENCE_UM)
        spares.sort(key=cost)
        spare = spares[0]
        self.free[kind].remove(spare)
        net = "eco_" + label
        self.gates.append((label, spare, kind, inputs, net, math.dist(self.places[spare], centre)))
        self.groups[label] = self.change
        return net

    # Trials
    def mark(self):
        return len(self.moves), len(self.gates)

    def undo(self, mark):
        for label, spare, kind, inputs, net, distance in self.gates[mark[1]:]:
            self.free[kind].append(spare)
        del self.moves[mark[0]:]
        del self.gates[mark[1]:]

    def patched(self):
        try:
            return Netlist(self.apply(), self.functions)
        except Loop as loop:
            return loop

    def disagree(self, keys=None):
        """Sinks that differ from the patched RTL with the patch so far, in the first seed."""
        patched = self.patched()
        if isinstance(patched, Loop):
            return ["combinational loop at %s" % patched]
        return differences(patched, self.a1, SEEDS[0], keys, self.a1_values)

    def mismatch(self, keys):
        """Vectors, summed over the given sinks, in which the patched netlist
        differs from the patched RTL, in the first seed."""
        patched = self.patched()
        if isinstance(patched, Loop):
            return WIDTH * len(keys) + 1
        values = patched.simulate(stimulus(patched, SEEDS[0]))
        sinks = patched.sinks()
        count = 0
        for sink, nets in self.a1.sinks().items():
            if sink not in keys:
                continue
            wanted = level(self.a1_values, nets[0])
            for net in sinks.get(sink, [None]):
                value = level(values, net) if net else None
                count += WIDTH if value is None or wanted is None else bin(value ^ wanted).count("1")
        return count

    def values(self, fixed):
        """Values of A0's nets with some register states or inputs fixed."""
        return self.netlist.simulate(stimulus(self.netlist, SEEDS[0], fixed))

    def instance(self, name):
        if name not in self.cells:
            sys.exit("FAIL the A0 netlist has no %s" % name)
        return name

    def tie_highs(self):
        """Tie-high inputs from spare inverting gates with every input on a tie-low net.

        A spare TIEHI has no net in A0, so a netlist of A0 leaves it out and
        would count it as added once connected; the other spares are in every
        netlist. One gate serves the tied pins within 10 um of it, and the
        nearest of the kinds that the logic needs least is taken.
        """
        sources = []
        self.change = "tie-high inputs"

        def high_near(point):
            for place, net in sources:
                if math.dist(place, point) <= 10.0:
                    return net
            kinds = [kind for kind in ("AOI22x1", "OAI22x1", "INVx2", "NAND2x1", "NOR2x1") if self.free[kind]]
            if not kinds:
                sys.exit("FAIL no spare inverting gate left for a tie-high input")
            kind = min(kinds, key=lambda kind: min(math.dist(self.places[name], point) for name in self.free[kind]))
            inputs = {pin: "tie_low" for pin in ("A1", "A2", "B1", "B2") if kind.endswith("22x1")} or \
                     {pin: "tie_low" for pin in ("A", "B") if not kind.startswith("INV") or pin == "A"}
            net = self.gate("tie_high_%d" % len(sources), kind, inputs, near=[point], fast=False)
            spare = [gate[1] for gate in self.gates if gate[4] == net][0]
            sources.append((self.places[spare], net))
            return net

        for index, (instance, pin, net) in enumerate(self.moves):
            if net == "tie_high":
                self.moves[index] = (instance, pin, high_near(self.places[instance]))
        for gate in list(self.gates):
            for pin, source in gate[3].items():
                if source == "tie_high":
                    gate[3][pin] = high_near(self.places[gate[1]])

    def apply(self):
        """The patched netlist, with ties resolved to the nearest group."""
        cells = {name: [master, dict(pins)] for name, (master, pins) in self.cells.items()}
        for label, spare, kind, inputs, net, distance in self.gates:
            pins = cells[spare][1]
            for pin in list(pins):
                if pin not in CLOCK_PINS:
                    del pins[pin]
            pins.update({pin: self.resolve(source) for pin, source in inputs.items()})
            pins["QN" if kind.startswith("SDF") else "Y"] = net
        for instance, pin, net in self.moves:
            cells[instance][1][pin] = self.resolve(net)
        for spare, name in self.renamed.items():
            if spare in cells:
                cells[name] = cells.pop(spare)
        return cells

    def resolve(self, net):
        if net == "tie_low":
            return "1'b0"
        if net == "tie_high":
            return "1'b1"
        return net


# -----------------------------------------------------------------------------
# Overdraw rule
# -----------------------------------------------------------------------------
def overdraw(patch):
    """Conformance at the A1 floor in path S, and the cover flags at 1."""
    patch.change = "overdraw rule"

    # The cover flags read 1 wherever the logic reads them
    for register in ("u_datapath.p4_peak_covers", "u_datapath.p4_committed_covers"):
        output = patch.output_of(register)
        for name, pin in patch.functional_loads(output):
            patch.tie(name, pin, output, "low")
    covers = {"u_datapath.p5_peak_covers", "u_datapath.p5_committed_covers"}
    if patch.disagree(covers):
        sys.exit("FAIL the P5 cover flags do not read 1 with the P4 flags tied")

    # Path S: below saturation a frame now conforms while c >= 0, which is
    # A0's compare with the frame's bytes at zero. The compare is the net
    # whose move to that value puts the color and the debited bucket right.
    for color, bucket in (("u_datapath.p5_full_color[1]", "tp"), ("u_datapath.p5_full_color[0]", "tc")):
        sinks = {color} | {"u_datapath.p5_full_%s[%d]" % (bucket, bit) for bit in range(23)}
        # Repair can copy the compare's gate, so the candidates are taken
        # from the cones of the bucket bits as well as of the color.
        cone = set()
        for sink in sinks:
            cone |= patch.cone(patch.input_of(patch.register(sink)))
        candidates = [net for net in cone if patch.plain[net] != patch.zeroed[net]
                      and (patch.zeroed[net] in patch.by_value or patch.zeroed[net] ^ MASK in patch.by_value)]
        candidates.sort(key=lambda net: -patch.rank[net])
        if not reconnect_compare(patch, candidates, sinks):
            sys.exit("FAIL no compare in the cone of %s gives the A1 rule with the bytes at zero" % color)

    # A debit can now leave a bucket negative, so the sign bit of a debited
    # bucket returns, which A0's logic had dropped as never set.
    patched = patch.patched()
    seeds = [(patched.simulate(stimulus(patched, seed)), patch.a1.simulate(stimulus(patch.a1, seed)))
             for seed in SEEDS]
    for bucket, label in (("tp", "peak"), ("tc", "committed")):
        name = "u_datapath.p5_full_%s[23]" % bucket
        sign = patch.register(name)
        old = patch.input_of(sign)
        extra = []
        for values, a1_values in seeds:
            wanted = a1_values[patch.a1.sinks()[name][0]]
            if values[old] & ~wanted:
                sys.exit("FAIL %s drops ones that the patched RTL keeps" % name)
            extra.append(wanted & ~values[old])
        first, second = product_of(patch, [values for values, a1_values in seeds], extra, sign)
        debited = patch.gate("%s_debited_sign" % label, "AO22x1", {"A1": first, "A2": second, "B1": old, "B2": old},
                             near=[sign])
        patch.move(sign, "D", old, debited)


def reconnect_compare(patch, candidates, sinks):
    """Moves the loads of one candidate, else of several, to its value with the bytes at zero."""
    def try_move(net):
        replacement = patch.by_value.get(patch.zeroed[net])
        if replacement is None:
            replacement = patch.inverse(patch.by_value[patch.zeroed[net] ^ MASK])
        for name, pin in patch.functional_loads(net):
            patch.move(name, pin, net, replacement)

    # A candidate can also feed logic outside path S, such as the debit
    # operands of paths F1 and F2, so a move is kept only if every register
    # input that agreed with the patched RTL before still agrees, the sign
    # bits of the path-S buckets aside, which the next step mends.
    signs = {"u_datapath.p5_full_tp[23]", "u_datapath.p5_full_tc[23]"}
    def differing():
        return {line.split(" ")[0] for line in patch.disagree()}

    before = differing()

    def harmless():
        return not (differing() - before - sinks - signs)

    for net in candidates:
        mark = patch.mark()
        try_move(net)
        if not patch.disagree(sinks) and harmless():
            return True
        patch.undo(mark)

    # Synthesis can keep the compare in more than one net, as when repair
    # has copied its gate, so moves are kept one by one while they lower
    # the count of vectors in which the sinks differ.
    left = patch.mismatch(sinks)
    for sweep in range(3):
        progress = False
        for net in candidates:
            mark = patch.mark()
            try_move(net)
            now = patch.mismatch(sinks)
            if now >= left or not harmless():
                patch.undo(mark)
                continue
            left = now
            progress = True
            if not left:
                return True
        if not progress:
            break
    return False


def product_of(patch, seeds, extra, register):
    """Nets of the patched netlist, or their complements, whose AND gives the extra ones.

    Two are searched first, then three, of which the first two are joined
    by a spare AND2.
    """
    literals = []
    for net, value in seeds[0].items():
        if net not in patch.plain or net.startswith(("spare_", "eco_")):
            continue
        for inverted in (False, True):
            if (value ^ (MASK if inverted else 0)) & extra[0] == extra[0]:
                literals.append((net, inverted))

    def product(group):
        return all(functools.reduce(lambda a, b: a & b, (values[net] ^ (MASK if inverted else 0)
                                                         for net, inverted in group)) == wanted
                   for values, wanted in zip(seeds, extra))

    def cost(group):
        return (sum(inverted for net, inverted in group),
                sum(math.dist(patch.place_of(net) or patch.places[register], patch.places[register])
                    for net, inverted in group))

    found = []
    for size in (2, 3):
        found = [group for group in itertools.combinations(literals, size) if product(group)]
        if found:
            break
    if not found:
        sys.exit("FAIL no two or three nets give the sign bit that %s gains in A1" % register_name(register))
    nets = [patch.inverse(net) if inverted else net for net, inverted in min(found, key=cost)]
    if len(nets) == 3:
        nets = [patch.gate("%s_debit_kept" % register_name(register).split(".")[-1].split("[")[0], "AND2x2",
                           {"A": nets[0], "B": nets[1]}, near=[register]), nets[2]]
    return nets


def thresholds(patch, netlist, functions, report):
    """T = -D: the frame's bytes read as zero inside each threshold subtractor."""
    patch.change = "overdraw rule"
    memo = {}

    def endpoints(net):
        if net in memo:
            return memo[net]
        memo[net] = frozenset()
        found = set()
        for name, pin in patch.loads.get(net, []):
            master, pins = patch.cells[name]
            if is_state(master) or master not in functions:
                found.add(register_name(name) + "/" + pin)
                continue
            for output in functions[master]:
                if pins.get(output):
                    found |= endpoints(pins[output])
        memo[net] = frozenset(found)
        return memo[net]

    plain, zeroed, by_value = patch.plain, patch.zeroed, patch.by_value
    inverters = {}
    for path in ("near_peak", "near_committed", "far_peak", "far_committed"):
        sinks = {name: pins["D"] for name, (master, pins) in patch.cells.items()
                 if name.startswith("u_datapath.p5_%s_threshold[" % path)}
        targets = {register_name(name) + "/D" for name in sinks}
        own = {net for net in netlist.gates if endpoints(net) and endpoints(net) <= targets}
        # A cell with two outputs, such as a full adder's sum and carry, is
        # the subtractor's own only if every loaded output is.
        shared = {net for net in own
                  if any(pin in OUTPUT_PINS and patch.loads.get(other) and other not in own
                         for pin, other in patch.cells[netlist.gates[net][0]][1].items())}
        own -= shared
        pins = []
        for net in own:
            name = netlist.gates[net][0]
            for pin, source in patch.cells[name][1].items():
                if pin not in OUTPUT_PINS and source not in own and plain.get(source) != zeroed.get(source):
                    pins.append((name, pin, source))
        for name, source in sinks.items():
            if source not in own and plain.get(source) != zeroed.get(source):
                pins.append((name, "D", source))
        pins = sorted(set(pins))
        for name, pin, source in pins:
            value = zeroed[source]
            if value == 0:
                patch.tie(name, pin, source, "low")
            elif value == MASK:
                patch.tie(name, pin, source, "high")
            elif value in by_value:
                patch.move(name, pin, source, by_value[value])
            elif value ^ MASK in by_value:
                inverted = by_value[value ^ MASK]
                if inverted not in inverters:
                    inverters[inverted] = patch.gate("%s_inverse_%d" % (path, len(inverters)), "INVx2", {"A": inverted})
                patch.move(name, pin, source, inverters[inverted])
            else:
                sys.exit("FAIL no net gives %s/%s with the bytes at zero" % (name, pin))
        report.append("threshold %-15s %3d pins reconnected" % (path, len(pins)))
        failed = patch.disagree({register_name(name) for name in sinks})
        if failed:
            sys.exit("FAIL threshold %s: %s" % (path, failed[0]))


# -----------------------------------------------------------------------------
# LENGTH bit
# -----------------------------------------------------------------------------
def frame_check_sequence(patch):
    """LENGTH bit 0 at 0x0411: its flop, decode, read-back and the 4 bytes off."""
    patch.change = "FCS removal"
    control_n = patch.output_of("u_control.request_control")
    meter_0_n = patch.output_of("u_control.request_meter[0]")
    write_n = patch.output_of("u_control.request_write")
    data_0_n = patch.output_of("u_control.request_data[0]")
    port_n = patch.output_of("u_control.request_port")
    control = patch.register("u_control.request_control")
    rdata = patch.register("u_control.cfg_rdata[0]")
    adjust = [patch.register("u_wire_bytes.adjust_p1[%d]" % bit) for bit in range(3)]

    # The gates below take a register's QN as its value inverted
    for register, port in (("u_control.request_meter[0]", "cfg_addr[0]"), ("u_control.request_write", "cfg_write"),
                           ("u_control.request_data[0]", "cfg_wdata[0]")):
        if patch.plain[patch.input_of(patch.register(register))] != patch.plain[port]:
            sys.exit("FAIL %s does not store %s as it is" % (register, port))
    reset = patch.a1.simulate(stimulus(patch.a1, SEEDS[0], {"port/rst_n": 0}))
    if level(reset, patch.a1.sinks()["u_control.fcs_remove"][0]) != 0:
        sys.exit("FAIL the patched RTL stores the LENGTH bit inverted")

    # The CONTROL decode ignores address bit 0
    drop_address_bit(patch, control)

    # Bit 0 of the captured meter field then tells CONTROL from LENGTH. The
    # register issue is the CONTROL gate's enable with a write to CONTROL
    # and no reset, and A0 holds it or its complement as a net.
    enable = patch.cells[patch.instance("u_control.u_control_gate.u_cell")][1]["ENA"]
    issue = patch.values({"u_control.request_control/QN": 0, "u_control.request_write/QN": 0,
                          "port/rst_n": MASK})[enable]
    issue_n = patch.existing(issue ^ MASK, "the register issue")
    not_control = patch.gate("control_select_n", "OR2x2", {"A": control_n, "B": patch.inverse(meter_0_n)},
                             near=[control])
    for name, pin in patch.functional_loads(control_n):
        patch.move(name, pin, control_n, not_control)
    length = patch.gate("length_select", "NOR2x1", {"A": control_n, "B": meter_0_n}, near=[control], fast=False)
    access = patch.gate("register_write", "NOR2x1", {"A": issue_n, "B": write_n}, near=[control], fast=False)
    write = patch.gate("length_write", "AND2x2", {"A": access, "B": length}, near=[control], fast=False)

    # The spare flop holds the bit with its output inverted. Its write and
    # hold gates take RVT spares, since the hold loop through them is the
    # flop's shortest path. It joins a scan
    # chain between two flops that are on the free clock like itself, so
    # that the chain gains no link between a gated and a free leaf.
    flop = "eco_fcs_remove"
    keep_n = patch.gate("length_hold_n", "OR2x2", {"A": write, "B": flop}, near=[control], fast=False)
    load_n = patch.gate("length_load_n", "NAND2x1", {"A": write, "B": patch.inverse(data_0_n)}, near=[control],
                        fast=False)
    next_bit = patch.gate("length_next", "NAND2x1", {"A": load_n, "B": keep_n}, near=[control] + adjust, fast=False)
    data = patch.gate("length_data", "AND2x2", {"A": next_bit, "B": reset_net(patch)}, near=adjust, fast=False)
    follower = free_clock_link(patch, adjust)
    chain_in = patch.cells[follower][1]["SI"]
    patch.gate("fcs_remove", "SDFHx1", {"D": data, "SE": patch.cells[follower][1]["SE"], "SI": chain_in},
               near=adjust)
    patch.move(follower, "SI", chain_in, flop)
    patch.renamed[patch.gates[-1][1]] = "u_control.fcs_remove"

    # Read-back
    # A PORT select comes first, as in the read multiplexer of the RTL
    read = patch.gate("register_read", "NOR2x1", {"A": issue_n, "B": patch.inverse(write_n)}, near=[rdata])
    length_only = patch.gate("length_not_port", "AND2x2", {"A": length, "B": port_n}, near=[rdata])
    read_n = patch.gate("length_read_n", "NAND2x1", {"A": read, "B": length_only}, near=[rdata])

    # The read multiplexer ends on the read data register's D, its slowest
    # path. Where it ends on an inverter, a NAND of that inverter's input and
    # the inverted read-back bit takes the inverter's place, so that the bit
    # joins with one gate and no OR behind the inverter.
    # The replaced inverter is tied off and the NAND stands beside it, so
    # that the multiplexer's last gate drives no more wire than before.
    last = patch.driver.get(patch.input_of(rdata))
    if last is not None and patch.cells[last][0].startswith("INV"):
        mux_out = patch.cells[last][1]["A"]
        read_bit_n = patch.gate("length_read_n_or", "OR2x2", {"A": read_n, "B": flop}, near=[last])
        rdata_bit = patch.gate("read_data_0", "NAND2x1", {"A": mux_out, "B": read_bit_n}, near=[last, last])
        patch.tie(last, "A", mux_out, "low")
    else:
        read_bit = patch.gate("length_read", "NOR2x1", {"A": read_n, "B": flop}, near=[rdata])
        rdata_bit = patch.gate("read_data_0", "OR2x2", {"A": patch.input_of(rdata), "B": read_bit}, near=[rdata])
    patch.move(rdata, "D", patch.input_of(rdata), rdata_bit)

    # Adjustment minus one unit of 4 bytes, ahead of the P1 register. Bits 0
    # and 1 of the sum arrive last, so each passes two gates at most. The sum
    # lies between -3 and 3, so bit 2 of the result is set where the sum is
    # negative or zero with the bit set.
    sums = [patch.input_of(register) for register in adjust]
    remove = patch.gate("fcs_remove_bit", "INVx2", {"A": flop}, near=adjust)
    borrow_1 = patch.gate("adjust_borrow_1", "NOR2x1", {"A": sums[0], "B": flop}, near=[adjust[1]])
    sum_1 = patch.gate("adjust_sum_1", "XOR2x1", {"A": sums[1], "B": borrow_1}, near=[adjust[1]])
    sum_0 = patch.gate("adjust_sum_0", "XOR2x1", {"A": sums[0], "B": remove}, near=[adjust[0]])
    zero = patch.gate("adjust_zero", "NOR2x1", {"A": sums[0], "B": earlier_term(patch, sums[0], sums[1])},
                      near=[adjust[2]])
    sum_2 = patch.gate("adjust_sum_2", "AO22x1", {"A1": remove, "A2": zero, "B1": sums[2], "B2": sums[2]},
                       near=[adjust[2]])
    for register, old, new in zip(adjust, sums, (sum_0, sum_1, sum_2)):
        patch.move(register, "D", old, new)


def free_clock_link(patch, near):
    """The flop nearest the given cells whose scan input comes, through
    buffers, from another flop, both on the free clock."""
    centre = [patch.places[name] for name in near]
    centre = (sum(p[0] for p in centre) / len(centre), sum(p[1] for p in centre) / len(centre))
    best = None
    for name, (master, pins) in patch.cells.items():
        if not master.startswith("SDFH") or name.startswith("spare_") or name not in patch.places:
            continue
        if not patch.on_free_clock(name):
            continue
        source = pins.get("SI")
        while source in patch.driver and patch.cells[patch.driver[source]][0].startswith("BUF"):
            source = patch.cells[patch.driver[source]][1]["A"]
        ahead = patch.driver.get(source)
        if ahead is None or ahead.startswith("spare_") or not patch.cells[ahead][0].startswith("SDFH") \
                or not patch.on_free_clock(ahead):
            continue
        distance = math.dist(patch.places[name], centre)
        if best is None or distance < best[0]:
            best = (distance, name)
    if best is None:
        sys.exit("FAIL no scan link joins two flops on the free clock")
    return best[1]


def drop_address_bit(patch, control):
    """Ties the decode's input from address bit 0 so that the decode equals A1's."""
    bit_0 = {"cfg_addr[0]"}
    grown = True
    while grown:
        grown = False
        for net in list(bit_0):
            for name, pin in patch.loads[net]:
                master, pins = patch.cells[name]
                if master.startswith("BUF") and pins["Y"] not in bit_0:
                    bit_0.add(pins["Y"])
                    grown = True
    decode = patch.cone(patch.input_of(control))
    before = set(patch.disagree())
    pins = [(name, pin, net) for net in sorted(bit_0) for name, pin in patch.loads[net]
            if name in (patch.netlist.gates.get(output, ("",))[0] for output in decode)]
    for name, pin, net in pins:
        for level in ("low", "high"):
            mark = patch.mark()
            patch.tie(name, pin, net, level)
            after = set(patch.disagree())
            if after < before and "u_control.request_control" not in after:
                return
            patch.undo(mark)
    sys.exit("FAIL no tie of address bit 0 in the CONTROL decode gives the A1 decode")


def earlier_term(patch, bit_0, bit_1):
    """A net y, earliest of all, with bits 0 and 1 both zero exactly where bit 0 and y are."""
    wanted = patch.plain[bit_0] | patch.plain[bit_1]
    found = [net for net in patch.cone(bit_1) | {bit_1} if patch.plain[bit_0] | patch.plain[net] == wanted]
    return min(found, key=lambda net: (patch.depth(net), net))


def reset_net(patch):
    """The partition's reset after its input buffers, as the registers read it."""
    net = "rst_n"
    while len(patch.loads[net]) == 1:
        name, pin = patch.loads[net][0]
        master, pins = patch.cells[name]
        if not master.startswith("BUF"):
            break
        net = pins["Y"]
    return net


# -----------------------------------------------------------------------------
# Proof and output
# -----------------------------------------------------------------------------
def proof(patch, target, what):
    """Register, memory and clock gate inputs where the patched netlist and
    the synthesized target differ in any seed, or registers of the netlist
    that the target lacks and that are still read."""
    patched = patch.patched()
    if isinstance(patched, Loop):
        sys.exit("PATCH FAIL: combinational loop at %s" % patched)
    failures = []
    for seed in SEEDS:
        failures += differences(patched, target, seed)
    target_sinks = target.sinks()
    loaded = {net for master, pins in patched.cells.values() for pin, net in pins.items()
              if pin not in OUTPUT_PINS and pin != "SI"}
    for sink in sorted(set(patched.sinks()) - set(target_sinks)):
        if "/" in sink:
            failures.append("%s has no counterpart in the %s" % (sink, what))
            continue
        outputs = [net for name, (master, pins) in patched.cells.items() if register_name(name) == sink
                   for pin, net in pins.items() if pin in OUTPUT_PINS]
        if any(net in loaded for net in outputs):
            failures.append("%s has no counterpart in the %s and is still read" % (sink, what))
    return failures


def write_tcl(patch, tcl_path, script, netlist_path, layout_name=lambda name: name):
    with open(tcl_path, "w") as out:
        out.write("# Generated by %s from %s; do not edit\n" % (script, netlist_path))
        for label, spare, kind, inputs, net, distance in patch.gates:
            out.write("eco_net %s\n" % net)
        for label, spare, kind, inputs, net, distance in patch.gates:
            out.write("eco_spare %s %s %s\n" % (spare, "QN" if kind.startswith("SDF") else "Y", net))
            for pin, source in sorted(inputs.items()):
                out.write("eco_connect %s %s %s\n" % (spare, pin, source))
        for instance, pin, net in patch.moves:
            out.write("eco_connect {%s} %s %s\n" % (layout_name(instance), pin, net))


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    if len(sys.argv) != 7:
        sys.exit(__doc__)
    netlist_path, def_path, a1_path, liberty_dir, tcl_path, report_path = sys.argv[1:]
    functions = read_functions(liberty_dir)
    cells = read_netlist(netlist_path)
    places = read_places(def_path)
    a0 = Netlist(cells, functions)
    a1 = Netlist(read_netlist(a1_path), functions)
    patch = Patch(cells, places, a0, a1, functions)
    report = []
    overdraw(patch)
    thresholds(patch, a0, functions, report)
    frame_check_sequence(patch)
    patch.tie_highs()

    failures = proof(patch, a1, "patched RTL")
    flop = [spare for label, spare, kind, inputs, net, distance in patch.gates if label == "fcs_remove"][0]
    if not patch.on_free_clock(flop):
        failures.append("the LENGTH flop %s is not on a leaf of clk" % flop)
    for failure in failures:
        print("FAIL " + failure)
    if failures:
        sys.exit("PATCH FAIL: %d register, memory or clock gate inputs differ" % len(failures))
    write_tcl(patch, tcl_path, "eco/partition_patch.py", netlist_path)

    with open(report_path, "w") as out:
        counts = collections.Counter(kind for label, spare, kind, inputs, net, distance in patch.gates)
        out.write("spare cells used: %d (%s)\n" % (len(patch.gates), ", ".join("%s %d" % item for item in sorted(counts.items()))))
        for change in ("overdraw rule", "FCS removal", "tie-high inputs"):
            kinds = collections.Counter(gate[2] for gate in patch.gates if patch.groups[gate[0]] == change)
            out.write("  %-16s %2d (%s)\n" % (change, sum(kinds.values()), ", ".join("%s %d" % item for item in sorted(kinds.items()))))
        out.write("pins reconnected: %d, of which tied: %d\n" % (len(patch.moves), sum(1 for m in patch.moves if m[2].startswith("tie_"))))
        for line in report:
            out.write(line + "\n")
        for label, spare, kind, inputs, net, distance in patch.gates:
            out.write("%-24s %-8s %-24s %5.1f um from its logic\n" % (label, kind, spare, distance))
        out.write("PATCH PASS: %d seeds of %d vectors agree with the patched RTL at %d register, memory and clock gate inputs\n"
                  % (len(SEEDS), WIDTH, len(a1.sinks())))
    print(open(report_path).read(), end="")


if __name__ == "__main__":
    main()
