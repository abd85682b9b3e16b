# the top of the 1 GHz grade: the settings of the 900 MHz grade, with the
# changes below
source [file join [file dirname [info script]] vdec_top.tcl]
