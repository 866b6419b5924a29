// Grid memory top-level testbench

module grid_memory_tb;

  // Name the register offsets
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
  localparam logic [11:0] ADDRESS_COUNT = 12'h008;
  localparam logic [11:0] ADDRESS_COMMAND = 12'h00c;
  localparam logic [11:0] ADDRESS_STATUS = 12'h010;
  localparam logic [11:0] ADDRESS_ERROR = 12'h014;
  localparam logic [11:0] ADDRESS_SWEEP_CYCLES = 12'h018;
  localparam logic [11:0] ADDRESS_RESIDUAL_SUM_0 = 12'h01c;
  localparam logic [11:0] ADDRESS_RESIDUAL_SUM_1 = 12'h020;
  localparam logic [11:0] ADDRESS_RESIDUAL_SUM_2 = 12'h024;
  localparam logic [11:0] ADDRESS_SCRATCH = 12'h028;
  localparam logic [11:0] ADDRESS_LATENCY_0 = 12'h030;

  // Name the reset values and writable fields
  localparam logic [31:0] RESET_ID = 32'h4752_4d01;
  localparam logic [31:0] RESET_CONTROL = 32'h0000_2110;
  localparam logic [31:0] RESET_COUNT = 32'h0000_0001;
  localparam logic [31:0] MASK_CONTROL = 32'h0000_fff1;
  localparam logic [31:0] MASK_COUNT = 32'h0000_00ff;
  localparam logic [31:0] MASK_ERROR = 32'h0000_03ff;
  localparam logic [31:0] SATURATION_BITS = 32'h0000_01e0;
  localparam logic [31:0] CONTENTION_BIT = 32'h0000_0010;
  localparam logic [31:0] BUSY_COMMAND_BIT = 32'h0000_0200;
  localparam logic [31:0] PROBE_LATENCY = 32'h0000_8888;
  localparam logic [31:0] CONTENDED_LATENCY = 32'h0000_ffff;

  // Name the operations
  localparam int OPERATION_CLEAR = 1;
  localparam int OPERATION_LOAD_RHS = 2;
  localparam int OPERATION_SWEEP = 3;
  localparam int OPERATION_VCYCLE = 4;
  localparam int OPERATION_READ_OUT = 5;
  localparam int OPERATION_PROBE = 6;

  // Name the network segment kinds
  localparam int SEGMENT_SWAP_SLOTS = 0;
  localparam int SEGMENT_SWAP_HALVES = 1;
  localparam int SEGMENT_PASS = 2;

  // Size the grid
  localparam int GRID_WORDS = 1024;
  localparam int SWEEP_LIMIT_CYCLES = 1100;
  localparam int LATENCY_LIMIT_CYCLES = 10;

  // Bound the grid-out words buffered after READ_OUT ends
  localparam int READ_OUT_TAIL_WORDS = 18;

  // Reach the level-0 residual pass of a VCYCLE, after its one pre sweep
  localparam int VCYCLE_RESET_CYCLES = 2000;

  // Allow the sequencer start and stop around SWEEP_CYCLES
  localparam int SWEEP_SEQUENCER_CYCLES = 24;

  // Connect the design ports
  logic         core_clk;
  logic         fabric_clk;
  logic         core_rst_n;
  logic         ahb_hresetn;
  logic         grid_in_valid;
  logic         grid_in_ready;
  logic [127:0] grid_in_data;
  logic         grid_out_valid;
  logic         grid_out_ready;
  logic [127:0] grid_out_data;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic         ahb_hmastlock;
  logic         ahb_hready;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         scan_enable;
  logic         test_mode;
  logic [143:0] scan_in;
  logic [143:0] scan_out;

  // Hold clocks and run settings
  realtime core_period = 0.8889;
  realtime fabric_period = 1.3333;
  realtime fabric_phase = 0.0;
  realtime watchdog_ns = 40000.0;
  string test_name = "";
  int seed = 1;
  // Hold each reset low across this many rising edges of its clock, the specified minimum
  int core_reset_cycles = 5;
  int fabric_reset_cycles = 5;
  int long_reset_cycles = 48;
  longint core_cycles = 0;
  int failures = 0;
  int unsigned random_state = 32'h9e37_79b9;

  // Hold the expected data of one case
  string case_name = "";
  logic [127:0] case_rhs [GRID_WORDS];
  logic [127:0] case_potential [GRID_WORDS];
  logic [79:0]  case_sums [$];
  logic [31:0]  case_errors = '0;
  logic [31:0]  case_control = RESET_CONTROL;
  int           case_count = 1;
  bit           case_vcycle = 1'b0;
  logic [127:0] hex_values [$];

  // Keep the network plan for halo exchange
  int plan_kind [$];
  int plan_words [$];
  int plan_group [$];
  int network_words = 0;
  bit network_done = 1'b0;
  int vcycles_done = 0;
  bit rewrite_during_operation = 1'b0;
  bit rewrite_in_vcycle = 1'b0;
  logic [31:0] rewritten_control;

  // Place the design under test
  grid_memory dut (
    .core_clk       (core_clk),
    .fabric_clk     (fabric_clk),
    .core_rst_n     (core_rst_n),
    .ahb_hresetn    (ahb_hresetn),
    .grid_in_valid  (grid_in_valid),
    .grid_in_ready  (grid_in_ready),
    .grid_in_data   (grid_in_data),
    .grid_out_valid (grid_out_valid),
    .grid_out_ready (grid_out_ready),
    .grid_out_data  (grid_out_data),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hburst     (ahb_hburst),
    .ahb_hprot      (ahb_hprot),
    .ahb_hmastlock  (ahb_hmastlock),
    .ahb_hready     (ahb_hready),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .scan_enable    (scan_enable),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Place the AHB-Lite master
  ahb_master ahb (
    .clock     (fabric_clk),
    .reset_n   (ahb_hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hburst    (ahb_hburst),
    .hprot     (ahb_hprot),
    .hmastlock (ahb_hmastlock),
    .hready    (ahb_hready),
    .hwdata    (ahb_hwdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata)
  );

  // Place the grid-in source
  stream_source source (
    .clock (core_clk),
    .valid (grid_in_valid),
    .data  (grid_in_data),
    .ready (grid_in_ready)
  );

  // Place the grid-out sink
  stream_sink sink (
    .clock   (core_clk),
    .reset_n (core_rst_n),
    .valid   (grid_out_valid),
    .data    (grid_out_data),
    .ready   (grid_out_ready)
  );

  // Count core cycles
  always @(posedge core_clk) begin
    core_cycles++;
  end

  // Stop a run that hangs
  initial begin
    forever begin
      #100;
      if ($realtime > watchdog_ns) begin
        $display("BENCH FAIL [%0.3f ns] %s: watchdog expired", $realtime, test_name);
        $finish;
      end
    end
  end

  // Check the bus response while the bus reset acts
  // The bus reset acts from the second rising edge that samples ahb_hresetn low until the pin
  // rises. In each of those cycles the slave must show HREADYOUT high with OKAY, whatever
  // response it was giving when the reset came.
  int bus_reset_edges = 0;

  // Count the edges that sample the bus reset low
  always @(posedge fabric_clk) begin
    if (ahb_hresetn === 1'b0) begin
      bus_reset_edges++;
    end
    else begin
      bus_reset_edges = 0;
    end
  end

  // Check the response mid-cycle
  always @(negedge fabric_clk) begin
    if (bus_reset_edges >= 2 && ahb_hresetn === 1'b0) begin
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
        fail($sformatf("HREADYOUT %b HRESP %b after %0d fabric edges of the bus reset", ahb_hreadyout, ahb_hresp,
                       bus_reset_edges));
      end
    end
  end


  // Print a progress line
  function automatic void note(input string message);
    $display("[%10.3f ns] %s: %s", $realtime, test_name, message);
  endfunction

  // Record a failure
  function automatic void fail(input string message);
    failures++;
    $display("BENCH FAIL [%0.3f ns] %s: %s", $realtime, test_name, message);
  endfunction

  // End the run with its verdict
  function automatic void finish_run();
    int total;
    total = failures + ahb.protocol_errors + sink.protocol_errors;
    if (total == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %s: %0d errors", test_name, total);
    end
    $finish;
  endfunction

  // End the run at once after a fatal failure
  function automatic void abort_run(input string message);
    fail(message);
    finish_run();
  endfunction

  // Step a xorshift generator
  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Pick a fraction between 0.1 and 0.9
  function automatic real random_fraction();
    return 0.1 + 0.8 * real'(next_random() % 1000) / 1000.0;
  endfunction


  // Start both clocks
  task automatic start_clocks();
    realtime core_high;
    realtime fabric_high;
    core_high = core_period / 2.0;
    fabric_high = fabric_period / 2.0;
    fork
      begin
        core_clk = 1'b0;
        forever begin
          #(core_high);
          core_clk = 1'b1;
          #(core_period - core_high);
          core_clk = 1'b0;
        end
      end
      begin
        fabric_clk = 1'b0;
        #(fabric_phase);
        forever begin
          #(fabric_high);
          fabric_clk = 1'b1;
          #(fabric_period - fabric_high);
          fabric_clk = 1'b0;
        end
      end
    join_none
  endtask

  // Release the core reset away from a core edge
  task automatic release_core_reset();
    @(posedge core_clk);
    #(core_period * 0.4);
    core_rst_n = 1'b1;
  endtask

  // Release the bus reset just after a fabric edge
  task automatic release_fabric_reset();
    @(posedge fabric_clk);
    #(ahb.drive_delay);
    ahb_hresetn = 1'b1;
  endtask

  // Bring the design out of reset
  task automatic start_design();
    note("reset both domains");
    core_rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    fork
      repeat (core_reset_cycles + 2) @(posedge core_clk);
      repeat (fabric_reset_cycles + 2) @(posedge fabric_clk);
    join
    release_core_reset();

    // Drop words taken before the synchronised reset acted
    // From a power-up state the grid-out port may offer a word in the first core edges, while the
    // reset is still in its synchroniser. The bench judges no output before reset has acted.
    sink.flush();

    // Let the core reset state leave the fabric domain
    repeat (8) @(posedge fabric_clk);
    release_fabric_reset();
    ahb.idle_check = 1'b1;
  endtask


  // Serve register accesses in one process
  // Callers post a request and wait, because Verilator expands a timed task at every call site.
  bit register_requested = 1'b0;
  bit register_write_flag;
  logic [11:0] register_address;
  logic [31:0] register_data;

  initial begin
    logic error;
    forever begin
      wait (register_requested);
      if (register_write_flag) begin
        ahb.write(register_address, register_data, error);
      end
      else begin
        ahb.read(register_address, register_data, error);
      end
      if (ahb.hung) begin
        abort_run($sformatf("%s of 0x%03h hung", register_write_flag ? "write" : "read", register_address));
      end
      if (error) begin
        fail($sformatf("%s of 0x%03h answered ERROR", register_write_flag ? "write" : "read", register_address));
      end
      register_requested = 1'b0;
    end
  end

  // Read a register that must answer OKAY
  task automatic register_read(input logic [11:0] address, output logic [31:0] value);
    register_address = address;
    register_write_flag = 1'b0;
    register_requested = 1'b1;
    wait (!register_requested);
    value = register_data;
  endtask

  // Write a register that must answer OKAY
  task automatic register_write(input logic [11:0] address, input logic [31:0] value);
    register_address = address;
    register_data = value;
    register_write_flag = 1'b1;
    register_requested = 1'b1;
    wait (!register_requested);
  endtask

  // Compare a register with its expected value
  task automatic check_register(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    register_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s read 0x%08h, expected 0x%08h", name, value, expected));
    end
  endtask

  // Check every register against its reset value
  task automatic check_reset_values(input logic [31:0] scratch_expected);
    logic [11:0] addresses [16];
    logic [31:0] expected [16];
    string names [16];
    addresses = '{ADDRESS_ID, ADDRESS_CONTROL, ADDRESS_COUNT, ADDRESS_COMMAND, ADDRESS_STATUS, ADDRESS_ERROR,
                  ADDRESS_SWEEP_CYCLES, ADDRESS_RESIDUAL_SUM_0, ADDRESS_RESIDUAL_SUM_1, ADDRESS_RESIDUAL_SUM_2,
                  ADDRESS_SCRATCH, 12'h030, 12'h034, 12'h038, 12'h03c, 12'h040};
    expected = '{RESET_ID, RESET_CONTROL, RESET_COUNT, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0,
                 scratch_expected, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
    names = '{"ID", "CONTROL", "COUNT", "COMMAND", "STATUS", "ERROR", "SWEEP_CYCLES", "RESIDUAL_SUM_0",
              "RESIDUAL_SUM_1", "RESIDUAL_SUM_2", "SCRATCH", "LATENCY_0", "LATENCY_1", "LATENCY_2", "LATENCY_3",
              "LATENCY_4"};
    for (int k = 0; k < 16; k++) begin
      check_register(addresses[k], expected[k], names[k]);
    end
    vcycles_done = 0;
  endtask

  // Read the 80-bit residual sum
  task automatic read_residual_sum(output logic [79:0] sum);
    logic [31:0] low;
    logic [31:0] middle;
    logic [31:0] high;
    register_read(ADDRESS_RESIDUAL_SUM_0, low);
    register_read(ADDRESS_RESIDUAL_SUM_1, middle);
    register_read(ADDRESS_RESIDUAL_SUM_2, high);
    if (high[31:16] !== 16'h0) begin
      fail($sformatf("RESIDUAL_SUM_2 upper half reads 0x%04h", high[31:16]));
    end
    sum = {high[15:0], middle, low};
  endtask

  // Check ERROR bits against what is allowed
  task automatic check_error_bits(input logic [31:0] allowed, input logic [31:0] required, input string when);
    logic [31:0] value;
    register_read(ADDRESS_ERROR, value);
    if ((value & ~allowed) !== 32'h0 || (value & required) !== required) begin
      fail($sformatf("ERROR reads 0x%08h %s, expected 0x%08h (may also hold 0x%08h)",
                     value, when, required, allowed));
    end
  endtask


  // Serve operations in one process
  bit operation_requested = 1'b0;
  int operation_code;
  int operation_limit;
  string operation_name;
  real operation_measured;
  real operation_poll;

  initial begin
    forever begin
      wait (operation_requested);
      execute_operation(operation_code, operation_limit, operation_name, operation_measured, operation_poll);
      operation_requested = 1'b0;
    end
  end

  // Issue a command and wait until STATUS.busy falls
  task automatic run_operation(input int code, input int limit_cycles, input string name,
                               output real measured_cycles, output real poll_cycles);
    operation_code = code;
    operation_limit = limit_cycles;
    operation_name = name;
    operation_requested = 1'b1;
    wait (!operation_requested);
    measured_cycles = operation_measured;
    poll_cycles = operation_poll;
  endtask

  // Write COMMAND and poll STATUS in the server
  task automatic execute_operation(input int operation, input int limit_cycles, input string name,
                                   output real measured_cycles, output real poll_cycles);
    logic [31:0] status;
    realtime start_edge;
    realtime read_edge;
    longint start_cycle;
    logic error;
    int polls;

    // Write COMMAND
    ahb.write(ADDRESS_COMMAND, 32'(operation), error);
    if (ahb.hung || error) begin
      abort_run($sformatf("COMMAND %s not accepted", name));
    end
    start_edge = ahb.list_address_time[0] + (fabric_period - ahb.drive_delay);
    start_cycle = core_cycles;

    // Change CONTROL and COUNT under the running operation
    if (rewrite_during_operation) begin
      register_read(ADDRESS_CONTROL, rewritten_control);
      rewritten_control = rewritten_control ^ 32'h0000_3300;
      register_write(ADDRESS_CONTROL, rewritten_control);
      register_write(ADDRESS_COUNT, 32'h1);
      note("CONTROL and COUNT rewritten while the operation runs");
      rewrite_during_operation = 1'b0;
    end

    // Poll STATUS back to back, the first read must show busy
    polls = 0;
    forever begin
      ahb.read(ADDRESS_STATUS, status, error);
      if (ahb.hung || error) begin
        abort_run($sformatf("STATUS read failed during %s", name));
      end
      polls++;
      if (status[0] == 1'b0) begin
        if (polls == 1) begin
          fail($sformatf("STATUS.busy clear in the first read after COMMAND %s", name));
        end
        break;
      end
      if (core_cycles - start_cycle > longint'(limit_cycles)) begin
        abort_run($sformatf("%s still busy after %0d cycles (network %0d words)", name, limit_cycles,
                            network_words));
      end
    end
    read_edge = ahb.list_address_time[0] + (fabric_period - ahb.drive_delay);
    measured_cycles = (ahb.list_done_time[0] - start_edge) / core_period;
    poll_cycles = (ahb.list_done_time[0] - read_edge) / core_period;
  endtask

  // Poll STATUS until busy is clear
  task automatic wait_until_idle(input int limit_polls, input string name);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      register_read(ADDRESS_STATUS, status);
      polls++;
      if (polls > limit_polls) begin
        abort_run($sformatf("%s did not finish", name));
      end
    end while (status[0]);
  endtask

  // Issue a command that needs no measurement
  task automatic operation(input int code, input int limit_cycles, input string name);
    real measured;
    real poll;
    run_operation(code, limit_cycles, name, measured, poll);
    note($sformatf("%s done in about %0d cycles", name, int'(measured)));
  endtask

  // Serve loads and read-outs in one process each
  bit load_requested = 1'b0;
  bit read_out_requested = 1'b0;
  int stream_percent;

  initial begin
    forever begin
      wait (load_requested);
      execute_load_rhs(stream_percent);
      load_requested = 1'b0;
    end
  end

  initial begin
    forever begin
      wait (read_out_requested);
      execute_read_out(stream_percent);
      read_out_requested = 1'b0;
    end
  end

  // Load the right-hand side through grid-in
  task automatic load_rhs(input int valid_percent);
    stream_percent = valid_percent;
    load_requested = 1'b1;
    wait (!load_requested);
  endtask

  // Read the potential out and compare every word
  task automatic read_out_and_compare(input int ready_percent);
    stream_percent = ready_percent;
    read_out_requested = 1'b1;
    wait (!read_out_requested);
  endtask

  // Push the case words and run LOAD_RHS
  task automatic execute_load_rhs(input int valid_percent);
    int accepted_before;
    source.valid_percent = valid_percent;
    accepted_before = source.accepted;
    fork
      operation(OPERATION_LOAD_RHS, 40000, "LOAD_RHS");
      begin
        repeat (4) @(posedge core_clk);
        for (int k = 0; k < GRID_WORDS; k++) begin
          source.push(case_rhs[k]);
        end
      end
    join
    if (source.pending() != 0 || source.accepted - accepted_before != GRID_WORDS) begin
      fail($sformatf("LOAD_RHS took %0d words with %0d left", source.accepted - accepted_before,
                     source.pending()));
      source.flush();
    end
  endtask

  // Run READ_OUT and compare in z, y, word order
  task automatic execute_read_out(input int ready_percent);
    int mismatches;
    logic [127:0] word;
    int z;
    int y;
    int i;
    sink.ready_percent = ready_percent;
    if (sink.pending() != 0) begin
      fail($sformatf("%0d unexpected grid-out words before READ_OUT", sink.pending()));
      sink.flush();
    end
    operation(OPERATION_READ_OUT, 40000, "READ_OUT");

    // Check that busy fell only once every word had left the transfer unit
    // Only the 16-word grid-out buffer, the port register and the unit's output register may still hold words.
    if (GRID_WORDS - sink.pending() > READ_OUT_TAIL_WORDS) begin
      fail($sformatf("STATUS.busy fell after READ_OUT with %0d of %0d words not yet on grid-out, at most %0d expected",
                     GRID_WORDS - sink.pending(), GRID_WORDS, READ_OUT_TAIL_WORDS));
    end
    else begin
      note($sformatf("%0d grid-out words still buffered when STATUS.busy fell", GRID_WORDS - sink.pending()));
    end

    // Wait for the buffered tail
    for (int t = 0; t < 4000 && sink.pending() < GRID_WORDS; t++) begin
      @(posedge core_clk);
    end
    repeat (64) @(posedge core_clk);
    if (sink.pending() != GRID_WORDS) begin
      fail($sformatf("READ_OUT gave %0d words, expected %0d", sink.pending(), GRID_WORDS));
    end

    // Compare in z, y, word order
    mismatches = 0;
    for (int k = 0; k < GRID_WORDS && sink.pending() > 0; k++) begin
      word = sink.pop();
      if (word !== case_potential[k]) begin
        mismatches++;
        if (mismatches <= 8) begin
          z = k / 64;
          y = (k / 4) % 16;
          i = k % 4;
          fail($sformatf("potential z %0d y %0d word %0d is %032h, expected %032h", z, y, i, word,
                         case_potential[k]));
        end
      end
    end
    sink.flush();
    sink.ready_percent = 100;
    if (mismatches == 0) begin
      note($sformatf("READ_OUT matches %s in all %0d words", case_name, GRID_WORDS));
    end
    else begin
      fail($sformatf("READ_OUT differs from %s in %0d words", case_name, mismatches));
    end
  endtask


  // Remove a trailing newline and spaces
  function automatic string trim(input string text);
    int last;
    last = text.len() - 1;
    while (last >= 0 && (text[last] == 8'h0a || text[last] == 8'h0d || text[last] == 8'h20)) begin
      last--;
    end
    return (last < 0) ? "" : text.substr(0, last);
  endfunction

  // Read one hex file, skipping comment lines
  function automatic void read_hex_file(input string path, input int expected_lines);
    int handle;
    string line;
    logic [127:0] value;
    hex_values.delete();
    handle = $fopen(path, "r");
    if (handle == 0) begin
      abort_run($sformatf("cannot open %s", path));
    end
    while ($fgets(line, handle) != 0) begin
      line = trim(line);
      if (line.len() == 0 || line[0] == "#" || line[0] == "/") begin
        continue;
      end
      value = '0;
      void'($sscanf(line, "%h", value));
      hex_values.push_back(value);
    end
    $fclose(handle);
    if (expected_lines > 0 && hex_values.size() != expected_lines) begin
      abort_run($sformatf("%s has %0d values, expected %0d", path, hex_values.size(), expected_lines));
    end
  endfunction

  // Read the settings of one case
  function automatic void read_settings(input string path);
    int handle;
    string line;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      abort_run($sformatf("cannot open %s", path));
    end
    while ($fgets(line, handle) != 0) begin
      line = trim(line);
      if (line.len() > 8 && line.substr(0, 7) == "control ") begin
        case_control = line.substr(8, line.len() - 1).atohex();
      end
      else if (line.len() > 6 && line.substr(0, 5) == "count ") begin
        case_count = line.substr(6, line.len() - 1).atoi();
      end
      else if (line.len() > 10 && line.substr(0, 9) == "operation ") begin
        case_vcycle = (line.substr(10, line.len() - 1) == "vcycle");
      end
    end
    $fclose(handle);
  endfunction

  // Load every file of one case
  function automatic void load_case(input string name);
    string folder;
    case_name = name;
    folder = {"tests/cases/", name, "/"};
    read_settings({folder, "settings.txt"});
    read_hex_file({folder, "rhs.hex"}, GRID_WORDS);
    for (int k = 0; k < GRID_WORDS; k++) begin
      case_rhs[k] = hex_values[k];
    end
    read_hex_file({folder, "potential.hex"}, GRID_WORDS);
    for (int k = 0; k < GRID_WORDS; k++) begin
      case_potential[k] = hex_values[k];
    end
    case_sums.delete();
    if (case_vcycle) begin
      read_hex_file({folder, "residual_sums.hex"}, case_count);
      for (int k = 0; k < case_count; k++) begin
        case_sums.push_back(hex_values[k][79:0]);
      end
    end
    read_hex_file({folder, "errors.hex"}, 1);
    case_errors = hex_values[0][31:0];
    note($sformatf("case %s: control 0x%08h, count %0d, %s, errors 0x%03h", name, case_control, case_count,
                   case_vcycle ? "vcycle" : "sweep", case_errors));
  endfunction


  // Give the level sizes
  function automatic int level_side(input int level);
    return 16 >> level;
  endfunction

  function automatic int level_row_words(input int level);
    return ((level == 3) ? 1 : (4 >> level)) + 1;
  endfunction

  function automatic int level_plane_words(input int level);
    return (level_side(level) + 2) * level_row_words(level);
  endfunction

  // Append one segment
  task automatic plan_segment(input int kind, input int words, input int group);
    plan_kind.push_back(kind);
    plan_words.push_back(words);
    plan_group.push_back(group);
  endtask

  // Plan a halo exchange of one level
  task automatic plan_halo(input int level);
    int n;
    int row;
    int plane;
    n = level_side(level);
    row = level_row_words(level);
    plane = level_plane_words(level);
    plan_segment(SEGMENT_SWAP_SLOTS, n * n, 1);
    plan_segment(SEGMENT_SWAP_HALVES, n * 2 * row, 2 * row);
    plan_segment(SEGMENT_SWAP_HALVES, 2 * plane, 2 * plane);
  endtask

  // Plan a residual face exchange of one level
  task automatic plan_residual_faces(input int level);
    int n;
    int row;
    n = level_side(level);
    row = level_row_words(level);
    plan_segment(SEGMENT_PASS, n * ((n + 3) / 4), 1);
    plan_segment(SEGMENT_PASS, n * row, 1);
    plan_segment(SEGMENT_PASS, (n + 1) * row, 1);
  endtask

  // Plan the exchanges of V-cycles
  task automatic plan_vcycles(input logic [31:0] control, input int count);
    int pre;
    int post;
    int coarse;
    pre = int'(control[7:4]);
    post = int'(control[11:8]);
    coarse = int'(control[15:12]);
    for (int v = 0; v < count; v++) begin
      for (int level = 0; level < 3; level++) begin
        for (int s = 0; s < 2 * pre; s++) begin
          plan_halo(level);
        end
        plan_halo(level);
        plan_residual_faces(level);
      end
      for (int s = 0; s < 2 * coarse; s++) begin
        plan_halo(3);
      end
      for (int level = 2; level >= 0; level--) begin
        plan_halo(level + 1);
        for (int s = 0; s < 2 * post; s++) begin
          plan_halo(level);
        end
      end
    end
  endtask

  // Plan the exchanges of level-0 sweeps
  task automatic plan_sweeps(input int count);
    for (int s = 0; s < 2 * count; s++) begin
      plan_halo(0);
    end
  endtask

  // Count the words of the plan
  function automatic int plan_total();
    int total;
    total = 0;
    foreach (plan_words[s]) begin
      total += plan_words[s];
    end
    return total;
  endfunction

  // Take one grid-out word for the network
  task automatic network_take(output logic [127:0] word);
    while (sink.pending() == 0) begin
      @(posedge core_clk);
    end
    word = sink.pop();
    network_words++;
  endtask

  // Return each face as the opposite face of a periodic box
  task automatic run_network();
    logic [127:0] word;
    logic [127:0] group [$];
    int half;
    network_words = 0;
    network_done = 1'b0;
    foreach (plan_kind[s]) begin
      if (plan_kind[s] == SEGMENT_SWAP_HALVES) begin
        for (int g = 0; g < plan_words[s] / plan_group[s]; g++) begin
          group.delete();
          for (int k = 0; k < plan_group[s]; k++) begin
            network_take(word);
            group.push_back(word);
          end
          half = plan_group[s] / 2;
          for (int k = 0; k < half; k++) begin
            source.push(group[half + k]);
          end
          for (int k = 0; k < half; k++) begin
            source.push(group[k]);
          end
        end
      end
      else begin
        for (int k = 0; k < plan_words[s]; k++) begin
          network_take(word);
          if (plan_kind[s] == SEGMENT_SWAP_SLOTS) begin
            word = {word[127:64], word[31:0], word[63:32]};
          end
          source.push(word);
        end
      end
    end
    network_done = 1'b1;
  endtask

  // Serve networked operations in one process
  bit networked_requested = 1'b0;
  bit networked_halo;

  initial begin
    forever begin
      wait (networked_requested);
      execute_networked(operation_code, operation_limit, operation_name, networked_halo, operation_measured,
                        operation_poll);
      networked_requested = 1'b0;
    end
  end

  // Run an operation with the network attached when halos are exchanged
  task automatic networked_operation(input int code, input int limit_cycles, input string name,
                                     input bit halo, output real measured, output real poll);
    networked_halo = halo;
    operation_code = code;
    operation_limit = limit_cycles;
    operation_name = name;
    networked_requested = 1'b1;
    wait (!networked_requested);
    measured = operation_measured;
    poll = operation_poll;
  endtask

  // Attach the network and run the operation in the server
  task automatic execute_networked(input int code, input int limit_cycles, input string name,
                                   input bit halo, output real measured, output real poll);
    int expected;
    expected = plan_total();
    if (halo) begin
      fork
        run_network();
      join_none
    end
    run_operation(code, limit_cycles, name, measured, poll);
    if (halo) begin
      for (int t = 0; t < 200 && !network_done; t++) begin
        @(posedge core_clk);
      end
      if (!network_done || network_words != expected) begin
        abort_run($sformatf("%s exchanged %0d of %0d halo words", name, network_words, expected));
      end
      note($sformatf("%s exchanged %0d halo words", name, network_words));
    end
    repeat (32) @(posedge core_clk);
    if (sink.pending() != 0) begin
      fail($sformatf("%0d unexpected grid-out words after %s", sink.pending(), name));
      sink.flush();
    end
    if (source.pending() != 0) begin
      fail($sformatf("%0d halo words not taken after %s", source.pending(), name));
      source.flush();
    end
    plan_kind.delete();
    plan_words.delete();
    plan_group.delete();
  endtask


  // Run SWEEP and check SWEEP_CYCLES against the port count
  task automatic sweep_and_measure(input int count, input bit figure);
    real measured;
    real poll;
    real bound;
    logic [31:0] cycles;
    plan_sweeps(count);
    register_write(ADDRESS_COUNT, 32'(count));
    networked_operation(OPERATION_SWEEP, 4000 * count + 2000, "SWEEP", case_control[0], measured, poll);
    register_read(ADDRESS_SWEEP_CYCLES, cycles);
    if (cycles[31:16] !== 16'h0) begin
      fail($sformatf("SWEEP_CYCLES upper half reads 0x%04h", cycles[31:16]));
    end

    // The port count includes the COMMAND crossing and up to two STATUS reads
    bound = real'(SWEEP_SEQUENCER_CYCLES) + 2.0 * poll;
    note($sformatf("SWEEP_CYCLES %0d, %0.1f cycles at the ports, bound %0.1f", cycles[15:0], measured, bound));
    if (figure) begin
      $display("FIGURE sweep_cycles %0d", cycles[15:0]);
    end
    if (count == 1) begin
      if (real'(cycles[15:0]) > measured) begin
        fail($sformatf("SWEEP_CYCLES %0d exceeds the %0.1f cycles seen at the ports", cycles[15:0], measured));
      end
      if (measured - real'(cycles[15:0]) > bound) begin
        fail($sformatf("SWEEP_CYCLES %0d is more than %0.1f cycles below the ports' %0.1f", cycles[15:0], bound,
                       measured));
      end
    end
    if (cycles[15:0] == 16'h0 || cycles[15:0] > 16'(SWEEP_LIMIT_CYCLES)) begin
      fail($sformatf("SWEEP_CYCLES %0d outside 1..%0d", cycles[15:0], SWEEP_LIMIT_CYCLES));
    end
  endtask

  // Run V-cycles one command at a time or in one command
  task automatic vcycles_and_check(input bit one_at_a_time, input bit check_reduction);
    real measured;
    real poll;
    logic [79:0] sum;
    logic [79:0] previous;
    logic [31:0] status;
    int commands;
    int per_command;
    commands = one_at_a_time ? case_count : 1;
    per_command = one_at_a_time ? 1 : case_count;
    register_write(ADDRESS_COUNT, 32'(per_command));
    previous = '0;
    for (int c = 0; c < commands; c++) begin
      plan_vcycles(case_control, per_command);
      rewrite_during_operation = rewrite_in_vcycle;
      networked_operation(OPERATION_VCYCLE, 120000 * per_command, $sformatf("VCYCLE %0d", c + 1),
                          case_control[0], measured, poll);
      vcycles_done += per_command;

      // Check the V-cycle count
      register_read(ADDRESS_STATUS, status);
      if (status[15:8] !== 8'(vcycles_done)) begin
        fail($sformatf("STATUS counts %0d V-cycles, expected %0d", status[15:8], vcycles_done));
      end

      // Check the residual sum of the last V-cycle
      read_residual_sum(sum);
      if (sum !== case_sums[c * per_command + per_command - 1]) begin
        fail($sformatf("RESIDUAL_SUM after V-cycle %0d is %020h, expected %020h", vcycles_done, sum,
                       case_sums[c * per_command + per_command - 1]));
      end
      else begin
        note($sformatf("RESIDUAL_SUM after V-cycle %0d is %020h as expected", vcycles_done, sum));
      end

      // Check the reduction of the residual norm by at least 4
      if (check_reduction && c > 0) begin
        if ({4'h0, sum} * 84'd16 > {4'h0, previous}) begin
          fail($sformatf("residual norm fell by less than 4 in V-cycle %0d", vcycles_done));
        end
      end
      previous = sum;

      // Check that no collision or contention was seen
      check_error_bits(case_errors & SATURATION_BITS, 32'h0, $sformatf("after V-cycle %0d", vcycles_done));
    end
  endtask

  // Run one case from CLEAR to READ_OUT
  task automatic run_case(input string name, input bit one_at_a_time, input int valid_percent,
                          input int ready_percent);
    load_case(name);
    register_write(ADDRESS_CONTROL, case_control);
    register_write(ADDRESS_ERROR, MASK_ERROR);
    operation(OPERATION_CLEAR, 4000, "CLEAR");
    load_rhs(valid_percent);
    source.valid_percent = valid_percent;
    sink.ready_percent = ready_percent;
    if (case_vcycle) begin
      vcycles_and_check(one_at_a_time, name == "smooth_rhs");
    end
    else begin
      sweep_and_measure(case_count, 1'b0);
    end
    source.valid_percent = 100;
    read_out_and_compare(ready_percent);
    check_error_bits(case_errors, case_errors, "at the end of the case");
  endtask

  // Check that grid-in takes halo words while grid-out is held off
  // Two chips deadlock if a receive waits for its own send while both sends wait for grid-out
  // space, so the returned words must all be taken with grid_out_ready held low.
  task automatic check_receive_while_grid_out_stalled();
    real measured;
    real poll;
    int sent_before;
    note("halo exchange with grid-out held off");
    register_write(ADDRESS_COUNT, 32'h1);
    plan_sweeps(1);
    sent_before = sink.received;
    source.enabled = 1'b0;
    fork
      begin
        int received_at_stall;
        int offered;
        int accepted_at_stall;
        while (sink.received - sent_before < 32) begin
          @(posedge core_clk);
        end
        sink.ready_percent = 0;
        repeat (2) @(posedge core_clk);
        received_at_stall = sink.received;
        offered = source.pending();
        accepted_at_stall = source.accepted;
        source.enabled = 1'b1;
        repeat (400) @(posedge core_clk);
        if (sink.received != received_at_stall) begin
          fail("grid-out moved while grid_out_ready was held low");
        end
        if (offered < 32 || source.pending() != 0) begin
          fail($sformatf("grid-in took %0d of %0d halo words while grid-out was held off", source.accepted -
                         accepted_at_stall, offered));
        end
        else begin
          note($sformatf("grid-in took all %0d halo words while grid-out was held off for 400 cycles", offered));
        end
        sink.ready_percent = 100;
      end
    join_none
    networked_operation(OPERATION_SWEEP, 8000, "SWEEP with grid-out held off", 1'b1, measured, poll);
  endtask

  // Run the sweep case as a short round trip
  task automatic round_trip(input int valid_percent, input int ready_percent);
    load_case("sweep");
    register_write(ADDRESS_CONTROL, case_control & ~32'h1);
    operation(OPERATION_CLEAR, 4000, "CLEAR");
    load_rhs(valid_percent);
    sweep_and_measure(case_count, 1'b0);
    read_out_and_compare(ready_percent);
    check_error_bits(32'h0, 32'h0, "after the round trip");
  endtask


  // Run the workload with the sweep figure and the Dirichlet V-cycles
  task automatic test_workload();
    logic [31:0] control;
    start_design();
    load_case("dirichlet_vcycle");
    register_write(ADDRESS_CONTROL, case_control & ~32'h1);
    operation(OPERATION_CLEAR, 4000, "CLEAR");
    load_rhs(100);

    // Measure one sweep without halo exchange
    control = case_control;
    case_control[0] = 1'b0;
    sweep_and_measure(1, 1'b1);
    check_error_bits(32'h0, 32'h0, "after SWEEP");

    // Restart from zero potential for the V-cycles
    case_control = control;
    register_write(ADDRESS_CONTROL, case_control);
    operation(OPERATION_CLEAR, 4000, "CLEAR");
    vcycles_and_check(1'b1, 1'b0);
    read_out_and_compare(100);
    check_error_bits(case_errors, case_errors, "at the end of the case");
  endtask

  // Read the five latency registers
  task automatic read_latencies(output logic [3:0] entries [20]);
    logic [31:0] value;
    for (int r = 0; r < 5; r++) begin
      register_read(ADDRESS_LATENCY_0 + 12'(4 * r), value);
      if (value[31:16] !== 16'h0) begin
        fail($sformatf("LATENCY_%0d upper half reads 0x%04h", r, value[31:16]));
      end
      for (int b = 0; b < 4; b++) begin
        entries[4 * r + b] = value[4 * b +: 4];
      end
    end
  endtask

  // Run the latency probes
  task automatic test_latency();
    logic [3:0] entries [20];
    int largest;
    int smallest;
    start_design();
    register_write(ADDRESS_COUNT, 32'h0);
    operation(OPERATION_PROBE, 2000, "PROBE");
    read_latencies(entries);
    largest = 0;
    smallest = 15;
    for (int e = 0; e < 20; e++) begin
      if (int'(entries[e]) > largest) largest = int'(entries[e]);
      if (int'(entries[e]) < smallest) smallest = int'(entries[e]);
      if (entries[e] != entries[0]) begin
        fail($sformatf("latency from requester %0d to bank %0d is %0d, from 0 to 0 is %0d", e / 4, e % 4,
                       entries[e], entries[0]));
      end
    end
    for (int r = 0; r < 5; r++) begin
      check_register(ADDRESS_LATENCY_0 + 12'(4 * r), PROBE_LATENCY, $sformatf("LATENCY_%0d", r));
    end
    note($sformatf("remote read latency %0d to %0d cycles over 5 requesters and 4 banks", smallest, largest));
    $display("FIGURE remote_read_cycles %0d", largest);
    $display("FIGURE remote_read_spread_cycles %0d", largest - smallest);
    if (largest > LATENCY_LIMIT_CYCLES || smallest == 0) begin
      fail($sformatf("remote read latency %0d..%0d outside 1..%0d", smallest, largest, LATENCY_LIMIT_CYCLES));
    end
    check_error_bits(32'h0, 32'h0, "after PROBE");

    // Probe with contention: requester 0 wins every bank lane
    register_write(ADDRESS_COUNT, 32'h1);
    operation(OPERATION_PROBE, 2000, "PROBE with contention");
    begin
      logic [3:0] contended [20];
      read_latencies(contended);
      for (int e = 0; e < 20; e++) begin
        if (e < 4 && contended[e] != entries[0]) begin
          fail($sformatf("requester 0 bank %0d latency %0d under contention, expected %0d", e, contended[e],
                         entries[0]));
        end
        if (e >= 4 && contended[e] != 4'hf) begin
          fail($sformatf("requester %0d bank %0d latency %0d under contention, expected 15", e / 4, e % 4,
                         contended[e]));
        end
      end
    end
    check_register(ADDRESS_LATENCY_0, PROBE_LATENCY, "LATENCY_0 under contention");
    for (int r = 1; r < 5; r++) begin
      check_register(ADDRESS_LATENCY_0 + 12'(4 * r), CONTENDED_LATENCY, $sformatf("LATENCY_%0d under contention", r));
    end
    check_error_bits(CONTENTION_BIT, CONTENTION_BIT, "after the contention probe");
    note("contention probe: requester 0 served, the others 15, ERROR[4] set");

    // Clear the contention bit by writing 1
    register_write(ADDRESS_ERROR, CONTENTION_BIT);
    check_error_bits(32'h0, 32'h0, "after clearing ERROR[4]");

    // Probe again without contention
    register_write(ADDRESS_COUNT, 32'h0);
    operation(OPERATION_PROBE, 2000, "PROBE");
    begin
      logic [3:0] again [20];
      read_latencies(again);
      for (int e = 0; e < 20; e++) begin
        if (again[e] != entries[0]) begin
          fail($sformatf("second probe: requester %0d bank %0d latency %0d", e / 4, e % 4, again[e]));
        end
      end
    end
    check_error_bits(32'h0, 32'h0, "after the second PROBE");
  endtask

  // Walk a one through a read-write register
  task automatic walk_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] restore,
                               input string name);
    logic [31:0] value;
    int errors_before;
    errors_before = failures;
    for (int b = 0; b < 32; b++) begin
      register_write(address, 32'h1 << b);
      register_read(address, value);
      if (value !== ((32'h1 << b) & mask)) begin
        fail($sformatf("%s bit %0d: wrote 0x%08h, read 0x%08h", name, b, 32'h1 << b, value));
      end
    end
    register_write(address, 32'hffff_ffff);
    check_register(address, mask, name);
    register_write(address, 32'h0);
    check_register(address, 32'h0, name);
    register_write(address, restore);
    if (failures == errors_before) begin
      note($sformatf("walking one through %s passed", name));
    end
  endtask

  // Run the register tests
  task automatic test_registers();
    logic [31:0] value;
    logic error;
    logic [11:0] unmapped [9];
    start_design();

    // Read ID in the first cycle after ahb_hresetn rises
    ahb.read(ADDRESS_ID, value, error);
    if (error || value !== RESET_ID) begin
      fail($sformatf("first access after bus reset: ID 0x%08h error %0b", value, error));
    end
    note("first access after bus reset read ID");

    // Check the reset values
    check_reset_values(32'h0);
    note("reset values checked");

    // Walk a one through every writable bit
    walk_register(ADDRESS_CONTROL, MASK_CONTROL, RESET_CONTROL, "CONTROL");
    walk_register(ADDRESS_COUNT, MASK_COUNT, RESET_COUNT, "COUNT");
    walk_register(ADDRESS_SCRATCH, 32'hffff_ffff, 32'h5a5a_1234, "SCRATCH");

    // Write read-only registers and check they hold
    register_write(ADDRESS_ID, 32'hffff_ffff);
    register_write(ADDRESS_STATUS, 32'hffff_ffff);
    register_write(ADDRESS_SWEEP_CYCLES, 32'hffff_ffff);
    register_write(ADDRESS_RESIDUAL_SUM_0, 32'hffff_ffff);
    register_write(ADDRESS_RESIDUAL_SUM_1, 32'hffff_ffff);
    register_write(ADDRESS_RESIDUAL_SUM_2, 32'hffff_ffff);
    for (int r = 0; r < 5; r++) begin
      register_write(ADDRESS_LATENCY_0 + 12'(4 * r), 32'hffff_ffff);
    end
    register_write(ADDRESS_ERROR, 32'hffff_ffff);
    check_reset_values(32'h5a5a_1234);
    note("read-only registers ignore writes");

    // Set ERROR[9] with a COMMAND while busy
    register_write(ADDRESS_COMMAND, 32'(OPERATION_CLEAR));
    register_write(ADDRESS_COMMAND, 32'(OPERATION_CLEAR));
    check_register(ADDRESS_COMMAND, 32'h0, "COMMAND");
    check_error_bits(BUSY_COMMAND_BIT, BUSY_COMMAND_BIT, "after COMMAND while busy");

    // Check that codes 0 and 7 start nothing
    wait_until_idle(1000, "CLEAR");
    register_write(ADDRESS_ERROR, BUSY_COMMAND_BIT);
    register_write(ADDRESS_COMMAND, 32'h0);
    check_register(ADDRESS_STATUS, 32'h0, "STATUS after COMMAND 0");
    register_write(ADDRESS_COMMAND, 32'h7);
    check_register(ADDRESS_STATUS, 32'h0, "STATUS after COMMAND 7");
    check_error_bits(32'h0, 32'h0, "after COMMAND 0 and 7");

    // Set ERROR[9] again for the walk
    register_write(ADDRESS_COMMAND, 32'(OPERATION_CLEAR));
    register_write(ADDRESS_COMMAND, 32'(OPERATION_CLEAR));
    check_error_bits(BUSY_COMMAND_BIT, BUSY_COMMAND_BIT, "after COMMAND while busy");

    // Walk a one through ERROR, which clears only on its own bit
    for (int b = 0; b < 32; b++) begin
      if (b == 9) continue;
      register_write(ADDRESS_ERROR, 32'h1 << b);
      check_register(ADDRESS_ERROR, BUSY_COMMAND_BIT, $sformatf("ERROR after writing bit %0d", b));
    end
    register_write(ADDRESS_ERROR, BUSY_COMMAND_BIT);
    check_register(ADDRESS_ERROR, 32'h0, "ERROR after writing bit 9");
    wait_until_idle(1000, "CLEAR");
    operation(OPERATION_CLEAR, 4000, "CLEAR");
    check_error_bits(32'h0, 32'h0, "after a CLEAR while idle");
    note("ERROR write-1-to-clear checked");

    // Check unmapped addresses and aliases
    unmapped = '{12'h02c, 12'h044, 12'h07c, 12'h100, 12'h404, 12'h408, 12'h428, 12'h828, 12'hffc};
    register_write(ADDRESS_CONTROL, 32'h0000_5a31);
    register_write(ADDRESS_COUNT, 32'h0000_00a5);
    for (int u = 0; u < 9; u++) begin
      register_write(unmapped[u], 32'hffff_ffff);
      check_register(unmapped[u], 32'h0, $sformatf("unmapped 0x%03h", unmapped[u]));
    end
    check_register(ADDRESS_CONTROL, 32'h0000_5a31, "CONTROL after unmapped writes");
    check_register(ADDRESS_COUNT, 32'h0000_00a5, "COUNT after unmapped writes");
    check_register(ADDRESS_SCRATCH, 32'h5a5a_1234, "SCRATCH after unmapped writes");
    note("unmapped addresses read 0 and ignore writes");

    // Check byte, halfword and doubleword sizes
    for (int s = 0; s < 4; s++) begin
      if (s == 2) continue;
      ahb.transfer(1'b1, ADDRESS_SCRATCH, 32'hdead_beef, 3'(s), value, error);
      if (!error) begin
        fail($sformatf("write with HSIZE %0d answered OKAY", s));
      end
      ahb.transfer(1'b0, ADDRESS_SCRATCH, 32'h0, 3'(s), value, error);
      if (!error) begin
        fail($sformatf("read with HSIZE %0d answered OKAY", s));
      end
    end
    check_register(ADDRESS_SCRATCH, 32'h5a5a_1234, "SCRATCH after sized writes");
    note("non-word sizes answer ERROR");

    // Check transfers that must be ignored
    ahb.ignored_transfer(0, ADDRESS_SCRATCH, 32'h1111_1111);
    ahb.ignored_transfer(1, ADDRESS_SCRATCH, 32'h2222_2222);
    ahb.ignored_transfer(2, ADDRESS_SCRATCH, 32'h3333_3333);
    ahb.ignored_transfer(3, ADDRESS_SCRATCH, 32'h4444_4444);
    check_register(ADDRESS_SCRATCH, 32'h5a5a_1234, "SCRATCH after ignored transfers");
    note("IDLE, BUSY, unselected and not-ready transfers ignored");

    // Treat a burst code as a single beat
    ahb.burst_code = 3'b011;
    register_write(ADDRESS_SCRATCH, 32'h0bad_cafe);
    ahb.burst_code = 3'b000;
    check_register(ADDRESS_SCRATCH, 32'h0bad_cafe, "SCRATCH after INCR4 write");

    // Pipeline writes and reads back to back
    ahb.clear_list();
    ahb.add(1'b1, ADDRESS_SCRATCH, 32'hc001_d00d, 3'd2);
    ahb.add(1'b0, ADDRESS_SCRATCH, 32'h0, 3'd2);
    ahb.add(1'b1, ADDRESS_CONTROL, 32'h0000_3221, 3'd2);
    ahb.add(1'b0, ADDRESS_CONTROL, 32'h0, 3'd2);
    ahb.add(1'b0, ADDRESS_ID, 32'h0, 3'd2);
    ahb.run_list();
    if (ahb.list_read_data[1] !== 32'hc001_d00d || ahb.list_read_data[3] !== 32'h0000_3221 ||
        ahb.list_read_data[4] !== RESET_ID || ahb.list_error[0] || ahb.list_error[1] || ahb.list_error[2] ||
        ahb.list_error[3] || ahb.list_error[4]) begin
      fail($sformatf("pipelined transfers read 0x%08h 0x%08h 0x%08h", ahb.list_read_data[1],
                     ahb.list_read_data[3], ahb.list_read_data[4]));
    end
    note("pipelined transfers checked");

    // Reset the bus alone and write in the first cycle after
    ahb_hresetn = 1'b0;
    repeat (fabric_reset_cycles - 1) @(posedge fabric_clk);
    release_fabric_reset();
    ahb.write(ADDRESS_SCRATCH, 32'h600d_f00d, error);
    if (error || ahb.hung) begin
      fail("first write after bus reset failed");
    end
    check_register(ADDRESS_SCRATCH, 32'h600d_f00d, "SCRATCH written in the first cycle after bus reset");
    check_register(ADDRESS_CONTROL, 32'h0000_3221, "CONTROL kept through the bus reset");
    note("first write after bus reset checked");
  endtask


  // Check that both handshake outputs are idle
  task automatic check_ports_idle(input string when);
    if (grid_in_ready !== 1'b0) begin
      fail($sformatf("grid_in_ready high %s", when));
    end
    if (grid_out_valid !== 1'b0) begin
      fail($sformatf("grid_out_valid high %s", when));
    end
  endtask

  // Assert core_rst_n alone and check the ports while it holds
  // A read started during the reset must end with ERROR before the release. Only a reset longer
  // than the crossing to the slave can show that, so the bus check uses a long reset.
  task automatic pulse_core_reset(input int cycles, input bit bus_check, input bit refill,
                                  output realtime release_time);
    bit released;
    #(core_period * random_fraction());
    core_rst_n = 1'b0;
    released = 1'b0;
    release_time = 0.0;
    fork
      begin
        // Allow handshakes on the two synchroniser edges only
        @(posedge core_clk);
        @(posedge core_clk);
        for (int c = 2; c < cycles; c++) begin
          @(negedge core_clk);
          check_ports_idle($sformatf("in core cycle %0d of reset", c + 1));
          @(posedge core_clk);
        end
        #(core_period * 0.4);
        core_rst_n = 1'b1;
        released = 1'b1;
        release_time = $realtime;

        // Drop what the ports carried before the release
        sink.flush();
        if (refill) begin
          source.flush();
          for (int k = 0; k < GRID_WORDS; k++) begin
            source.push(case_rhs[k]);
          end
        end

        // Keep them idle through the release synchroniser
        repeat (2) begin
          @(negedge core_clk);
          check_ports_idle("before the synchronised release");
          @(posedge core_clk);
        end
      end
      begin
        logic [31:0] value;
        logic error;
        if (bus_check) begin
          // Read during the reset, which must answer ERROR
          @(posedge core_clk);
          @(posedge core_clk);
          ahb.read(ADDRESS_ID, value, error);
          if (ahb.hung) begin
            abort_run("AHB read hung during core reset");
          end
          if (released) begin
            fail("AHB read during core reset was held until the release");
          end
          else if (!error) begin
            fail("AHB read during core reset answered OKAY");
          end
        end
      end
    join
  endtask

  // Make the first write after a core reset and retry while it answers ERROR
  task automatic first_write_after_core_reset(input realtime release_time, input logic [31:0] pattern);
    logic error;
    int attempts;
    attempts = 0;
    forever begin
      ahb.write(ADDRESS_SCRATCH, pattern, error);
      if (ahb.hung) begin
        abort_run("first write after core reset hung");
      end
      attempts++;
      if (!error) begin
        break;
      end
      if ($realtime - release_time > 40.0 * fabric_period) begin
        abort_run("AHB still answers ERROR 40 fabric cycles after the core reset ended");
      end
    end
    note($sformatf("first write after core reset answered ERROR %0d times, then OKAY", attempts - 1));
    check_register(ADDRESS_SCRATCH, pattern, "SCRATCH after the first write");
  endtask

  // Make the first read after a core reset and retry while it answers ERROR
  task automatic first_read_after_core_reset(input realtime release_time, input logic [11:0] address,
                                             output logic [31:0] value);
    logic error;
    forever begin
      ahb.read(address, value, error);
      if (ahb.hung) begin
        abort_run("first read after core reset hung");
      end
      if (!error) begin
        break;
      end
      if ($realtime - release_time > 40.0 * fabric_period) begin
        abort_run("AHB still answers ERROR 40 fabric cycles after the core reset ended");
      end
    end
  endtask

  // Start a command without waiting for it
  task automatic start_command(input int code);
    logic error;
    ahb.write(ADDRESS_COMMAND, 32'(code), error);
    if (error || ahb.hung) begin
      abort_run("COMMAND not accepted");
    end
  endtask

  // Check that grid-out stays silent
  task automatic check_grid_out_silent(input int cycles, input string when);
    sink.ready_percent = 100;
    repeat (cycles) @(posedge core_clk);
    if (sink.pending() != 0) begin
      fail($sformatf("%0d grid-out words appeared %s", sink.pending(), when));
      sink.flush();
    end
  endtask

  // Assert a minimum core reset at a set lead before a SCRATCH write's address phase
  // A positive lead asserts the reset before the fabric edge that takes the address phase. A
  // write that starts before the release is cut by the reset and leaves SCRATCH at 0, whatever it
  // answered. A later write takes effect exactly when it answers OKAY.
  task automatic core_reset_before_write(input int index, input realtime lead);
    realtime edge_time;
    realtime assert_time;
    realtime release_time;
    realtime done_time;
    logic [31:0] value;
    logic [31:0] expected;
    logic error;
    string outcome;
    register_write(ADDRESS_CONTROL, 32'h0000_5551);

    // Take the address phase at the fifth fabric edge from here
    ahb.align();
    edge_time = ahb.last_rising_edge + 5.0 * fabric_period;
    fork
      begin
        repeat (4) ahb.align();
        ahb.write(ADDRESS_SCRATCH, 32'h5a00_0000 + 32'(index), error);
        done_time = $realtime;
      end
      begin
        #(edge_time - lead - $realtime);
        core_rst_n = 1'b0;
        assert_time = $realtime;
        repeat (core_reset_cycles) @(posedge core_clk);
        #(core_period * 0.4);
        core_rst_n = 1'b1;
        release_time = $realtime;
      end
    join
    if (ahb.hung) begin
      abort_run($sformatf("write %0d hung with a core reset %0.2f ns before it", index, lead));
    end
    if (error && done_time < assert_time) begin
      fail($sformatf("write %0d answered ERROR before the core reset", index));
    end

    // Read SCRATCH first and compare it with what the write may have left
    first_read_after_core_reset(release_time, ADDRESS_SCRATCH, value);
    if (edge_time < release_time || error) begin
      expected = 32'h0;
    end
    else begin
      expected = 32'h5a00_0000 + 32'(index);
    end
    if (value !== expected) begin
      outcome = "answered OKAY";
      if (edge_time < release_time) begin
        outcome = "cut by it";
      end
      else if (error) begin
        outcome = "answered ERROR";
      end
      fail($sformatf("SCRATCH 0x%08h after a core reset %0.2f ns before write %0d %s, expected 0x%08h", value, lead,
                     index, outcome, expected));
    end
    check_register(ADDRESS_CONTROL, RESET_CONTROL, "CONTROL after the core reset before a write");
  endtask

  // Run the core reset tests
  task automatic test_reset_core();
    realtime release_time;
    logic [31:0] value;
    int received_before;
    int accepted_before;
    int held;
    start_design();
    load_case("sweep");

    // Set registers away from their reset values
    register_write(ADDRESS_CONTROL, 32'h0000_3320);
    register_write(ADDRESS_COUNT, 32'h0000_002a);
    register_write(ADDRESS_SCRATCH, 32'h1357_9bdf);
    operation(OPERATION_CLEAR, 4000, "CLEAR");

    // Reset during LOAD_RHS with grid-in words in flight
    start_command(OPERATION_LOAD_RHS);
    for (int k = 0; k < GRID_WORDS; k++) begin
      source.push(case_rhs[k]);
    end
    while (source.accepted < 300) begin
      @(posedge core_clk);
    end
    note("core reset during LOAD_RHS");
    pulse_core_reset(long_reset_cycles, 1'b1, 1'b1, release_time);
    accepted_before = source.accepted;

    // Make the first access while the new load is offered
    first_write_after_core_reset(release_time, 32'h0ff1_ce00);
    register_write(ADDRESS_SCRATCH, 32'h0);
    check_reset_values(32'h0);
    note("registers back at reset values");

    // Check the grid-in words held ahead of LOAD_RHS
    held = source.accepted - accepted_before;
    if (held < 1 || held > 3) begin
      fail($sformatf("%0d grid-in words taken with no operation running, expected 1 to 3", held));
    end
    note($sformatf("%0d grid-in words held ahead of LOAD_RHS", held));

    // Finish the load with the words offered since the reset
    register_write(ADDRESS_CONTROL, case_control & ~32'h1);
    operation(OPERATION_CLEAR, 4000, "CLEAR");
    operation(OPERATION_LOAD_RHS, 40000, "LOAD_RHS");
    if (source.pending() != 0) begin
      fail($sformatf("%0d grid-in words left after LOAD_RHS", source.pending()));
      source.flush();
    end
    sweep_and_measure(case_count, 1'b0);
    read_out_and_compare(100);
    check_error_bits(32'h0, 32'h0, "after the round trip");

    // Reset during READ_OUT under back-pressure
    sink.ready_percent = 50;
    start_command(OPERATION_READ_OUT);
    received_before = sink.received;
    while (sink.received - received_before < 500) begin
      @(posedge core_clk);
    end
    note("core reset during READ_OUT");
    pulse_core_reset(long_reset_cycles, 1'b1, 1'b0, release_time);
    sink.ready_percent = 100;
    first_write_after_core_reset(release_time, 32'h0ff1_ce01);
    check_grid_out_silent(300, "after the core reset");
    check_register(ADDRESS_STATUS, 32'h0, "STATUS after the core reset");

    // Reset during a SWEEP while write-backs are in flight
    register_write(ADDRESS_CONTROL, case_control & ~32'h1);
    register_write(ADDRESS_COUNT, 32'h2);
    start_command(OPERATION_SWEEP);
    repeat (400) @(posedge core_clk);
    note("core reset during SWEEP");
    pulse_core_reset(core_reset_cycles, 1'b0, 1'b0, release_time);
    first_write_after_core_reset(release_time, 32'h0ff1_ce02);
    check_error_bits(32'h0, 32'h0, "after the core reset during SWEEP");
    check_register(ADDRESS_STATUS, 32'h0, "STATUS after the core reset during SWEEP");

    // Reset at minimum length in each phase of an AHB transfer
    for (int k = 0; k < 40; k++) begin
      realtime offset;
      realtime done_time;
      realtime assert_time;
      bit was_read;
      logic [31:0] value;
      logic error;
      was_read = (k % 2) == 1;
      offset = 0.37 * real'(k);
      register_write(ADDRESS_CONTROL, 32'h0000_5551);
      ahb.align();
      fork
        begin
          if (was_read) begin
            ahb.read(ADDRESS_ID, value, error);
          end
          else begin
            ahb.write(ADDRESS_SCRATCH, 32'ha500_0000 + 32'(k), error);
          end
          done_time = $realtime;
        end
        begin
          #(offset);
          core_rst_n = 1'b0;
          assert_time = $realtime;
          repeat (core_reset_cycles) @(posedge core_clk);
          #(core_period * 0.4);
          core_rst_n = 1'b1;
          release_time = $realtime;
        end
      join
      if (ahb.hung) begin
        abort_run($sformatf("transfer %0d hung with a core reset %0.2f ns into it", k, offset));
      end
      if (error && done_time < assert_time) begin
        fail($sformatf("transfer %0d answered ERROR before the core reset", k));
      end
      if (was_read && !error && value !== RESET_ID) begin
        fail($sformatf("read %0d across a core reset returned 0x%08h", k, value));
      end

      // Read SCRATCH first, whatever the cut write answered
      first_read_after_core_reset(release_time, ADDRESS_SCRATCH, value);
      if (value !== 32'h0) begin
        fail($sformatf("SCRATCH 0x%08h after a core reset %0.2f ns into transfer %0d", value, offset, k));
      end
      check_register(ADDRESS_CONTROL, RESET_CONTROL, "CONTROL after the core reset");
    end
    note("core reset at minimum length in 40 phases of an AHB transfer");

    // Assert the reset at each quarter core cycle from 6 cycles before the address phase to 2 after
    begin
      int lead_count;
      lead_count = 32;
      for (int k = 0; k < lead_count; k++) begin
        core_reset_before_write(k, core_period * (6.0 - real'(k) / 4.0) - 0.05);
      end
      note($sformatf("core reset at minimum length in %0d leads before a write, SCRATCH as each write left it", lead_count));
    end

    // Finish with a clean round trip
    check_reset_values(32'h0);
    round_trip(100, 100);

    // Run one V-cycle on the sweep case's right-hand side
    register_write(ADDRESS_CONTROL, RESET_CONTROL);
    register_write(ADDRESS_COUNT, 32'h1);
    operation(OPERATION_VCYCLE, 40000, "VCYCLE");
    register_read(ADDRESS_STATUS, value);
    if (value !== 32'h0000_0100) begin
      fail($sformatf("STATUS read 0x%08h after one V-cycle, expected 0x00000100", value));
    end

    // Reset during the level-0 residual pass of the next VCYCLE
    // The V-cycle count and the residual sum must return to 0, and the V-cycles of another
    // right-hand side that follow CLEAR and LOAD_RHS must match their model exactly.
    start_command(OPERATION_VCYCLE);
    repeat (VCYCLE_RESET_CYCLES) @(posedge core_clk);
    note("core reset during VCYCLE");
    pulse_core_reset(core_reset_cycles, 1'b0, 1'b0, release_time);
    first_write_after_core_reset(release_time, 32'h0ff1_ce03);
    register_write(ADDRESS_SCRATCH, 32'h0);
    check_reset_values(32'h0);

    // Run V-cycles on another right-hand side from CLEAR
    run_case("dirichlet_vcycle", 1'b1, 100, 100);
  endtask

  // Cut a SCRATCH write with a minimum bus reset and read SCRATCH first after the release
  // The cut write has taken effect or not, so the first read returns the old or the new value
  // and every later read the same. A bus reset shorter than its minimum lets that read complete
  // on the cut write's late acknowledge.
  task automatic cut_write_then_read(input int index, input realtime offset);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] first_value;
    logic error;
    old_value = 32'h3c00_0000 + 32'(index);
    new_value = 32'hc3ff_0000 + 32'(index);
    register_write(ADDRESS_SCRATCH, old_value);
    ahb.align();
    fork
      begin
        ahb.write(ADDRESS_SCRATCH, new_value, error);
      end
      begin
        #(offset);
        ahb_hresetn = 1'b0;
        repeat (fabric_reset_cycles - 1) @(posedge fabric_clk);
      end
    join
    if (ahb.hung) begin
      abort_run($sformatf("write %0d hung with a bus reset %0.2f ns into it", index, offset));
    end

    // Read the cut write's register in the first cycle after the release
    release_fabric_reset();
    ahb.read(ADDRESS_SCRATCH, first_value, error);
    if (ahb.hung) begin
      abort_run($sformatf("first read after bus reset %0d hung", index));
    end
    if (error) begin
      fail($sformatf("first read after bus reset %0d answered ERROR", index));
    end
    else if (first_value !== old_value && first_value !== new_value) begin
      fail($sformatf("SCRATCH read 0x%08h after a bus reset %0.2f ns into its write, expected 0x%08h or 0x%08h",
                     first_value, offset, old_value, new_value));
    end
    check_register(ADDRESS_SCRATCH, first_value, "SCRATCH read again after the cut write");
  endtask

  // Run the bus reset tests while the core loads
  task automatic test_reset_fabric();
    logic [31:0] value;
    logic error;
    start_design();
    load_case("sweep");
    register_write(ADDRESS_CONTROL, case_control & ~32'h1);
    register_write(ADDRESS_COUNT, 32'(case_count));
    operation(OPERATION_CLEAR, 4000, "CLEAR");

    // Start LOAD_RHS and keep the core busy
    start_command(OPERATION_LOAD_RHS);
    source.valid_percent = 30;
    for (int k = 0; k < GRID_WORDS; k++) begin
      source.push(case_rhs[k]);
    end

    // Reset the bus in each cycle of a transfer
    for (int k = 0; k < 24; k++) begin
      realtime offset;
      realtime assert_time;
      bit was_read;
      logic [31:0] read_value;
      logic read_error;
      was_read = (k % 2) == 1;
      offset = 0.41 * real'(k);
      ahb.align();
      fork
        begin
          if (was_read) begin
            ahb.read(ADDRESS_ID, read_value, read_error);
          end
          else begin
            ahb.write(ADDRESS_SCRATCH, 32'hc000_0000 + 32'(k), read_error);
          end
        end
        begin
          #(offset);
          ahb_hresetn = 1'b0;
          assert_time = $realtime;

          // Check HREADYOUT once the bus reset has been synchronised
          @(posedge fabric_clk);
          @(posedge fabric_clk);
          for (int c = 2; c < fabric_reset_cycles - 1; c++) begin
            @(negedge fabric_clk);
            if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
              fail($sformatf("HREADYOUT %b HRESP %b in fabric cycle %0d of the bus reset", ahb_hreadyout, ahb_hresp,
                             c + 1));
            end
            @(posedge fabric_clk);
          end
        end
      join
      if (ahb.hung) begin
        abort_run($sformatf("transfer %0d hung", k));
      end
      if (!ahb.aborted && was_read && !read_error && read_value !== RESET_ID) begin
        fail($sformatf("read %0d before the bus reset returned 0x%08h", k, read_value));
      end

      // Write in the first cycle after the release
      release_fabric_reset();
      ahb.write(ADDRESS_SCRATCH, 32'h5eed_0000 + 32'(k), error);
      if (error || ahb.hung) begin
        fail($sformatf("first write after bus reset %0d failed", k));
      end
      check_register(ADDRESS_SCRATCH, 32'h5eed_0000 + 32'(k), "SCRATCH written in the first cycle");
      check_register(ADDRESS_CONTROL, case_control & ~32'h1, "CONTROL kept through the bus reset");
      check_register(ADDRESS_COUNT, 32'(case_count), "COUNT kept through the bus reset");
    end
    note("bus reset in 24 phases of a transfer");

    // Cut a write at each quarter fabric cycle of its first 12 cycles
    begin
      int cut_count;
      cut_count = 48;
      for (int k = 0; k < cut_count; k++) begin
        cut_write_then_read(k, fabric_period * real'(k) / 4.0 + 0.05);
      end
      note($sformatf("bus reset cut a SCRATCH write in %0d phases, first read after each returned the old or the new value",
                     cut_count));
    end

    // Let the load finish and use it
    wait_until_idle(4000, "LOAD_RHS");
    source.valid_percent = 100;
    if (source.pending() != 0) begin
      fail($sformatf("%0d grid-in words left after LOAD_RHS", source.pending()));
    end
    note("LOAD_RHS finished through the bus resets");
    sweep_and_measure(case_count, 1'b0);
    read_out_and_compare(100);
    check_error_bits(32'h0, 32'h0, "after the round trip");
  endtask

  // Run both resets together from a random start
  task automatic test_reset_both();
    realtime core_release;
    core_rst_n = 1'b1;
    ahb_hresetn = 1'b1;

    // Drive random inputs before any reset
    note("random inputs before reset");
    ahb.random_drive = 1'b1;
    sink.check_enable = 1'b0;
    sink.ready_percent = 50;
    source.valid_percent = 50;
    for (int k = 0; k < 200; k++) begin
      source.push({next_random(), next_random(), next_random(), next_random()});
    end
    repeat (400) @(posedge core_clk);

    // Assert both resets together
    #(core_period * random_fraction());
    core_rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    note("both resets asserted");
    fork
      begin
        repeat (core_reset_cycles) @(posedge core_clk);
        #(core_period * 0.4);
        core_rst_n = 1'b1;
        core_release = $realtime;
      end
      begin
        @(posedge fabric_clk);
        ahb.random_drive = 1'b0;
        #(ahb.drive_delay);
        ahb.drive_idle();
        source.flush();
        repeat (fabric_reset_cycles - 2) @(posedge fabric_clk);
        release_fabric_reset();
      end
    join
    ahb.idle_check = 1'b1;
    sink.check_enable = 1'b1;
    sink.ready_percent = 100;
    sink.flush();

    // Access in the first cycle after both releases
    first_write_after_core_reset(core_release, 32'h0dd0_0001);
    register_write(ADDRESS_SCRATCH, 32'h0);
    check_reset_values(32'h0);
    note("registers at reset values after the random start");
    check_grid_out_silent(100, "after both resets");
    round_trip(100, 100);
  endtask

  // Place a bus reset against a core reset around one transfer
  // Kind 0 is a SCRATCH word write whose data phase waits for the acknowledge, kind 1 a byte
  // write that gets ERROR for its size, and kind 2 a word write while the slave already sees the
  // core reset. The bus reset falls the offset after the core reset for kind 0, and the offset
  // after the edge before the address phase for the others. Both resets hold for their minimum
  // lengths, and the monitor of the bus response checks every cycle in which the bus reset acts.
  task automatic reset_response_case(input int kind, input int index, input realtime offset);
    realtime address_edge;
    realtime core_fall;
    realtime bus_fall;
    realtime core_release;
    logic [31:0] read_data;
    logic [31:0] value;
    logic [31:0] pattern;
    logic error;
    register_write(ADDRESS_CONTROL, 32'h0000_5551);

    // Take the address phase at the sixth fabric edge from here
    ahb.align();
    address_edge = ahb.last_rising_edge + 6.0 * fabric_period;

    // Place both reset falls
    // The 0.1 ns keeps every reset edge off the fabric edges and the master's drive points.
    if (kind == 2) begin
      core_fall = address_edge - 4.0 * fabric_period + 0.1;
      bus_fall = address_edge - fabric_period + 0.1 + offset;
    end
    else if (kind == 1) begin
      core_fall = address_edge + fabric_period + 0.1;
      bus_fall = address_edge - fabric_period + 0.1 + offset;
    end
    else begin
      core_fall = address_edge + fabric_period + 0.1;
      bus_fall = core_fall + offset;
    end
    fork
      // Run the transfer
      begin
        repeat (5) ahb.align();
        ahb.transfer(1'b1, ADDRESS_SCRATCH, 32'h7e00_0000 + 32'(index), (kind == 1) ? 3'd0 : 3'd2, read_data,
                     error);
      end
      // Pulse the core reset
      begin
        #(core_fall - $realtime);
        core_rst_n = 1'b0;
        repeat (core_reset_cycles) @(posedge core_clk);
        #(core_period * 0.4);
        core_rst_n = 1'b1;
        core_release = $realtime;
      end
      // Pulse the bus reset
      begin
        #(bus_fall - $realtime);
        ahb_hresetn = 1'b0;
        repeat (fabric_reset_cycles - 1) @(posedge fabric_clk);
        release_fabric_reset();
      end
    join

    // Check the transfer's own response
    if (ahb.hung) begin
      abort_run($sformatf("transfer %0d hung with a bus reset %0.3f ns from its reference", index, offset));
    end
    if (kind != 0 && !ahb.aborted && !error) begin
      fail($sformatf("transfer %0d answered OKAY, expected ERROR", index));
    end

    // Read SCRATCH first, then write it and read it back
    first_read_after_core_reset(core_release, ADDRESS_SCRATCH, value);
    if (value !== 32'h0) begin
      fail($sformatf("SCRATCH 0x%08h after both resets around transfer %0d, expected 0x00000000", value, index));
    end
    check_register(ADDRESS_CONTROL, RESET_CONTROL, "CONTROL after both resets");
    pattern = 32'h5a5a_0000 + 32'(index);
    register_write(ADDRESS_SCRATCH, pattern);
    check_register(ADDRESS_SCRATCH, pattern, "SCRATCH written after both resets");
  endtask

  // Sweep the bus reset in eighths of a fabric cycle against a core reset
  task automatic test_reset_response();
    string names [3];
    int offset_count;
    int failed;
    int failures_before;
    names = '{"SCRATCH write waiting for its acknowledge", "byte write answered ERROR",
              "word write during the core reset"};
    offset_count = 48;
    start_design();

    // Sweep each kind and count the offsets that fail
    for (int kind = 0; kind < 3; kind++) begin
      note($sformatf("bus reset in %0d eighths of a fabric cycle around a %s", offset_count, names[kind]));
      failed = 0;
      for (int k = 0; k < offset_count; k++) begin
        failures_before = failures + ahb.protocol_errors;
        reset_response_case(kind, kind * offset_count + k, fabric_period * real'(k) / 8.0);
        if (failures + ahb.protocol_errors > failures_before) begin
          failed++;
          note($sformatf("offset %0d eighths around a %s failed", k, names[kind]));
        end
      end
      note($sformatf("%0d of %0d offsets around a %s failed", failed, offset_count, names[kind]));
    end
  endtask


  initial begin
    realtime phase_ps;

    // Read the run settings
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("fabric_reset_cycles=%d", fabric_reset_cycles));
    random_state = 32'h9e37_79b9 ^ (32'(seed) * 32'h0101_0101);
    void'(next_random());
    ahb.random_state = next_random() | 32'h1;
    source.random_state = next_random() | 32'h1;
    sink.random_state = next_random() | 32'h1;

    // Offset the fabric clock differently in each run
    fabric_phase = fabric_period * random_fraction();
    ahb.drive_delay = fabric_period / 4.0;
    source.drive_delay = core_period / 4.0;
    sink.drive_delay = core_period / 4.0;
    note($sformatf("core %0.4f ns, fabric %0.4f ns, fabric phase %0.3f ns, seed %0d", core_period, fabric_period,
                   fabric_phase, seed));

    // Quiet inputs
    core_rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    scan_enable = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    start_clocks();

    // Dispatch the run
    case (test_name)
      "workload": begin
        watchdog_ns = 400000.0;
        test_workload();
      end
      "latency": begin
        watchdog_ns = 40000.0;
        test_latency();
      end
      "registers": begin
        watchdog_ns = 100000.0;
        test_registers();
      end
      "reset_core": begin
        watchdog_ns = 200000.0;
        test_reset_core();
      end
      "reset_fabric": begin
        watchdog_ns = 100000.0;
        test_reset_fabric();
      end
      "reset_both": begin
        watchdog_ns = 100000.0;
        test_reset_both();
      end
      "reset_response": begin
        watchdog_ns = 40000.0;
        test_reset_response();
      end
      "backpressure", "periodic", "corner", "saturation", "smooth": begin
        string name;
        bit one_at_a_time;
        int percent;
        one_at_a_time = 1'b1;
        percent = 100;
        watchdog_ns = 500000.0;
        case (test_name)
          "backpressure": begin
            name = "periodic_vcycle";
            one_at_a_time = 1'b0;
            percent = 50;
            rewrite_in_vcycle = 1'b1;
            watchdog_ns = 700000.0;
          end
          "periodic": name = "periodic_vcycle";
          "corner": name = "corner_delta";
          "saturation": name = "saturation";
          default: name = "smooth_rhs";
        endcase
        start_design();
        run_case(name, one_at_a_time, percent, percent);
        if (test_name == "periodic") begin
          check_receive_while_grid_out_stalled();
        end
        if (rewrite_in_vcycle) begin
          check_register(ADDRESS_CONTROL, rewritten_control, "CONTROL written during VCYCLE");
          check_register(ADDRESS_COUNT, 32'h1, "COUNT written during VCYCLE");
        end
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase
    note("done");
    finish_run();
  end

endmodule
