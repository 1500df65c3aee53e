# Top constraints with a clock slew limit below any tree's

source constraints/vsch_top.sdc

# Limit the clock slew to 5 ps, which every clock buffer exceeds, so the
# clock report must fail
set_max_transition 5 -clock_path [all_clocks]
