// Update queue of one sub-bank. The input register at the bank pins is the
// tail, and five FIFO slots behind it make six updates in all. The head is
// FIFO slot 0, or the input register when the FIFO is empty, so an update
// that finds the queue empty leaves at the edge after it arrived.
module ctr_upd_queue
  import ctr_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // Tail, straight from the pins
  input  logic               in_valid,
  input  logic [ENTRY_W-1:0] in_entry,
  input  logic [BYTES_W-1:0] in_bytes,
  input  logic [PKTS_W-1:0]  in_pkts,

  // Head
  output logic               head_valid,
  output logic [ENTRY_W-1:0] head_entry,
  output logic [BYTES_W-1:0] head_bytes,
  output logic [PKTS_W-1:0]  head_pkts,
  input  logic               head_ready,

  output logic               empty,
  output logic [$clog2(UPD_QUEUE+1)-1:0] count,
  output logic               credit
);

  localparam int DEPTH = UPD_QUEUE - 1;
  localparam int ITEM_W = ENTRY_W + BYTES_W + PKTS_W;
  localparam int OCC_W = $clog2(UPD_QUEUE + 1);

  logic                         tail_valid;
  logic [ITEM_W-1:0]            tail_item;
  logic                         tail_clk;
  logic [DEPTH-1:0]             slot_valid;
  logic [DEPTH-1:0][ITEM_W-1:0] slot_item;
  logic [DEPTH-1:0]             next_valid;
  logic [DEPTH-1:0]             prev_valid;
  logic                         bypass;
  logic                         pop;
  logic                         push;
  logic                         tail_hold;
  logic [ITEM_W-1:0]            head_item;

  // Input register
  ctr_icg u_tail_icg (
    .clk(clk),
    .en(in_valid),
    .test_en(scan_en),
    .gclk(tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    tail_item <= {in_entry, in_bytes, in_pkts};
  end

  // The tail holds only when six updates are queued and none leaves. All six
  // credits are then out, so the top cannot send into the held register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_valid <= 1'b0;
    end else begin
      tail_valid <= in_valid | tail_hold;
    end
  end

  // Queue control. The FIFO shifts towards slot 0 and its valid bits form a
  // thermometer code, so the head select is a single flop. The FIFO fills
  // only while the issue slot is held, so the shifting costs little power.
  assign head_valid = tail_valid | slot_valid[0];
  assign bypass = head_ready & ~slot_valid[0] & tail_valid;
  assign pop = head_ready & slot_valid[0];
  assign push = tail_valid & ~bypass & (~slot_valid[DEPTH-1] | pop);
  assign tail_hold = tail_valid & ~bypass & ~push;
  assign next_valid = {1'b0, slot_valid[DEPTH-1:1]};
  assign prev_valid = {slot_valid[DEPTH-2:0], 1'b1};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else if (push && !pop) begin
      slot_valid <= prev_valid;
    end else if (pop && !push) begin
      slot_valid <= next_valid;
    end
  end

  // FIFO slots
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic              shift;
    logic              fill;
    logic              slot_clk;
    logic [ITEM_W-1:0] item;

    assign shift = pop & next_valid[i];
    assign fill = push & (pop ? slot_valid[i] & ~next_valid[i] : prev_valid[i] & ~slot_valid[i]);

    ctr_icg u_icg (
      .clk(clk),
      .en(shift | fill),
      .test_en(scan_en),
      .gclk(slot_clk)
    );

    if (i < DEPTH - 1) begin : g_shift
      always_ff @(posedge slot_clk) begin
        item <= shift ? slot_item[i+1] : tail_item;
      end
    end else begin : g_last
      always_ff @(posedge slot_clk) begin
        item <= tail_item;
      end
    end

    assign slot_item[i] = item;
  end

  // Head
  assign head_item = slot_valid[0] ? slot_item[0] : tail_item;
  assign head_entry = head_item[ITEM_W-1 -: ENTRY_W];
  assign head_bytes = head_item[PKTS_W +: BYTES_W];
  assign head_pkts = head_item[PKTS_W-1:0];

  // Occupancy
  assign empty = ~head_valid;

  always_comb begin
    count = OCC_W'(tail_valid);
    for (int i = 0; i < DEPTH; i++) begin
      count = count + OCC_W'(slot_valid[i]);
    end
  end

  // Credit loop: an update sent at edge 6 is in the tail at 7 and, with an
  // empty queue, leaves at 8. The credit register loads at 8, the top takes
  // it at 9 and can send on it at 10, so four credits cover the loop at one
  // update per cycle and two are spare for cycles in which the slot is held.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 1'b0;
    end else begin
      credit <= head_ready & head_valid;
    end
  end

endmodule
