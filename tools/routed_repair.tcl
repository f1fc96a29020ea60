# ROUTED REPAIR
# Timing and limits are repaired once more on extracted wires, and the changed
# nets routed again. The global routes' estimates overstate long wires, so
# hold on the port paths read up to 0.14 ns better there than once extracted.
repair_routed_timing -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]

# WIRING
# An open left by the new routes shows in no DRC marker, only here.
set faults [check_wiring]
if {$faults} {
    error "Wiring faults after the routed repair: $faults."
}
