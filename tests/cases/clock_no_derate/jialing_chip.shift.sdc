# shift mode without the on-chip variation derates

source $::env(PROJECT_DIR)/constraints/jialing_chip.shift.sdc
unset_timing_derate
