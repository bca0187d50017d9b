// Reset synchronizers and reset pipelines of both clock domains
//
// The core reset is synchronized once and then fanned out through one
// register per partition and one for the top's own clk logic, so each copy
// can be placed beside the logic it serves. The index copy is one stage
// earlier, because the index partition delays its logic one stage behind
// its ready registers. The APB reset is synchronized into pclk, where pready
// is masked by the synchronizer's output and the APB registers take it one
// stage later, and into clk for the command endpoint.
module ctr_reset
  import ctr_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             pclk,
  input  logic             presetn,

  // Core reset copies
  output logic             index_rst_n,
  output logic [BANKS-1:0] bank_rst_n,
  output logic             core_rst_n,

  // APB reset copies
  output logic             cmd_rst_n,
  output logic             pready_rst_n,
  output logic             apb_rst_n
);

  logic core_sync_n;
  logic core_stage_n;

  // Core reset
  ctr_rst_sync u_core_sync (
    .clk(clk),
    .rst_in_n(rst_n),
    .rst_out_n(core_sync_n)
  );

  // Copies with equal inputs are kept apart, so synthesis does not merge
  // them and each can be placed beside its partition.
  (* keep *)
  always_ff @(posedge clk) begin
    index_rst_n <= core_sync_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    core_stage_n <= core_sync_n;
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_bank_rst
    (* keep *)
    always_ff @(posedge clk) begin
      bank_rst_n[bank] <= core_stage_n;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    core_rst_n <= core_stage_n;
  end

  // APB reset into clk for the command endpoint
  ctr_rst_sync u_cmd_sync (
    .clk(clk),
    .rst_in_n(presetn),
    .rst_out_n(cmd_rst_n)
  );

  // APB reset
  ctr_rst_sync u_apb_sync (
    .clk(pclk),
    .rst_in_n(presetn),
    .rst_out_n(pready_rst_n)
  );

  always_ff @(posedge pclk) begin
    apb_rst_n <= pready_rst_n;
  end

endmodule
