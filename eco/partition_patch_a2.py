# =============================================================================
# partition_patch_a2.py : revision A2 net patch of the partition
# =============================================================================
"""Writes the net patch of revision A2 (packet mode) for the router's ECO stage.

The patch is given as connections on the final netlist of revision A1 and
is found and proven as A1's: nets by their function, spares by place, and
the patch written only if every register input, memory input and clock
gate enable agrees with the synthesized RTL patched for A1 and A2.

    partition_patch_a2.py A1.v A1.def A2_SYNTH.v LIBERTY_DIR OUT.tcl REPORT
"""
import collections
import hashlib
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import partition_patch as base  # noqa: E402
from partition_patch import MASK, OUTPUT_PINS, SEEDS, WIDTH  # noqa: E402

BYTES_BITS = 15
PACKET_COST = 64
LENGTH_FLOP = "u_control.fcs_remove"
PACKETS_FLOP = "u_control.packets"


# -----------------------------------------------------------------------------
# Stimulus
# -----------------------------------------------------------------------------
# Random lengths almost never bring the P2 sum below zero, where the clamp
# acts, so half the vectors hold short frames with small gaps.
drawn = base.stimulus


def stimulus(netlist, seed, fixed=None):
    values = drawn(netlist, seed, fixed)
    short = random_bits(seed, "short")
    for net, key in netlist.sources().items():
        match = re.match(r"u_wire_bytes\.(length|gap)_p1\[(\d+)\]/QN$", key)
        if match and int(match.group(2)) >= (4 if match.group(1) == "length" else 3) and key not in (fixed or {}):
            values[net] |= short
    return values


def random_bits(seed, key):
    return random.Random(hashlib.sha256(("%d/%s" % (seed, key)).encode()).digest()).getrandbits(WIDTH)


base.stimulus = stimulus


# -----------------------------------------------------------------------------
# Patch on A1's netlist
# -----------------------------------------------------------------------------
class PatchA2(base.Patch):
    """A1's patch machinery with A1's spares taken and A2's nets named apart."""

    def __init__(self, cells, places, netlist, a2, functions, renamed):
        super().__init__(cells, places, netlist, a2, functions)
        self.back = {new: old for old, new in renamed.items()}
        for kind in self.free:
            self.free[kind] = [name for name in self.free[kind] if not self.connected(name)]

    def connected(self, name):
        return any(pin in OUTPUT_PINS for pin in self.cells[name][1])

    def gate(self, label, kind, inputs, near=(), fast=True, rvt_only=False):
        if not rvt_only:
            return super().gate("a2_" + label, kind, inputs, near, fast)
        others = [name for name in self.free[kind] if self.cells[name][0].endswith("_SL")]
        self.free[kind] = [name for name in self.free[kind] if name not in others]
        try:
            return super().gate("a2_" + label, kind, inputs, near, False)
        finally:
            self.free[kind] += others

    def layout_name(self, name):
        return self.back.get(name, name)


def length_flop_of_a1(cells):
    """The spare flop that A1's patch connected, which holds A1's LENGTH bit."""
    found = [name for name, (master, pins) in cells.items()
             if name.startswith("spare_") and master.startswith("SDFH") and "QN" in pins]
    if len(found) != 1:
        sys.exit("FAIL A1's netlist has %d connected spare flops, not one" % len(found))
    return found[0]


