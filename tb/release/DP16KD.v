// ECP5 DP16KD for netlist simulation, since the installed cell library declares it as an empty blackbox
`default_nettype none
`timescale 1ps/1fs

module DP16KD #(
  parameter DATA_WIDTH_A = 18,
  parameter DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG",
  parameter REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A = "0b000",
  parameter CSDECODE_B = "0b000",
  parameter WRITEMODE_A = "NORMAL",
  parameter WRITEMODE_B = "NORMAL",
  parameter CLKAMUX = "CLKA",
  parameter CLKBMUX = "CLKB",
  parameter GSR = "ENABLED",
  parameter INIT_DATA = "STATIC",
  parameter [319:0] INITVAL_00 = 320'h0, INITVAL_01 = 320'h0, INITVAL_02 = 320'h0, INITVAL_03 = 320'h0,
  parameter [319:0] INITVAL_04 = 320'h0, INITVAL_05 = 320'h0, INITVAL_06 = 320'h0, INITVAL_07 = 320'h0,
  parameter [319:0] INITVAL_08 = 320'h0, INITVAL_09 = 320'h0, INITVAL_0A = 320'h0, INITVAL_0B = 320'h0,
  parameter [319:0] INITVAL_0C = 320'h0, INITVAL_0D = 320'h0, INITVAL_0E = 320'h0, INITVAL_0F = 320'h0,
  parameter [319:0] INITVAL_10 = 320'h0, INITVAL_11 = 320'h0, INITVAL_12 = 320'h0, INITVAL_13 = 320'h0,
  parameter [319:0] INITVAL_14 = 320'h0, INITVAL_15 = 320'h0, INITVAL_16 = 320'h0, INITVAL_17 = 320'h0,
  parameter [319:0] INITVAL_18 = 320'h0, INITVAL_19 = 320'h0, INITVAL_1A = 320'h0, INITVAL_1B = 320'h0,
  parameter [319:0] INITVAL_1C = 320'h0, INITVAL_1D = 320'h0, INITVAL_1E = 320'h0, INITVAL_1F = 320'h0,
  parameter [319:0] INITVAL_20 = 320'h0, INITVAL_21 = 320'h0, INITVAL_22 = 320'h0, INITVAL_23 = 320'h0,
  parameter [319:0] INITVAL_24 = 320'h0, INITVAL_25 = 320'h0, INITVAL_26 = 320'h0, INITVAL_27 = 320'h0,
  parameter [319:0] INITVAL_28 = 320'h0, INITVAL_29 = 320'h0, INITVAL_2A = 320'h0, INITVAL_2B = 320'h0,
  parameter [319:0] INITVAL_2C = 320'h0, INITVAL_2D = 320'h0, INITVAL_2E = 320'h0, INITVAL_2F = 320'h0,
  parameter [319:0] INITVAL_30 = 320'h0, INITVAL_31 = 320'h0, INITVAL_32 = 320'h0, INITVAL_33 = 320'h0,
  parameter [319:0] INITVAL_34 = 320'h0, INITVAL_35 = 320'h0, INITVAL_36 = 320'h0, INITVAL_37 = 320'h0,
  parameter [319:0] INITVAL_38 = 320'h0, INITVAL_39 = 320'h0, INITVAL_3A = 320'h0, INITVAL_3B = 320'h0,
  parameter [319:0] INITVAL_3C = 320'h0, INITVAL_3D = 320'h0, INITVAL_3E = 320'h0, INITVAL_3F = 320'h0
) (
  input  wire DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  wire ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  wire CEA, OCEA, CLKA, WEA, RSTA,
  input  wire CSA2, CSA1, CSA0,
  output wire DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  wire DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  wire ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  wire CEB, OCEB, CLKB, WEB, RSTB,
  input  wire CSB2, CSB1, CSB0,
  output wire DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  // Only the modes yosys maps to are modelled, so anything else stops the run
  localparam PSEUDO = DATA_WIDTH_A == 36;

  initial begin
    if (!(DATA_WIDTH_A == DATA_WIDTH_B && (DATA_WIDTH_A == 9 || DATA_WIDTH_A == 18 || DATA_WIDTH_A == 36))
        || REGMODE_A != "NOREG" || REGMODE_B != "NOREG" || CSDECODE_A != "0b000"
        || CSDECODE_B != "0b000" || CLKAMUX != "CLKA" || CLKBMUX != "CLKB") begin
      $display("ERROR DP16KD %m: mode not modelled");
      $finish;
    end
  end

  wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire        sela = {CSA2, CSA1, CSA0} == 3'b000;
  wire        selb = {CSB2, CSB1, CSB0} == 3'b000;

  // 1024 words of 18 bits, each INITVAL holding 16 words at a pitch of 20 bits
  reg [17:0] mem [0:1023];

  wire [20479:0] initval = {
    INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
    INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
    INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
    INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
    INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
    INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
    INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
    INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00};

  integer word;
  initial begin
    for (word = 0; word < 1024; word = word + 1) mem[word] = initval[20*word +: 18];
  end

  // Port A: x9 or x18 read and write, x36 write
  wire async_rsta = RESETMODE == "ASYNC" && RSTA;
  wire async_rstb = RESETMODE == "ASYNC" && RSTB;
  reg [17:0] doa = 18'd0, dob = 18'd0;
  reg [35:0] dow = 36'd0;

  always @(posedge CLKA or posedge async_rsta) begin
    if (async_rsta) begin
      doa <= 18'd0;
    end else if (PSEUDO) begin
      if (CEA && sela && WEA) begin
        if (ada[0]) mem[{ada[13:5], 1'b0}][8:0]  <= dia[8:0];
        if (ada[1]) mem[{ada[13:5], 1'b0}][17:9] <= dia[17:9];
        if (ada[2]) mem[{ada[13:5], 1'b1}][8:0]  <= dib[8:0];
        if (ada[3]) mem[{ada[13:5], 1'b1}][17:9] <= dib[17:9];
      end
    end else if (CEA && sela) begin
      if (WEA) begin
        if (DATA_WIDTH_A == 9) begin
          mem[ada[13:4]][9*ada[3] +: 9] <= dia[8:0];
        end else begin
          if (ada[0]) mem[ada[13:4]][8:0]  <= dia[8:0];
          if (ada[1]) mem[ada[13:4]][17:9] <= dia[17:9];
        end
      end
      if (RSTA)
        doa <= 18'd0;
      else if (!WEA || WRITEMODE_A == "READBEFOREWRITE")
        doa <= read_word(mem[ada[13:4]], ada[3], DATA_WIDTH_A);
      else if (WRITEMODE_A == "WRITETHROUGH")
        doa <= write_word(mem[ada[13:4]], dia, ada[1:0], DATA_WIDTH_A);
    end
  end

  // Port B: x9 or x18 read and write, x36 read
  always @(posedge CLKB or posedge async_rstb) begin
    if (async_rstb) begin
      dob <= 18'd0;
      dow <= 36'd0;
    end else if (PSEUDO) begin
      if (CEB && selb) dow <= RSTB ? 36'd0 : {mem[{adb[13:5], 1'b1}], mem[{adb[13:5], 1'b0}]};
    end else if (CEB && selb) begin
      if (WEB) begin
        if (DATA_WIDTH_B == 9) begin
          mem[adb[13:4]][9*adb[3] +: 9] <= dib[8:0];
        end else begin
          if (adb[0]) mem[adb[13:4]][8:0]  <= dib[8:0];
          if (adb[1]) mem[adb[13:4]][17:9] <= dib[17:9];
        end
      end
      if (RSTB)
        dob <= 18'd0;
      else if (!WEB || WRITEMODE_B == "READBEFOREWRITE")
        dob <= read_word(mem[adb[13:4]], adb[3], DATA_WIDTH_B);
      else if (WRITEMODE_B == "WRITETHROUGH")
        dob <= write_word(mem[adb[13:4]], dib, adb[1:0], DATA_WIDTH_B);
    end
  end

  function [17:0] read_word(input [17:0] stored, input half, input integer width);
    read_word = width == 9 ? {9'd0, stored[9*half +: 9]} : stored;
  endfunction

  function [17:0] write_word(input [17:0] stored, input [17:0] data, input [1:0] enables,
                             input integer width);
    if (width == 9)
      write_word = {9'd0, data[8:0]};
    else
      write_word = {enables[1] ? data[17:9] : stored[17:9], enables[0] ? data[8:0] : stored[8:0]};
  endfunction

  // In x36 mode the read word leaves on both output buses
  wire [17:0] outa = PSEUDO ? dow[17:0] : doa;
  wire [17:0] outb = PSEUDO ? dow[35:18] : dob;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = outa;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = outb;

endmodule

`default_nettype wire
