# the top of the 1 GHz grade: the settings of the 900 MHz grade, with the
# changes below
source [file join [file dirname [info script]] vdec_top.tcl]

# placement
# the revision's tie cells stand in pairs beside the gates that read them
set tie_pair_cells {u_register_block.u_ahb_slave.u_revision_minor.*}

# clock tree
# Each FIFO SRAM's clock gate takes a branch of its own from the root
# buffer's net in place of the timed tap, which left a macro at its leaf in
# some placements. The branch has a BUFx12f every 130 um of its path or
# up to five more, whichever count arrives nearest the registers' mean less
# memory_clock_lead.
set memory_branch_buffer BUFx12f_ASAP7_75t_L
set memory_branch_pitch 130.0
set memory_branch_extra 5

# recovery after routing
# Left out of the grade: over three placements it sized cells on one only,
# for 0.67 mW at a setup slack of -11 ps against its 40 ps margin, and the
# top's power spreads by 0.47 mW between placements (runs/speed_grade.rst).
set recover_power 0
