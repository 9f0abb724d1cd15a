// ============================================================================
// scan_chain_check.sv
// Pattern flush through one scan chain
// ============================================================================

`timescale 1ps/1ps

module scan_chain_check #(
  parameter int CHAIN   = 0,
  parameter int PATTERN = 64
) (
  input  logic clk,
  output logic scan_in,
  input  logic scan_out,
  output bit   done,
  output int   errors
);

  int length;
  int inverted;

  // 0011 repeated, with one bit flipped as a marker in the middle, then ones.
  // A chain that is longer than traced shows unknown or earlier bits in the
  // window, and a shorter one shows the ones.
  function automatic logic pattern(int t);
    if (t >= PATTERN) begin
      return 1'b1;
    end
    return logic'((t % 4) >= 2) ^ logic'(t == PATTERN / 2);
  endfunction

  initial begin
    done    = 0;
    errors  = 0;
    scan_in = 1'b0;
    if (!$value$plusargs($sformatf("length%0d=%%d", CHAIN), length) ||
        !$value$plusargs($sformatf("inverted%0d=%%d", CHAIN), inverted) || length < 1) begin
      $error("scan chain %0d: no traced length or inversion", CHAIN);
      errors = 1;
      done   = 1;
    end else begin
      // The value at scan_out before edge t left scan_in before edge t - length
      for (int t = 0; t < length + PATTERN; t++) begin
        @(negedge clk);
        if (t >= length && scan_out !== (pattern(t - length) ^ logic'(inverted))) begin
          errors++;
          if (errors <= 5) begin
            $display("scan chain %0d: bit %0d is %b after %0d edges, expected %b",
                     CHAIN, t - length, scan_out, t, pattern(t - length) ^ logic'(inverted));
          end
        end
        scan_in = pattern(t);
      end
      $display("scan chain %0d: length %0d, inverted %0d, %0d bits checked, %0d wrong",
               CHAIN, length, inverted, PATTERN, errors);
      done = 1;
    end
  end

endmodule
