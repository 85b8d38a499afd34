source constraints/rri_top.func.sdc

# A clock-path slew limit far below any tree in ASAP7.
set_max_transition -clock_path 5 [all_clocks]
