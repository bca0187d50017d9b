// One sub-bank: the update queue, the byte and packet counter memories and
// their read-add-write pipeline. An operation (update, read-and-clear or sweep
// clear) reads the memories at the edge it is issued, is summed at the next
// edge and written at the one after. The two operations not yet written when
// a read is issued are forwarded, and their entry compares are made at issue
// so the sum loop holds only a flat AND-OR mux and the adder.
module ctr_subbank
  import ctr_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // Updates
  input  logic               upd_valid,
  input  logic [ENTRY_W-1:0] upd_entry,
  input  logic [BYTES_W-1:0] upd_bytes,
  input  logic [PKTS_W-1:0]  upd_pkts,
  output logic               upd_credit,

  // Read-and-clear
  input  logic               rc_land,
  input  logic [ENTRY_W-1:0] rc_entry,
  output logic               rc_old_valid,
  output logic [CNT_W-1:0]   rc_old_bytes,
  output logic [CNT_W-1:0]   rc_old_pkts,

  // Clear sweep
  input  logic               sweeping,
  input  logic [ENTRY_W-1:0] sweep_entry
);

  localparam int OCC_W = $clog2(UPD_QUEUE + 1);

  logic               head_valid;
  logic [ENTRY_W-1:0] head_entry;
  logic [BYTES_W-1:0] head_bytes;
  logic [PKTS_W-1:0]  head_pkts;
  logic               head_ready;
  logic               queue_empty;
  logic [OCC_W-1:0]   queue_count;

  logic               rc_wait;
  logic               rc_pending;
  logic [OCC_W-1:0]   rc_ahead;
  logic [OCC_W-1:0]   ahead;
  logic               rc_go;

  logic               take;
  logic               op_valid;
  logic               op_read;
  logic [ENTRY_W-1:0] op_entry;
  logic [BYTES_W-1:0] op_bytes;
  logic [PKTS_W-1:0]  op_pkts;
  logic               near_hit;
  logic               far_hit;
  logic               fwd_sum;
  logic               fwd_write;
  logic               rd_en;

  logic               read_valid;
  logic               read_rc;
  logic               read_fwd_sum;
  logic               read_fwd_write;
  logic               read_use_mem;
  logic [ENTRY_W-1:0] read_entry;
  logic [BYTES_W-1:0] read_bytes;
  logic [PKTS_W-1:0]  read_pkts;
  logic               read_clk;

  logic [CNT_W-1:0]   mem_bytes;
  logic [CNT_W-1:0]   mem_pkts;
  logic [CNT_W-1:0]   base_bytes;
  logic [CNT_W-1:0]   base_pkts;

  logic               sum_valid;
  logic               sum_rc;
  logic [ENTRY_W-1:0] sum_entry;
  logic [CNT_W-1:0]   sum_bytes;
  logic [CNT_W-1:0]   sum_pkts;
  logic               sum_clk;

  logic [CNT_W-1:0]   new_bytes;
  logic [CNT_W-1:0]   new_pkts;
  logic [CNT_W-1:0]   write_bytes;
  logic [CNT_W-1:0]   write_pkts;
  logic [CNT_W-1:0]   written_bytes;
  logic [CNT_W-1:0]   written_pkts;
  logic               write_clk;

  // Update queue
  ctr_upd_queue u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(upd_valid),
    .in_entry(upd_entry),
    .in_bytes(upd_bytes),
    .in_pkts(upd_pkts),
    .head_valid(head_valid),
    .head_entry(head_entry),
    .head_bytes(head_bytes),
    .head_pkts(head_pkts),
    .head_ready(head_ready),
    .empty(queue_empty),
    .count(queue_count),
    .credit(upd_credit)
  );

  // Read-and-clear ordering. The command goes ahead of every update that
  // arrives after it, but the updates already queued when it lands are
  // counted down and issued first, so they are included in the result.
  assign rc_pending = rc_land | rc_wait;
  assign ahead = rc_land ? queue_count : rc_ahead;
  assign rc_go = rc_pending & ~sweeping & (rc_land ? queue_empty : rc_ahead == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rc_wait <= 1'b0;
    end else begin
      rc_wait <= rc_pending & ~rc_go;
    end
  end

  always_ff @(posedge clk) begin
    rc_ahead <= ahead - OCC_W'(take);
  end

  // Issue slot: sweep, then read-and-clear, then the queue
  assign head_ready = ~sweeping & ~rc_go;
  assign take = head_ready & head_valid;
  assign op_valid = sweeping | rc_go | take;
  assign op_read = rc_go | take;
  assign op_entry = sweeping ? sweep_entry : (rc_go ? rc_entry : head_entry);
  assign op_bytes = head_bytes & {BYTES_W{take}};
  assign op_pkts = head_pkts & {PKTS_W{take}};

  // Forwarding selects, newest first. A read-and-clear one ahead leaves
  // zero, so neither source is selected then. A sweep clear selects nothing.
  assign near_hit = read_valid & (read_entry == op_entry);
  assign far_hit = sum_valid & (sum_entry == op_entry);
  assign fwd_sum = op_read & near_hit & ~read_rc;
  assign fwd_write = op_read & ~near_hit & far_hit;
  assign rd_en = op_read & ~near_hit & ~far_hit;

  // Read stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_rc <= 1'b0;
    end else begin
      read_valid <= op_valid;
      read_rc <= rc_go;
    end
  end

  always_ff @(posedge clk) begin
    read_fwd_sum <= fwd_sum;
    read_fwd_write <= fwd_write;
    read_use_mem <= rd_en;
  end

  ctr_icg u_read_icg (
    .clk(clk),
    .en(op_valid),
    .test_en(scan_en),
    .gclk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_entry <= op_entry;
    read_bytes <= op_bytes;
    read_pkts <= op_pkts;
  end

  // Counter memories
  ctr_cnt_mem u_bytes_mem (
    .clk(clk),
    .rd_en(rd_en),
    .rd_addr(op_entry),
    .rd_data(mem_bytes),
    .wr_en(sum_valid),
    .wr_addr(sum_entry),
    .wr_data(write_bytes)
  );

  ctr_cnt_mem u_pkts_mem (
    .clk(clk),
    .rd_en(rd_en),
    .rd_addr(op_entry),
    .rd_data(mem_pkts),
    .wr_en(sum_valid),
    .wr_addr(sum_entry),
    .wr_data(write_pkts)
  );

  // Sum stage
  assign base_bytes = ({CNT_W{read_fwd_sum}} & sum_bytes)
                    | ({CNT_W{read_fwd_write}} & written_bytes)
                    | ({CNT_W{read_use_mem}} & mem_bytes);
  assign base_pkts = ({CNT_W{read_fwd_sum}} & sum_pkts)
                   | ({CNT_W{read_fwd_write}} & written_pkts)
                   | ({CNT_W{read_use_mem}} & mem_pkts);
  assign new_bytes = base_bytes + CNT_W'(read_bytes);
  assign new_pkts = base_pkts + CNT_W'(read_pkts);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_rc <= 1'b0;
    end else begin
      sum_valid <= read_valid;
      sum_rc <= read_rc;
    end
  end

  ctr_icg u_sum_icg (
    .clk(clk),
    .en(read_valid),
    .test_en(scan_en),
    .gclk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_entry <= read_entry;
    sum_bytes <= new_bytes;
    sum_pkts <= new_pkts;
  end

  // Write stage. A read-and-clear keeps the old pair in the sum register for
  // its result and writes zero.
  assign write_bytes = sum_bytes & {CNT_W{~sum_rc}};
  assign write_pkts = sum_pkts & {CNT_W{~sum_rc}};

  ctr_icg u_write_icg (
    .clk(clk),
    .en(sum_valid),
    .test_en(scan_en),
    .gclk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    written_bytes <= write_bytes;
    written_pkts <= write_pkts;
  end

  assign rc_old_valid = sum_rc;
  assign rc_old_bytes = sum_bytes;
  assign rc_old_pkts = sum_pkts;

endmodule
