// Transaction-level reference model of the counter pool engine
package ctr_model_pkg;
  import ctr_pkg::*;

  typedef struct {
    bit          enable;
    int unsigned offset;
    int unsigned width;
    int unsigned shift;
    int unsigned base;
    int unsigned limit;
  } slot_t;

  typedef struct {
    bit                  valid;
    logic [META_W-1:0]   meta;
    logic [LEN_W-1:0]    len;
    logic [PROF_W-1:0]   prof;
  } desc_t;

  // One merged update of one descriptor
  typedef struct {
    int unsigned index;
    int unsigned count;
    longint unsigned bytes;
  } update_t;

  // One addition to a counter, kept until a read-and-clear settles it
  typedef struct {
    longint          cycle;
    longint unsigned bytes;
    longint unsigned pkts;
  } addition_t;

  // Slot fields
  function automatic slot_t slot_fields(logic [SLOT_W-1:0] raw);
    slot_t s;
    s.enable = raw[SLOT_EN_LSB];
    s.offset = int'(raw[SLOT_OFFSET_LSB +: 6]);
    s.width = int'(raw[SLOT_WIDTH_LSB +: 5]);
    s.shift = int'(raw[SLOT_SHIFT_LSB +: SHIFT_W]);
    s.base = int'(raw[SLOT_BASE_LSB +: INDEX_W]);
    s.limit = int'(raw[SLOT_LIMIT_LSB +: INDEX_W]);
    return s;
  endfunction

  function automatic logic [SLOT_W-1:0] slot_word(bit enable, int unsigned offset, int unsigned width,
                                                  int unsigned shift, int unsigned base, int unsigned limit);
    logic [SLOT_W-1:0] raw;
    raw = '0;
    raw[SLOT_EN_LSB] = enable;
    raw[SLOT_OFFSET_LSB +: 6] = offset[5:0];
    raw[SLOT_WIDTH_LSB +: 5] = width[4:0];
    raw[SLOT_SHIFT_LSB +: SHIFT_W] = shift[3:0];
    raw[SLOT_BASE_LSB +: INDEX_W] = base[10:0];
    raw[SLOT_LIMIT_LSB +: INDEX_W] = limit[10:0];
    return raw;
  endfunction

  // Full-width index, at 32 bits
  function automatic int unsigned slot_index(slot_t s, logic [META_W-1:0] meta);
    logic [META_W-1:0] shifted;
    int unsigned width;
    int unsigned field;
    width = (s.width > FIELD_W) ? FIELD_W : s.width;
    shifted = meta >> s.offset;
    field = int'(shifted[FIELD_W-1:0]) & ((1 << width) - 1);
    return s.base + (field << s.shift);
  endfunction

  function automatic bit slot_drops(slot_t s, int unsigned index);
    return index > s.limit || index >= POOL;
  endfunction

  function automatic int unsigned sub_bank(int unsigned index);
    return index % NUM_SUB;
  endfunction

  class ctr_model;
    logic [ENTRY_BITS-1:0] table_entry [PIPES][64];
    logic [ENTRY_BITS-1:0] staging;
    longint unsigned       settled_bytes [POOL];
    longint unsigned       settled_pkts [POOL];
    addition_t             pending [POOL][$];
    bit                    touched [POOL];
    bit [31:0]             drops [PIPES];

    // A read-and-clear that may or may not have happened, somewhere in a window
    bit                    maybe_cleared [POOL];
    bit                    surely_cleared [POOL];
    longint                maybe_lo [POOL];
    longint                maybe_hi [POOL];

    longint unsigned       slot_updates;
    longint unsigned       merged_updates;
    longint unsigned       dropped_updates;
    longint unsigned       stalls;
    longint unsigned       groups;

    function new();
      core_reset();
      slot_updates = 0;
      merged_updates = 0;
      dropped_updates = 0;
      stalls = 0;
      groups = 0;
    endfunction

    function void core_reset();
      for (int p = 0; p < PIPES; p++) begin
        for (int e = 0; e < 64; e++) begin
          table_entry[p][e] = '0;
        end
        drops[p] = '0;
      end
      staging = '0;
      for (int i = 0; i < POOL; i++) begin
        settled_bytes[i] = 0;
        settled_pkts[i] = 0;
        pending[i].delete();
        touched[i] = 0;
        maybe_cleared[i] = 0;
        surely_cleared[i] = 0;
        maybe_lo[i] = 0;
        maybe_hi[i] = 0;
      end
    endfunction

    // Profile access
    function void stage_write(int word, logic [31:0] data, logic [3:0] strb);
      for (int b = 0; b < 4; b++) begin
        if (strb[b]) begin
          staging[32*word + 8*b +: 8] = data[8*b +: 8];
        end
      end
    endfunction

    function logic [31:0] stage_read(int word);
      return staging[32*word +: 32];
    endfunction

    function void commit(int pipe, int entry);
      table_entry[pipe][entry] = staging;
    endfunction

    function void fetch(int pipe, int entry);
      staging = table_entry[pipe][entry];
    endfunction

    // Merged updates of one descriptor, with its drop count
    function void descriptor_updates(int pipe, desc_t d, ref update_t updates[$], output int dropped, output int enabled);
      slot_t s;
      int unsigned index;
      bit found;
      logic [ENTRY_BITS-1:0] entry;
      updates.delete();
      dropped = 0;
      enabled = 0;
      entry = table_entry[pipe][d.prof];
      for (int k = 0; k < SLOTS; k++) begin
        s = slot_fields(entry[SLOT_W*k +: SLOT_W]);
        if (!s.enable) begin
          continue;
        end
        enabled++;
        index = slot_index(s, d.meta);
        if (slot_drops(s, index)) begin
          dropped++;
          continue;
        end
        found = 0;
        foreach (updates[u]) begin
          if (updates[u].index == index) begin
            updates[u].count++;
            updates[u].bytes += longint'(d.len);
            found = 1;
          end
        end
        if (!found) begin
          updates.push_back('{index: index, count: 1, bytes: longint'(d.len)});
        end
      end
    endfunction

    // Cycles that a group spends at the head: the most merged updates on one sub-bank
    function int group_cost(desc_t group[PIPES]);
      int per_sub [NUM_SUB];
      int cost;
      update_t updates[$];
      int dropped;
      int enabled;
      cost = 1;
      foreach (per_sub[s]) begin
        per_sub[s] = 0;
      end
      for (int p = 0; p < PIPES; p++) begin
        if (!group[p].valid) begin
          continue;
        end
        descriptor_updates(p, group[p], updates, dropped, enabled);
        foreach (updates[u]) begin
          per_sub[sub_bank(updates[u].index)]++;
          if (per_sub[sub_bank(updates[u].index)] > cost) begin
            cost = per_sub[sub_bank(updates[u].index)];
          end
        end
      end
      return cost;
    endfunction

    // One group transferred at at_cycle cycle; returns its cost at the head
    function int apply_group(longint cycle, desc_t group[PIPES]);
      update_t updates[$];
      int dropped;
      int enabled;
      int cost;
      bit any;
      any = 0;
      cost = group_cost(group);
      for (int p = 0; p < PIPES; p++) begin
        if (!group[p].valid) begin
          continue;
        end
        any = 1;
        descriptor_updates(p, group[p], updates, dropped, enabled);
        drops[p] += dropped;
        slot_updates += enabled - dropped;
        dropped_updates += dropped;
        merged_updates += updates.size();
        foreach (updates[u]) begin
          pending[updates[u].index].push_back('{cycle: cycle, bytes: updates[u].bytes, pkts: longint'(updates[u].count)});
          touched[updates[u].index] = 1;
        end
      end
      if (any) begin
        groups++;
        stalls += cost - 1;
      end
      return cost;
    endfunction

    // Additions older than cycle can no longer be split by a read-and-clear
    function void settle(longint cycle);
      for (int i = 0; i < POOL; i++) begin
        if (maybe_cleared[i]) begin
          continue;
        end
        while (pending[i].size() > 0 && pending[i][0].cycle < cycle) begin
          settled_bytes[i] += pending[i][0].bytes;
          settled_pkts[i] += pending[i][0].pkts;
          void'(pending[i].pop_front());
        end
      end
    endfunction

    function void total(int index, output longint unsigned bytes, output longint unsigned pkts);
      bytes = settled_bytes[index];
      pkts = settled_pkts[index];
      for (int k = 0; k < pending[index].size(); k++) begin
        bytes += pending[index][k].bytes;
        pkts += pending[index][k].pkts;
      end
    endfunction

    // Find a cut that gives the values read. Additions before lo must be in the result and
    // additions after hi must not. Within one group the order is free, so the cut may take any
    // subset of the group at its at_cycle. On success the additions in the result are removed.
    local function bit cut_at(int index, longint unsigned got_bytes, longint unsigned got_pkts,
                              longint lo, longint hi, bit from_zero, output int taken_groups, output int taken_mask);
      longint unsigned bytes;
      longint unsigned pkts;
      longint unsigned sum_bytes;
      longint unsigned sum_pkts;
      int first;
      int last;
      int size;
      longint at_cycle;
      bytes = from_zero ? 0 : settled_bytes[index];
      pkts = from_zero ? 0 : settled_pkts[index];
      size = pending[index].size();
      first = 0;
      taken_groups = 0;
      taken_mask = 0;
      while (1) begin
        if (first >= size) begin
          if (bytes == got_bytes && pkts == got_pkts) begin
            taken_groups = first;
            return 1;
          end
          return 0;
        end
        at_cycle = pending[index][first].cycle;
        last = first;
        while (last + 1 < size && pending[index][last + 1].cycle == at_cycle) begin
          last++;
        end
        if (at_cycle >= lo && bytes == got_bytes && pkts == got_pkts) begin
          taken_groups = first;
          return 1;
        end
        if (at_cycle > hi) begin
          return 0;
        end
        for (int mask = 1; mask < (1 << (last - first + 1)) - 1; mask++) begin
          if (at_cycle < lo) begin
            break;
          end
          sum_bytes = bytes;
          sum_pkts = pkts;
          for (int k = 0; k <= last - first; k++) begin
            if (mask[k]) begin
              sum_bytes += pending[index][first + k].bytes;
              sum_pkts += pending[index][first + k].pkts;
            end
          end
          if (sum_bytes == got_bytes && sum_pkts == got_pkts) begin
            taken_groups = first;
            taken_mask = mask;
            return 1;
          end
        end
        for (int k = first; k <= last; k++) begin
          bytes += pending[index][k].bytes;
          pkts += pending[index][k].pkts;
        end
        first = last + 1;
      end
    endfunction

    local function void take(int index, int taken_groups, int taken_mask);
      addition_t rest[$];
      for (int k = taken_groups; k < pending[index].size(); k++) begin
        if (k - taken_groups < 16 && taken_mask[k - taken_groups]) begin
          continue;
        end
        rest.push_back(pending[index][k]);
      end
      pending[index] = rest;
      settled_bytes[index] = 0;
      settled_pkts[index] = 0;
    endfunction

    // Check a read-and-clear result; the command was in flight between cycles lo and hi
    function bit read_clear(int index, longint unsigned got_bytes, longint unsigned got_pkts, longint lo, longint hi);
      int taken_groups;
      int mask;
      addition_t saved[$];
      if (!surely_cleared[index] && cut_at(index, got_bytes, got_pkts, lo, hi, 0, taken_groups, mask)) begin
        take(index, taken_groups, mask);
        maybe_cleared[index] = 0;
        return 1;
      end
      if (!maybe_cleared[index]) begin
        return 0;
      end

      // An earlier interrupted read-and-clear may have taken any prefix inside its own window
      saved = pending[index];
      for (int k = 0; k <= saved.size(); k++) begin
        if (k > 0 && saved[k - 1].cycle > maybe_hi[index]) begin
          break;
        end
        if (k < saved.size() && saved[k].cycle < maybe_lo[index]) begin
          continue;
        end
        pending[index].delete();
        for (int j = k; j < saved.size(); j++) begin
          pending[index].push_back(saved[j]);
        end
        if (cut_at(index, got_bytes, got_pkts, lo, hi, 1, taken_groups, mask)) begin
          take(index, taken_groups, mask);
          maybe_cleared[index] = 0;
          surely_cleared[index] = 0;
          return 1;
        end
      end
      pending[index] = saved;
      return 0;
    endfunction

    // A read-and-clear whose result was lost; sure when it is known to have taken effect
    function void read_clear_unknown(int index, longint lo, longint hi, bit sure);
      maybe_cleared[index] = 1;
      surely_cleared[index] = sure;
      maybe_lo[index] = lo;
      maybe_hi[index] = hi;
    endfunction

    // Settle a counter to a value seen, after a failed check
    function void force_value(int index);
      pending[index].delete();
      settled_bytes[index] = 0;
      settled_pkts[index] = 0;
      maybe_cleared[index] = 0;
      surely_cleared[index] = 0;
    endfunction

  endclass

endpackage
