// L2 lookup of the bank: tag compare, victim choice, age update and the writes they cause.
module llc_bank_lookup (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // L2 operation
  input  logic          op_valid,
  input  logic          op_lookup,             // READ or WRITE lookup
  input  logic          op_write,
  input  logic          op_full,               // every byte enable set
  input  logic          op_pass2,
  input  logic          op_fill,
  input  logic          op_clean,
  input  logic          op_config,
  input  logic          op_domain,
  input  logic [24:0]   op_tag,
  input  logic [2:0]   op_way,
  input  logic          op_reserved,
  input  logic          op_same_set,           // the operation one cycle ahead used this set
  input  logic          op_same_tag,           // and carried this tag

  // L1 results
  input  logic [287:0]  tag_entries,
  input  logic [7:0]    tag_equal,
  input  logic [7:0]    tag_error,
  input  logic [7:0]    tag_double,
  input  logic [231:0]  tag_fixed,
  input  logic          tag_owned,
  input  logic [23:0]   set_ages,
  input  logic [27:0]   set_order,
  input  logic          set_flag,
  input  logic [63:0]   set_counters,

  // Configuration
  input  logic [7:0]    guide_0,
  input  logic [7:0]    guide_1,
  input  logic          stale_clear,
  input  logic          inject_tag_single,
  input  logic          inject_tag_double,
  input  logic          memory_room,           // a header slot and a line slot are free

  // Replay
  output logic          replay,
  output logic          flush,                 // L1 and L0 are dropped
  output logic          double_error,

  // Tag write
  output logic          tag_push,
  output logic [287:0]  tag_push_row,
  output logic          tag_injected,

  // Set state write
  output logic          set_write,
  output logic [23:0]   ages_next,
  output logic          flag_write,

  // Counter write
  output logic          counter_write,
  output logic [63:0]   counter_mask,
  output logic [63:0]   counter_data,
  output logic [63:0]   last_counters,
  output logic [7:0]    config_count,

  // Data array
  output logic          data_enable,
  output logic          data_write,
  output logic [2:0]    data_way,

  // Memory side
  output logic          mem_victim_writeback,
  output logic          mem_read,
  output logic          mem_request_writeback,
  output logic          mem_partial,
  output logic          mem_reserved,
  output logic [2:0]    victim_way,
  output logic [24:0]   victim_tag,
  output logic          victim_domain,

  // Response
  output logic          respond,
  output logic [1:0]    response_kind,
  output logic          response_decode,

  // Entry outcome
  output logic          done,
  output logic          merge_wait,
  output logic          pass2_ready,
  output logic [2:0]    next_way,

  // Stale set clean
  output logic          clean_start,
  output logic [7:0]    clean_mask,
  output logic [199:0]  clean_tags,
  output logic [7:0]    clean_domains
);

  import llc_pkg::*;

  localparam logic [6:0] COLUMN_PENDING = TAG_CODE_COLUMNS[0*7 +: 7];
  localparam logic [6:0] COLUMN_DIRTY = TAG_CODE_COLUMNS[2*7 +: 7];
  localparam logic [6:0] COLUMN_VALID = TAG_CODE_COLUMNS[3*7 +: 7];

  // Position of the age-order bit of ways first < second
  function automatic int pair_index(input int first, input int second);
    return first * (15 - first) / 2 + (second - first - 1);
  endfunction

  // LAST WRITE
  // State left by the operation one cycle ahead, used when it hit the same set
  logic          last_valid;
  logic [7:0][35:0] last_entry;
  logic [7:0]    last_modified;
  logic [7:0]    last_new_tag;
  logic [7:0][1:0] last_inject;
  logic [23:0]   last_ages;
  logic [27:0]   last_order;
  logic          last_flag;

  // INPUT SELECT
  logic          same;
  logic [7:0][35:0] entry;
  logic [7:0]    equal;
  logic [7:0]    error;
  logic [7:0]    double;
  logic [7:0][28:0] fixed;
  logic [7:0][2:0] age;
  logic [27:0]   order;
  logic          flag;
  logic [7:0][7:0] counter;

  assign same = op_same_set & last_valid;

  for (genvar way = 0; way < 8; way++) begin : g_select
    logic changed;

    assign changed = same & last_modified[way];
    assign entry[way] = same ? last_entry[way] : tag_entries[way*36 +: 36];
    assign equal[way] = (same & last_new_tag[way]) ? op_same_tag : tag_equal[way];
    assign error[way] = changed ? (|last_inject[way]) : tag_error[way];
    assign double[way] = changed ? (&last_inject[way]) : tag_double[way];
    assign fixed[way] = changed ? (last_entry[way][28:0] ^ {27'd0, last_inject[way]}) : tag_fixed[way*29 +: 29];
    assign age[way] = same ? last_ages[way*3 +: 3] : set_ages[way*3 +: 3];
    assign counter[way] = same ? last_counters[way*8 +: 8] : set_counters[way*8 +: 8];
  end

  assign order = same ? last_order : set_order;
  assign flag = same ? last_flag : set_flag;

  // ENTRY FIELDS
  logic [7:0] valid;
  logic [7:0] dirty;
  logic [7:0] secure;
  logic [7:0] pending;

  for (genvar way = 0; way < 8; way++) begin : g_field
    assign pending[way] = entry[way][0];
    assign secure[way] = entry[way][1];
    assign dirty[way] = entry[way][2];
    assign valid[way] = entry[way][3];
  end

  // AGE ORDER
  // older[i][j] is set when way i has the larger age
  logic [7:0][7:0] older;

  for (genvar first = 0; first < 8; first++) begin : g_older_row
    for (genvar second = 0; second < 8; second++) begin : g_older_column
      if (first < second) begin : g_below
        assign older[first][second] = order[pair_index(first, second)];
      end else if (first > second) begin : g_above
        assign older[first][second] = ~order[pair_index(second, first)];
      end else begin : g_same
        assign older[first][second] = 1'b0;
      end
    end
  end

  // COMPARE
  logic [7:0] qualified_hit;
  logic [7:0] foreign_match;
  logic       hit;

  assign qualified_hit = valid & equal & ~(secure ^ {8{op_domain}});
  assign foreign_match = valid & equal & (secure ^ {8{op_domain}});
  assign hit = |qualified_hit;

  // VICTIM
  logic [7:0] guide;
  logic [7:0] candidate;
  logic [7:0] invalid_candidate;
  logic [7:0] invalid_pick;
  logic [7:0] oldest_pick;
  logic [7:0] victim;
  logic       has_victim;
  logic       victim_dirty;

  assign guide = op_domain ? guide_1 : guide_0;
  assign candidate = guide & ~pending;
  assign invalid_candidate = candidate & ~valid;
  assign has_victim = |candidate;

  for (genvar way = 0; way < 8; way++) begin : g_victim
    logic [7:0] beats;

    if (way == 0) begin : g_first
      assign invalid_pick[way] = invalid_candidate[way];
    end else begin : g_rest
      assign invalid_pick[way] = invalid_candidate[way] & ~(|invalid_candidate[way-1:0]);
    end

    for (genvar other = 0; other < 8; other++) begin : g_other
      if (other == way) begin : g_self
        assign beats[other] = 1'b1;
      end else begin : g_pair
        assign beats[other] = ~candidate[other] | older[way][other];
      end
    end

    assign oldest_pick[way] = candidate[way] & (&beats);
  end

  assign victim = (|invalid_candidate) ? invalid_pick : oldest_pick;
  assign victim_dirty = |(victim & valid & dirty);

  // FILL MATCH
  logic [7:0] way_select;
  logic       fill_match;
  logic       fill_install;

  assign way_select = 8'd1 << op_way;
  assign fill_match = op_reserved & (|(way_select & pending & equal & ~(secure ^ {8{op_domain}})));
  assign fill_install = fill_match & (|(way_select & guide));

  // SECOND PASS WAY
  // A double tag error can free the way between the passes for another
  // request. The second pass then writes nothing and sends its line to
  // memory. The check comes registered from L1 and is only replaced when the
  // operation one cycle ahead wrote this way.
  logic way_changed;
  logic last_owned;
  logic pass2_write;
  logic pass2_lost;

  assign way_changed = same & (|(way_select & last_modified));
  assign last_owned = |(way_select & pending & equal & ~(secure ^ {8{op_domain}}));
  assign pass2_write = op_pass2 & (way_changed ? last_owned : tag_owned);
  assign pass2_lost = op_pass2 & ~pass2_write;

  // STALE SET
  logic       stale;
  logic [7:0] stale_way;

  assign stale = op_lookup & ~flag;
  assign stale_way = valid & ~((secure & guide_1) | (~secure & guide_0));

  // TAG CHECK
  logic checked;
  logic any_error;
  logic check_replay;
  logic live;

  assign checked = op_lookup | op_pass2 | op_fill;
  assign any_error = checked & (|error);
  assign double_error = checked & (|double);
  assign check_replay = op_valid & (any_error | stale);
  assign live = op_valid & ~check_replay;

  // A second pass reserves no memory-side room at L0, since only a lost way
  // needs it. A lost second pass drops L1 and L0, whose reservations did not
  // count its WRITEBACK, and is replayed while the memory side is full.
  logic pass2_retry;

  assign pass2_retry = live & pass2_lost & ~memory_room;
  assign replay = check_replay | pass2_retry;
  assign flush = replay | (live & pass2_lost);

  // OUTCOME
  logic lookup_live;
  logic read_lookup;
  logic write_lookup;
  logic read_miss;
  logic full_miss;
  logic allocate;
  logic [7:0] lookup_touch;
  logic [7:0] touch;

  assign lookup_live = op_lookup & flag;
  assign read_lookup = lookup_live & ~op_write;
  assign write_lookup = lookup_live & op_write;
  assign read_miss = read_lookup & ~hit;
  assign full_miss = write_lookup & op_full & ~hit;
  assign allocate = full_miss & has_victim;

  // Revision A0 ages a way that matches the other domain's tag
  assign lookup_touch = hit ? qualified_hit : foreign_match;

  assign touch = (allocate ? victim : (lookup_live ? lookup_touch : 8'd0))
               | ((op_fill & fill_install) ? way_select : 8'd0);

  // AGE UPDATE
  for (genvar way = 0; way < 8; way++) begin : g_age
    logic [7:0] above;
    logic       increment;

    for (genvar other = 0; other < 8; other++) begin : g_other
      assign above[other] = touch[other] & older[other][way];
    end

    assign increment = |above;
    assign ages_next[way*3 +: 3] = touch[way] ? 3'd0 : (increment ? age[way] + 3'd1 : age[way]);
  end

  logic [27:0] order_next;

  for (genvar first = 0; first < 7; first++) begin : g_order_row
    for (genvar second = first + 1; second < 8; second++) begin : g_order_column
      assign order_next[pair_index(first, second)] = ~touch[first] & (touch[second] | order[pair_index(first, second)]);
    end
  end

  assign set_write = live & (op_lookup | op_fill);
  assign flag_write = op_valid & stale & ~any_error;

  // TAG WRITE SELECTS
  logic [7:0] select_reserve;
  logic [7:0] select_install_dirty;
  logic [7:0] select_install_clean;
  logic [7:0] select_clear_pending;
  logic [7:0] select_set_dirty;
  logic [7:0] select_set_pending;
  logic [7:0] select_invalidate;
  logic [7:0] modified;
  logic [7:0] new_tag;

  assign select_reserve = ((read_miss & has_victim) | (allocate & victim_dirty)) ? victim : 8'd0;
  assign select_install_dirty = ((allocate & ~victim_dirty) ? victim : 8'd0) | (pass2_write ? way_select : 8'd0);
  assign select_install_clean = (op_fill & fill_install) ? way_select : 8'd0;
  assign select_clear_pending = (op_fill & fill_match & ~fill_install) ? way_select : 8'd0;
  assign select_set_dirty = (write_lookup & op_full) ? (qualified_hit & ~dirty) : 8'd0;
  assign select_set_pending = (write_lookup & ~op_full) ? qualified_hit : 8'd0;
  assign select_invalidate = stale ? stale_way : 8'd0;

  assign new_tag = select_reserve | select_install_dirty | select_install_clean | select_clear_pending;
  assign modified = new_tag | select_set_dirty | select_set_pending | select_invalidate;

  // TAG WRITE VALUES
  // Check bits of a changed flag are the old check bits with that bit's
  // code column added, so no encoder sits behind the late way selects.
  logic [28:0] base_data;
  logic [6:0]  base_check;
  logic [35:0] reserve_entry;
  logic [35:0] install_clean_entry;
  logic [35:0] install_dirty_entry;
  logic [35:0] clear_pending_entry;

  assign base_data = {op_tag, 1'b0, 1'b0, op_domain, 1'b0};

  llc_secded29_enc u_base_encoder (
    .data  (base_data),
    .check (base_check)
  );

  assign reserve_entry = {base_check ^ COLUMN_PENDING, base_data | 29'b0001};
  assign install_clean_entry = {base_check ^ COLUMN_VALID, base_data | 29'b1000};
  assign install_dirty_entry = {base_check ^ COLUMN_VALID ^ COLUMN_DIRTY, base_data | 29'b1100};
  assign clear_pending_entry = {base_check, base_data};

  logic [7:0][35:0] normal_row;
  logic [7:0][35:0] fixed_row;

  for (genvar way = 0; way < 8; way++) begin : g_row
    logic [35:0] set_dirty_entry;
    logic [35:0] set_pending_entry;
    logic [35:0] invalidate_entry;
    logic [6:0]  fixed_check;
    logic        kept;

    assign set_dirty_entry = {entry[way][35:29] ^ (dirty[way] ? 7'd0 : COLUMN_DIRTY), entry[way][28:0] | 29'b0100};
    assign set_pending_entry = {entry[way][35:29] ^ (pending[way] ? 7'd0 : COLUMN_PENDING), entry[way][28:0] | 29'b0001};
    assign invalidate_entry = {entry[way][35:29] ^ (valid[way] ? COLUMN_VALID : 7'd0) ^ (dirty[way] ? COLUMN_DIRTY : 7'd0),
                               entry[way][28:0] & ~29'b1100};
    assign kept = ~modified[way];

    assign normal_row[way] = ({36{select_reserve[way]}} & reserve_entry)
                           | ({36{select_install_dirty[way]}} & install_dirty_entry)
                           | ({36{select_install_clean[way]}} & install_clean_entry)
                           | ({36{select_clear_pending[way]}} & clear_pending_entry)
                           | ({36{select_set_dirty[way]}} & set_dirty_entry)
                           | ({36{select_set_pending[way]}} & set_pending_entry)
                           | ({36{select_invalidate[way]}} & invalidate_entry)
                           | ({36{kept}} & entry[way]);

    // A double error leaves the way invalid, and the all-zero entry is a code word
    llc_secded29_enc u_fixed_encoder (
      .data  (fixed[way]),
      .check (fixed_check)
    );

    assign fixed_row[way] = double[way] ? 36'd0 : {fixed_check, fixed[way]};
  end

  // TAG PUSH AND INJECTION
  logic [7:0] lowest_error;
  logic [7:0] lowest_stale;
  logic [7:0] primary;
  logic [1:0] pattern;
  logic [7:0][1:0] inject;
  logic [7:0][35:0] row;

  for (genvar way = 0; way < 8; way++) begin : g_lowest
    if (way == 0) begin : g_first
      assign lowest_error[way] = error[way];
      assign lowest_stale[way] = stale_way[way];
    end else begin : g_rest
      assign lowest_error[way] = error[way] & ~(|error[way-1:0]);
      assign lowest_stale[way] = stale_way[way] & ~(|stale_way[way-1:0]);
    end
  end

  assign tag_push = op_valid & (any_error | (|modified));
  assign primary = any_error ? lowest_error : (stale ? lowest_stale : modified);
  assign pattern = {inject_tag_double, inject_tag_single | inject_tag_double};
  assign tag_injected = tag_push & (inject_tag_single | inject_tag_double);

  for (genvar way = 0; way < 8; way++) begin : g_inject
    assign inject[way] = (tag_push & primary[way]) ? pattern : 2'd0;
    assign row[way] = (any_error ? fixed_row[way] : normal_row[way]) ^ {34'd0, inject[way]};
    assign tag_push_row[way*36 +: 36] = row[way];
  end

  // COUNTERS
  logic [7:0] data_write_select;
  logic [7:0] data_read_select;
  logic [63:0] counters_next;

  assign data_write_select = select_install_dirty | select_install_clean
                           | ((write_lookup & op_full) ? qualified_hit : 8'd0);

  for (genvar way = 0; way < 8; way++) begin : g_counter
    assign counter_data[way*8 +: 8] = (&counter[way]) ? counter[way] : counter[way] + 8'd1;
    assign counter_mask[way*8 +: 8] = {8{live & data_write_select[way]}};
  end

  assign counter_write = live & (|data_write_select);
  assign counters_next = (counter_mask & counter_data) | (~counter_mask & counter);
  assign config_count = counter[op_way];

  // DATA ARRAY
  logic [7:0] data_select;

  assign data_read_select = (read_lookup ? qualified_hit : 8'd0)
                          | (((read_miss & has_victim) | allocate) & victim_dirty ? victim : 8'd0)
                          | ((write_lookup & ~op_full) ? qualified_hit : 8'd0)
                          | (op_clean ? way_select : 8'd0);
  assign data_select = data_write_select | data_read_select;
  assign data_enable = live & (|data_select);
  assign data_write = |data_write_select;

  always_comb begin
    data_way = 3'd0;
    victim_way = 3'd0;
    next_way = 3'd0;
    for (int way = 0; way < 8; way++) begin
      if (data_select[way]) begin
        data_way = 3'(way);
      end
      if (victim[way]) begin
        victim_way = 3'(way);
      end
      if (qualified_hit[way]) begin
        next_way = 3'(way);
      end
    end
    if (!hit) begin
      next_way = victim_way;
    end
  end

  // MEMORY SIDE
  logic [35:0] victim_entry;

  always_comb begin
    victim_entry = 36'd0;
    for (int way = 0; way < 8; way++) begin
      victim_entry = victim_entry | ({36{victim[way]}} & entry[way]);
    end
  end

  assign victim_tag = victim_entry[28:4];
  assign victim_domain = victim_entry[1];
  assign mem_victim_writeback = live & ((read_miss & has_victim) | allocate) & victim_dirty;
  assign mem_read = live & read_miss;
  assign mem_request_writeback = live & ((full_miss & ~has_victim) | (pass2_lost & memory_room));
  assign mem_partial = live & write_lookup & ~op_full & ~hit;
  assign mem_reserved = has_victim;

  // RESPONSE
  assign respond = live & ((read_lookup & hit)
                         | (write_lookup & op_full & ~(allocate & victim_dirty))
                         | (write_lookup & ~op_full & ~hit)
                         | (op_pass2 & ~pass2_retry) | op_fill | op_config);
  assign response_kind = op_config ? RSP_CFG_DATA : ((op_lookup & ~op_write) | op_fill) ? RSP_DATA : RSP_ACK;
  assign response_decode = read_lookup & hit;

  // ENTRY OUTCOME
  assign merge_wait = live & write_lookup & ~op_full & hit;
  assign pass2_ready = live & allocate & victim_dirty;
  assign done = live & ~merge_wait & ~pass2_ready & ~pass2_retry;

  // STALE SET CLEAN
  assign clean_start = flag_write & (|(stale_way & dirty));
  assign clean_mask = stale_way & dirty;
  assign clean_domains = secure;

  for (genvar way = 0; way < 8; way++) begin : g_clean
    assign clean_tags[way*25 +: 25] = entry[way][28:4];
  end

  // LAST WRITE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
    end else begin
      last_valid <= live;
    end
  end

  logic last_clk;

  llc_clock_gate u_last_gate (
    .clk       (clk),
    .enable    (op_valid),
    .scan_en   (scan_en),
    .gated_clk (last_clk)
  );

  always_ff @(posedge last_clk) begin
    last_entry <= row;
    last_modified <= modified;
    last_new_tag <= new_tag;
    last_inject <= inject;
    last_ages <= ages_next;
    last_order <= order_next;
    last_counters <= counters_next;
  end

  // The flag copy has its own reset and clear, because a guide change
  // clears every flag while fills may still be in flight.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_flag <= 1'b0;
    end else if (stale_clear) begin
      last_flag <= 1'b0;
    end else if (op_valid) begin
      last_flag <= flag | flag_write;
    end
  end

endmodule
