rtl/gre_pkg.sv
rtl/gre_async_fifo.sv
rtl/gre_cfg.sv
rtl/gre_clock_gate.sv
rtl/gre_cmd.sv
rtl/gre_dispatch.sv
rtl/gre_index_fetch.sv
rtl/gre_key_cache.sv
rtl/gre_merge.sv
rtl/gre_merge_arbiter.sv
rtl/gre_merge_stage.sv
rtl/gre_plane_link.sv
rtl/gre_port.sv
rtl/gre_port_asm.sv
rtl/gre_port_rx.sv
rtl/gre_port_tags.sv
rtl/gre_port_tx.sv
rtl/gre_reorder.sv
rtl/gre_reorder_commit.sv
rtl/gre_reorder_slice.sv
rtl/gre_reset_sync.sv
rtl/gre_sram_256x128.sv
rtl/gre_sram_256x32.sv
rtl/gre_sram_256x64.sv
rtl/gre_sync.sv
rtl/gre_translate.sv
rtl/torpoint_gre.sv
rtl/sim/ICGx1_ASAP7_75t_R.sv
rtl/sim/fakeram7_256x32.sv
rtl/sim/fakeram_256x64.sv
rtl/sim/fakeram_256x128.sv
tb/gre_tb_pkg.sv
tb/tb_ahb_master.sv
tb/tb_cmd_source.sv
tb/tb_dma.sv
tb/tb_host_sink.sv
tb/tb_plane.sv
tb/tb_scoreboard.sv
tb/tb.sv
