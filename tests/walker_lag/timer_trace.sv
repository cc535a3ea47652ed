// Timer-slot trace of the walker's catch-ups, bound into the engine's top.
module walker_timer_trace #(
  parameter int NUM_BANKS = 8
) (
  input logic        timer_slot,
  input logic        timer_admit,
  input logic        timer_valid,
  input logic [2:0]  timer_kind,
  input logic [10:0] timer_conn,
  input logic [2:0]  ex_kind,
  input logic [10:0] ex_conn,
  input logic [4:0]  start_count,
  input logic [13:0] walker,
  input logic [13:0] lag
);
  int trace_file = 0;
  int marks_written = 0;

  // BANKS AND FILE
  initial begin
    string path;
    if (`TRACE_BENCH.BANKS != NUM_BANKS)
      `TRACE_BENCH.fail($sformatf("the bench is built for %0d banks and the engine has %0d", `TRACE_BENCH.BANKS, NUM_BANKS));
    if ($value$plusargs("timer_trace=%s", path)) begin
      trace_file = $fopen(path, "w");
      if (trace_file == 0) `TRACE_BENCH.fail($sformatf("cannot open the timer trace %s", path));
    end
  end

  // SLOT LINES
  // Kinds are the intake's codes. A bubble also names the step in EX that it met.
  function automatic string step_text(bit [2:0] kind, bit [10:0] conn);
    string kinds[6] = '{"SEND", "ACK", "POP", "FILE", "DEBUG", "HEAD"};
    string kind_name = (kind < 6) ? kinds[kind] : "?";
    if (kind == 3'd5) return $sformatf("%-5s bucket %0d", kind_name, walker);
    return $sformatf("%-5s conn %4d bank %0d pos %4d", kind_name, conn, conn % NUM_BANKS,
                     `TRACE_BENCH.trace_position[conn]);
  endfunction

  function automatic void write_marks();
    while (trace_file != 0 && marks_written < `TRACE_BENCH.trace_marks.size()) begin
      $fdisplay(trace_file, "# %s", `TRACE_BENCH.trace_marks[marks_written]);
      marks_written++;
    end
  endfunction

  // The bench samples a quarter cycle after the falling edge, once its
  // inputs to the engine have settled, and the trace reads at the same point.
  always @(`TRACE_BENCH.sample) begin
    string slot_text;
    string met;
    write_marks();
    if (`TRACE_BENCH.trace_on && trace_file != 0 && timer_slot === 1'b1) begin
      met = "";
      if (timer_admit) begin
        slot_text = step_text(timer_kind, timer_conn);
      end else if (timer_valid) begin
        slot_text = {"bubble ", step_text(timer_kind, timer_conn)};
        met = {"  met ", step_text(ex_kind, ex_conn)};
      end else begin
        slot_text = "idle";
      end
      $fdisplay(trace_file, "%9d  %-38s queue %2d lag %2d%s", `TRACE_BENCH.cycle, slot_text, start_count, lag, met);
    end
  end

  final write_marks();
endmodule
