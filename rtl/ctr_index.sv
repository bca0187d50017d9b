// Index partition: four profile lookup pipelines, group credits and profile staging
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

  logic                              rst_logic_n;
  logic [PIPES-1:0]                  ready;
  logic [PIPES-1:0]                  valid;
  logic [PIPES-1:0][META_W-1:0]      meta;
  logic [PIPES-1:0][LEN_W-1:0]       len;
  logic [PIPES-1:0][PROF_W-1:0]      prof;
  logic [PIPES-1:0]                  taken;
  logic [PIPES-1:0]                  slot_valid;

  logic [PIPES-1:0]                  table_access;
  logic                              table_write;
  logic [PROF_W-1:0]                 table_addr;
  logic [ENTRY_BITS-1:0]             table_wdata;
  logic [PIPES-1:0][ENTRY_BITS-1:0]  table_rdata;
  logic [PIPES-1:0]                  table_block;

  // Reset for everything behind the ready registers
  always_ff @(posedge clk) begin
    rst_logic_n <= rst_n;
  end

  // Pipeline pins
  assign valid = {pipe3_valid, pipe2_valid, pipe1_valid, pipe0_valid};
  assign meta = {pipe3_meta, pipe2_meta, pipe1_meta, pipe0_meta};
  assign len = {pipe3_len, pipe2_len, pipe1_len, pipe0_len};
  assign prof = {pipe3_prof, pipe2_prof, pipe1_prof, pipe0_prof};

  assign pipe0_ready = ready[0];
  assign pipe1_ready = ready[1];
  assign pipe2_ready = ready[2];
  assign pipe3_ready = ready[3];

  // Lookup pipelines
  ctr_index_pipe u_pipe0 (
    .clk(clk),
    .rst_n(rst_logic_n),
    .scan_en(scan_en),
    .valid(valid[0]),
    .ready(ready[0]),
    .meta(meta[0]),
    .len(len[0]),
    .prof(prof[0]),
    .taken(taken[0]),
    .table_access(table_access[0]),
    .table_write(table_write),
    .table_addr(table_addr),
    .table_wdata(table_wdata),
    .table_rdata(table_rdata[0]),
    .slot_valid(slot_valid[0]),
    .lane_valid(lane_valid[0*SLOTS +: SLOTS]),
    .lane_drop(lane_drop[0*SLOTS +: SLOTS]),
    .lane_index(lane_index[0*SLOTS*INDEX_W +: SLOTS*INDEX_W]),
    .lane_len(lane_len[0*LEN_W +: LEN_W])
  );

  ctr_index_pipe u_pipe1 (
    .clk(clk),
    .rst_n(rst_logic_n),
    .scan_en(scan_en),
    .valid(valid[1]),
    .ready(ready[1]),
    .meta(meta[1]),
    .len(len[1]),
    .prof(prof[1]),
    .taken(taken[1]),
    .table_access(table_access[1]),
    .table_write(table_write),
    .table_addr(table_addr),
    .table_wdata(table_wdata),
    .table_rdata(table_rdata[1]),
    .slot_valid(slot_valid[1]),
    .lane_valid(lane_valid[1*SLOTS +: SLOTS]),
    .lane_drop(lane_drop[1*SLOTS +: SLOTS]),
    .lane_index(lane_index[1*SLOTS*INDEX_W +: SLOTS*INDEX_W]),
    .lane_len(lane_len[1*LEN_W +: LEN_W])
  );

  ctr_index_pipe u_pipe2 (
    .clk(clk),
    .rst_n(rst_logic_n),
    .scan_en(scan_en),
    .valid(valid[2]),
    .ready(ready[2]),
    .meta(meta[2]),
    .len(len[2]),
    .prof(prof[2]),
    .taken(taken[2]),
    .table_access(table_access[2]),
    .table_write(table_write),
    .table_addr(table_addr),
    .table_wdata(table_wdata),
    .table_rdata(table_rdata[2]),
    .slot_valid(slot_valid[2]),
    .lane_valid(lane_valid[2*SLOTS +: SLOTS]),
    .lane_drop(lane_drop[2*SLOTS +: SLOTS]),
    .lane_index(lane_index[2*SLOTS*INDEX_W +: SLOTS*INDEX_W]),
    .lane_len(lane_len[2*LEN_W +: LEN_W])
  );

  ctr_index_pipe u_pipe3 (
    .clk(clk),
    .rst_n(rst_logic_n),
    .scan_en(scan_en),
    .valid(valid[3]),
    .ready(ready[3]),
    .meta(meta[3]),
    .len(len[3]),
    .prof(prof[3]),
    .taken(taken[3]),
    .table_access(table_access[3]),
    .table_write(table_write),
    .table_addr(table_addr),
    .table_wdata(table_wdata),
    .table_rdata(table_rdata[3]),
    .slot_valid(slot_valid[3]),
    .lane_valid(lane_valid[3*SLOTS +: SLOTS]),
    .lane_drop(lane_drop[3*SLOTS +: SLOTS]),
    .lane_index(lane_index[3*SLOTS*INDEX_W +: SLOTS*INDEX_W]),
    .lane_len(lane_len[3*LEN_W +: LEN_W])
  );

  // Lane group
  always_ff @(posedge clk) begin
    if (!rst_logic_n) begin
      lane_group <= 1'b0;
    end else begin
      lane_group <= |slot_valid;
    end
  end

  // Group credits and ready
  ctr_index_credit u_credit (
    .clk(clk),
    .rst_n(rst_n),
    .rst_logic_n(rst_logic_n),
    .credit_release(credit_release),
    .credit_stall(credit_stall),
    .credit_open(credit_open),
    .swept(swept),
    .table_block(table_block),
    .taken(taken),
    .ready(ready)
  );

  // Profile staging and clear sweep
  ctr_index_staging u_staging (
    .clk(clk),
    .rst_n(rst_n),
    .rst_logic_n(rst_logic_n),
    .scan_en(scan_en),
    .tbl_valid(tbl_valid),
    .tbl_ready(tbl_ready),
    .tbl_op(tbl_op),
    .tbl_word(tbl_word),
    .tbl_strb(tbl_strb),
    .tbl_wdata(tbl_wdata),
    .tbl_pipe(tbl_pipe),
    .tbl_entry(tbl_entry),
    .tbl_done(tbl_done),
    .tbl_rdata(tbl_rdata),
    .table_access(table_access),
    .table_write(table_write),
    .table_addr(table_addr),
    .table_wdata(table_wdata),
    .table_rdata(table_rdata),
    .table_block(table_block),
    .swept(swept)
  );

  // Scan chains are stitched by the flow
  assign scan_out = '0;


endmodule
