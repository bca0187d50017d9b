// Four-state run of ctr_pool from an unknown state
`timescale 1ns / 1ps

module xprop_tb;

  localparam int CHAINS = 13;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int APB_RESET_CYCLES = 4;
  localparam int SETTLE_EDGES = 3;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_RC_INDEX = 12'h020;
  localparam logic [11:0] REG_RC_BYTES_LO = 12'h024;
  localparam logic [11:0] REG_RC_PKTS_LO = 12'h02C;
  localparam logic [11:0] REG_STAGE0 = 12'h040;
  localparam logic [11:0] REG_PROF_CMD = 12'h060;
  localparam logic [31:0] ID_VALUE = 32'h4354_5250;

  localparam int PROFILE = 5;
  localparam int COUNTER = 100;
  localparam int DESCRIPTORS = 3;

  // Clocks and ports; every input starts unknown except the clocks
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'bx;
  logic presetn = 1'bx;
  logic scan_en = 1'bx;
  logic test_mode = 1'bx;
  logic [CHAINS-1:0] scan_in = 'x;
  logic [CHAINS-1:0] scan_out;

  logic [3:0] valid = 'x;
  logic [3:0] ready;
  logic [63:0] meta = 'x;
  logic [13:0] len = 'x;
  logic [5:0] prof = 'x;

  logic psel = 1'bx;
  logic penable = 1'bx;
  logic pwrite = 1'bx;
  logic [11:0] paddr = 'x;
  logic [31:0] pwdata = 'x;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;

  always #0.5 clk = ~clk;

  initial begin
    #0.37;
    forever begin
      pclk = 1'b1;
      #5.0;
      pclk = 1'b0;
      #5.0;
    end
  end

  // Pipeline 0 carries the traffic, the others stay idle
  ctr_pool dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .pipe0_valid(valid[0]),
    .pipe0_ready(ready[0]),
    .pipe0_meta(meta),
    .pipe0_len(len),
    .pipe0_prof(prof),
    .pipe1_valid(valid[1]),
    .pipe1_ready(ready[1]),
    .pipe1_meta(meta),
    .pipe1_len(len),
    .pipe1_prof(prof),
    .pipe2_valid(valid[2]),
    .pipe2_ready(ready[2]),
    .pipe2_meta(meta),
    .pipe2_len(len),
    .pipe2_prof(prof),
    .pipe3_valid(valid[3]),
    .pipe3_ready(ready[3]),
    .pipe3_meta(meta),
    .pipe3_len(len),
    .pipe3_prof(prof),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .pstrb(4'hF),
    .pprot(3'b000),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr)
  );

  // Unknown outputs, sampled just before each rising edge
  bit core_watch = 0;
  bit apb_watch = 0;
  int core_edges = 0;
  int apb_edges = 0;
  int ready_unknown = 0;
  int scan_unknown = 0;
  int pready_unknown = 0;
  int pslverr_unknown = 0;
  int prdata_unknown = 0;
  int prdata_write_unknown = 0;
  int errors = 0;
  real first_unknown = -1.0;
  string first_what = "";

  task automatic note_unknown(string what);
    if (first_unknown < 0.0) begin
      first_unknown = $realtime;
      first_what = what;
      $display("first unknown output: %s at %0.2f ns", what, $realtime);
    end
  endtask

  always @(negedge clk) begin
    #0.4;
    if (core_watch) begin
      core_edges++;
      if ($isunknown(ready)) begin
        ready_unknown++;
        note_unknown($sformatf("pipe ready %b", ready));
      end
      if ($isunknown(scan_out)) begin
        scan_unknown++;
        note_unknown($sformatf("scan_out %b", scan_out));
      end
    end
  end

  always @(negedge pclk) begin
    #4.9;
    if (apb_watch) begin
      apb_edges++;
      if ($isunknown(pready)) begin
        pready_unknown++;
        note_unknown($sformatf("pready %b", pready));
      end
      if ($isunknown(pslverr)) begin
        pslverr_unknown++;
        note_unknown($sformatf("pslverr %b", pslverr));
      end
      // APB leaves prdata undefined on a write, so only reads are checked
      if (psel === 1'b1 && pready === 1'b1 && $isunknown(prdata)) begin
        if (pwrite === 1'b0) begin
          prdata_unknown++;
          note_unknown($sformatf("prdata %h on a read of 0x%03h", prdata, paddr));
        end else begin
          prdata_write_unknown++;
        end
      end
    end
  end

  // APB master
  task automatic apb(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                     output logic [31:0] rdata, output logic err);
    int waits;
    @(posedge pclk);
    #1.0;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = addr;
    pwdata = wdata;
    @(posedge pclk);
    #1.0;
    penable = 1'b1;
    waits = 0;
    while (1) begin
      @(posedge pclk);
      if (pready === 1'b1) begin
        break;
      end
      waits++;
      if (waits > 200) begin
        $display("ERROR apb access to 0x%03h never completes", addr);
        errors++;
        break;
      end
    end
    rdata = prdata;
    err = pslverr;
    #1.0;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    logic err;
    apb(1, addr, data, rdata, err);
    if (err !== 1'b0) begin
      $display("ERROR write to 0x%03h answered with pslverr %b", addr, err);
      errors++;
    end
  endtask

  task automatic apb_read(logic [11:0] addr, output logic [31:0] data);
    logic err;
    apb(0, addr, '0, data, err);
    if (err !== 1'b0) begin
      $display("ERROR read of 0x%03h answered with pslverr %b", addr, err);
      errors++;
    end
  endtask

  task automatic verdict(string name, bit ok, string detail);
    $display("%s %s (%s)", ok ? "PASS" : "FAIL", name, detail);
  endtask

  // Sequence
  logic [31:0] word;
  int len_total;
  int sent;
  int waited;
  bit ready_seen;
  bit id_ok;
  bit stage_ok;
  bit clear_ok;

  initial begin
    // Unknown start, then both resets together at their minimum lengths
    #3.2;
    rst_n = 1'b0;
    presetn = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    valid = '0;
    meta = '0;
    len = '0;
    prof = '0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    fork
      begin
        repeat (SETTLE_EDGES) @(posedge clk);
        core_watch = 1;
      end
      begin
        repeat (SETTLE_EDGES) @(posedge pclk);
        apb_watch = 1;
      end
      begin
        #(CORE_RESET_CYCLES * 1.0);
        rst_n = 1'b1;
      end
      begin
        #(APB_RESET_CYCLES * 10.0);
        presetn = 1'b1;
      end
    join

    // Clear sweep
    waited = 0;
    ready_seen = 0;
    while (waited < 2000 && !ready_seen) begin
      @(posedge clk);
      waited++;
      ready_seen = ready === 4'hF;
    end
    verdict("ready_after_sweep", ready_seen, $sformatf("%0d cycles after the resets", waited));

    // Registers
    apb_read(REG_ID, word);
    id_ok = word === ID_VALUE;
    verdict("apb_id", id_ok, $sformatf("read 0x%08h", word));
    apb_write(REG_STAGE0 + 12'h004, 32'h1234_5678);
    apb_read(REG_STAGE0 + 12'h004, word);
    stage_ok = word === 32'h1234_5678;
    verdict("apb_staging", stage_ok, $sformatf("read 0x%08h", word));

    // One profile slot: an 11-bit field at metadata bit 0, full limit
    apb_write(REG_STAGE0, (32'd11 << 7) | 32'h1);
    apb_write(REG_STAGE0 + 12'h004, 32'h0000_07FF);
    apb_write(REG_PROF_CMD, PROFILE);

    // A few descriptors on pipeline 0, then read and clear the counter
    len_total = 0;
    sent = 0;
    @(posedge clk);
    #0.2;
    waited = 0;
    while (sent < DESCRIPTORS && waited < 200) begin
      waited++;
      valid = 4'b0001;
      meta = 64'(COUNTER);
      len = 14'(60 + 7 * sent);
      prof = 6'(PROFILE);
      @(negedge clk);
      if (ready[0] === 1'b1) begin
        len_total += 60 + 7 * sent;
        sent++;
      end
      @(posedge clk);
      #0.2;
    end
    valid = '0;
    repeat (40) @(posedge clk);

    apb_write(REG_RC_INDEX, COUNTER);
    apb_read(REG_RC_BYTES_LO, word);
    clear_ok = word === 32'(len_total);
    apb_read(REG_RC_PKTS_LO, word);
    clear_ok = clear_ok && word === DESCRIPTORS && sent == DESCRIPTORS;
    verdict("read_clear", clear_ok, $sformatf("%0d of %0d descriptors sent, %0d bytes in all", sent, DESCRIPTORS, len_total));
    apb_read(REG_STATUS, word);
    repeat (20) @(posedge clk);

    verdict("apb_errors", errors == 0, $sformatf("%0d", errors));
    verdict("xprop_pipe_ready", ready_unknown == 0 && core_edges > 0,
            $sformatf("%0d unknown of %0d clk edges", ready_unknown, core_edges));
    verdict("xprop_scan_out", scan_unknown == 0 && core_edges > 0,
            $sformatf("%0d unknown of %0d clk edges", scan_unknown, core_edges));
    verdict("xprop_pready", pready_unknown == 0 && apb_edges > 0,
            $sformatf("%0d unknown of %0d pclk edges", pready_unknown, apb_edges));
    verdict("xprop_pslverr", pslverr_unknown == 0 && apb_edges > 0,
            $sformatf("%0d unknown of %0d pclk edges", pslverr_unknown, apb_edges));
    verdict("xprop_prdata", prdata_unknown == 0 && apb_edges > 0,
            $sformatf("%0d unknown at the end of a read", prdata_unknown));
    $display("NOTE prdata unknown at the end of %0d writes", prdata_write_unknown);
    $display("DONE");
    $finish;
  end

  initial begin
    #100000.0;
    $display("ERROR time-out");
    $finish;
  end

endmodule
