// Counter memory, 128 x 64, one read and one write port on one clock
module ctr_cnt_mem (
  input  logic        clk,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data
);

  fakeregfile_128x64 u_ram (
    .rclk(clk),
    .wclk(clk),
    .ren_in(rd_en),
    .raddr_in(rd_addr),
    .rdata_out(rd_data),
    .wen_in(wr_en),
    .waddr_in(wr_addr),
    .wdata_in(wr_data),
    .wmask_in({64{1'b1}})
  );

endmodule
