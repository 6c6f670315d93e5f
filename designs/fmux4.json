{
  "top": "fmux4",
  "files": [
    "rtl/levels/fmux4.v",
    "rtl/fmux_bias_bal.v",
    "rtl/fmux_car_out.v",
    "rtl/fmux_carrier_map.v",
    "rtl/fmux_cell_in.v",
    "rtl/fmux_clock_gate.v",
    "rtl/fmux_clock_mux.v",
    "rtl/fmux_handshake_dst.v",
    "rtl/fmux_handshake_src.v",
    "rtl/fmux_noise.v",
    "rtl/fmux_noise_rom.v",
    "rtl/fmux_occ.v",
    "rtl/fmux_p1_build.v",
    "rtl/fmux_pclk_gate.v",
    "rtl/fmux_regs.v",
    "rtl/fmux_reset_sync.v",
    "rtl/fmux_rotator_rom.v",
    "rtl/fmux_samp_arith.v",
    "rtl/fmux_samp_path.v",
    "rtl/fmux_sched.v",
    "rtl/fmux_smp_in.v",
    "rtl/fmux_sram_1p.v",
    "rtl/fmux_sram_2p.v",
    "rtl/fmux_sym_buf.v",
    "rtl/fmux_sync.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_samp",
      "period_ns": 9.1146,
      "target_ns": 9.1146
    },
    {
      "port": "clk_cell",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "pclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "tclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_samp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cell_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fmux_tb",
    "files": [
      "tb/fmux4_level.svh",
      "tb/fmux_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/fmux4"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=mixed +seed=2",
      "+test=strobe +seed=3",
      "+test=reset_cell,stale_body +seed=4,13",
      "+test=reset_samp,strobe_held +seed=5,17",
      "+test=reset_apb,apb_release +seed=6,14",
      "+test=reset_all,error_reprime +seed=7,15 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=table +seed=8",
      "+test=cfgchange +seed=9",
      "+test=bias,plan_failure +seed=10,16",
      "+test=scan +seed=11",
      "+test=disable +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fmux_model.py",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/fmux.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
