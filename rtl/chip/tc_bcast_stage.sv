// Registered fan-out stage of the sample broadcast
`default_nettype none

module tc_bcast_stage #(
  parameter int WIDTH = 268
) (
  input  wire logic             clk,
  input  wire logic             rst_n,
  input  wire logic             in_valid,
  input  wire logic [WIDTH-1:0] in_word,
  output logic                  out_valid,
  output logic      [WIDTH-1:0] out_word
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) out_valid <= 1'b0;
    else        out_valid <= in_valid;
  end

  // Word flops carry no reset, they are qualified by out_valid
  always_ff @(posedge clk) begin
    out_word <= in_word;
  end

endmodule

`default_nettype wire
