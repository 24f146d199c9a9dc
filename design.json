{
  "top": "dsync",
  "files": [
    "rtl/dsync_sync.sv",
    "rtl/dsync_rsync.sv",
    "rtl/dsync_cgate.sv",
    "rtl/dsync_clamp.sv",
    "rtl/dsync_sram.sv",
    "rtl/dsync_ingress.sv",
    "rtl/dsync_jc.sv",
    "rtl/dsync_sigma.sv",
    "rtl/dsync_compact.sv",
    "rtl/dsync_rate.sv",
    "rtl/dsync_pack.sv",
    "rtl/dsync_linebuf.sv",
    "rtl/dsync_readout.sv",
    "rtl/dsync_trs.sv",
    "rtl/dsync_loop.sv",
    "rtl/dsync_status.sv",
    "rtl/dsync_chan.sv",
    "rtl/dsync_regbank.sv",
    "rtl/dsync_ring.sv",
    "rtl/dsync_pwr.sv",
    "rtl/dsync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.451,
      "target_ns": 6.451
    },
    {
      "port": "clk_ring",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dsync_tb",
    "files": [
      "tb/dsync_tb_rand.sv",
      "tb/dsync_tb_client.sv",
      "tb/dsync_tb_gmp.sv",
      "tb/dsync_tb_demux.sv",
      "tb/dsync_tb_score.sv",
      "tb/dsync_tb_ring.sv",
      "tb/dsync_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mix +seed=1",
      "+test=mix +seed=2",
      "+test=periods",
      "+test=jc_errors",
      "+test=rates",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=domain",
      "+test=overflow",
      "+test=ring_access",
      "+test=chan_enable"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dsync_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_payload_words_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
