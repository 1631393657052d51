# Scan flops

source $::env(FLOW_DIR)/config.tcl
load_stage 2_power
read_constraints
set_layout_rules
set block [ord::get_db_block]
set db [ord::get_db]

# Swap every flop for its scan twin of the same size and threshold.
# The twins have two more pins, so each flop is made anew under its own name.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|SL)$} $master -> edge size vt]} {
    set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
  } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $master] && ![string match SDF* $master]} {
    error "flow: [$inst getName] is a $master, which has no scan twin"
  } else {
    continue
  }
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "flow: swapped $swapped flops for scan flops"

save_stage 3_scan