# -----------------------------------------------------------------------------
# Packet mode
# -----------------------------------------------------------------------------
def packet_mode(patch, report):
    patch.change = "packet mode"
    control_n = patch.output_of("u_control.request_control")
    meter_0_n = patch.output_of("u_control.request_meter[0]")
    write_n = patch.output_of("u_control.request_write")
    port_n = patch.output_of("u_control.request_port")
    data_1_n = patch.output_of("u_control.request_data[1]")
    control = patch.register("u_control.request_control")
    rdata = patch.register("u_control.cfg_rdata[1]")
    registers = [patch.register("u_wire_bytes.bytes[%d]" % bit) for bit in range(BYTES_BITS)]

    if patch.plain[patch.input_of(patch.register("u_control.request_data[1]"))] != patch.plain["cfg_wdata[1]"]:
        sys.exit("FAIL u_control.request_data[1] does not store cfg_wdata[1] as it is")
    reset = patch.a1.simulate(base.stimulus(patch.a1, SEEDS[0], {"port/rst_n": 0}))
    if base.level(reset, patch.a1.sinks()[PACKETS_FLOP][0]) != 0:
        sys.exit("FAIL the A2 RTL stores the packets bit inverted")

    # The register issue, as A1 found it: the CONTROL gate's enable with a
    # write to CONTROL, address bit 0 clear and no reset
    enable = patch.cells[patch.instance("u_control.u_control_gate.u_cell")][1]["ENA"]
    issue = patch.values({"u_control.request_control/QN": 0, "u_control.request_write/QN": 0,
                          "u_control.request_meter[0]/QN": MASK, "port/rst_n": MASK})[enable]
    plain = patch.plain
    write = (~plain[write_n]) & MASK
    length = ~plain[control_n] & ~plain[meter_0_n] & MASK

    # A1's LENGTH write and read select, found by their values
    length_write = patch.existing(issue & write & length, "the LENGTH write")
    read_n = patch.existing(~(issue & ~write & length & plain[port_n]) & MASK, "the LENGTH read select")

    # The spare flop holds the bit with its output inverted, as A1's does.
    # The clamp's gates take their spares first, then the read-back's, since
    # the flop's own write path has the most slack.
    flop = "eco_a2_packets"
    near_bytes = registers[:: 4] + [registers[6]]
    follower = base.free_clock_link(patch, near_bytes + [control])
    chain_in = patch.cells[follower][1]["SI"]
    patch.gate("packets", "SDFHx1", {"D": "eco_a2_packets_data", "SE": patch.cells[follower][1]["SE"],
                                     "SI": chain_in}, near=near_bytes + [control])
    patch.move(follower, "SI", chain_in, flop)
    patch.renamed[patch.gates[-1][1]] = PACKETS_FLOP
    report.append("packets flop %s joins the chain ahead of %s" % (patch.gates[-1][1], patch.layout_name(follower)))

    clamp(patch, registers, flop, report)

    # Read-back on bit 1, as A1's on bit 0
    last = patch.driver.get(patch.input_of(rdata))
    if last is not None and patch.cells[last][0].startswith("INV"):
        mux_out = patch.cells[last][1]["A"]
        read_bit_n = patch.gate("packets_read_n", "OR2x2", {"A": read_n, "B": flop}, near=[last, last])
        rdata_bit = patch.gate("read_data_1", "NAND2x1", {"A": mux_out, "B": read_bit_n}, near=[last, last])
        patch.tie(last, "A", mux_out, "low")
    else:
        read_bit = patch.gate("packets_read", "NOR2x1", {"A": read_n, "B": flop}, near=[rdata, rdata])
        rdata_bit = patch.gate("read_data_1", "OR2x2", {"A": patch.input_of(rdata), "B": read_bit}, near=[rdata])
    patch.move(rdata, "D", patch.input_of(rdata), rdata_bit)

    # Next value: reset ? 0 : write ? wdata[1] : packets
    keep_n = patch.gate("packets_hold_n", "OR2x2", {"A": length_write, "B": flop}, near=[control], fast=False)
    load_n = patch.gate("packets_load_n", "NAND2x1", {"A": length_write, "B": patch.inverse(data_1_n)},
                        near=[control], fast=False)
    next_bit = patch.gate("packets_next", "NAND2x1", {"A": load_n, "B": keep_n}, near=[control], fast=False)
    patch.gate("packets_data", "AND2x2", {"A": next_bit, "B": base.reset_net(patch)}, near=[control], fast=False)


def complement(patch, net):
    """Nets that are the given one's complement in every seed, the earliest first."""
    if not hasattr(patch, "seeds"):
        patch.seeds = [patch.netlist.simulate(stimulus(patch.netlist, seed)) for seed in SEEDS]
    found = [other for other, value in patch.plain.items()
             if value == patch.plain[net] ^ MASK and not other.startswith(("spare_", "eco_"))
             and all(values.get(other) == values[net] ^ MASK for values in patch.seeds)]
    return sorted(found, key=lambda other: (patch.depth(other), other))


