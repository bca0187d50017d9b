// Update scheduler of the top level
//
// Groups from the index partition's lane register are merged per pipeline,
// then either load the head register or wait in the skid queue, in order.
// The head sends each lane to its sub-bank's crossbar register as credits
// allow, and returns one group credit to the index partition when a group
// leaves, plus a stall pulse for every extra cycle a group spends at the
// head. A read-and-clear is issued to its bank in a cycle in which its
// sub-bank gets no update.
module ctr_sched
  import ctr_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // Lane register outputs of the index partition
  input  logic                         lane_group,
  input  logic [LANES-1:0]             lane_valid,
  input  logic [LANES*INDEX_W-1:0]     lane_index,
  input  logic [PIPES*LEN_W-1:0]       lane_len,

  // Group credits to the index partition
  output logic [1:0]                   credit_release,
  output logic                         credit_stall,

  // Crossbar registers, sub-bank SUBBANKS*bank + local
  output logic [NUM_SUB-1:0]           upd_valid,
  output logic [NUM_SUB*ENTRY_W-1:0]   upd_entry,
  output logic [NUM_SUB*BYTES_W-1:0]   upd_bytes,
  output logic [NUM_SUB*PKTS_W-1:0]    upd_pkts,
  input  logic [NUM_SUB-1:0]           upd_credit,

  // Read-and-clear issue
  input  logic                         rc_req,
  input  logic [INDEX_W-1:0]           rc_index,
  output logic                         rc_ack,
  output logic [BANKS-1:0]             rc_valid,
  output logic [BANKS*LOCAL_W-1:0]     rc_sub,
  output logic [BANKS*ENTRY_W-1:0]     rc_entry
);

  localparam int CREDIT_W = 3;

  logic                                merge_live;
  logic                                merge_empty;
  logic [LANES-1:0]                    merge_valid;
  logic [LANES*INDEX_W-1:0]            merge_index;
  logic [LANES*COUNT_W-1:0]            merge_count;
  logic [PIPES*LEN_W-1:0]              merge_len;

  logic                                skid_empty;
  logic                                skid_push;
  logic                                skid_pop;

  logic                                head_offer;
  logic [LANES-1:0]                    head_valid;
  logic [LANES*INDEX_W-1:0]            head_index;
  logic [LANES*COUNT_W-1:0]            head_count;
  logic [PIPES*LEN_W-1:0]              head_len;
  logic                                head_full;
  logic                                head_leave;
  logic                                head_free;
  logic [NUM_SUB-1:0]                  head_send;

  logic [NUM_SUB-1:0]                  credit_in;
  logic [NUM_SUB-1:0][CREDIT_W-1:0]    sub_credit;
  logic [NUM_SUB-1:0]                  sub_open;

  logic                                rc_capture;
  logic                                rc_armed;
  logic [NUM_SUB-1:0]                  rc_take;

  // Merge registers, one per pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_live <= 1'b0;
      merge_empty <= 1'b0;
    end else begin
      merge_live <= lane_group & |lane_valid;
      merge_empty <= lane_group & ~|lane_valid;
    end
  end

  for (genvar pipe = 0; pipe < PIPES; pipe++) begin : g_merge
    localparam int PIPE_LANES = LANES / PIPES;

    ctr_merge u_merge (
      .clk(clk),
      .rst_n(rst_n),
      .lane_valid(lane_valid[pipe*PIPE_LANES +: PIPE_LANES]),
      .lane_index(lane_index[pipe*PIPE_LANES*INDEX_W +: PIPE_LANES*INDEX_W]),
      .lane_len(lane_len[pipe*LEN_W +: LEN_W]),
      .merge_valid(merge_valid[pipe*PIPE_LANES +: PIPE_LANES]),
      .merge_index(merge_index[pipe*PIPE_LANES*INDEX_W +: PIPE_LANES*INDEX_W]),
      .merge_count(merge_count[pipe*PIPE_LANES*COUNT_W +: PIPE_LANES*COUNT_W]),
      .merge_len(merge_len[pipe*LEN_W +: LEN_W])
    );
  end

  // Head or skid queue
  // The merged group goes straight to the head only when nothing waits
  // ahead of it, so groups leave in the order they arrived. The skid queue
  // makes that choice for the head's load word itself.
  assign skid_pop = head_free & ~skid_empty;
  assign skid_push = merge_live & ~(head_free & skid_empty);
  assign head_offer = merge_live | ~skid_empty;

  ctr_skid u_skid (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write(merge_live),
    .push(skid_push),
    .push_valid(merge_valid),
    .push_index(merge_index),
    .push_count(merge_count),
    .push_len(merge_len),
    .pop(skid_pop),
    .empty(skid_empty),
    .head_valid(head_valid),
    .head_index(head_index),
    .head_count(head_count),
    .head_len(head_len)
  );

  ctr_head u_head (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .offer(head_offer),
    .load_valid(head_valid),
    .load_index(head_index),
    .load_count(head_count),
    .load_len(head_len),
    .open(sub_open),
    .full(head_full),
    .leave(head_leave),
    .free(head_free),
    .send(head_send),
    .upd_valid(upd_valid),
    .upd_entry(upd_entry),
    .upd_bytes(upd_bytes),
    .upd_pkts(upd_pkts)
  );

  // Group credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_release <= '0;
      credit_stall <= 1'b0;
    end else begin
      credit_release <= {head_leave & merge_empty, head_leave ^ merge_empty};
      credit_stall <= head_full & ~head_leave;
    end
  end

  // Sub-bank credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= '0;
    end else begin
      credit_in <= upd_credit;
    end
  end

  for (genvar sub = 0; sub < NUM_SUB; sub++) begin : g_credit
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        sub_credit[sub] <= CREDIT_W'(UPD_QUEUE);
      end else if (head_send[sub] != credit_in[sub]) begin
        if (credit_in[sub]) begin
          sub_credit[sub] <= sub_credit[sub] + 1'b1;
        end else begin
          sub_credit[sub] <= sub_credit[sub] - 1'b1;
        end
      end
    end

    assign sub_open[sub] = |sub_credit[sub] & ~rc_take[sub];
  end

  // Read-and-clear issue
  // The command is captured one cycle ahead of its issue, so the sub-bank it
  // takes comes from a flop when the head picks its lanes. A request that is
  // still high while rc_ack is high has been served.
  assign rc_capture = rc_req & ~rc_armed & ~rc_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rc_armed <= 1'b0;
      rc_take <= '0;
      rc_ack <= 1'b0;
      rc_valid <= '0;
      rc_sub <= '0;
      rc_entry <= '0;
    end else begin
      rc_armed <= rc_capture;
      for (int sub = 0; sub < NUM_SUB; sub++) begin
        rc_take[sub] <= rc_capture & (rc_index % INDEX_W'(NUM_SUB) == INDEX_W'(sub));
      end
      rc_ack <= rc_armed;
      for (int bank = 0; bank < BANKS; bank++) begin
        rc_valid[bank] <= |rc_take[bank*SUBBANKS +: SUBBANKS];
        if (rc_capture) begin
          rc_sub[bank*LOCAL_W +: LOCAL_W] <= LOCAL_W'(rc_index % INDEX_W'(SUBBANKS));
          rc_entry[bank*ENTRY_W +: ENTRY_W] <= ENTRY_W'(rc_index / INDEX_W'(NUM_SUB));
        end
      end
    end
  end

endmodule
