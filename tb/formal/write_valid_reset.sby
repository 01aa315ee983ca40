# ============================================================================
# write_valid_reset.sby   The store's write flag without its reset, on the
#                         RTL and on a copy whose any_valid keeps no reset
# ============================================================================

[tasks]
rtl
control

[options]
mode prove
depth 4
multiclock on
control: expect fail

[engines]
smtbmc yices

[script]
read_slang -D SYNTHESIS gre_pkg.sv gre_reorder.sv gre_reorder_commit.sv gre_reorder_slice.sv gre_sram_256x128.sv fakeram_256x128.sv gre_clock_gate.sv ICGx1_ASAP7_75t_R.sv write_valid_reset.sv --top gre_reorder --blackboxed-module gre_reorder_slice --blackboxed-module ICGx1_ASAP7_75t_R
cutpoint -blackbox
prep -top gre_reorder

[files]
rtl/gre_pkg.sv
rtl: rtl/gre_reorder.sv
control: build/formal/control/gre_reorder.sv
rtl/gre_reorder_commit.sv
rtl/gre_reorder_slice.sv
rtl/gre_sram_256x128.sv
rtl/sim/fakeram_256x128.sv
rtl/gre_clock_gate.sv
rtl/sim/ICGx1_ASAP7_75t_R.sv
tb/formal/write_valid_reset.sv
