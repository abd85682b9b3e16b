# release whose routed top the ECO edits
set release_top_dir build/vdec_top

# patch
# loads that one tie cell of the patch may drive, and how far apart in um
set eco_tie_loads 8
set eco_tie_reach 10.0

# scan
# the new flops join the chain of their clock whose nearest flop is closest
set eco_scan_twin_size x1

# placement
# new cells may move at most this far in legalisation
set eco_max_displacement 20

# fill
set eco_fill_prefix ECO_FILLER_

# new registers are clocked by the core clock
set eco_register_clock core_clk
