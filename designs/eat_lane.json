{
  "top": "eat_lane",
  "files": [
    "rtl/eat_bf16_round.v",
    "rtl/eat_clock_gate.v",
    "rtl/eat_exp2.v",
    "rtl/eat_exp_table.v",
    "rtl/eat_fp_add.v",
    "rtl/eat_fp_compress.v",
    "rtl/eat_fp_cosine_segment.v",
    "rtl/eat_fp_exp_step.v",
    "rtl/eat_fp_leading_zeros.v",
    "rtl/eat_fp_max.v",
    "rtl/eat_fp_mul.v",
    "rtl/eat_fp_mul_narrow.v",
    "rtl/eat_fp_pack.v",
    "rtl/eat_lane.v",
    "rtl/eat_lane_array.v",
    "rtl/eat_lane_config.v",
    "rtl/eat_lane_edge_port.v",
    "rtl/eat_lane_index_queue.v",
    "rtl/eat_lane_result.v",
    "rtl/eat_lane_row_queue.v",
    "rtl/eat_lane_scheduler.v",
    "rtl/eat_lane_tree.v",
    "rtl/eat_lane_weight.v",
    "rtl/eat_position.v",
    "rtl/eat_reciprocal.v",
    "rtl/eat_sram_256x32.v",
    "rtl/eat_sram_256x64.v",
    "rtl/eat_sram_64x256.v",
    "rtl/eat_sync.v",
    "rtl/eat_tail.v",
    "rtl/eat_weight_bin.v",
    "rtl/eat_weight_unit.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "eat_tile_tb",
    "files": [
      "rtl/eat_sram_256x256.v",
      "rtl/eat_tile.v",
      "rtl/eat_tile_apb_slave.v",
      "rtl/eat_tile_bank_arbiter.v",
      "rtl/eat_tile_crossbar.v",
      "rtl/eat_tile_dispatcher.v",
      "rtl/eat_tile_egress.v",
      "rtl/eat_tile_fill.v",
      "rtl/eat_tile_registers.v",
      "rtl/eat_tile_request_queue.v",
      "rtl/eat_tile_reset.v",
      "rtl/eat_tile_return.v",
      "rtl/eat_tile_round_robin.v",
      "rtl/eat_tile_skid_buffer.v",
      "tb/eat_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=bank",
      "+test=framing",
      "+test=ranges",
      "+test=table",
      "+test=fill",
      "+test=registers",
      "+test=core_reset +seed=2 +verilator+rand+reset+2",
      "+test=apb_reset +seed=3 +verilator+rand+reset+2",
      "+test=both_resets +seed=4 +verilator+rand+reset+2",
      "+test=reset_framing +seed=5 +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/eat_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/eat_lane/config.mk",
    "sdc": [
      "constraints/eat_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
