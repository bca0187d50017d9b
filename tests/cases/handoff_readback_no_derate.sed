# The hand-off SDC of the top without its on-chip-variation derates
/^set_timing_derate/d
