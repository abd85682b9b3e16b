# the engine of the 1 GHz grade: the settings of the 900 MHz grade, with the
# changes below
source [file join [file dirname [info script]] vdec_engine.tcl]

# pins
# The grade's engine keeps every pin of the routed engine of release 1.5
# (flow/pin_freeze.py), so that its LEF can equal the 900 MHz grade's and
# the top's spine meets the same pins.
set pin_file [file join [file dirname [info script]] vdec_engine_pins.tcl]

# recovery after routing
# Left out of the grade: over three placements it sized no cell of the
# engine, and at the top it saved power on one placement only, by less than
# its own setup margin allowed (runs/speed_grade.rst).
set recover_power 0
