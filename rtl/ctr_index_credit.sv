// Group credits and the pipeline ready registers.
// Every cycle in which the group is open takes one of the SKID_GROUPS credits.
// A cycle in which nothing transferred gives its credit back here two edges
// later, and every other group comes back through credit_release once the top
// has sent it. A stall pulse from the top closes the group for one cycle.
module ctr_index_credit
  import ctr_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              rst_logic_n,

  // From the top
  input  logic [1:0]        credit_release,
  input  logic              credit_stall,
  input  logic              credit_open,

  // Partition state
  input  logic              swept,
  input  logic [PIPES-1:0]  table_block,
  input  logic [PIPES-1:0]  taken,

  output logic [PIPES-1:0]  ready
);

  localparam int CREDIT_W = $clog2(SKID_GROUPS + 1);

  logic [1:0]          release_count;
  logic                stall;
  logic                banks_open;

  logic                group_open;
  logic                group_open_last;
  logic                empty_return;
  logic [CREDIT_W-1:0] credits;
  logic [CREDIT_W-1:0] credits_next;
  logic                open_next;

  // Pin registers
  always_ff @(posedge clk) begin
    if (!rst_logic_n) begin
      release_count <= '0;
      stall <= 1'b0;
      banks_open <= 1'b0;
    end else begin
      release_count <= credit_release;
      stall <= credit_stall;
      banks_open <= credit_open;
    end
  end

  // Credits of empty cycles
  always_ff @(posedge clk) begin
    if (!rst_logic_n) begin
      group_open_last <= 1'b0;
      empty_return <= 1'b0;
    end else begin
      group_open_last <= group_open;
      empty_return <= group_open_last & ~(|taken);
    end
  end

  // Credit counter
  assign credits_next = credits
                      - CREDIT_W'(group_open)
                      + CREDIT_W'(empty_return)
                      + CREDIT_W'(release_count);

  always_ff @(posedge clk) begin
    if (!rst_logic_n) begin
      credits <= CREDIT_W'(SKID_GROUPS);
    end else begin
      credits <= credits_next;
    end
  end

  // Ready registers
  // These take rst_n one edge before the logic behind them, so ready is
  // already low at the first edge at which that logic is held in reset.
  assign open_next = swept & banks_open & ~stall & (credits_next != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_open <= 1'b0;
      ready <= '0;
    end else begin
      group_open <= open_next;
      ready <= {PIPES{open_next}} & ~table_block;
    end
  end

endmodule
