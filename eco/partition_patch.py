# =============================================================================
# partition_patch.py : revision A1 net patch of the partition
# =============================================================================
"""Writes the net patch of revision A1 for the router's ECO stage.

The patch is given below as connections on the final netlist of revision A0.
Spare cells are picked by place, the patched netlist is simulated against the
synthesized netlist of the patched RTL, and the patch is written as Tcl only
if every register and output agrees in every vector.

    partition_patch.py A0.v A0.def A1_SYNTH.v LIBERTY_DIR OUT.tcl REPORT
"""
import collections
import gzip
import glob
import hashlib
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


# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------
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
                sys.exit("FAIL combinational loop at %s" % net)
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
        found = {}
        for name, (master, pins) in self.cells.items():
            if master.startswith(("SDF", "DFF")):
                found[register_name(name)] = pins["D"]
            elif master.startswith("fake"):
                for pin, net in pins.items():
                    if pin not in CLOCK_PINS and pin.split("[")[0] not in MACRO_OUTPUTS:
                        found[name + "/" + pin] = net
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


def stimulus(netlist, seed):
    """Random register states and inputs, keyed by name so that both netlists get the same."""
    def draw(key):
        return random.Random(hashlib.sha256(("%d/%s" % (seed, key)).encode()).digest()).getrandbits(WIDTH)

    sources = netlist.sources()
    values = {net: draw(key) for net, key in sources.items()}
    driven = set(netlist.gates) | set(values)
    for master, pins in netlist.cells.values():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS and net not in driven and not net.startswith("1'b"):
                values[net] = draw("port/" + net)
    # Half the vectors carry the CONTROL or LENGTH address, and most carry
    # tag and PPPoE types in the header, which random values almost never hit.
    chosen = draw("address")
    for bit in range(14):
        net = "cfg_addr[%d]" % bit
        if net in values and bit > 0:
            constant = MASK if (0x0410 >> bit) & 1 else 0
            values[net] = (values[net] & ~chosen | constant & chosen) & MASK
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


