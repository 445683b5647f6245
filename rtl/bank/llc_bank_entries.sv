// Request and fill entries of the bank, which hold each transaction until it completes.
module llc_bank_entries (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Request bus
  input  logic                 req_valid,
  input  logic [63:0]          req_header,
  input  logic [511:0]         req_data,
  input  logic [63:0]          req_byte_en,
  output logic                 req_credit,
  output logic                 req_fill_credit,
  output logic                 idle,

  // Issue candidates
  output logic                 new_valid,      // oldest request not yet issued
  output logic [1:0]           new_index,
  output logic                 replay_valid,   // oldest request to issue again
  output logic [1:0]           replay_index,
  output logic                 fill_valid,
  output logic                 fill_index,

  // Request entries
  output logic [3:0]           request_write,
  output logic [3:0]           request_full,
  output logic [3:0]           request_config,
  output logic [3:0]           request_pass2,
  output logic [3:0]           request_domain,
  output logic [3:0]           request_sticky,
  output logic [3:0]           request_corrected,
  output logic [3:0]           request_uncorrectable,
  output logic [3:0][24:0]     request_tag,
  output logic [3:0][5:0]      request_set,
  output logic [3:0][15:0]     request_id,
  output logic [3:0][2:0]      request_way,
  output logic [3:0][7:0]      request_poison,
  output logic [3:0][63:0]     request_byte_en,

  // Fill entries
  output logic [1:0]           fill_domain,
  output logic [1:0]           fill_reserved,
  output logic [1:0]           fill_poison,
  output logic [1:0]           fill_sticky,
  output logic [1:0][24:0]     fill_tag,
  output logic [1:0][5:0]      fill_set,
  output logic [1:0][15:0]     fill_id,
  output logic [1:0][2:0]      fill_way,

  // Lines read out at L2 and, for a FILL, at L3
  input  logic                 line_fill,
  input  logic [1:0]           line_request_index,
  input  logic                 line_fill_index,
  output logic [511:0]         line,
  input  logic                 raw_fill,
  input  logic                 raw_fill_index,
  output logic [511:0]         raw_line,

  // L0 issue
  input  logic                 issue_request,
  input  logic [1:0]           issue_request_index,
  input  logic                 issue_fill,
  input  logic                 issue_fill_index,

  // L1 kill
  input  logic                 kill_request,
  input  logic [1:0]           kill_request_index,
  input  logic                 kill_fill,
  input  logic                 kill_fill_index,

  // L2 outcome
  input  logic                 outcome_request,
  input  logic [1:0]           outcome_request_index,
  input  logic                 outcome_fill,
  input  logic                 outcome_fill_index,
  input  logic                 outcome_replay,
  input  logic                 outcome_double,
  input  logic                 outcome_done,
  input  logic                 outcome_merge_wait,
  input  logic                 outcome_pass2_ready,
  input  logic                 outcome_wait_fill,       // a flagged READ miss waits for its FILL
  input  logic [2:0]           outcome_way,

  // L5 merge of a partial write
  input  logic                 merge,
  input  logic [1:0]           merge_index,
  input  logic [511:0]         merge_line,
  input  logic [7:0]           merge_corrected,
  input  logic [7:0]           merge_uncorrectable
);

  import llc_pkg::*;

  logic [3:0][511:0] request_data;
  logic [1:0][511:0] fill_data;

  // DECODE
  // The request bus arrives late in the cycle, so the opcode classes are
  // taken from single bits of the encoding (READ 0, WRITE 1, FILL 2,
  // CFG_READ 4) rather than from full compares.
  logic [2:0] opcode;
  logic       request_opcode;              // READ, WRITE or CFG_READ
  logic       fill_opcode;
  logic       take_fill;
  logic       drop;

  assign opcode = req_header[HDR_OPCODE_LSB +: 3];
  assign request_opcode = ~(opcode[1] | (opcode[2] & opcode[0]));
  assign fill_opcode = ~opcode[2] & opcode[1] & ~opcode[0];
  assign take_fill = req_valid & fill_opcode;
  assign drop = req_valid & ~request_opcode & ~fill_opcode;

  // REQUEST STATE
  logic [3:0]      valid;
  logic [3:0]      busy;
  logic [3:0]      replayed;
  logic [3:0][3:0] older;                  // older[i][j]: entry i arrived before entry j
  logic [3:0]      first_free;             // lowest free entry
  logic [3:0]      allocate;
  logic [3:0]      free;
  logic [3:0]      waiting;
  logic [3:0]      fill_match;

  assign idle = ~(|valid);

  // ALLOCATION
  // The free entry is chosen from the registered valid bits alone, so an
  // entry's load enable is one AND behind the bus.
  assign first_free[0] = ~valid[0];
  assign first_free[1] = ~valid[1] & valid[0];
  assign first_free[2] = ~valid[2] & valid[1] & valid[0];
  assign first_free[3] = ~valid[3] & valid[2] & valid[1] & valid[0];

  for (genvar entry = 0; entry < 4; entry++) begin : g_allocate
    assign allocate[entry] = req_valid & request_opcode & first_free[entry];
  end

  assign free = (outcome_request & outcome_done & ~outcome_wait_fill) ? (4'd1 << outcome_request_index) : 4'd0;

  // A READ whose lookup found a double tag error and then missed keeps its
  // entry until its FILL arrives, so that the FILL's response carries the flag.
  for (genvar entry = 0; entry < 4; entry++) begin : g_match
    assign fill_match[entry] = take_fill & waiting[entry]
                             & (request_id[entry] == req_header[HDR_ID_MSB:HDR_ID_LSB])
                             & (request_domain[entry] == req_header[HDR_DOMAIN]);
  end

  // MERGE
  // Enabled bytes keep the write data, the rest take the corrected line. A
  // word that stayed uncorrectable and is not fully overwritten is poisoned.
  logic [3:0][7:0]   merge_poison_next;

  for (genvar entry = 0; entry < 4; entry++) begin : g_merge
    for (genvar word = 0; word < 8; word++) begin : g_word
      assign merge_poison_next[entry][word] = merge_uncorrectable[word] & ~(&request_byte_en[entry][word*8 +: 8]);
    end
  end

  for (genvar entry = 0; entry < 4; entry++) begin : g_request
    logic issue_here;
    logic kill_here;
    logic outcome_here;
    logic merge_here;

    assign issue_here = issue_request & (issue_request_index == 2'(entry));
    assign kill_here = kill_request & (kill_request_index == 2'(entry));
    assign outcome_here = outcome_request & (outcome_request_index == 2'(entry));
    assign merge_here = merge & (merge_index == 2'(entry));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[entry] <= 1'b0;
        busy[entry] <= 1'b0;
        replayed[entry] <= 1'b0;
        waiting[entry] <= 1'b0;
        request_pass2[entry] <= 1'b0;
        request_sticky[entry] <= 1'b0;
        request_corrected[entry] <= 1'b0;
        request_uncorrectable[entry] <= 1'b0;
      end else if (fill_match[entry]) begin
        valid[entry] <= 1'b0;
        busy[entry] <= 1'b0;
        waiting[entry] <= 1'b0;
      end else if (allocate[entry]) begin
        valid[entry] <= 1'b1;
        busy[entry] <= 1'b0;
        replayed[entry] <= 1'b0;
        waiting[entry] <= 1'b0;
        request_pass2[entry] <= 1'b0;
        request_sticky[entry] <= 1'b0;
        request_corrected[entry] <= 1'b0;
        request_uncorrectable[entry] <= 1'b0;
      end else begin
        if (issue_here) begin
          busy[entry] <= 1'b1;
        end
        if (kill_here) begin
          busy[entry] <= 1'b0;
          replayed[entry] <= 1'b1;
        end
        if (outcome_here) begin
          if (outcome_replay) begin
            busy[entry] <= 1'b0;
            replayed[entry] <= 1'b1;
            request_sticky[entry] <= request_sticky[entry] | outcome_double;
          end else if (outcome_merge_wait) begin
            request_pass2[entry] <= 1'b1;
          end else if (outcome_pass2_ready) begin
            busy[entry] <= 1'b0;
            replayed[entry] <= 1'b1;
            request_pass2[entry] <= 1'b1;
          end else if (outcome_wait_fill) begin
            waiting[entry] <= 1'b1;
          end else if (outcome_done) begin
            valid[entry] <= 1'b0;
            busy[entry] <= 1'b0;
          end
        end
        if (merge_here) begin
          busy[entry] <= 1'b0;
          replayed[entry] <= 1'b1;
          request_corrected[entry] <= |merge_corrected;
          request_uncorrectable[entry] <= |merge_poison_next[entry];
        end
      end
    end

    // Header fields
    // A free entry loads the bus in every cycle, so its gates open on the
    // registered valid bit alone and no port reaches a gate's enable. A free
    // entry's fields are read by nothing, and the cycle that allocates it
    // loads the same values as before. With the enable one AND behind the
    // bus, the gates missed setup by 180 to 600 ps after the tree: a gate is
    // clocked ahead of its flops, and the bus arrives at 65% of the cycle.
    // The header loads through gates of eight flops each, as the line bytes
    // do, since one gate over 115 flops sat at the root of a deep gated branch
    // about 220 ps ahead of them. Bits, LSB first: write, config, full,
    // domain, tag, set, id and the byte enables.
    localparam int HEADER_BITS = 115;

    logic [HEADER_BITS-1:0] header_next;
    logic [HEADER_BITS-1:0] header;

    assign header_next[0] = opcode == OP_WRITE;
    assign header_next[1] = opcode == OP_CFG_READ;
    assign header_next[2] = &req_byte_en;
    assign header_next[3] = req_header[HDR_DOMAIN];
    assign header_next[28:4] = req_header[HDR_TAG_MSB:HDR_TAG_LSB];
    assign header_next[34:29] = req_header[HDR_SET_MSB:HDR_SET_LSB];
    assign header_next[50:35] = req_header[HDR_ID_MSB:HDR_ID_LSB];
    assign header_next[114:51] = req_byte_en;

    llc_gated_register #(
      .WIDTH (HEADER_BITS)
    ) u_header (
      .clk     (clk),
      .enable  (~valid[entry]),
      .scan_en (scan_en),
      .d       (header_next),
      .q       (header)
    );

    logic [63:0] byte_en;

    assign request_write[entry] = header[0];
    assign request_config[entry] = header[1];
    assign request_full[entry] = header[2];
    assign request_domain[entry] = header[3];
    assign request_tag[entry] = header[28:4];
    assign request_set[entry] = header[34:29];
    assign request_id[entry] = header[50:35];
    assign byte_en = header[114:51];

    always_ff @(posedge clk) begin
      if (allocate[entry]) begin
        request_way[entry] <= req_header[HDR_WAY_MSB:HDR_WAY_LSB];
        request_poison[entry] <= 8'd0;
      end else begin
        if (outcome_here & (outcome_merge_wait | outcome_pass2_ready)) begin
          request_way[entry] <= outcome_way;
        end
        if (merge_here) begin
          request_poison[entry] <= merge_poison_next[entry];
        end
      end
    end

    // Line bytes
    // A byte loads while the entry is free, as the header does, or on a merge
    // when its enable is clear. Every byte has its own gate because a per-bit
    // hold mux costs more. The data select follows the registered merge,
    // because an entry under merge is valid and so never loads the bus.
    logic [511:0] data;

    for (genvar byte_index = 0; byte_index < 64; byte_index++) begin : g_byte
      logic byte_clk;

      llc_clock_gate u_gate (
        .clk       (clk),
        .enable    (~valid[entry] | (merge_here & ~byte_en[byte_index])),
        .scan_en   (scan_en),
        .gated_clk (byte_clk)
      );

      always_ff @(posedge byte_clk) begin
        data[byte_index*8 +: 8] <= merge_here ? merge_line[byte_index*8 +: 8] : req_data[byte_index*8 +: 8];
      end
    end

    assign request_data[entry] = data;
    assign request_byte_en[entry] = byte_en;
  end

  // LINE READ
  // The read selects sit beside the line flops, whose inverted outputs the
  // AND-OR then takes without inverters.
  always_comb begin
    line = 512'd0;
    raw_line = 512'd0;
    for (int entry = 0; entry < 4; entry++) begin
      line |= (~line_fill & (line_request_index == 2'(entry))) ? request_data[entry] : 512'd0;
    end
    for (int entry = 0; entry < 2; entry++) begin
      line |= (line_fill & (line_fill_index == 1'(entry))) ? fill_data[entry] : 512'd0;
      raw_line |= (raw_fill & (raw_fill_index == 1'(entry))) ? fill_data[entry] : 512'd0;
    end
  end

  // ARRIVAL ORDER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older <= '0;
    end else begin
      for (int entry = 0; entry < 4; entry++) begin
        if (allocate[entry]) begin
          for (int other = 0; other < 4; other++) begin
            older[entry][other] <= 1'b0;
            older[other][entry] <= valid[other];
          end
        end
      end
    end
  end

  // CANDIDATES
  logic [3:0] new_ready;
  logic [3:0] replay_ready;
  logic [3:0] new_pick;
  logic [3:0] replay_pick;

  assign new_ready = valid & ~busy & ~replayed;
  assign replay_ready = valid & ~busy & replayed;

  for (genvar entry = 0; entry < 4; entry++) begin : g_pick
    logic [3:0] new_ahead;
    logic [3:0] replay_ahead;

    for (genvar other = 0; other < 4; other++) begin : g_other
      assign new_ahead[other] = new_ready[other] & older[other][entry];
      assign replay_ahead[other] = replay_ready[other] & older[other][entry];
    end

    assign new_pick[entry] = new_ready[entry] & ~(|new_ahead);
    assign replay_pick[entry] = replay_ready[entry] & ~(|replay_ahead);
  end

  assign new_valid = |new_ready;
  assign replay_valid = |replay_ready;

  always_comb begin
    new_index = 2'd0;
    replay_index = 2'd0;
    for (int entry = 0; entry < 4; entry++) begin
      if (new_pick[entry]) begin
        new_index = 2'(entry);
      end
      if (replay_pick[entry]) begin
        replay_index = 2'(entry);
      end
    end
  end

  // FILL ENTRIES
  logic [1:0] fill_entry_valid;
  logic [1:0] fill_busy;
  logic       fill_first;                  // entry 1 arrived before entry 0
  logic [1:0] fill_allocate;
  logic [1:0] fill_ready;

  assign fill_allocate[0] = take_fill & ~fill_entry_valid[0];
  assign fill_allocate[1] = take_fill & fill_entry_valid[0] & ~fill_entry_valid[1];
  assign fill_ready = fill_entry_valid & ~fill_busy;
  assign fill_valid = |fill_ready;
  assign fill_index = fill_ready[1] & (~fill_ready[0] | fill_first);

  for (genvar entry = 0; entry < 2; entry++) begin : g_fill
    logic issue_here;
    logic kill_here;
    logic outcome_here;

    assign issue_here = issue_fill & (issue_fill_index == 1'(entry));
    assign kill_here = kill_fill & (kill_fill_index == 1'(entry));
    assign outcome_here = outcome_fill & (outcome_fill_index == 1'(entry));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fill_entry_valid[entry] <= 1'b0;
        fill_busy[entry] <= 1'b0;
        fill_sticky[entry] <= 1'b0;
      end else if (fill_allocate[entry]) begin
        fill_entry_valid[entry] <= 1'b1;
        fill_busy[entry] <= 1'b0;
        fill_sticky[entry] <= |fill_match;
      end else begin
        if (issue_here) begin
          fill_busy[entry] <= 1'b1;
        end
        if (kill_here) begin
          fill_busy[entry] <= 1'b0;
        end
        if (outcome_here) begin
          if (outcome_replay) begin
            fill_busy[entry] <= 1'b0;
            fill_sticky[entry] <= fill_sticky[entry] | outcome_double;
          end else begin
            fill_entry_valid[entry] <= 1'b0;
            fill_busy[entry] <= 1'b0;
          end
        end
      end
    end

    // A free entry loads the bus in every cycle, through gates of eight
    // flops each, for the reasons the request entries do. Bits, LSB first:
    // domain, reserved, poison, tag, set, id, way and the line.
    localparam int FILL_BITS = 565;

    logic [FILL_BITS-1:0] entry_next;
    logic [FILL_BITS-1:0] entry_q;

    assign entry_next[0] = req_header[HDR_DOMAIN];
    assign entry_next[1] = req_header[HDR_RESERVED];
    assign entry_next[2] = req_header[HDR_POISON];
    assign entry_next[27:3] = req_header[HDR_TAG_MSB:HDR_TAG_LSB];
    assign entry_next[33:28] = req_header[HDR_SET_MSB:HDR_SET_LSB];
    assign entry_next[49:34] = req_header[HDR_ID_MSB:HDR_ID_LSB];
    assign entry_next[52:50] = req_header[HDR_WAY_MSB:HDR_WAY_LSB];
    assign entry_next[564:53] = req_data;

    llc_gated_register #(
      .WIDTH (FILL_BITS)
    ) u_entry (
      .clk     (clk),
      .enable  (~fill_entry_valid[entry]),
      .scan_en (scan_en),
      .d       (entry_next),
      .q       (entry_q)
    );

    logic [511:0] data;

    assign fill_domain[entry] = entry_q[0];
    assign fill_reserved[entry] = entry_q[1];
    assign fill_poison[entry] = entry_q[2];
    assign fill_tag[entry] = entry_q[27:3];
    assign fill_set[entry] = entry_q[33:28];
    assign fill_id[entry] = entry_q[49:34];
    assign fill_way[entry] = entry_q[52:50];
    assign data = entry_q[564:53];

    assign fill_data[entry] = data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_first <= 1'b0;
    end else if (fill_allocate[0]) begin
      fill_first <= fill_entry_valid[1];
    end else if (fill_allocate[1]) begin
      fill_first <= ~fill_entry_valid[0];
    end
  end

  // CREDITS
  // A dropped packet and a freed entry can meet in one cycle, so request
  // credits owed are counted and returned one per cycle. A drop and a FILL
  // that frees a waiting entry exclude each other, so the bus adds at most
  // one credit. That credit only selects between two counts formed before
  // the bus arrives.
  logic [2:0] owed;
  logic [2:0] owed_base;                   // owed plus an entry freed in L2
  logic [2:0] owed_base_returned;
  logic       bus_credit;

  assign owed_base = owed + 3'(|free);
  assign owed_base_returned = owed_base - 3'(owed_base != 3'd0);
  assign bus_credit = drop | (|fill_match);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= 3'd0;
      req_credit <= 1'b0;
      req_fill_credit <= 1'b0;
    end else begin
      owed <= bus_credit ? owed_base : owed_base_returned;
      req_credit <= bus_credit | (owed_base != 3'd0);
      req_fill_credit <= outcome_fill & ~outcome_replay;
    end
  end

endmodule
