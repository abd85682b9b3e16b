# the top of the 1 GHz grade: the settings of the 900 MHz grade, with the
# changes below
source [file join [file dirname [info script]] vdec_top.tcl]

# recovery after routing
# Left out of the grade: over three placements it sized cells on one only,
# for 0.67 mW at a setup slack of -11 ps against its 40 ps margin, and the
# top's power spreads by 0.47 mW between placements (runs/speed_grade.rst).
set recover_power 0
