include = ["signoff/jiaxing_sch.limits.toml", "signoff/jiaxing_sch.$rev.toml"]
name = "jiaxing_sch_eco-$rev"
design = "eco/$rev.json"

[vars]
rev = "base"

# The ECO's layout and the patched RTL's synthesis, under build/eco
[files]
synth = "build/eco/$rev/synth.v"
def = "build/eco/$rev/final.def"
gds = "build/eco/$rev/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/jiaxing_sch.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jiaxing_sch.sdc"]

# Queue-state SRAM, with the project's own simulation model
[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]

# Scan chains are stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first global placement; the ECO stitches its new flops into the same chains"

# Asynchronous reset pin
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "rst_n is asynchronous at the pin and enters the two-flop reset synchronizer"

# AHB inputs that no register needs
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "htrans bit 1 alone tells NONSEQ and SEQ from IDLE and BUSY; every write data bit is read since ERROR_INPUTS takes all 32"

# The routed layout of release 1.1 is the start. Its die, pins and every placed cell stay.
# Not kept: clock_tree, since the 64 new flops join existing leaf nets; netlist and logic,
# since the change adds a register with its decode; base_layers, since new cells are placed.
# Fill is taken out where the new cells stand and the rows are filled again; the comparison
# does not count fill, so no exception is listed.
[frozen]
start = "build/$rev/10_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "a functional change as an ECO: new cells go into free sites and in place of fill; the clock tree gains loads on its leaf nets, the netlist and logic gain the register, and the base layers gain the new cells"

# Bounds of the change, twice the estimate of 280 cells added, 2 resized and 550 nets routed again
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 560

[[goal]]
figure = "cells_resized"
max = 4

[[goal]]
figure = "nets_rerouted"
max = 1100
