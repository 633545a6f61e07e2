#!/usr/bin/env python3
"""Map-out change in spare cells

Builds the bank map-out of release 1.4 from the spare cells of release 1.3's
routed top. The gates are written here by hand, in spare types only, on nets
of the released netlist that are found by their function: each function is
computed from register and port values over biased random patterns and
matched against every released net. The changed netlist is then simulated
and every register's next state is proved equal to the synthesized netlist
of the changed RTL with an SMT solver. Each gate and register is bound to a
free spare of its type in the nearest cluster that has one.

Outputs: the database edit script, the list of used spares, the list of
changed nets and a report.
"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import eco_patch as ep  # noqa: E402

CORES = 4
BANKS = 4

SPARE_MASTERS = {
    "inv": "INVx2_ASAP7_75t_L",
    "buf": "BUFx2_ASAP7_75t_L",
    "nand2": "NAND2x1_ASAP7_75t_L",
    "nor2": "NOR2x1_ASAP7_75t_L",
    "aoi21": "AOI21x1_ASAP7_75t_L",
    "oai21": "OAI21x1_ASAP7_75t_L",
    "aoi22": "AOI22x1_ASAP7_75t_L",
    "oai22": "OAI22x1_ASAP7_75t_L",
    "xor2": "XOR2x2_ASAP7_75t_L",
    "xnor2": "XNOR2x2_ASAP7_75t_L",
    "ao22": "AO22x2_ASAP7_75t_L",
    "sdfh": "SDFHx1_ASAP7_75t_R",
}
OUTPUT_PIN = {"sdfh": "QN"}
INPUT_PINS = {
    "inv": ["A"], "buf": ["A"], "nand2": ["A", "B"], "nor2": ["A", "B"],
    "aoi21": ["A1", "A2", "B"], "oai21": ["A1", "A2", "B"],
    "aoi22": ["A1", "A2", "B1", "B2"], "oai22": ["A1", "A2", "B1", "B2"],
    "xor2": ["A", "B"], "xnor2": ["A", "B"], "ao22": ["A1", "A2", "B1", "B2"],
    "sdfh": ["D"],
}
CLOCK_NET = {"clk": "clk", "ring_clk": "ring_clk"}


def log(message):
    print(f"eco_mapout: {message}", flush=True)


# Functions of the released design, from register and port values

class Functions:
    def __init__(self, model):
        self.model = model
        self.mask = ep.MASK

    def reg(self, name):
        return self.model.source("reg:" + name)

    def port(self, name):
        return self.model.source("port:" + name)

    def inv(self, value):
        return ~value & self.mask

    def head_free(self, core):
        """Head of the insert buffer free after the edge: popped or empty"""
        granted = 0
        for bank in range(BANKS):
            last = [self.reg(f"u_insert_crossbar.last[{2 * bank + bit}]") for bit in range(2)]
            request = [self.reg(f"g_insert[{c}].u_buffer.head_request[{bank}]") for c in range(CORES)]
            for value in range(4):
                when = self.mask
                for bit in range(2):
                    when &= last[bit] if (value >> bit) & 1 else self.inv(last[bit])
                # Round robin: the first requester after the last granted core
                blocked = 0
                for offset in range(1, CORES + 1):
                    candidate = (value + offset) % CORES
                    if candidate == core:
                        granted |= when & request[core] & self.inv(blocked)
                        break
                    blocked |= request[candidate]
        valid = self.reg(f"g_insert[{core}].u_buffer.head_valid")
        wait = [self.reg(f"g_insert[{core}].u_buffer.head_wait[{bit}]") for bit in range(2)]
        timeout = valid & wait[0] & wait[1] & self.inv(granted)
        return granted | timeout | self.inv(valid)

    def main_reset(self):
        return self.reg("u_main_reset.held") | self.port("test_mode")

    def config_reset(self):
        return self.reg("u_ring_reset_main.held") | self.port("test_mode")

    def ring_reset(self):
        return self.reg("u_ring_reset.held") | self.port("test_mode")

    def ring_main_reset(self):
        return self.reg("u_main_reset_ring.held") | self.port("test_mode")

    def config_change(self):
        return self.reg("u_config.u_toggle_sync.q") ^ self.reg("u_config.toggle_seen")

    def packet(self, byte, bit):
        return self.reg(f"u_ring.packet[{8 * byte + bit}]")

    def ring_state(self, value):
        state = [self.reg(f"u_ring.state[{bit}]") for bit in range(2)]
        result = self.mask
        for bit in range(2):
            result &= state[bit] if (value >> bit) & 1 else self.inv(state[bit])
        return result

    def address_is(self, value):
        result = self.mask
        for bit in range(7):
            field = self.packet(1, bit)
            result &= field if (value >> bit) & 1 else self.inv(field)
        return result

    def ring_write_now(self):
        accept = self.port("ring_in_valid") & self.reg("u_ring.ready_q") & self.ring_reset()
        first = self.port("ring_in_first")
        header = self.mask
        for bit in range(8):
            header &= self.inv(self.packet(0, bit))
        count = self.reg("u_ring.byte_count[0]") & self.reg("u_ring.byte_count[1]")
        return (self.ring_state(0) & accept & self.inv(first) & self.reg("u_ring.in_packet") & count & header
                & self.packet(1, 7))

    def ring_read(self, address):
        """Edge on which a register read takes the value of the given address"""
        for_us = self.mask
        for bit in range(8):
            for_us &= self.inv(self.packet(0, bit))
        return self.ring_state(1) & for_us & self.inv(self.packet(1, 7)) & self.address_is(address)


# Released nets by function

class Finder:
    def __init__(self, netlist, model, exclude):
        self.exclude = exclude
        self.netlist = netlist
        self.model = model
        self.index = defaultdict(list)
        for net, value in model.value.items():
            if net in exclude or net not in netlist.driver or net.startswith("1'b"):
                continue
            self.index[value].append(net)

    def find(self, value, what):
        """Nets of the value, then of its complement"""
        positive = sorted(self.index.get(value, []), key=self.rank)
        negative = sorted(self.index.get(~value & ep.MASK, []), key=self.rank)
        if not ep.informative(value):
            raise SystemExit(f"eco_mapout: the patterns don't tell '{what}' apart from a constant")
        return positive, negative

    def rank(self, net):
        # Prefer a net driven by a buffer or inverter, which a new load slows
        # least, then by a logic cell, a flop and last a port; then few loads
        driver = self.netlist.driver.get(net, ("", ""))[0]
        if driver == "port":
            kind = 3
        else:
            master = self.netlist.instances.get(driver, ("", {}))[0]
            kind = 0 if master.startswith(("BUF", "INV")) else 2 if master.startswith(("SDF", "DFF")) else 1
        return (kind, len(self.netlist.loads.get(net, [])), net)

    def one(self, value, what, polarity=True):
        positive, negative = self.find(value, what)
        nets = positive if polarity else negative
        if not nets:
            return None
        return nets[0]


# The change

class Change:
    def __init__(self):
        self.gates = []
        self.by_name = {}
        self.rewires = []

    group = "other"

    def gate(self, name, kind, function, **pins):
        if name in self.by_name:
            raise ValueError(f"gate {name} twice")
        gate = {"name": name, "kind": kind, "function": function, "pins": pins, "clock": None, "register": None,
                "group": self.group}
        self.gates.append(gate)
        self.by_name[name] = gate
        return ("gate", name)

    def imux(self, name, function, select, select_n, low, high):
        """Inverting 2-input multiplexer, !(select ? high : low), as AOI22 or OAI22"""
        result = self.gate(name, "aoi22", function, A1=select_n, A2=low, B1=select, B2=high)
        self.by_name[name]["alternatives"] = [
            ("aoi22", {"A1": select_n, "A2": low, "B1": select, "B2": high}),
            ("oai22", {"A1": select, "A2": low, "B1": select_n, "B2": high}),
        ]
        return result

    def flop(self, name, clock, register, function, data):
        gate = self.gate(name, "sdfh", f"{register}, {function}", D=data)
        gate = self.by_name[name]
        gate["clock"] = clock
        gate["register"] = register
        return ("gate", name)

    def rewire(self, instance, pin, signal):
        self.rewires.append((instance, pin, signal))


def biased_model(old, cells, forced):
    """A model in which half the patterns meet the given register and port values"""
    import random
    generator = random.Random(len(forced))
    half = generator.getrandbits(ep.WIDTH)
    sources = {}
    for key, bit in forced.items():
        other = generator.getrandbits(ep.WIDTH)
        sources[key] = (other & ~half & ep.MASK) | (half if bit else 0)
    return ep.Model(old, cells, sources)


def ring_conditions(state, write, address, receive):
    forced = {f"reg:u_ring.packet[{bit}]": 0 for bit in range(8)}
    forced.update({f"reg:u_ring.packet[{8 + bit}]": (address >> bit) & 1 for bit in range(7)
                   if bit >= 2 or receive})
    forced["reg:u_ring.packet[15]"] = write
    forced["reg:u_ring.state[0]"] = state & 1
    forced["reg:u_ring.state[1]"] = state >> 1
    if receive:
        forced.update({"reg:u_ring.ready_q": 1, "reg:u_ring.in_packet": 1, "reg:u_ring.byte_count[0]": 1,
                       "reg:u_ring.byte_count[1]": 1, "port:ring_in_valid": 1, "port:ring_in_first": 0})
    return forced


def old_model_inputs(netlist, instance):
    master, pins = netlist.instances[instance]
    return {pin: net for pin, net in pins.items() if pin not in ("Y", "QN", "Q", "CON", "SN")}


def build(change, functions, finder, old, need, cells):
    F = functions
    finders = {}

    def ring_finder(key, forced):
        if key not in finders:
            model = biased_model(old, cells, forced)
            finders[key] = (Finder(old, model, finder.exclude), Functions(model))
        return finders[key]

    def released(value, what, polarity=True, using=None):
        net = (using or finder).one(value, what, polarity)
        if net is None:
            return None
        need.append((what, net, polarity))
        return ("net", net)

    def register_pin(register, pin):
        for name, (master, pins) in old.instances.items():
            if ep.register_base(name) == register:
                return name, pins[pin]
        raise SystemExit(f"eco_mapout: no register {register} in the released netlist")

    def both(value, what, prefix, using=None):
        """Both polarities of a function, an inverter where the release has only one"""
        positive = released(value, what, True, using)
        negative = released(value, "not " + what, False, using)
        if positive is None and negative is None:
            raise SystemExit(f"eco_mapout: no released net carries '{what}'")
        if positive is None:
            positive = change.gate(prefix + "_inv", "inv", what, A=negative)
        if negative is None:
            negative = change.gate(prefix + "_n", "inv", "not " + what, A=positive)
        return positive, negative

    # Ring domain: CONTROL bits 11:8
    change.group = "ring"
    write_finder, W = ring_finder("write", ring_conditions(0, 1, 1, True))
    write_control = W.ring_write_now() & W.address_is(1)
    hold = released(W.ring_reset() & W.inv(write_control), "ring CONTROL held, out of reset", True, write_finder)
    if hold is None:
        raise SystemExit("eco_mapout: no released net carries the hold of the ring's CONTROL register")
    # As in the main copy, the release folds the reset into the write enable
    ring_reset_active = both(F.inv(F.ring_reset()), "ring domain in reset", "ring_reset")[0]
    load = change.gate("ring_control_write", "nor2", "ring write of CONTROL, out of reset", A=ring_reset_active, B=hold)
    ring_bits = []
    for bit in range(BANKS):
        data = released(F.port(f"ring_in_data[{bit}]"), f"ring_in_data[{bit}]")
        value = ("gate", f"ring_map_out{bit}_q")
        next_value = change.gate(f"ring_map_out{bit}_next", "ao22", f"CONTROL bit {8 + bit} next state (ring domain)",
                                 A1=load, A2=data, B1=hold, B2=value)
        register = change.flop(f"ring_map_out{bit}", "ring_clk", f"u_ring.map_out[{bit}]",
                               f"CONTROL bit {8 + bit} (ring domain)", next_value)
        change.gate(f"ring_map_out{bit}_q", "inv", f"CONTROL bit {8 + bit}, true polarity (ring domain)", A=register)
        ring_bits.append(value)

    # Ring domain: read-back in bits 11:8 and VERSION 0x0102
    # A register read is the execute state of a packet for this station that
    # doesn't write, with the address at most 3, decoded: the release carries
    # these terms but not their product
    read_finder, R = ring_finder("read", ring_conditions(1, 0, 0, False))
    executing = R.ring_state(1)
    for bit in range(8):
        executing &= R.inv(R.packet(0, bit))
    short_address = R.mask
    for bit in range(2, 7):
        short_address &= R.inv(R.packet(1, bit))

    def term(value, what):
        net = released(value, what, True, read_finder)
        if net is None:
            raise SystemExit(f"eco_mapout: no released net carries '{what}'")
        return net

    executing = term(executing, "ring executes a packet for this station")
    short_address = term(short_address, "ring address below 4")
    reading = term(R.inv(R.packet(1, 7)), "ring packet reads")
    address = [R.packet(1, bit) for bit in range(2)]
    decoded = {value: term((address[0] if value & 1 else R.inv(address[0])) & R.inv(address[1]), f"ring address {value} of 0 to 3")
               for value in (0, 1)}
    register_read_n = change.gate("ring_read_n", "nand2", "ring register read, inverted", A=executing, B=short_address)
    read = {}
    for value in (0, 1):
        address_n = change.gate(f"ring_read{value}_address_n", "nand2", f"ring read of address {value}, inverted",
                                A=reading, B=decoded[value])
        read[value] = change.gate(f"ring_read{value}", "nor2", f"ring read of address {value}",
                                  A=register_read_n, B=address_n)
    for bit in range(BANKS):
        name, old_next = register_pin(f"u_ring.packet[{24 + bit}]", "D")
        term = change.gate(f"ring_readback{bit}_n", "aoi21", f"CONTROL bit {8 + bit} read back, inverted",
                           A1=read[1], A2=ring_bits[bit], B=("net", old_next))
        new_next = change.gate(f"ring_readback{bit}", "inv", f"CONTROL bit {8 + bit} read back", A=term)
        change.rewire(name, "D", new_next)
    read_version = read[0]
    read_version_n = change.gate("ring_read0_n", "inv", "ring read of address 0, inverted", A=read_version)
    name, old_next = register_pin("u_ring.packet[16]", "D")
    old_inverted = change.gate("version_bit0_old_n", "inv", "VERSION bit 0 response, released, inverted", A=("net", old_next))
    change.rewire(name, "D", change.gate("version_bit0", "nor2", "VERSION bit 0 response, cleared", A=old_inverted, B=read_version))
    name, old_next = register_pin("u_ring.packet[17]", "D")
    old_inverted = change.gate("version_bit1_old_n", "inv", "VERSION bit 1 response, released, inverted", A=("net", old_next))
    change.rewire(name, "D", change.gate("version_bit1", "nand2", "VERSION bit 1 response, set", A=old_inverted, B=read_version_n))

    # Main domain copy, taken with the configuration toggle
    change.group = "config"
    config_reset = F.config_reset()
    config_change = F.config_change()
    take = released(config_reset & config_change, "configuration taken, out of reset")
    keep = released(config_reset & F.inv(config_change), "configuration kept, out of reset")
    if keep is None:
        raise SystemExit("eco_mapout: no released net carries the hold of the main configuration copy")
    if take is None:
        # The release folds the reset into the enable: take it out of reset by the hold's complement
        reset_active = both(F.inv(config_reset), "configuration copy in reset", "config_reset")[0]
        take = change.gate("config_take", "nor2", "configuration taken, out of reset", A=reset_active, B=keep)
    map_out = []
    map_out_n = []
    for bit in range(BANKS):
        value = ("gate", f"map_out{bit}_q")
        next_value = change.gate(f"map_out{bit}_next", "ao22", f"map-out bit {bit} next state (main domain)",
                                 A1=take, A2=ring_bits[bit], B1=keep, B2=value)
        register = change.flop(f"map_out{bit}", "clk", f"u_config.map_out[{bit}]", f"map-out of bank {bit} (main domain)", next_value)
        map_out.append(change.gate(f"map_out{bit}_q", "inv", f"map-out of bank {bit}, true polarity", A=register))
        # The bits reach every core: a buffer of the flop's weak output drives them
        map_out_n.append(change.gate(f"map_out{bit}_n", "buf", f"map-out of bank {bit}, inverted, to the cores", A=register))

    # Main reset: every net that carries it
    main_reset_nets = set(finder.find(F.main_reset(), "main reset")[0])

    # Each core's insert port
    for core in range(CORES):
        prefix = f"core{core}"
        change.group = f"core{core}_pins"
        address = []
        address_n = []
        # The address pins' buffer trees feed the request flops, so each bit
        # is tapped once, at its input buffer, and copied by two inverters
        for bit in range(2):
            tapped = released(F.port(f"core{core}_insert_addr[{bit}]"), f"core{core}_insert_addr[{bit}]")
            if tapped is None:
                raise SystemExit(f"eco_mapout: no released net carries core{core}_insert_addr[{bit}]")
            negative = change.gate(f"{prefix}_addr{bit}_n", "inv", f"core {core}: address bit {bit}, inverted", A=tapped)
            positive = change.gate(f"{prefix}_addr{bit}", "inv", f"core {core}: address bit {bit}", A=negative)
            address.append(positive)
            address_n.append(negative)

        # The bank of the insert at the pins is mapped out: two stages of
        # inverting multiplexers, the fastest form on the pins' paths, from a
        # local copy of the bits. The second stage gives the complement.
        change.group = f"core{core}_pins"
        map_out_local = [change.gate(f"{prefix}_map_out{bit}_n", "inv", f"core {core}: map-out of bank {bit}, inverted",
                                     A=map_out[bit]) for bit in range(BANKS)]
        for gate in map_out_local:
            change.by_name[gate[1]]["late"] = True
        low = change.imux(f"{prefix}_drop_low", f"core {core}: map-out of bank 0 or 1 by the address",
                          address[0], address_n[0], map_out_local[0], map_out_local[1])
        high = change.imux(f"{prefix}_drop_high", f"core {core}: map-out of bank 2 or 3 by the address",
                           address[0], address_n[0], map_out_local[2], map_out_local[3])
        drop_n = change.imux(f"{prefix}_drop_n", f"core {core}: the insert's bank is not mapped out",
                             address[1], address_n[1], low, high)

        # Tail flag, loaded with the tail's data
        head_free = F.head_free(core)
        tail_valid = F.reg(f"g_insert[{core}].u_buffer.tail_valid")
        load_tail = ~(head_free ^ tail_valid) & ep.MASK
        tail_load, tail_load_n = both(load_tail, f"core {core} tail loads", f"{prefix}_tail_load")
        tail_flag_n = ("gate", f"{prefix}_tail_drop")
        tail_next = change.imux(f"{prefix}_tail_drop_next", f"core {core}: tail flag next state",
                                tail_load, tail_load_n, tail_flag_n, drop_n)
        tail_next = change.gate(f"{prefix}_tail_drop_hold", "buf", f"core {core}: hold delay of the tail flag", A=tail_next)
        change.flop(f"{prefix}_tail_drop", "clk", f"g_insert[{core}].u_buffer.g_drop.tail_drop",
                    f"core {core}: tail entry's bank mapped out", tail_next)
        tail_flag_n = change.gate(f"{prefix}_tail_drop_n", "buf", f"core {core}: tail flag, inverted, to the requests",
                                  A=tail_flag_n)
        change.by_name[tail_flag_n[1]]["late"] = True

        # A head is live while it requests a bank: a dropped one has no request
        change.group = f"core{core}_live"
        valid, valid_n = both(tail_valid, f"core {core} tail valid", f"{prefix}_tail_valid")
        head_register, head_valid_n = register_pin(f"g_insert[{core}].u_buffer.head_valid", "QN")
        # Take the requests from their buffered copies, which drive the
        # crossbar, rather than load the flops' outputs
        request = []
        for key in range(BANKS):
            net = released(F.reg(f"g_insert[{core}].u_buffer.head_request[{key}]"), f"core {core} head request {key}")
            if net is None:
                raise SystemExit(f"eco_mapout: no released net carries core {core}'s head request {key}")
            request.append(net)
        low_n = change.gate(f"{prefix}_request_low_n", "nor2", f"core {core}: head requests neither bank 0 nor 1",
                            A=request[0], B=request[1])
        high_n = change.gate(f"{prefix}_request_high_n", "nor2", f"core {core}: head requests neither bank 2 nor 3",
                             A=request[2], B=request[3])
        live = change.gate(f"{prefix}_head_live", "aoi21", f"core {core}: live head",
                           A1=low_n, A2=high_n, B=("net", head_valid_n))
        live_n = change.gate(f"{prefix}_head_live_n", "inv", f"core {core}: no live head", A=live)
        for instance, pin in list(old.loads.get(head_valid_n, [])):
            if instance == "port" or pin == "SI" or instance.startswith("eco_"):
                continue
            change.rewire(instance, pin, live_n)

        # The reset's complement from an inverter on the reset branch that
        # already reaches this core's request flops, so that no released net
        # takes a far load
        local_reset = None
        for key in range(BANKS):
            _, next_net = register_pin(f"g_insert[{core}].u_buffer.head_request[{key}]", "D")
            nets = [net for net in old_model_inputs(old, old.driver[next_net][0]).values() if net in main_reset_nets]
            if nets:
                local_reset = nets[0]
                break
        if local_reset is None:
            raise SystemExit(f"eco_mapout: no reset branch reaches core {core}'s request flops")
        need.append((f"core {core} main reset branch", local_reset, True))
        reset_active = change.gate(f"{prefix}_reset", "inv", f"core {core}: main domain in reset", A=("net", local_reset))

        # Drop a new head of a mapped-out key: its request is cleared through
        # the reset input of the request flop's last gate, which keeps the
        # pins' paths as they are
        free = released(head_free, f"core {core} head free")
        if free is None:
            free = change.gate(f"{prefix}_head_free", "inv", f"core {core} head free",
                               A=released(F.inv(head_free), f"core {core} head not free"))

        # The head's free and the tail's valid select the buffer's data, so
        # the requests take them through local copies, one load each
        free = change.gate(f"{prefix}_head_free_copy", "buf", f"core {core}: head free, to the requests", A=free)
        valid, valid_n = (change.gate(f"{prefix}_tail_valid_copy", "inv", f"core {core}: tail valid, to the requests", A=valid_n),
                          change.gate(f"{prefix}_tail_valid_n_copy", "inv", f"core {core}: tail not valid, to the requests", A=valid))
        for key in range(BANKS):
            change.group = f"core{core}_key{key}"
            name, old_next = register_pin(f"g_insert[{core}].u_buffer.head_request[{key}]", "D")
            dropped = change.imux(f"{prefix}_key{key}_dropped", f"core {core}: new head of key {key} would be dropped",
                                  valid, valid_n, map_out_n[key], tail_flag_n)
            last_gate = old.driver[old_next][0]
            reset_pins = [pin for pin, net in old_model_inputs(old, last_gate).items() if net in main_reset_nets]
            if reset_pins:
                reset = change.gate(f"{prefix}_key{key}_reset", "aoi21", f"core {core}: request {key} reset or dropped, inverted",
                                    A1=free, A2=dropped, B=reset_active)
                for pin in reset_pins:
                    change.rewire(last_gate, pin, reset)
            elif old.instances[last_gate][0].startswith("AOI21"):
                # An and-or-invert last gate takes the drop into its or term,
                # which keeps the pins' path through its and term as it is
                term = ("net", old.instances[last_gate][1]["B"])
                kept = change.gate(f"{prefix}_key{key}_kept", "nand2", f"core {core}: request {key} not dropped",
                                   A=free, B=dropped)
                term_n = change.gate(f"{prefix}_key{key}_term_n", "inv", f"core {core}: or term of request {key}, inverted",
                                     A=term)
                change.rewire(last_gate, "B", change.gate(f"{prefix}_key{key}_term", "nand2",
                                                          f"core {core}: or term of request {key} or dropped",
                                                          A=term_n, B=kept))
            else:
                old_inverted = change.gate(f"{prefix}_key{key}_request_n", "inv", f"core {core}: released request {key}, inverted",
                                           A=("net", old_next))
                request = change.gate(f"{prefix}_key{key}_request", "aoi21", f"core {core}: request {key} unless dropped",
                                      A1=free, A2=dropped, B=old_inverted)
                change.rewire(name, "D", request)

        # Accept flag, and the in-order mark of slot 1
        change.group = f"core{core}_pins"
        # Two buffers hold the pins' short path to the accept flag
        drop = change.gate(f"{prefix}_drop", "inv", f"core {core}: the insert's bank is mapped out", A=drop_n)
        delayed = change.gate(f"{prefix}_drop_hold1", "buf", f"core {core}: hold delay of the accept flag", A=drop)
        delayed = change.gate(f"{prefix}_drop_hold2", "buf", f"core {core}: hold delay of the accept flag", A=delayed)
        accept_n = change.flop(f"{prefix}_accept_drop", "clk", f"g_core[{core}].u_reject.accept_drop",
                               f"core {core}: last insert's bank mapped out at acceptance", delayed)
        accept = change.gate(f"{prefix}_accept_drop_q", "inv", f"core {core}: accept flag, true polarity", A=accept_n)
        name, old_next = register_pin(f"g_core[{core}].u_reject.slot_in_order[1]", "D")
        _, slot_valid_next = register_pin(f"g_core[{core}].u_reject.slot_valid[1]", "D")
        mark_n = change.gate(f"{prefix}_mark_n", "aoi21", f"core {core}: slot 1 in-order mark, inverted",
                             A1=("net", slot_valid_next), A2=accept, B=("net", old_next))
        change.rewire(name, "D", change.gate(f"{prefix}_mark", "inv", f"core {core}: slot 1 in-order mark", A=mark_n))

    # Inverters that turned out unneeded are removed again
    used = set()
    for gate in change.gates:
        for signal in gate["pins"].values():
            if signal[0] == "gate":
                used.add(signal[1])
    for _, _, signal in change.rewires:
        if signal[0] == "gate":
            used.add(signal[1])
    change.gates = [gate for gate in change.gates if gate["kind"] == "sdfh" or gate["name"] in used]
    change.by_name = {gate["name"]: gate for gate in change.gates}


# Changed netlist, for simulation and proof

def changed_netlist(old, change, cells):
    """The released netlist with the change, its new registers named as in the RTL"""
    netlist = ep.Netlist.__new__(ep.Netlist)
    netlist.path = old.path + " (changed)"
    netlist.ports = dict(old.ports)
    netlist.alias = dict(old.alias)
    netlist.instances = {name: (master, dict(pins)) for name, (master, pins) in old.instances.items()}

    def net_of(signal):
        kind, name = signal
        return name if kind == "net" else f"eco_{name}"

    for gate in change.gates:
        kind = gate["kind"]
        pins = {pin: net_of(signal) for pin, signal in gate["pins"].items()}
        pins[OUTPUT_PIN.get(kind, "Y")] = f"eco_{gate['name']}"
        if kind == "sdfh":
            pins.setdefault("SE", "1'b0")
            pins.setdefault("SI", "1'b0")
            pins["CLK"] = CLOCK_NET[gate["clock"]]
            name = gate["register"] + "$_DFF_P_"
        else:
            name = "eco_" + gate["name"]
        netlist.instances[name] = (SPARE_MASTERS[kind], pins)
    for instance, pin, signal in change.rewires:
        netlist.instances[instance][1][pin] = net_of(signal)
    netlist.driver = {}
    netlist.loads = defaultdict(list)
    for port, direction in netlist.ports.items():
        if direction == "input":
            netlist.driver[port] = ("port", port)
        else:
            netlist.loads[netlist.resolve(port)].append(("port", port))
    return netlist


def prove(old_model, changed, changed_model, new, new_model, prover, forced):
    changed_registers = {ep.register_base(name): name for name in changed_model.registers
                         if changed.instances[name][0] != "shakuhachi_bank"}
    new_registers = {ep.register_base(name): name for name in new_model.registers
                     if new.instances[name][0] != "shakuhachi_bank"}
    missing = sorted(set(new_registers) - set(changed_registers))
    extra = sorted(base for base in set(changed_registers) - set(new_registers) if not base.startswith("spare_"))
    if missing or extra:
        raise SystemExit(f"eco_mapout: registers differ: missing {missing[:8]}, extra {extra[:8]}")
    differ = []
    proofs = 0
    undecided = []
    for base, name in sorted(new_registers.items()):
        changed_d = changed.instances[changed_registers[base]][1]["D"]
        new_d = new.instances[name][1]["D"]
        if changed_model.signature(changed_d) != new_model.signature(new_d):
            differ.append(base)
            continue
        if base in forced or not base_in_release(old_model, base):
            verdict = prover.equal(changed_model, changed_d, new_model, new_d)
            proofs += 1
            if verdict is None:
                undecided.append(base)
            elif not verdict:
                differ.append(base)
    return differ, undecided, proofs, len(new_registers)


def base_in_release(model, base):
    return any(ep.register_base(name) == base for name in model.registers)


# Binding to spares

def read_places(path):
    places = {}
    text = Path(path).read_text()
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        name = match.group(1).replace("\\", "")
        places[name] = (int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0)
    return places


def spare_inventory(old):
    free = defaultdict(list)
    for name, (master, pins) in old.instances.items():
        match = re.fullmatch(r"spare_(c\d+)_([a-z0-9]+)_(\d+)", name)
        if match and match.group(2) in SPARE_MASTERS:
            free[(match.group(2), master)].append((match.group(1), name))
    return free


GROUP_ORDER = ["pins", "live", "key", "config", "ring", "other"]


def bind(change, old, places, free_by_kind, clocks):
    """Each group of gates to the free spares nearest the released cells it connects"""
    groups = defaultdict(list)
    for gate in change.gates:
        groups[gate["group"]].append(gate)

    def anchors(members):
        names = {gate["name"] for gate in members}
        points = []
        for gate in members:
            for kind, name in gate["pins"].values():
                if kind == "net":
                    driver = old.driver.get(name)
                    if driver and driver[0] != "port" and driver[0] in places:
                        points.append(places[driver[0]])
        for instance, pin, (kind, name) in change.rewires:
            if kind == "gate" and name in names and instance in places:
                points.append(places[instance])
        return points

    def rank(group):
        for position, word in enumerate(GROUP_ORDER):
            if word in group:
                return (position, group)
        return (len(GROUP_ORDER), group)

    def candidates_of(gate):
        options = gate.get("alternatives") or [(gate["kind"], gate["pins"])]
        found = []
        for kind, pins in options:
            master = SPARE_MASTERS[kind]
            found += [(cluster, name, kind, pins) for cluster, name in free_by_kind[(kind, master)]
                      if kind != "sdfh" or clocks.get(name) == CLOCK_NET[gate["clock"]]]
        return found

    def distance(name, here):
        return abs(places[name][0] - here[0]) + abs(places[name][1] - here[1])

    binding = {}
    for group in sorted(groups, key=rank):
        members = groups[group]
        points = anchors(members)
        if not points:
            raise SystemExit(f"eco_mapout: group {group} connects no placed cell")
        here = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

        # Home cluster: the one that can take the most of the group, the
        # nearest among those, so that a chain of gates shares one cluster
        clusters = {}
        for gate in members:
            for cluster, name, _, _ in candidates_of(gate):
                clusters.setdefault(cluster, name)
        room = {}
        for cluster in clusters:
            taken = set()
            count = 0
            for gate in members:
                spare = [item for item in candidates_of(gate) if item[0] == cluster and item[1] not in taken]
                if spare:
                    taken.add(spare[0][1])
                    count += 1
            room[cluster] = count
        home = min(room, key=lambda cluster: (-min(room[cluster], len(members)), distance(clusters[cluster], here), cluster)) \
            if room else None

        for gate in sorted(members, key=lambda gate: gate.get("late", False)):
            candidates = candidates_of(gate)
            if not candidates:
                raise SystemExit(f"eco_mapout: no free spare {gate['kind']} for {gate['name']}")
            cluster, name, kind, pins = min(candidates, key=lambda item: (
                item[0] != home, distance(item[1], here), item[1]))
            free_by_kind[(kind, SPARE_MASTERS[kind])].remove((cluster, name))
            gate["kind"] = kind
            gate["pins"] = pins
            binding[gate["name"]] = (name, cluster)
        log(f"group {group}: {len(members)} cells near ({here[0]:.1f}, {here[1]:.1f}) in "
            + " ".join(sorted({binding[gate['name']][1] for gate in members})))
    return binding


def tcl_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="routed netlist of release 1.3's top")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of release 1.3's top")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tcl", required=True, help="database edit script to write")
    parser.add_argument("--used", required=True, help="used spare list to write")
    parser.add_argument("--nets", required=True, help="changed net list to write")
    parser.add_argument("--netlist", help="changed netlist to write, new registers by their spare names")
    parser.add_argument("--timeout-ms", type=int, default=60000)
    arguments = parser.parse_args()

    cells = ep.read_liberty(arguments.liberty)
    old = ep.Netlist(arguments.old, cells)
    new = ep.Netlist(arguments.new, cells)
    sources = {}
    old_model = ep.Model(old, cells, sources)
    new_model = ep.Model(new, cells, sources)
    log(f"released netlist {len(old.instances)} instances, new netlist {len(new.instances)}, {ep.WIDTH} patterns")

    spare_nets = set()
    for name, (master, pins) in old.instances.items():
        if name.startswith("spare_"):
            spare_nets.update(pins.values())
    finder = Finder(old, old_model, spare_nets)
    functions = Functions(old_model)
    change = Change()
    need = []
    build(change, functions, finder, old, need, cells)
    kinds = defaultdict(int)
    for gate in change.gates:
        kinds[gate["kind"]] += 1
    log(f"{len(change.gates)} cells: " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))
    log(f"{len(change.rewires)} released pins moved to new nets")
    for what, net, polarity in need:
        log(f"  found '{what}' on {net}{'' if polarity else ' (inverted)'}")

    # Bind to the nearest free spares
    places = read_places(arguments.def_path)
    free = spare_inventory(old)
    clocks = {name: pins.get("CLK") for name, (master, pins) in old.instances.items() if name.startswith("spare_")}
    clock_nets = {}
    for name, net in clocks.items():
        if net:
            clock_nets[name] = "ring_clk" if "ring_clk" in net else "clk"
    binding = bind(change, old, places, free, clock_nets)

    # Stitch each used spare flop into a chain of its own clock, ahead of the
    # nearest released flop of that clock: it takes that flop's scan input
    # and enable, and its output becomes that flop's scan input
    taken = set()
    for gate in change.gates:
        if gate["kind"] != "sdfh":
            continue
        instance, _ = binding[gate["name"]]
        here = places[instance]
        domain = clock_nets[instance]
        candidates = []
        for name, (master, pins) in old.instances.items():
            if not master.startswith("SDFH") or name.startswith("spare_") or name in taken:
                continue
            if ".meta" in name or "CLK" not in pins or pins.get("SI", "").startswith("spare_"):
                continue
            if ("ring_clk" in pins["CLK"]) != (domain == "ring_clk") or name not in places:
                continue
            candidates.append((abs(places[name][0] - here[0]) + abs(places[name][1] - here[1]), name))
        if not candidates:
            raise SystemExit(f"eco_mapout: no chain flop of {domain} for {instance}")
        _, after = min(candidates)
        taken.add(after)
        pins = old.instances[after][1]
        gate["pins"]["SI"] = ("net", pins["SI"])
        gate["pins"]["SE"] = ("net", pins["SE"])
        gate["stitched_before"] = after
        change.rewire(after, "SI", ("gate", gate["name"]))
        log(f"scan: {instance} stitched ahead of {after}")

    # Simulate and prove the changed netlist against the new one
    changed = changed_netlist(old, change, cells)
    changed_model = ep.Model(changed, cells, sources)
    prover = ep.Prover(arguments.timeout_ms)
    # Prove every register that the change can reach, through the moved pins
    forced = set()
    frontier = [instance for instance, _, _ in change.rewires]
    seen = set()
    while frontier:
        instance = frontier.pop()
        if instance in seen:
            continue
        seen.add(instance)
        if instance in changed_model.registers:
            forced.add(ep.register_base(instance))
            continue
        for net in changed_model.outputs.get(instance, {}).values():
            for load, _ in changed.loads.get(net, []):
                if load != "port":
                    frontier.append(load)
    log(f"{len(forced)} registers in the fan-out of the moved pins")
    differ, undecided, proofs, count = prove(old_model, changed, changed_model, new, new_model, prover, forced)
    log(f"{count} registers compared, {proofs} proofs, {len(differ)} differ, {len(undecided)} undecided")
    if differ or undecided:
        raise SystemExit(f"eco_mapout: next state differs {differ[:10]} or undecided {undecided[:10]}")

    # Database edits
    tie_nets = set()
    touched = set()
    lines = ["# Map-out change in release 1.3's spare cells; generated by scripts/eco_mapout.py, do not edit",
             "set block [ord::get_db_block]",
             "proc eco_net {block name} {",
             "  set net [$block findNet $name]",
             "  if {$net == \"NULL\"} { error \"no net $name\" }",
             "  return $net",
             "}",
             "proc eco_pin {block instance pin} {",
             "  set inst [$block findInst $instance]",
             "  if {$inst == \"NULL\"} { error \"no instance $instance\" }",
             "  set iterm [$inst findITerm $pin]",
             "  if {$iterm == \"NULL\"} { error \"no pin $instance/$pin\" }",
             "  return $iterm",
             "}",
             "proc eco_move {block instance pin net} {",
             "  set iterm [eco_pin $block $instance $pin]",
             "  $iterm disconnect",
             "  $iterm connect $net",
             "}"]

    def net_name(signal):
        kind, name = signal
        return ep.database_name(name) if kind == "net" else f"eco_{name}"

    # Used spares and their tie nets are dont_touch, which blocks the edits
    used_instances = sorted(binding[gate["name"]][0] for gate in change.gates)
    used_ties = sorted({old.instances[binding[gate["name"]][0]][1][pin] for gate in change.gates for pin in gate["pins"]})
    lines.append("foreach name {" + " ".join(used_instances) + "} {")
    lines.append("  [$block findInst $name] setDoNotTouch 0")
    lines.append("}")
    lines.append("foreach name {" + " ".join(used_ties) + "} {")
    lines.append("  [eco_net $block $name] setDoNotTouch 0")
    lines.append("}")
    new_nets = [f"eco_{gate['name']}" for gate in change.gates]
    for net in new_nets:
        lines.append(f"odb::dbNet_create $block {net}")
    lines.append("")
    for gate in change.gates:
        instance, cluster = binding[gate["name"]]
        master, pins = old.instances[instance]
        for pin, signal in gate["pins"].items():
            tie_nets.add(pins[pin])
            touched.add(net_name(signal))
            lines.append(f"eco_move $block {{{instance}}} {pin} [eco_net $block {{{net_name(signal)}}}]")
        output = OUTPUT_PIN.get(gate["kind"], "Y")
        lines.append(f"[eco_pin $block {{{instance}}} {output}] connect [eco_net $block eco_{gate['name']}]")
    for instance, pin, signal in change.rewires:
        released = old.instances[instance][1][pin]
        touched.add(ep.database_name(released))
        touched.add(net_name(signal))
        lines.append(f"eco_move $block {{{ep.database_name(instance)}}} {pin} [eco_net $block {{{net_name(signal)}}}]")
    lines.append("foreach name {" + " ".join(used_ties) + "} {")
    lines.append("  [eco_net $block $name] setDoNotTouch 1")
    lines.append("}")
    Path(arguments.tcl).write_text("\n".join(lines) + "\n")

    nets = sorted(set(new_nets) | touched | tie_nets)
    Path(arguments.nets).write_text("\n".join(nets) + "\n")

    used = ["# Spare cells used by the map-out change; generated by scripts/eco_mapout.py, do not edit",
            "# instance type cluster function"]
    for gate in sorted(change.gates, key=lambda gate: binding[gate["name"]][0]):
        instance, cluster = binding[gate["name"]]
        used.append(f"{instance} {gate['kind']} {cluster} {gate['function']}")
    Path(arguments.used).write_text("\n".join(used) + "\n")

    by_cluster = defaultdict(int)
    for instance, cluster in binding.values():
        by_cluster[cluster] += 1
    log("spares used by cluster: " + ", ".join(f"{cluster} {count}" for cluster, count in sorted(by_cluster.items())))
    log(f"{len(nets)} nets change: {len(new_nets)} new, {len(touched - set(new_nets))} released logic nets, "
        f"{len(tie_nets)} tie nets")
    for gate in change.gates:
        if gate["kind"] == "sdfh":
            log(f"  register {gate['register']} is {binding[gate['name']][0]}")


if __name__ == "__main__":
    main()
