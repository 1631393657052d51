#!/usr/bin/env python3
"""Expected length and polarity of each scan chain."""

import argparse
import re
import sys

CHAINS = 16
OUTPUT_PINS = {"Y", "QN", "Q", "H", "L", "CON", "SN", "GCLK", "rdata_out"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)")


def net_name(text):
    return text[1:] if text.startswith("\\") else text


def read_netlist(path):
    """Return the instances by name, the driver of each net and the input ports."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    drivers = {}
    inputs = set()
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("module", "endmodule", "output", "wire", "assign")):
            if statement.startswith("assign"):
                raise SystemExit(f"scan_chains: FAIL: assign statements are not traced: {statement[:80]}")
            continue
        if statement.startswith("input"):
            port = re.match(r"input\s*(?:\[(\d+):(\d+)\])?\s*(\S+)$", statement)
            if not port:
                raise SystemExit(f"scan_chains: FAIL: unparsed port: {statement[:80]}")
            high, low, name = port.groups()
            if high is None:
                inputs.add(net_name(name))
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    inputs.add(f"{net_name(name)}[{bit}]")
            continue
        match = INSTANCE.match(statement)
        if not match:
            if statement.startswith("endmodule"):
                continue
            raise SystemExit(f"scan_chains: FAIL: unparsed netlist text: {statement[:80]}")
        master, name, body = match.groups()
        name = net_name(name)
        pins = {pin: net_name(net) for pin, net in PIN.findall(body)}
        instances[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (name, pin)
    return instances, drivers, inputs


def read_report(path):
    """Return the flops of each chain, in order, from the stitch record."""
    chains = {}
    current = None
    with open(path) as handle:
        for line in handle:
            header = re.match(r"chain (\d+) length (\d+) scan_in\[\1\] scan_out\[\1\]\s*$", line)
            if header:
                current = int(header.group(1))
                chains[current] = {"length": int(header.group(2)), "flops": []}
            elif line.startswith("  ") and current is not None and line.strip():
                chains[current]["flops"].append(line.strip())
            elif line.strip():
                raise SystemExit(f"scan_chains: FAIL: unparsed line in {path}: {line.rstrip()}")
    if sorted(chains) != list(range(CHAINS)):
        raise SystemExit(f"scan_chains: FAIL: {path} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    for index, chain in chains.items():
        if chain["length"] != len(chain["flops"]):
            raise SystemExit(f"scan_chains: FAIL: chain {index} has length {chain['length']} "
                             f"but lists {len(chain['flops'])} flops")
    return chains


def trace_back(net, instances, drivers, inputs):
    """Follow a net back through buffers and inverters; return its source and the inversions."""
    inversions = 0
    for _ in range(64):
        if net in inputs:
            return net, inversions
        if net not in drivers:
            return None, inversions
        name, pin = drivers[net]
        master = instances[name][0]
        if re.match(r"(BUF|HB)", master):
            net = instances[name][1].get("A", "")
        elif re.match(r"(INV|CKINV)", master):
            inversions += 1
            net = instances[name][1].get("A", "")
        else:
            return f"{name}.{pin}", inversions
    return None, inversions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("report", help="chain order written when the chains were stitched")
    parser.add_argument("output", help="one hex word a chain: {inverting, length[15:0]}")
    args = parser.parse_args()

    instances, drivers, inputs = read_netlist(args.netlist)
    chains = read_report(args.report)
    print(f"scan_chains: {len(instances)} instances in {args.netlist}")

    # Count the flops' inversions and any inverter on the links
    words = []
    differences = 0
    for index in range(CHAINS):
        flops = chains[index]["flops"]
        inversions = 0
        previous = f"scan_in[{index}]"
        for flop in flops + [None]:
            if flop is None:
                net = f"scan_out[{index}]"
                source, count = trace_back(net, instances, drivers, inputs)
                sink = net
            else:
                if flop not in instances or not instances[flop][0].startswith("SDF"):
                    raise SystemExit(f"scan_chains: FAIL: chain {index}: {flop} is not a scan flop of the netlist")
                source, count = trace_back(instances[flop][1].get("SI", ""), instances, drivers, inputs)
                sink = f"{flop}.SI"
                inversions += 1
            inversions += count
            if source != previous:
                differences += 1
                if differences <= 10:
                    print(f"scan_chains: chain {index}: {sink} comes from {source or 'no driver'}, "
                          f"the stitch record names {previous}")
            if flop is not None:
                previous = f"{flop}.QN"
        words.append(f"{inversions % 2:x}{len(flops):04x}")
        print(f"scan_chains: chain {index}: {len(flops)} flops, {inversions} inversions")

    with open(args.output, "w") as handle:
        handle.write("\n".join(words) + "\n")
    if differences:
        print(f"scan_chains: FAIL: {differences} links of the netlist differ from the stitch record")
        return 1
    print(f"scan_chains: wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
