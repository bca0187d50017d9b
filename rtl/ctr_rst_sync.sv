// Reset synchronizer: asserted asynchronously, released after two edges
module ctr_rst_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic meta_n;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta_n <= 1'b0;
      rst_out_n <= 1'b0;
    end else begin
      meta_n <= 1'b1;
      rst_out_n <= meta_n;
    end
  end

endmodule
