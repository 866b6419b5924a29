// AHB-Lite slave on the fabric clock

module grid_memory_ahb_slave (
  input  logic        fabric_clk,
  input  logic        fabric_reset,
  input  logic        core_reset_fabric_n,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  output logic        request,
  output logic [9:0]  request_address,
  output logic        request_write,
  output logic [31:0] request_write_data,
  input  logic        acknowledge,
  input  logic [31:0] acknowledge_read_data
);

  localparam logic [2:0] SIZE_WORD = 3'b010;

  logic        busy;
  logic        error;
  logic        acknowledge_synchronised;
  logic        transfer_start;
  logic        transfer_rejected;
  logic        access_pending;
  logic        access_complete;
  logic        access_dropped;

  // Synchronise the acknowledge
  synchronizer #(.WIDTH(1)) acknowledge_synchronizer (
    .clock(fabric_clk),
    .data_in(acknowledge),
    .data_out(acknowledge_synchronised)
  );

  // Decode the address phase
  // Address phases are only sampled while this slave shows HREADYOUT high, so busy is low.
  // A transfer during a core reset is taken and then dropped with ERROR in its data phase.
  assign transfer_start = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign transfer_rejected = (ahb_hsize != SIZE_WORD);

  // Track the data phase
  assign access_pending = busy & ~error;
  assign access_complete = access_pending & request & acknowledge_synchronised & core_reset_fabric_n;
  assign access_dropped = access_pending & ~core_reset_fabric_n;

  // Step the transfer state
  // busy low and error low is idle, busy high alone is a data phase with wait states,
  // busy and error high is the first ERROR cycle, error alone the second.
  always_ff @(posedge fabric_clk) begin
    if (fabric_reset) begin
      busy <= 1'b0;
      error <= 1'b0;
    end else if (access_pending) begin
      if (access_dropped) begin
        error <= 1'b1;
      end else if (access_complete) begin
        busy <= 1'b0;
      end
    end else if (busy) begin
      busy <= 1'b0;
    end else if (transfer_start) begin
      busy <= 1'b1;
      error <= transfer_rejected;
    end else begin
      error <= 1'b0;
    end
  end

  // Hold the address phase
  // The held request is not reset, so a request that the core serves while it has not yet
  // seen a bus reset still reads consistent address and data.
  always_ff @(posedge fabric_clk) begin
    if (~fabric_reset & ~busy & transfer_start) begin
      request_address <= ahb_haddr[11:2];
      request_write <= ahb_hwrite;
    end
  end

  // Raise the request once the previous acknowledge has fallen
  always_ff @(posedge fabric_clk) begin
    if (fabric_reset) begin
      request <= 1'b0;
    end else if (access_dropped | access_complete) begin
      request <= 1'b0;
    end else if (access_pending & ~acknowledge_synchronised) begin
      request <= 1'b1;
    end
  end

  // Take the write data as the request rises
  // The master holds the write data through the wait states of the data phase.
  always_ff @(posedge fabric_clk) begin
    if (~fabric_reset & access_pending & ~request & ~acknowledge_synchronised) begin
      request_write_data <= ahb_hwdata;
    end
  end

  // Capture the read data
  always_ff @(posedge fabric_clk) begin
    if (fabric_reset) begin
      ahb_hrdata <= '0;
    end else if (access_complete & ~request_write) begin
      ahb_hrdata <= acknowledge_read_data;
    end
  end

  // Drive the response
  // The bus reset clears the error flop only at the edge after it starts to act, so HRESP is
  // masked like HREADYOUT. An ERROR set at that edge or the one before would otherwise show.
  assign ahb_hreadyout = ~busy | fabric_reset;
  assign ahb_hresp = error & ~fabric_reset;

endmodule