def clamp(patch, registers, flop_n, report):
    """Every bit of the P2 bytes register clears in packet mode, then bit 6 sets.

    The clamp's condition reaches the register's bits through a few nets,
    each of which clears a set of bits when its loads inside the register's
    cone read one level. The fewest such nets that clear every bit are
    taken, and packet mode joins each at those loads, so that nothing
    changes while the bit is 0: an AND2 where the loads must read 0, and an
    OR2 with the bit, or a NAND2 of the net's complement, where they must
    read 1. A complement that is formed from the net itself keeps its own
    input. These gates lie on the sign's late path and take SLVT spares
    where near; the hold path from the flop, which can change on the edge
    at which the gated P2 leaf loads, is timed at the fast corner.
    """
    inputs = [patch.input_of(register) for register in registers]
    cone = set()
    for net in inputs:
        cone |= patch.cone(net)
    order = [net for net in patch.netlist.order if net in cone]
    targets = {base.register_name(register) + "/D" for register in registers}

    def cleared(forced):
        """Bits that read 0 in every vector of every seed with the given load pins forced."""
        complement(patch, inputs[0])
        bits = set(range(len(registers)))
        for plain in patch.seeds:
            bits &= cleared_in(forced, plain)
        return bits

    def cleared_in(forced, plain):
        values = {}
        for net in order:
            name, expression = patch.netlist.gates[net]
            scope = {}
            for pin, source in patch.cells[name][1].items():
                if pin in OUTPUT_PINS:
                    continue
                if (name, pin) in forced:
                    scope[pin] = forced[(name, pin)]
                else:
                    scope[pin] = MASK if source == "1'b1" else 0 if source == "1'b0" else \
                        values.get(source, plain.get(source, 0))
            values[net] = (MASK if expression == "1" else 0 if expression == "0"
                           else eval(expression, {}, scope)) & MASK
        bits = set()
        for bit, (register, net) in enumerate(zip(registers, inputs)):
            level = forced.get((register, "D"), values.get(net, plain.get(net)))
            if level == 0:
                bits.add(bit)
        return bits

    memo = {}

    def endpoints(net):
        if net not in memo:
            memo[net] = frozenset()
            found = set()
            for name, pin in patch.loads.get(net, []):
                master, pins = patch.cells[name]
                if base.is_state(master) or master not in patch.functions:
                    found.add(base.register_name(name) + "/" + pin)
                    continue
                for output in patch.functions[master]:
                    if pins.get(output):
                        found |= endpoints(pins[output])
            memo[net] = frozenset(found)
        return memo[net]

    def own_loads(net, keep):
        """Loads of the net inside the register's cone, but those that form a kept net."""
        found = []
        for name, pin in patch.functional_loads(net):
            if name in registers and pin == "D":
                found.append((name, pin))
                continue
            if net in inputs or base.is_state(patch.cells[name][0]):
                continue
            outputs = [output for output_pin, output in patch.cells[name][1].items() if output_pin in OUTPUT_PINS]
            if any(output in keep for output in outputs):
                continue
            if any(endpoints(output) and endpoints(output) <= targets for output in outputs):
                found.append((name, pin))
        return found

    # Candidates and their loads: a net that must read 0 takes an AND2 with
    # the flop's inverted output, and one that must read 1 an OR2 with the
    # bit, or a NAND2 of its complement where one exists
    options = []
    for net in order:
        for level in (0, MASK):
            if patch.plain[net] == level:
                continue
            ways = [("AND2x2", None, set())] if not level else [("OR2x2", None, set())]
            if level:
                for source in complement(patch, net)[:1]:
                    keep = patch.cone(source) | {source} if net in patch.cone(source) else set()
                    ways.append(("NAND2x1", source, keep))
            for kind, source, keep in ways:
                loads = own_loads(net, keep)
                if loads:
                    options.append((net, level, kind, source, loads))

    # Each round takes the option that clears most of the bits left, given
    # those taken, then the one whose net arrives earliest, since its gate
    # then lies off the clamp's late path, then the fewest loads
    chosen = []
    together = {}
    done = set()
    while len(done) < len(registers):
        scored = []
        for option in options:
            net, level, kind, source, loads = option
            if option in chosen:
                continue
            bits = cleared({**together, **{load: level for load in loads}})
            if bits > done:
                scored.append((len(bits - done), -patch.depth(net), -len(loads), option, bits))
        if not scored:
            sys.exit("FAIL no net clears bits %s of the P2 bytes register"
                     % sorted(set(range(len(registers))) - done))
        gain, depth, count, option, bits = max(scored, key=lambda item: item[:3])
        chosen.append(option)
        together.update({load: option[1] for load in option[4]})
        report.append("clamp net %-10s %s by %s, clears bits %s, %d loads moved"
                      % (option[0], "keep" if option[1] == 0 else "clear", option[2],
                         ",".join(map(str, sorted(bits - done))), len(option[4])))
        done = bits

    packets = None
    for index, (net, level, kind, source, loads) in enumerate(chosen):
        near = [name for name, pin in loads]
        if kind == "AND2x2":
            joined = patch.gate("clamp_keep_%d" % index, kind, {"A": net, "B": flop_n}, near=near)
        elif kind == "NAND2x1":
            joined = patch.gate("clamp_clear_%d" % index, kind, {"A": source, "B": flop_n}, near=near)
        else:
            if packets is None:
                packets = patch.gate("packets_bit", "INVx2", {"A": flop_n}, near=registers, rvt_only=True)
            joined = patch.gate("clamp_clear_%d" % index, kind, {"A": net, "B": packets}, near=near)
        for name, pin in loads:
            patch.move(name, pin, net, joined)

    # Bit 6 of the cost. Where an AND2 drives it, two NAND2 gates take its
    # place, (a & b) | packets, and the AND2 is left without a load. The
    # last of them takes the spare nearest the register.
    six = registers[PACKET_COST.bit_length() - 1]
    old = patch.input_of(six)
    driver = patch.driver.get(old)
    if driver is not None and patch.cells[driver][0].startswith("AND2") and patch.loads[old] == [(six, "D")]:
        pins = patch.cells[driver][1]
        cost = patch.gate("packet_cost", "NAND2x1", {"A": "eco_a2_packet_cost_n", "B": flop_n}, near=[six, six])
        patch.gate("packet_cost_n", "NAND2x1", {"A": ungated(patch, pins["A"]), "B": ungated(patch, pins["B"])},
                   near=[driver, six])
    else:
        if packets is None:
            packets = patch.gate("packets_bit", "INVx2", {"A": flop_n}, near=registers, rvt_only=True)
        cost = patch.gate("packet_cost", "AO22x1", {"A1": old, "A2": old, "B1": packets, "B2": packets}, near=[six])
    patch.move(six, "D", old, cost)

    failed = patch.disagree({base.register_name(register) for register in registers})
    if failed:
        sys.exit("FAIL clamp: %s" % failed[0])


