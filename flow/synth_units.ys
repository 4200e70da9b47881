# Synthesis with the hierarchy kept, for utilization per unit only
hierarchy -check -top tc_fpga_top
# ABC9 stops on an internal assertion in tc_trace_capture when that module is mapped on
# its own, so the trace unit is flattened into one module here; the flat run is not affected
setattr -mod -unset keep_hierarchy tc_trace*
flatten tc_trace*
hierarchy -top tc_fpga_top
synth_ecp5 -nowidelut -noflatten -top tc_fpga_top
