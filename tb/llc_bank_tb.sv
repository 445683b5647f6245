// Self-checking testbench of one bank partition at its own ports.
module llc_bank_tb;
  import llc_pkg::*;

  // CLOCK AND RESET
  real period_ns;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  // REQUEST BUS AND CREDITS
  logic req_valid;
  logic [63:0] req_header;
  logic [511:0] req_data;
  logic [63:0] req_byte_en;
  logic req_credit;
  logic req_fill_credit;

  // RESPONSE PATH
  logic rsp_notice;
  logic rsp_grant;
  logic rsp_valid;
  logic [31:0] rsp_header;
  logic [511:0] rsp_data;

  // MEMORY-SIDE PATH
  logic mem_notice;
  logic mem_notice_pair;
  logic mem_grant;
  logic mem_valid;
  logic [63:0] mem_header;
  logic [511:0] mem_data;

  // CONFIGURATION
  logic [7:0] cfg_guide_0;
  logic [7:0] cfg_guide_1;
  logic cfg_stale;
  logic cfg_drain;
  logic cfg_idle;
  logic cfg_ready;
  logic [55:0] scan_out;

  llc_bank dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(56'b0),
    .scan_out(scan_out),
    .req_valid(req_valid),
    .req_header(req_header),
    .req_data(req_data),
    .req_byte_en(req_byte_en),
    .req_credit(req_credit),
    .req_fill_credit(req_fill_credit),
    .rsp_notice(rsp_notice),
    .rsp_grant(rsp_grant),
    .rsp_valid(rsp_valid),
    .rsp_header(rsp_header),
    .rsp_data(rsp_data),
    .mem_notice(mem_notice),
    .mem_notice_pair(mem_notice_pair),
    .mem_grant(mem_grant),
    .mem_valid(mem_valid),
    .mem_header(mem_header),
    .mem_data(mem_data),
    .cfg_guide_0(cfg_guide_0),
    .cfg_guide_1(cfg_guide_1),
    .cfg_stale(cfg_stale),
    .cfg_drain(cfg_drain),
    .cfg_idle(cfg_idle),
    .cfg_ready(cfg_ready),
    .cfg_inject(10'b0),
    .cfg_inject_arm(1'b0)
  );

  // TYPES
  typedef struct {
    logic [63:0] header;
    logic [511:0] data;
    logic [63:0] byte_en;
  } transfer_t;

  typedef struct {
    logic [31:0] header;
    logic [511:0] data;
    logic [511:0] data_mask;      // bits of rsp_data compared
    int line;                     // line freed by the response, or -1
  } response_t;

  typedef struct {
    logic [63:0] header;
    logic [63:0] header_mask;
    logic [511:0] data;
    logic [511:0] data_mask;
    bit pair;                     // a WRITE_PARTIAL, whose mask beat follows
    logic [63:0] byte_mask;
  } message_t;

  typedef struct {
    logic domain;
    logic [33:0] address;
  } line_t;

  // SIZES AND TIMING
  localparam int REQUEST_ENTRIES = 4;
  localparam int FILL_ENTRIES = 2;
  localparam int CLEAR_CYCLES = 70;     // rst_n rising to cfg_ready, at most
  localparam int LINES = 7;
  localparam int WATCHDOG_CYCLES = 3000;

  // HUB STATE
  bit engine_on = 1'b0;
  int cycle;
  int reset_left;
  int reset_rise_cycle;
  bit ready_seen;                 // cfg_ready seen in an earlier cycle since reset
  int request_free;
  int fill_free;
  int rsp_noticed;                // responses noticed and not yet granted
  bit mem_noticed [$];            // messages noticed and not yet granted, 1 for two beats
  bit mem_second_due;
  bit [1:0] rst_history;          // rst_n in the last two cycles, [0] the latest
  bit [1:0] rsp_grant_history;
  bit [1:0] mem_grant_history;
  int grant_kind [$];             // memory grants in flight: 0 single, 1 first, 2 second
  int grant_percent;
  int fill_delay;
  transfer_t request_queue [$];
  transfer_t fill_queue [$];
  int fill_due [$];               // cycle in which each queued FILL may go

  // CHECKING STATE
  response_t expected_responses [int];
  message_t expected_messages [$];
  message_t partial_open;         // first beat taken, mask beat next
  bit partial_pending;
  line_t lines [LINES];
  bit line_busy [LINES];
  logic [511:0] cached [LINES];   // line value held in the bank
  logic [511:0] image [logic [34:0]];
  int next_id;
  int responses_seen;
  int beats_seen;
  longint unsigned random_state;

  // FAILURE
  function automatic void fail(string message);
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    $error("%s", message);
    $finish;
  endfunction

  // PSEUDO-RANDOM NUMBERS
  function automatic longint unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_next() % 64'(limit));
  endfunction

  function automatic logic [511:0] random_line();
    logic [511:0] line;
    for (int w = 0; w < WORDS; w++)
      line[64*w +: 64] = random_next();
    return line;
  endfunction

  // HEADERS AND LINES
  function automatic logic [63:0] request_header(logic [2:0] opcode, int line, int id);
    logic [63:0] header;
    header = '0;
    header[HDR_OPCODE_LSB +: 3] = opcode;
    header[HDR_DOMAIN] = lines[line].domain;
    header[HDR_ADDR_MSB:HDR_ADDR_LSB] = lines[line].address;
    header[HDR_ID_MSB:HDR_ID_LSB] = 16'(id);
    return header;
  endfunction

  function automatic logic [34:0] line_key(logic domain, logic [33:0] address);
    return {domain, address};
  endfunction

  function automatic logic [511:0] memory_line(logic [34:0] key);
    logic [511:0] line;
    if (image.exists(key))
      return image[key];
    for (int w = 0; w < WORDS; w++)
      line[64*w +: 64] = {key[31:0] ^ 32'h3c3c_0000, 29'(key[34:6]), 3'(w)};
    return line;
  endfunction

  function automatic logic [511:0] byte_mask(logic [63:0] enables);
    logic [511:0] mask;
    for (int b = 0; b < 64; b++)
      mask[8*b +: 8] = {8{enables[b]}};
    return mask;
  endfunction

  function automatic logic [511:0] byte_merge(logic [511:0] old_line, logic [511:0] new_line,
                                              logic [63:0] enables);
    logic [511:0] mask;
    mask = byte_mask(enables);
    return (old_line & ~mask) | (new_line & mask);
  endfunction

  // Fields that the interface gives for each memory-side opcode. The epoch
  // of a READ is the hub's, and poison is given for a WRITEBACK only.
  function automatic logic [63:0] message_mask(logic [2:0] opcode);
    logic [63:0] mask;
    mask = '0;
    mask[HDR_ID_MSB:0] = '1;
    mask[63] = 1'b1;
    if (opcode == MEM_READ)
      mask[HDR_RESERVED:HDR_WAY_LSB] = '1;
    if (opcode == MEM_WRITEBACK)
      mask[HDR_POISON] = 1'b1;
    return mask;
  endfunction

  function automatic logic [63:0] message_header(logic [2:0] opcode, int line, int id, int way);
    logic [63:0] header;
    header = '0;
    header[HDR_OPCODE_LSB +: 3] = opcode;
    header[HDR_DOMAIN] = lines[line].domain;
    header[HDR_ADDR_MSB:HDR_ADDR_LSB] = lines[line].address;
    if (opcode == MEM_READ) begin
      header[HDR_ID_MSB:HDR_ID_LSB] = 16'(id);
      header[HDR_WAY_MSB:HDR_WAY_LSB] = 3'(way);
      header[HDR_RESERVED] = 1'b1;
    end
    return header;
  endfunction

  function automatic logic [31:0] response_header(logic [1:0] kind, int id);
    logic [31:0] header;
    header = '0;
    header[RSP_KIND_LSB +: 2] = kind;
    header[RSP_ID_MSB:RSP_ID_LSB] = 16'(id);
    return header;
  endfunction

  // CLOCK
  initial begin
    period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // CYCLE ENGINE
  // Outputs are sampled and inputs driven on the falling edge. A grant driven
  // in cycle t is registered by the bank at the end of t, so its item must
  // stand in the output register in cycle t+2 and in no cycle without such a
  // grant.
  always @(negedge clk)
    if (engine_on)
      run_cycle();

  task automatic run_cycle();
    cycle++;
    if (cycle > WATCHDOG_CYCLES)
      fail($sformatf("watchdog: run still going after %0d cycles", WATCHDOG_CYCLES));

    // Outputs are judged once two reset edges have passed.
    if (cycle > 2) begin
      check_output_registers();
      check_ready();
    end

    if (reset_left > 0) begin
      reset_left--;
      rst_n = 1'b0;
      hub_clear();
    end else begin
      if (!rst_n)
        reset_rise_cycle = cycle;
      rst_n = 1'b1;
      take_credits();
      take_response();
      take_beat();
      grant_response();
      grant_memory();
      send_transfer();
      ready_seen = ready_seen || cfg_ready;
    end

    rst_history = {rst_history[0], rst_n};
    rsp_grant_history = {rsp_grant_history[0], rsp_grant};
    mem_grant_history = {mem_grant_history[0], mem_grant};
  endtask

  // OUTPUT REGISTER CHECKS
  task automatic check_output_registers();
    bit rsp_expected;
    bit mem_expected;
    rsp_expected = rsp_grant_history[1] && rst_history[1] && rst_history[0];
    mem_expected = mem_grant_history[1] && rst_history[1] && rst_history[0];
    if (!rst_history[0] && (rsp_valid !== 1'b0 || mem_valid !== 1'b0))
      fail($sformatf("rsp_valid %b mem_valid %b after a reset edge", rsp_valid, mem_valid));
    if (rsp_valid !== rsp_expected)
      fail($sformatf("rsp_valid %b two cycles after rsp_grant %b", rsp_valid,
                     rsp_grant_history[1]));
    if (mem_valid !== mem_expected)
      fail($sformatf("mem_valid %b two cycles after mem_grant %b", mem_valid,
                     mem_grant_history[1]));
    if (rst_history[0] && mem_notice_pair && !mem_notice)
      fail("mem_notice_pair without mem_notice");
  endtask

  task automatic check_ready();
    if (!rst_history[0] && cfg_ready !== 1'b0)
      fail("cfg_ready high after a reset edge");
    if (rst_n && !ready_seen && cycle > reset_rise_cycle + CLEAR_CYCLES)
      fail($sformatf("cfg_ready still low %0d cycles after rst_n rose", CLEAR_CYCLES));
  endtask

  // RESET OF THE HUB SIDE
  task automatic hub_clear();
    req_valid = 1'b0;
    rsp_grant = 1'b0;
    mem_grant = 1'b0;
    ready_seen = 1'b0;
    request_free = REQUEST_ENTRIES;
    fill_free = FILL_ENTRIES;
    rsp_noticed = 0;
    mem_noticed.delete();
    mem_second_due = 1'b0;
    grant_kind.delete();
    request_queue.delete();
    fill_queue.delete();
    fill_due.delete();
    expected_responses.delete();
    expected_messages.delete();
    partial_pending = 1'b0;
    for (int line = 0; line < LINES; line++)
      line_busy[line] = 1'b0;
    cfg_guide_0 = GUIDE_0_RESET;
    cfg_guide_1 = GUIDE_1_RESET;
    cfg_stale = 1'b0;
    cfg_drain = 1'b0;
  endtask

  // CREDITS
  task automatic take_credits();
    if (req_credit) begin
      if (request_free == REQUEST_ENTRIES)
        fail("req_credit with every request entry free");
      request_free++;
    end
    if (req_fill_credit) begin
      if (fill_free == FILL_ENTRIES)
        fail("req_fill_credit with every fill entry free");
      fill_free++;
    end
  endtask

  // RESPONSES
  task automatic take_response();
    response_t expected;
    int id;
    if (!rsp_valid)
      return;
    responses_seen++;
    id = int'(rsp_header[RSP_ID_MSB:RSP_ID_LSB]);
    if (!expected_responses.exists(id))
      fail($sformatf("unexpected response %h", rsp_header));
    expected = expected_responses[id];
    if (rsp_header !== expected.header)
      fail($sformatf("response header %h, expected %h", rsp_header, expected.header));
    if ((rsp_data & expected.data_mask) !== (expected.data & expected.data_mask))
      fail($sformatf("response %0d data %h, expected %h", id, rsp_data, expected.data));
    if (expected.line >= 0)
      line_busy[expected.line] = 1'b0;
    expected_responses.delete(id);
  endtask

  // MEMORY-SIDE BEATS
  task automatic take_beat();
    message_t expected;
    int kind;
    logic [34:0] key;
    if (!mem_valid)
      return;
    beats_seen++;
    kind = grant_kind.pop_front();

    if (kind == 2) begin
      if (!partial_pending)
        fail("second beat with no WRITE_PARTIAL open");
      if (mem_header !== partial_open.byte_mask || mem_data !== '0)
        fail($sformatf("second beat %h, expected byte mask %h and zero data", mem_header,
                       partial_open.byte_mask));
      key = line_key(partial_open.header[HDR_DOMAIN],
                     partial_open.header[HDR_ADDR_MSB:HDR_ADDR_LSB]);
      image[key] = byte_merge(memory_line(key), partial_open.data, partial_open.byte_mask);
      partial_pending = 1'b0;
      return;
    end

    if (expected_messages.size() == 0)
      fail($sformatf("unexpected memory-side beat %h", mem_header));
    expected = expected_messages.pop_front();
    if ((mem_header & expected.header_mask) !== expected.header)
      fail($sformatf("memory-side header %h, expected %h under mask %h", mem_header,
                     expected.header, expected.header_mask));
    if ((mem_data & expected.data_mask) !== (expected.data & expected.data_mask))
      fail($sformatf("memory-side data of %h differs", mem_header));
    if (expected.pair != (kind == 1))
      fail($sformatf("message %h noticed with mem_notice_pair %0b", mem_header, kind == 1));

    key = line_key(mem_header[HDR_DOMAIN], mem_header[HDR_ADDR_MSB:HDR_ADDR_LSB]);
    case (mem_header[HDR_OPCODE_LSB +: 3])
      MEM_READ: answer_read();
      MEM_WRITEBACK: image[key] = mem_data;
      default: begin
        partial_open = expected;
        partial_pending = 1'b1;
      end
    endcase
  endtask

  // The memory side answers a READ with its line, echoing the header.
  task automatic answer_read();
    transfer_t fill;
    response_t response;
    int id;
    fill.header = mem_header;
    fill.header[HDR_OPCODE_LSB +: 3] = OP_FILL;
    fill.header[63:HDR_POISON] = '0;
    fill.data = memory_line(line_key(mem_header[HDR_DOMAIN],
                                     mem_header[HDR_ADDR_MSB:HDR_ADDR_LSB]));
    fill.byte_en = '0;
    fill_queue.push_back(fill);
    fill_due.push_back(cycle + fill_delay);
    for (int line = 0; line < LINES; line++)
      if (lines[line].domain == fill.header[HDR_DOMAIN]
          && lines[line].address == fill.header[HDR_ADDR_MSB:HDR_ADDR_LSB])
        cached[line] = fill.data;

    id = int'(mem_header[HDR_ID_MSB:HDR_ID_LSB]);
    response.header = response_header(RSP_DATA, id);
    response.data = fill.data;
    response.data_mask = '1;
    response.line = -1;
    expected_responses[id] = response;
  endtask

  // GRANTS
  // A grant in cycle t answers notices up to cycle t-1, as the hub's grant
  // leaves a register. The mask beat of a WRITE_PARTIAL is granted in the
  // cycle after its first beat.
  task automatic grant_response();
    rsp_grant = rsp_noticed > 0 && random_below(100) < grant_percent;
    if (rsp_grant)
      rsp_noticed--;
    if (rsp_notice)
      rsp_noticed++;
  endtask

  task automatic grant_memory();
    mem_grant = 1'b0;
    if (mem_second_due) begin
      mem_grant = 1'b1;
      mem_second_due = 1'b0;
      grant_kind.push_back(2);
    end else if (mem_noticed.size() > 0 && random_below(100) < grant_percent) begin
      mem_grant = 1'b1;
      mem_second_due = mem_noticed.pop_front();
      grant_kind.push_back(mem_second_due ? 1 : 0);
    end
    if (mem_notice)
      mem_noticed.push_back(mem_notice_pair);
  endtask

  // REQUEST BUS
  task automatic send_transfer();
    transfer_t transfer;
    req_valid = 1'b0;
    if (!ready_seen)
      return;
    if (fill_queue.size() > 0 && fill_free > 0 && cycle >= fill_due[0]) begin
      transfer = fill_queue.pop_front();
      void'(fill_due.pop_front());
      fill_free--;
    end else if (request_queue.size() > 0 && request_free > 0) begin
      transfer = request_queue.pop_front();
      request_free--;
    end else begin
      return;
    end
    req_valid = 1'b1;
    req_header = transfer.header;
    req_data = transfer.data;
    req_byte_en = transfer.byte_en;
  endtask

  // REQUESTS
  function automatic int take_id();
    next_id++;
    return next_id;
  endfunction

  function automatic void queue_request(logic [63:0] header, logic [511:0] data,
                                        logic [63:0] byte_en);
    transfer_t transfer;
    transfer.header = header;
    transfer.data = data;
    transfer.byte_en = byte_en;
    request_queue.push_back(transfer);
  endfunction

  function automatic void expect_response(int id, logic [1:0] kind, logic [511:0] data,
                                          logic [511:0] data_mask, int line);
    response_t response;
    response.header = response_header(kind, id);
    response.data = data;
    response.data_mask = data_mask;
    response.line = line;
    expected_responses[id] = response;
  endfunction

  function automatic void expect_message(logic [63:0] header, logic [511:0] data,
                                         logic [511:0] data_mask, logic [63:0] enables);
    message_t message;
    logic [2:0] opcode;
    opcode = header[HDR_OPCODE_LSB +: 3];
    message.header_mask = message_mask(opcode);
    message.header = header & message.header_mask;
    message.data = data;
    message.data_mask = data_mask;
    message.pair = opcode == MEM_WRITE_PARTIAL;
    message.byte_mask = enables;
    expected_messages.push_back(message);
  endfunction

  // The DATA of a READ that misses is expected when its FILL is made.
  function automatic void read_line(int line, int miss_way);
    int id;
    id = take_id();
    queue_request(request_header(OP_READ, line, id), '0, '0);
    if (miss_way < 0) begin
      line_busy[line] = 1'b1;
      expect_response(id, RSP_DATA, cached[line], '1, line);
    end else begin
      expect_message(message_header(MEM_READ, line, id, miss_way), '0, '0, '0);
    end
  endfunction

  function automatic void write_line(int line, logic [63:0] enables);
    int id;
    logic [511:0] data;
    id = take_id();
    data = random_line();
    line_busy[line] = 1'b1;
    queue_request(request_header(OP_WRITE, line, id), data, enables);
    expect_response(id, RSP_ACK, '0, '1, line);
    cached[line] = byte_merge(cached[line], data, enables);
  endfunction

  function automatic void write_partial_miss(int line, logic [63:0] enables);
    int id;
    logic [511:0] data;
    id = take_id();
    data = random_line();
    queue_request(request_header(OP_WRITE, line, id), data, enables);
    expect_response(id, RSP_ACK, '0, '1, -1);
    expect_message(message_header(MEM_WRITE_PARTIAL, line, 0, 0), data, byte_mask(enables),
                   enables);
  endfunction

  function automatic void read_counter(int line, int way, int count);
    int id;
    logic [63:0] header;
    id = take_id();
    header = request_header(OP_CFG_READ, line, id);
    header[HDR_WAY_MSB:HDR_WAY_LSB] = 3'(way);
    queue_request(header, '0, '0);
    expect_response(id, RSP_CFG_DATA, 512'(count), 512'hff, -1);
  endfunction

  // SEQUENCE HELPERS
  function automatic bit busy();
    return request_queue.size() > 0 || fill_queue.size() > 0 || expected_responses.size() > 0
           || expected_messages.size() > 0 || partial_pending || rsp_noticed > 0
           || mem_noticed.size() > 0 || grant_kind.size() > 0;
  endfunction

  // Every entry must have been returned once the bank is quiet.
  task automatic wait_quiet();
    do
      @(posedge clk);
    while (busy());
    repeat (12) @(posedge clk);
    if (busy())
      fail("output after the bank went quiet");
    if (request_free != REQUEST_ENTRIES || fill_free != FILL_ENTRIES)
      fail($sformatf("%0d request and %0d fill entries free when quiet", request_free,
                     fill_free));
    if (!cfg_idle)
      fail("cfg_idle low with no request in the bank");
  endtask

  task automatic reset_bank(int cycles);
    @(posedge clk);
    reset_left = cycles;
    repeat (cycles + 1) @(posedge clk);
    wait (ready_seen);
  endtask

  // A guide write as the hub makes it: drain, new guide, every flag cleared.
  task automatic change_guide(logic [7:0] guide_0, logic [7:0] guide_1);
    @(negedge clk);
    cfg_drain = 1'b1;
    wait_quiet();
    @(negedge clk);
    cfg_guide_0 = guide_0;
    cfg_guide_1 = guide_1;
    cfg_stale = 1'b1;
    @(negedge clk);
    cfg_stale = 1'b0;
    cfg_drain = 1'b0;
  endtask

  // Full WRITEs and READ hits on installed lines, one outstanding per line.
  task automatic run_hits(int count);
    int line;
    for (int n = 0; n < count; n++) begin
      do begin
        @(posedge clk);
        line = random_below(5);
      end while (line_busy[line] || request_queue.size() > 1);
      if (random_below(3) == 0)
        write_line(line, '1);
      else
        read_line(line, -1);
    end
  endtask

  // RUN
  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h2545_f491_4f6c_dd1d ^ 64'(seed) * 64'h9e37_79b9_7f4a_7c15;

    cycle = 0;
    reset_left = 10;
    reset_rise_cycle = 0;
    rst_history = '0;
    rsp_grant_history = '0;
    mem_grant_history = '0;
    req_header = '0;
    req_data = '0;
    req_byte_en = '0;
    next_id = 16'h0100 * seed;
    responses_seen = 0;
    beats_seen = 0;
    grant_percent = 100;
    fill_delay = 2;
    hub_clear();

    // LINES
    // Lines 0 and 1 are one address in both domains, and 2 and 3 share a set.
    lines[0] = '{domain: 1'b0, address: {25'h0_1234, 6'd5, 3'd0}};
    lines[1] = '{domain: 1'b1, address: {25'h0_1234, 6'd5, 3'd0}};
    lines[2] = '{domain: 1'b0, address: {25'h1_0f0f, 6'd17, 3'd0}};
    lines[3] = '{domain: 1'b0, address: {25'h0_7777, 6'd17, 3'd0}};
    lines[4] = '{domain: 1'b1, address: {25'h1_ffff, 6'd40, 3'd0}};
    lines[5] = '{domain: 1'b0, address: {25'h0_0abc, 6'd33, 3'd0}};
    lines[6] = '{domain: 1'b1, address: {25'h0_5555, 6'd63, 3'd0}};
    engine_on = 1'b1;
    wait (ready_seen);

    // MISSES, FILLS AND HITS
    read_line(0, 0);
    wait_quiet();
    read_line(0, -1);
    write_line(0, '1);
    wait_quiet();
    read_line(0, -1);
    read_line(1, 4);
    read_line(2, 0);
    wait_quiet();
    read_line(3, 1);
    read_line(4, 4);
    wait_quiet();
    read_counter(0, 0, 2);
    read_counter(3, 1, 1);
    wait_quiet();

    // BACK-TO-BACK TRAFFIC
    grant_percent = 40 + 20 * (seed % 2);
    run_hits(24);
    wait_quiet();
    grant_percent = 100;

    // PARTIAL WRITES
    write_partial_miss(5, 64'h00ff_0000_f0f0_0001);
    write_line(2, 64'hffff_0000_0000_ff00);
    wait_quiet();
    read_line(2, -1);
    write_partial_miss(5, 64'h8000_0000_0000_0000);
    wait_quiet();

    // GUIDE CHANGE
    // Way 0 leaves the guide of domain 0, so the next READ of line 0 cleans
    // set 5 and writes the dirty line back before its own READ.
    change_guide(8'h0E, GUIDE_1_RESET);
    expect_message(message_header(MEM_WRITEBACK, 0, 0, 0), cached[0], '1, '0);
    read_line(0, 1);
    wait_quiet();
    read_line(1, -1);
    wait_quiet();

    // RESET IN TRAFFIC
    // The reset falls as the first response is granted, or a cycle later with
    // that response in the output register.
    fill_delay = 6;
    read_line(0, -1);
    read_line(6, 4);
    read_line(1, -1);
    write_line(4, '1);
    wait (rsp_grant_history[0]);
    repeat (seed % 2) @(posedge clk);
    reset_bank(6);

    // FIRST ACCESS AFTER RESET
    read_line(0, 0);
    wait_quiet();
    read_counter(0, 0, 1);
    read_counter(3, 1, 0);
    read_line(3, 0);
    wait_quiet();

    $display("run done: %0d cycles, %0d responses, %0d memory-side beats", cycle,
             responses_seen, beats_seen);
    $display("BENCH PASS");
    $finish;
  end

endmodule
