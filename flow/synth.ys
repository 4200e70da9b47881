# Synthesis of tc_fpga_top, run after read_slang has elaborated the sources
hierarchy -check -top tc_fpga_top
synth_ecp5 -nowidelut -top tc_fpga_top
tee -o stat.txt stat
