// Profile staging register, table commit and fetch, and the clear sweep.
// Software fills the 256-bit staging register one word at a time and commits
// it to an entry in a single table write, or fetches an entry back into it.
// A commit or fetch closes its pipeline's ready for the one cycle whose
// transfer would have used the table port at the edge of the access. After
// reset the sweep writes zero into every entry of all four tables.
module ctr_index_staging
  import ctr_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              rst_logic_n,
  input  logic                              scan_en,

  // Requests from the top
  input  logic                              tbl_valid,
  output logic                              tbl_ready,
  input  logic [1:0]                        tbl_op,
  input  logic [2:0]                        tbl_word,
  input  logic [3:0]                        tbl_strb,
  input  logic [31:0]                       tbl_wdata,
  input  logic [1:0]                        tbl_pipe,
  input  logic [PROF_W-1:0]                 tbl_entry,
  output logic                              tbl_done,
  output logic [31:0]                       tbl_rdata,

  // Table ports of the pipelines
  output logic [PIPES-1:0]                  table_access,
  output logic                              table_write,
  output logic [PROF_W-1:0]                 table_addr,
  output logic [ENTRY_BITS-1:0]             table_wdata,
  input  logic [PIPES-1:0][ENTRY_BITS-1:0]  table_rdata,
  output logic [PIPES-1:0]                  table_block,

  output logic                              swept
);

  localparam int WORDS = ENTRY_BITS / 32;

  logic                     accept;
  logic                     request_clk;
  logic                     request_valid;
  logic [1:0]               op;
  logic [2:0]               word;
  logic [3:0]               strobe;
  logic [31:0]              wdata;
  logic [1:0]               pipe;
  logic [PROF_W-1:0]        entry;

  logic                     table_request;
  logic                     table_wait;
  logic                     commit_go;
  logic                     fetch_go;
  logic                     fetch_load;
  logic                     done_next;
  logic                     pending;
  logic                     pending_next;

  logic                     sweeping;
  logic [PROF_W-1:0]        sweep_entry;

  logic                     read_clk;
  logic [WORDS-1:0][31:0]   stage;
  logic [ENTRY_BITS-1:0]    fetched;

  // Request register
  assign accept = tbl_valid & tbl_ready;

  ctr_icg u_request_gate (
    .clk(clk),
    .en(accept),
    .test_en(scan_en),
    .gclk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    op <= tbl_op;
    word <= tbl_word;
    strobe <= tbl_strb;
    wdata <= tbl_wdata;
    pipe <= tbl_pipe;
    entry <= tbl_entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_logic_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= accept;
    end
  end

  // Commit and fetch sequence
  // The request cycle closes the pipeline's ready for the next cycle, and the
  // table is accessed at the edge after that, when no transfer can be reading.
  assign table_request = request_valid & op[1];

  for (genvar p = 0; p < PIPES; p++) begin : g_block
    assign table_block[p] = table_request & (pipe == 2'(p));
  end

  always_ff @(posedge clk) begin
    if (!rst_logic_n) begin
      table_wait <= 1'b0;
      commit_go <= 1'b0;
      fetch_go <= 1'b0;
      fetch_load <= 1'b0;
    end else begin
      table_wait <= table_request;
      commit_go <= table_wait & (op == TBL_COMMIT);
      fetch_go <= table_wait & (op == TBL_FETCH);
      fetch_load <= fetch_go;
    end
  end

  // Clear sweep
  always_ff @(posedge clk) begin
    if (!rst_logic_n) begin
      sweeping <= 1'b1;
      sweep_entry <= '0;
      swept <= 1'b0;
    end else begin
      if (sweeping) begin
        sweep_entry <= sweep_entry + 1'b1;
      end
      if (sweeping && (sweep_entry == '1)) begin
        sweeping <= 1'b0;
      end
      swept <= ~sweeping;
    end
  end

  // Table control
  // The sweep writes the staging register, which reset has cleared.
  always_ff @(posedge clk) begin
    if (!rst_logic_n) begin
      table_access <= '0;
      table_write <= 1'b0;
    end else if (sweeping) begin
      table_access <= '1;
      table_write <= 1'b1;
    end else begin
      for (int p = 0; p < PIPES; p++) begin
        table_access[p] <= table_wait & (pipe == 2'(p));
      end
      table_write <= op == TBL_COMMIT;
    end
  end

  always_ff @(posedge clk) begin
    table_addr <= sweeping ? sweep_entry : entry;
  end

  assign table_wdata = stage;

  // Staging register
  assign fetched = table_rdata[pipe];

  for (genvar k = 0; k < WORDS; k++) begin : g_stage
    logic        word_write;
    logic        word_clk;
    logic [31:0] word_next;
    logic [31:0] word_value;

    assign word_write = request_valid & (op == TBL_WRITE) & (word == 3'(k));

    // Reset must open the gate to clear the word
    ctr_icg u_word_gate (
      .clk(clk),
      .en(~rst_logic_n | word_write | fetch_load),
      .test_en(scan_en),
      .gclk(word_clk)
    );

    for (genvar b = 0; b < 4; b++) begin : g_byte
      assign word_next[8*b +: 8] = fetch_load ? fetched[32*k + 8*b +: 8]
                                 : strobe[b] ? wdata[8*b +: 8]
                                 : stage[k][8*b +: 8];
    end

    always_ff @(posedge word_clk) begin
      if (!rst_logic_n) begin
        word_value <= '0;
      end else begin
        word_value <= word_next;
      end
    end

    assign stage[k] = word_value;
  end

  // Read data
  ctr_icg u_read_gate (
    .clk(clk),
    .en(request_valid & (op == TBL_READ)),
    .test_en(scan_en),
    .gclk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    tbl_rdata <= stage[word];
  end

  // Completion
  assign done_next = (request_valid & ~op[1]) | commit_go | fetch_load;
  assign pending_next = accept | (pending & ~done_next);

  always_ff @(posedge clk) begin
    if (!rst_logic_n) begin
      tbl_done <= 1'b0;
      pending <= 1'b0;
    end else begin
      tbl_done <= done_next;
      pending <= pending_next;
    end
  end

  // Like the pipeline ready registers, tbl_ready takes rst_n one edge early
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_ready <= 1'b0;
    end else begin
      tbl_ready <= swept & ~pending_next;
    end
  end

endmodule
