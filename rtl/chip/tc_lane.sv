// Correlation lane
`default_nettype none

// A lane owns baselines 4*LANE to 4*LANE+3 and picks its two inputs from each broadcast
// word by the word's slot. It forms x_i * conj(x_j) with three multipliers, sums the eight
// spectra of one cell in a register and then writes (first block) or adds the sum into the
// cell RAM bank named by the word. Each bank is its own EBR, so the drain of the other bank
// never meets the accumulate step on a port.
module tc_lane
  import tc_pkg::*;
#(
  parameter int LANE = 0
) (
  input  wire logic                         clk,
  input  wire logic                         rst_n,

  input  wire logic                         bc_valid,
  /* verilator lint_off UNUSEDSIGNAL */  // a lane picks only the inputs of its own baselines
  input  wire logic [16*NUM_INPUTS-1:0]     bc_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire logic [4:0]                   bc_channel,
  input  wire logic [1:0]                   bc_slot,
  input  wire logic [2:0]                   bc_spectrum,
  input  wire logic                         bc_first,
  input  wire logic                         bc_bank,

  input  wire logic                         drain_valid,
  input  wire logic [5:0]                   drain_lane,
  input  wire logic [6:0]                   drain_cell,
  input  wire logic                         drain_bank,
  output logic      [2*LANE_SUM_BITS-1:0]   drain_word
);

  localparam int SUM_BITS = 20;

  localparam int A0 = baseline_first_input(4 * LANE + 0);
  localparam int A1 = baseline_first_input(4 * LANE + 1);
  localparam int A2 = baseline_first_input(4 * LANE + 2);
  localparam int A3 = baseline_first_input(4 * LANE + 3);
  localparam int B0 = baseline_second_input(4 * LANE + 0);
  localparam int B1 = baseline_second_input(4 * LANE + 1);
  localparam int B2 = baseline_second_input(4 * LANE + 2);
  localparam int B3 = baseline_second_input(4 * LANE + 3);

  // Input selection
  logic [15:0] slot_a [SLOTS_PER_LANE];
  logic [15:0] slot_b [SLOTS_PER_LANE];
  logic [15:0] pick_a, pick_b;

  assign slot_a[0] = bc_data[16*A0 +: 16];
  assign slot_a[1] = bc_data[16*A1 +: 16];
  assign slot_a[2] = bc_data[16*A2 +: 16];
  assign slot_a[3] = bc_data[16*A3 +: 16];
  assign slot_b[0] = bc_data[16*B0 +: 16];
  assign slot_b[1] = bc_data[16*B1 +: 16];
  assign slot_b[2] = bc_data[16*B2 +: 16];
  assign slot_b[3] = bc_data[16*B3 +: 16];
  assign pick_a    = slot_a[bc_slot];
  assign pick_b    = slot_b[bc_slot];

  typedef struct packed {
    logic [6:0] index;
    logic [2:0] spectrum;
    logic       first;
    logic       bank;
  } tag_t;

  logic [3:0]  stage_valid;
  tag_t        stage_tag [4];
  logic [15:0] select_a, select_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) stage_valid <= '0;
    else        stage_valid <= {stage_valid[2:0], bc_valid};
  end

  always_ff @(posedge clk) begin
    stage_tag[0] <= {bc_channel, bc_slot, bc_spectrum, bc_first, bc_bank};
    for (int stage = 1; stage < 4; stage++) stage_tag[stage] <= stage_tag[stage-1];
    select_a <= pick_a;
    select_b <= pick_b;
  end

  // Pre-adders
  // a * conj(b) = (k1 - k3) + j (k1 - k2) with k1 = br (ar + ai), k2 = ar (br + bi),
  // k3 = ai (br - bi)
  logic signed [7:0] a_re, a_im, b_re, b_im;
  logic signed [8:0] sum_a, sum_b, diff_b;
  logic signed [7:0] hold_a_re, hold_a_im, hold_b_re;

  assign a_re = select_a[7:0];
  assign a_im = select_a[15:8];
  assign b_re = select_b[7:0];
  assign b_im = select_b[15:8];

  always_ff @(posedge clk) begin
    sum_a     <= 9'(a_re) + 9'(a_im);
    sum_b     <= 9'(b_re) + 9'(b_im);
    diff_b    <= 9'(b_re) - 9'(b_im);
    hold_a_re <= a_re;
    hold_a_im <= a_im;
    hold_b_re <= b_re;
  end

  // Multipliers
  logic signed [16:0] k1, k2, k3;

  always_ff @(posedge clk) begin
    k1 <= hold_b_re * sum_a;
    k2 <= hold_a_re * sum_b;
    k3 <= hold_a_im * diff_b;
  end

  logic signed [17:0] product_re, product_im;

  always_ff @(posedge clk) begin
    product_re <= 18'(k1) - 18'(k3);
    product_im <= 18'(k1) - 18'(k2);
  end

  // Eight-spectrum sum
  logic signed [SUM_BITS-1:0] spectra_re, spectra_im, next_re, next_im;
  logic                       cell_done;

  tag_t combine_tag;

  assign combine_tag = stage_tag[3];
  assign next_re     = (combine_tag.spectrum == 3'd0 ? '0 : spectra_re) + SUM_BITS'(product_re);
  assign next_im     = (combine_tag.spectrum == 3'd0 ? '0 : spectra_im) + SUM_BITS'(product_im);
  assign cell_done   = stage_valid[3] && combine_tag.spectrum == 3'd7;

  always_ff @(posedge clk) begin
    if (stage_valid[3]) begin
      spectra_re <= next_re;
      spectra_im <= next_im;
    end
  end

  // Cell update, four steps per cell
  logic signed [SUM_BITS-1:0]      cell_re, cell_im;
  logic [6:0]                      cell_index;
  logic                            cell_first, cell_bank;
  logic [3:0]                      step;
  logic signed [LANE_SUM_BITS-1:0] total_re, total_im;
  /* verilator lint_off UNUSEDSIGNAL */  // words are stored sign-extended to 36 bits
  logic [35:0]                     bank_rdata [2];
  /* verilator lint_on UNUSEDSIGNAL */
  logic [LANE_SUM_BITS-1:0]        acc_rdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) step <= '0;
    else        step <= {step[2:0], cell_done};
  end

  always_ff @(posedge clk) begin
    if (cell_done) begin
      cell_re    <= next_re;
      cell_im    <= next_im;
      cell_index <= combine_tag.index;
      cell_first <= combine_tag.first;
      cell_bank  <= combine_tag.bank;
    end
  end

  assign acc_rdata = bank_rdata[cell_bank][LANE_SUM_BITS-1:0];

  always_ff @(posedge clk) begin
    if (step[1]) begin
      total_re <= cell_first ? LANE_SUM_BITS'(cell_re)
                             : LANE_SUM_BITS'(acc_rdata) + LANE_SUM_BITS'(cell_re);
    end
    if (step[2]) begin
      total_im <= cell_first ? LANE_SUM_BITS'(cell_im)
                             : LANE_SUM_BITS'(acc_rdata) + LANE_SUM_BITS'(cell_im);
    end
  end

  logic       acc_read, acc_write;
  logic [7:0] acc_read_addr, acc_write_addr;
  logic [35:0] acc_write_data;

  assign acc_read       = (step[0] || step[1]) && !cell_first;
  assign acc_read_addr  = {cell_index, step[1]};
  assign acc_write      = step[2] || step[3];
  assign acc_write_addr = {cell_index, step[3]};
  assign acc_write_data = step[3] ? 36'(total_im) : 36'(total_re);

  // Drain reads, two words per cell
  logic       drain_hit, drain_second, drain_third, drain_from;
  logic [6:0] drain_index;
  logic [LANE_SUM_BITS-1:0] drain_re;

  assign drain_hit = drain_valid && drain_lane == 6'(LANE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_second <= 1'b0;
      drain_third  <= 1'b0;
    end else begin
      drain_second <= drain_hit;
      drain_third  <= drain_second;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_hit) begin
      drain_index <= drain_cell;
      drain_from  <= drain_bank;
    end
  end

  logic drain_read;
  logic drain_read_bank;
  logic [7:0] drain_read_addr;

  assign drain_read      = drain_hit || drain_second;
  assign drain_read_bank = drain_hit ? drain_bank : drain_from;
  assign drain_read_addr = drain_hit ? {drain_cell, 1'b0} : {drain_index, 1'b1};

  always_ff @(posedge clk) begin
    if (drain_second) drain_re <= bank_rdata[drain_from][LANE_SUM_BITS-1:0];
  end

  // Idle lanes drive zero, so the array can OR the lanes together
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)           drain_word <= '0;
    else if (drain_third) drain_word <= {bank_rdata[drain_from][LANE_SUM_BITS-1:0], drain_re};
    else                  drain_word <= '0;
  end

  // Cell RAM banks
  logic [1:0] acc_read_bank, acc_write_bank, drain_read_sel;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign acc_read_bank[bank]  = acc_read  && cell_bank == 1'(bank);
    assign acc_write_bank[bank] = acc_write && cell_bank == 1'(bank);
    assign drain_read_sel[bank] = drain_read && drain_read_bank == 1'(bank);

    tc_sram_1r1w #(
      .WIDTH(36),
      .DEPTH(2 * CELLS_PER_LANE)
    ) u_cells (
      .clk   (clk),
      .we    (acc_write_bank[bank]),
      .waddr (acc_write_addr),
      .wdata (acc_write_data),
      .re    (acc_read_bank[bank] || drain_read_sel[bank]),
      .raddr (acc_read_bank[bank] ? acc_read_addr : drain_read_addr),
      .rdata (bank_rdata[bank])
    );
  end

`ifndef SYNTHESIS
  logic check_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) check_enable <= 1'b0;
    else        check_enable <= 1'b1;
  end

  // One request per EBR port and cycle
  always @(posedge clk) begin
    if (check_enable) begin
      assert (!(acc_read_bank[0] && drain_read_sel[0]) && !(acc_read_bank[1] && drain_read_sel[1]))
        else $error("lane %0d: accumulate and drain read one bank in one cycle", LANE);
      assert (!(cell_done && (step[0] || step[1] || step[2])))
        else $error("lane %0d: cell sum arrived during a cell update", LANE);
    end
  end
`endif

endmodule

`default_nettype wire
