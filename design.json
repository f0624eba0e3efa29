{
  "top": "ring_stop",
  "files": [
    "rtl/ring_stop_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/skid_buffer.sv",
    "rtl/secded_encode.sv",
    "rtl/secded_decode.sv",
    "rtl/flop_fifo.sv",
    "rtl/sram_2p.sv",
    "rtl/sram_rx_queue.sv",
    "rtl/sram_tx_queue.sv",
    "rtl/rx_path.sv",
    "rtl/tx_path.sv",
    "rtl/slot_hold.sv",
    "rtl/slot_reserve.sv",
    "rtl/class_ctrl.sv",
    "rtl/ring_channel.sv",
    "rtl/ring_class.sv",
    "rtl/apb_bridge.sv",
    "rtl/reg_block.sv",
    "rtl/ring_stop.sv"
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
    "files": ["tb/ring_stop_model.sv", "tb/ring_stop_ring.sv", "tb/ring_stop_tb.sv"],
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
  "model": "tb/ring_stop_model.sv",
  "macros": ["fakeregfile_128x64", "fakeregfile_64x64", "fakeregfile_32x46"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_flits_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
