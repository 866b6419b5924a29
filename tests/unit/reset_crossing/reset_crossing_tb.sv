// Reset crossing unit test

module reset_crossing_tb;

  // Set the clocks
  // The fabric clock starts 123.456 ps late. Its rising edges then come 6 fs after a multiple of
  // 100 fs and the core clock's 50 fs after, so with delays in whole tenths of a ps no delayed
  // input, reset edge or bus drive lands exactly on an edge of the other clock, where the result
  // would rest on event order.
  localparam realtime CORE_PERIOD = 0.8889;
  localparam realtime FABRIC_PERIOD = 1.3333;
  localparam realtime FABRIC_PHASE = 0.123456;

  // Set the reset and the sweep
  // The offsets run from 6 core periods before the write's address phase, where the release
  // can come before the address phase, to 15 ns after it, past the end of the slowest write.
  localparam int CORE_RESET_EDGES = 5;
  localparam int OFFSETS = 522;
  localparam realtime FIRST_OFFSET = -6.0 * CORE_PERIOD;
  localparam realtime OFFSET_STEP = 0.039;
  localparam int PROGRESS_STEP = 58;

  // Step the phase between the clocks
  // Three core periods nearly equal two fabric periods, so the clocks would keep almost the
  // same phase through a sweep. One low phase of the fabric clock is stretched by 549.4 ps,
  // about 0.618 core periods, before each offset, so that the offsets spread over all phases.
  localparam realtime FABRIC_SHIFT = 0.5494;

  // Bound the retries and each offset
  localparam realtime RETRY_LIMIT = 40.0 * FABRIC_PERIOD;
  localparam realtime OFFSET_LIMIT = 400.0;

  // Name the register
  localparam logic [11:0] ADDRESS_SCRATCH = 12'h028;
  localparam logic [9:0] INDEX_SCRATCH = 10'd10;

  // Connect the blocks as the top does
  logic        core_clk = 1'b0;
  logic        fabric_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ahb_hresetn = 1'b0;
  logic        core_reset_n;
  logic        core_reset_fabric_n;
  logic        fabric_reset;
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [2:0]  ahb_hburst;
  logic [3:0]  ahb_hprot;
  logic        ahb_hmastlock;
  logic        ahb_hready;
  logic [31:0] ahb_hwdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        bus_request;
  logic [9:0]  bus_request_address;
  logic        bus_request_write;
  logic [31:0] bus_request_write_data;
  logic        bus_acknowledge;
  logic [31:0] bus_acknowledge_read_data;
  logic        access_valid;
  logic        access_write;
  logic [9:0]  access_address;
  logic [31:0] access_write_data;
  logic [31:0] access_read_data;

  // Hold the delays in ns
  real core_state_delay;
  real request_delay;
  real acknowledge_delay;

  // Hold the next stretch of the fabric clock
  realtime fabric_shift = 0.0;

  // Keep the results
  int wrong_reads = 0;
  int late_writes = 0;
  int late_errors = 0;
  int first_wrong_index = -1;
  realtime first_wrong_offset = 0.0;
  int offsets_done = 0;
  realtime offset_start = 0.0;

  // Keep the events of one offset
  realtime scratch_write_time;
  int scratch_writes;
  realtime error_start_time;
  realtime address_phase_time;

  // Run the two clocks
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #(FABRIC_PHASE);
    forever begin
      #(FABRIC_PERIOD / 2.0);
      fabric_clk = ~fabric_clk;
      if (!fabric_clk && fabric_shift > 0.0) begin
        #(fabric_shift);
        fabric_shift = 0.0;
      end
    end
  end

  // Synchronise the resets
  grid_memory_reset reset_block (
    .core_clk(core_clk),
    .fabric_clk(fabric_clk),
    .core_rst_n(core_rst_n),
    .ahb_hresetn(ahb_hresetn),
    .core_reset_n(core_reset_n),
    .core_reset_fabric_n(core_reset_fabric_n),
    .fabric_reset(fabric_reset)
  );

  // Answer the AHB-Lite bus
  grid_memory_ahb_slave ahb_slave (
    .fabric_clk(fabric_clk),
    .fabric_reset(fabric_reset),
    .core_reset_fabric_n(core_reset_fabric_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hready(ahb_hready),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .request(bus_request),
    .request_address(bus_request_address),
    .request_write(bus_request_write),
    .request_write_data(bus_request_write_data),
    .acknowledge(bus_acknowledge),
    .acknowledge_read_data(bus_acknowledge_read_data)
  );

  // Cross register accesses into the core clock
  grid_memory_ahb_crossing ahb_crossing (
    .core_clk(core_clk),
    .core_reset_n(core_reset_n),
    .request(bus_request),
    .request_address(bus_request_address),
    .request_write(bus_request_write),
    .request_write_data(bus_request_write_data),
    .acknowledge(bus_acknowledge),
    .acknowledge_read_data(bus_acknowledge_read_data),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_read_data(access_read_data)
  );

  // Hold the configuration registers with the core idle
  grid_memory_registers registers (
    .core_clk(core_clk),
    .core_reset_n(core_reset_n),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_read_data(access_read_data),
    .config_command_valid(),
    .config_command(),
    .config_halo_enable(),
    .config_pre_sweeps(),
    .config_post_sweeps(),
    .config_coarse_sweeps(),
    .config_count(),
    .report_busy(1'b0),
    .report_sweep_cycles(16'd0),
    .report_residual_sum(80'd0),
    .report_vcycles(8'd0),
    .report_saturation(2'b00),
    .tile_collision(4'd0),
    .tile_update_saturation(4'd0),
    .tile_residual_saturation(4'd0),
    .contention(1'b0),
    .latency(80'd0)
  );

  // Drive the bus
  ahb_master ahb (
    .clock(fabric_clk),
    .reset_n(ahb_hresetn),
    .hsel(ahb_hsel),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hsize(ahb_hsize),
    .hburst(ahb_hburst),
    .hprot(ahb_hprot),
    .hmastlock(ahb_hmastlock),
    .hready(ahb_hready),
    .hwdata(ahb_hwdata),
    .hreadyout(ahb_hreadyout),
    .hresp(ahb_hresp),
    .hrdata(ahb_hrdata)
  );

  // Delay the three synchroniser inputs
  // Each delayed copy is forced onto the synchroniser instance's data_in, so the driving net
  // keeps its own timing at every other load. The force is applied again at each change, as the
  // simulator does not always follow a forced expression whose value changes later.
  logic core_state_delayed;
  logic request_delayed;
  logic acknowledge_delayed;

  transport_delay core_state_wire (
    .source(core_reset_n),
    .delayed(core_state_delayed),
    .delay(core_state_delay)
  );

  transport_delay request_wire (
    .source(bus_request),
    .delayed(request_delayed),
    .delay(request_delay)
  );

  transport_delay acknowledge_wire (
    .source(bus_acknowledge),
    .delayed(acknowledge_delayed),
    .delay(acknowledge_delay)
  );

  // Start the forced inputs at their reset value
  initial begin
    force reset_block.core_state_synchronizer.data_in = 1'b0;
    force ahb_crossing.request_synchronizer.data_in = 1'b0;
    force ahb_slave.acknowledge_synchronizer.data_in = 1'b0;
  end

  // Carry each delayed copy onto its synchroniser
  always @(core_state_delayed) begin
    force reset_block.core_state_synchronizer.data_in = core_state_delayed;
  end

  always @(request_delayed) begin
    force ahb_crossing.request_synchronizer.data_in = request_delayed;
  end

  always @(acknowledge_delayed) begin
    force ahb_slave.acknowledge_synchronizer.data_in = acknowledge_delayed;
  end

  // Check that each synchroniser's first stage captures its source late by the delay
  input_delay_check #(.NAME("core_state_synchronizer")) core_state_check (
    .launch_clock(core_clk),
    .capture_clock(fabric_clk),
    .source(core_reset_n),
    .captured(reset_block.core_state_synchronizer.first_stage),
    .delay(core_state_delay)
  );

  input_delay_check #(.NAME("request_synchronizer")) request_check (
    .launch_clock(fabric_clk),
    .capture_clock(core_clk),
    .source(bus_request),
    .captured(ahb_crossing.request_synchronizer.first_stage),
    .delay(request_delay)
  );

  input_delay_check #(.NAME("acknowledge_synchronizer")) acknowledge_check (
    .launch_clock(core_clk),
    .capture_clock(fabric_clk),
    .source(bus_acknowledge),
    .captured(ahb_slave.acknowledge_synchronizer.first_stage),
    .delay(acknowledge_delay)
  );

  // Record the SCRATCH writes that take effect
  always @(posedge core_clk) begin
    if (core_reset_n && access_valid && access_write && access_address == INDEX_SCRATCH) begin
      scratch_write_time = $realtime;
      scratch_writes++;
    end
  end

  // Record the start of each ERROR response
  always @(posedge ahb_hresp) begin
    if (error_start_time < 0.0) begin
      error_start_time = $realtime;
    end
  end

  // Record each address phase that the slave takes
  always @(posedge fabric_clk) begin
    if (ahb_hsel && ahb_htrans[1] && ahb_hready) begin
      address_phase_time = $realtime;
    end
  end

  // Stop an offset that hangs
  initial begin
    forever begin
      #10.0;
      if ($realtime - offset_start > OFFSET_LIMIT) begin
        abort_run($sformatf("watchdog expired after %0d offsets", offsets_done));
      end
    end
  end

  // End the run at once
  function automatic void abort_run(input string message);
    $display("BENCH FAIL [%0.3f ns] %s", $realtime, message);
    $finish;
  endfunction

  // Print a progress line
  function automatic void note(input string message);
    $display("[%10.3f ns] sweep: %s", $realtime, message);
  endfunction

  // Print a time with its sign
  function automatic string signed_time(input realtime value);
    return $sformatf("%s%0.3f", value < 0.0 ? "-" : "+", value < 0.0 ? -value : value);
  endfunction

  // Read one delay from the command line
  function automatic real delay_argument(input string name);
    string text;
    if (!$value$plusargs({name, "_delay_ps=%s"}, text)) begin
      abort_run($sformatf("no +%s_delay_ps on the command line", name));
    end
    return text.atoreal() / 1000.0;
  endfunction

  // Make one transfer that must answer OKAY
  task automatic bus_access(input logic write, input logic [31:0] data, output logic [31:0] value);
    logic error;
    if (write) begin
      ahb.write(ADDRESS_SCRATCH, data, error);
    end
    else begin
      ahb.read(ADDRESS_SCRATCH, value, error);
    end
    if (ahb.hung || error) begin
      abort_run("SCRATCH access outside the sweep not answered OKAY");
    end
  endtask

  // Cut a SCRATCH write with a minimum core reset and read SCRATCH first after the release
  // A write whose address phase comes before the release must leave SCRATCH at its reset value,
  // whatever it answered. A later write takes effect exactly when it answers OKAY, and no write
  // answered ERROR may take effect after its response.
  task automatic cut_write(input int index, input realtime offset);
    realtime edge_time;
    realtime release_time;
    realtime write_error_time;
    realtime read_address_time;
    logic [31:0] pattern;
    logic [31:0] expected;
    logic [31:0] value;
    logic write_error;
    logic read_error;
    pattern = 32'h5a00_0000 + 32'(index);
    scratch_writes = 0;
    scratch_write_time = -1.0;
    error_start_time = -1.0;

    // Take the write's address phase at the fifth fabric edge from here
    ahb.align();
    edge_time = ahb.last_rising_edge + 5.0 * FABRIC_PERIOD;
    fork
      begin
        repeat (4) ahb.align();
        ahb.write(ADDRESS_SCRATCH, pattern, write_error);
      end
      begin
        #(edge_time + offset - $realtime);
        core_rst_n = 1'b0;
        repeat (CORE_RESET_EDGES) @(posedge core_clk);
        #(0.4 * CORE_PERIOD);
        core_rst_n = 1'b1;
        release_time = $realtime;
      end
    join
    if (ahb.hung) begin
      abort_run($sformatf("write at offset %0d hung", index));
    end
    write_error_time = error_start_time;

    // Read SCRATCH first, retrying while the bus answers ERROR
    // A transfer that starts 2 core plus 2 fabric periods after the release must answer OKAY.
    forever begin
      ahb.read(ADDRESS_SCRATCH, value, read_error);
      read_address_time = address_phase_time;
      if (ahb.hung) begin
        abort_run($sformatf("first read at offset %0d hung", index));
      end
      if (!read_error) begin
        break;
      end
      if (read_address_time > release_time + 2.0 * CORE_PERIOD + 2.0 * FABRIC_PERIOD) begin
        late_errors++;
        if (late_errors <= 5) begin
          $display("FAIL [%0.3f ns] read answered ERROR %0.3f ns after the release, offset %s ns",
                   $realtime, read_address_time - release_time, signed_time(offset));
        end
      end
      if ($realtime - release_time > RETRY_LIMIT) begin
        abort_run($sformatf("SCRATCH still answers ERROR 40 fabric cycles after the release at offset %0d", index));
      end
    end

    // Compare with the reset value, or with the write if it started after the release
    expected = (edge_time > release_time && !write_error) ? pattern : 32'h0;
    if (value !== expected) begin
      wrong_reads++;
      if (first_wrong_index < 0) begin
        first_wrong_index = index;
        first_wrong_offset = offset;
      end
      if (wrong_reads <= 10) begin
        $display("FAIL [%0.3f ns] SCRATCH 0x%08h at offset %s ns, expected 0x%08h, write answered %s, %s",
                 $realtime, value, signed_time(offset), expected, write_error ? "ERROR" : "OKAY",
                 scratch_writes == 0 ? "never written" :
                 $sformatf("written %0.3f ns after the release", scratch_write_time - release_time));
      end
    end

    // Check that a write answered ERROR never took effect after its response
    if (write_error && scratch_writes > 0 && scratch_write_time > write_error_time) begin
      late_writes++;
      if (late_writes <= 5) begin
        $display("FAIL [%0.3f ns] write at offset %s ns took effect %0.3f ns after its ERROR response began",
                 $realtime, signed_time(offset), scratch_write_time - write_error_time);
      end
    end
  endtask

  // Run the sweep
  initial begin
    logic [31:0] value;
    int delay_errors;
    core_state_delay = delay_argument("core_state");
    request_delay = delay_argument("request");
    acknowledge_delay = delay_argument("acknowledge");
    ahb.idle_check = 1'b1;
    $display("bench: delays %0.1f ps into core_state_synchronizer, %0.1f ps into request_synchronizer, %0.1f ps into acknowledge_synchronizer",
             core_state_delay * 1000.0, request_delay * 1000.0, acknowledge_delay * 1000.0);

    // Reset both domains, releasing the bus reset after a fabric edge
    repeat (8) @(posedge fabric_clk);
    #(ahb.drive_delay);
    ahb_hresetn = 1'b1;
    core_rst_n = 1'b1;
    #(core_state_delay + request_delay + acknowledge_delay);
    repeat (8) @(posedge fabric_clk);

    // Check the write path with the delays
    bus_access(1'b0, 32'h0, value);
    if (value !== 32'h0) begin
      abort_run($sformatf("SCRATCH 0x%08h after the first reset", value));
    end
    bus_access(1'b1, 32'h1234_5678, value);
    bus_access(1'b0, 32'h0, value);
    if (value !== 32'h1234_5678) begin
      abort_run($sformatf("SCRATCH 0x%08h after writing 0x12345678", value));
    end
    note($sformatf("%0d offsets from %s ns in %0.1f ps steps, core reset held %0d core edges",
                   OFFSETS, signed_time(FIRST_OFFSET), OFFSET_STEP * 1000.0, CORE_RESET_EDGES));

    // Cut one write at each offset
    for (int k = 0; k < OFFSETS; k++) begin
      offset_start = $realtime;
      fabric_shift = FABRIC_SHIFT;
      cut_write(k, FIRST_OFFSET + real'(k) * OFFSET_STEP);
      offsets_done = k + 1;
      if (offsets_done % PROGRESS_STEP == 0) begin
        note($sformatf("%0d of %0d offsets, %0d wrong reads", offsets_done, OFFSETS, wrong_reads));
      end
    end

    // Report the sweep
    delay_errors = core_state_check.errors + request_check.errors + acknowledge_check.errors;
    if (core_state_check.captures == 0 || request_check.captures == 0 || acknowledge_check.captures == 0) begin
      abort_run("a delay check saw no capturing edge");
    end
    $display("SWEEP %0d offsets, %0d wrong reads, first wrong offset %s, %0d late writes, %0d late errors, %0d protocol errors, %0d delay check errors",
             offsets_done, wrong_reads,
             first_wrong_index < 0 ? "none" : $sformatf("%s ns (offset %0d)", signed_time(first_wrong_offset), first_wrong_index),
             late_writes, late_errors, ahb.protocol_errors, delay_errors);
    if (wrong_reads + late_writes + late_errors + ahb.protocol_errors + delay_errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
