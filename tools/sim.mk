# Simulation commands for the Makefile

SIM_THREADS ?= 4

# write_netlist ODB NETLIST: the netlist of a layout database, written by laypnr
write_netlist = LAYOUT_DB=$(1) NETLIST_OUT=$(2) laypnr -threads $(SIM_THREADS) -exit tests/write_netlist.tcl

# scan_shift NETLIST STITCH_RECORD FOLDER: poppy shifts patterns through every chain
scan_shift = tools/scan_shift.sh $(1) $(2) $(3) $(SIM_THREADS)

# reset_x REV FILE_LIST FOLDER: poppy runs the RTL from X through reset
reset_x = tools/reset_x.sh $(1) $(2) $(3) $(SIM_THREADS)
