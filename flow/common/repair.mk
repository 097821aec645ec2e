# timing repair

# hold into the memories needs about 50 ps at every corner
export HOLD_SLACK_MARGIN ?= 0.010
export SETUP_SLACK_MARGIN ?= 0.0
export TNS_END_PERCENT ?= 100
export SKIP_INCREMENTAL_REPAIR ?= 0
export SKIP_REPORT_METRICS ?= 1
