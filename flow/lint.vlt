`verilator_config
// Primitive models are simulation code, not RTL
lint_off -file "*sim/ecp5/*"
// The primitive models carry a timescale and the RTL does not
lint_off -rule TIMESCALEMOD
lint_off -rule ZERODLY -file "*sim/ecp5/*"
