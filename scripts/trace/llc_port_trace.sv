// Runs the slice testbench and writes every port of the slice once a cycle.
module llc_port_trace;

  llc_slice_tb bench ();

  integer file;
  string name;

  initial begin
    if (!$value$plusargs("trace=%s", name))
      name = "ports.trace";
    file = $fopen(name, "w");
  end

  // Ports are written where the bench samples them, half a period after
  // the rising edge.
  always @(negedge bench.dut.clk)
    $fwrite(file, "%b %b %b %b %h %h %h %h %b %h %h %h %b %b %b %b %h %h %b %b %h %h %b %b\n",
            bench.dut.rst_n, bench.dut.test_mode, bench.dut.scan_en,
            bench.dut.scan_clk, bench.dut.scan_in, bench.dut.scan_out,
            bench.dut.scan_bank_in, bench.dut.scan_bank_out,
            bench.dut.req_valid, bench.dut.req_header, bench.dut.req_data,
            bench.dut.req_byte_en, bench.dut.req_credit, bench.dut.req_fill_credit,
            bench.dut.req_active, bench.dut.rsp_valid, bench.dut.rsp_header,
            bench.dut.rsp_data, bench.dut.rsp_credit, bench.dut.mem_valid,
            bench.dut.mem_header, bench.dut.mem_data, bench.dut.mem_ready,
            bench.dut.mem_active);

  final
    $fclose(file);

endmodule
