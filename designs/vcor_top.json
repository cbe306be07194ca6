{
  "top": "vcor_top",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_64x28.sv",
    "rtl/vcor_norm_csa_tree.sv",
    "rtl/vcor_scale.sv",
    "rtl/vcor_norm_lerp.sv",
    "rtl/vcor_norm.sv",
    "rtl/vcor_part_counter.sv",
    "rtl/vcor_part_select.sv",
    "rtl/vcor_part_sweep.sv",
    "rtl/vcor_part_accumulate.sv",
    "rtl/vcor_part.sv",
    "rtl/vcor_ingress.sv",
    "rtl/vcor_bcast.sv",
    "rtl/vcor_power.sv",
    "rtl/vcor_cfg_skid.sv",
    "rtl/vcor_cfg.sv",
    "rtl/vcor_readout_fifo.sv",
    "rtl/vcor_readout_marker.sv",
    "rtl/vcor_readout_pair.sv",
    "rtl/vcor_readout_power_file.sv",
    "rtl/vcor_readout_threshold.sv",
    "rtl/vcor_readout.sv",
    "rtl/vcor_snapshot.sv",
    "rtl/vcor_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "vcor_tb",
    "files": [
      "tb/vcor_tb_pkg.sv",
      "tb/vcor_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/vv_grid.hex",
      "tests/cases/ief_table.hex"
    ],
    "seconds": 15,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=1",
      "+test=reset +seed=1",
      "+test=spacing +seed=1",
      "+test=handshake +seed=1",
      "+test=overrun +seed=1",
      "+test=tables +seed=1",
      "+test=saturate +seed=1",
      "+test=reset,link_reset +seed=2",
      "+test=handshake,short_power,short_sweep +seed=2",
      "+test=overrun,overrun_edge,overrun_load +seed=2",
      "+test=arith +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/vcor_model.py",
  "macros": [
    "vcor_part",
    "fakeram7_256x32",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/vcor_top/settings.mk",
    "sdc": [
      "constraints/vcor_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_readout_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
