# The tree's buffers are sized on estimated wires. Once routed, some leaves
# drive longer wires than foreseen, so the tree is evened out again on the
# extracted routing, within the same skew bound.
set_propagated_clock [all_clocks]
repair_clock_tree -max_skew 0.4 -judge_by skew -extract_args "-ext_model_file $::env(RCX_RULES)"

# Routes round macros can run far longer than the estimate that placement
# repaired against, so slew, load, setup and hold are repaired once more on
# the extracted routing, with the flow's margins.
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -design_args "-slew_margin $::env(ROUTED_LIMIT_MARGIN) -cap_margin $::env(ROUTED_LIMIT_MARGIN)" \
  -extract_args "-ext_model_file $::env(RCX_RULES)"
