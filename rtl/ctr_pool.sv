// Counter pool engine, top level
//
// The pipelines enter the index partition directly at the west pins. Its
// lanes feed the scheduler, which steers updates and read-and-clear commands
// to the four bank partitions. APB commands cross into clk through a
// four-phase handshake and are executed by the command endpoint.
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

  localparam int TOP_SCAN_LSB = PART_CHAINS * (BANKS + 1);

  // Resets
  logic                          index_rst_n;
  logic [BANKS-1:0]              bank_rst_n;
  logic                          core_rst_n;
  logic                          cmd_rst_n;
  logic                          pready_rst_n;
  logic                          apb_rst_n;

  // Index partition
  logic                          lane_group;
  logic [LANES-1:0]              lane_valid;
  logic [LANES*INDEX_W-1:0]      lane_index;
  logic [LANES-1:0]              lane_drop;
  logic [PIPES*LEN_W-1:0]        lane_len;
  logic [1:0]                    credit_release;
  logic                          credit_stall;
  logic                          credit_open;
  logic                          tbl_valid;
  logic                          tbl_ready;
  logic [1:0]                    tbl_op;
  logic [2:0]                    tbl_word;
  logic [3:0]                    tbl_strb;
  logic [31:0]                   tbl_wdata;
  logic [1:0]                    tbl_pipe;
  logic [PROF_W-1:0]             tbl_entry;
  logic                          tbl_done;
  logic [31:0]                   tbl_rdata;
  logic                          index_swept;

  // Bank partitions, sub-bank SUBBANKS*bank + local
  logic [NUM_SUB-1:0]            upd_valid;
  logic [NUM_SUB*ENTRY_W-1:0]    upd_entry;
  logic [NUM_SUB*BYTES_W-1:0]    upd_bytes;
  logic [NUM_SUB*PKTS_W-1:0]     upd_pkts;
  logic [NUM_SUB-1:0]            upd_credit;
  logic [BANKS-1:0]              rc_valid;
  logic [BANKS*LOCAL_W-1:0]      rc_sub;
  logic [BANKS*ENTRY_W-1:0]      rc_entry;
  logic [BANKS-1:0]              rc_done;
  logic [BANKS*CNT_W-1:0]        rc_bytes;
  logic [BANKS*CNT_W-1:0]        rc_pkts;
  logic [BANKS-1:0]              bank_swept;

  // Commands
  logic                          rc_req;
  logic [INDEX_W-1:0]            rc_index;
  logic                          rc_ack;
  logic                          req;
  logic                          req_write;
  logic [6:2]                    req_addr;
  logic [31:0]                   req_wdata;
  logic [3:0]                    req_strb;
  logic                          ack;
  logic [2*CNT_W-1:0]            resp_data;
  logic                          resp_err;
  logic                          engine_ready;
  logic [PIPES*32-1:0]           drop_count;

  // Inputs the top does not read
  logic                          unused_inputs;

  // Resets
  ctr_reset u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .index_rst_n(index_rst_n),
    .bank_rst_n(bank_rst_n),
    .core_rst_n(core_rst_n),
    .cmd_rst_n(cmd_rst_n),
    .pready_rst_n(pready_rst_n),
    .apb_rst_n(apb_rst_n)
  );

  // Index partition
  ctr_index u_index (
    .clk(clk),
    .rst_n(index_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[PART_CHAINS-1:0]),
    .scan_out(scan_out[PART_CHAINS-1:0]),
    .pipe0_valid(pipe0_valid),
    .pipe0_ready(pipe0_ready),
    .pipe0_meta(pipe0_meta),
    .pipe0_len(pipe0_len),
    .pipe0_prof(pipe0_prof),
    .pipe1_valid(pipe1_valid),
    .pipe1_ready(pipe1_ready),
    .pipe1_meta(pipe1_meta),
    .pipe1_len(pipe1_len),
    .pipe1_prof(pipe1_prof),
    .pipe2_valid(pipe2_valid),
    .pipe2_ready(pipe2_ready),
    .pipe2_meta(pipe2_meta),
    .pipe2_len(pipe2_len),
    .pipe2_prof(pipe2_prof),
    .pipe3_valid(pipe3_valid),
    .pipe3_ready(pipe3_ready),
    .pipe3_meta(pipe3_meta),
    .pipe3_len(pipe3_len),
    .pipe3_prof(pipe3_prof),
    .lane_group(lane_group),
    .lane_valid(lane_valid),
    .lane_index(lane_index),
    .lane_drop(lane_drop),
    .lane_len(lane_len),
    .credit_release(credit_release),
    .credit_stall(credit_stall),
    .credit_open(credit_open),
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
    .swept(index_swept)
  );

  // Scheduler and crossbar
  ctr_sched u_sched (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .lane_group(lane_group),
    .lane_valid(lane_valid),
    .lane_index(lane_index),
    .lane_len(lane_len),
    .credit_release(credit_release),
    .credit_stall(credit_stall),
    .upd_valid(upd_valid),
    .upd_entry(upd_entry),
    .upd_bytes(upd_bytes),
    .upd_pkts(upd_pkts),
    .upd_credit(upd_credit),
    .rc_req(rc_req),
    .rc_index(rc_index),
    .rc_ack(rc_ack),
    .rc_valid(rc_valid),
    .rc_sub(rc_sub),
    .rc_entry(rc_entry)
  );

  // Bank partitions
  ctr_bank u_bank0 (
    .clk(clk),
    .rst_n(bank_rst_n[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[PART_CHAINS*1 +: PART_CHAINS]),
    .scan_out(scan_out[PART_CHAINS*1 +: PART_CHAINS]),
    .upd_valid(upd_valid[SUBBANKS*0 +: SUBBANKS]),
    .upd_entry(upd_entry[SUBBANKS*ENTRY_W*0 +: SUBBANKS*ENTRY_W]),
    .upd_bytes(upd_bytes[SUBBANKS*BYTES_W*0 +: SUBBANKS*BYTES_W]),
    .upd_pkts(upd_pkts[SUBBANKS*PKTS_W*0 +: SUBBANKS*PKTS_W]),
    .upd_credit(upd_credit[SUBBANKS*0 +: SUBBANKS]),
    .rc_valid(rc_valid[0]),
    .rc_sub(rc_sub[LOCAL_W*0 +: LOCAL_W]),
    .rc_entry(rc_entry[ENTRY_W*0 +: ENTRY_W]),
    .rc_done(rc_done[0]),
    .rc_bytes(rc_bytes[CNT_W*0 +: CNT_W]),
    .rc_pkts(rc_pkts[CNT_W*0 +: CNT_W]),
    .swept(bank_swept[0])
  );

  ctr_bank u_bank1 (
    .clk(clk),
    .rst_n(bank_rst_n[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[PART_CHAINS*2 +: PART_CHAINS]),
    .scan_out(scan_out[PART_CHAINS*2 +: PART_CHAINS]),
    .upd_valid(upd_valid[SUBBANKS*1 +: SUBBANKS]),
    .upd_entry(upd_entry[SUBBANKS*ENTRY_W*1 +: SUBBANKS*ENTRY_W]),
    .upd_bytes(upd_bytes[SUBBANKS*BYTES_W*1 +: SUBBANKS*BYTES_W]),
    .upd_pkts(upd_pkts[SUBBANKS*PKTS_W*1 +: SUBBANKS*PKTS_W]),
    .upd_credit(upd_credit[SUBBANKS*1 +: SUBBANKS]),
    .rc_valid(rc_valid[1]),
    .rc_sub(rc_sub[LOCAL_W*1 +: LOCAL_W]),
    .rc_entry(rc_entry[ENTRY_W*1 +: ENTRY_W]),
    .rc_done(rc_done[1]),
    .rc_bytes(rc_bytes[CNT_W*1 +: CNT_W]),
    .rc_pkts(rc_pkts[CNT_W*1 +: CNT_W]),
    .swept(bank_swept[1])
  );

  ctr_bank u_bank2 (
    .clk(clk),
    .rst_n(bank_rst_n[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[PART_CHAINS*3 +: PART_CHAINS]),
    .scan_out(scan_out[PART_CHAINS*3 +: PART_CHAINS]),
    .upd_valid(upd_valid[SUBBANKS*2 +: SUBBANKS]),
    .upd_entry(upd_entry[SUBBANKS*ENTRY_W*2 +: SUBBANKS*ENTRY_W]),
    .upd_bytes(upd_bytes[SUBBANKS*BYTES_W*2 +: SUBBANKS*BYTES_W]),
    .upd_pkts(upd_pkts[SUBBANKS*PKTS_W*2 +: SUBBANKS*PKTS_W]),
    .upd_credit(upd_credit[SUBBANKS*2 +: SUBBANKS]),
    .rc_valid(rc_valid[2]),
    .rc_sub(rc_sub[LOCAL_W*2 +: LOCAL_W]),
    .rc_entry(rc_entry[ENTRY_W*2 +: ENTRY_W]),
    .rc_done(rc_done[2]),
    .rc_bytes(rc_bytes[CNT_W*2 +: CNT_W]),
    .rc_pkts(rc_pkts[CNT_W*2 +: CNT_W]),
    .swept(bank_swept[2])
  );

  ctr_bank u_bank3 (
    .clk(clk),
    .rst_n(bank_rst_n[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[PART_CHAINS*4 +: PART_CHAINS]),
    .scan_out(scan_out[PART_CHAINS*4 +: PART_CHAINS]),
    .upd_valid(upd_valid[SUBBANKS*3 +: SUBBANKS]),
    .upd_entry(upd_entry[SUBBANKS*ENTRY_W*3 +: SUBBANKS*ENTRY_W]),
    .upd_bytes(upd_bytes[SUBBANKS*BYTES_W*3 +: SUBBANKS*BYTES_W]),
    .upd_pkts(upd_pkts[SUBBANKS*PKTS_W*3 +: SUBBANKS*PKTS_W]),
    .upd_credit(upd_credit[SUBBANKS*3 +: SUBBANKS]),
    .rc_valid(rc_valid[3]),
    .rc_sub(rc_sub[LOCAL_W*3 +: LOCAL_W]),
    .rc_entry(rc_entry[ENTRY_W*3 +: ENTRY_W]),
    .rc_done(rc_done[3]),
    .rc_bytes(rc_bytes[CNT_W*3 +: CNT_W]),
    .rc_pkts(rc_pkts[CNT_W*3 +: CNT_W]),
    .swept(bank_swept[3])
  );

  // Sweep state
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      credit_open <= 1'b0;
      engine_ready <= 1'b0;
    end else begin
      credit_open <= &bank_swept;
      engine_ready <= index_swept & (&bank_swept);
    end
  end

  // Drop counters
  ctr_drop u_drop (
    .clk(clk),
    .rst_n(core_rst_n),
    .lane_group(lane_group),
    .lane_drop(lane_drop),
    .drop_count(drop_count)
  );

  // Command endpoint in clk
  ctr_core_cmd u_cmd (
    .clk(clk),
    .rst_n(core_rst_n),
    .cmd_rst_n(cmd_rst_n),
    .req(req),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .req_strb(req_strb),
    .ack(ack),
    .resp_data(resp_data),
    .resp_err(resp_err),
    .engine_ready(engine_ready),
    .drop_count(drop_count),
    .rc_req(rc_req),
    .rc_index(rc_index),
    .rc_ack(rc_ack),
    .rc_done(rc_done),
    .rc_bytes(rc_bytes),
    .rc_pkts(rc_pkts),
    .tbl_valid(tbl_valid),
    .tbl_ready(tbl_ready),
    .tbl_op(tbl_op),
    .tbl_word(tbl_word),
    .tbl_strb(tbl_strb),
    .tbl_wdata(tbl_wdata),
    .tbl_pipe(tbl_pipe),
    .tbl_entry(tbl_entry),
    .tbl_done(tbl_done),
    .tbl_rdata(tbl_rdata)
  );

  // APB slave in pclk
  ctr_apb u_apb (
    .pclk(pclk),
    .pready_rst_n(pready_rst_n),
    .rst_n(apb_rst_n),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .pstrb(pstrb),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .req(req),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .req_strb(req_strb),
    .ack(ack),
    .resp_data(resp_data),
    .resp_err(resp_err)
  );

  // Scan chains of the top, tied low until the flow stitches them
  assign scan_out[ALL_CHAINS-1:TOP_SCAN_LSB] = '0;
  assign unused_inputs = ^{scan_in[ALL_CHAINS-1:TOP_SCAN_LSB], pprot};

endmodule
