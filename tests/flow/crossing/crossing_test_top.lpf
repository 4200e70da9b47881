# Clocks
LOCATE COMP "clk_a" SITE "C17";
IOBUF PORT "clk_a" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk_a" 100 MHz;
LOCATE COMP "clk_b" SITE "A17";
IOBUF PORT "clk_b" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk_b" 80 MHz;
LOCATE COMP "clk_c" SITE "A18";
IOBUF PORT "clk_c" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk_c" 60 MHz;

# Inputs
LOCATE COMP "push" SITE "C16";
LOCATE COMP "start" SITE "D16";
LOCATE COMP "clear" SITE "E16";
LOCATE COMP "status[0]" SITE "C19";
LOCATE COMP "status[1]" SITE "D19";
IOBUF PORT "push" IO_TYPE=LVCMOS33;
IOBUF PORT "start" IO_TYPE=LVCMOS33;
IOBUF PORT "clear" IO_TYPE=LVCMOS33;
IOBUF PORT "status[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "status[1]" IO_TYPE=LVCMOS33;

# Outputs
LOCATE COMP "level[0]" SITE "C15";
LOCATE COMP "level[1]" SITE "D15";
LOCATE COMP "level[2]" SITE "F15";
LOCATE COMP "level[3]" SITE "F16";
LOCATE COMP "busy" SITE "E19";
LOCATE COMP "error" SITE "C14";
LOCATE COMP "ready" SITE "F19";
IOBUF PORT "level[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "level[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "level[2]" IO_TYPE=LVCMOS33;
IOBUF PORT "level[3]" IO_TYPE=LVCMOS33;
IOBUF PORT "busy" IO_TYPE=LVCMOS33;
IOBUF PORT "error" IO_TYPE=LVCMOS33;
IOBUF PORT "ready" IO_TYPE=LVCMOS33;
