package mcs_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int NUM_QUEUES = 576;
  localparam int NUM_UNICAST = 512;
  localparam int NUM_MULTICAST = 64;
  localparam int NUM_FANOUT_CLASSES = 32;
  localparam int REFILL_PERIOD = 256;
  localparam longint CREDIT_MAX = 64'sd8388607;
  localparam longint CREDIT_MIN = -64'sd8388608;
  localparam longint DEFICIT_MAX = 64'sd131071;
  localparam longint DEFICIT_MIN = -64'sd131072;
  localparam longint NEVER = -64'sd1000000000;

  // credit status as seen by the bench at the fab_clk edge
  localparam int CREDIT_APPLIED = 0;
  localparam int CREDIT_MAYBE = 1;
  localparam int CREDIT_DROPPED = 2;

  typedef struct {
    longint due;
    int queue;
    longint amount;
    bit counted;
  } pending_credit_t;

  // the copies of one multicast grant, until they are known to have landed
  class copy_batch;
    longint granted;
    longint counted_from;
    longint due;
    int cls;
    longint amount;
    logic [63:0] bitmap_upper;
    logic [63:0] bitmap_lower;
    longint base[64];
    bit landed;
  endclass

  typedef struct {
    longint due;
    int fanout_class;
    longint amount;
  } pending_tokens_t;

  class mcs_model;

    // tolerances in core cycles, counted on the east port
    int head_settle = 6;
    int charge_settle = 24;
    int credit_settle = 32;
    int copy_settle = 64;
    int landing_advances = 18;

    // cycles from a multicast grant until its copies are in their words' flags, the interface's
    // bound without walks, late refreshes, quantum writes and aged credits in the lane. 0 leaves
    // copies to the landing proof by class advances alone
    int copy_landing_cycles = 128;

    int token_lag = 9;
    int config_settle = 8;
    int group_settle = 8;
    int walk_first = 8;
    int walk_last = 64;
    int enable_settle = 8;
    int max_messages = 20;
    bit verbose = 1'b0;

    longint now;
    int errors;

    // west decode
    bit header_seen;
    int header_address;

    // heads
    bit head_valid[NUM_QUEUES];
    int head_length[NUM_QUEUES];
    int head_descriptor[NUM_QUEUES];
    longint head_time[NUM_QUEUES];

    int next_sequence;

    // configuration
    int quantum[NUM_UNICAST];
    int quantum_previous[NUM_UNICAST];
    longint quantum_time[NUM_UNICAST];
    logic [63:0] group_bitmap[256];
    logic [63:0] group_previous[256];
    longint group_time[256];
    bit group_written[256];
    int weight[8];
    longint weight_time;
    int refill[NUM_FANOUT_CLASSES];
    int refill_previous[NUM_FANOUT_CLASSES];
    longint token_limit[NUM_FANOUT_CLASSES];
    longint token_limit_previous[NUM_FANOUT_CLASSES];
    longint fanout_config_time[NUM_FANOUT_CLASSES];
    int fanout_class_of[NUM_MULTICAST];
    int fanout_class_previous[NUM_MULTICAST];
    longint fanout_class_time[NUM_MULTICAST];
    bit grant_enable;
    longint enable_time;
    longint walk_time;

    // balances, as upper and lower bounds. credit_upper and deficit_own_upper leave out every
    // copy not known to have landed, deficit_upper takes each copy at its grant.
    longint credit_upper[NUM_UNICAST];
    longint credit_lower[NUM_UNICAST];
    longint deficit_upper[NUM_UNICAST];
    longint deficit_own_upper[NUM_UNICAST];
    longint deficit_lower[NUM_UNICAST];
    longint last_grant[NUM_UNICAST];
    pending_credit_t pending_credits[$];

    // copies not known to have landed, surely and possibly charged
    longint copy_pending_upper[NUM_UNICAST];
    longint copy_pending_lower[NUM_UNICAST];
    copy_batch pending_copies[8][$];
    copy_batch landing_copies[$];
    copy_batch bounded_copies[$];

    // class advances proven by each queue's own grants
    longint proven_advances[NUM_UNICAST];
    longint grant_bound[NUM_UNICAST];

    // fanout-class token counters, one per candidate refill phase
    longint tokens[NUM_FANOUT_CLASSES][REFILL_PERIOD];
    bit phase_alive[NUM_FANOUT_CLASSES][REFILL_PERIOD];
    longint phase_origin;
    pending_tokens_t pending_tokens[$];

    // statistics
    longint grants_total;
    longint unicast_total;
    longint multicast_total;
    longint copies_total;
    longint grants_of[NUM_QUEUES];
    longint bytes_of[NUM_QUEUES];
    longint class_grants[8];
    longint copy_bytes_upper[NUM_UNICAST];
    longint copy_bytes_lower[NUM_UNICAST];
    longint token_charge[NUM_FANOUT_CLASSES];
    longint advance_possible_cycles[8];
    longint last_grant_time;
    int last_grant_queue;
    int last_grant_copies;

    // round audit (see audit_start)
    bit audit_active[8];
    bit audit_reference[NUM_UNICAST];
    longint audit_grants[NUM_UNICAST];
    longint audit_unicast_bytes[NUM_UNICAST];
    longint audit_copy_bytes[NUM_UNICAST];
    longint audit_time[8];
    longint audit_quantum[NUM_UNICAST];
    longint audit_banked[NUM_UNICAST];

    function new();
      now = 0;
      errors = 0;
      grants_total = 0;
      unicast_total = 0;
      multicast_total = 0;
      copies_total = 0;
      last_grant_time = NEVER;
      last_grant_queue = 0;
      last_grant_copies = 0;
      for (int q = 0; q < NUM_QUEUES; q++) begin
        grants_of[q] = 0;
        bytes_of[q] = 0;
      end
      for (int q = 0; q < NUM_UNICAST; q++) begin
        copy_bytes_upper[q] = 0;
        copy_bytes_lower[q] = 0;
        audit_reference[q] = 1'b0;
        audit_grants[q] = 0;
        audit_unicast_bytes[q] = 0;
        audit_copy_bytes[q] = 0;
        audit_quantum[q] = 0;
        audit_banked[q] = 0;
      end
      for (int c = 0; c < 8; c++) begin
        class_grants[c] = 0;
        advance_possible_cycles[c] = 0;
        audit_time[c] = NEVER;
      end
      for (int f = 0; f < NUM_FANOUT_CLASSES; f++) token_charge[f] = 0;
      for (int g = 0; g < 256; g++) begin
        group_bitmap[g] = '0;
        group_previous[g] = '0;
        group_time[g] = NEVER;
        group_written[g] = 1'b0;
      end
      reset_core(0);
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= max_messages)
        $display("MISMATCH cycle %0d: %s", now, message);
    endfunction

    // core reset: everything but the group table

    function void reset_core(longint at);
      now = at;
      header_seen = 1'b0;
      header_address = 0;
      next_sequence = 0;
      for (int q = 0; q < NUM_QUEUES; q++) begin
        head_valid[q] = 1'b0;
        head_length[q] = 0;
        head_descriptor[q] = 0;
        head_time[q] = NEVER;
      end
      for (int q = 0; q < NUM_UNICAST; q++) begin
        quantum[q] = 256;
        quantum_previous[q] = 256;
        quantum_time[q] = NEVER;
        credit_upper[q] = 0;
        credit_lower[q] = 0;
        deficit_upper[q] = 0;
        deficit_own_upper[q] = 0;
        deficit_lower[q] = 0;
        last_grant[q] = NEVER;
        copy_pending_upper[q] = 0;
        copy_pending_lower[q] = 0;
        proven_advances[q] = 0;
        grant_bound[q] = 0;
      end
      for (int c = 0; c < 8; c++) begin
        weight[c] = 1;
        audit_active[c] = 1'b0;
      end
      weight_time = NEVER;
      for (int f = 0; f < NUM_FANOUT_CLASSES; f++) begin
        refill[f] = 0;
        refill_previous[f] = 0;
        token_limit[f] = 0;
        token_limit_previous[f] = 0;
        fanout_config_time[f] = NEVER;
        for (int p = 0; p < REFILL_PERIOD; p++) begin
          tokens[f][p] = 0;
          phase_alive[f][p] = 1'b1;
        end
      end
      for (int m = 0; m < NUM_MULTICAST; m++) begin
        fanout_class_of[m] = m % 32;
        fanout_class_previous[m] = m % 32;
        fanout_class_time[m] = NEVER;
      end
      grant_enable = 1'b1;
      enable_time = NEVER;
      walk_time = NEVER;
      phase_origin = at;
      pending_credits.delete();
      for (int c = 0; c < 8; c++) pending_copies[c].delete();
      landing_copies.delete();
      bounded_copies.delete();
      pending_tokens.delete();
    endfunction

    // the bench calls this once the reset has been released
    function void release_core(longint at);
      phase_origin = at;
    endfunction

    // saturating helpers

    function longint clamp_credit(longint value);
      if (value > CREDIT_MAX) return CREDIT_MAX;
      if (value < CREDIT_MIN) return CREDIT_MIN;
      return value;
    endfunction

    function longint clamp_deficit(longint value);
      if (value > DEFICIT_MAX) return DEFICIT_MAX;
      if (value < DEFICIT_MIN) return DEFICIT_MIN;
      return value;
    endfunction

    function longint max2(longint a, longint b);
      return (a > b) ? a : b;
    endfunction

    function longint min2(longint a, longint b);
      return (a < b) ? a : b;
    endfunction

    function int popcount(logic [63:0] bits);
      int count = 0;
      for (int i = 0; i < 64; i++)
        if (bits[i]) count++;
      return count;
    endfunction

    // a quantum write reaches the lane a few cycles late, so both values hold for a while
    function longint quantum_upper(int q);
      if (now - quantum_time[q] < config_settle)
        return max2(quantum[q], quantum_previous[q]);
      return quantum[q];
    endfunction

    function longint quantum_lower(int q);
      if (now - quantum_time[q] < config_settle)
        return min2(quantum[q], quantum_previous[q]);
      return quantum[q];
    endfunction

    // west port

    function void west_beat(longint at, logic [63:0] data);
      now = at;
      if (header_seen) begin
        header_seen = 1'b0;
        config_write(header_address, data);
        return;
      end
      case (data[63:62])
        2'b00: head_update(int'(data[61:52]), int'(data[51:44]), int'(data[43:20]));
        2'b01: begin
          header_seen = 1'b1;
          header_address = int'(data[61:48]);
        end
        default: ;
      endcase
    endfunction

    function void head_update(int q, int length_m1, int descriptor);
      if (q >= NUM_QUEUES) return;
      if (head_valid[q])
        fail($sformatf("bench sent a head update for queue %0d while its head is valid", q));
      head_valid[q] = 1'b1;
      head_length[q] = length_m1;
      head_descriptor[q] = descriptor;
      head_time[q] = now;
      if (q >= NUM_UNICAST) begin
        int g = (descriptor >> 16) & 255;
        if (!group_written[g])
          fail($sformatf("bench announced multicast queue %0d with unwritten group %0d", q, g));
      end
    endfunction

    function void config_write(int address, logic [63:0] data);
      if (address < 'h200) begin
        quantum_previous[address] = quantum[address];
        quantum[address] = int'(data[11:0]);
        quantum_time[address] = now;
        restart_landing(address, now + config_settle);
        if (audit_active[address / 64])
          audit_quantum[address] = max2(audit_quantum[address], quantum[address]);
      end else if (address >= 'h400 && address < 'h500) begin
        int g = address - 'h400;
        group_previous[g] = group_written[g] ? group_bitmap[g] : data;
        group_bitmap[g] = data;
        group_time[g] = now;
        group_written[g] = 1'b1;
      end else if (address >= 'h800 && address < 'h808) begin
        weight[address - 'h800] = int'(data[3:0]);
        weight_time = now;
      end else if (address >= 'h810 && address < 'h830) begin
        int f = address - 'h810;
        refill_previous[f] = refill[f];
        token_limit_previous[f] = token_limit[f];
        refill[f] = int'(data[15:0]);
        token_limit[f] = longint'($signed(data[39:16]));
        fanout_config_time[f] = now;
      end else if (address >= 'h840 && address < 'h880) begin
        int m = address - 'h840;
        fanout_class_previous[m] = fanout_class_of[m];
        fanout_class_of[m] = int'(data[4:0]);
        fanout_class_time[m] = now;
      end else if (address == 'h880) begin
        grant_enable = data[0];
        enable_time = now;
        walk_time = now;
        for (int q = 0; q < NUM_UNICAST; q += 64)
          for (int d = 0; d < 64; d++) restart_landing(q + d, now + walk_last + charge_settle);
      end
    endfunction

    // north port

    function void credit(longint at, int cls, int destination, longint amount, int status);
      int q = cls * 64 + destination;
      pending_credit_t entry;
      if (at > now) now = at;
      if (status == CREDIT_DROPPED) return;
      restart_landing(q, now + credit_settle);
      credit_upper[q] = clamp_credit(credit_upper[q] + amount);
      entry.due = at + credit_settle;
      entry.queue = q;
      entry.amount = amount;
      entry.counted = (status == CREDIT_APPLIED);
      pending_credits.push_back(entry);
    endfunction

    // a credit reported as applied turns out to have been in flight when a reset came
    function void credit_unsure(int cls, int destination, longint amount);
      int q = cls * 64 + destination;
      for (int i = 0; i < pending_credits.size(); i++)
        if (pending_credits[i].queue == q && pending_credits[i].amount == amount && pending_credits[i].counted) begin
          pending_credits[i].counted = 1'b0;
          return;
        end
      credit_lower[q] = clamp_credit(credit_lower[q] - amount);
    endfunction

    // time step, called at every core_clk edge before the east and west events of that edge

    function void advance_time(longint at);
      now = at;

      while (pending_credits.size() > 0 && pending_credits[0].due <= now) begin
        pending_credit_t entry = pending_credits.pop_front();
        if (entry.counted)
          credit_lower[entry.queue] = clamp_credit(credit_lower[entry.queue] + entry.amount);
      end

      while (landing_copies.size() > 0 && landing_copies[0].due <= now)
        copies_landed(landing_copies.pop_front());

      while (bounded_copies.size() > 0 && bounded_copies[0].granted + copy_landing_cycles <= now)
        copies_landed(bounded_copies.pop_front());

      while (pending_tokens.size() > 0 && pending_tokens[0].due <= now) begin
        pending_tokens_t entry = pending_tokens.pop_front();
        for (int p = 0; p < REFILL_PERIOD; p++)
          tokens[entry.fanout_class][p] -= entry.amount;
      end

      refill_tokens();
    endfunction

    function void refill_tokens();
      int phase = int'((now - phase_origin) % REFILL_PERIOD);
      if (phase < 0) return;
      for (int f = 0; f < NUM_FANOUT_CLASSES; f++) begin
        longint add = refill[f];
        longint limit = token_limit[f];
        if (now - fanout_config_time[f] < config_settle) begin
          add = max2(refill[f], refill_previous[f]);
          limit = max2(token_limit[f], token_limit_previous[f]);
        end
        tokens[f][phase] = min2(tokens[f][phase] + add, limit);
      end
    endfunction

    // east port

    function void grant(longint at, logic [47:0] word);
      int q = int'(word[47:38]);
      int length_m1 = int'(word[37:30]);
      int descriptor = int'(word[29:6]);
      int sequence_number = int'(word[5:0]);
      now = at;

      if (sequence_number != next_sequence)
        fail($sformatf("grant of queue %0d has sequence number %0d, expected %0d", q, sequence_number, next_sequence));
      next_sequence = (sequence_number + 1) % 64;
      grants_total++;
      last_grant_time = now;
      last_grant_queue = q;
      last_grant_copies = 0;

      if (q >= NUM_QUEUES) begin
        fail($sformatf("grant of invalid queue number %0d", q));
        return;
      end
      if (!head_valid[q]) begin
        fail($sformatf("grant of queue %0d without a valid head (granted twice or never announced)", q));
        return;
      end
      if (length_m1 != head_length[q] || descriptor != head_descriptor[q])
        fail($sformatf("grant of queue %0d carries length-1 %0d descriptor %06h, head has %0d %06h",
                       q, length_m1, descriptor, head_length[q], head_descriptor[q]));
      if (now - head_time[q] < head_settle)
        fail($sformatf("grant of queue %0d on east %0d cycles after its head update, at least %0d expected",
                       q, now - head_time[q], head_settle));
      if (!grant_enable && now - enable_time >= enable_settle)
        fail($sformatf("grant of queue %0d while grants are disabled", q));

      head_valid[q] = 1'b0;
      grants_of[q]++;
      bytes_of[q] += length_m1 + 1;
      class_grants[(q < NUM_UNICAST) ? q / 64 : (q - NUM_UNICAST) / 8]++;

      if (q < NUM_UNICAST)
        grant_unicast(q, longint'(length_m1 + 1));
      else
        grant_multicast(q - NUM_UNICAST, longint'(length_m1 + 1), (descriptor >> 16) & 255);
    endfunction

    // the flags may show any copy not known to have landed as still missing
    function longint deficit_flag_upper(int q);
      return min2(deficit_own_upper[q], deficit_upper[q] + copy_pending_upper[q]);
    endfunction

    function longint credit_settled_upper(int q);
      return credit_upper[q] - copy_pending_upper[q];
    endfunction

    function void grant_unicast(int q, longint length);
      int c = q / 64;
      unicast_total++;
      if (credit_upper[q] <= 0)
        fail($sformatf("unicast queue %0d granted with credit balance at most %0d", q, credit_upper[q]));
      if (deficit_flag_upper(q) <= 0)
        fail($sformatf("unicast queue %0d granted with deficit at most %0d", q, deficit_flag_upper(q)));
      if (now - walk_time >= walk_first && now - walk_time <= walk_last)
        fail($sformatf("unicast queue %0d granted %0d cycles after a global control write, inside the recompute walk",
                       q, now - walk_time));

      if (audit_active[c]) audit_check(q);
      prove_advances(q);

      // a grant proves that the deficit was positive, less any copy still on its way
      deficit_lower[q] = max2(deficit_lower[q], 1 - copy_pending_lower[q]);
      deficit_lower[q] = clamp_deficit(deficit_lower[q] - length);
      deficit_upper[q] = clamp_deficit(deficit_upper[q] - length);
      deficit_own_upper[q] = clamp_deficit(deficit_own_upper[q] - length);
      credit_lower[q] = clamp_credit(credit_lower[q] - length);
      credit_upper[q] = clamp_credit(credit_upper[q] - length);
      last_grant[q] = now;
      grant_bound[q] = deficit_flag_upper(q);
      audit_grants[q]++;
      audit_unicast_bytes[q] += length;
    endfunction

    // Each round adds at most one quantum, so a queue left at a deficit of b by its previous
    // grant needs (1 - b) / quantum advances of its class before this one. A copy still in its
    // lane holds back a refresh of its word, so its class cannot get 18 rounds past the copy or
    // past the last other update of that word.
    function void prove_advances(int q);
      int c = q / 64;
      int d = q % 64;
      copy_batch kept[$];
      if (last_grant[q] != NEVER && quantum_time[q] < last_grant[q] - config_settle
          && quantum[q] > 0 && grant_bound[q] < 1)
        proven_advances[q] += (1 - grant_bound[q] + quantum[q] - 1) / quantum[q];
      restart_landing(q, now + charge_settle);

      foreach (pending_copies[c][i]) begin
        copy_batch batch = pending_copies[c][i];
        if (batch.landed) continue;
        if (now < batch.counted_from) begin
          kept.push_back(batch);
          continue;
        end
        if (batch.base[d] < 0)
          batch.base[d] = proven_advances[q];
        if (proven_advances[q] - batch.base[d] >= landing_advances) begin
          batch.due = now + copy_settle;
          landing_copies.push_back(batch);
        end else
          kept.push_back(batch);
      end
      pending_copies[c] = kept;
    endfunction

    // a charge, credit, quantum write or walk may update a copied word without its copy
    function void restart_landing(int q, longint from);
      int c = q / 64;
      int d = q % 64;
      foreach (pending_copies[c][i])
        if (pending_copies[c][i].bitmap_lower[d]) begin
          copy_batch batch = pending_copies[c][i];
          batch.counted_from = max2(batch.counted_from, from);
          for (int k = 0; k < 64; k++) batch.base[k] = -1;
        end
    endfunction

    function void copies_landed(copy_batch batch);
      if (batch.landed) return;
      batch.landed = 1'b1;
      for (int d = 0; d < 64; d++) begin
        int q = batch.cls * 64 + d;
        if (batch.bitmap_upper[d]) begin
          copy_pending_upper[q] -= batch.amount;
          credit_upper[q] = clamp_credit(credit_upper[q] - batch.amount);
          copy_bytes_upper[q] += batch.amount;
          if (audit_active[batch.cls] && batch.granted >= audit_time[batch.cls])
            audit_copy_bytes[q] += batch.amount;
        end
        if (batch.bitmap_lower[d])
          copy_pending_lower[q] -= batch.amount;
      end
    endfunction

    function void grant_multicast(int m, longint length, int g);
      int c = m / 8;
      logic [63:0] charged_upper;
      logic [63:0] charged_lower;
      int copies;
      copy_batch batch;
      multicast_total++;

      if (!group_written[g]) begin
        fail($sformatf("multicast queue %0d granted with unwritten group %0d", m, g));
        return;
      end

      // around a group write either bitmap may be read
      if (now - group_time[g] < group_settle) begin
        charged_upper = group_bitmap[g] & group_previous[g];
        charged_lower = group_bitmap[g] | group_previous[g];
      end else begin
        charged_upper = group_bitmap[g];
        charged_lower = group_bitmap[g];
      end
      copies = popcount(charged_upper);
      last_grant_copies = popcount(group_bitmap[g]);
      copies_total += last_grant_copies;

      check_tokens(m, length, copies);

      for (int d = 0; d < 64; d++) begin
        int q = c * 64 + d;
        if (charged_lower[d]) begin
          credit_lower[q] = clamp_credit(credit_lower[q] - length);
          deficit_lower[q] = clamp_deficit(deficit_lower[q] - length);
          copy_bytes_lower[q] += length;
          copy_pending_lower[q] += length;
        end
        if (charged_upper[d]) begin
          deficit_upper[q] = clamp_deficit(deficit_upper[q] - length);
          copy_pending_upper[q] += length;
        end
      end

      // a copy counts against the round of its grant, so the upper bound takes it now
      batch = new();
      batch.granted = now;
      batch.counted_from = now;
      batch.due = NEVER;
      batch.cls = c;
      batch.amount = length;
      batch.bitmap_upper = charged_upper;
      batch.bitmap_lower = charged_lower;
      for (int d = 0; d < 64; d++) batch.base[d] = -1;
      batch.landed = 1'b0;
      pending_copies[c].push_back(batch);
      if (copy_landing_cycles > 0) bounded_copies.push_back(batch);
    endfunction

    function void check_tokens(int m, longint length, int copies);
      int classes[$];
      bit any_alive;
      bit charge_known;
      pending_tokens_t entry;

      charge_known = (now - fanout_class_time[m] >= config_settle);
      classes.push_back(fanout_class_of[m]);
      if (!charge_known && fanout_class_previous[m] != fanout_class_of[m])
        classes.push_back(fanout_class_previous[m]);

      // the grant is legal if one candidate class has tokens under a live refill phase
      any_alive = 1'b0;
      foreach (classes[i]) begin
        int f = classes[i];
        for (int p = 0; p < REFILL_PERIOD; p++)
          if (phase_alive[f][p] && tokens[f][p] > 0) any_alive = 1'b1;
      end
      if (verbose) begin
        int alive = 0;
        longint most = NEVER;
        for (int p = 0; p < REFILL_PERIOD; p++)
          if (phase_alive[classes[0]][p]) begin
            alive++;
            if (tokens[classes[0]][p] > most) most = tokens[classes[0]][p];
          end
        $display("%0d tokens of class %0d: %0d live phases, at most %0d, charge %0d", now, classes[0], alive, most, length * copies);
      end
      if (!any_alive) begin
        fail($sformatf("multicast queue %0d granted while fanout class %0d has no tokens", m, fanout_class_of[m]));
        foreach (classes[i])
          for (int p = 0; p < REFILL_PERIOD; p++) phase_alive[classes[i]][p] = 1'b1;
      end else if (classes.size() == 1) begin
        int f = classes[0];
        for (int p = 0; p < REFILL_PERIOD; p++)
          if (tokens[f][p] <= 0) phase_alive[f][p] = 1'b0;
      end

      if (charge_known) begin
        entry.due = now + token_lag;
        entry.fanout_class = fanout_class_of[m];
        entry.amount = length * copies;
        pending_tokens.push_back(entry);
        token_charge[fanout_class_of[m]] += length * copies;
      end
    endfunction

    // round advances: a class may advance in a cycle where none of its queues surely holds it back

    function bit surely_waiting_in_credit(int q);
      if (!head_valid[q]) return 1'b0;
      if (now - head_time[q] < head_settle) return 1'b0;
      if (now - last_grant[q] < charge_settle) return 1'b0;
      if (credit_lower[q] <= 0) return 1'b0;
      if (deficit_lower[q] <= 0) return 1'b0;
      return 1'b1;
    endfunction

    // a class with no unicast head cannot advance; the model holds a head from its transfer to
    // its grant on the east port, longer than the arbiter does at both ends
    function void end_of_cycle();
      bit walking = (now - walk_time <= walk_last + charge_settle);
      for (int c = 0; c < 8; c++) begin
        bit blocked = 1'b1;
        for (int d = 0; d < 64 && blocked; d++)
          if (head_valid[c * 64 + d]) blocked = 1'b0;
        if (!walking && !blocked)
          for (int d = 0; d < 64 && !blocked; d++)
            if (surely_waiting_in_credit(c * 64 + d)) blocked = 1'b1;
        if (!blocked) begin
          advance_possible_cycles[c]++;
          for (int d = 0; d < 64; d++) begin
            int q = c * 64 + d;
            longint qu = quantum_upper(q);
            deficit_upper[q] = max2(deficit_upper[q], min2(deficit_upper[q] + qu, qu));
            deficit_own_upper[q] = max2(deficit_own_upper[q], min2(deficit_own_upper[q] + qu, qu));
            deficit_lower[q] = min2(deficit_lower[q], quantum_lower(q));
          end
        end
      end
    endfunction

    // round audit: a reference queue (cells of one quantum, head back within a few cycles of
    // its grant, ample credit, no multicast copies) is granted exactly once between two advances
    // of its class, so the advances since the audit began are at most one more than the grants
    // of any reference. No queue of the class can then have spent, on its own grants and on the
    // copies granted since then that have landed, more than its deficit at the start and that
    // many of its quanta (the largest it has had since the start)

    function void audit_start(int c, int references[$]);
      audit_active[c] = 1'b1;
      audit_time[c] = now;
      for (int d = 0; d < 64; d++) begin
        int q = c * 64 + d;
        audit_reference[q] = 1'b0;
        audit_grants[q] = 0;
        audit_unicast_bytes[q] = 0;
        audit_copy_bytes[q] = 0;
        audit_quantum[q] = quantum_upper(q);
        audit_banked[q] = deficit_own_upper[q];
      end
      foreach (references[i]) audit_reference[references[i]] = 1'b1;
    endfunction

    function void audit_stop(int c);
      audit_active[c] = 1'b0;
    endfunction

    function longint audit_rounds(int c);
      longint fewest = -1;
      for (int d = 0; d < 64; d++) begin
        int q = c * 64 + d;
        if (audit_reference[q] && (fewest < 0 || audit_grants[q] < fewest)) fewest = audit_grants[q];
      end
      return fewest + 1;
    endfunction

    function void audit_check(int q);
      int c = q / 64;
      longint rounds = audit_rounds(c);
      longint spent = audit_unicast_bytes[q] + audit_copy_bytes[q];
      longint allowed = audit_banked[q] + rounds * audit_quantum[q] - 1;
      if (rounds > 0 && spent > allowed)
        fail($sformatf("unicast queue %0d granted after spending %0d bytes in at most %0d rounds (bound %0d)",
                       q, spent, rounds, allowed));
    endfunction

    // reference queues of one class differ by at most two grants over any window
    function void audit_references(int c);
      longint fewest = -1;
      longint most = -1;
      for (int d = 0; d < 64; d++) begin
        int q = c * 64 + d;
        if (audit_reference[q]) begin
          if (fewest < 0 || audit_grants[q] < fewest) fewest = audit_grants[q];
          if (most < 0 || audit_grants[q] > most) most = audit_grants[q];
        end
      end
      if (most - fewest > 2)
        fail($sformatf("reference queues of class %0d got between %0d and %0d grants in one audit", c, fewest, most));
    endfunction

  endclass

endpackage
