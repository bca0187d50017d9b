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

  assign scan_out = '0;

endmodule