def ungated(patch, net):
    """The net, or its value before the clamp where an inverter of the clamp's
    condition now reads the joined net, so that bit 6 keeps the clamp's gate
    off its path."""
    driver = patch.driver.get(net)
    if driver is None or not patch.cells[driver][0].startswith("INV"):
        return net
    for instance, pin, new in patch.moves:
        if instance == driver and pin == "A":
            return patch.gate("clamp_condition_n", "INVx2", {"A": patch.cells[driver][1]["A"]}, near=[driver])
    return net


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    if len(sys.argv) != 7:
        sys.exit(__doc__)
    netlist_path, def_path, a2_path, liberty_dir, tcl_path, report_path = sys.argv[1:]
    functions = base.read_functions(liberty_dir)
    cells = base.read_netlist(netlist_path)
    places = base.read_places(def_path)

    # A1's LENGTH flop takes its register's name, so that both netlists
    # draw the same state for it
    a1_flop = length_flop_of_a1(cells)
    cells[LENGTH_FLOP] = cells.pop(a1_flop)
    places[LENGTH_FLOP] = places[a1_flop]
    a1 = base.Netlist(cells, functions)
    a2 = base.Netlist(base.read_netlist(a2_path), functions)
    if LENGTH_FLOP not in a2.sinks() or PACKETS_FLOP not in a2.sinks():
        sys.exit("FAIL the A2 netlist lacks %s or %s" % (LENGTH_FLOP, PACKETS_FLOP))
    patch = PatchA2(cells, places, a1, a2, functions, {a1_flop: LENGTH_FLOP})
    report = []
    packet_mode(patch, report)
    patch.tie_highs()

    failures = base.proof(patch, a2, "A2 RTL")
    flop = [spare for label, spare, kind, inputs, net, distance in patch.gates if label == "a2_packets"][0]
    if not patch.on_free_clock(flop):
        failures.append("the packets flop %s is not on a leaf of clk" % flop)
    for failure in failures:
        print("FAIL " + failure)
    if failures:
        sys.exit("PATCH FAIL: %d register, memory or clock gate inputs differ" % len(failures))
    base.write_tcl(patch, tcl_path, "eco/partition_patch_a2.py", netlist_path, patch.layout_name)

    with open(report_path, "w") as out:
        flavours = collections.Counter((kind, cells[spare][0].rsplit("_", 1)[-1])
                                       for label, spare, kind, inputs, net, distance in patch.gates)
        out.write("spare cells used: %d (%s)\n" % (len(patch.gates), ", ".join(
            "%s %s %d" % (kind, {"R": "RVT", "SL": "SLVT", "L": "LVT"}.get(vt, vt), count)
            for (kind, vt), count in sorted(flavours.items()))))
        out.write("pins reconnected: %d, of which tied: %d\n"
                  % (len(patch.moves), sum(1 for move in patch.moves if move[2].startswith("tie_"))))
        for line in report:
            out.write(line + "\n")
        for label, spare, kind, inputs, net, distance in patch.gates:
            out.write("%-24s %-8s %-24s %-5s %5.1f um from its logic\n"
                      % (label, kind, spare, cells[spare][0].rsplit("_", 1)[-1], distance))
        out.write("PATCH PASS: %d seeds of %d vectors agree with the A2 RTL at %d register, memory and clock gate inputs\n"
                  % (len(SEEDS), WIDTH, len(a2.sinks())))
    print(open(report_path).read(), end="")


if __name__ == "__main__":
    main()
