include = ["signoff/jiaxing_sch.limits.toml", "signoff/jiaxing_sch.$rev.toml"]
name = "jiaxing_sch-$rev"
design = "designs/$rev.json"

[vars]
rev = "base"

[files]
synth = "build/$rev/synth.v"
def = "build/$rev/final.def"
gds = "build/$rev/final.gds"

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
reason = "scan flops are swapped in after the floorplan and stitched by location after the first global placement"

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
