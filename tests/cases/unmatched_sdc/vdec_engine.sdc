source constraints/vdec_engine.sdc

# a misspelt port, which the stage check must report
set_false_path -hold -from [get_ports step_valdi]
