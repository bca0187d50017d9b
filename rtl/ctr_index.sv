module ctr_index
  import ctr_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         test_mode,
  input  logic [PART_CHAINS-1:0]       scan_in,
  output logic [PART_CHAINS-1:0]       scan_out,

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

  // Lanes to the top, lane 4*p+s is slot s of pipeline p
  output logic                         lane_group,
  output logic [LANES-1:0]             lane_valid,
  output logic [LANES*INDEX_W-1:0]     lane_index,
  output logic [LANES-1:0]             lane_drop,
  output logic [PIPES*LEN_W-1:0]       lane_len,

  // Group credits from the top
  input  logic [1:0]                   credit_release,
  input  logic                         credit_stall,
  input  logic                         credit_open,

  // Profile staging access from the top
  input  logic                         tbl_valid,
  output logic                         tbl_ready,
  input  logic [1:0]                   tbl_op,
  input  logic [2:0]                   tbl_word,
  input  logic [3:0]                   tbl_strb,
  input  logic [31:0]                  tbl_wdata,
  input  logic [1:0]                   tbl_pipe,
  input  logic [PROF_W-1:0]            tbl_entry,
  output logic                         tbl_done,
  output logic [31:0]                  tbl_rdata,

  output logic                         swept
);

  assign scan_out = '0;

endmodule
