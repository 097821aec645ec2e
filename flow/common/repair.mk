# timing repair, in ps
# flat timing across the hierarchy reads hold inside a partition 4 to 6 ps
# worse than the partition alone
export HOLD_SLACK_MARGIN ?= 6
export SETUP_SLACK_MARGIN ?= 0
export TNS_END_PERCENT ?= 100
export SKIP_REPORT_METRICS ?= 1

# ECO on the routed database, in ps
export ECO_SETUP_MARGIN ?= 2
# Sign-off read hold 6 ps below the ECO stage's own figure on the egress
# partition's stream inputs (-4.1 ps against +2.0 ps, buses run), so the stage
# repairs hold up to 8 ps.
export ECO_HOLD_MARGIN ?= 8
export ECO_SETUP_REACH ?= 30
