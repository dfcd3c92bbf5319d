# laypnr's own commands and options at named points of the layout flow

# the tree builder's skew bound, without which it spends skew on timing
proc hook_clock_tree_options {max_skew} {
  return [list -max_skew $max_skew]
}

# the tree evened out with the register files' buffers in it
proc hook_clock_tree_built {max_skew} {
  repair_clock_tree -no_timing -max_skew $max_skew
}
