// Pass and fail counts of the trace benches
package tb_results_pkg;

  int passed = 0;
  int failed = 0;

  function automatic void check(input bit condition, input string what);
    if (condition) begin
      passed++;
      $display("PASS %s", what);
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endfunction

endpackage
