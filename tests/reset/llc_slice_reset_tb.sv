// Four-state check that no control output of the slice is unknown after reset.
`timescale 1ps/1ps

module llc_slice_reset_tb;

  localparam int HALF_PERIOD_PS = 588;
  localparam int RESET_EDGES = 8;          // rst_n held low for this many clk edges
  localparam int ACTIVE_FALL_EDGES = 3;    // ports inactive within 3 edges of rst_n falling
  localparam int ACTIVE_TIMEOUT = 200;
  localparam int TRAFFIC_EDGES = 60;       // checked edges after the ports rise
  localparam int SHORT_TRAFFIC_EDGES = 12;
  localparam int LAST_TRAFFIC_EDGES = 45;
  localparam int FILL_DELAY = 15;
  localparam int RESPONSE_CREDITS = 15;
  localparam int CONTROLS = 6;
  localparam int REQUESTS = 12;

  // PORTS
  logic clk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [35:0] scan_in = '0;
  logic [35:0] scan_out;
  logic [447:0] scan_bank_in = '0;
  logic [447:0] scan_bank_out;
  logic req_valid = 1'b0;
  logic [63:0] req_header = '0;
  logic [511:0] req_data = '0;
  logic [63:0] req_byte_en = '0;
  logic req_credit;
  logic req_fill_credit;
  logic req_active;
  logic rsp_valid;
  logic [31:0] rsp_header;
  logic [511:0] rsp_data;
  logic rsp_credit = 1'b0;
  logic mem_valid;
  logic [63:0] mem_header;
  logic [511:0] mem_data;
  logic mem_ready = 1'b1;
  logic mem_active;

  llc_slice dut (
    .clk             (clk),
    .scan_clk        (scan_clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .scan_bank_in    (scan_bank_in),
    .scan_bank_out   (scan_bank_out),
    .req_valid       (req_valid),
    .req_header      (req_header),
    .req_data        (req_data),
    .req_byte_en     (req_byte_en),
    .req_credit      (req_credit),
    .req_fill_credit (req_fill_credit),
    .req_active      (req_active),
    .rsp_valid       (rsp_valid),
    .rsp_header      (rsp_header),
    .rsp_data        (rsp_data),
    .rsp_credit      (rsp_credit),
    .mem_valid       (mem_valid),
    .mem_header      (mem_header),
    .mem_data        (mem_data),
    .mem_ready       (mem_ready),
    .mem_active      (mem_active)
  );

  always #HALF_PERIOD_PS clk = ~clk;

  int edge_count = 0;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  // REQUEST LIST
  // Each request waits for the response of an earlier one where both touch
  // one line, since the requester keeps one request per line and domain.
  logic [63:0] request_header [REQUESTS];
  logic [511:0] request_data [REQUESTS];
  logic [63:0] request_byte_en [REQUESTS];
  int request_after [REQUESTS];

  function automatic logic [63:0] header(input int opcode, input int domain, input int bank,
                                         input int set, input int tag, input int id);
    logic [63:0] value;
    value = '0;
    value[2:0] = opcode;
    value[3] = domain;
    value[6:4] = bank;
    value[12:7] = set;
    value[37:13] = tag;
    value[53:38] = id;
    return value;
  endfunction

  task automatic add_request(input int index, input logic [63:0] value,
                             input logic [511:0] data, input logic [63:0] byte_en,
                             input int after_id);
    request_header[index] = value;
    request_data[index] = data;
    request_byte_en[index] = byte_en;
    request_after[index] = after_id;
  endtask

  initial begin
    add_request(0, header(0, 0, 0, 1, 'h100, 1), '0, '0, 0);
    add_request(1, header(1, 1, 2, 3, 'h200, 2), {8{64'h0123_4567_89ab_cdef}}, '1, 0);
    add_request(2, header(0, 1, 2, 3, 'h200, 3), '0, '0, 2);
    add_request(3, header(0, 0, 2, 3, 'h200, 4), '0, '0, 2);
    add_request(4, header(1, 0, 5, 9, 'h33, 5), {8{64'hfedc_ba98_7654_3210}}, 64'hff, 0);
    add_request(5, header(3, 0, 0, 0, 0, 6), 512'h3f, '0, 0);
    add_request(6, header(4, 1, 2, 3, 0, 7) | (64'd4 << 54), '0, '0, 2);
    add_request(7, header(0, 0, 1, 2, 'h5, 8), '0, '0, 0);
    add_request(8, header(0, 1, 3, 4, 'h6, 9), '0, '0, 0);
    add_request(9, header(1, 0, 4, 5, 'h7, 10), {8{64'h5555_aaaa_5555_aaaa}}, '1, 0);
    add_request(10, header(0, 0, 6, 6, 'h8, 11), '0, '0, 0);
    add_request(11, header(0, 1, 7, 7, 'h9, 12), '0, '0, 0);
  end

  // CONTROL OUTPUTS
  logic [CONTROLS-1:0] control;
  string control_name [CONTROLS] = '{"req_credit", "req_fill_credit", "req_active",
                                     "rsp_valid", "mem_valid", "mem_active"};
  int first_unknown [CONTROLS];
  int unknown_cycles [CONTROLS];

  assign control = {mem_active, mem_valid, rsp_valid, req_active, req_fill_credit, req_credit};

  // VALID-QUALIFIED FIELDS
  // The epoch of a memory READ is left out, since its value after power-up
  // is arbitrary by specification and stays unknown under +epoch_unknown.
  localparam int FIELDS = 3;
  string field_name [FIELDS] = '{"rsp_header", "mem_header", "mem_header, mask beat"};
  string field_port [FIELDS] = '{"rsp_header", "mem_header", "mem_header"};
  int field_first [FIELDS];
  int field_cycles [FIELDS];
  int field_bit [FIELDS];

  // BENCH STATE
  bit checking = 1'b0;
  bit active_seen = 1'b0;
  int request_credits = 0;
  int fill_credits = 0;
  int response_credits_given = 0;
  int next_request = 0;
  int list_done_edge = -1;
  int first_request_edge = -1;
  int rise_edge = -1;
  bit mask_beat_next = 1'b0;
  bit id_seen [64];                  // by response id
  logic [63:0] fill_queue [$];
  int fills_sent = 0;
  int responses = 0;
  int memory_beats = 0;
  string phase = "reset";

  function automatic int first_unknown_bit(input logic [63:0] value);
    for (int index = 0; index < 64; index++)
      if ($isunknown(value[index]))
        return index;
    return -1;
  endfunction

  task automatic note_unknowns();
    logic [63:0] header_known;
    int field;
    for (int index = 0; index < CONTROLS; index++) begin
      if ($isunknown(control[index])) begin
        if (unknown_cycles[index] == 0) begin
          first_unknown[index] = edge_count;
          $display("UNKNOWN %s = %b after edge %0d (%s)", control_name[index], control[index],
                   edge_count, phase);
        end
        unknown_cycles[index]++;
      end
    end

    if (rsp_valid === 1'b1 && $isunknown(rsp_header)) begin
      if (field_cycles[0] == 0) begin
        field_first[0] = edge_count;
        field_bit[0] = first_unknown_bit(rsp_header);
        $display("UNKNOWN rsp_header = %h with rsp_valid after edge %0d", rsp_header, edge_count);
      end
      field_cycles[0]++;
    end

    header_known = mem_header;
    if (!mask_beat_next && mem_header[2:0] === 3'd0)
      header_known[61:58] = '0;
    if (mem_valid === 1'b1 && $isunknown(header_known)) begin
      field = mask_beat_next ? 2 : 1;
      if (field_cycles[field] == 0) begin
        field_first[field] = edge_count;
        field_bit[field] = first_unknown_bit(header_known);
        $display("UNKNOWN mem_header = %h with mem_valid after edge %0d", mem_header, edge_count);
      end
      field_cycles[field]++;
    end
  endtask

  // PORT MONITOR
  // Outputs are read at the falling edge, when the logic behind them has
  // settled, and the next inputs are driven there for the coming rising edge.
  task automatic watch_ports();
    if (!active_seen && req_active === 1'b1) begin
      active_seen = 1'b1;
      rise_edge = edge_count;
      $display("req_active high after edge %0d", edge_count);
    end
    if (req_active !== 1'b1) begin
      request_credits = 0;
      fill_credits = 0;
      response_credits_given = 0;
      mask_beat_next = 1'b0;
      fill_queue.delete();
      return;
    end

    if (req_credit === 1'b1)
      request_credits++;
    if (req_fill_credit === 1'b1)
      fill_credits++;

    if (rsp_valid === 1'b1) begin
      responses++;
      if (rsp_header[17:2] < 64)
        id_seen[rsp_header[7:2]] = 1'b1;
      $display("response kind %0d id %0d flags %b after edge %0d", rsp_header[1:0],
               rsp_header[17:2], rsp_header[19:18], edge_count);
    end

    if (mem_valid === 1'b1 && mem_ready === 1'b1 && mem_active === 1'b1) begin
      memory_beats++;
      if (mask_beat_next) begin
        mask_beat_next = 1'b0;
      end else begin
        $display("memory beat opcode %0d id %0d epoch %b after edge %0d", mem_header[2:0],
                 mem_header[53:38], mem_header[61:58], edge_count);
        if (mem_header[2:0] === 3'd2)
          mask_beat_next = 1'b1;
        if (mem_header[2:0] === 3'd0)
          fill_queue.push_back(mem_header);
      end
    end
  endtask

  task automatic drive_inputs();
    logic [63:0] fill_header;
    req_valid = 1'b0;
    req_header = '0;
    req_data = '0;
    req_byte_en = '0;
    rsp_credit = 1'b0;
    if (req_active !== 1'b1 || !rst_n)
      return;

    if (response_credits_given < RESPONSE_CREDITS || rsp_valid === 1'b1) begin
      rsp_credit = 1'b1;
      response_credits_given++;
    end

    // Fills wait until the list is sent and has settled, and each echoes
    // its READ. Under +epoch_unknown the READ's epoch is unknown, so its
    // unknown bits are sent as 0 and the FILL's epoch compare is unknown.
    // Holding the fills back keeps that compare from hiding anything that
    // the other requests would show.
    if (fill_credits > 0 && fill_queue.size() > 0 && list_done_edge >= 0
        && edge_count >= list_done_edge + FILL_DELAY) begin
      fill_header = fill_queue.pop_front();
      fill_header[2:0] = 3'd2;
      for (int bit_index = 58; bit_index <= 61; bit_index++)
        if ($isunknown(fill_header[bit_index]))
          fill_header[bit_index] = 1'b0;
      req_valid = 1'b1;
      req_header = fill_header;
      req_data = {16{fill_header[31:0]}};
      fill_credits--;
      fills_sent++;
      $display("FILL id %0d sent for edge %0d", fill_header[53:38], edge_count + 1);
      return;
    end

    if (request_credits > 0 && next_request < REQUESTS
        && (request_after[next_request] == 0 || id_seen[request_after[next_request]])) begin
      req_valid = 1'b1;
      req_header = request_header[next_request];
      req_data = request_data[next_request];
      req_byte_en = request_byte_en[next_request];
      request_credits--;
      if (first_request_edge < 0)
        first_request_edge = edge_count + 1;
      $display("request opcode %0d id %0d sent for edge %0d", req_header[2:0], req_header[53:38],
               edge_count + 1);
      next_request++;
      if (next_request == REQUESTS)
        list_done_edge = edge_count;
    end
  endtask

  always @(negedge clk) begin
    if (checking)
      note_unknowns();
    watch_ports();
    drive_inputs();
  end

  // TRACE DUMP
  // A second run dumps every net up to the cycle after the first unknown,
  // for the trace back to its source.
  int dump_until;
  string dump_file;

  initial begin
    if ($value$plusargs("dump_until=%d", dump_until)) begin
      if (!$value$plusargs("dump_file=%s", dump_file))
        dump_file = "reset_trace.vcd";
      $dumpfile(dump_file);
      $dumpvars(0, dut);
      wait (edge_count == dump_until + 2);
      $display("dump ends after edge %0d", edge_count);
      $finish;
    end
  end

  // SEQUENCE
  int failures = 0;

  task automatic restart_list();
    next_request = 0;
    list_done_edge = -1;
    for (int id = 0; id < 64; id++)
      id_seen[id] = 1'b0;
  endtask

  task automatic wait_edges(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic reset_and_run(input string name, input int traffic_edges);
    int fall_edge;
    int waited;

    phase = {name, " reset"};
    if (rst_n) begin
      @(negedge clk);
      rst_n = 1'b0;
    end
    fall_edge = edge_count;
    restart_list();
    wait_edges(ACTIVE_FALL_EDGES);
    checking = 1'b1;
    wait_edges(RESET_EDGES - ACTIVE_FALL_EDGES);
    // The reset epoch is kept through reset by specification, so it powers
    // up to some value that no reset changes. A four-state model holds it
    // unknown for good, so at the end of the power-up reset, with the
    // synchronized reset low, it is given one value, as the silicon has
    // one. Every other register starts unknown. +epoch_unknown skips this.
    if (name == "power-up" && !$test$plusargs("epoch_unknown")) begin
      dut.\u_reset_control.epoch  = 4'd9;
    end
    rst_n = 1'b1;
    $display("%s: rst_n low for edges %0d to %0d", name, fall_edge + 1, edge_count);

    phase = {name, " release"};
    active_seen = 1'b0;
    first_request_edge = -1;
    waited = 0;
    while (!active_seen && waited < ACTIVE_TIMEOUT) begin
      wait_edges(1);
      waited++;
    end
    if (!active_seen) begin
      $display("FAIL req_active did not rise within %0d edges of rst_n rising", ACTIVE_TIMEOUT);
      failures++;
    end

    phase = {name, " traffic"};
    wait_edges(traffic_edges);
    $display("%s: first request at edge %0d, %0d edges after req_active rose", name,
             first_request_edge, first_request_edge - rise_edge);
  endtask


  initial begin
    for (int index = 0; index < CONTROLS; index++) begin
      first_unknown[index] = -1;
      unknown_cycles[index] = 0;
    end
    for (int index = 0; index < FIELDS; index++) begin
      field_first[index] = -1;
      field_cycles[index] = 0;
    end

    // Power-up: rst_n is low from time zero, so the reset pipeline fills
    // from unknown and the first check waits for the ports to be inactive.
    reset_and_run("power-up", TRAFFIC_EDGES);

    // The third reset comes while the second one's first requests are in
    // the banks and on the memory side.
    reset_and_run("second", SHORT_TRAFFIC_EDGES);
    reset_and_run("mid-traffic", LAST_TRAFFIC_EDGES);

    // SUMMARY
    $display("requests %0d in the last phase, fills %0d, responses %0d, memory beats %0d, edges %0d",
             next_request, fills_sent, responses, memory_beats, edge_count);
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_cycles[index] == 0) begin
        $display("CONTROL %-16s PASS", control_name[index]);
      end else begin
        $display("CONTROL %-16s FAIL unknown in %0d cycles, first after edge %0d",
                 control_name[index], unknown_cycles[index], first_unknown[index]);
        $display("UNKNOWN_AT %s %0d 0", control_name[index], first_unknown[index]);
        failures++;
      end
    end
    for (int index = 0; index < FIELDS; index++) begin
      if (field_cycles[index] == 0) begin
        $display("FIELD %-24s PASS", field_name[index]);
      end else begin
        $display("FIELD %-24s FAIL unknown in %0d valid cycles, first after edge %0d",
                 field_name[index], field_cycles[index], field_first[index]);
        $display("UNKNOWN_AT %s %0d %0d", field_port[index], field_first[index], field_bit[index]);
        failures++;
      end
    end
    if (failures == 0)
      $display("RESET SIM PASS");
    else
      $display("RESET SIM FAIL %0d", failures);
    $finish;
  end

endmodule
