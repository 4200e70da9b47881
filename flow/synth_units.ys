# Synthesis with the hierarchy kept, for utilization per unit only
hierarchy -check -top tc_fpga_top
# ABC9 stops on an internal assertion in tc_trace_capture when the hierarchy is kept,
# so this run maps with the classic ABC; the flat synthesis keeps ABC9
synth_ecp5 -nowidelut -noflatten -noabc9 -top tc_fpga_top
