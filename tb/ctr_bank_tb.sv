// Block-level testbench of the counter bank
module ctr_bank_tb;
  import ctr_pkg::*;

  // Bounds on the bank's timing
  localparam int CREDITS = UPD_QUEUE;
  localparam int RESET_CYCLES = 16;
  localparam int RESET_ACT = 4;
  localparam int SWEEP_MIN = ENTRIES;
  localparam int SWEEP_MAX = ENTRIES + 64;
  localparam int RC_LIMIT = 32;
  localparam int DRAIN_LIMIT = 200;
  localparam int LATE_SLOTS = 16;
  localparam int MAX_LEN = 16383;
  localparam int MAX_BYTES = 4 * MAX_LEN;

  // Clock, reset and ports
  real period_ns = 1.0;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [PART_CHAINS-1:0] scan_in = '0;
  logic [PART_CHAINS-1:0] scan_out;

  logic [SUBBANKS-1:0] upd_valid = '0;
  logic [SUBBANKS*ENTRY_W-1:0] upd_entry = '0;
  logic [SUBBANKS*BYTES_W-1:0] upd_bytes = '0;
  logic [SUBBANKS*PKTS_W-1:0] upd_pkts = '0;
  logic [SUBBANKS-1:0] upd_credit;
  logic rc_valid = 1'b0;
  logic [LOCAL_W-1:0] rc_sub = '0;
  logic [ENTRY_W-1:0] rc_entry = '0;
  logic rc_done;
  logic [CNT_W-1:0] rc_bytes;
  logic [CNT_W-1:0] rc_pkts;
  logic swept;

  ctr_bank dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .upd_valid(upd_valid),
    .upd_entry(upd_entry),
    .upd_bytes(upd_bytes),
    .upd_pkts(upd_pkts),
    .upd_credit(upd_credit),
    .rc_valid(rc_valid),
    .rc_sub(rc_sub),
    .rc_entry(rc_entry),
    .rc_done(rc_done),
    .rc_bytes(rc_bytes),
    .rc_pkts(rc_pkts),
    .swept(swept)
  );

  // Reference counters and the top's credit state
  logic [CNT_W-1:0] ref_bytes [SUBBANKS][ENTRIES];
  logic [CNT_W-1:0] ref_pkts [SUBBANKS][ENTRIES];
  int outstanding [SUBBANKS];
  int avail [SUBBANKS];
  int returning [SUBBANKS][LATE_SLOTS];
  int late_max = 0;

  // Cycle and reset tracking
  string test_name = "directed";
  int seed = 1;
  longint cycle = 0;
  int reset_edges = 0;
  int run_edges = 0;
  bit armed = 1'b0;
  bit swept_seen = 1'b0;

  // Read-and-clear tracking
  bit rc_pending = 1'b0;
  int rc_wait = 0;
  int rc_want_sub = 0;
  int rc_want_entry = 0;
  logic [CNT_W-1:0] rc_want_bytes = '0;
  logic [CNT_W-1:0] rc_want_pkts = '0;
  bit rc_held = 1'b0;
  logic [CNT_W-1:0] held_bytes = '0;
  logic [CNT_W-1:0] held_pkts = '0;

  // Statistics
  longint updates_sent = 0;
  longint credits_seen = 0;
  longint updates_discarded = 0;
  longint rc_checked = 0;
  longint rc_nonzero = 0;
  longint rc_queued = 0;
  int peak_outstanding = 0;
  logic [CNT_W-1:0] peak_bytes = '0;
  logic [CNT_W-1:0] peak_pkts = '0;

  function automatic void fail(string why);
    $display("[cycle %0d] ERROR %s", cycle, why);
    $display("BENCH FAIL %s: %s", test_name, why);
    $finish;
  endfunction

  // Clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // Reference model
  function automatic void clear_model();
    for (int j = 0; j < SUBBANKS; j++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        ref_bytes[j][e] = '0;
        ref_pkts[j][e] = '0;
      end
      outstanding[j] = 0;
      avail[j] = CREDITS;
      for (int d = 0; d < LATE_SLOTS; d++) begin
        returning[j][d] = 0;
      end
    end
    rc_pending = 1'b0;
    rc_wait = 0;
    rc_held = 1'b0;
    swept_seen = 1'b0;
  endfunction

  // Outputs after each rising edge
  function automatic void observe();
    int slot;

    if (!rst_n) begin
      reset_edges++;
      run_edges = 0;
      if (reset_edges >= RESET_ACT) begin
        armed = 1'b1;
        if (upd_credit !== '0) begin
          fail($sformatf("upd_credit %b during reset", upd_credit));
        end
        if (rc_done !== 1'b0) begin
          fail($sformatf("rc_done %b during reset", rc_done));
        end
        if (swept !== 1'b0) begin
          fail($sformatf("swept %b during reset", swept));
        end
      end
      return;
    end
    if (!armed) begin
      return;
    end
    reset_edges = 0;
    run_edges++;

    // Clear sweep
    if (swept === 1'b1) begin
      if (run_edges < SWEEP_MIN) begin
        fail($sformatf("swept rose %0d cycles after reset, before the %0d-entry sweep can end", run_edges, ENTRIES));
      end
      swept_seen = 1'b1;
    end else if (swept === 1'b0) begin
      if (swept_seen) begin
        fail("swept fell without a reset");
      end
      if (run_edges > SWEEP_MAX) begin
        fail($sformatf("swept still low %0d cycles after reset", run_edges));
      end
    end else begin
      fail($sformatf("swept is %b", swept));
    end

    // Credits, each one back at the sender one or more cycles later
    for (int j = 0; j < SUBBANKS; j++) begin
      avail[j] += returning[j][cycle % LATE_SLOTS];
      returning[j][cycle % LATE_SLOTS] = 0;
      if (upd_credit[j] === 1'b1) begin
        if (outstanding[j] == 0) begin
          fail($sformatf("credit on sub-bank %0d with no update outstanding", j));
        end
        outstanding[j]--;
        credits_seen++;
        slot = int'((cycle + 1 + longint'($urandom_range(late_max, 0))) % LATE_SLOTS);
        returning[j][slot]++;
      end else if (upd_credit[j] !== 1'b0) begin
        fail($sformatf("upd_credit[%0d] is %b", j, upd_credit[j]));
      end
    end

    // Read-and-clear result
    if (rc_done === 1'b1) begin
      if (!rc_pending) begin
        fail("rc_done with no read-and-clear outstanding");
      end
      if (rc_bytes !== rc_want_bytes || rc_pkts !== rc_want_pkts) begin
        fail($sformatf("read-and-clear of sub-bank %0d entry %0d gave bytes 0x%016h packets 0x%016h, expected 0x%016h 0x%016h",
                       rc_want_sub, rc_want_entry, rc_bytes, rc_pkts, rc_want_bytes, rc_want_pkts));
      end
      rc_pending = 1'b0;
      rc_held = 1'b1;
      held_bytes = rc_bytes;
      held_pkts = rc_pkts;
      rc_checked++;
      if (rc_want_bytes != '0) begin
        rc_nonzero++;
      end
      if (rc_want_bytes > peak_bytes) begin
        peak_bytes = rc_want_bytes;
      end
      if (rc_want_pkts > peak_pkts) begin
        peak_pkts = rc_want_pkts;
      end
    end else if (rc_done === 1'b0) begin
      if (rc_held && (rc_bytes !== held_bytes || rc_pkts !== held_pkts)) begin
        fail($sformatf("result changed without rc_done: bytes 0x%016h packets 0x%016h, held 0x%016h 0x%016h",
                       rc_bytes, rc_pkts, held_bytes, held_pkts));
      end
      if (rc_pending) begin
        rc_wait++;
        if (rc_wait > RC_LIMIT) begin
          fail($sformatf("no rc_done %0d cycles after the read-and-clear of sub-bank %0d entry %0d",
                         RC_LIMIT, rc_want_sub, rc_want_entry));
        end
      end
    end else begin
      fail($sformatf("rc_done is %b", rc_done));
    end
  endfunction

  // One cycle: inputs set before the rising edge, outputs read at the falling edge
  task automatic step();
    @(posedge clk);
    @(negedge clk);
    cycle++;
    observe();

    // Idle ports carry junk
    upd_valid = '0;
    rc_valid = 1'b0;
    upd_entry = (SUBBANKS*ENTRY_W)'({$urandom, $urandom});
    upd_bytes = (SUBBANKS*BYTES_W)'({$urandom, $urandom});
    upd_pkts = (SUBBANKS*PKTS_W)'($urandom);
    rc_sub = LOCAL_W'($urandom);
    rc_entry = ENTRY_W'($urandom);
  endtask

  // Sender side
  function automatic bit can_send(int j);
    return rst_n && avail[j] > 0 && !upd_valid[j] && !(rc_valid && int'(rc_sub) == j);
  endfunction

  function automatic void send(int j, int entry, int bytes, int pkts);
    if (!can_send(j)) begin
      fail($sformatf("bench sent to sub-bank %0d without a credit", j));
    end
    upd_valid[j] = 1'b1;
    upd_entry[ENTRY_W*j +: ENTRY_W] = ENTRY_W'(entry);
    upd_bytes[BYTES_W*j +: BYTES_W] = BYTES_W'(bytes);
    upd_pkts[PKTS_W*j +: PKTS_W] = PKTS_W'(pkts);
    ref_bytes[j][entry] += CNT_W'(bytes);
    ref_pkts[j][entry] += CNT_W'(pkts);
    avail[j]--;
    outstanding[j]++;
    if (outstanding[j] > peak_outstanding) begin
      peak_outstanding = outstanding[j];
    end
    updates_sent++;
  endfunction

  // A random update as the crossbar forms it, count times length
  function automatic void send_random(int j, int entry);
    int count;
    int len;

    count = $urandom_range(4, 1);
    case ($urandom_range(5, 0))
      0: len = MAX_LEN;
      1: len = $urandom_range(64, 1);
      2: len = $urandom_range(MAX_LEN, MAX_LEN - 255);
      default: len = $urandom_range(MAX_LEN, 1);
    endcase
    send(j, entry, count * len, count);
  endfunction

  // Four times a length near the largest
  function automatic void send_long(int j, int entry);
    int len;

    len = $urandom_range(MAX_LEN, MAX_LEN - 1023);
    send(j, entry, 4 * len, 4);
  endfunction

  // A read-and-clear may find updates still queued from the sweep, and must include them
  function automatic bit can_rc(int j);
    return rst_n && swept_seen && !rc_pending && !rc_valid && !upd_valid[j];
  endfunction

  function automatic void send_rc(int j, int entry);
    if (!can_rc(j)) begin
      fail($sformatf("bench sent a read-and-clear to sub-bank %0d out of turn", j));
    end
    rc_valid = 1'b1;
    rc_sub = LOCAL_W'(j);
    rc_entry = ENTRY_W'(entry);
    rc_want_sub = j;
    rc_want_entry = entry;
    rc_want_bytes = ref_bytes[j][entry];
    rc_want_pkts = ref_pkts[j][entry];
    ref_bytes[j][entry] = '0;
    ref_pkts[j][entry] = '0;
    rc_pending = 1'b1;
    rc_wait = 0;
    if (outstanding[j] > 2) begin
      rc_queued++;
    end
  endfunction

  // Read-and-clear at the due cycle, or the first one after it that allows it; returns the next due cycle
  function automatic int rc_when_due(int k, int due, int j, int entry, int gap_max);
    if (k != due) begin
      return due;
    end
    if (!can_rc(j)) begin
      return k + 1;
    end
    send_rc(j, entry);
    return k + $urandom_range(gap_max, 300);
  endfunction

  // Reset, with every update in flight discarded
  task automatic reset_bank(int cycles);
    rst_n = 1'b0;
    upd_valid = '0;
    rc_valid = 1'b0;
    for (int j = 0; j < SUBBANKS; j++) begin
      updates_discarded += outstanding[j];
    end
    clear_model();
    repeat (cycles) begin
      step();
    end
    rst_n = 1'b1;

    // The interface leaves open whether the first edge after release takes an update, so none is sent there
    step();
  endtask

  task automatic wait_sweep();
    while (!swept_seen) begin
      step();
    end
  endtask

  // Every credit back, and none extra
  task automatic drain();
    int waited;

    waited = 0;
    while (rc_pending || outstanding[0] != 0 || outstanding[1] != 0 || outstanding[2] != 0 || outstanding[3] != 0) begin
      if (waited > DRAIN_LIMIT) begin
        fail($sformatf("credits missing after %0d idle cycles: outstanding %0d %0d %0d %0d, read-and-clear pending %0d",
                       DRAIN_LIMIT, outstanding[0], outstanding[1], outstanding[2], outstanding[3], rc_pending));
      end
      step();
      waited++;
    end
    repeat (LATE_SLOTS + 4) begin
      step();
    end
    for (int j = 0; j < SUBBANKS; j++) begin
      if (avail[j] != CREDITS) begin
        fail($sformatf("sub-bank %0d holds %0d credits after draining", j, avail[j]));
      end
    end
  endtask

  // Read and check every counter pair
  task automatic readout_all();
    for (int e = 0; e < ENTRIES; e++) begin
      for (int j = 0; j < SUBBANKS; j++) begin
        while (!can_rc(j)) begin
          step();
        end
        send_rc(j, e);
        step();
      end
    end
    drain();
  endtask

  // Traffic at full rate where credits allow, each sub-bank on its own entries
  task automatic stream(int cycles, int entry_a [SUBBANKS], int entry_b [SUBBANKS], int rc_pct);
    int j;
    int e;

    repeat (cycles) begin
      if ($urandom_range(99, 0) < rc_pct) begin
        j = $urandom_range(SUBBANKS - 1, 0);
        e = $urandom_range(1, 0) ? entry_a[j] : entry_b[j];
        if (can_rc(j)) begin
          send_rc(j, e);
        end
      end
      for (j = 0; j < SUBBANKS; j++) begin
        if (can_send(j)) begin
          send_random(j, $urandom_range(2, 0) != 0 ? entry_a[j] : entry_b[j]);
        end
      end
      step();
    end
  endtask

  // Updates held behind the sweep, then a backlog kept up while late credits come back
  task automatic test_sweep_queue();
    int hot [SUBBANKS];
    int j;

    late_max = 6;
    for (int j = 0; j < SUBBANKS; j++) begin
      hot[j] = $urandom_range(ENTRIES - 1, 0);
    end
    while (!swept_seen) begin
      for (int j = 0; j < SUBBANKS; j++) begin
        if (can_send(j)) begin
          case (j)
            0: send_random(j, hot[j]);
            1: send_random(j, int'(updates_sent % ENTRIES));
            2: send_random(j, hot[j] ^ (updates_sent[0] ? 1 : 64));
            default: send_random(j, $urandom_range(ENTRIES - 1, 0));
          endcase
        end
      end
      step();
    end
    send_rc(0, hot[0]);
    repeat (60) begin
      if ($urandom_range(3, 0) == 0) begin
        j = $urandom_range(SUBBANKS - 1, 0);
        if (can_rc(j)) begin
          send_rc(j, $urandom_range(3, 0) == 0 ? $urandom_range(ENTRIES - 1, 0) : hot[j]);
        end
      end
      for (j = 0; j < SUBBANKS; j++) begin
        if (can_send(j)) begin
          send_random(j, $urandom_range(3, 0) == 0 ? $urandom_range(ENTRIES - 1, 0) : hot[j]);
        end
      end
      step();
    end
    drain();
    late_max = 0;
  endtask

  // Read-and-clears behind updates still queued from the sweep, with updates to the same entry on both sides
  task automatic test_rc_behind_queue(int rounds);
    int j;
    int target;
    int other;

    for (int r = 0; r < rounds; r++) begin
      j = r % SUBBANKS;
      target = $urandom_range(ENTRIES - 1, 0);
      other = target ^ (1 << $urandom_range(ENTRY_W - 1, 0));
      reset_bank(RESET_CYCLES);
      while (!swept_seen) begin
        for (int k = 0; k < SUBBANKS; k++) begin
          if (can_send(k)) begin
            send_random(k, $urandom_range(2, 0) == 0 ? other : target);
          end
        end
        step();
      end
      repeat (r % 6) begin
        step();
      end
      send_rc(j, $urandom_range(4, 0) == 0 ? other : target);
      repeat (12) begin
        for (int k = 0; k < SUBBANKS; k++) begin
          if (can_send(k)) begin
            send_random(k, $urandom_range(2, 0) == 0 ? other : target);
          end
        end
        step();
      end
      drain();
      send_rc(j, target);
      step();
      drain();
      send_rc(j, other);
      step();
      drain();
    end
  endtask

  // Back-to-back updates to one entry on every sub-bank, with read-and-clears right among them
  task automatic test_back_to_back(int rounds);
    int hot [SUBBANKS];
    int near [SUBBANKS];
    int rc_at;
    int rc_sub_pick;
    int rc_entry_pick;

    for (int r = 0; r < rounds; r++) begin
      for (int j = 0; j < SUBBANKS; j++) begin
        hot[j] = $urandom_range(ENTRIES - 1, 0);
        near[j] = hot[j] ^ (1 << $urandom_range(ENTRY_W - 1, 0));
      end
      rc_at = $urandom_range(7, 2);
      rc_sub_pick = r % SUBBANKS;
      case ($urandom_range(3, 0))
        0: rc_entry_pick = near[rc_sub_pick];
        1: rc_entry_pick = $urandom_range(ENTRIES - 1, 0);
        default: rc_entry_pick = hot[rc_sub_pick];
      endcase
      for (int t = 0; t < 12; t++) begin
        if (t == rc_at || (t == rc_at + 3 && r % 3 == 0)) begin
          if (can_rc(rc_sub_pick)) begin
            send_rc(rc_sub_pick, rc_entry_pick);
          end
        end
        for (int j = 0; j < SUBBANKS; j++) begin
          if (can_send(j)) begin
            if (r % 4 == 3 && $urandom_range(2, 0) == 0) begin
              send_random(j, near[j]);
            end else begin
              send_random(j, hot[j]);
            end
          end
        end
        step();
      end
      while (rc_pending) begin
        step();
      end
      if (can_rc(rc_sub_pick)) begin
        send_rc(rc_sub_pick, $urandom_range(1, 0) ? hot[rc_sub_pick] : near[rc_sub_pick]);
      end
      step();
    end
    drain();
  endtask

  // Every counter pair non-zero, so that the next sweep has something to clear
  task automatic fill_all();
    for (int e = 0; e < ENTRIES; e++) begin
      for (int j = 0; j < SUBBANKS; j++) begin
        while (!can_send(j)) begin
          step();
        end
        send_random(j, e);
      end
      step();
    end
    drain();
  endtask

  // Every sub-bank alternates two entries at full rate, so each update takes the value written two operations before;
  // entry a is read and cleared at random points, entry b counts up into bit 30 of the bytes
  task automatic test_far_forward(int cycles);
    int entry_a [SUBBANKS];
    int entry_b [SUBBANKS];
    int next_rc;
    int j;

    for (j = 0; j < SUBBANKS; j++) begin
      entry_a[j] = $urandom_range(ENTRIES - 1, 0);
      entry_b[j] = entry_a[j] ^ (1 << $urandom_range(ENTRY_W - 1, 0));
    end

    next_rc = 300;
    for (int k = 0; k < cycles; k++) begin
      j = k % SUBBANKS;
      next_rc = rc_when_due(k, next_rc, j, entry_a[j], 3000);
      for (j = 0; j < SUBBANKS; j++) begin
        if (can_send(j)) begin
          send_long(j, (k & 1) ? entry_b[j] : entry_a[j]);
        end
      end
      step();
    end
    drain();
    readout_all();
  endtask

  // Updates queued behind the sweep over stale counts, the first two to entries 126 and 127 while the sweep's clears of them are still forwarded
  task automatic test_sweep_end();
    for (int first = ENTRIES - 2; first < ENTRIES; first++) begin
      fill_all();
      reset_bank(RESET_CYCLES);
      repeat (ENTRIES / 2) begin
        step();
      end
      for (int k = 0; k < CREDITS; k++) begin
        for (int j = 0; j < SUBBANKS; j++) begin
          send_random(j, first ^ (k & 1));
        end
        step();
      end
      wait_sweep();
      drain();
      readout_all();
    end
  endtask

  task automatic test_directed();
    int hot [SUBBANKS];

    reset_bank(RESET_CYCLES + 4);
    test_sweep_queue();
    readout_all();
    test_back_to_back(48);
    test_rc_behind_queue(12);

    // A reset clears every counter, also from inside a sweep with updates queued
    fill_all();
    reset_bank(RESET_CYCLES);
    repeat (40) begin
      step();
    end
    for (int k = 0; k < CREDITS; k++) begin
      for (int j = 0; j < SUBBANKS; j++) begin
        send_random(j, $urandom_range(ENTRIES - 1, 0));
      end
      step();
    end
    repeat (20) begin
      step();
    end
    reset_bank(RESET_CYCLES + 1);
    wait_sweep();
    repeat (LATE_SLOTS + 4) begin
      step();
    end
    readout_all();

    // Late credits in steady traffic
    late_max = 9;
    for (int j = 0; j < SUBBANKS; j++) begin
      hot[j] = $urandom_range(ENTRIES - 1, 0);
    end
    stream(600, hot, hot, 20);
    drain();
    late_max = 0;
    readout_all();

    test_sweep_end();
    test_far_forward(40000);
  endtask

  task automatic test_random();
    int hot_a [SUBBANKS];
    int hot_b [SUBBANKS];
    int phases;
    int rate [SUBBANKS];
    int rc_pct;
    int j;

    reset_bank(RESET_CYCLES + $urandom_range(8, 0));
    phases = 4;
    for (int p = 0; p < phases; p++) begin
      late_max = $urandom_range(10, 0);
      rc_pct = $urandom_range(40, 2);
      for (j = 0; j < SUBBANKS; j++) begin
        rate[j] = $urandom_range(1, 0) ? 100 : $urandom_range(100, 20);
        hot_a[j] = $urandom_range(ENTRIES - 1, 0);
        hot_b[j] = $urandom_range(1, 0) ? hot_a[j] ^ (1 << $urandom_range(ENTRY_W - 1, 0)) : $urandom_range(ENTRIES - 1, 0);
      end
      repeat ($urandom_range(1500, 900)) begin
        if ($urandom_range(99, 0) < rc_pct) begin
          j = $urandom_range(SUBBANKS - 1, 0);
          if (can_rc(j)) begin
            case ($urandom_range(3, 0))
              0: send_rc(j, hot_a[j]);
              1: send_rc(j, hot_b[j]);
              default: send_rc(j, $urandom_range(ENTRIES - 1, 0));
            endcase
          end
        end
        for (j = 0; j < SUBBANKS; j++) begin
          if (can_send(j) && $urandom_range(99, 0) < rate[j]) begin
            case ($urandom_range(5, 0))
              0, 1, 2: send_random(j, hot_a[j]);
              3: send_random(j, hot_b[j]);
              default: send_random(j, $urandom_range(ENTRIES - 1, 0));
            endcase
          end
        end
        step();
      end
      if (p == phases - 1) begin
        drain();
      end else if ($urandom_range(2, 0) == 0) begin
        reset_bank(RESET_CYCLES + $urandom_range(8, 0));
      end else if ($urandom_range(1, 0) == 0) begin
        drain();
      end
    end
    readout_all();
  endtask

  // Many maximum updates carry the byte counters past bit 32 and the packet counters past bit 16
  task automatic test_carry();
    int entry [SUBBANKS];
    int next_rc;
    int j;

    reset_bank(RESET_CYCLES);
    wait_sweep();
    entry[0] = 3;
    entry[1] = 124;
    entry[2] = 85;
    entry[3] = 42;

    // Two updates cross bit 16 of the bytes
    for (int k = 0; k < 2; k++) begin
      for (j = 0; j < SUBBANKS; j++) begin
        while (!can_send(j)) begin
          step();
        end
        send(j, entry[j], MAX_BYTES, 4);
      end
      step();
    end
    for (j = 0; j < SUBBANKS; j++) begin
      while (!can_rc(j)) begin
        step();
      end
      send_rc(j, entry[j]);
      step();
    end

    // Sub-banks 0 and 1 run one counter each up without a read, 2 and 3 are read at random points.
    // Sub-bank 2 alternates two entries every cycle, so each of its updates takes the value written two operations before.
    next_rc = 200;
    for (int k = 0; k < 66000; k++) begin
      j = 2 + (k & 1);
      next_rc = rc_when_due(k, next_rc, j, entry[j] ^ (j == 2 ? (k & 1) : (k & 4)), 9000);
      for (j = 0; j < SUBBANKS; j++) begin
        if (can_send(j)) begin
          case (j)
            0: send(j, entry[j], MAX_BYTES, 4);
            1: send(j, entry[j], MAX_BYTES - 4 * ($urandom_range(1, 0)), 3);
            2: send(j, entry[j] ^ (k & 1), MAX_BYTES, 4);
            default: send_long(j, entry[j] ^ (k & 4));
          endcase
        end
      end
      step();
    end
    drain();
    readout_all();
  endtask

  // Test selection
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    clear_model();
    case (test_name)
      "directed": test_directed();
      "random": test_random();
      "carry": test_carry();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("%0d updates, %0d credits, %0d read-and-clears (%0d non-zero, %0d behind queued updates), peak %0d in flight, largest result 0x%016h bytes 0x%016h packets, %0d cycles",
             updates_sent, credits_seen, rc_checked, rc_nonzero, rc_queued, peak_outstanding, peak_bytes, peak_pkts, cycle);
    if (credits_seen + updates_discarded != updates_sent) begin
      fail($sformatf("%0d updates sent and %0d dropped by a reset, but %0d credited", updates_sent, updates_discarded, credits_seen));
    end
    $display("BENCH PASS");
    $finish;
  end

  // Watchdog
  initial begin
    real limit_ns;

    if (!$value$plusargs("period_ns=%f", limit_ns)) begin
      limit_ns = 1.0;
    end
    limit_ns = 200000.0 * limit_ns;
    void'($value$plusargs("limit_ns=%f", limit_ns));
    #(limit_ns);
    $display("BENCH FAIL %s: watchdog after %0.0f ns", test_name, limit_ns);
    $finish;
  end

endmodule
