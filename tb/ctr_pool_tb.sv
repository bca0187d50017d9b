// Self-checking testbench of the counter pool engine
module ctr_pool_tb;
  import ctr_pkg::*;
  import ctr_model_pkg::*;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONFIG = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_DROP0 = 12'h010;
  localparam logic [11:0] REG_RC_INDEX = 12'h020;
  localparam logic [11:0] REG_RC_BYTES_LO = 12'h024;
  localparam logic [11:0] REG_RC_BYTES_HI = 12'h028;
  localparam logic [11:0] REG_RC_PKTS_LO = 12'h02C;
  localparam logic [11:0] REG_RC_PKTS_HI = 12'h030;
  localparam logic [11:0] REG_STAGE0 = 12'h040;
  localparam logic [11:0] REG_PROF_CMD = 12'h060;

  localparam logic [31:0] ID_VALUE = 32'h4354_5250;
  localparam logic [31:0] CONFIG_VALUE = (32'(POOL) << 16) | 32'(SUBBANKS);

  // Bounds on the engine's timing
  localparam int RC_LOOKBACK = 400;
  localparam int DRAIN_CYCLES = 400;
  localparam int SWEEP_MIN = ENTRIES;
  // The release count is taken from the RTL, since no document gives it. From the last edge
  // before rst_n rises to the first edge that takes a transfer, it is two synchronizer stages,
  // two pipeline registers and the bank's pin register, 128 sweep clears and two registers after
  // them, credit_open, the index's pin register, ready, and the transfer edge itself.
  localparam int RELEASE_EDGES = 2 + 2 + 1 + ENTRIES + 2 + 1 + 1 + 1 + 1;
  localparam int APB_WAIT_LIMIT = 200;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int APB_RESET_CYCLES = 4;
  localparam real PCLK_HALF = 5.0;

  // Clocks, resets and ports
  real period_ns = 1.0;
  real pclk_stretch = 0.0;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  longint edge_count = 0;
  longint pedge_count = 0;

  logic [PIPES-1:0] valid = '0;
  logic [PIPES-1:0] ready;
  logic [META_W-1:0] meta [PIPES];
  logic [LEN_W-1:0] len [PIPES];
  logic [PROF_W-1:0] prof [PIPES];

  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [3:0] pstrb = '0;
  logic [2:0] pprot = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [ALL_CHAINS-1:0] scan_in = '0;
  logic [ALL_CHAINS-1:0] scan_out;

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
    .pipe0_meta(meta[0]),
    .pipe0_len(len[0]),
    .pipe0_prof(prof[0]),
    .pipe1_valid(valid[1]),
    .pipe1_ready(ready[1]),
    .pipe1_meta(meta[1]),
    .pipe1_len(len[1]),
    .pipe1_prof(prof[1]),
    .pipe2_valid(valid[2]),
    .pipe2_ready(ready[2]),
    .pipe2_meta(meta[2]),
    .pipe2_len(len[2]),
    .pipe2_prof(prof[2]),
    .pipe3_valid(valid[3]),
    .pipe3_ready(ready[3]),
    .pipe3_meta(meta[3]),
    .pipe3_len(len[3]),
    .pipe3_prof(prof[3]),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .pstrb(pstrb),
    .pprot(pprot),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr)
  );

  ctr_model model;
  string test_name = "workload";
  int seed = 1;
  int errors = 0;
  bit keep_going = 0;

  // Failure and verdict
  function automatic void fail(string why);
    errors++;
    $display("[%0t] ERROR %s", $realtime, why);
    if (!keep_going) begin
      $display("BENCH FAIL %s: %s", test_name, why);
      $finish;
    end
  endfunction

  function automatic void finish_test();
    $display("%0d groups with %0d stalls, %0d slot updates, %0d merged updates, %0d drops, %0d read-and-clears checked",
             model.groups, model.stalls, model.slot_updates, model.merged_updates, model.dropped_updates, rc_done);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  endfunction

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      edge_count++;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // The stretch lengthens only the high phase, so a falling edge is always 5 ns before a rising one
  initial begin
    #(0.37);
    forever begin
      pclk = 1'b1;
      pedge_count++;
      #(PCLK_HALF + pclk_stretch);
      pclk_stretch = 0.0;
      pclk = 1'b0;
      #(PCLK_HALF);
    end
  end

  task automatic clk_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic pclk_cycles(int n);
    repeat (n) @(posedge pclk);
  endtask

  // Pipeline traffic

  typedef enum int {TRAFFIC_IDLE, TRAFFIC_SCRIPT, TRAFFIC_STEER, TRAFFIC_RANDOM} traffic_t;

  traffic_t traffic = TRAFFIC_IDLE;
  int valid_pct = 100;
  int conflict_pct = 0;
  int steer_entry_low = 0;
  int steer_entry_count = 4;
  int steer_entry_list [$];
  int steer_profs [$];
  int steer_width = INDEX_W;
  int steer_rotate [64];
  // Every lane to this sub-bank, where it is not negative
  int steer_target = -1;
  int random_len_full = 0;
  logic [PROF_W-1:0] prof_pick [PIPES][$];
  int avoid_prof [PIPES];
  desc_t script [PIPES][$];
  desc_t current [PIPES];
  bit fresh [PIPES];

  function automatic logic [LEN_W-1:0] pick_len();
    if (random_len_full != 0) begin
      case ($urandom_range(0, 7))
        0: return '0;
        1: return '1;
        default: return LEN_W'($urandom);
      endcase
    end
    case ($urandom_range(0, 9))
      0, 1, 2: return 14'd64;
      3: return 14'd1518;
      4: return 14'd9018;
      default: return LEN_W'($urandom_range(40, 1600));
    endcase
  endfunction

  // Metadata for a steering profile, whose slot s reads the 16-bit chunk (s + rotate) mod 4
  function automatic logic [META_W-1:0] steer_meta(int unsigned index [SLOTS], int rotate, int width);
    logic [META_W-1:0] value;
    int chunk;
    value = {$urandom, $urandom};
    for (int s = 0; s < SLOTS; s++) begin
      chunk = (s + rotate) % SLOTS;
      for (int b = 0; b < width; b++) begin
        value[16 * chunk + b] = index[s][b];
      end
    end
    return value;
  endfunction

  function automatic logic [ENTRY_BITS-1:0] steer_profile(int rotate, int width, int limit);
    logic [ENTRY_BITS-1:0] value;
    for (int s = 0; s < SLOTS; s++) begin
      value[SLOT_W * s +: SLOT_W] = slot_word(1, 16 * ((s + rotate) % SLOTS), width, 0, 0, limit);
    end
    return value;
  endfunction

  function automatic int pick_entry();
    if (steer_entry_list.size() > 0) begin
      return steer_entry_list[$urandom_range(0, steer_entry_list.size() - 1)];
    end
    return steer_entry_low + $urandom_range(0, steer_entry_count - 1);
  endfunction

  // Conflict-free steering: lane (p, s) goes to sub-bank 4p + s
  function automatic desc_t steer_desc(int pipe);
    desc_t d;
    int unsigned index [SLOTS];
    for (int s = 0; s < SLOTS; s++) begin
      if (steer_target >= 0) begin
        index[s] = NUM_SUB * pick_entry() + steer_target;
      end else if ($urandom_range(0, 99) < conflict_pct) begin
        index[s] = NUM_SUB * pick_entry() + $urandom_range(0, NUM_SUB - 1);
      end else begin
        index[s] = NUM_SUB * pick_entry() + SLOTS * pipe + s;
      end
    end
    d.valid = 1;
    d.prof = PROF_W'(steer_profs.size() > 0 ? steer_profs[$urandom_range(0, steer_profs.size() - 1)] : 0);
    d.meta = steer_meta(index, steer_rotate[d.prof], steer_width);
    d.len = pick_len();
    return d;
  endfunction

  function automatic desc_t next_desc(int pipe);
    desc_t d;
    d.valid = 0;
    d.meta = {$urandom, $urandom};
    d.len = LEN_W'($urandom);
    d.prof = PROF_W'($urandom);
    case (traffic)
      TRAFFIC_SCRIPT: begin
        if (script[pipe].size() > 0) begin
          d = script[pipe].pop_front();
        end
      end
      TRAFFIC_STEER: begin
        if ($urandom_range(0, 99) < valid_pct) begin
          d = steer_desc(pipe);
        end
      end
      TRAFFIC_RANDOM: begin
        if ($urandom_range(0, 99) < valid_pct && prof_pick[pipe].size() > 0) begin
          d.valid = 1;
          d.len = pick_len();
          d.prof = prof_pick[pipe][$urandom_range(0, prof_pick[pipe].size() - 1)];
          if (int'(d.prof) == avoid_prof[pipe]) begin
            d.valid = 0;
          end
        end
      end
      default: begin
      end
    endcase
    return d;
  endfunction

  // Core-side monitor

  bit core_checks = 0;
  bit core_down = 1;
  bit model_live = 0;
  longint reset_fall_edge = 0;
  longint reset_rise_edge = -1;
  longint ready_rise_edge = -1;
  longint ready_due_edge = -1;
  event ready_rose;

  longint transfers [PIPES];
  longint group_edges [$];
  int group_costs [$];
  bit log_groups = 0;
  bit gap_check = 0;

  bit table_busy = 0;
  int table_pipe = 0;
  int table_entry = 0;
  bit table_commit = 0;
  int table_gaps = 0;
  bit table_cut = 0;

  ctr_model before_reset;
  bit reset_seen = 0;
  bit trace_ready = 0;
  bit trace_apb = 0;
  logic [PIPES-1:0] last_ready = '0;

  task automatic sample_core();
    longint next_edge;
    desc_t group [PIPES];
    bit alone;
    int cost;
    next_edge = edge_count + 1;

    if (trace_ready && ready != last_ready) begin
      $display("[%0t] edge %0d ready %b valid %b rst_n %b core_down %0d", $realtime, next_edge, ready, valid, rst_n, core_down);
    end
    last_ready = ready;
    if (core_checks) begin
      if ($isunknown(ready)) begin
        fail($sformatf("pipeline ready is unknown at edge %0d", next_edge));
      end
      // Ready falls at the second edge after rst_n falls (synchronizer, then the index's reset register)
      if (core_down && !rst_n && next_edge >= reset_fall_edge + 3 && ready != '0) begin
        fail($sformatf("ready %b high at edge %0d while rst_n is low (it fell after edge %0d)", ready, next_edge, reset_fall_edge));
      end
      if (core_down && rst_n && reset_rise_edge >= 0 && next_edge <= reset_rise_edge + SWEEP_MIN && ready != '0) begin
        fail($sformatf("ready %b high at edge %0d, only %0d edges after the reset ended", ready, next_edge,
                       next_edge - reset_rise_edge));
      end
      if (core_down && rst_n && ready_due_edge >= 0 && next_edge > ready_due_edge && ready == '0) begin
        fail("STATUS shows the sweep ended, but ready stays low");
      end

      // Release edge after a core reset
      if (core_down && rst_n && reset_rise_edge >= 0 && ready != '0 && next_edge != reset_rise_edge + RELEASE_EDGES) begin
        fail($sformatf("ready rose at edge %0d, %0d edges after the last edge before rst_n rose (expected %0d)",
                       next_edge, next_edge - reset_rise_edge, RELEASE_EDGES));
      end
      if (core_down && rst_n && reset_rise_edge >= 0 && ready == '0 && next_edge == reset_rise_edge + RELEASE_EDGES) begin
        fail($sformatf("ready still low at edge %0d, %0d edges after the last edge before rst_n rose",
                       next_edge, RELEASE_EDGES));
      end

      // Ready is common to the pipelines, except for one pipeline while its table is written
      alone = 0;
      if (ready != '0 && ready != '1) begin
        alone = table_busy && !ready[table_pipe] && ((ready | (PIPES'(1) << table_pipe)) == '1);
        if (!alone) begin
          fail($sformatf("ready differs between pipelines (%b) at edge %0d", ready, next_edge));
        end
      end
      if (alone) begin
        table_gaps++;
        if (table_commit && !table_cut) begin
          model.commit(table_pipe, table_entry);
          table_cut = 1;
        end
      end

      if (core_down && rst_n && ready != '0) begin
        core_down = 0;
        model_live = 1;
        ready_rise_edge = next_edge;
        -> ready_rose;
      end
    end

    for (int p = 0; p < PIPES; p++) begin
      group[p] = current[p];
      group[p].valid = current[p].valid && ready[p] && rst_n;
    end
    if (model_live && core_checks && !core_down) begin
      for (int p = 0; p < PIPES; p++) begin
        transfers[p] += longint'(group[p].valid);
      end
      cost = model.apply_group(next_edge, group);
      if (group[0].valid || group[1].valid || group[2].valid || group[3].valid) begin
        if (log_groups) begin
          group_edges.push_back(next_edge);
          group_costs.push_back(cost);
        end
      end
      if (gap_check && valid == '1 && ready != '1) begin
        fail($sformatf("ready %b low at edge %0d under conflict-free traffic", ready, next_edge));
      end
      if (next_edge % 256 == 0) begin
        model.settle(next_edge - 4 * RC_LOOKBACK);
      end
    end

    for (int p = 0; p < PIPES; p++) begin
      if (!current[p].valid || ready[p]) begin
        fresh[p] = 1;
      end
    end
  endtask

  initial begin
    for (int p = 0; p < PIPES; p++) begin
      fresh[p] = 1;
      avoid_prof[p] = -1;
      transfers[p] = 0;
      current[p].valid = 0;
      current[p].meta = '0;
      current[p].len = '0;
      current[p].prof = '0;
      meta[p] = '0;
      len[p] = '0;
      prof[p] = '0;
    end
    for (int e = 0; e < 64; e++) begin
      steer_rotate[e] = 0;
    end
    forever begin
      @(negedge clk);
      for (int p = 0; p < PIPES; p++) begin
        if (fresh[p]) begin
          current[p] = next_desc(p);
          fresh[p] = 0;
        end
        valid[p] = current[p].valid;
        meta[p] = current[p].meta;
        len[p] = current[p].len;
        prof[p] = current[p].prof;
      end
      #(0.4 * period_ns);
      sample_core();
    end
  end

  // APB master and monitor

  bit apb_checks = 0;
  int apb_resets = 0;
  longint preset_fall_pedge = 0;
  longint preset_rise_pedge = -1;
  real apb_free_at = -1.0;
  longint apb_start_edge = 0;
  longint apb_end_edge = 0;
  longint apb_start_pedge = 0;

  initial begin
    forever begin
      @(negedge pclk);
      #(PCLK_HALF - 1.0);
      if (apb_checks) begin
        if (!presetn && pedge_count + 1 >= preset_fall_pedge + 2 && pready !== 1'b0) begin
          fail("pready high during presetn");
        end
        if (presetn && pedge_count + 1 == preset_rise_pedge + 1 && pready !== 1'b0) begin
          fail("pready high at the first edge after presetn");
        end
        if (presetn && $isunknown(pready)) begin
          fail("pready unknown after presetn");
        end
      end
    end
  end

  // One APB access; outputs the waits and whether a presetn ended it
  task automatic apb_do(input bit write, input logic [11:0] addr, input logic [31:0] wdata, input logic [3:0] strb,
                     output logic [31:0] rdata, output bit err, output int waits, output bit aborted);
    int resets;
    resets = apb_resets;
    rdata = '0;
    err = 0;
    waits = 0;
    aborted = 0;
    if ($realtime != apb_free_at) begin
      @(negedge pclk);
    end
    if (!presetn || apb_resets != resets) begin
      aborted = 1;
      return;
    end
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = addr;
    pwdata = wdata;
    pstrb = strb;
    pprot = 3'($urandom);
    apb_start_edge = edge_count;
    apb_start_pedge = pedge_count;
    @(negedge pclk);
    if (apb_resets != resets) begin
      aborted = 1;
      return;
    end
    penable = 1'b1;
    forever begin
      #(PCLK_HALF - 1.0);
      if (apb_resets != resets) begin
        aborted = 1;
        return;
      end
      if (pready === 1'b1) begin
        rdata = prdata;
        err = pslverr;
        if ($isunknown(pslverr) || (!write && $isunknown(prdata))) begin
          fail($sformatf("unknown prdata or pslverr at 0x%03h", addr));
        end
        break;
      end
      waits++;
      if (waits > APB_WAIT_LIMIT) begin
        fail($sformatf("APB access to 0x%03h never completes", addr));
        return;
      end
      @(negedge pclk);
    end
    @(posedge pclk);
    apb_end_edge = edge_count;
    @(negedge pclk);
    if (apb_resets == resets) begin
      psel = 1'b0;
      penable = 1'b0;
    end
    apb_free_at = $realtime;
  endtask

  // The master runs in its own process, so its body is built once
  bit apb_request = 0;
  bit apb_req_write = 0;
  logic [11:0] apb_req_addr = '0;
  logic [31:0] apb_req_wdata = '0;
  logic [3:0] apb_req_strb = '0;
  logic [31:0] apb_rsp_rdata = '0;
  bit apb_rsp_err = 0;
  int apb_rsp_waits = 0;
  bit apb_rsp_aborted = 0;

  initial begin
    forever begin
      wait (apb_request);
      apb_do(apb_req_write, apb_req_addr, apb_req_wdata, apb_req_strb, apb_rsp_rdata, apb_rsp_err, apb_rsp_waits,
             apb_rsp_aborted);
      if (trace_apb) begin
        $display("[%0t] apb %s 0x%03h wdata 0x%08h rdata 0x%08h err %0d waits %0d aborted %0d edges %0d..%0d", $realtime,
                 apb_req_write ? "write" : "read", apb_req_addr, apb_req_wdata, apb_rsp_rdata, apb_rsp_err, apb_rsp_waits,
                 apb_rsp_aborted, apb_start_edge, apb_end_edge);
      end
      apb_request = 0;
    end
  end

  task automatic apb(input bit write, input logic [11:0] addr, input logic [31:0] wdata, input logic [3:0] strb,
                     output logic [31:0] rdata, output bit err, output int waits, output bit aborted);
    apb_req_write = write;
    apb_req_addr = addr;
    apb_req_wdata = wdata;
    apb_req_strb = strb;
    apb_request = 1;
    wait (!apb_request);
    rdata = apb_rsp_rdata;
    err = apb_rsp_err;
    waits = apb_rsp_waits;
    aborted = apb_rsp_aborted;
  endtask

  function automatic bit in_clk_domain(logic [11:0] addr);
    return addr == REG_STATUS || (addr >= REG_DROP0 && addr <= REG_RC_INDEX) ||
           (addr >= REG_STAGE0 && addr <= REG_PROF_CMD);
  endfunction

  task automatic check_waits(logic [11:0] addr, int waits);
    if (in_clk_domain(addr)) begin
      if (waits < 2) begin
        fail($sformatf("access to 0x%03h in the clk domain completes after %0d waits", addr, waits));
      end
    end else if (waits != 0 && apb_start_pedge > preset_rise_pedge + 3) begin
      // Right after presetn the APB logic leaves reset through its synchronizer, so waits are allowed there
      fail($sformatf("access to 0x%03h in the pclk domain takes %0d waits", addr, waits));
    end
  endtask

  task automatic read_reg_body(logic [11:0] addr, output logic [31:0] data);
    bit err;
    int waits;
    bit aborted;
    apb(0, addr, $urandom, 4'($urandom), data, err, waits, aborted);
    if (aborted) begin
      fail($sformatf("read of 0x%03h ended by presetn", addr));
    end else if (err) begin
      fail($sformatf("read of 0x%03h answered with pslverr", addr));
    end else begin
      check_waits(addr, waits);
    end
  endtask

  task automatic expect_reg_body(logic [11:0] addr, logic [31:0] expected, string what);
    logic [31:0] data;
    read_reg_body(addr, data);
    if (data !== expected) begin
      fail($sformatf("%s: read 0x%08h at 0x%03h, expected 0x%08h", what, data, addr, expected));
    end
  endtask

  task automatic write_reg_body(logic [11:0] addr, logic [31:0] data, logic [3:0] strb);
    logic [31:0] rdata;
    bit err;
    int waits;
    bit aborted;
    apb(1, addr, data, strb, rdata, err, waits, aborted);
    if (aborted) begin
      fail($sformatf("write of 0x%03h ended by presetn", addr));
    end else if (err) begin
      fail($sformatf("write of 0x%03h answered with pslverr", addr));
    end else begin
      check_waits(addr, waits);
    end
  endtask

  task automatic expect_error_body(bit write, logic [11:0] addr, logic [31:0] data, string what);
    logic [31:0] rdata;
    bit err;
    int waits;
    bit aborted;
    apb(write, addr, data, 4'($urandom), rdata, err, waits, aborted);
    if (aborted) begin
      fail($sformatf("%s: access to 0x%03h ended by presetn", what, addr));
    end else if (!err) begin
      fail($sformatf("%s: %s of 0x%03h completed without pslverr", what, write ? "write" : "read", addr));
    end
  endtask

  // Register-level operations checked against the model

  logic [63:0] last_rc_bytes = '0;
  logic [63:0] last_rc_pkts = '0;
  int rc_done = 0;

  task automatic read_results_body(output logic [63:0] bytes, output logic [63:0] pkts);
    read_reg_body(REG_RC_BYTES_LO, bytes[31:0]);
    read_reg_body(REG_RC_BYTES_HI, bytes[63:32]);
    read_reg_body(REG_RC_PKTS_LO, pkts[31:0]);
    read_reg_body(REG_RC_PKTS_HI, pkts[63:32]);
  endtask

  task automatic expect_results_body(logic [63:0] bytes, logic [63:0] pkts, string what);
    logic [63:0] got_bytes;
    logic [63:0] got_pkts;
    read_results_body(got_bytes, got_pkts);
    if (got_bytes !== bytes || got_pkts !== pkts) begin
      fail($sformatf("%s: result registers hold %0d bytes, %0d packets, expected %0d, %0d", what,
                     got_bytes, got_pkts, bytes, pkts));
    end
  endtask

  // Read and clear one counter pair; the model accepts any cut inside the command's window
  task automatic read_clear_body(int unsigned index);
    logic [31:0] rdata;
    logic [63:0] bytes;
    logic [63:0] pkts;
    longint unsigned want_bytes;
    longint unsigned want_pkts;
    bit err;
    int waits;
    bit aborted;
    longint lo;
    longint hi;
    apb(1, REG_RC_INDEX, index, 4'($urandom), rdata, err, waits, aborted);
    lo = apb_start_edge - RC_LOOKBACK;
    hi = apb_end_edge;
    if (aborted) begin
      fail($sformatf("read-and-clear of %0d ended by presetn", index));
      return;
    end
    if (index >= POOL) begin
      if (!err) begin
        fail($sformatf("read-and-clear of index %0d completed without pslverr", index));
      end
      expect_results_body(last_rc_bytes, last_rc_pkts, "after a read-and-clear out of the pool");
      return;
    end
    if (err) begin
      fail($sformatf("read-and-clear of %0d answered with pslverr", index));
      return;
    end
    check_waits(REG_RC_INDEX, waits);
    read_results_body(bytes, pkts);
    last_rc_bytes = bytes;
    last_rc_pkts = pkts;
    rc_done++;
    model.total(index, want_bytes, want_pkts);
    if (!model.read_clear(index, bytes, pkts, lo, hi)) begin
      fail($sformatf("counter %0d read %0d bytes, %0d packets; model holds %0d, %0d in all", index, bytes, pkts,
                     want_bytes, want_pkts));
      model.force_value(index);
    end
  endtask

  task automatic drain();
    traffic = TRAFFIC_IDLE;
    clk_cycles(DRAIN_CYCLES);
  endtask

  // Every counter that the model saw, and a few others that must be zero
  task automatic check_counters_body(int extra);
    int unsigned index;
    drain();
    for (int i = 0; i < POOL; i++) begin
      if (model.touched[i]) begin
        read_clear_body(i);
      end
    end
    for (int k = 0; k < extra; k++) begin
      index = $urandom_range(0, POOL - 1);
      read_clear_body(index);
    end
  endtask

  task automatic check_drops_body();
    for (int p = 0; p < PIPES; p++) begin
      expect_reg_body(REG_DROP0 + 12'(4 * p), model.drops[p], $sformatf("DROP%0d", p));
    end
  endtask

  task automatic stage_write_body(int word, logic [31:0] data, logic [3:0] strb);
    write_reg_body(REG_STAGE0 + 12'(4 * word), data, strb);
    model.stage_write(word, data, strb);
  endtask

  task automatic check_staging_body();
    for (int w = 0; w < 8; w++) begin
      expect_reg_body(REG_STAGE0 + 12'(4 * w), model.stage_read(w), $sformatf("STAGE%0d", w));
    end
  endtask

  // Commit or fetch; under full conflict-free traffic the pipeline's own ready gap marks the cut
  task automatic prof_cmd_body(int pipe, int entry, bit fetch, bit need_gap);
    table_pipe = pipe;
    table_entry = entry;
    table_commit = !fetch;
    table_gaps = 0;
    table_cut = 0;
    table_busy = 1;
    write_reg_body(REG_PROF_CMD, (32'(fetch) << 16) | (32'(pipe) << 8) | 32'(entry), 4'($urandom));
    clk_cycles(2);
    table_busy = 0;
    if (fetch) begin
      model.fetch(pipe, entry);
    end else if (!table_cut) begin
      model.commit(pipe, entry);
    end
    if (table_gaps > 1) begin
      fail($sformatf("pipeline %0d ready low alone for %0d cycles in one table access", pipe, table_gaps));
    end
    if (need_gap && table_gaps != 1) begin
      fail($sformatf("pipeline %0d ready was not low for the cycle of its table access", pipe));
    end
  endtask

  task automatic load_profile_body(int pipe, int entry, logic [ENTRY_BITS-1:0] value, bit need_gap);
    for (int w = 0; w < 8; w++) begin
      if (model.stage_read(w) !== value[32 * w +: 32]) begin
        stage_write_body(w, value[32 * w +: 32], 4'hF);
      end
    end
    prof_cmd_body(pipe, entry, 0, need_gap);
  endtask

  task automatic load_all_pipes_body(int entry, logic [ENTRY_BITS-1:0] value);
    for (int p = 0; p < PIPES; p++) begin
      load_profile_body(p, entry, value, 0);
    end
  endtask

  // Resets

  // Assert rst_n for exactly cycles periods, starting at a fraction of a cycle after a rising edge
  task automatic core_reset(int cycles, real phase);
    @(posedge clk);
    #(phase * period_ns);
    rst_n = 1'b0;
    reset_seen = 1;
    reset_fall_edge = edge_count;
    reset_rise_edge = -1;
    ready_due_edge = -1;
    core_down = 1;
    model_live = 0;
    before_reset = new model;
    model.core_reset();
    #(cycles * period_ns);
    rst_n = 1'b1;
    reset_rise_edge = edge_count;
  endtask

  // Assert presetn now for exactly cycles pclk periods; the master drops its access at once
  task automatic apb_reset_now(int cycles);
    presetn = 1'b0;
    apb_resets++;
    psel = 1'b0;
    penable = 1'b0;
    preset_fall_pedge = pedge_count;
    last_rc_bytes = '0;
    last_rc_pkts = '0;
    #(cycles * 2.0 * PCLK_HALF);
    presetn = 1'b1;
    preset_rise_pedge = pedge_count;
  endtask

  // Poll STATUS until the sweep has ended
  task automatic wait_swept_body();
    logic [31:0] status;
    longint started;
    int polls;
    polls = 0;
    while (1) begin
      started = edge_count;
      read_reg_body(REG_STATUS, status);
      if (ready_rise_edge >= 0 && !core_down && started > ready_rise_edge && status[0] !== 1'b1) begin
        fail("STATUS reads 0 after ready has risen");
      end
      if (status[0] === 1'b1) begin
        if (core_down && ready_due_edge < 0) begin
          ready_due_edge = edge_count + 4;
        end
        break;
      end
      polls++;
      if (polls > 100) begin
        fail("the clear sweep never ends");
        return;
      end
    end
    while (core_down) begin
      @(posedge clk);
    end
  endtask

  task automatic start_up();
    rst_n = 1'b0;
    presetn = 1'b0;
    preset_fall_pedge = 0;
    reset_fall_edge = 0;
    core_down = 1;
    model_live = 0;
    #(20.0 * PCLK_HALF + 3.3);
    @(negedge pclk);
    #(1.0);
    presetn = 1'b1;
    preset_rise_pedge = pedge_count;
    rst_n = 1'b1;
    reset_rise_edge = edge_count;
    core_checks = 1;
    apb_checks = 1;
    wait_swept_body();
  endtask

  // Commands around a core reset: an error is needed when the command ended before the sweep
  // ended, success when it started after, and either in between
  task automatic core_side_command_body(int kind, string what);
    logic [31:0] rdata;
    bit err;
    int waits;
    bit aborted;
    longint started;
    logic [11:0] addr;
    logic [31:0] data;
    bit write;
    bit early;
    case (kind % 5)
      0: begin addr = REG_STATUS; write = 0; data = 0; end
      1: begin addr = REG_RC_INDEX; write = 1; data = 32'(NUM_SUB + 3); end
      2: begin addr = REG_STAGE0 + 12'(4 * (kind % 8)); write = 1; data = $urandom; end
      3: begin addr = REG_DROP0 + 12'(4 * (kind % 4)); write = 0; data = 0; end
      default: begin addr = REG_PROF_CMD; write = 1; data = 32'h0001_0000 | 32'(kind % 64); end
    endcase
    started = edge_count;
    table_pipe = 0;
    table_entry = kind % 64;
    table_commit = 0;
    table_busy = addr == REG_PROF_CMD;
    apb(write, addr, data, 4'hF, rdata, err, waits, aborted);
    clk_cycles(2);
    table_busy = 0;
    if (aborted) begin
      fail($sformatf("%s: access ended by presetn", what));
      return;
    end
    if (addr == REG_STATUS) begin
      if (err) begin
        fail($sformatf("%s: STATUS answered with pslverr", what));
      end
      if (rdata[0] && core_down && ready_due_edge < 0) begin
        ready_due_edge = edge_count + 4;
      end
      if (!core_down && started > ready_rise_edge && !rdata[0]) begin
        fail($sformatf("%s: STATUS reads 0 after ready rose", what));
      end
      return;
    end
    early = started <= reset_fall_edge;
    if (!err && !early && (core_down || apb_end_edge < ready_rise_edge)) begin
      fail($sformatf("%s: command to 0x%03h completed without pslverr before the sweep ended", what, addr));
    end
    if (err && !core_down && started > ready_rise_edge) begin
      fail($sformatf("%s: command to 0x%03h answered with pslverr after the sweep", what, addr));
    end
    if (!err && !early) begin
      if (addr == REG_RC_INDEX) begin
        read_results_body(last_rc_bytes, last_rc_pkts);
        if (!model.read_clear(NUM_SUB + 3, last_rc_bytes, last_rc_pkts, apb_start_edge - RC_LOOKBACK, apb_end_edge)) begin
          fail($sformatf("%s: read-and-clear after the sweep is wrong", what));
        end
      end else if (addr >= REG_STAGE0 && addr < REG_PROF_CMD) begin
        model.stage_write(int'(addr - REG_STAGE0) / 4, data, 4'hF);
      end else if (addr == REG_PROF_CMD) begin
        model.fetch(0, kind % 64);
      end else if (addr >= REG_DROP0 && addr < REG_RC_INDEX && rdata != model.drops[(addr - REG_DROP0) / 4]) begin
        fail($sformatf("%s: DROP reads %0d", what, rdata));
      end
    end
  endtask

  // Checked operations run in one process of their own, so each body is built once
  typedef enum int {OP_READ_REG, OP_EXPECT_REG, OP_WRITE_REG, OP_EXPECT_ERROR, OP_READ_RESULTS, OP_EXPECT_RESULTS,
                    OP_READ_CLEAR, OP_CHECK_COUNTERS, OP_CHECK_DROPS, OP_STAGE_WRITE, OP_CHECK_STAGING, OP_PROF_CMD,
                    OP_LOAD_PROFILE, OP_LOAD_ALL_PIPES, OP_WAIT_SWEPT, OP_CORE_SIDE_COMMAND} op_t;

  bit op_request = 0;
  op_t op_code = OP_READ_REG;
  logic [11:0] op_addr = '0;
  logic [31:0] op_data = '0;
  logic [3:0] op_strb = '0;
  bit op_flag = 0;
  bit op_flag2 = 0;
  int op_first = 0;
  int op_second = 0;
  logic [ENTRY_BITS-1:0] op_value = '0;
  logic [63:0] op_bytes = '0;
  logic [63:0] op_pkts = '0;
  string op_what = "";

  initial begin
    forever begin
      wait (op_request);
      case (op_code)
        OP_READ_REG: read_reg_body(op_addr, op_data);
        OP_EXPECT_REG: expect_reg_body(op_addr, op_data, op_what);
        OP_WRITE_REG: write_reg_body(op_addr, op_data, op_strb);
        OP_EXPECT_ERROR: expect_error_body(op_flag, op_addr, op_data, op_what);
        OP_READ_RESULTS: read_results_body(op_bytes, op_pkts);
        OP_EXPECT_RESULTS: expect_results_body(op_bytes, op_pkts, op_what);
        OP_READ_CLEAR: read_clear_body(op_first);
        OP_CHECK_COUNTERS: check_counters_body(op_first);
        OP_CHECK_DROPS: check_drops_body();
        OP_STAGE_WRITE: stage_write_body(op_first, op_data, op_strb);
        OP_CHECK_STAGING: check_staging_body();
        OP_PROF_CMD: prof_cmd_body(op_first, op_second, op_flag, op_flag2);
        OP_LOAD_PROFILE: load_profile_body(op_first, op_second, op_value, op_flag2);
        OP_LOAD_ALL_PIPES: load_all_pipes_body(op_second, op_value);
        OP_WAIT_SWEPT: wait_swept_body();
        default: core_side_command_body(op_first, op_what);
      endcase
      op_request = 0;
    end
  end

  task automatic run_op(op_t code);
    op_code = code;
    op_request = 1;
    wait (!op_request);
  endtask

  task automatic read_reg(logic [11:0] addr, output logic [31:0] data);
    op_addr = addr;
    run_op(OP_READ_REG);
    data = op_data;
  endtask

  task automatic expect_reg(logic [11:0] addr, logic [31:0] expected, string what);
    op_addr = addr;
    op_data = expected;
    op_what = what;
    run_op(OP_EXPECT_REG);
  endtask

  task automatic write_reg(logic [11:0] addr, logic [31:0] data, logic [3:0] strb);
    op_addr = addr;
    op_data = data;
    op_strb = strb;
    run_op(OP_WRITE_REG);
  endtask

  task automatic expect_error(bit write, logic [11:0] addr, logic [31:0] data, string what);
    op_flag = write;
    op_addr = addr;
    op_data = data;
    op_what = what;
    run_op(OP_EXPECT_ERROR);
  endtask

  task automatic read_results(output logic [63:0] bytes, output logic [63:0] pkts);
    run_op(OP_READ_RESULTS);
    bytes = op_bytes;
    pkts = op_pkts;
  endtask

  task automatic expect_results(logic [63:0] bytes, logic [63:0] pkts, string what);
    op_bytes = bytes;
    op_pkts = pkts;
    op_what = what;
    run_op(OP_EXPECT_RESULTS);
  endtask

  task automatic read_clear(int unsigned index);
    op_first = int'(index);
    run_op(OP_READ_CLEAR);
  endtask

  task automatic check_counters(int extra);
    op_first = extra;
    run_op(OP_CHECK_COUNTERS);
  endtask

  task automatic check_drops();
    run_op(OP_CHECK_DROPS);
  endtask

  task automatic stage_write(int word, logic [31:0] data, logic [3:0] strb);
    op_first = word;
    op_data = data;
    op_strb = strb;
    run_op(OP_STAGE_WRITE);
  endtask

  task automatic check_staging();
    run_op(OP_CHECK_STAGING);
  endtask

  task automatic prof_cmd(int pipe, int entry, bit fetch, bit need_gap);
    op_first = pipe;
    op_second = entry;
    op_flag = fetch;
    op_flag2 = need_gap;
    run_op(OP_PROF_CMD);
  endtask

  task automatic load_profile(int pipe, int entry, logic [ENTRY_BITS-1:0] value, bit need_gap);
    op_first = pipe;
    op_second = entry;
    op_value = value;
    op_flag2 = need_gap;
    run_op(OP_LOAD_PROFILE);
  endtask

  task automatic load_all_pipes(int entry, logic [ENTRY_BITS-1:0] value);
    op_second = entry;
    op_value = value;
    run_op(OP_LOAD_ALL_PIPES);
  endtask

  task automatic wait_swept();
    run_op(OP_WAIT_SWEPT);
  endtask

  task automatic core_side_command(int kind, string what);
    op_first = kind;
    op_what = what;
    run_op(OP_CORE_SIDE_COMMAND);
  endtask

  // Script procedures
  function automatic desc_t make_desc(int p_prof, logic [META_W-1:0] p_meta, int p_len);
    desc_t d;
    d.valid = 1;
    d.prof = PROF_W'(p_prof);
    d.meta = p_meta;
    d.len = LEN_W'(p_len);
    return d;
  endfunction

  function automatic desc_t no_desc();
    desc_t d;
    d.valid = 0;
    d.prof = '0;
    d.meta = {$urandom, $urandom};
    d.len = '0;
    return d;
  endfunction

  function automatic logic [META_W-1:0] index_meta(int unsigned i0, int unsigned i1, int unsigned i2, int unsigned i3);
    int unsigned index [SLOTS];
    index[0] = i0;
    index[1] = i1;
    index[2] = i2;
    index[3] = i3;
    return steer_meta(index, 0, INDEX_W);
  endfunction

  task automatic push_group(desc_t group [PIPES]);
    for (int p = 0; p < PIPES; p++) begin
      script[p].push_back(group[p]);
    end
  endtask

  task automatic push_one(int pipe, desc_t d);
    for (int p = 0; p < PIPES; p++) begin
      script[p].push_back(p == pipe ? d : no_desc());
    end
  endtask

  task automatic wait_script();
    int guard;
    guard = 0;
    while (script[0].size() > 0 || script[1].size() > 0 || script[2].size() > 0 || script[3].size() > 0) begin
      @(posedge clk);
      guard++;
      if (guard > 200000) begin
        fail("scripted traffic never drains");
        return;
      end
    end
    clk_cycles(2);
  endtask

  // A conflict-free group on the steering profile, entries 0 and 1
  function automatic void free_group(output desc_t group [PIPES]);
    int unsigned index [PIPES][SLOTS];
    for (int p = 0; p < PIPES; p++) begin
      for (int s = 0; s < SLOTS; s++) begin
        index[p][s] = NUM_SUB * $urandom_range(0, 1) + SLOTS * p + s;
      end
      group[p] = make_desc(0, steer_meta(index[p], 0, INDEX_W), int'(pick_len()));
    end
  endfunction

  // A group with extra lanes moved onto one sub-bank; same-descriptor indices stay distinct
  function automatic void conflict_group(int lanes_on_one, output desc_t group [PIPES]);
    int unsigned index [PIPES][SLOTS];
    int target;
    int moved;
    int lane;
    int entry;
    bit clash;
    target = $urandom_range(0, NUM_SUB - 1);
    for (int p = 0; p < PIPES; p++) begin
      for (int s = 0; s < SLOTS; s++) begin
        index[p][s] = NUM_SUB * $urandom_range(0, 1) + SLOTS * p + s;
      end
    end
    moved = 1;
    while (moved < lanes_on_one) begin
      lane = $urandom_range(0, PIPES * SLOTS - 1);
      if (int'(index[lane / SLOTS][lane % SLOTS] % NUM_SUB) == target) begin
        continue;
      end
      for (int attempt = 0; attempt < 8; attempt++) begin
        entry = $urandom_range(0, 3);
        clash = 0;
        for (int s = 0; s < SLOTS; s++) begin
          if (index[lane / SLOTS][s] == NUM_SUB * entry + target) begin
            clash = 1;
          end
        end
        if (!clash) begin
          index[lane / SLOTS][lane % SLOTS] = NUM_SUB * entry + target;
          moved++;
          break;
        end
      end
    end
    for (int p = 0; p < PIPES; p++) begin
      group[p] = make_desc(0, steer_meta(index[p], 0, INDEX_W), int'(pick_len()));
    end
  endfunction

  // The marked lanes on one sub-bank, each of the others on a sub-bank of its own
  // A marked lane takes the entry equal to its slot, so marked lanes of one descriptor never merge.
  function automatic void stacked_group(int target, logic [LANES-1:0] stacked, output desc_t group [PIPES]);
    int unsigned index [PIPES][SLOTS];
    int others [$];
    int pick;
    int held;
    for (int sub = 0; sub < NUM_SUB; sub++) begin
      if (sub != target) begin
        others.push_back(sub);
      end
    end
    for (int k = others.size() - 1; k > 0; k--) begin
      pick = $urandom_range(0, k);
      held = others[k];
      others[k] = others[pick];
      others[pick] = held;
    end
    for (int p = 0; p < PIPES; p++) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (stacked[SLOTS * p + s]) begin
          index[p][s] = NUM_SUB * s + target;
        end else begin
          index[p][s] = NUM_SUB * $urandom_range(0, 1) + others.pop_front();
        end
      end
      group[p] = make_desc(0, steer_meta(index[p], 0, INDEX_W), int'(pick_len()));
    end
  endfunction

  // Reserved slot bits are written and read back, and must change nothing
  function automatic logic [ENTRY_BITS-1:0] with_reserved(logic [ENTRY_BITS-1:0] value);
    for (int s = 0; s < SLOTS; s++) begin
      value[SLOT_W * s + 27 +: 5] = 5'($urandom);
      value[SLOT_W * s + 43 +: 21] = 21'($urandom);
    end
    return value;
  endfunction

  task automatic steer_setup(int entries);
    steer_width = INDEX_W;
    steer_rotate[0] = 0;
    steer_profs = {0};
    steer_entry_list = {};
    steer_entry_low = 0;
    steer_entry_count = entries;
    load_all_pipes(0, steer_profile(0, INDEX_W, POOL - 1));
  endtask

  // Workload: sustained conflict-free traffic on all pipelines
  task automatic test_workload();
    longint first_edge;
    longint last_edge;
    longint first_updates;
    longint last_updates;
    longint rate;
    start_up();
    steer_width = 6;
    steer_rotate[0] = 0;
    steer_rotate[1] = 1;
    load_all_pipes(0, steer_profile(0, 6, 63));
    load_all_pipes(1, steer_profile(1, 6, 63));
    steer_profs = {0, 1};
    steer_entry_low = 0;
    steer_entry_count = 4;
    conflict_pct = 0;
    valid_pct = 100;
    traffic = TRAFFIC_STEER;
    clk_cycles(200);

    gap_check = 1;
    first_edge = edge_count;
    first_updates = longint'(model.slot_updates);
    $display("FIGURE measure_start_ns %0.0f", $realtime);
    clk_cycles(6000);
    last_edge = edge_count;
    last_updates = longint'(model.slot_updates);
    $display("FIGURE measure_end_ns %0.0f", $realtime);
    gap_check = 0;
    rate = (last_updates - first_updates) * 1000 / (last_edge - first_edge);
    $display("FIGURE updates_per_kcycle %0d", rate);
    $display("FIGURE peak_updates_per_cycle %0d", PIPES * SUBBANKS);
    if (model.stalls != 0) begin
      fail("workload traffic was not conflict-free");
    end

    check_counters(4);
    check_drops();
  endtask

  // Lost cycles of one section must equal the stalls of its groups
  task automatic check_section(int first, int next, int slack, string what);
    longint span;
    longint stalls;
    stalls = 0;
    for (int g = first; g < next; g++) begin
      stalls += group_costs[g] - 1;
    end
    span = group_edges[next] - group_edges[first];
    $display("section %s: %0d groups in %0d cycles, %0d stalls", what, next - first, span, stalls);
    if (span < (next - first) + stalls || span > (next - first) + stalls + slack) begin
      fail($sformatf("%s: %0d groups took %0d cycles with %0d stalls", what, next - first, span, stalls));
    end
  endtask

  // Exact cycle counts under conflicts
  int script_groups = 0;
  int starts [$];
  string names [$];
  int slack [$];

  task automatic push_free(int count);
    desc_t group [PIPES];
    repeat (count) begin
      free_group(group);
      push_group(group);
      script_groups++;
    end
  endtask

  task automatic push_stacked(int target, logic [LANES-1:0] stacked);
    desc_t group [PIPES];
    stacked_group(target, stacked, group);
    push_group(group);
    script_groups++;
  endtask

  task automatic begin_section(string name, int extra);
    starts.push_back(script_groups);
    names.push_back(name);
    slack.push_back(extra);
  endtask

  task automatic test_conflicts();
    desc_t group [PIPES];
    int counter;
    int first_slot;
    int second_slot;
    int stack_targets [$];
    logic [LANES-1:0] stack_lanes [$];
    longint span;
    start_up();
    steer_setup(2);
    script_groups = 0;

    begin_section("conflict-free", 0);
    push_free(60);
    for (int c = 2; c <= 5; c++) begin
      begin_section($sformatf("one group of cost %0d", c), 0);
      conflict_group(c, group);
      push_group(group);
      script_groups++;
      push_free(40);
    end

    // Fully merged descriptors cost nothing
    begin_section("merged", 0);
    repeat (30) begin
      for (int p = 0; p < PIPES; p++) begin
        counter = NUM_SUB * $urandom_range(0, 1) + SLOTS * p + $urandom_range(0, 3);
        group[p] = make_desc(0, index_meta(counter, counter, counter, counter), int'(pick_len()));
      end
      push_group(group);
      script_groups++;
    end

    // Two pipelines on one counter in one group
    begin_section("one counter from two pipelines", 0);
    free_group(group);
    group[0] = make_desc(0, index_meta(NUM_SUB, 1, 2, 3), 700);
    group[1] = make_desc(0, index_meta(NUM_SUB, 5, 6, 7), 1500);
    push_group(group);
    script_groups++;
    push_free(40);

    // Every lane on one sub-bank
    begin_section("sixteen lanes on one sub-bank", SKID_GROUPS);
    for (int p = 0; p < PIPES; p++) begin
      group[p] = make_desc(0, index_meta(9, NUM_SUB + 9, 2 * NUM_SUB + 9, 3 * NUM_SUB + 9), int'(pick_len()));
    end
    push_group(group);
    script_groups++;
    push_free(60);

    begin_section("cost 3 after the heavy group", 0);
    conflict_group(3, group);
    push_group(group);
    script_groups++;
    push_free(40);

    // Sustained conflicts: one group per cost cycles
    for (int c = 2; c <= 4; c += 2) begin
      begin_section($sformatf("sustained cost %0d", c), 0);
      repeat (100) begin
        conflict_group(c, group);
        push_group(group);
        script_groups++;
      end
      push_free(40);
    end

    // Two or three lanes of one pipeline on one sub-bank, alone or with a lane of a
    // neighbouring pipeline, for every sub-bank and pipeline. The groups are listed
    // first and pushed by one loop, because Verilator unrolls the nested loops and
    // would otherwise build a copy of the group code for every group.
    for (int target = 0; target < NUM_SUB; target++) begin
      for (int p = 0; p < PIPES; p++) begin
        for (int slots = 0; slots < (1 << SLOTS); slots++) begin
          if ($countones(slots) == 2 || $countones(slots) == 3) begin
            stack_targets.push_back(target);
            stack_lanes.push_back(LANES'(slots) << (SLOTS * p));
          end
        end
        for (int step = 1; step < PIPES; step += 2) begin
          first_slot = $urandom_range(0, SLOTS - 1);
          second_slot = (first_slot + $urandom_range(1, SLOTS - 1)) % SLOTS;
          stack_targets.push_back(target);
          stack_lanes.push_back((LANES'(1) << (SLOTS * p + first_slot)) | (LANES'(1) << (SLOTS * p + second_slot)) |
                                (LANES'(1) << (SLOTS * ((p + step) % PIPES) + $urandom_range(0, SLOTS - 1))));
        end
      end
    end
    foreach (stack_lanes[k]) begin
      if (k == 0 || stack_targets[k] != stack_targets[k - 1]) begin
        begin_section($sformatf("stacked lanes on sub-bank %0d", stack_targets[k]), 0);
      end
      push_stacked(stack_targets[k], stack_lanes[k]);
      if (k + 1 == stack_lanes.size() || stack_targets[k + 1] != stack_targets[k]) begin
        push_free(40);
      end
    end

    begin_section("tail", 0);
    push_free(20);

    log_groups = 1;
    traffic = TRAFFIC_SCRIPT;
    wait_script();
    log_groups = 0;

    if (group_edges.size() != script_groups) begin
      fail($sformatf("%0d groups transferred, %0d expected; pipelines fell out of step", group_edges.size(), script_groups));
    end else begin
      for (int k = 0; k + 1 < starts.size(); k++) begin
        check_section(starts[k], starts[k + 1], slack[k], names[k]);
        if (names[k] == "sixteen lanes on one sub-bank") begin
          $display("FIGURE heavy_conflict_lost_cycles %0d", group_edges[starts[k + 1]] - group_edges[starts[k]] -
                   (starts[k + 1] - starts[k]));
        end
        if (names[k] == "sustained cost 2" || names[k] == "sustained cost 4") begin
          counter = (names[k] == "sustained cost 2") ? 2 : 4;
          span = group_edges[starts[k] + 80] - group_edges[starts[k] + 20];
          if (span > 60 * counter + 2 || span < 60 * counter - 2) begin
            fail($sformatf("groups of cost %0d: 60 groups took %0d cycles", counter, span));
          end
        end
      end
    end

    stack_every_queue();
    check_counters(4);
    check_drops();
  endtask

  // Merging of one descriptor's slots, drops, disabled slots and field edges
  task automatic test_merge_drop();
    logic [ENTRY_BITS-1:0] value;
    desc_t group [PIPES];
    logic [META_W-1:0] m;
    int unsigned counter;
    start_up();
    steer_setup(2);

    // Two, three and four slots on one counter
    value = steer_profile(0, INDEX_W, POOL - 1);
    value[SLOT_W * 1 +: SLOT_W] = slot_word(1, 0, INDEX_W, 0, 0, POOL - 1);
    value[SLOT_W * 2 +: SLOT_W] = slot_word(0, 5, 3, 2, 7, 9);
    value[SLOT_W * 3 +: SLOT_W] = slot_word(0, 16, INDEX_W, 0, 0, POOL - 1);
    load_profile(0, 1, with_reserved(value), 0);
    load_profile(1, 1, value, 0);
    value[SLOT_W * 2 +: SLOT_W] = slot_word(1, 0, INDEX_W, 0, 0, POOL - 1);
    value[SLOT_W * 3 +: SLOT_W] = slot_word(1, 16, INDEX_W, 0, 0, POOL - 1);
    load_profile(0, 2, value, 0);
    load_profile(1, 2, value, 0);
    value[SLOT_W * 3 +: SLOT_W] = slot_word(1, 0, INDEX_W, 0, 0, POOL - 1);
    load_all_pipes(3, value);

    // Drops: beyond the limit, at or beyond the pool, a wide shift, and a disabled slot
    value[SLOT_W * 0 +: SLOT_W] = slot_word(1, 0, 16, 0, 100, 200);
    value[SLOT_W * 1 +: SLOT_W] = slot_word(1, 16, 16, 0, 2000, POOL - 1);
    value[SLOT_W * 2 +: SLOT_W] = slot_word(1, 32, 16, 15, 0, POOL - 1);
    value[SLOT_W * 3 +: SLOT_W] = slot_word(0, 48, 16, 0, 100, 0);
    load_all_pipes(4, with_reserved(value));

    // Field edges: widths above 16, metadata above bit 63, width 0
    value[SLOT_W * 0 +: SLOT_W] = slot_word(1, 56, 20, 0, 0, POOL - 1);
    value[SLOT_W * 1 +: SLOT_W] = slot_word(1, 60, 4, 7, 3, POOL - 1);
    value[SLOT_W * 2 +: SLOT_W] = slot_word(1, 63, 31, 10, 5, POOL - 1);
    value[SLOT_W * 3 +: SLOT_W] = slot_word(1, 0, 0, 15, POOL - 1, POOL - 1);
    load_profile(0, 5, with_reserved(value), 0);
    load_profile(3, 5, value, 0);
    traffic = TRAFFIC_SCRIPT;

    // A 1,500-byte packet whose two slots hit counter 100
    push_one(0, make_desc(1, index_meta(100, 100, 0, 0), 1500));
    wait_script();
    drain();
    read_clear(100);
    if (last_rc_bytes != 3000 || last_rc_pkts != 2) begin
      fail($sformatf("two slots on counter 100 added %0d bytes and %0d packets, not 3000 and 2", last_rc_bytes, last_rc_pkts));
    end

    // Base 100, limit 200, a 16-bit field of 2,148
    traffic = TRAFFIC_SCRIPT;
    push_one(2, make_desc(4, {16'h0, 16'h0001, 16'd48, 16'd2148}, 64));
    wait_script();
    drain();
    expect_reg(REG_DROP0 + 12'd8, 32'd3, "DROP2 after three dropped slots");
    if (model.drops[2] != 3) begin
      fail("model disagrees on the drop count");
    end
    read_clear(200);
    read_clear(2047);
    read_clear(0);

    // Mixed merges, conflicts and drops
    traffic = TRAFFIC_SCRIPT;
    group[0] = make_desc(1, index_meta(300, 300, 5, 6), 1000);
    group[1] = make_desc(1, index_meta(300, 300, 9, 9), 333);
    group[2] = make_desc(3, index_meta(777, 0, 0, 0), 16383);
    group[3] = make_desc(3, index_meta(300, 0, 0, 0), 17);
    push_group(group);
    group[0] = make_desc(2, index_meta(45, 46, 47, 48), 1200);
    group[1] = make_desc(2, index_meta(45, 46, 47, 48), 1300);
    group[2] = make_desc(4, {16'h0, 16'h0000, 16'd47, 16'd100}, 1400);
    group[3] = make_desc(4, {16'h0, 16'hFFFF, 16'd0, 16'd101}, 1500);
    push_group(group);
    repeat (40) begin
      for (int p = 0; p < PIPES; p++) begin
        counter = NUM_SUB * $urandom_range(2, 3) + SLOTS * p + $urandom_range(0, 3);
        group[p] = make_desc(3, index_meta(counter, counter, counter, counter), int'(pick_len()));
      end
      push_group(group);
    end
    repeat (30) begin
      m = {$urandom, $urandom};
      m[63:56] = 8'($urandom_range(0, 3));
      group[0] = make_desc(5, m, int'(pick_len()));
      group[1] = make_desc(1, index_meta(NUM_SUB * 5 + 1, NUM_SUB * 5 + 1, 0, 0), int'(pick_len()));
      group[2] = make_desc(4, {$urandom, 16'($urandom_range(0, 1)), 16'($urandom_range(40, 50)), 16'($urandom_range(95, 104))}, int'(pick_len()));
      m = {$urandom, $urandom};
      m[63:56] = 8'($urandom_range(8'h80, 8'h81));
      group[3] = make_desc(5, m, int'(pick_len()));
      push_group(group);
    end
    wait_script();
    check_drops();
    check_counters(4);
    check_drops();
  endtask

  // Read-and-clear under traffic, also against conflicting groups in flight
  task automatic test_read_clear();
    desc_t group [PIPES];
    start_up();
    steer_setup(2);
    conflict_pct = 15;
    valid_pct = 100;
    traffic = TRAFFIC_STEER;
    clk_cycles(200);
    repeat (10) begin
      read_clear(NUM_SUB * $urandom_range(0, 1) + $urandom_range(0, NUM_SUB - 1));
    end

    for (int t = 5; t <= 10; t += 5) begin
      traffic = TRAFFIC_SCRIPT;
      repeat (150) begin
        for (int p = 0; p < PIPES; p++) begin
          if (p < 2) begin
            group[p] = make_desc(0, index_meta(t, NUM_SUB + t, 2 * NUM_SUB + t, 3 * NUM_SUB + t), int'(pick_len()));
          end else begin
            group[p] = make_desc(0, index_meta(SLOTS * p, SLOTS * p + 1, SLOTS * p + 2, SLOTS * p + 3), int'(pick_len()));
          end
        end
        push_group(group);
      end
      clk_cycles(100);
      read_clear(t);
      read_clear(NUM_SUB + t);
      clk_cycles(50);
      read_clear(2 * NUM_SUB + t);
      wait_script();
      traffic = TRAFFIC_STEER;
      clk_cycles(50);
    end

    // Out of the pool
    read_clear(POOL);
    read_clear(POOL + 5);
    read_clear(32'hFFFF_FFFF);
    read_clear(5);
    check_counters(4);
    check_drops();
  endtask

  // Profile commits under full traffic
  task automatic test_commit();
    logic [ENTRY_BITS-1:0] old_value;
    logic [ENTRY_BITS-1:0] new_value;
    logic [ENTRY_BITS-1:0] value;
    logic [3:0] strb;
    start_up();
    for (int s = 0; s < SLOTS; s++) begin
      old_value[SLOT_W * s +: SLOT_W] = slot_word(1, 16 * s, 7, 0, 0, 127);
      new_value[SLOT_W * s +: SLOT_W] = slot_word(1, 16 * s, 7, 0, 1024, 1151);
    end
    load_all_pipes(2, old_value);
    steer_width = 7;
    steer_rotate[2] = 0;
    steer_profs = {2};
    steer_entry_list = {0, 7};
    conflict_pct = 0;
    valid_pct = 100;
    traffic = TRAFFIC_STEER;
    clk_cycles(150);

    // Staging writes leave the table alone
    for (int w = 0; w < 8; w++) begin
      stage_write(w, new_value[32 * w +: 32], 4'hF);
    end
    clk_cycles(50);
    for (int p = 0; p < PIPES; p++) begin
      prof_cmd(p, 2, 0, 1);
      clk_cycles($urandom_range(20, 80));
    end
    prof_cmd(1, 2, 1, 1);
    check_staging();

    // Back to the old entry on two pipelines, written with byte strobes
    for (int w = 0; w < 8; w++) begin
      strb = 4'($urandom_range(1, 15));
      stage_write(w, old_value[32 * w +: 32], strb);
      stage_write(w, old_value[32 * w +: 32], ~strb);
    end
    check_staging();
    prof_cmd(3, 2, 0, 1);
    clk_cycles(40);
    prof_cmd(0, 2, 0, 1);
    clk_cycles(100);

    // Byte strobes and fetch on an unused entry
    value = with_reserved(new_value);
    for (int w = 0; w < 8; w++) begin
      stage_write(w, value[32 * w +: 32], 4'($urandom));
    end
    check_staging();
    value = model.staging;
    prof_cmd(2, 40, 0, 1);
    for (int w = 0; w < 8; w++) begin
      stage_write(w, $urandom, 4'hF);
    end
    prof_cmd(2, 40, 1, 1);
    check_staging();
    if (model.staging !== value) begin
      fail("fetch did not return the committed entry");
    end
    prof_cmd(0, 2, 1, 1);
    check_staging();
    clk_cycles(50);
    check_counters(8);
    check_drops();
  endtask

  // A read-and-clear that a core reset meets
  task automatic read_clear_across_reset(int unsigned index);
    logic [31:0] rdata;
    logic [63:0] bytes;
    logic [63:0] pkts;
    logic [63:0] held_bytes;
    logic [63:0] held_pkts;
    bit err;
    int waits;
    bit aborted;
    longint lo;
    held_bytes = last_rc_bytes;
    held_pkts = last_rc_pkts;
    apb(1, REG_RC_INDEX, index, 4'hF, rdata, err, waits, aborted);
    lo = apb_start_edge - RC_LOOKBACK;
    wait (reset_seen);
    if (err) begin
      expect_results(held_bytes, held_pkts, "after a read-and-clear that the core reset interrupted");
      return;
    end
    read_results(bytes, pkts);
    last_rc_bytes = bytes;
    last_rc_pkts = pkts;
    if (!before_reset.read_clear(index, bytes, pkts, lo, reset_fall_edge)) begin
      fail($sformatf("read-and-clear of %0d completed across the core reset with %0d bytes, %0d packets", index, bytes, pkts));
    end
  endtask

  task automatic check_after_core_reset(int kind);
    bit old_touched [POOL];
    int checked;
    old_touched = before_reset.touched;
    check_staging();
    check_drops();
    expect_reg(REG_STATUS, 32'd1, "STATUS after the sweep");
    checked = 0;
    for (int i = 0; i < POOL && checked < 6; i++) begin
      if (old_touched[i] && !model.touched[i] && ((i + kind) % 3 == 0)) begin
        read_clear(i);
        checked++;
      end
    end
  endtask

  // Core reset alone, in mid-traffic
  task automatic test_core_reset();
    int kind;
    start_up();
    steer_setup(2);
    conflict_pct = 10;
    valid_pct = 100;
    traffic = TRAFFIC_STEER;
    clk_cycles(300);
    read_clear(7);

    // 1: a read-and-clear in flight, then commands during the reset and the sweep
    reset_seen = 0;
    fork
      read_clear_across_reset(NUM_SUB + 5);
      begin
        #($urandom_range(5, 60) * 1.0);
        core_reset(CORE_RESET_CYCLES, 0.3);
      end
    join
    kind = 0;
    while (core_down) begin
      core_side_command(kind, "after the first core reset");
      kind++;
    end
    core_side_command(1, "after the first core reset");
    check_after_core_reset(0);

    // Profiles are loaded again with traffic idle. A commit's one-cycle ready gap can fall
    // in a cycle where every ready is already low, and the model then cannot see the cut.
    traffic = TRAFFIC_IDLE;
    steer_setup(2);
    traffic = TRAFFIC_STEER;
    clk_cycles(300);

    // 2: APB idle, then a command in the first cycle after the sweep
    core_reset(CORE_RESET_CYCLES, 0.55);
    core_side_command(0, "during the second core reset");
    core_side_command(2, "during the second sweep");
    if (core_down) begin
      @(ready_rose);
    end
    core_side_command(2, "right after the second sweep");
    core_side_command(1, "right after the second sweep");
    check_after_core_reset(1);
    traffic = TRAFFIC_IDLE;
    steer_setup(2);
    traffic = TRAFFIC_STEER;
    clk_cycles(200);

    // 3: reset during a staging write, then a command at the first cycle after the sweep
    fork
      core_side_command(2, "across the third core reset");
      begin
        #(13.0);
        core_reset(CORE_RESET_CYCLES, 0.7);
      end
    join
    if (core_down) begin
      @(ready_rose);
    end
    core_side_command(4, "right after the third sweep");
    check_after_core_reset(2);
    traffic = TRAFFIC_IDLE;
    steer_setup(2);
    traffic = TRAFFIC_STEER;
    clk_cycles(200);
    check_counters(4);
    check_drops();

    // 4: every profile entry of every table counts before a reset and nothing after it
    reset_clears_profiles();
  endtask

  // The clear sweep after a core reset writes zero into every profile entry of all four
  // tables. Each entry is first loaded with a steering profile, and traffic on all of them
  // counts. After the reset, traffic on every entry of every pipeline must count nothing,
  // and a fetch of each entry must read zero in the staging registers.
  task automatic reset_clears_profiles();
    int profiles;
    profiles = 1 << PROF_W;
    traffic = TRAFFIC_IDLE;
    steer_width = INDEX_W;
    steer_entry_list = {};
    steer_entry_low = 0;
    steer_entry_count = 2;
    steer_profs = {};
    for (int e = 0; e < profiles; e++) begin
      load_all_pipes(e, steer_profile(0, INDEX_W, POOL - 1));
      steer_rotate[e] = 0;
      steer_profs.push_back(e);
    end
    traffic = TRAFFIC_STEER;
    clk_cycles(200);
    check_counters(0);

    core_reset(CORE_RESET_CYCLES, 0.45);
    if (core_down) begin
      @(ready_rose);
    end
    traffic = TRAFFIC_STEER;
    clk_cycles(300);
    drain();
    // Every counter that the steering traffic can reach
    for (int i = 0; i < NUM_SUB * steer_entry_count; i++) begin
      read_clear(i);
    end
    check_drops();
    for (int e = 0; e < profiles; e++) begin
      prof_cmd(e % PIPES, e, 1, 0);
      check_staging();
    end
    steer_profs = {0};
  endtask

  // APB reset alone, across every phase of the handshake
  task automatic test_apb_reset();
    logic [31:0] rdata;
    logic [31:0] data;
    logic [3:0] strb;
    logic [ENTRY_BITS-1:0] old_staging;
    logic [ENTRY_BITS-1:0] seen;
    bit err;
    int waits;
    bit aborted;
    int kind;
    int word;
    real delay;
    longint started;
    start_up();
    steer_setup(2);
    conflict_pct = 10;
    valid_pct = 100;
    traffic = TRAFFIC_STEER;
    clk_cycles(300);

    // Later traffic stays on entries 2 and 3, so entries 0 and 1 keep their values
    steer_entry_low = 2;
    clk_cycles(DRAIN_CYCLES);
    for (int i = 0; i < 16; i++) begin
      kind = i % 4;
      word = i % 8;
      pclk_stretch = $urandom_range(0, 90) / 100.0;
      delay = 3.0 + 7.3 * i + $urandom_range(0, 20) / 10.0;
      old_staging = model.staging;
      data = $urandom;
      strb = 4'($urandom_range(1, 15));
      started = edge_count;
      table_pipe = i % 4;
      table_entry = 5;
      table_commit = 0;
      table_busy = kind == 2;
      fork
        begin
          case (kind)
            0: apb(1, REG_RC_INDEX, i, 4'hF, rdata, err, waits, aborted);
            1: apb(1, REG_STAGE0 + 12'(4 * word), data, strb, rdata, err, waits, aborted);
            2: apb(1, REG_PROF_CMD, 32'h0001_0005 | (32'(i % 4) << 8), 4'hF, rdata, err, waits, aborted);
            default: apb(0, REG_STATUS, 0, 4'hF, rdata, err, waits, aborted);
          endcase
        end
        begin
          wait (psel);
          #(delay);
          apb_reset_now(APB_RESET_CYCLES);
        end
      join
      apb_free_at = -1.0;

      // The next access, at the first falling edge of pclk after the reset
      if (i % 2 == 0) begin
        expect_reg(REG_RC_BYTES_LO, 0, "RC_BYTES_LO after presetn");
      end else begin
        read_reg(REG_STAGE0 + 12'(4 * word), rdata);
      end
      clk_cycles(2);
      table_busy = 0;
      expect_results(0, 0, "result registers after presetn");

      if (!aborted && err) begin
        fail($sformatf("command of kind %0d answered with pslverr", kind));
      end
      case (kind)
        0: model.read_clear_unknown(i, started - RC_LOOKBACK, edge_count + RC_LOOKBACK, !aborted);
        1: begin
          if (!aborted) begin
            model.stage_write(word, data, strb);
          end else begin
            if (i % 2 == 0) begin
              read_reg(REG_STAGE0 + 12'(4 * word), rdata);
            end
            if (rdata !== model.stage_read(word)) begin
              model.stage_write(word, data, strb);
            end
          end
        end
        2: begin
          if (!aborted) begin
            model.fetch(i % 4, 5);
          end else begin
            for (int w = 0; w < 8; w++) begin
              read_reg(REG_STAGE0 + 12'(4 * w), seen[32 * w +: 32]);
            end
            if (seen !== old_staging) begin
              model.fetch(i % 4, 5);
            end
          end
        end
        default: begin
        end
      endcase
      check_staging();
      read_clear(NUM_SUB * ((i + 1) % 2) + i);
    end
    check_counters(4);
    check_drops();
  endtask

  // Both resets together at their minimum lengths, first from a random state
  task automatic test_both_resets();
    logic [31:0] rdata;
    bit err;
    int waits;
    bit aborted;
    rst_n = 1'b1;
    presetn = 1'b1;
    valid_pct = 50;
    steer_profs = {0, 1, 2, 63};
    steer_entry_count = 4;
    traffic = TRAFFIC_STEER;
    repeat (40) begin
      @(negedge pclk);
      psel = 1'($urandom);
      penable = 1'($urandom);
      pwrite = 1'($urandom);
      paddr = 12'($urandom) & 12'h07C;
      pwdata = $urandom;
      pstrb = 4'($urandom);
    end
    psel = 1'b0;
    penable = 1'b0;

    for (int round = 0; round < 3; round++) begin
      fork
        begin
          if (round > 0) begin
            apb(1, REG_RC_INDEX, NUM_SUB + 2, 4'hF, rdata, err, waits, aborted);
          end
        end
        begin
          if (round > 0) begin
            wait (psel);
            #(4.0 + 9.0 * round);
          end
          fork
            begin
              #(round == 2 ? 7.0 : 0.0);
              core_reset(CORE_RESET_CYCLES, 0.2 + 0.2 * round);
            end
            begin
              #(round == 1 ? 3.1 : 0.0);
              apb_reset_now(APB_RESET_CYCLES);
            end
            begin
              clk_cycles(3);
              core_checks = 1;
              apb_checks = 1;
            end
          join
        end
      join
      if (round > 0 && !aborted) begin
        fail("presetn did not end the access in flight");
      end
      apb_free_at = -1.0;
      expect_reg(REG_ID, ID_VALUE, "ID after both resets");
      expect_results(0, 0, "result registers after both resets");
      wait_swept();
      check_after_core_reset(round);

      // Profiles with traffic idle, as after a core reset
      traffic = TRAFFIC_IDLE;
      steer_setup(2);
      conflict_pct = 20;
      valid_pct = 90;
      traffic = TRAFFIC_STEER;
      clk_cycles(200);
      read_clear(NUM_SUB + 2);
      prof_cmd(2, 0, 1, 0);
      check_staging();
      clk_cycles(100);
    end
    check_counters(4);
    check_drops();
  endtask

  // Register map, errors and waits
  task automatic test_registers();
    logic [31:0] data;
    logic [ENTRY_BITS-1:0] value;
    logic [11:0] unlisted [$];
    logic [11:0] read_only [$];
    start_up();
    expect_reg(REG_ID, ID_VALUE, "ID");
    expect_reg(REG_CONFIG, CONFIG_VALUE, "CONFIG");
    expect_reg(REG_STATUS, 32'd1, "STATUS");
    check_drops();
    expect_results(0, 0, "result registers after presetn");
    check_staging();

    // Wrong direction
    read_only = {REG_ID, REG_CONFIG, REG_STATUS, REG_DROP0, REG_DROP0 + 12'd4, REG_DROP0 + 12'd8, REG_DROP0 + 12'd12,
                 REG_RC_BYTES_LO, REG_RC_BYTES_HI, REG_RC_PKTS_LO, REG_RC_PKTS_HI};
    foreach (read_only[k]) begin
      expect_error(1, read_only[k], $urandom, "write to a read-only register");
    end
    expect_reg(REG_ID, ID_VALUE, "ID after a write");
    expect_reg(REG_CONFIG, CONFIG_VALUE, "CONFIG after a write");
    expect_reg(REG_STATUS, 32'd1, "STATUS after a write");
    check_drops();
    expect_results(0, 0, "result registers after writes");
    for (int k = 0; k < 2; k++) begin
      logic [31:0] rdata;
      bit err;
      int waits;
      bit aborted;
      apb(0, k == 0 ? REG_RC_INDEX : REG_PROF_CMD, 0, 4'hF, rdata, err, waits, aborted);
      if (!err || rdata !== 32'd0) begin
        fail($sformatf("read of a write-only register gave 0x%08h, pslverr %0d", rdata, err));
      end
    end

    // Unlisted offsets, aliases of listed ones and unaligned addresses
    unlisted = {12'h00C, 12'h034, 12'h038, 12'h03C, 12'h064, 12'h068, 12'h07C, 12'h080, 12'h0C0, 12'h100,
                12'h400, 12'h800, 12'hFFC, 12'h820, 12'h860, 12'h840, 12'h440, 12'h808, 12'h002, 12'h041};
    value = with_reserved(steer_profile(0, INDEX_W, POOL - 1));
    for (int w = 0; w < 8; w++) begin
      stage_write(w, value[32 * w +: 32], 4'hF);
    end
    foreach (unlisted[k]) begin
      expect_error(0, unlisted[k], 0, "read of an unlisted offset");
      expect_error(1, unlisted[k], unlisted[k] == 12'h820 ? 32'd3 : (unlisted[k] == 12'h860 ? 32'd0 : $urandom),
                   "write to an unlisted offset");
    end
    check_staging();

    // Alias writes changed nothing: the table entry is still zero and counter 3 still counts
    prof_cmd(0, 0, 1, 0);
    check_staging();
    for (int w = 0; w < 8; w++) begin
      stage_write(w, value[32 * w +: 32], 4'($urandom));
      stage_write(w, value[32 * w +: 32], 4'hF);
    end
    check_staging();
    load_all_pipes(0, value);
    steer_width = INDEX_W;
    steer_rotate[0] = 0;
    steer_profs = {0};
    steer_entry_list = {0};
    valid_pct = 60;
    traffic = TRAFFIC_STEER;
    clk_cycles(100);
    drain();
    expect_error(1, 12'h820, 32'd3, "write to an alias of RC_INDEX");
    read_clear(3);
    read_clear(POOL);
    read_clear(POOL + 3);
    read_clear(3);

    // Entries and pipelines of table accesses
    for (int p = 0; p < PIPES; p++) begin
      value = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      value[0] = 1'b0;
      value[64] = 1'b0;
      value[128] = 1'b0;
      value[192] = 1'b0;
      for (int w = 0; w < 8; w++) begin
        stage_write(w, value[32 * w +: 32], 4'hF);
      end
      prof_cmd(p, p == 0 ? 63 : 10 * p, 0, 0);
    end
    for (int p = PIPES - 1; p >= 0; p--) begin
      prof_cmd(p, p == 0 ? 63 : 10 * p, 1, 0);
      check_staging();
    end
    prof_cmd(1, 63, 1, 0);
    check_staging();
    check_counters(2);
    check_drops();
    expect_reg(REG_ID, ID_VALUE, "ID at the end");
  endtask

  // Random profiles within a 64-counter window, with occasional wide or wrapping slots
  function automatic logic [SLOT_W-1:0] random_slot(logic [SLOT_W-1:0] earlier);
    int base;
    case ($urandom_range(0, 11))
      0: return slot_word(0, $urandom, $urandom, $urandom, $urandom, $urandom);
      1: return slot_word(1, $urandom_range(0, 63), $urandom_range(16, 31), $urandom_range(0, 15), $urandom_range(0, POOL - 1), $urandom_range(0, POOL - 1));
      2: begin
        base = $urandom_range(POOL - 8, POOL - 1);
        return slot_word(1, $urandom_range(0, 63), $urandom_range(2, 6), 0, base, POOL - 1);
      end
      3: return slot_word(1, $urandom_range(0, 63), 0, $urandom_range(0, 15), $urandom_range(0, 31), $urandom_range(0, 63));
      4, 5: return earlier;
      default: begin
        base = $urandom_range(0, 31);
        return slot_word(1, $urandom_range(0, 63), $urandom_range(0, 2), $urandom_range(0, 3), base,
                         $urandom_range(0, 3) == 0 ? $urandom_range(base, 63) : 63);
      end
    endcase
  endfunction

  function automatic logic [ENTRY_BITS-1:0] random_entry();
    logic [ENTRY_BITS-1:0] value;
    value[SLOT_W-1:0] = random_slot(slot_word(1, 0, 2, 2, 9, 63));
    for (int s = 1; s < SLOTS; s++) begin
      value[SLOT_W * s +: SLOT_W] = random_slot(value[SLOT_W * (s - 1) +: SLOT_W]);
    end
    return with_reserved(value);
  endfunction

  task automatic random_commit(int pipe, int entry);
    logic [ENTRY_BITS-1:0] value;
    int guard;
    value = random_entry();
    avoid_prof[pipe] = entry;
    guard = 0;
    while (current[pipe].valid && int'(current[pipe].prof) == entry && guard < 2000) begin
      @(posedge clk);
      guard++;
    end
    load_profile(pipe, entry, value, 0);
    avoid_prof[pipe] = -1;
  endtask

  // Random profiles and traffic, everything against the model
  task automatic test_random();
    start_up();
    random_phases();
  endtask

  task automatic random_phases();
    int action;
    random_len_full = 1;
    for (int p = 0; p < PIPES; p++) begin
      for (int e = 0; e < 3; e++) begin
        if (e == 0 || $urandom_range(0, 1) == 0) begin
          load_profile(p, e, random_entry(), 0);
        end else begin
          prof_cmd(p, e, 0, 0);
        end
        prof_pick[p].push_back(PROF_W'(e));
      end
      prof_pick[p].push_back(PROF_W'(50));
    end
    traffic = TRAFFIC_RANDOM;
    for (int phase = 0; phase < 14; phase++) begin
      valid_pct = $urandom_range(0, 3) == 0 ? 100 : $urandom_range(20, 100);
      action = $urandom_range(0, 5);
      clk_cycles($urandom_range(50, 250));
      case (action)
        0, 1: begin
          repeat (3) read_clear($urandom_range(0, 63));
        end
        2: random_commit($urandom_range(0, PIPES - 1), $urandom_range(0, 2));
        3: begin
          prof_cmd($urandom_range(0, PIPES - 1), $urandom_range(0, 2), 1, 0);
          check_staging();
        end
        4: begin
          drain();
          check_drops();
          traffic = TRAFFIC_RANDOM;
        end
        default: begin
          random_commit($urandom_range(0, PIPES - 1), $urandom_range(0, 2));
          read_clear($urandom_range(0, 63));
        end
      endcase
    end
    check_counters(4);
    check_drops();
  endtask

  // The random run's phases, as test=random gives them for the same seed, and then every
  // slot width (0 to 31) on every slot of the first three entries, loaded into every
  // pipeline at once, over eleven rounds, with random offsets and shifts. Bases stay in the
  // lower quarter of the pool, so that narrow fields land inside it, and limits are the
  // pool's last entry, one of the slot's own indexes, or anywhere, so that indexes fall on
  // both sides of each limit and on it.
  task automatic test_profiles();
    logic [ENTRY_BITS-1:0] value;
    int width;
    int shift;
    int base;
    int limit;
    start_up();
    random_phases();
    random_len_full = 1;
    valid_pct = 100;
    for (int round = 0; round < 11; round++) begin
      drain();
      for (int e = 0; e < 3; e++) begin
        for (int s = 0; s < SLOTS; s++) begin
          width = (3 * round + e + 7 * s) % 32;
          shift = $urandom_range(0, 3);
          base = $urandom_range(0, POOL / 4);
          case ($urandom_range(0, 3))
            0, 1: limit = POOL - 1;
            2: limit = base + ($urandom_range(0, (1 << (width > INDEX_W ? INDEX_W : width)) - 1) << shift);
            default: limit = $urandom_range(0, POOL - 1);
          endcase
          limit = limit > POOL - 1 ? POOL - 1 : limit;
          value[SLOT_W * s +: SLOT_W] = slot_word(1, $urandom_range(0, 63), width, shift, base, limit);
        end
        load_all_pipes(e, with_reserved(value));
      end
      for (int p = 0; p < PIPES; p++) begin
        prof_pick[p] = {0, 1, 2};
      end
      traffic = TRAFFIC_RANDOM;
      clk_cycles(300);
    end
    check_counters(4);
    check_drops();
  endtask

  // Each sub-bank's update queue in turn, every lane stacked onto it: full rate until the
  // queue holds the pipelines back, then sparse traffic that empties it and lets updates
  // bypass it, with read-and-clears of the target's entries in between. The lanes of a
  // pipeline then often carry one index, which the merge must join.
  task automatic stack_every_queue();
    steer_setup(8);
    for (int target = 0; target < NUM_SUB; target++) begin
      steer_target = target;
      steer_entry_low = $urandom_range(0, POOL / NUM_SUB - 8);
      valid_pct = 100;
      traffic = TRAFFIC_STEER;
      clk_cycles(120);
      read_clear(NUM_SUB * pick_entry() + target);
      valid_pct = 20;
      clk_cycles(120);
      valid_pct = 60;
      clk_cycles(80);
      read_clear(NUM_SUB * pick_entry() + target);
    end
    steer_target = -1;
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "conflicts": test_conflicts();
      "merge_drop": test_merge_drop();
      "read_clear": test_read_clear();
      "commit": test_commit();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "both_resets": test_both_resets();
      "registers": test_registers();
      "random": test_random();
      "profiles": test_profiles();
      default: fail($sformatf("no test named %s", test_name));
    endcase
  endtask

  initial begin
    model = new();
    before_reset = new();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    keep_going = $test$plusargs("keep_going");
    trace_ready = $test$plusargs("trace_ready");
    trace_apb = $test$plusargs("trace_apb");
    void'($urandom(seed));
    $timeformat(-9, 2, " ns", 0);
    run_test();
    finish_test();
  end

  initial begin
    real limit_ns;
    limit_ns = 400000.0;
    void'($value$plusargs("limit_ns=%f", limit_ns));
    #(limit_ns);
    $display("BENCH FAIL %s: watchdog after %0.0f ns", test_name, limit_ns);
    $finish;
  end

endmodule
