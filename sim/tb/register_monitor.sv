`timescale 1ps/1ps

module register_monitor (
  input logic        eth_clock,
  input logic        listening,
  input logic [4:0]  domain_reset,
  input logic        connected,
  input logic        bus_request,
  input logic        bus_write,
  input logic [15:0] bus_address,
  input logic [31:0] bus_write_data,
  input logic        bus_done,
  input logic [2:0]  bus_status,
  input logic [31:0] bus_read_data
);
  string log_file;
  int    handle = 0;

  initial
    if ($value$plusargs("monitor_log=%s", log_file)) begin
      handle = $fopen(log_file, "w");
      if (handle == 0) $fatal(1, "cannot write %s", log_file);
      $fdisplay(handle, "bus %s", connected ? "connected" : "absent");
    end

  for (genvar d = 0; d < 5; d++) begin : watch
    always @(posedge domain_reset[d]) if (handle != 0) $fdisplay(handle, "reset %0d rise %0t", d, $time);
    always @(negedge domain_reset[d]) if (handle != 0) $fdisplay(handle, "reset %0d fall %0t", d, $time);
  end

  always @(posedge eth_clock)
    if (handle != 0 && connected && listening) begin
      if (bus_request) $fdisplay(handle, "request %0t %0d %04x %08x", $time, bus_write, bus_address, bus_write_data);
      if (bus_done) $fdisplay(handle, "answer %0t %0d %08x", $time, bus_status, bus_read_data);
    end

  final if (handle != 0) $fclose(handle);
endmodule