# -----------------------------------------------------------------------------
# Patch
# -----------------------------------------------------------------------------
class Patch:
    """Connections on the A0 netlist: pins moved to nets, and spare gates."""

    def __init__(self, cells, places, netlist):
        self.cells = cells
        self.places = places
        # Values of every net, and with the frame's bytes at zero, by which
        # a wanted function is found among the existing nets
        values = stimulus(netlist, SEEDS[0])
        self.plain = netlist.simulate(values)
        zeroed = dict(values)
        for name, (master, pins) in cells.items():
            if re.match(r"u_datapath\.p4_bytes\[\d+\]\$", name):
                zeroed[pins["QN"]] = MASK
        self.zeroed = netlist.simulate(zeroed)
        self.by_value = {}
        for net, value in sorted(self.plain.items()):
            if not net.startswith("spare_"):
                self.by_value.setdefault(value, net)
        self.moves = []
        self.gates = []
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
        """Loads of a net other than scan inputs."""
        return [(name, pin) for name, pin in self.loads[net] if pin != "SI"]

    def capture_of(self, instance):
        """The gates ahead of a register's D that hold its value when its enable is low."""
        found = set()
        nets = [self.input_of(instance)]
        for level in range(6):
            drivers = [self.driver[net] for net in nets if net in self.driver]
            found.update(drivers)
            nets = [net for name in drivers if not is_state(self.cells[name][0])
                    for pin, net in self.cells[name][1].items() if pin not in OUTPUT_PINS]
        return found

    def port_buffer(self, port, instance, pin):
        net = self.cells[instance][1][pin]
        source = net
        while source != port:
            driver = self.driver.get(source)
            if driver is None or not self.cells[driver][0].startswith("BUF"):
                sys.exit("FAIL %s/%s is not fed by port %s" % (instance, pin, port))
            source = self.cells[driver][1]["A"]
        return net

    def carry_of_sum_1(self, bit_0, bit_1):
        """The input of bit 1's last XOR other than the term that bit 0 also holds.

        Bit 1 is x ^ y and bit 0 is (...) | x, so bits 0 and 1 are both zero
        exactly where bit 0 and y are, and y arrives one gate earlier.
        """
        master, pins = self.cells[self.driver[bit_1]]
        first = self.cells[self.driver[bit_0]]
        if not master.startswith("XOR2") or not first[0].startswith("AO21"):
            sys.exit("FAIL the adjustment sum is not built as the patch expects")
        if pins["A"] == first[1]["B"]:
            return pins["B"]
        if pins["B"] == first[1]["B"]:
            return pins["A"]
        sys.exit("FAIL bits 0 and 1 of the adjustment share no term")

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

    def gate(self, label, kind, inputs, near=()):
        points = [p for p in (self.place_of(net) for net in list(inputs.values()) + list(near)
                              if isinstance(net, str) and not net.startswith(("eco_", "tie_"))) if p]
        points += 2 * [self.places[i] if isinstance(i, str) else i for i in near
                       if not isinstance(i, str) or i in self.places]
        points += [self.places[spare] for lbl, spare, k, ins, out, d in self.gates if out in inputs.values()]
        if not points:
            sys.exit("FAIL no placed logic around %s" % label)
        centre = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        spares = self.free[kind]
        if not spares:
            sys.exit("FAIL no spare %s left for %s" % (kind, label))
        spares.sort(key=lambda name: math.dist(self.places[name], centre))
        spare = spares.pop(0)
        net = "eco_" + label
        self.gates.append((label, spare, kind, inputs, net, math.dist(self.places[spare], centre)))
        return net

    def tie_highs(self):
        """Tie-high inputs from spare inverters on the groups' tie-low nets.

        A spare TIEHI has no net in A0, so a netlist of A0 leaves it out and
        would count it as added once connected; the inverters are in every
        netlist. One inverter serves the tied pins within 10 um of it.
        """
        sources = []

        def high_near(point):
            for place, net in sources:
                if math.dist(place, point) <= 10.0:
                    return net
            net = self.gate("tie_high_%d" % len(sources), "INVx2", {"A": "tie_low"}, near=[point])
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
        return cells

    def resolve(self, net):
        if net == "tie_low":
            return "1'b0"
        if net == "tie_high":
            return "1'b1"
        return net


def overdraw(patch):
    """Conformance at the A1 floor in path S, and the cover flags at 1."""
    # Peak bucket: below saturation a frame now conforms while c >= 0. A0
    # already forms the complement of that test together with saturation.
    conform = "_03634_"
    not_credited = patch.gate("peak_nonnegative", "INVx2", {"A": "_03577_"},
                              near=[name for name, pin in patch.functional_loads(conform)])
    for name, pin in patch.functional_loads(conform):
        patch.move(name, pin, conform, not_credited)

    # Committed bucket: A0's test with the bytes at zero exists as a net
    committed = "_03900_"
    for name, pin in patch.functional_loads(committed):
        patch.move(name, pin, committed, patch.zeroed_equal(committed))

    # The cover flags read 1 wherever the logic reads them
    for register in ("u_datapath.p4_peak_covers", "u_datapath.p4_committed_covers"):
        output = patch.output_of(register)
        for name, pin in patch.functional_loads(output):
            patch.tie(name, pin, output, "low")

    # A debit can now leave a bucket negative, so the sign bit of a debited
    # bucket returns, which A0's logic had dropped as never set.
    tp_sign = patch.register("u_datapath.p5_full_tp[23]")
    below_peak = patch.gate("peak_below_frame", "INVx2", {"A": conform}, near=[tp_sign])
    sign_peak = patch.gate("peak_debited_sign", "AO22x1",
                           {"A1": "_05661_", "A2": below_peak, "B1": patch.input_of(tp_sign), "B2": "tie_high"},
                           near=[tp_sign])
    patch.move(tp_sign, "D", patch.input_of(tp_sign), sign_peak)

    tc_sign = patch.register("u_datapath.p5_full_tc[23]")
    below_committed = patch.gate("committed_below_frame", "INVx2", {"A": committed}, near=[tc_sign])
    debit_committed = patch.gate("committed_debit_kept", "AND2x2",
                                 {"A": "_03902_", "B": patch.output_of("u_datapath.p4_state_write")},
                                 near=[tc_sign])
    sign_committed = patch.gate("committed_debited_sign", "AO22x1",
                                {"A1": debit_committed, "A2": below_committed, "B1": patch.input_of(tc_sign),
                                 "B2": "tie_high"}, near=[tc_sign])
    patch.move(tc_sign, "D", patch.input_of(tc_sign), sign_committed)


