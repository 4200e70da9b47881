LOCATE COMP "clk_a" SITE "B3";
IOBUF PORT "clk_a" IO_TYPE=LVCMOS25;
FREQUENCY PORT "clk_a" 55 MHz;
LOCATE COMP "clk_b" SITE "A4";
IOBUF PORT "clk_b" IO_TYPE=LVCMOS25;
FREQUENCY PORT "clk_b" 120 MHz;
LOCATE COMP "rst_pin_n" SITE "A2";
IOBUF PORT "rst_pin_n" IO_TYPE=LVCMOS25 PULLMODE=UP;

LOCATE COMP "count[0]" SITE "A7";
LOCATE COMP "count[1]" SITE "F8";
LOCATE COMP "count[2]" SITE "E8";
LOCATE COMP "count[3]" SITE "D8";
IOBUF PORT "count[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "count[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "count[2]" IO_TYPE=LVCMOS25;
IOBUF PORT "count[3]" IO_TYPE=LVCMOS25;
