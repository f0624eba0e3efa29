{
  "top": "ring_stop",
  "files": [
    "build/eco/src/rtl/ring_stop_pkg.sv",
    "build/eco/src/rtl/sync_2ff.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/skid_buffer.sv",
    "build/eco/src/rtl/secded_encode.sv",
    "build/eco/src/rtl/secded_decode.sv",
    "build/eco/src/rtl/flop_fifo.sv",
    "build/eco/src/rtl/sram_2p.sv",
    "build/eco/src/rtl/sram_rx_queue.sv",
    "build/eco/src/rtl/sram_tx_queue.sv",
    "build/eco/src/rtl/rx_path.sv",
    "build/eco/src/rtl/tx_path.sv",
    "build/eco/src/rtl/slot_hold.sv",
    "build/eco/src/rtl/slot_reserve.sv",
    "build/eco/src/rtl/class_ctrl.sv",
    "build/eco/src/rtl/ring_channel.sv",
    "build/eco/src/rtl/ring_class.sv",
    "build/eco/src/rtl/apb_bridge.sv",
    "build/eco/src/rtl/reg_block.sv",
    "build/eco/src/rtl/ring_stop.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "ring_stop_tb",
    "files": ["build/eco/src/tb/ring_stop_model.sv", "build/eco/src/tb/ring_stop_ring.sv", "build/eco/src/tb/ring_stop_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=collisions",
      "+test=starvation",
      "+test=hold_order",
      "+test=lost_slots",
      "+test=ecc",
      "+test=apb",
      "+test=enable",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=mixed +seed=1",
      "+test=mixed +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/tb/ring_stop_model.sv",
  "macros": ["fakeregfile_128x64", "fakeregfile_64x64", "fakeregfile_32x46"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_flits_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
