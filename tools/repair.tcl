# laypnr's repair options: hold padded only at the ends that miss the margin, without its guard band for
# coupling, and setup on the global routes mended by changing the cells of failing paths alone
set hold_repair_options -hold_missed_only
set setup_repair_options -few_cells
