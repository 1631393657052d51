#!/usr/bin/env python3
# Netlist with one gate miswired
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: swap_gate_inputs.py NETLIST OUT")
source, target = sys.argv[1:]
text = open(source).read()

# Find the first AND-OR gate, whose A1 and B inputs are not interchangeable
match = re.search(r"^ (AO21x\w+) (\S+\s*)\((.*?)\);", text, re.M | re.S)
if not match:
    sys.exit("swap_gate_inputs: no AO21 cell in " + source)
pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
if "A1" not in pins or "B" not in pins or pins["A1"] == pins["B"]:
    sys.exit("swap_gate_inputs: cannot swap A1 and B of " + match.group(2).strip())

# Swap the nets of A1 and B
connections = re.sub(r"\.(A1|B)\(([^()]*)\)",
                     lambda pin: ".%s(%s)" % (pin.group(1), pins["B" if pin.group(1) == "A1" else "A1"]),
                     match.group(3))
text = text[:match.start(3)] + connections + text[match.end(3):]
open(target, "w").write(text)
print("swap_gate_inputs: %s %s now has A1=%s B=%s, written to %s"
      % (match.group(1), match.group(2).strip(), pins["B"], pins["A1"], target))
