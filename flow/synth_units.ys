# Synthesis with the hierarchy kept, for utilization per unit only
hierarchy -check -top tc_fpga_top
synth_ecp5 -nowidelut -noflatten -top tc_fpga_top
