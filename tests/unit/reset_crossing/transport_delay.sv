// Transport delay of one wire

module transport_delay (
  input  logic source,
  output logic delayed,
  input  real  delay
);

  realtime due_times [$];
  logic    due_values [$];
  event    changed;

  initial begin
    delayed = 1'b0;
  end

  // Queue each change of the source
  // A queue keeps every change, even one that follows the last by less than the delay. An
  // intra-assignment delay in an always block would drop it in Verilator, whose process waits
  // out the delay and misses the next change.
  always @(source) begin
    due_times.push_back($realtime + delay);
    due_values.push_back(source);
    -> changed;
  end

  // Apply each change when it falls due
  initial begin
    forever begin
      if (due_times.size() == 0) begin
        @(changed);
      end
      #(due_times[0] - $realtime);
      delayed = due_values.pop_front();
      void'(due_times.pop_front());
    end
  end

endmodule
