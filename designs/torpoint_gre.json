{
  "top": "torpoint_gre",
  "files": [
    "rtl/gre_pkg.sv",
    "rtl/gre_async_fifo.sv",
    "rtl/gre_cfg.sv",
    "rtl/gre_clock_gate.sv",
    "rtl/gre_cmd.sv",
    "rtl/gre_dispatch.sv",
    "rtl/gre_index_fetch.sv",
    "rtl/gre_key_cache.sv",
    "rtl/gre_merge.sv",
    "rtl/gre_merge_arbiter.sv",
    "rtl/gre_merge_stage.sv",
    "rtl/gre_plane_link.sv",
    "rtl/gre_port.sv",
    "rtl/gre_port_asm.sv",
    "rtl/gre_port_rx.sv",
    "rtl/gre_port_tags.sv",
    "rtl/gre_port_tx.sv",
    "rtl/gre_reorder.sv",
    "rtl/gre_reorder_commit.sv",
    "rtl/gre_reorder_slice.sv",
    "rtl/gre_reset_sync.sv",
    "rtl/gre_sram_256x128.sv",
    "rtl/gre_sram_256x32.sv",
    "rtl/gre_sram_256x64.sv",
    "rtl/gre_sync.sv",
    "rtl/gre_translate.sv",
    "rtl/torpoint_gre.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.853333,
      "target_ns": 0.853333
    },
    {
      "port": "port_clk_0",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "port_clk_1",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "port_clk_2",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "port_clk_3",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "port_clk_4",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "port_clk_5",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "port_clk_6",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "port_clk_7",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "port_rst_n_0",
      "active": "low",
      "sync": false
    },
    {
      "port": "port_rst_n_1",
      "active": "low",
      "sync": false
    },
    {
      "port": "port_rst_n_2",
      "active": "low",
      "sync": false
    },
    {
      "port": "port_rst_n_3",
      "active": "low",
      "sync": false
    },
    {
      "port": "port_rst_n_4",
      "active": "low",
      "sync": false
    },
    {
      "port": "port_rst_n_5",
      "active": "low",
      "sync": false
    },
    {
      "port": "port_rst_n_6",
      "active": "low",
      "sync": false
    },
    {
      "port": "port_rst_n_7",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb",
    "files": [
      "tb/gre_tb_pkg.sv",
      "tb/tb_ahb_master.sv",
      "tb/tb_cmd_source.sv",
      "tb/tb_dma.sv",
      "tb/tb_host_sink.sv",
      "tb/tb_plane.sv",
      "tb/tb_scoreboard.sv",
      "tb/tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=short_resets"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/gre_reference.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32",
    "gre_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/torpoint_gre/config.mk",
    "sdc": [
      "constraints/torpoint_gre.sdc"
    ]
  },
  "goal": {
    "figure": "bench_payload_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
