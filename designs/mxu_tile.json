{
  "top": "mxu_tile",
  "files": [
    "rtl/mxu_pkg.sv",
    "rtl/mxu_clock_gate.sv",
    "rtl/mxu_pe.sv",
    "rtl/mxu_weight_bank.sv",
    "rtl/mxu_column_decoder.sv",
    "rtl/mxu_acc_bank.sv",
    "rtl/mxu_tile_control.sv",
    "rtl/mxu_write_buffer.sv",
    "rtl/mxu_tile_drain.sv",
    "rtl/mxu_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mxu_cluster_tb",
    "files": [
      "rtl/mxu_sync.sv",
      "rtl/mxu_reset_sync.sv",
      "rtl/mxu_skid_buffer.sv",
      "rtl/mxu_reset_control.sv",
      "rtl/mxu_apb_slave.sv",
      "rtl/mxu_apb_crossing.sv",
      "rtl/mxu_registers.sv",
      "rtl/mxu_sequencer.sv",
      "rtl/mxu_spine.sv",
      "rtl/mxu_weight_router.sv",
      "rtl/mxu_drain_arbiter.sv",
      "rtl/mxu_requant_lane.sv",
      "rtl/mxu_out_packer.sv",
      "rtl/mxu_requantizer.sv",
      "rtl/mxu_cluster.sv",
      "macros/ICGx1_ASAP7_75t_L.sv",
      "tb/mxu_bench_pkg.sv",
      "tb/mxu_cluster_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.g_tile[0].u_tile",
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
      "+test=packet +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mxu_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mxu_tile/config.mk",
    "sdc": [
      "constraints/mxu_tile/func.sdc"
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