// Core side of the APB handshake, which executes register commands in clk
//
// A new request is captured and in the next cycle either answered at once or
// sent to the scheduler (read-and-clear) or to the index partition (staging
// access). The response is loaded with ack and held until req falls. The
// handshake is reset by presetn only, so a result formed before a core reset
// is still returned, while the requests to the partitions are reset with the
// core and the command then ends with an error. After presetn those requests
// run to their end before the next command starts, so no partition sees one
// withdrawn.
module ctr_core_cmd
  import ctr_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     cmd_rst_n,

  // Handshake with the APB side
  input  logic                     req,
  input  logic                     req_write,
  input  logic [6:2]               req_addr,
  input  logic [31:0]              req_wdata,
  input  logic [3:0]               req_strb,
  output logic                     ack,
  output logic [2*CNT_W-1:0]       resp_data,
  output logic                     resp_err,

  // Engine state
  input  logic                     engine_ready,
  input  logic [PIPES*32-1:0]      drop_count,

  // Read-and-clear
  output logic                     rc_req,
  output logic [INDEX_W-1:0]       rc_index,
  input  logic                     rc_ack,
  input  logic [BANKS-1:0]         rc_done,
  input  logic [BANKS*CNT_W-1:0]   rc_bytes,
  input  logic [BANKS*CNT_W-1:0]   rc_pkts,

  // Profile staging
  output logic                     tbl_valid,
  input  logic                     tbl_ready,
  output logic [1:0]               tbl_op,
  output logic [2:0]               tbl_word,
  output logic [3:0]               tbl_strb,
  output logic [31:0]              tbl_wdata,
  output logic [1:0]               tbl_pipe,
  output logic [PROF_W-1:0]        tbl_entry,
  input  logic                     tbl_done,
  input  logic [31:0]              tbl_rdata
);

  localparam int BANK_W = $clog2(BANKS);

  logic                  req_sync;
  logic                  busy;
  logic                  dispatch;
  logic                  start;
  logic                  finish;
  logic                  finish_err;

  logic                  cmd_write;
  logic [6:2]            cmd_addr;
  logic [31:0]           cmd_wdata;
  logic [3:0]            cmd_strb;

  logic                  is_status;
  logic                  is_drop;
  logic                  is_rc;
  logic                  is_stage;
  logic                  is_prof;
  logic                  rc_outside;
  logic                  answer_now;
  logic                  error_now;

  logic                  rc_active;
  logic                  tbl_active;
  logic                  rc_launch;
  logic                  tbl_launch;
  logic                  rc_finish;
  logic                  tbl_finish;
  logic                  lost;
  logic [BANK_W-1:0]     rc_bank;
  logic [CNT_W-1:0]      rc_bytes_sel;
  logic [CNT_W-1:0]      rc_pkts_sel;
  logic [31:0]           drop_sel;
  logic [31:0]           resp_low;

  // Request synchronizer
  ctr_sync u_req_sync (
    .clk(clk),
    .d(req),
    .q(req_sync)
  );

  assign start = req_sync & ~ack & ~busy & ~rc_active & ~tbl_active;

  // Request capture
  always_ff @(posedge clk) begin
    if (start) begin
      cmd_write <= req_write;
      cmd_addr <= req_addr;
      cmd_wdata <= req_wdata;
      cmd_strb <= req_strb;
    end
  end

  // Command decode
  assign is_status = cmd_addr == 5'h02;
  assign is_drop = cmd_addr[6:4] == 3'b001;
  assign is_rc = cmd_addr == 5'h08;
  assign is_stage = cmd_addr[6:5] == 2'b10;
  assign is_prof = cmd_addr == 5'h18;
  assign rc_outside = cmd_wdata >= 32'(POOL);

  // Commands answered in the dispatch cycle
  assign error_now = ~is_status & (~engine_ready | (is_rc & rc_outside));
  assign answer_now = is_status | is_drop | error_now;

  assign rc_launch = dispatch & is_rc & ~error_now;
  assign tbl_launch = dispatch & (is_stage | is_prof) & ~error_now;

  // Commands answered by a partition
  assign rc_finish = rc_active & rc_done[rc_bank];
  assign tbl_finish = tbl_active & tbl_done;

  // A core reset took the command away
  assign lost = ~dispatch & ~(rst_n & (rc_active | tbl_active));

  assign finish = busy & ((dispatch & answer_now) | rc_finish | tbl_finish | lost);
  assign finish_err = dispatch ? error_now : ~(rc_finish | tbl_finish);

  // Handshake, reset by presetn only
  always_ff @(posedge clk) begin
    if (!cmd_rst_n) begin
      busy <= 1'b0;
      dispatch <= 1'b0;
      ack <= 1'b0;
    end else begin
      dispatch <= start;
      if (start) begin
        busy <= 1'b1;
      end else if (finish) begin
        busy <= 1'b0;
      end
      if (finish) begin
        ack <= 1'b1;
      end else if (!req_sync) begin
        ack <= 1'b0;
      end
    end
  end

  // Response
  assign rc_bytes_sel = rc_bytes[CNT_W*rc_bank +: CNT_W];
  assign rc_pkts_sel = rc_pkts[CNT_W*rc_bank +: CNT_W];
  assign drop_sel = drop_count[32*cmd_addr[3:2] +: 32];

  assign resp_low = ({32{dispatch & is_status}} & {31'b0, engine_ready})
                  | ({32{dispatch & is_drop & ~error_now}} & drop_sel)
                  | ({32{tbl_finish}} & tbl_rdata)
                  | ({32{rc_finish}} & rc_bytes_sel[31:0]);

  always_ff @(posedge clk) begin
    if (finish) begin
      resp_data <= {rc_pkts_sel, rc_bytes_sel[CNT_W-1:32], resp_low};
      resp_err <= finish_err;
    end
  end

  // Read-and-clear request, reset with the core
  always_ff @(posedge clk) begin
    if (rc_launch) begin
      rc_bank <= BANK_W'((cmd_wdata[INDEX_W-1:0] % INDEX_W'(NUM_SUB)) / INDEX_W'(SUBBANKS));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rc_req <= 1'b0;
      rc_active <= 1'b0;
    end else if (rc_launch) begin
      rc_req <= 1'b1;
      rc_active <= 1'b1;
    end else begin
      if (rc_ack) begin
        rc_req <= 1'b0;
      end
      if (rc_done[rc_bank]) begin
        rc_active <= 1'b0;
      end
    end
  end

  assign rc_index = cmd_wdata[INDEX_W-1:0];

  // Staging request, reset with the core
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_valid <= 1'b0;
      tbl_active <= 1'b0;
    end else if (tbl_launch) begin
      tbl_valid <= 1'b1;
      tbl_active <= 1'b1;
    end else begin
      if (tbl_ready) begin
        tbl_valid <= 1'b0;
      end
      if (tbl_done) begin
        tbl_active <= 1'b0;
      end
    end
  end

  assign tbl_op = is_stage ? (cmd_write ? TBL_WRITE : TBL_READ) : (cmd_wdata[16] ? TBL_FETCH : TBL_COMMIT);
  assign tbl_word = cmd_addr[4:2];
  assign tbl_strb = cmd_strb;
  assign tbl_wdata = cmd_wdata;
  assign tbl_pipe = cmd_wdata[9:8];
  assign tbl_entry = cmd_wdata[PROF_W-1:0];

endmodule
