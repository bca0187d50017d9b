// Counter bank: four sub-banks, each with its own update queue and pair of
// counter memories, plus the shared read-and-clear and clear sweep control.
// After reset every sub-bank writes zero to all 128 entries at once, one
// entry per cycle, before it takes updates or commands.
module ctr_bank
  import ctr_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         test_mode,
  input  logic [PART_CHAINS-1:0]       scan_in,
  output logic [PART_CHAINS-1:0]       scan_out,

  // Updates from the top's crossbar, one port per sub-bank
  input  logic [SUBBANKS-1:0]          upd_valid,
  input  logic [SUBBANKS*ENTRY_W-1:0]  upd_entry,
  input  logic [SUBBANKS*BYTES_W-1:0]  upd_bytes,
  input  logic [SUBBANKS*PKTS_W-1:0]   upd_pkts,
  output logic [SUBBANKS-1:0]          upd_credit,

  // Read-and-clear
  input  logic                         rc_valid,
  input  logic [LOCAL_W-1:0]           rc_sub,
  input  logic [ENTRY_W-1:0]           rc_entry,
  output logic                         rc_done,
  output logic [CNT_W-1:0]             rc_bytes,
  output logic [CNT_W-1:0]             rc_pkts,

  output logic                         swept
);

  logic                           rst_local_n;

  logic                           rc_land;
  logic [LOCAL_W-1:0]             rc_sub_q;
  logic [ENTRY_W-1:0]             rc_entry_q;

  logic                           sweeping;
  logic [ENTRY_W-1:0]             sweep_entry;
  logic                           sweep_end;

  logic [SUBBANKS-1:0]            old_valid;
  logic [SUBBANKS-1:0][CNT_W-1:0] old_bytes;
  logic [SUBBANKS-1:0][CNT_W-1:0] old_pkts;
  logic                           rc_any;
  logic [CNT_W-1:0]               rc_bytes_d;
  logic [CNT_W-1:0]               rc_pkts_d;
  logic                           rc_clk;

  assign scan_out = '0;

  // Local reset stage, so the port is registered and the fanout starts here
  always_ff @(posedge clk) begin
    rst_local_n <= rst_n;
  end

  // Read-and-clear input register
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      rc_land <= 1'b0;
    end else begin
      rc_land <= rc_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rc_valid) begin
      rc_sub_q <= rc_sub;
      rc_entry_q <= rc_entry;
    end
  end

  // Clear sweep. The sweep clears run through the normal pipeline, so swept
  // rises at the edge that writes entry 127.
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      sweeping <= 1'b1;
      sweep_entry <= '0;
      sweep_end <= 1'b0;
      swept <= 1'b0;
    end else begin
      if (sweeping) begin
        sweep_entry <= sweep_entry + 1'b1;
      end
      if (sweeping && sweep_entry == '1) begin
        sweeping <= 1'b0;
      end
      sweep_end <= ~sweeping;
      swept <= sweep_end;
    end
  end

  // Sub-banks
  for (genvar j = 0; j < SUBBANKS; j++) begin : g_sub
    ctr_subbank u_sub (
      .clk(clk),
      .rst_n(rst_local_n),
      .scan_en(scan_en),
      .upd_valid(upd_valid[j]),
      .upd_entry(upd_entry[j*ENTRY_W +: ENTRY_W]),
      .upd_bytes(upd_bytes[j*BYTES_W +: BYTES_W]),
      .upd_pkts(upd_pkts[j*PKTS_W +: PKTS_W]),
      .upd_credit(upd_credit[j]),
      .rc_land(rc_land && rc_sub_q == LOCAL_W'(j)),
      .rc_entry(rc_entry_q),
      .rc_old_valid(old_valid[j]),
      .rc_old_bytes(old_bytes[j]),
      .rc_old_pkts(old_pkts[j]),
      .sweeping(sweeping),
      .sweep_entry(sweep_entry)
    );
  end

  // Read-and-clear result
  always_comb begin
    rc_bytes_d = '0;
    rc_pkts_d = '0;
    for (int j = 0; j < SUBBANKS; j++) begin
      rc_bytes_d = rc_bytes_d | (old_bytes[j] & {CNT_W{old_valid[j]}});
      rc_pkts_d = rc_pkts_d | (old_pkts[j] & {CNT_W{old_valid[j]}});
    end
  end

  assign rc_any = |old_valid;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      rc_done <= 1'b0;
    end else begin
      rc_done <= rc_any;
    end
  end

  ctr_icg u_rc_icg (
    .clk(clk),
    .en(rc_any),
    .test_en(scan_en),
    .gclk(rc_clk)
  );

  always_ff @(posedge rc_clk) begin
    rc_bytes <= rc_bytes_d;
    rc_pkts <= rc_pkts_d;
  end

endmodule
