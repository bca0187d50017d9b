// Head register and crossbar registers
//
// The head holds one group as a matrix of unsent lanes per sub-bank, decoded
// when the group loads. Every cycle, each open sub-bank takes its
// lowest-numbered unsent lane into its crossbar register, and the group
// leaves once every lane is sent, counting this cycle's sends, so the next
// group loads at the same edge. We form 3*len at load, so the byte increment
// on the long path to the banks is a plain select of len times 1 to 4.
module ctr_head
  import ctr_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // Group offered for loading
  input  logic                         offer,
  input  logic [LANES-1:0]             load_valid,
  input  logic [LANES*INDEX_W-1:0]     load_index,
  input  logic [LANES*COUNT_W-1:0]     load_count,
  input  logic [PIPES*LEN_W-1:0]       load_len,

  // Sub-banks with a credit and no read-and-clear in this cycle
  input  logic [NUM_SUB-1:0]           open,

  // Head state
  output logic                         full,
  output logic                         leave,
  output logic                         free,
  output logic [NUM_SUB-1:0]           send,

  // Crossbar registers
  output logic [NUM_SUB-1:0]           upd_valid,
  output logic [NUM_SUB*ENTRY_W-1:0]   upd_entry,
  output logic [NUM_SUB*BYTES_W-1:0]   upd_bytes,
  output logic [NUM_SUB*PKTS_W-1:0]    upd_pkts
);

  localparam int LANE_SLOTS = LANES / PIPES;

  logic [NUM_SUB-1:0][LANES-1:0]       want;
  logic [NUM_SUB-1:0][LANES-1:0]       load_want;
  logic [NUM_SUB-1:0][LANES-1:0]       first;
  logic [NUM_SUB-1:0][LANES-1:0]       grant;
  logic [NUM_SUB-1:0]                  pending;
  logic [NUM_SUB-1:0]                  several;
  logic [NUM_SUB-1:0]                  remain;

  logic [LANES-1:0][ENTRY_W-1:0]       entry;
  logic [LANES-1:0][COUNT_W-1:0]       count;
  logic [PIPES-1:0][LEN_W-1:0]         len;
  logic [PIPES-1:0][BYTES_W-1:0]       triple;
  logic [PIPES-1:0][BYTES_W-1:0]       load_triple;
  logic                                data_clk;

  function automatic logic two_or_more(input logic [3:0] bits);
    two_or_more = 1'b0;
    for (int low = 0; low < 4; low++) begin
      for (int high = low + 1; high < 4; high++) begin
        two_or_more = two_or_more | (bits[low] & bits[high]);
      end
    end
  endfunction

  // Sub-bank decode of the loading group
  // This and the priority logic below loop over sub-banks with a genvar,
  // because Icarus rejects a 2-D packed select by two loop indices.
  for (genvar sub = 0; sub < NUM_SUB; sub++) begin : g_decode
    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        load_want[sub][lane] = offer
                             & load_valid[lane]
                             & (load_index[lane*INDEX_W +: INDEX_W] % INDEX_W'(NUM_SUB) == INDEX_W'(sub));
      end
    end
  end

  // Lowest unsent lane per sub-bank
  // Lanes are taken in blocks of one pipeline each, and both the priority
  // mask and the test for a second unsent lane work on the block summaries,
  // which keeps them at a few wide gates instead of a 16-lane prefix.
  for (genvar sub = 0; sub < NUM_SUB; sub++) begin : g_first
    logic [PIPES-1:0] block_any;
    logic [PIPES-1:0] block_two;

    always_comb begin
      for (int block = 0; block < PIPES; block++) begin
        block_any[block] = |want[sub][block*LANE_SLOTS +: LANE_SLOTS];
        block_two[block] = two_or_more(want[sub][block*LANE_SLOTS +: LANE_SLOTS]);
      end
      for (int lane = 0; lane < LANES; lane++) begin
        first[sub][lane] = want[sub][lane]
                         & ~|(want[sub][(lane/LANE_SLOTS)*LANE_SLOTS +: LANE_SLOTS] & LANE_SLOTS'((1 << (lane % LANE_SLOTS)) - 1))
                         & ~|(block_any & PIPES'((1 << (lane / LANE_SLOTS)) - 1));
      end
    end

    assign grant[sub] = first[sub] & {LANES{open[sub]}};
    assign pending[sub] = |block_any;
    assign several[sub] = |block_two | two_or_more(block_any);
  end

  assign send = pending & open;

  // Leave when no sub-bank keeps a lane past this cycle
  assign remain = several | (pending & ~open);
  assign leave = full & ~|remain;
  assign free = ~full | leave;

  // Unsent lanes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= 1'b0;
      want <= '0;
    end else if (free) begin
      full <= offer;
      want <= load_want;
    end else begin
      want <= want & ~grant;
    end
  end

  // Group data, loaded whenever the head is free
  always_comb begin
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      load_triple[pipe] = BYTES_W'(load_len[pipe*LEN_W +: LEN_W])
                        + (BYTES_W'(load_len[pipe*LEN_W +: LEN_W]) << 1);
    end
  end

  ctr_icg u_data_icg (
    .clk(clk),
    .en(free),
    .test_en(scan_en),
    .gclk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      entry[lane] <= ENTRY_W'(load_index[lane*INDEX_W +: INDEX_W] / INDEX_W'(NUM_SUB));
      count[lane] <= load_count[lane*COUNT_W +: COUNT_W];
    end
    len <= load_len;
    triple <= load_triple;
  end

  // Crossbar select and registers
  // The data side selects the lowest unsent lane whether or not the sub-bank
  // is open, and only upd_valid waits for the credit and read-and-clear
  // check, so those high-fanout signals stay off the long data path.
  for (genvar sub = 0; sub < NUM_SUB; sub++) begin : g_sub
    logic [PIPES-1:0]   pick;
    logic [ENTRY_W-1:0] pick_entry;
    logic [COUNT_W-1:0] pick_count;
    logic [LEN_W-1:0]   pick_len;
    logic [BYTES_W-1:0] pick_triple;
    logic [BYTES_W-1:0] bytes;
    logic [PKTS_W-1:0]  pkts;

    always_comb begin
      pick_entry = '0;
      pick_count = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        pick_entry = pick_entry | (entry[lane] & {ENTRY_W{first[sub][lane]}});
        pick_count = pick_count | (count[lane] & {COUNT_W{first[sub][lane]}});
      end
    end

    // Length of the granted lane's pipeline
    always_comb begin
      pick_len = '0;
      pick_triple = '0;
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        pick[pipe] = |first[sub][pipe*LANE_SLOTS +: LANE_SLOTS];
        pick_len = pick_len | (len[pipe] & {LEN_W{pick[pipe]}});
        pick_triple = pick_triple | (triple[pipe] & {BYTES_W{pick[pipe]}});
      end
    end

    // Count times length
    always_comb begin
      case (pick_count)
        2'd0: bytes = BYTES_W'(pick_len);
        2'd1: bytes = BYTES_W'(pick_len) << 1;
        2'd2: bytes = pick_triple;
        default: bytes = BYTES_W'(pick_len) << 2;
      endcase
      pkts = PKTS_W'(pick_count) + 1'b1;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        upd_valid[sub] <= 1'b0;
      end else begin
        upd_valid[sub] <= send[sub];
      end
    end

    always_ff @(posedge clk) begin
      upd_entry[sub*ENTRY_W +: ENTRY_W] <= pick_entry;
      upd_bytes[sub*BYTES_W +: BYTES_W] <= bytes;
      upd_pkts[sub*PKTS_W +: PKTS_W] <= pkts;
    end
  end

endmodule
