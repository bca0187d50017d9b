// Scan shift of a placed netlist at 100 MHz
`timescale 1ns / 10ps

module scan_tb;

  // CHAINS, SHIFT and the DUT instance come from the runner
  `include "scan_dut.svh"

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #5.0 clk = ~clk;

  `DUT_INSTANCE

  logic sent [CHAINS][SHIFT];
  logic seen [CHAINS][SHIFT];
  integer seed = 32'h5ca9_0001;

  // Bit t goes in at rising edge t, and scan_out is sampled 1 ns before that edge
  initial begin
    for (int k = 0; k < CHAINS; k++) begin
      for (int t = 0; t < SHIFT; t++) begin
        sent[k][t] = $random(seed);
      end
    end

    for (int t = 0; t < SHIFT; t++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        scan_in[k] = sent[k][t];
      end
      #4.0;
      for (int k = 0; k < CHAINS; k++) begin
        seen[k][t] = scan_out[k];
      end
    end

    // Shortest delay and polarity that explain every sample from it on,
    // over a window of at least 16 bits
    for (int k = 0; k < CHAINS; k++) begin
      int found;
      int inverted;
      found = -1;
      inverted = 0;
      for (int delay = 0; delay <= SHIFT - 16 && found < 0; delay++) begin
        for (int flip = 0; flip < 2 && found < 0; flip++) begin
          bit match;
          match = 1;
          for (int t = delay; t < SHIFT && match; t++) begin
            if (seen[k][t] !== (sent[k][t - delay] ^ flip[0])) begin
              match = 0;
            end
          end
          if (match) begin
            found = delay;
            inverted = flip;
          end
        end
      end
      if (found < 0) begin
        $display("MEASURED %0d none", k);
      end else begin
        $display("MEASURED %0d delay %0d inverted %0d", k, found, inverted);
      end
    end
    $display("DONE");
    $finish;
  end

endmodule
