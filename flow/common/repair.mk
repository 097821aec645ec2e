# timing repair, in ps
# flat timing across the hierarchy reads hold inside a partition 4 to 6 ps
# worse than the partition alone
export HOLD_SLACK_MARGIN ?= 6
export SETUP_SLACK_MARGIN ?= 0
export TNS_END_PERCENT ?= 100
export SKIP_REPORT_METRICS ?= 1
