# Hooks of laypnr for the layout stages of flow/, named by LAYOUT_HOOKS in tools.mk

# Hold repair with -hold_missed_only: only ends that miss the margin get hold buffers.
# Without it, laypnr also pads ends that meet the margin narrowly, for crosstalk and
# variation, which sign-off's timing does not model: at global route of the final revision
# that took 1,335 buffers (0.6% of the cell area) for 78 ends that missed by under 0.1 ps,
# and behind the clock tree 1,329 of 10,770.
proc repair_hold {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}

# Time the inputs of a gate that carry one signal one by one, as sign-off's timer does.
# laypnr's default times them as switching together, which read hold up to 10 ps and setup
# up to 15 ps apart from sign-off on the same parasitics (runs/flow_signoff_correlation.rst).
set_joint_inputs 0
