// Words of a full-size trace capture, as the benches offer and expect them
package tb_trace_stream_pkg;

  localparam int HEADER_WORDS = 2;
  localparam int RECORD_WORDS = 64;

  // The low word of the spectrum number wraps during a full capture
  localparam logic [47:0] FIRST_SPECTRUM = 48'h0002_FFFF_8000;

  function automatic logic [31:0] payload_word(input logic [47:0] spectrum, input int slot);
    logic [31:0] word;
    word = spectrum[31:0] * 32'h0100_0193 + 32'(slot) * 32'h9E37_79B9 + {spectrum[47:32], 16'h0};
    return {word[15:0], word[31:16]} ^ 32'(slot);
  endfunction

  // Word index of memory: the first spectrum number in two words, then 64-word records
  function automatic logic [31:0] stream_word(input int index);
    if (index == 0) return FIRST_SPECTRUM[31:0];
    if (index == 1) return {16'h0000, FIRST_SPECTRUM[47:32]};
    return payload_word(FIRST_SPECTRUM + 48'((index - HEADER_WORDS) / RECORD_WORDS),
                        (index - HEADER_WORDS) % RECORD_WORDS);
  endfunction

endpackage
