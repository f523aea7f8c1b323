# func mode without the on-chip variation derates

source $::env(PROJECT_DIR)/constraints/jialing_chip.func.sdc
unset_timing_derate
