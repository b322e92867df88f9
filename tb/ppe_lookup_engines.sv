// ============================================================================
// ppe_lookup_engines.sv
// Four lookup-engine models with request checks and reply scheduling
// ============================================================================

`timescale 1ns/1ps

module ppe_lookup_engines
  import ppe_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  bit           armed,
  input  longint       cycle,
  input  logic [3:0]   req_valid,
  output logic [3:0]   req_ready,
  input  logic [255:0] req_key,
  input  logic [127:0] req_hash,
  input  logic [31:0]  req_tag,
  input  logic [3:0]   req_last,
  output logic [3:0]   rsp_valid,
  input  logic [3:0]   rsp_ready,
  output logic [255:0] rsp_data,
  output logic [31:0]  rsp_tag
);

  typedef struct {
    bit [7:0]  tag;
    bit [63:0] data;
    longint    due;
    int        order;
    bit        stale;
    bit        bogus;
    int        resets_since;
    longint    offered;
  } reply_t;

  typedef struct {
    longint   cycle;
    int       table_index;
    bit [7:0] tag;
    bit       stale;
    bit       bogus;
    longint   offered;
  } event_t;

  typedef enum int { READY_ALWAYS, READY_RANDOM, READY_STRETCHES } ready_mode_t;

  // ---------------------------------------------------------------- state
  reply_t      pending [4][$];
  reply_t      current [4];
  bit          presenting [4];
  int          release_engine [4];

  bit          have_low [4];
  bit          reset_since_low [4];
  bit [63:0]   key_low [4];
  bit [31:0]   hash_low [4];
  bit [7:0]    tag_low [4];

  bit          held [4];
  logic [63:0] last_key [4];
  logic [31:0] last_hash [4];
  logic [7:0]  last_tag [4];
  logic        last_last [4];

  ready_mode_t ready_mode;
  int          ready_percent;
  int          stretch_max;
  int          stretch_left [4];
  bit          ready_level [4];

  int          latency_min;
  int          latency_max;
  bit          hold;
  bit [3:0]    hold_engine;
  int          cut_table;
  bit          cut_closed;
  bit          paired_keys;
  bit [2:0]    pins_seen;

  bit          epoch_known;
  bit [1:0]    epoch;
  bit          row_busy [64];
  int          row_table [64];
  bit          reset_seen;

  int          order_counter;
  int          requests [4];
  int          replies [4];
  int          out_of_order;
  int          most_outstanding [4];
  int          resets;
  int          stale_replies;
  int          stale_on_reused_row;
  int          discarded;
  int          requests_cut;
  int          stale_requests;

  event_t      request_log [$];
  event_t      reply_log [$];
  ppe_random   random        = new(seed_of("lookup engines"));
  ppe_random   latency_draws = new(seed_of("lookup latencies"));
  ppe_random   ready_draws   = new(seed_of("lookup ready"));
  ppe_random   idle_draws    = new(seed_of("lookup idle"));

  initial begin
    ready_mode          = READY_ALWAYS;
    ready_percent       = 100;
    stretch_max         = 1;
    latency_min         = 8;
    latency_max         = 64;
    hold                = 1'b0;
    hold_engine         = 4'h0;
    cut_table           = -1;
    cut_closed          = 1'b0;
    paired_keys         = 1'b0;
    pins_seen           = 3'b111;
    requests_cut        = 0;
    stale_requests      = 0;
    epoch_known         = 1'b0;
    epoch               = 2'd0;
    reset_seen          = 1'b0;
    order_counter       = 0;
    out_of_order        = 0;
    resets              = 0;
    stale_replies       = 0;
    stale_on_reused_row = 0;
    discarded           = 0;
    foreach (presenting[t]) begin
      presenting[t]       = 1'b0;
      release_engine[t]   = -1;
      have_low[t]         = 1'b0;
      reset_since_low[t]  = 1'b0;
      held[t]             = 1'b0;
      stretch_left[t]     = 0;
      ready_level[t]      = 1'b1;
      requests[t]         = 0;
      replies[t]          = 0;
      most_outstanding[t] = 0;
    end
    foreach (row_busy[r])
      row_busy[r] = 1'b0;
    req_ready = 4'hf;
    rsp_valid = 4'h0;
    rsp_data  = '0;
    rsp_tag   = '0;
  end

  // ---------------------------------------------------------------- control
  // Each process draws from its own generator, so that the stimulus does not
  // depend on the order in which a simulator runs them.
  function automatic void reseed(input bit [63:0] seed);
    bit [63:0] latency_seed;
    bit [63:0] ready_seed;
    bit [63:0] idle_seed;
    latency_seed  = seed ^ 64'h1;
    ready_seed    = seed ^ 64'h2;
    idle_seed     = seed ^ 64'h3;
    random        = new(seed);
    latency_draws = new(latency_seed);
    ready_draws   = new(ready_seed);
    idle_draws    = new(idle_seed);
  endfunction

  function automatic void set_latency(input int minimum, input int maximum);
    latency_min = minimum;
    latency_max = maximum;
  endfunction

  function automatic void ready_always();
    ready_mode = READY_ALWAYS;
  endfunction

  function automatic void ready_random(input int percent);
    ready_mode    = READY_RANDOM;
    ready_percent = percent;
  endfunction

  function automatic void ready_stretches(input int maximum);
    ready_mode  = READY_STRETCHES;
    stretch_max = maximum;
  endfunction

  // While held, no new reply is presented; one already presented stays valid.
  function automatic void set_hold(input bit value);
    hold = value;
  endfunction

  // Replies for the engines in the mask are not presented until released.
  function automatic void set_hold_engines(input bit [3:0] mask);
    hold_engine = mask;
  endfunction

  // The table takes the next beat 0 and then holds its ready low until
  // released, so the request is cut between its beats.
  function automatic void cut_after_beat0(input int table_index);
    cut_table  = table_index;
    cut_closed = 1'b0;
  endfunction

  function automatic void release_cut();
    cut_table  = -1;
    cut_closed = 1'b0;
  endfunction

  function automatic bit cut_taken();
    return cut_closed;
  endfunction

  // With paired keys on, the high half of every key must be the mate of
  // its low half, so a key built from two requests shows at once.
  function automatic void check_paired_keys(input bit value);
    paired_keys = value;
  endfunction

  function automatic void release_oldest(input int table_index, input int engine);
    release_engine[table_index] = engine;
  endfunction

  function automatic int pending_for_engine(input int table_index, input int engine);
    int count = 0;
    for (int i = 0; i < pending[table_index].size(); i++)
      if (int'(pending[table_index][i].tag[5:4]) == engine && !pending[table_index][i].stale)
        count++;
    return count;
  endfunction

  function automatic bit is_presenting(input int table_index);
    return presenting[table_index];
  endfunction

  function automatic int outstanding();
    int count = 0;
    for (int t = 0; t < 4; t++) begin
      count += pending[t].size();
      count += presenting[t];
    end
    return count;
  endfunction

  function automatic int outstanding_current();
    int count = 0;
    foreach (row_busy[r])
      count += row_busy[r];
    return count;
  endfunction

  function automatic bit [1:0] current_epoch();
    return epoch;
  endfunction

  // A reply for a tag that was not given to this table; the cluster must drop it.
  function automatic void inject(input int table_index, input bit [7:0] tag, input bit [63:0] data);
    reply_t reply;
    reply.tag   = tag;
    reply.data  = data;
    reply.due   = cycle;
    reply.order = -1;
    reply.stale = 1'b0;
    reply.bogus = 1'b1;
    reply.resets_since = 0;
    pending[table_index].push_front(reply);
  endfunction

  // Replies still held at a core reset are stale. One is made due at once so
  // that it is offered through the reset, the rest within the window given.
  function automatic void reschedule_stale(input int window_min, input int window_max);
    bit first = 1'b1;
    for (int t = 0; t < 4; t++)
      for (int i = 0; i < pending[t].size(); i++) begin
        pending[t][i].stale = 1'b1;
        pending[t][i].due   = first ? cycle : cycle + longint'(random.range(window_min, window_max));
        first = 1'b0;
      end
  endfunction

  function automatic void reschedule_pending(input int minimum, input int maximum);
    for (int t = 0; t < 4; t++)
      for (int i = 0; i < pending[t].size(); i++)
        if (!pending[t][i].stale && !pending[t][i].bogus)
          pending[t][i].due = cycle + longint'(random.range(minimum, maximum));
  endfunction

  // ---------------------------------------------------------------- requests
  // Pins are not judged before the power-on reset has acted. A core reset
  // reaches the pins three edges after rst_n is seen low, and a request that
  // ends before that belongs to the epoch before the reset. The lookup
  // engine itself is not reset: it drops a cut request at the next beat 0.
  always @(posedge clk) begin
    bit pins_live;

    pins_live = pins_seen[2];
    pins_seen = {pins_seen[1:0], rst_n === 1'b1};
    if (!armed) begin
      foreach (have_low[t])
        have_low[t] = 1'b0;
      foreach (held[t])
        held[t] = 1'b0;
    end else if (!rst_n) begin
      if (!reset_seen) begin
        reset_seen = 1'b1;
        resets++;
        if (epoch_known)
          epoch = epoch + 2'd1;
        foreach (row_busy[r])
          row_busy[r] = 1'b0;

        // A reply must be returned or discarded before the third core reset
        // after its request, or the 2-bit epoch could match again.
        for (int t = 0; t < 4; t++)
          for (int i = pending[t].size() - 1; i >= 0; i--) begin
            pending[t][i].resets_since++;
            if (pending[t][i].resets_since >= 3) begin
              pending[t].delete(i);
              discarded++;
            end
          end
      end
      foreach (reset_since_low[t])
        reset_since_low[t] = 1'b1;
    end else begin
      reset_seen = 1'b0;
    end

    for (int t = 0; t < 4 && armed; t++) begin
      logic [63:0] key;
      logic [31:0] hash;
      logic [7:0]  tag;
      logic        last;
      key_t        full_key;
      reply_t      reply;
      int          row;

      key  = req_key[64*t +: 64];
      hash = req_hash[32*t +: 32];
      tag  = req_tag[8*t +: 8];
      last = req_last[t];

      // a beat offered and not taken is held unchanged
      if (held[t] && pins_live) begin
        if (req_valid[t] !== 1'b1)
          bench_fail($sformatf("cycle %0d: tbl_req_valid[%0d] fell before its beat was taken", cycle, t));
        else if (key !== last_key[t] || hash !== last_hash[t] || tag !== last_tag[t] || last !== last_last[t])
          bench_fail($sformatf("cycle %0d: table %0d request beat changed while waiting for ready", cycle, t));
      end
      held[t]      = req_valid[t] === 1'b1 && !req_ready[t];
      last_key[t]  = key;
      last_hash[t] = hash;
      last_tag[t]  = tag;
      last_last[t] = last;

      if (req_valid[t] === 1'b1 && req_ready[t]) begin
        if ($isunknown({key, hash, tag, last}))
          bench_fail($sformatf("cycle %0d: table %0d request beat has unknown bits: key %h hash %h tag %h last %b",
                               cycle, t, key, hash, tag, last));
        if (!last) begin
          if (have_low[t] && !reset_since_low[t])
            bench_fail($sformatf("cycle %0d: table %0d got beat 0 twice with no core reset between (tag %02h)",
                                 cycle, t, tag));
          if (have_low[t])
            requests_cut++;
          have_low[t]        = 1'b1;
          reset_since_low[t] = !rst_n;
          key_low[t]         = key;
          hash_low[t]        = hash;
          tag_low[t]         = tag;
        end else begin
          full_key = {key, key_low[t]};
          row      = int'(tag[5:0]);
          if (!have_low[t])
            bench_fail($sformatf("cycle %0d: table %0d got beat 1 without beat 0 (tag %02h)", cycle, t, tag));
          if (reset_since_low[t] && rst_n)
            bench_fail($sformatf("cycle %0d: table %0d got beat 1 (tag %02h) after a core reset, paired with beat 0 from before it (tag %02h)",
                                 cycle, t, tag, tag_low[t]));
          if (tag !== tag_low[t] || hash !== hash_low[t])
            bench_fail($sformatf("cycle %0d: table %0d tag or hash differs between beats: %02h/%08h then %02h/%08h",
                                 cycle, t, tag_low[t], hash_low[t], tag, hash));
          if (hash !== crc32c(full_key))
            bench_fail($sformatf("cycle %0d: table %0d hash %08h is not CRC-32C %08h of key %032h",
                                 cycle, t, hash, crc32c(full_key), full_key));
          if (paired_keys && full_key[127:64] !== key_mate(full_key[63:0]))
            bench_fail($sformatf("cycle %0d: table %0d key %032h (tag %02h) pairs halves of different keys",
                                 cycle, t, full_key, tag));
          if (!epoch_known) begin
            epoch_known = 1'b1;
            epoch       = tag[7:6];
          end else if (tag[7:6] !== (rst_n ? epoch : epoch - 2'd1))
            bench_fail($sformatf("cycle %0d: table %0d tag %02h carries epoch %0d, expected %0d after %0d core resets",
                                 cycle, t, tag, tag[7:6], rst_n ? epoch : epoch - 2'd1, resets));
          if (row_busy[row] && rst_n)
            bench_fail($sformatf("cycle %0d: cluster slot %0d asks table %0d while its request to table %0d is outstanding",
                                 cycle, row, t, row_table[row]));
          have_low[t] = 1'b0;
          if (rst_n) begin
            row_busy[row]  = 1'b1;
            row_table[row] = t;
          end else begin
            stale_requests++;
          end

          reply.tag   = tag;
          reply.data  = reply_data(t, full_key);
          reply.due   = cycle + longint'(latency_draws.range(latency_min, latency_max));
          reply.order = order_counter++;
          reply.stale = !rst_n;
          reply.bogus = 1'b0;
          reply.resets_since = 0;
          pending[t].push_back(reply);
          requests[t]++;
          if (pending[t].size() + presenting[t] > most_outstanding[t])
            most_outstanding[t] = pending[t].size() + presenting[t];
          request_log.push_back('{cycle, t, tag, !rst_n, 1'b0, cycle});
        end
      end
    end
  end

  // ---------------------------------------------------------------- ready
  always @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      case (ready_mode)
        READY_ALWAYS: ready_level[t] = 1'b1;
        READY_RANDOM: ready_level[t] = ready_draws.chance(ready_percent);
        default: begin
          if (stretch_left[t] == 0) begin
            ready_level[t]  = !ready_level[t];
            stretch_left[t] = ready_draws.range(1, stretch_max);
          end
          stretch_left[t]--;
        end
      endcase
      if (t == cut_table && !cut_closed && armed && req_valid[t] === 1'b1 && req_ready[t] === 1'b1
          && req_last[t] === 1'b0)
        cut_closed = 1'b1;
      req_ready[t] <= ready_level[t] && !(t == cut_table && cut_closed);
    end
  end

  // ---------------------------------------------------------------- replies
  always @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      int        row;
      int        pick;
      bit [7:0]  idle_tag;
      bit [63:0] idle_data;
      if (armed && presenting[t] && rsp_ready[t] === 1'b1) begin
        row = int'(current[t].tag[5:0]);
        if (!current[t].stale && !current[t].bogus) begin
          row_busy[row] = 1'b0;
          replies[t]++;
          for (int i = 0; i < pending[t].size(); i++)
            if (pending[t][i].order >= 0 && pending[t][i].order < current[t].order && !pending[t][i].stale) begin
              out_of_order++;
              break;
            end
        end
        if (current[t].stale) begin
          stale_replies++;
          stale_on_reused_row += row_busy[row];
        end
        reply_log.push_back('{cycle, t, current[t].tag, current[t].stale, current[t].bogus, current[t].offered});
        presenting[t] = 1'b0;
      end

      if (!presenting[t]) begin
        pick = -1;
        if (release_engine[t] >= 0) begin
          for (int i = 0; i < pending[t].size(); i++)
            if (int'(pending[t][i].tag[5:4]) == release_engine[t] && !pending[t][i].stale && !pending[t][i].bogus) begin
              pick = i;
              break;
            end
        end else if (!hold) begin
          for (int i = 0; i < pending[t].size(); i++)
            if (pending[t][i].due <= cycle && !hold_engine[pending[t][i].tag[5:4]]
                && (pick < 0 || pending[t][i].due < pending[t][pick].due))
              pick = i;
        end
        if (pick >= 0) begin
          current[t]         = pending[t][pick];
          current[t].offered = cycle + 1;
          presenting[t]      = 1'b1;
          pending[t].delete(pick);
        end
      end
      release_engine[t] = -1;

      // idle fields carry noise
      idle_tag         = 8'(idle_draws.next());
      idle_data[63:32] = idle_draws.next();
      idle_data[31:0]  = idle_draws.next();

      rsp_valid[t]         <= presenting[t];
      rsp_tag[8*t +: 8]    <= presenting[t] ? current[t].tag : idle_tag;
      rsp_data[64*t +: 64] <= presenting[t] ? current[t].data : idle_data;
    end
  end

endmodule
