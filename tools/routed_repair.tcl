# Routed repair with the place-and-route tool's own loop: repair, route again, extract, keep
# only the rounds that gain. Sourced by flow/eco.tcl with the design extracted.

repair_routed_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(TNR_ECO_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
