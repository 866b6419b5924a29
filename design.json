{
  "top": "grid_memory",
  "files": [
    "rtl/grid_memory_pkg.sv",
    "rtl/bank_tile_pkg.sv",
    "rtl/bank_tile.sv",
    "rtl/bank_tile_lanes.sv",
    "rtl/bank_tile_memory.sv",
    "rtl/bank_tile_ports.sv",
    "rtl/bank_tile_row_buffer.sv",
    "rtl/bank_tile_sequencer.sv",
    "rtl/bank_tile_stencil.sv",
    "rtl/bank_tile_write_buffer.sv",
    "rtl/clock_gate.sv",
    "rtl/grid_memory.sv",
    "rtl/grid_memory_ahb_crossing.sv",
    "rtl/grid_memory_ahb_slave.sv",
    "rtl/grid_memory_broadcast.sv",
    "rtl/grid_memory_crossbar.sv",
    "rtl/grid_memory_grid_in.sv",
    "rtl/grid_memory_grid_out.sv",
    "rtl/grid_memory_latency_probe.sv",
    "rtl/grid_memory_registers.sv",
    "rtl/grid_memory_reset.sv",
    "rtl/regfile_64x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/synchronizer.sv",
    "rtl/transfer_arithmetic.sv",
    "rtl/transfer_arithmetic_compressor.sv",
    "rtl/transfer_arithmetic_prolongation.sv",
    "rtl/transfer_arithmetic_restriction.sv",
    "rtl/transfer_arithmetic_squarer.sv",
    "rtl/transfer_arithmetic_squares.sv",
    "rtl/transfer_unit.sv",
    "rtl/transfer_unit_command.sv",
    "rtl/transfer_unit_credit.sv",
    "rtl/transfer_unit_exchange.sv",
    "rtl/transfer_unit_face_send.sv",
    "rtl/transfer_unit_intake.sv",
    "rtl/transfer_unit_level_sizes.sv",
    "rtl/transfer_unit_potential_address.sv",
    "rtl/transfer_unit_probe.sv",
    "rtl/transfer_unit_receive.sv",
    "rtl/transfer_unit_send.sv",
    "rtl/transfer_unit_sequencer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "fabric_clk",
      "period_ns": 1.3333,
      "target_ns": 1.3333
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "grid_memory_tb",
    "files": [
      "tb/ahb_master.sv",
      "tb/stream_source.sv",
      "tb/stream_sink.sv",
      "tb/grid_memory_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=registers +seed=3",
      "+test=reset_core +seed=4",
      "+test=reset_fabric +seed=5",
      "+test=reset_both +seed=6",
      "+test=backpressure +seed=7",
      "+test=periodic +seed=8",
      "+test=corner +seed=9",
      "+test=saturation +seed=10",
      "+test=smooth +seed=11",
      "+test=reset_response +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/grid_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64",
    "bank_tile",
    "transfer_unit"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/grid_memory.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_sweep_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
