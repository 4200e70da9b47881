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
LOCATE COMP "stop[0]" SITE "A19";
LOCATE COMP "stop[1]" SITE "B19";
LOCATE COMP "event_pulse[0]" SITE "C19";
LOCATE COMP "event_pulse[1]" SITE "D19";
LOCATE COMP "done" SITE "E19";
LOCATE COMP "load" SITE "F19";
LOCATE COMP "word[0]" SITE "A20";
LOCATE COMP "word[1]" SITE "C20";
LOCATE COMP "word[2]" SITE "D20";
LOCATE COMP "word[3]" SITE "F20";
LOCATE COMP "core_reset_request" SITE "A22";
LOCATE COMP "local_reset_request" SITE "B22";
LOCATE COMP "data_bit" SITE "C22";
IOBUF PORT "stop[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "stop[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "event_pulse[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "event_pulse[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "done" IO_TYPE=LVCMOS33;
IOBUF PORT "load" IO_TYPE=LVCMOS33;
IOBUF PORT "word[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "word[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "word[2]" IO_TYPE=LVCMOS33;
IOBUF PORT "word[3]" IO_TYPE=LVCMOS33;
IOBUF PORT "core_reset_request" IO_TYPE=LVCMOS33;
IOBUF PORT "local_reset_request" IO_TYPE=LVCMOS33;
IOBUF PORT "data_bit" IO_TYPE=LVCMOS33;

# Outputs
LOCATE COMP "merged_seen" SITE "D22";
LOCATE COMP "event_seen" SITE "E22";
LOCATE COMP "pending" SITE "F22";
LOCATE COMP "send_busy" SITE "A23";
LOCATE COMP "receive_word[0]" SITE "B23";
LOCATE COMP "receive_word[1]" SITE "C23";
LOCATE COMP "receive_count[0]" SITE "D23";
LOCATE COMP "receive_count[1]" SITE "E23";
LOCATE COMP "receive_count[2]" SITE "F23";
LOCATE COMP "receive_count[3]" SITE "A24";
LOCATE COMP "domain_ready" SITE "C24";
IOBUF PORT "merged_seen" IO_TYPE=LVCMOS33;
IOBUF PORT "event_seen" IO_TYPE=LVCMOS33;
IOBUF PORT "pending" IO_TYPE=LVCMOS33;
IOBUF PORT "send_busy" IO_TYPE=LVCMOS33;
IOBUF PORT "receive_word[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "receive_word[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "receive_count[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "receive_count[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "receive_count[2]" IO_TYPE=LVCMOS33;
IOBUF PORT "receive_count[3]" IO_TYPE=LVCMOS33;
IOBUF PORT "domain_ready" IO_TYPE=LVCMOS33;
