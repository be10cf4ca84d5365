{
  "top": "atomic_engine",
  "files": [
    "rtl/atomic_engine_pkg.sv",
    "rtl/apb_registers.sv",
    "rtl/atomic_alu.sv",
    "rtl/atomic_engine.sv",
    "rtl/bit_synchronizer.sv",
    "rtl/chi_receive_channel.sv",
    "rtl/chi_receiver.sv",
    "rtl/chi_transmit_channel.sv",
    "rtl/chi_transmitter.sv",
    "rtl/clock_gate.sv",
    "rtl/data_array_port.sv",
    "rtl/execution_pipeline.sv",
    "rtl/find_first.sv",
    "rtl/flit_fifo.sv",
    "rtl/issue_scheduler.sv",
    "rtl/line_buffer.sv",
    "rtl/memory_bist.sv",
    "rtl/operation_queue.sv",
    "rtl/pending_line_table.sv",
    "rtl/regfile_64x64.sv",
    "rtl/register_queue.sv",
    "rtl/request_ingress.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/response_queue.sv",
    "rtl/secded_decoder.sv",
    "rtl/secded_encoder.sv",
    "rtl/snoop_sequencer.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x256.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "atomic_engine_tb",
    "files": [
      "tb/*.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=quarter",
      "+test=bist",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=ecc",
      "+test=snoop",
      "+test=ordering",
      "+test=credits",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/atomic_engine_tb_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/atomic_engine.sdc"
    ]
  },
  "goal": {
    "figure": "bench_run_cycles_per_100_ops",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}