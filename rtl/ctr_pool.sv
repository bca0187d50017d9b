module ctr_pool
  import ctr_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         pclk,
  input  logic                         presetn,
  input  logic                         scan_en,
  input  logic                         test_mode,
  input  logic [ALL_CHAINS-1:0]        scan_in,
  output logic [ALL_CHAINS-1:0]        scan_out,

  // Pipelines
  input  logic                         pipe0_valid,
  output logic                         pipe0_ready,
  input  logic [META_W-1:0]            pipe0_meta,
  input  logic [LEN_W-1:0]             pipe0_len,
  input  logic [PROF_W-1:0]            pipe0_prof,
  input  logic                         pipe1_valid,
  output logic                         pipe1_ready,
  input  logic [META_W-1:0]            pipe1_meta,
  input  logic [LEN_W-1:0]             pipe1_len,
  input  logic [PROF_W-1:0]            pipe1_prof,
  input  logic                         pipe2_valid,
  output logic                         pipe2_ready,
  input  logic [META_W-1:0]            pipe2_meta,
  input  logic [LEN_W-1:0]             pipe2_len,
  input  logic [PROF_W-1:0]            pipe2_prof,
  input  logic                         pipe3_valid,
  output logic                         pipe3_ready,
  input  logic [META_W-1:0]            pipe3_meta,
  input  logic [LEN_W-1:0]             pipe3_len,
  input  logic [PROF_W-1:0]            pipe3_prof,

  // APB4
  input  logic                         psel,
  input  logic                         penable,
  input  logic                         pwrite,
  input  logic [11:0]                  paddr,
  input  logic [31:0]                  pwdata,
  input  logic [3:0]                   pstrb,
  input  logic [2:0]                   pprot,
  output logic [31:0]                  prdata,
  output logic                         pready,
  output logic                         pslverr
);

  assign scan_out = '0;

endmodule
