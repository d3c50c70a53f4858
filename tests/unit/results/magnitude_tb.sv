// One magnitude every sixteen cycles from magnitude.hex (+vectors=DIR), each result compared
// in the cycle of its last iteration, eleven cycles after start, and again once it is held.
module magnitude_tb;
  import board_pkg::*;

  localparam int SUM_WIDTH = 35;
  localparam int RECORD_BITS = 2 * SUM_WIDTH + 1 + SUM_BITS;
  localparam int DEPTH = 4096;
  localparam int LATENCY = 11;
  localparam int PERIOD = 16;

  logic core_clock = 1'b1;
  always #5 core_clock = !core_clock;

  logic                        core_reset = 1'b1;
  logic                        start = 1'b0;
  logic signed [SUM_WIDTH-1:0] x_sum = '0, y_sum = '0;
  logic                        force_saturation = 1'b0;
  logic [SUM_BITS-1:0]         result;

  magnitude #(.SUM_WIDTH(SUM_WIDTH)) u_magnitude (
    .core_clock       (core_clock),
    .core_reset       (core_reset),
    .start            (start),
    .x_sum            (x_sum),
    .y_sum            (y_sum),
    .force_saturation (force_saturation),
    .result           (result),
    .done             ()
  );

  logic [RECORD_BITS-1:0] record [DEPTH];
  int count, errors, checked;
  string directory;

  initial begin
    int file;
    logic [SUM_BITS-1:0] expected;
    if (!$value$plusargs("vectors=%s", directory)) $fatal(1, "magnitude_tb: no +vectors=DIR");
    file = $fopen({directory, "/magnitude_count.txt"}, "r");
    if (file == 0) $fatal(1, "magnitude_tb: cannot open %s/magnitude_count.txt", directory);
    if ($fscanf(file, "%d", count) != 1 || count <= 0 || count > DEPTH) $fatal(1, "magnitude_tb: bad count");
    $fclose(file);
    $readmemh({directory, "/magnitude.hex"}, record, 0, count - 1);

    repeat (4) @(negedge core_clock);
    core_reset = 1'b0;
    for (int index = 0; index < count; index++) begin
      @(negedge core_clock);
      {expected, force_saturation, y_sum, x_sum} = record[index];
      start = 1'b1;
      @(negedge core_clock);
      start = 1'b0;
      x_sum = 'x;
      y_sum = 'x;
      repeat (LATENCY - 1) @(negedge core_clock);
      if (result !== expected) begin
        errors++;
        if (errors <= 10)
          $display("magnitude_tb: record %0d: result %0d, expected %0d", index, result, expected);
      end
      @(negedge core_clock);
      if (result !== expected) begin
        errors++;
        if (errors <= 10) $display("magnitude_tb: record %0d: held %0d, expected %0d", index, result, expected);
      end
      checked++;
      repeat (PERIOD - LATENCY - 2) @(negedge core_clock);
    end
    if (errors != 0 || checked == 0) $fatal(1, "magnitude_tb: FAIL with %0d errors in %0d records", errors, checked);
    $display("magnitude_tb: PASS, %0d records", checked);
    $finish;
  end

endmodule
