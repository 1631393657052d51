# Tap cells and power grid

source $::env(FLOW_DIR)/config.tcl
load_stage 1_floorplan
read_constraints
set_layout_rules

# Place taps and end caps, with rows kept clear of the SRAM edges
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.0 \
  -halo_width_y 1.08

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid, with M7 straps as the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the M6 to M7 cuts by 78 nm, since the default arrays break the V6 spacing rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# Join each SRAM's M4 rails with wide M5 straps at half the rails' pitch.
# Each SRAM draws 1.5 mW through its rails, and with four narrow straps the cuts next to
# the macro's pins alone dropped 28 mV, over the 21 mV of the specification's 3%.
define_pdn_grid -name sram -macro -cells fakeregfile_32x46 -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid sram -layer M5 -width 0.216 -spacing 0.168 -pitch 0.768 -offset 0.12
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# Keep the monitor's access patch free of the block's signal wiring on M5 to M7.
# The obstructions bar signal nets only, so the straps cross the patch for the monitor to tap.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set access [monitor_access [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
lassign [lmap value $access { ord::microns_to_dbu $value }] ax0 ay0 ax1 ay1
foreach layer {M5 M6 M7} {
  set obstruction [odb::dbObstruction_create $block [$tech findLayer $layer] $ax0 $ay0 $ax1 $ay1]
  $obstruction setExceptPGNetsObstruction
}
puts "flow: access patch [lmap value $access { format %.3f $value }] blocked on M5 to M7"

save_stage 2_power
