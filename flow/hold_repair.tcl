# Hold repair

# Repair hold to a margin
# repair_timing_helper takes the hold margin from HOLD_SLACK_MARGIN, which
# the stock repair after global routing must not use, so it is set only for
# this call.
proc repair_hold { margin } {
  set saved $::env(HOLD_SLACK_MARGIN)
  set ::env(HOLD_SLACK_MARGIN) $margin
  repair_timing_helper -hold
  set ::env(HOLD_SLACK_MARGIN) $saved
}