def thresholds(patch, netlist, functions, report):
    """T = -D: the frame's bytes read as zero inside each threshold subtractor."""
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
        pins = []
        for net in own:
            name = netlist.gates[net][0]
            for pin, source in patch.cells[name][1].items():
                if pin not in OUTPUT_PINS and source not in own and plain.get(source) != zeroed.get(source):
                    pins.append((name, pin, source))
        for name, source in sinks.items():
            if source not in own and plain.get(source) != zeroed.get(source):
                pins.append((name, "D", source))
        for name, pin, source in sorted(pins):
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


def frame_check_sequence(patch):
    """LENGTH bit 0 at 0x0411: its flop, decode, read-back and the 4 bytes off."""
    control_n = patch.output_of("u_control.request_control")
    meter_0_n = patch.output_of("u_control.request_meter[0]")
    write_n = patch.output_of("u_control.request_write")
    data_0_n = patch.output_of("u_control.request_data[0]")
    issue_n = "_03926_"
    control = patch.register("u_control.request_control")
    rdata = patch.register("u_control.cfg_rdata[0]")
    adjust = [patch.register("u_wire_bytes.adjust_p1[%d]" % bit) for bit in range(3)]

    # The CONTROL decode ignores address bit 0, and bit 0 of the captured
    # meter field then tells CONTROL from LENGTH.
    decode = "_16081_"
    patch.tie(decode, "E", patch.port_buffer("cfg_addr[0]", decode, "E"), "low")
    not_control = patch.gate("control_select_n", "OR2x2", {"A": control_n, "B": patch.inverse(meter_0_n)},
                             near=[control])
    for name, pin in patch.functional_loads(control_n):
        if name not in patch.capture_of(control):
            patch.move(name, pin, control_n, not_control)
    length = patch.gate("length_select", "NOR2x1", {"A": control_n, "B": meter_0_n}, near=[control])
    access = patch.gate("register_write", "NOR2x1", {"A": issue_n, "B": write_n}, near=[control])
    write = patch.gate("length_write", "AND2x2", {"A": access, "B": length}, near=[control])

    # The spare flop holds the bit with its output inverted. It joins the
    # scan chain just ahead of adjust_p1[0].
    flop = "eco_fcs_remove"
    keep_n = patch.gate("length_hold_n", "OR2x2", {"A": write, "B": flop}, near=[control])
    load_n = patch.gate("length_load_n", "NAND2x1", {"A": write, "B": patch.inverse(data_0_n)}, near=[control])
    next_bit = patch.gate("length_next", "NAND2x1", {"A": load_n, "B": keep_n}, near=[control] + adjust)
    data = patch.gate("length_data", "AND2x2", {"A": next_bit, "B": reset_net(patch)}, near=adjust)
    chain_in = patch.cells[adjust[0]][1]["SI"]
    patch.gate("fcs_remove", "SDFHx1", {"D": data, "SE": patch.cells[adjust[0]][1]["SE"], "SI": chain_in},
               near=adjust)
    patch.move(adjust[0], "SI", chain_in, flop)

    # Read-back
    # A PORT select comes first, as in the read multiplexer of the RTL
    read = patch.gate("register_read", "NOR2x1", {"A": issue_n, "B": patch.inverse(write_n)}, near=[rdata])
    length_only = patch.gate("length_not_port", "AND2x2",
                             {"A": length, "B": patch.output_of("u_control.request_port")}, near=[rdata])
    read_n = patch.gate("length_read_n", "NAND2x1", {"A": read, "B": length_only}, near=[rdata])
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
    zero = patch.gate("adjust_zero", "NOR2x1", {"A": sums[0], "B": patch.carry_of_sum_1(sums[0], sums[1])},
                      near=[adjust[2]])
    sum_2 = patch.gate("adjust_sum_2", "AO22x1", {"A1": remove, "A2": zero, "B1": sums[2], "B2": "tie_high"},
                       near=[adjust[2]])
    for register, old, new in zip(adjust, sums, (sum_0, sum_1, sum_2)):
        patch.move(register, "D", old, new)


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
    patch = Patch(cells, places, a0)
    report = []
    overdraw(patch)
    thresholds(patch, a0, functions, report)
    frame_check_sequence(patch)
    patch.tie_highs()

    # Proof by simulation against the synthesized patched RTL
    patched = Netlist(patch.apply(), functions)
    for label, spare, kind, inputs, net, distance in patch.gates:
        if label == "fcs_remove":
            patched.cells["u_control.fcs_remove"] = patched.cells.pop(spare)
    patched = Netlist(patched.cells, functions)
    a1 = Netlist(read_netlist(a1_path), functions)
    failures = 0
    for seed in SEEDS:
        old_values = stimulus(patched, seed)
        new_values = stimulus(a1, seed)
        old = patched.simulate(old_values)
        new = a1.simulate(new_values)
        old_sinks = patched.sinks()
        new_sinks = a1.sinks()
        for sink, net in sorted(new_sinks.items()):
            if sink not in old_sinks:
                if sink.startswith("u_datapath.p4_") and sink.endswith("_covers"):
                    continue
                print("FAIL %s is missing from the patched netlist" % sink)
                failures += 1
                continue
            value = lambda values, start, n: MASK if n == "1'b1" else 0 if n == "1'b0" else values.get(n, start.get(n))
            if value(old, old_values, old_sinks[sink]) != value(new, new_values, net):
                print("FAIL %s differs from the patched RTL (seed %d)" % (sink, seed))
                failures += 1
    if failures:
        sys.exit("PATCH FAIL: %d registers or memory inputs differ" % failures)

    with open(tcl_path, "w") as out:
        out.write("# Generated by eco/partition_patch.py from %s; do not edit\n" % netlist_path)
        for label, spare, kind, inputs, net, distance in patch.gates:
            out.write("eco_net %s\n" % net)
        for label, spare, kind, inputs, net, distance in patch.gates:
            out.write("eco_spare %s %s %s\n" % (spare, "QN" if kind.startswith("SDF") else "Y", net))
            for pin, source in sorted(inputs.items()):
                out.write("eco_connect %s %s %s\n" % (spare, pin, source))
        for instance, pin, net in patch.moves:
            out.write("eco_connect {%s} %s %s\n" % (instance, pin, net))
    with open(report_path, "w") as out:
        counts = collections.Counter(kind for label, spare, kind, inputs, net, distance in patch.gates)
        out.write("spare cells used: %d (%s)\n" % (len(patch.gates), ", ".join("%s %d" % item for item in sorted(counts.items()))))
        out.write("pins reconnected: %d, of which tied: %d\n" % (len(patch.moves), sum(1 for m in patch.moves if m[2].startswith("tie_"))))
        for line in report:
            out.write(line + "\n")
        for label, spare, kind, inputs, net, distance in patch.gates:
            out.write("%-24s %-8s %-24s %5.1f um from its logic\n" % (label, kind, spare, distance))
        out.write("PATCH PASS: %d seeds of %d vectors agree with the patched RTL\n" % (len(SEEDS), WIDTH))
    print(open(report_path).read(), end="")


if __name__ == "__main__":
    main()
