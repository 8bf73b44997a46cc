# LAYOUT TOOL OPTIONS
# Sourced by the flow's stages through LAYOUT_OPTIONS. Each setting holds
# options that the layout tool has beyond OpenROAD's own commands.

# Hold repair pads only the ends that miss the margin. By default laypnr also
# pads ends that meet it narrowly, which took about 550 more delay cells in the
# partition's route stage.
set hold_repair_options {-hold_missed_only}

# The built clock tree is evened out to the given skew, in ps, without regard
# to the data paths. OpenROAD has no such step.
proc even_clock_tree {max_skew} {
  repair_clock_tree -no_timing -max_skew $max_skew
}
