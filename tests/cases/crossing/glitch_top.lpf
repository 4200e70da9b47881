LOCATE COMP "clk_a" SITE "B3";
IOBUF PORT "clk_a" IO_TYPE=LVCMOS25;
FREQUENCY PORT "clk_a" 55 MHz;
LOCATE COMP "clk_b" SITE "A4";
IOBUF PORT "clk_b" IO_TYPE=LVCMOS25;
FREQUENCY PORT "clk_b" 120 MHz;
LOCATE COMP "rst_pin_n" SITE "A2";
IOBUF PORT "rst_pin_n" IO_TYPE=LVCMOS25 PULLMODE=UP;

LOCATE COMP "seen_b[0]" SITE "A7";
LOCATE COMP "seen_b[1]" SITE "F8";
LOCATE COMP "seen_b[2]" SITE "E8";
LOCATE COMP "seen_b[3]" SITE "D8";
LOCATE COMP "seen_b[4]" SITE "C8";
IOBUF PORT "seen_b[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "seen_b[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "seen_b[2]" IO_TYPE=LVCMOS25;
IOBUF PORT "seen_b[3]" IO_TYPE=LVCMOS25;
IOBUF PORT "seen_b[4]" IO_TYPE=LVCMOS25;
