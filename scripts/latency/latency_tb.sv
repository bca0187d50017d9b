// Transfer-to-write latency of the counter pool engine, by a white-box monitor
`timescale 1ns / 1ps

module latency_tb;
  import ctr_pkg::*;

  localparam logic [11:0] REG_RC_INDEX = 12'h020;
  localparam logic [11:0] REG_STAGE0 = 12'h040;
  localparam logic [11:0] REG_PROF_CMD = 12'h060;

  localparam int LIMIT = 11;
  localparam int TRAFFIC_ENTRIES = 120;
  localparam int CONFLICT_ENTRY = 120;
  localparam int CLEAR_ENTRY = 127;
  localparam int MAX_DESC = 4096;

  localparam int CASE_EMPTY = 0;
  localparam int CASE_CONFLICT = 1;
  localparam int CASE_CLEAR = 2;

  // Clocks and ports
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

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
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic [ALL_CHAINS-1:0] scan_out;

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

  ctr_pool dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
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
    .pstrb(4'hF),
    .pprot(3'b000),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr)
  );

  // Counter memory write ports, sub-bank 4 x bank + local
  logic [NUM_SUB-1:0] write_en;
  logic [NUM_SUB-1:0][ENTRY_W-1:0] write_entry;

  `define WRITE_PORT(bank, sub) \
    assign write_en[SUBBANKS * bank + sub] = dut.u_bank``bank.g_sub[sub].u_sub.u_bytes_mem.u_ram.wen_in; \
    assign write_entry[SUBBANKS * bank + sub] = dut.u_bank``bank.g_sub[sub].u_sub.u_bytes_mem.u_ram.waddr_in;

  `WRITE_PORT(0, 0)
  `WRITE_PORT(0, 1)
  `WRITE_PORT(0, 2)
  `WRITE_PORT(0, 3)
  `WRITE_PORT(1, 0)
  `WRITE_PORT(1, 1)
  `WRITE_PORT(1, 2)
  `WRITE_PORT(1, 3)
  `WRITE_PORT(2, 0)
  `WRITE_PORT(2, 1)
  `WRITE_PORT(2, 2)
  `WRITE_PORT(2, 3)
  `WRITE_PORT(3, 0)
  `WRITE_PORT(3, 1)
  `WRITE_PORT(3, 2)
  `WRITE_PORT(3, 3)

  // Head register of the scheduler
  logic head_full;
  logic head_leave;
  assign head_full = dut.u_sched.head_full;
  assign head_leave = dut.u_sched.head_leave;

  // Descriptor records
  int desc_count = 0;
  int desc_case [MAX_DESC];
  int desc_group [MAX_DESC];
  bit desc_conflict [MAX_DESC];
  longint desc_edge [MAX_DESC];
  longint desc_written [MAX_DESC];
  int desc_open [MAX_DESC];

  // Group records, in transfer order, which is also the order through the head
  int group_count = 0;
  longint group_edge [MAX_DESC];
  int group_stalls [MAX_DESC];
  int group_case [MAX_DESC];
  int groups_left = 0;

  // Updates in flight, by sub-bank and entry
  int pending [NUM_SUB][ENTRIES];
  int stray_writes = 0;
  int errors = 0;

  longint edge_count = 0;
  int current_case = CASE_EMPTY;
  int ready_low [3];
  int stalls [3];
  bit traffic_on = 0;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  // Everything is sampled mid-cycle and belongs to the next rising edge
  always @(negedge clk) begin
    longint next_edge;
    next_edge = edge_count + 1;

    for (int sub = 0; sub < NUM_SUB; sub++) begin
      if (write_en[sub] === 1'b1) begin
        int id;
        id = pending[sub][write_entry[sub]];
        if (id >= 0) begin
          pending[sub][write_entry[sub]] = -1;
          desc_open[id]--;
          if (next_edge > desc_written[id]) begin
            desc_written[id] = next_edge;
          end
        end else if (traffic_on) begin
          stray_writes++;
        end
      end
    end

    if (head_full === 1'b1) begin
      if (head_leave === 1'b1) begin
        groups_left++;
      end else begin
        group_stalls[groups_left]++;
        stalls[current_case]++;
      end
    end

    if (traffic_on && valid != '0 && ready == '0) begin
      ready_low[current_case]++;
    end
  end

  // Conflict-free profile: slot s takes 11 bits from metadata chunk s
  function automatic logic [ENTRY_BITS-1:0] steer_profile();
    logic [ENTRY_BITS-1:0] value;
    value = '0;
    for (int s = 0; s < SLOTS; s++) begin
      value[SLOT_W * s + SLOT_EN_LSB] = 1'b1;
      value[SLOT_W * s + SLOT_OFFSET_LSB +: 6] = 6'(16 * s);
      value[SLOT_W * s + SLOT_WIDTH_LSB +: 5] = 5'(INDEX_W);
      value[SLOT_W * s + SLOT_LIMIT_LSB +: INDEX_W] = INDEX_W'(POOL - 1);
    end
    return value;
  endfunction

  // APB access, one at a time
  task automatic apb_write(logic [11:0] addr, logic [31:0] data);
    @(posedge pclk);
    #1.0;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b1;
    paddr = addr;
    pwdata = data;
    @(posedge pclk);
    #1.0;
    penable = 1'b1;
    do begin
      @(posedge pclk);
    end while (pready !== 1'b1);
    if (pslverr !== 1'b0) begin
      $display("ERROR apb write to 0x%03h answered with pslverr", addr);
      errors++;
    end
    #1.0;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  // Group contents. Lane (p, s) goes to sub-bank 4p + s, at an entry that
  // follows the group number, so a write names its descriptor. The conflict
  // group puts all four slots of pipeline 0 on sub-bank 0.
  task automatic load_group(int group, bit conflict);
    int entry;
    entry = group % TRAFFIC_ENTRIES;
    for (int p = 0; p < PIPES; p++) begin
      for (int s = 0; s < SLOTS; s++) begin
        int sub;
        int lane_entry;
        sub = SLOTS * p + s;
        lane_entry = entry;
        if (conflict && p == 0) begin
          sub = 0;
          lane_entry = CONFLICT_ENTRY + s;
        end
        meta[p][16 * s +: 16] = 16'(NUM_SUB * lane_entry + sub);
      end
      len[p] = LEN_W'(64 + group % 1400);
      prof[p] = '0;
    end
    valid = '1;
  endtask

  // Offers one group and returns after it has transferred
  task automatic send_group(bit conflict);
    int group;
    group = group_count;
    load_group(group, conflict);
    do begin
      @(negedge clk);
      #0.01;
    end while (ready != '1);

    group_edge[group] = edge_count + 1;
    group_stalls[group] = 0;
    group_case[group] = current_case;
    group_count++;
    for (int p = 0; p < PIPES; p++) begin
      int id;
      id = desc_count;
      desc_count++;
      desc_case[id] = current_case;
      desc_group[id] = group;
      desc_conflict[id] = conflict && p == 0;
      desc_edge[id] = edge_count + 1;
      desc_written[id] = -1;
      desc_open[id] = SLOTS;
      for (int s = 0; s < SLOTS; s++) begin
        logic [15:0] index;
        index = meta[p][16 * s +: 16];
        if (pending[index % NUM_SUB][index / NUM_SUB] >= 0) begin
          $display("ERROR counter %0d reused while in flight", index);
          errors++;
        end
        pending[index % NUM_SUB][index / NUM_SUB] = id;
      end
    end

    @(posedge clk);
    #0.2;
    valid = '0;
  endtask

  task automatic idle(int cycles);
    valid = '0;
    repeat (cycles) @(posedge clk);
    #0.2;
  endtask

  // Results
  task automatic report_case(int which, string name, bit after_stalls);
    int worst;
    int typical;
    int samples;
    int worst_before;
    int histogram [64];
    int owed;
    int repaid;
    int group;
    int latency;

    for (int i = 0; i < 64; i++) begin
      histogram[i] = 0;
    end
    worst = -1;
    worst_before = -1;
    samples = 0;

    for (int id = 0; id < desc_count; id++) begin
      if (desc_case[id] != which || desc_conflict[id]) begin
        continue;
      end
      if (desc_open[id] != 0 || desc_written[id] < 0) begin
        $display("ERROR descriptor %0d of group %0d: %0d updates never written", id, desc_group[id], desc_open[id]);
        errors++;
        continue;
      end
      latency = int'(desc_written[id] - desc_edge[id]);

      // Stalls of the earlier groups of this case against the closed input
      // cycles before this descriptor transferred
      owed = 0;
      repaid = 0;
      group = desc_group[id];
      for (int g = 0; g < group; g++) begin
        if (group_case[g] == which) begin
          owed += group_stalls[g];
        end
      end
      for (int g = 1; g <= group; g++) begin
        if (group_case[g] == which && group_case[g - 1] == which) begin
          repaid += int'(group_edge[g] - group_edge[g - 1]) - 1;
        end
      end
      if (after_stalls && repaid < owed) begin
        if (latency > worst_before) begin
          worst_before = latency;
        end
        continue;
      end

      samples++;
      histogram[latency < 63 ? latency : 63]++;
      if (latency > worst) begin
        worst = latency;
      end
    end

    typical = 0;
    for (int i = 0; i < 64; i++) begin
      if (histogram[i] > histogram[typical]) begin
        typical = i;
      end
    end

    $display("FIGURE latency_%s_cycles %0d", name, worst);
    $display("FIGURE latency_%s_typical_cycles %0d", name, typical);
    $display("CASE %s descriptors %0d worst %0d typical %0d stalls %0d closed_cycles %0d worst_before_repaid %0d",
             name, samples, worst, typical, stalls[which], ready_low[which], worst_before);
  endtask

  // Sequence
  initial begin
    for (int p = 0; p < PIPES; p++) begin
      meta[p] = '0;
      len[p] = '0;
      prof[p] = '0;
    end
    for (int sub = 0; sub < NUM_SUB; sub++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        pending[sub][e] = -1;
      end
    end
    for (int c = 0; c < 3; c++) begin
      ready_low[c] = 0;
      stalls[c] = 0;
    end

    // Both resets, then the clear sweep
    #200.0;
    rst_n = 1'b1;
    #3.0;
    presetn = 1'b1;
    wait (ready == '1);
    $display("ready after the sweep at edge %0d", edge_count);

    // Profile 0 of every pipeline
    for (int w = 0; w < 8; w++) begin
      apb_write(REG_STAGE0 + 12'(4 * w), steer_profile()[32 * w +: 32]);
    end
    for (int p = 0; p < PIPES; p++) begin
      apb_write(REG_PROF_CMD, 32'(p) << 8);
    end
    idle(20);
    traffic_on = 1;

    // Empty queue: single groups, each after the engine has drained
    current_case = CASE_EMPTY;
    for (int i = 0; i < 40; i++) begin
      send_group(0);
      idle(10 + i % 7);
    end
    idle(40);

    // Full rate, one conflict group, then full rate again
    current_case = CASE_CONFLICT;
    for (int i = 0; i < 20; i++) begin
      send_group(0);
    end
    send_group(1);
    for (int i = 0; i < 200; i++) begin
      send_group(0);
    end
    idle(40);

    // Full rate with a read-and-clear over APB in the middle
    current_case = CASE_CLEAR;
    fork
      begin
        for (int i = 0; i < 400; i++) begin
          send_group(0);
        end
      end
      begin
        repeat (60) @(posedge clk);
        apb_write(REG_RC_INDEX, 32'(NUM_SUB * CLEAR_ENTRY + 5));
        $display("read-and-clear done at edge %0d", edge_count);
      end
    join
    idle(40);
    traffic_on = 0;

    report_case(CASE_EMPTY, "empty", 0);
    report_case(CASE_CONFLICT, "conflict", 1);
    report_case(CASE_CLEAR, "read_clear", 1);
    $display("GROUPS sent %0d left_head %0d stray_writes %0d errors %0d", group_count, groups_left, stray_writes, errors);
    $finish;
  end

  initial begin
    #200000.0;
    $display("ERROR time-out");
    $finish;
  end

endmodule
