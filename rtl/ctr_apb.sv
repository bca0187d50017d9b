// APB4 slave and the pclk side of the command handshake
//
// Registers of the pclk domain and every access error are answered in the
// cycle after the access is first seen. An access to a clk register loads the
// request registers and raises req once the previous handshake has returned
// to zero, and completes when ack brings the response, while the return to
// zero runs behind it. pready is masked by the synchronized presetn, which
// falls at once and rises one edge before the APB registers leave reset, so
// no access completes into logic in reset.
module ctr_apb
  import ctr_pkg::*;
(
  input  logic                  pclk,
  input  logic                  pready_rst_n,
  input  logic                  rst_n,

  // APB4
  input  logic                  psel,
  input  logic                  penable,
  input  logic                  pwrite,
  input  logic [11:0]           paddr,
  input  logic [31:0]           pwdata,
  input  logic [3:0]            pstrb,
  output logic [31:0]           prdata,
  output logic                  pready,
  output logic                  pslverr,

  // Handshake with the clk side
  output logic                  req,
  output logic                  req_write,
  output logic [6:2]            req_addr,
  output logic [31:0]           req_wdata,
  output logic [3:0]            req_strb,
  input  logic                  ack,
  input  logic [2*CNT_W-1:0]    resp_data,
  input  logic                  resp_err
);

  localparam logic [31:0] ID_VALUE = 32'h4354_5250;
  localparam logic [31:0] CONFIG_VALUE = {4'b0, 12'(POOL), 12'b0, 4'(SUBBANKS)};

  logic              ack_sync;
  logic              ready_q;
  logic              busy;
  logic              pending;
  logic              start;
  logic              take;
  logic              complete;

  logic              remote;
  logic              local_err;
  logic [31:0]       local_data;

  logic [CNT_W-1:0]  rc_bytes;
  logic [CNT_W-1:0]  rc_pkts;

  // Acknowledge synchronizer
  ctr_sync u_ack_sync (
    .clk(pclk),
    .d(ack),
    .q(ack_sync)
  );

  assign start = psel & ~busy;
  assign take = req & ack_sync;
  assign complete = psel & penable & pready;
  assign pready = ready_q & pready_rst_n;

  // Address decode
  always_comb begin
    remote = 1'b0;
    local_err = 1'b0;
    local_data = '0;
    if (paddr[11:7] != 5'b0 || paddr[1:0] != 2'b0) begin
      local_err = 1'b1;
    end else begin
      case (paddr[6:2])
        5'h00: begin
          local_err = pwrite;
          local_data = ID_VALUE;
        end
        5'h01: begin
          local_err = pwrite;
          local_data = CONFIG_VALUE;
        end
        5'h02, 5'h04, 5'h05, 5'h06, 5'h07: begin
          remote = ~pwrite;
          local_err = pwrite;
        end
        5'h08, 5'h18: begin
          remote = pwrite;
          local_err = ~pwrite;
        end
        5'h09: begin
          local_err = pwrite;
          local_data = rc_bytes[31:0];
        end
        5'h0a: begin
          local_err = pwrite;
          local_data = rc_bytes[63:32];
        end
        5'h0b: begin
          local_err = pwrite;
          local_data = rc_pkts[31:0];
        end
        5'h0c: begin
          local_err = pwrite;
          local_data = rc_pkts[63:32];
        end
        5'h10, 5'h11, 5'h12, 5'h13, 5'h14, 5'h15, 5'h16, 5'h17: begin
          remote = 1'b1;
        end
        default: begin
          local_err = 1'b1;
        end
      endcase
    end
    if (local_err) begin
      local_data = '0;
    end
  end

  // Request registers, held from req rising until ack is seen
  always_ff @(posedge pclk) begin
    if (start && remote) begin
      req_write <= pwrite;
      req_addr <= paddr[6:2];
      req_wdata <= pwdata;
      req_strb <= pstrb;
    end
  end

  // Access and handshake state
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      pending <= 1'b0;
      req <= 1'b0;
    end else begin
      if (start) begin
        busy <= 1'b1;
      end else if (complete) begin
        busy <= 1'b0;
      end
      if (start && remote && ack_sync) begin
        pending <= 1'b1;
      end else if (!ack_sync) begin
        pending <= 1'b0;
      end
      if ((start && remote) || pending) begin
        req <= ~ack_sync;
      end else if (take) begin
        req <= 1'b0;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else if ((start && !remote) || take) begin
      ready_q <= 1'b1;
    end else if (complete) begin
      ready_q <= 1'b0;
    end
  end

  // Read data and error
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      prdata <= '0;
      pslverr <= 1'b0;
    end else if (start && !remote) begin
      prdata <= local_data;
      pslverr <= local_err;
    end else if (take) begin
      prdata <= resp_data[31:0];
      pslverr <= resp_err;
    end
  end

  // Read-and-clear result, kept only from a command without error
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      rc_bytes <= '0;
      rc_pkts <= '0;
    end else if (take && req_write && req_addr == 5'h08 && !resp_err) begin
      rc_bytes <= resp_data[CNT_W-1:0];
      rc_pkts <= resp_data[2*CNT_W-1:CNT_W];
    end
  end

endmodule
