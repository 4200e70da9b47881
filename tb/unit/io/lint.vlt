`verilator_config
// The shared package holds constants for every unit, most unused here
lint_off -rule UNUSEDPARAM -file "*/tc_pkg.sv"
