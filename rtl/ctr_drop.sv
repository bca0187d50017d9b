// Dropped-update counters, one per pipeline
module ctr_drop
  import ctr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  lane_group,
  input  logic [LANES-1:0]      lane_drop,

  output logic [PIPES*32-1:0]   drop_count
);

  localparam int ADD_W = $clog2(SLOTS + 1);

  logic [PIPES*ADD_W-1:0] drop_add;

  // Drops per pipeline in this group
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_add <= '0;
    end else begin
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        logic [ADD_W-1:0] sum;
        sum = '0;
        for (int slot = 0; slot < SLOTS; slot++) begin
          sum = sum + ADD_W'(lane_group & lane_drop[SLOTS*pipe + slot]);
        end
        drop_add[ADD_W*pipe +: ADD_W] <= sum;
      end
    end
  end

  // Wrapping counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else begin
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        drop_count[32*pipe +: 32] <= drop_count[32*pipe +: 32] + 32'(drop_add[ADD_W*pipe +: ADD_W]);
      end
    end
  end

endmodule
