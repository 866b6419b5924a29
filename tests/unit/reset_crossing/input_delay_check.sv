// Synchroniser input delay check

module input_delay_check #(
  parameter string NAME = "input"
) (
  input  logic launch_clock,
  input  logic capture_clock,
  input  logic source,
  input  logic captured,
  input  real  delay
);

  localparam int HISTORY = 16;

  realtime change_times [$];
  logic    change_values [$];
  realtime last_launch_edge = -1.0;
  realtime edge_time = -1.0;
  logic    expected;
  int      errors = 0;
  int      captures = 0;

  // Start from the reset value
  initial begin
    change_times.push_back(0.0);
    change_values.push_back(1'b0);
  end

  // Track launching edges
  always @(posedge launch_clock) begin
    last_launch_edge = $realtime;
  end

  // Record each change of the source
  // Time 0 only sets the initial value. A source that changes away from its own clock edge has
  // taken the forced value, so the force has reached the driving net and not the input alone.
  always @(source) begin
    if ($realtime > 0.0 && $realtime != last_launch_edge) begin
      report($sformatf("%s source changed to %b away from its clock edge", NAME, source));
    end
    change_times.push_back($realtime);
    change_values.push_back(source);
    if (change_times.size() > HISTORY) begin
      void'(change_times.pop_front());
      void'(change_values.pop_front());
    end
  end

  // Predict the capture at each capturing edge
  always @(posedge capture_clock) begin
    expected = change_values[0];
    foreach (change_times[k]) begin
      if (change_times[k] <= $realtime - delay) begin
        expected = change_values[k];
      end
    end
    edge_time = $realtime;
  end

  // Compare the first stage with it at the next falling edge
  always @(negedge capture_clock) begin
    if (edge_time >= 0.0) begin
      captures++;
      if (captured !== expected) begin
        report($sformatf("%s captured %b at %0.3f ns, where the source %0.1f ps earlier was %b", NAME,
                         captured, edge_time, delay * 1000.0, expected));
      end
    end
  end

  // Report a mismatch
  function automatic void report(input string message);
    errors++;
    if (errors <= 5) begin
      $display("DELAY CHECK FAIL [%0.3f ns] %s", $realtime, message);
    end
  endfunction

endmodule
