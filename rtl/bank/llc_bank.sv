// One bank of the LLC slice: 64 sets of 8 ways, hardened as a partition.
module llc_bank #(
  parameter int ECC_LANES = 4
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [55:0]   scan_in,
  output logic [55:0]   scan_out,

  input  logic          req_valid,
  input  logic [63:0]   req_header,
  input  logic [511:0]  req_data,
  input  logic [63:0]   req_byte_en,
  output logic          req_credit,
  output logic          req_fill_credit,

  output logic          rsp_notice,
  input  logic          rsp_grant,
  output logic          rsp_valid,
  output logic [31:0]   rsp_header,
  output logic [511:0]  rsp_data,

  output logic          mem_notice,
  output logic          mem_notice_pair,
  input  logic          mem_grant,
  output logic          mem_valid,
  output logic [63:0]   mem_header,
  output logic [511:0]  mem_data,

  input  logic [7:0]    cfg_guide_0,
  input  logic [7:0]    cfg_guide_1,
  input  logic          cfg_stale,
  input  logic          cfg_drain,
  output logic          cfg_idle,
  output logic          cfg_ready,
  input  logic [9:0]    cfg_inject,
  input  logic          cfg_inject_arm
);

  import llc_pkg::*;

  localparam int TAG_BUFFER_DEPTH = 3;
  localparam int RSP_DEPTH = 6;
  localparam int MEM_HEADERS = 8;
  localparam int MEM_LINES = 3;
  localparam int CONTROL_BITS = 29;

  // Chains are stitched after synthesis. The hub's drain needs nothing
  // from the bank beyond cfg_idle.
  assign scan_out = 56'd0;

  logic unused_inputs;
  assign unused_inputs = ^{test_mode, scan_in, cfg_drain, cfg_inject[6:4]};

  // PIN REGISTERS
  logic       rsp_grant_q;
  logic       mem_grant_q;
  logic [7:0] guide_0;
  logic [7:0] guide_1;
  logic       stale_clear;
  logic [9:0] inject_q;
  logic       inject_arm_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_grant_q <= 1'b0;
      mem_grant_q <= 1'b0;
      guide_0 <= GUIDE_0_RESET;
      guide_1 <= GUIDE_1_RESET;
      stale_clear <= 1'b0;
      inject_q <= 10'd0;
      inject_arm_q <= 1'b0;
    end else begin
      rsp_grant_q <= rsp_grant;
      mem_grant_q <= mem_grant;
      guide_0 <= cfg_guide_0;
      guide_1 <= cfg_guide_1;
      stale_clear <= cfg_stale;
      inject_q <= cfg_inject;
      inject_arm_q <= cfg_inject_arm;
    end
  end

  // CLEAR AFTER RESET
  logic       clearing;
  logic [5:0] clear_set;
  logic [63:0] clear_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_set <= 6'd0;
      cfg_ready <= 1'b0;
    end else begin
      if (clearing) begin
        clear_set <= clear_set + 6'd1;
        if (clear_set == 6'd63) begin
          clearing <= 1'b0;
        end
      end
      cfg_ready <= ~clearing;
    end
  end

  assign clear_select = 64'd1 << clear_set;

  // ERROR INJECTION
  logic       inject_data_single;
  logic       inject_data_double;
  logic       inject_tag_single;
  logic       inject_tag_double;
  logic [2:0] inject_word;
  logic       data_injected;
  logic       tag_injected;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_data_single <= 1'b0;
      inject_data_double <= 1'b0;
      inject_tag_single <= 1'b0;
      inject_tag_double <= 1'b0;
      inject_word <= 3'd0;
    end else if (inject_arm_q) begin
      inject_data_single <= inject_q[INJECT_DATA_SINGLE];
      inject_data_double <= inject_q[INJECT_DATA_DOUBLE];
      inject_tag_single <= inject_q[INJECT_TAG_SINGLE];
      inject_tag_double <= inject_q[INJECT_TAG_DOUBLE];
      inject_word <= inject_q[INJECT_WORD_MSB:INJECT_WORD_LSB];
    end else begin
      if (data_injected) begin
        inject_data_single <= 1'b0;
        inject_data_double <= 1'b0;
      end
      if (tag_injected) begin
        inject_tag_single <= 1'b0;
        inject_tag_double <= 1'b0;
      end
    end
  end

  // ENTRIES
  logic              new_valid;
  logic [1:0]        new_index;
  logic              replay_valid;
  logic [1:0]        replay_index;
  logic              fill_valid;
  logic              fill_index;
  logic [3:0]        request_write;
  logic [3:0]        request_full;
  logic [3:0]        request_config;
  logic [3:0]        request_pass2;
  logic [3:0]        request_domain;
  logic [3:0]        request_sticky;
  logic [3:0]        request_corrected;
  logic [3:0]        request_uncorrectable;
  logic [3:0][24:0]  request_tag;
  logic [3:0][5:0]   request_set;
  logic [3:0][15:0]  request_id;
  logic [3:0][2:0]   request_way;
  logic [3:0][7:0]   request_poison;
  logic [3:0][63:0]  request_byte_en;
  logic [1:0]        fill_domain;
  logic [1:0]        fill_reserved;
  logic [1:0]        fill_poison;
  logic [1:0]        fill_sticky;
  logic [1:0][24:0]  fill_tag;
  logic [1:0][5:0]   fill_set;
  logic [1:0][15:0]  fill_id;
  logic [1:0][2:0]   fill_way;
  logic              entries_idle;

  // Pipeline signals used by the entries
  logic        kill;
  logic        issue;
  logic        choose_fill;
  logic        choose_clean;
  logic        pick_fill;
  logic        pick_clean;
  logic        pick_replay;
  logic        chosen;
  logic        drain;
  logic [1:0]  l0_request_index;
  logic        l1_valid;
  logic        l1_fill;
  logic        l1_clean;
  logic [1:0]  l1_request_index;
  logic        l1_fill_index;
  logic        l2_valid;
  logic        l2_lookup;
  logic        l2_write;
  logic        l2_full;
  logic        l2_pass2;
  logic        l2_fill;
  logic        l2_clean;
  logic        l2_config;
  logic        l2_domain;
  logic [24:0] l2_tag;
  logic [5:0]  l2_set;
  logic [63:0] l2_set_select;
  logic [2:0]  l2_way;
  logic        l2_reserved;
  logic [1:0]  l2_request_index;
  logic        l2_fill_index;
  logic        l2_same_set;
  logic        l2_same_tag;
  logic        merge;
  logic [1:0]  merge_index;
  logic [511:0] l5_line;
  logic [511:0] l2_line;
  logic        l3_fill;
  logic        l3_fill_index;
  logic [511:0] fill_line;
  logic [7:0]  l5_corrected;
  logic [7:0]  l5_uncorrectable;

  // Lookup results used by the entries
  logic        replay;
  logic        double_error;
  logic        done;
  logic        merge_wait;
  logic        pass2_ready;
  logic [2:0]  next_way;
  logic        mem_read;

  llc_bank_entries u_entries (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .req_valid             (req_valid),
    .req_header            (req_header),
    .req_data              (req_data),
    .req_byte_en           (req_byte_en),
    .req_credit            (req_credit),
    .req_fill_credit       (req_fill_credit),
    .idle                  (entries_idle),
    .new_valid             (new_valid),
    .new_index             (new_index),
    .replay_valid          (replay_valid),
    .replay_index          (replay_index),
    .fill_valid            (fill_valid),
    .fill_index            (fill_index),
    .request_write         (request_write),
    .request_full          (request_full),
    .request_config        (request_config),
    .request_pass2         (request_pass2),
    .request_domain        (request_domain),
    .request_sticky        (request_sticky),
    .request_corrected     (request_corrected),
    .request_uncorrectable (request_uncorrectable),
    .request_tag           (request_tag),
    .request_set           (request_set),
    .request_id            (request_id),
    .request_way           (request_way),
    .request_poison        (request_poison),
    .request_byte_en       (request_byte_en),
    .fill_domain           (fill_domain),
    .fill_reserved         (fill_reserved),
    .fill_poison           (fill_poison),
    .fill_sticky           (fill_sticky),
    .fill_tag              (fill_tag),
    .fill_set              (fill_set),
    .fill_id               (fill_id),
    .fill_way              (fill_way),
    .line_fill             (l2_fill),
    .line_request_index    (l2_request_index),
    .line_fill_index       (l2_fill_index),
    .line                  (l2_line),
    .raw_fill              (l3_fill),
    .raw_fill_index        (l3_fill_index),
    .raw_line              (fill_line),
    .issue_request         (issue & ~choose_fill & ~choose_clean),
    .issue_request_index   (l0_request_index),
    .issue_fill            (issue & choose_fill),
    .issue_fill_index      (fill_index),
    .kill_request          (kill & l1_valid & ~l1_fill & ~l1_clean),
    .kill_request_index    (l1_request_index),
    .kill_fill             (kill & l1_valid & l1_fill),
    .kill_fill_index       (l1_fill_index),
    .outcome_request       (l2_valid & (l2_lookup | l2_pass2 | l2_config)),
    .outcome_request_index (l2_request_index),
    .outcome_fill          (l2_valid & l2_fill),
    .outcome_fill_index    (l2_fill_index),
    .outcome_replay        (replay),
    .outcome_double        (double_error),
    .outcome_done          (done),
    .outcome_merge_wait    (merge_wait),
    .outcome_pass2_ready   (pass2_ready),
    .outcome_wait_fill     (mem_read & request_sticky[l2_request_index]),
    .outcome_way           (next_way),
    .merge                 (merge),
    .merge_index           (merge_index),
    .merge_line            (l5_line),
    .merge_corrected       (l5_corrected),
    .merge_uncorrectable   (l5_uncorrectable)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_idle <= 1'b0;
    end else begin
      cfg_idle <= entries_idle;
    end
  end

  // STALE SET CLEAN
  logic        clean_busy;
  logic        clean_candidate;
  logic [2:0]  clean_way;
  logic [5:0]  clean_set;
  logic        clean_start;
  logic [7:0]  clean_mask;
  logic [199:0] clean_tags;
  logic [7:0]  clean_domains;
  logic [24:0] clean_tag;
  logic        clean_domain;

  llc_bank_clean u_clean (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .start           (clean_start),
    .start_set       (l2_set),
    .start_mask      (clean_mask),
    .start_tags      (clean_tags),
    .start_domains   (clean_domains),
    .busy            (clean_busy),
    .candidate       (clean_candidate),
    .candidate_way   (clean_way),
    .candidate_set   (clean_set),
    .issued          (issue & choose_clean),
    .killed          (kill & l1_valid & l1_clean),
    .finished        (l2_valid & l2_clean),
    .finished_way    (l2_way),
    .finished_tag    (clean_tag),
    .finished_domain (clean_domain)
  );

  // L0 ISSUE
  logic [$clog2(TAG_BUFFER_DEPTH+1)-1:0] tag_buffer_count;
  logic [$clog2(RSP_DEPTH+1)-1:0]        rsp_count;
  logic [$clog2(MEM_HEADERS+1)-1:0]      mem_header_count;
  logic [$clog2(MEM_LINES+1)-1:0]        mem_line_count;
  logic [2:0]  rsp_in_flight;
  logic        l1_lookup;
  logic        l1_pass2;
  logic        l1_config;

  llc_bank_issue #(
    .LANES            (ECC_LANES),
    .TAG_BUFFER_DEPTH (TAG_BUFFER_DEPTH),
    .RSP_DEPTH        (RSP_DEPTH),
    .MEM_HEADERS      (MEM_HEADERS),
    .MEM_LINES        (MEM_LINES)
  ) u_issue (
    .ready            (~clearing),
    .kill             (kill),
    .fill_valid       (fill_valid),
    .replay_valid     (replay_valid),
    .replay_pass2     (request_pass2[replay_index]),
    .replay_config    (request_config[replay_index]),
    .new_valid        (new_valid),
    .new_config       (request_config[new_index]),
    .clean_busy       (clean_busy),
    .clean_candidate  (clean_candidate),
    .tag_buffer_count (tag_buffer_count),
    .rsp_count        (rsp_count),
    .rsp_in_flight    (rsp_in_flight),
    .mem_header_count (mem_header_count),
    .mem_line_count   (mem_line_count),
    .l1_valid         (l1_valid),
    .l1_tag_writer    (l1_valid & (l1_lookup | l1_pass2 | l1_fill)),
    .l1_respond       (l1_valid & (l1_lookup | l1_pass2 | l1_fill | l1_config)),
    .l1_headers       (l1_valid ? (l1_lookup ? 2'd2 : {1'b0, l1_clean}) : 2'd0),
    .l1_line          (l1_valid & (l1_lookup | l1_clean)),
    .l2_tag_writer    (l2_valid & (l2_lookup | l2_pass2 | l2_fill)),
    .l2_respond       (l2_valid & (l2_lookup | l2_pass2 | l2_fill | l2_config)),
    .l2_headers       (l2_valid ? (l2_lookup ? 2'd2 : {1'b0, l2_clean}) : 2'd0),
    .l2_line          (l2_valid & (l2_lookup | l2_clean)),
    .pick_fill        (pick_fill),
    .pick_clean       (pick_clean),
    .pick_replay      (pick_replay),
    .choose_fill      (choose_fill),
    .choose_clean     (choose_clean),
    .chosen           (chosen),
    .issue            (issue),
    .drain            (drain)
  );

  // L0 OPERATION
  logic        l0_lookup;
  logic        l0_write;
  logic        l0_full;
  logic        l0_pass2;
  logic        l0_config;
  logic        l0_domain;
  logic [24:0] l0_tag;
  logic [5:0]  l0_set;
  logic [2:0]  l0_way;
  logic        l0_reserved;
  logic        l0_request;

  assign l0_request_index = pick_replay ? replay_index : new_index;
  assign l0_request = ~pick_fill & ~pick_clean;
  assign l0_pass2 = l0_request & request_pass2[l0_request_index];
  assign l0_config = l0_request & request_config[l0_request_index];
  assign l0_lookup = l0_request & ~request_pass2[l0_request_index] & ~request_config[l0_request_index];
  assign l0_write = request_write[l0_request_index];
  assign l0_full = request_full[l0_request_index];

  always_comb begin
    if (pick_fill) begin
      l0_domain = fill_domain[fill_index];
      l0_tag = fill_tag[fill_index];
      l0_set = fill_set[fill_index];
      l0_way = fill_way[fill_index];
      l0_reserved = fill_reserved[fill_index];
    end else if (pick_clean) begin
      l0_domain = 1'b0;
      l0_tag = 25'd0;
      l0_set = clean_set;
      l0_way = clean_way;
      l0_reserved = 1'b0;
    end else begin
      l0_domain = request_domain[l0_request_index];
      l0_tag = request_tag[l0_request_index];
      l0_set = request_set[l0_request_index];
      l0_way = request_way[l0_request_index];
      l0_reserved = 1'b0;
    end
  end

  // L1 REGISTER
  logic        l1_write;
  logic        l1_full;
  logic        l1_domain;
  logic [24:0] l1_tag;
  logic [5:0]  l1_set;
  logic [63:0] l1_set_select;
  logic [2:0]  l1_way;
  logic        l1_reserved;
  logic        l1_same_set;
  logic        l1_same_tag;
  logic        l1_counter_bypass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l1_valid <= 1'b0;
    end else begin
      l1_valid <= issue;
    end
  end

  logic l1_clk;

  llc_clock_gate u_l1_gate (
    .clk       (clk),
    .enable    (issue),
    .scan_en   (scan_en),
    .gated_clk (l1_clk)
  );

  always_ff @(posedge l1_clk) begin
    l1_lookup <= l0_lookup;
    l1_write <= l0_write;
    l1_full <= l0_full;
    l1_pass2 <= l0_pass2;
    l1_fill <= pick_fill;
    l1_clean <= pick_clean;
    l1_config <= l0_config;
    l1_domain <= l0_domain;
    l1_tag <= l0_tag;
    l1_set <= l0_set;
    l1_set_select <= 64'd1 << l0_set;
    l1_way <= l0_way;
    l1_reserved <= l0_reserved;
    l1_request_index <= l0_request_index;
    l1_fill_index <= fill_index;
    l1_same_set <= l1_valid & (l0_set == l1_set);
    l1_same_tag <= l0_tag == l1_tag;
    l1_counter_bypass <= l2_valid & (l0_set == l2_set);
  end

  // L2 REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_valid <= 1'b0;
    end else begin
      l2_valid <= l1_valid & ~kill;
    end
  end

  logic l2_clk;

  llc_clock_gate u_l2_gate (
    .clk       (clk),
    .enable    (l1_valid),
    .scan_en   (scan_en),
    .gated_clk (l2_clk)
  );

  always_ff @(posedge l2_clk) begin
    l2_lookup <= l1_lookup;
    l2_write <= l1_write;
    l2_full <= l1_full;
    l2_pass2 <= l1_pass2;
    l2_fill <= l1_fill;
    l2_clean <= l1_clean;
    l2_config <= l1_config;
    l2_domain <= l1_domain;
    l2_tag <= l1_tag;
    l2_set <= l1_set;
    l2_set_select <= l1_set_select;
    l2_way <= l1_way;
    l2_reserved <= l1_reserved;
    l2_request_index <= l1_request_index;
    l2_fill_index <= l1_fill_index;
    l2_same_set <= l1_same_set;
    l2_same_tag <= l1_same_tag;
  end

  // TAG ARRAY
  logic [287:0] tag_entries;
  logic [7:0]   tag_equal;
  logic [7:0]   tag_error;
  logic [7:0]   tag_double;
  logic [231:0] tag_fixed;
  logic         tag_owned;
  logic         tag_push;
  logic [287:0] tag_push_row;

  llc_bank_tag_array #(
    .BUFFER_DEPTH (TAG_BUFFER_DEPTH)
  ) u_tag_array (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .read         (chosen),
    .read_set     (l0_set),
    .drain        (drain),
    .clear        (clearing),
    .clear_set    (clear_set),
    .lookup_set   (l1_set),
    .lookup_tag   (l1_tag),
    .lookup_way   (l1_way),
    .lookup_domain (l1_domain),
    .entries      (tag_entries),
    .equal        (tag_equal),
    .error        (tag_error),
    .double       (tag_double),
    .fixed        (tag_fixed),
    .owned        (tag_owned),
    .push         (tag_push),
    .push_set     (l2_set),
    .push_row     (tag_push_row),
    .buffer_count (tag_buffer_count)
  );

  // SET STATE
  logic [23:0] set_ages;
  logic [27:0] set_order;
  logic        set_flag;
  logic        set_write;
  logic [23:0] ages_next;
  logic        flag_write;

  llc_bank_set_state u_set_state (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .read_select  (l1_set_select),
    .stale_clear  (stale_clear),
    .ages         (set_ages),
    .order        (set_order),
    .flag         (set_flag),
    .write_select (l2_set_select),
    .write_enable (set_write),
    .write_ages   (ages_next),
    .flag_set     (flag_write),
    .clear        (clearing),
    .clear_select (clear_select)
  );

  // COUNTERS
  logic [63:0] set_counters;
  logic        counter_write;
  logic [63:0] counter_mask;
  logic [63:0] counter_data;
  logic [63:0] last_counters;
  logic [7:0]  config_count;

  llc_bank_counters u_counters (
    .clk        (clk),
    .read       (chosen),
    .read_set   (l0_set),
    .bypass     (l1_counter_bypass),
    .bypass_row (last_counters),
    .counters   (set_counters),
    .write      (counter_write),
    .write_set  (l2_set),
    .write_mask (counter_mask),
    .write_data (counter_data),
    .clear      (clearing),
    .clear_set  (clear_set)
  );

  // L2 LOOKUP
  logic        data_enable;
  logic        data_write;
  logic [2:0]  data_way;
  logic        mem_victim_writeback;
  logic        mem_request_writeback;
  logic        mem_partial;
  logic        mem_reserved;
  logic [2:0]  victim_way;
  logic [24:0] victim_tag;
  logic        victim_domain;
  logic        respond;
  logic [1:0]  response_kind;
  logic        response_decode;

  logic        flush;
  logic        memory_room;

  assign kill = flush;
  assign memory_room = (mem_header_count < ($clog2(MEM_HEADERS+1))'(MEM_HEADERS))
                     & (mem_line_count < ($clog2(MEM_LINES+1))'(MEM_LINES));

  llc_bank_lookup u_lookup (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .op_valid              (l2_valid),
    .op_lookup             (l2_lookup),
    .op_write              (l2_write),
    .op_full               (l2_full),
    .op_pass2              (l2_pass2),
    .op_fill               (l2_fill),
    .op_clean              (l2_clean),
    .op_config             (l2_config),
    .op_domain             (l2_domain),
    .op_tag                (l2_tag),
    .op_way                (l2_way),
    .op_reserved           (l2_reserved),
    .op_same_set           (l2_same_set),
    .op_same_tag           (l2_same_tag),
    .tag_entries           (tag_entries),
    .tag_equal             (tag_equal),
    .tag_error             (tag_error),
    .tag_double            (tag_double),
    .tag_fixed             (tag_fixed),
    .tag_owned             (tag_owned),
    .set_ages              (set_ages),
    .set_order             (set_order),
    .set_flag              (set_flag),
    .set_counters          (set_counters),
    .guide_0               (guide_0),
    .guide_1               (guide_1),
    .stale_clear           (stale_clear),
    .inject_tag_single     (inject_tag_single),
    .inject_tag_double     (inject_tag_double),
    .memory_room           (memory_room),
    .replay                (replay),
    .flush                 (flush),
    .double_error          (double_error),
    .tag_push              (tag_push),
    .tag_push_row          (tag_push_row),
    .tag_injected          (tag_injected),
    .set_write             (set_write),
    .ages_next             (ages_next),
    .flag_write            (flag_write),
    .counter_write         (counter_write),
    .counter_mask          (counter_mask),
    .counter_data          (counter_data),
    .last_counters         (last_counters),
    .config_count          (config_count),
    .data_enable           (data_enable),
    .data_write            (data_write),
    .data_way              (data_way),
    .mem_victim_writeback  (mem_victim_writeback),
    .mem_read              (mem_read),
    .mem_request_writeback (mem_request_writeback),
    .mem_partial           (mem_partial),
    .mem_reserved          (mem_reserved),
    .victim_way            (victim_way),
    .victim_tag            (victim_tag),
    .victim_domain         (victim_domain),
    .respond               (respond),
    .response_kind         (response_kind),
    .response_decode       (response_decode),
    .done                  (done),
    .merge_wait            (merge_wait),
    .pass2_ready           (pass2_ready),
    .next_way              (next_way),
    .clean_start           (clean_start),
    .clean_mask            (clean_mask),
    .clean_tags            (clean_tags),
    .clean_domains         (clean_domains)
  );

  // L2 LINE SOURCE
  logic [7:0]   l2_word_poison;

  assign l2_word_poison = l2_pass2 ? request_poison[l2_request_index]
                        : {8{l2_fill & fill_poison[l2_fill_index]}};

  // MEMORY-SIDE ALLOCATION
  logic [63:0] read_header;
  logic [63:0] victim_header;
  logic [63:0] request_header;
  logic        request_poison_any;             // merged line of a second pass whose way was lost
  logic [63:0] clean_header;
  logic        clean_live;
  logic        mem_first;
  logic [63:0] mem_first_header;
  logic        mem_first_line;
  logic        mem_second;
  logic [63:0] mem_second_header;
  logic [$clog2(MEM_HEADERS)-1:0] mem_first_slot;
  logic [$clog2(MEM_LINES)-1:0]   mem_line_slot;

  // The bank and epoch fields stay zero here. The hub adds the bank number
  // and the current epoch as the beat leaves the slice.
  assign read_header = {1'b0, 1'b0, 4'd0, mem_reserved, mem_reserved ? victim_way : 3'd0,
                        request_id[l2_request_index], l2_tag, l2_set, 3'd0, l2_domain, MEM_READ};
  assign victim_header = {1'b0, 1'b0, 4'd0, 1'b0, 3'd0, 16'd0, victim_tag, l2_set, 3'd0, victim_domain, MEM_WRITEBACK};
  assign request_poison_any = l2_pass2 & (|request_poison[l2_request_index]);
  assign request_header = {1'b0, request_poison_any, 4'd0, 1'b0, 3'd0, 16'd0, l2_tag, l2_set, 3'd0, l2_domain,
                           mem_partial ? MEM_WRITE_PARTIAL : MEM_WRITEBACK};
  assign clean_header = {1'b0, 1'b0, 4'd0, 1'b0, 3'd0, 16'd0, clean_tag, l2_set, 3'd0, clean_domain, MEM_WRITEBACK};
  assign clean_live = l2_valid & l2_clean;

  assign mem_first = mem_victim_writeback | mem_read | mem_request_writeback | mem_partial | clean_live;
  assign mem_first_header = mem_victim_writeback ? victim_header
                          : mem_read ? read_header
                          : clean_live ? clean_header
                          : request_header;
  assign mem_first_line = mem_victim_writeback | mem_request_writeback | mem_partial | clean_live;
  assign mem_second = (mem_victim_writeback & mem_read) | mem_partial;
  assign mem_second_header = mem_partial ? request_byte_en[l2_request_index] : read_header;

  // L3 REGISTER
  // Control carried to L5: respond, kind, id, base flags, decode flags,
  // merge target and the memory slots of a writeback read.
  logic        l3_valid;
  logic        l3_raw;
  logic [7:0]  l3_count;
  logic [CONTROL_BITS-1:0] l3_control;
  logic [CONTROL_BITS-1:0] l2_control;
  logic        l2_continue;
  logic        l2_corrected;
  logic        l2_uncorrectable;
  logic [15:0] l2_id;
  logic [$clog2(MEM_LINES)-1:0] l3_line_slot;

  assign l2_id = l2_fill ? fill_id[l2_fill_index] : request_id[l2_request_index];
  assign l2_corrected = l2_pass2 & request_corrected[l2_request_index];
  assign l2_uncorrectable = l2_fill ? (fill_sticky[l2_fill_index] | fill_poison[l2_fill_index])
                          : (request_sticky[l2_request_index] | (l2_pass2 & request_uncorrectable[l2_request_index]));
  assign l2_continue = respond | merge_wait | mem_victim_writeback | (clean_live & ~replay);
  assign l2_control = {respond, response_kind, l2_id, l2_corrected, l2_uncorrectable, response_decode,
                       merge_wait, l2_request_index,
                       mem_victim_writeback | clean_live, mem_first_slot};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l3_valid <= 1'b0;
    end else begin
      l3_valid <= l2_valid & l2_continue;
    end
  end

  logic l3_clk;

  llc_clock_gate u_l3_gate (
    .clk       (clk),
    .enable    (l2_valid),
    .scan_en   (scan_en),
    .gated_clk (l3_clk)
  );

  always_ff @(posedge l3_clk) begin
    l3_raw <= ~(data_enable & ~data_write);
    l3_fill <= l2_fill;
    l3_fill_index <= l2_fill_index;
    l3_count <= l2_config ? config_count : 8'd0;
    l3_control <= l2_control;
    l3_line_slot <= mem_line_slot;
  end

  // DATA ARRAY
  logic [511:0] l4_line;
  logic [63:0]  l4_check;
  logic [511:0] raw_line;

  // The count is zero on a FILL and the fill line is zero on anything else.
  assign raw_line = {fill_line[511:8], fill_line[7:0] | l3_count};

  llc_bank_data_array u_data_array (
    .clk            (clk),
    .scan_en        (scan_en),
    .enable         (data_enable),
    .write          (data_write),
    .way            (data_way),
    .set            (l2_set),
    .write_data     (l2_line),
    .word_poison    (l2_word_poison),
    .inject_single  (inject_data_single),
    .inject_double  (inject_data_double),
    .inject_word    (inject_word),
    .injected       (data_injected),
    .load           (l3_valid),
    .raw            (l3_raw),
    .raw_data       (raw_line),
    .line           (l4_line),
    .check          (l4_check)
  );

  // L4 DECODE
  logic [CONTROL_BITS+$clog2(MEM_LINES)-1:0] l5_control;
  logic        l5_valid;

  llc_bank_decode #(
    .LANES        (ECC_LANES),
    .CONTROL_BITS (CONTROL_BITS + $clog2(MEM_LINES))
  ) u_decode (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .valid_in          (l3_valid),
    .control_in        ({l3_control, l3_line_slot}),
    .raw_in            (l3_raw),
    .line              (l4_line),
    .check             (l4_check),
    .valid_out         (l5_valid),
    .control_out       (l5_control),
    .line_out          (l5_line),
    .corrected_out     (l5_corrected),
    .uncorrectable_out (l5_uncorrectable)
  );

  // L5 ROUTING
  logic        l5_respond;
  logic [1:0]  l5_kind;
  logic [15:0] l5_id;
  logic        l5_base_corrected;
  logic        l5_base_uncorrectable;
  logic        l5_decode;
  logic        l5_merge;
  logic [1:0]  l5_merge_index;
  logic        l5_writeback;
  logic [$clog2(MEM_HEADERS)-1:0] l5_slot;
  logic [$clog2(MEM_LINES)-1:0]   l5_line_slot;
  logic [19:0] l5_header;

  assign {l5_respond, l5_kind, l5_id, l5_base_corrected, l5_base_uncorrectable, l5_decode,
          l5_merge, l5_merge_index, l5_writeback, l5_slot, l5_line_slot} = l5_control;

  assign l5_header = {l5_base_uncorrectable | (l5_decode & (|l5_uncorrectable)),
                      l5_base_corrected | (l5_decode & (|l5_corrected)),
                      l5_id, l5_kind};
  assign merge = l5_valid & l5_merge;
  assign merge_index = l5_merge_index;

  // RESPONSE QUEUE
  logic l3_respond;
  logic l4_respond;
  logic l4_second_respond;
  logic l5_respond_valid;

  assign l5_respond_valid = l5_valid & l5_respond;

  llc_bank_response_queue #(
    .DEPTH (RSP_DEPTH)
  ) u_response_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .valid      (l5_respond_valid),
    .header     (l5_header),
    .data       (l5_line),
    .count      (rsp_count),
    .grant      (rsp_grant_q),
    .rsp_valid  (rsp_valid),
    .rsp_header (rsp_header),
    .rsp_data   (rsp_data)
  );

  // Responses between L3 and L5, counted against the queue at issue
  assign l3_respond = l3_valid & l3_control[CONTROL_BITS-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l4_respond <= 1'b0;
      l4_second_respond <= 1'b0;
    end else begin
      l4_respond <= l3_respond;
      l4_second_respond <= (ECC_LANES < 8) & l4_respond;
    end
  end

  assign rsp_in_flight = 3'(l3_respond) + 3'(l4_respond) + 3'(l4_second_respond) + 3'(l5_respond_valid);

  // The hub may grant two cycles after it sees a notice, when the line has
  // reached the L5 register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_notice <= 1'b0;
    end else begin
      rsp_notice <= (ECC_LANES >= 8) ? respond : l3_respond;
    end
  end

  // MEMORY QUEUE
  llc_bank_memory_queue #(
    .HEADERS (MEM_HEADERS),
    .LINES   (MEM_LINES)
  ) u_memory_queue (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .first              (mem_first),
    .first_header       (mem_first_header),
    .first_line         (mem_first_line),
    .first_ready        (mem_request_writeback | mem_partial),
    .first_pair         (mem_partial),
    .second             (mem_second),
    .second_header      (mem_second_header),
    .ready_line         (l2_line),
    .first_slot         (mem_first_slot),
    .line_slot          (mem_line_slot),
    .complete           (l5_valid & l5_writeback),
    .complete_slot      (l5_slot),
    .complete_line_slot (l5_line_slot),
    .complete_line      (l5_line),
    .complete_poison    (|l5_uncorrectable),
    .header_count       (mem_header_count),
    .line_count         (mem_line_count),
    .grant              (mem_grant_q),
    .mem_notice         (mem_notice),
    .mem_notice_pair    (mem_notice_pair),
    .mem_valid          (mem_valid),
    .mem_header         (mem_header),
    .mem_data           (mem_data)
  );

endmodule
