{
  "top": "mxu_cluster",
  "files": [
    "build/c0/src/rtl/mxu_pkg.sv",
    "build/c0/src/rtl/mxu_sync.sv",
    "build/c0/src/rtl/mxu_reset_sync.sv",
    "build/c0/src/rtl/mxu_clock_gate.sv",
    "build/c0/src/rtl/mxu_skid_buffer.sv",
    "build/c0/src/rtl/mxu_weight_bank.sv",
    "build/c0/src/rtl/mxu_acc_bank.sv",
    "build/c0/src/rtl/mxu_write_buffer.sv",
    "build/c0/src/rtl/mxu_column_decoder.sv",
    "build/c0/src/rtl/mxu_pe.sv",
    "build/c0/src/rtl/mxu_tile_control.sv",
    "build/c0/src/rtl/mxu_tile_drain.sv",
    "build/c0/src/rtl/mxu_tile.sv",
    "build/c0/src/rtl/mxu_reset_control.sv",
    "build/c0/src/rtl/mxu_apb_slave.sv",
    "build/c0/src/rtl/mxu_apb_crossing.sv",
    "build/c0/src/rtl/mxu_registers.sv",
    "build/c0/src/rtl/mxu_sequencer.sv",
    "build/c0/src/rtl/mxu_spine.sv",
    "build/c0/src/rtl/mxu_weight_router.sv",
    "build/c0/src/rtl/mxu_drain_arbiter.sv",
    "build/c0/src/rtl/mxu_requant_lane.sv",
    "build/c0/src/rtl/mxu_out_packer.sv",
    "build/c0/src/rtl/mxu_requantizer.sv",
    "build/c0/src/rtl/mxu_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "apb_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mxu_cluster_tb",
    "files": [
      "macros/ICGx1_ASAP7_75t_L.sv",
      "build/c0/src/tb/mxu_bench_pkg.sv",
      "build/c0/src/tb/mxu_cluster_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=streamed +seed=4",
      "+test=sequence +seed=5 +collide",
      "+test=parity +seed=6",
      "+test=stall +seed=7",
      "+test=reset_core +seed=8",
      "+test=reset_apb +seed=9",
      "+test=reset_both +seed=10",
      "+test=random_start +seed=11",
      "+test=packet +seed=12 +fence +offset=-20 +span=4"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mxu_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_64x64",
    "mxu_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mxu_cluster/config.mk",
    "sdc": [
      "constraints/mxu_cluster/func.sdc"
    ]
  },
  "goal": {
    "figure": "macs_per_cycle",
    "claimed": 256
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
