#!/usr/bin/env python3
# Order of the drop flags over the error count's adder tree, as the reference has it
import argparse
import re
import sys

OUTPUTS = {"Y", "QN", "Q", "CON", "SN"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
FLAG = re.compile(r"^\\?g_in\[(\d+)\]\.u_qstate\.update_error\$")
COUNT = "u_regs.error_count[{}]$"
BITS = 6

# The inputs of a full adder, which it takes alike
ADDER_INPUTS = ("A", "B", "CI")


class Unmatched(Exception):
    pass


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.cells = {}
        self.driver = {}
        for master, name, body in INSTANCE.findall(text):
            pins = {pin: net.strip() for pin, net in PIN.findall(body)}
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if pin in OUTPUTS:
                    self.driver[net] = (name, pin)
        self.path = path

    def kind(self, name):
        return re.sub(r"(x\d+\w*)?_ASAP7_75t_\w+$", "", self.cells[name][0])

    def count_register(self, bit):
        found = [name for name in self.cells if COUNT.format(bit) in name]
        if len(found) != 1:
            raise Unmatched(f"{self.path}: {len(found)} registers of error_count[{bit}]")
        return found[0]

    def source(self, net):
        """The gate behind a net, through buffers and pairs of inverters: (name, pin) or a flag index."""
        while True:
            if net not in self.driver:
                raise Unmatched(f"{self.path}: net {net} has no driver")
            name, pin = self.driver[net]
            flag = FLAG.match(name)
            if flag:
                return int(flag.group(1))
            kind = self.kind(name)
            if kind.startswith("BUF"):
                net = self.cells[name][1]["A"]
                continue
            if kind == "INV":
                inner = self.cells[name][1]["A"]
                behind = self.driver.get(inner)
                if behind and self.kind(behind[0]) == "INV":
                    net = self.cells[behind[0]][1]["A"]
                    continue
            return name, pin


def leaf_pin(netlist, name, pin):
    """The input pin that the flag's own net reaches, through buffers and inverters."""
    while True:
        net = netlist.cells[name][1][pin]
        driver, _ = netlist.driver[net]
        if FLAG.match(driver):
            return name, pin
        if netlist.kind(driver).startswith(("BUF", "INV")):
            name, pin = driver, "A"
        else:
            raise Unmatched(f"{netlist.path}: no flag behind {name}/{pin}")


def through(netlist, net):
    """The flag or the adder output behind a net, through buffers and inverters, or None
    where other logic drives it."""
    while True:
        name, pin = netlist.driver[net]
        flag = FLAG.match(name)
        if flag:
            return int(flag.group(1))
        kind = netlist.kind(name)
        if kind.startswith(("BUF", "INV")):
            net = netlist.cells[name][1]["A"]
        elif kind == "FA":
            return name, pin
        else:
            return None


def adders(netlist):
    """The full adders of the error count, with what each input takes: a flag index,
    an adder output, or None."""
    found = {}
    stack = []
    for bit in range(BITS):
        register = netlist.count_register(bit)
        stack.append(netlist.cells[register][1]["D"])
    visited = set()
    while stack:
        net = stack.pop()
        if net in visited or net not in netlist.driver:
            continue
        visited.add(net)
        name, _ = netlist.driver[net]
        if FLAG.match(name) or netlist.kind(name).startswith(("DFF", "SDF")):
            continue
        if netlist.kind(name) == "FA" and name not in found:
            found[name] = {p: through(netlist, netlist.cells[name][1][p]) for p in ADDER_INPUTS}
        stack.extend(n for p, n in netlist.cells[name][1].items() if p not in OUTPUTS)
    return found


def refine(netlists, rounds=16):
    """Colour the adders of both netlists alike by their place in the tree: by what their
    inputs take and where their outputs go, refined round by round."""
    graphs = []
    for netlist in netlists:
        inputs = adders(netlist)
        users = {name: [] for name in inputs}
        for name, taken in inputs.items():
            for source in taken.values():
                if isinstance(source, tuple) and source[0] in users:
                    users[source[0]].append((source[1], name))
        graphs.append((inputs, users))
    colours = [{name: 0 for name in inputs} for inputs, _ in graphs]
    for _ in range(rounds):
        table = {}
        fresh = []
        for (inputs, users), colour in zip(graphs, colours):
            new = {}
            for name in inputs:
                taken = sorted("flag" if isinstance(source, int) else "other" if source is None
                               else f"{source[1]}:{colour[source[0]]}" for source in inputs[name].values())
                given = sorted(f"{pin}:{colour[user]}" for pin, user in users[name])
                key = (colour[name], tuple(taken), tuple(given))
                new[name] = table.setdefault(key, len(table))
            fresh.append(new)
        colours = fresh
    return graphs, colours


def pair_adders(layout, reference):
    """Pair each adder of the layout with one of the reference in the same place, and give
    each flag input of the layout the reference's flag there."""
    (ours, theirs), (our_colours, their_colours) = refine([layout, reference])
    if len(ours[0]) != len(theirs[0]):
        raise Unmatched(f"{len(ours[0])} adders against the reference's {len(theirs[0])}")
    classes = {}
    for name, colour in their_colours.items():
        classes.setdefault(colour, []).append(name)
    pairs = {}
    for name in sorted(our_colours):
        members = classes.get(our_colours[name])
        if not members:
            raise Unmatched(f"adder {name} has no place in the reference")
        pairs[name] = members.pop(0)

    # Check the pairing: every adder input must take the paired adder's output or a flag
    order = {}
    for name, partner in pairs.items():
        flags = []
        for pin in ADDER_INPUTS:
            source = ours[0][name][pin]
            if isinstance(source, int):
                flags.append(pin)
        their_flags = sorted(s for s in theirs[0][partner].values() if isinstance(s, int))
        our_sources = sorted((pairs[s[0]], s[1]) for s in ours[0][name].values() if isinstance(s, tuple))
        their_sources = sorted(s for s in theirs[0][partner].values() if isinstance(s, tuple))
        if len(flags) != len(their_flags) or our_sources != their_sources:
            raise Unmatched(f"adder {name} and the reference's {partner} take other inputs")
        for pin, flag in zip(flags, their_flags):
            order[leaf_pin(layout, name, pin)] = flag
    return order


def main():
    parser = argparse.ArgumentParser(description="Give each input pin of the layout's error count "
                                     "adder that a drop flag feeds the flag that the reference puts there.")
    parser.add_argument("layout", help="netlist of the routed layout")
    parser.add_argument("reference", help="netlist of the patched RTL's synthesis")
    parser.add_argument("output", help="Tcl list of instance, pin and flag index")
    args = parser.parse_args()

    print(f"adder_order: reading {args.layout} and {args.reference}")
    layout = Netlist(args.layout)
    reference = Netlist(args.reference)
    try:
        order = pair_adders(layout, reference)
    except Unmatched as error:
        print(f"adder_order: FAIL: {error}")
        return 1
    flags = sorted(set(order.values()))
    if flags != list(range(32)):
        print(f"adder_order: FAIL: the pins take {len(flags)} flags, not 32")
        return 1
    moved = 0
    with open(args.output, "w") as handle:
        handle.write("# Written by scripts/adder_order.py: instance, pin and drop flag of each adder input\n")
        for (name, pin), flag in sorted(order.items()):
            handle.write(f"{{{name.lstrip(chr(92))}}} {pin} {flag}\n")
            current = layout.driver[layout.cells[name][1][pin]][0]
            moved += int(FLAG.match(current).group(1)) != flag
    print(f"adder_order: {len(order)} adder inputs of 32 flags, {moved} to take another flag; wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
