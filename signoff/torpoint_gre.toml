# ============================================================================
# torpoint_gre.toml   Sign-off configuration of the top level
# ============================================================================

include = "signoff/torpoint_gre.limits.toml"
design  = "designs/torpoint_gre.json"
patience = 4

[files]
synth = "build/torpoint_gre/synth/torpoint_gre.v"
def   = "build/torpoint_gre/final/torpoint_gre.def"
gds   = "build/torpoint_gre/final/torpoint_gre.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/torpoint_gre.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/torpoint_gre_shift.sdc"]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["rtl/sim/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/sim/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/sim/fakeram7_256x32.sv"]

[[macro]]
name = "gre_port"
lef  = "build/gre_port/abstract/gre_port.lef"
gds  = "build/gre_port/final/gre_port.gds"
lib  = { slow = "build/gre_port/abstract/gre_port_slow.lib", typical = "build/gre_port/abstract/gre_port_typical.lib", fast = "build/gre_port/abstract/gre_port_fast.lib" }

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------
# In shift the tester's scan_clk is declared on each clock port under a
# name of its own (constraints of the shift mode), with scan_clk's limits
[[timing.clock]]
name           = "scan_clk_*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.100]

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------
# Chain ends keep half a period in the functional mode too
[[timing.port]]
name       = "scan_*"
modes      = ["func"]
input_pct  = [0, 50]
output_pct = [0, 50]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5

# Every port in scan shift
[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0, 50]
output_pct = [0, 50]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5

# Clocks and resets, with the specification's driver and load
[[timing.port]]
name       = "*"
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------
# ------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["dma_req_addr[0]", "dma_req_addr[1]", "dma_req_addr[2]", "dma_req_addr[3]", "dma_req_addr[4]"]
reason = "every DMA request reads one 32-byte block, so bits 4:0 of its address are zero (interface, DMA port)"

[[allow]]
what   = "unread_input"
names  = ["cmd_index_addr[0]", "cmd_index_addr[1]", "cmd_index_addr[2]", "cmd_index_addr[3]", "cmd_index_addr[4]"]
reason = "the index vector is 32-byte aligned and bits 4:0 of its address are ignored (interface, command port)"

[[allow]]
what   = "unread_input"
names  = ["cfg_htrans[0]"]
reason = "NONSEQ and SEQ both start an access and IDLE and BUSY none, so only HTRANS[1] is read (interface, AHB-Lite port)"

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops and stitched after placement"

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------
# The raw resets of the core and of each port also enter the partitions,
# whose reset synchronizers the partition's own sign-off checks under its
# reset entry; here they end on macro pins.
[[crossing]]
scheme = "other"
from   = ["core_rst_n", "port_rst_n_*"]
to     = ["u_port*.core_rst_n", "u_port*.port_rst_n"]
modes  = ["func"]
reason = "each partition synchronizes its core and port resets itself (gre_port, reset entry of its sign-off); the top only routes the raw reset to the pin"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "hresetn"]
modes  = ["func"]
reason = "raw resets reach only the reset synchronizers"

# The top passes scan_in straight to the partitions' chain inputs, which
# only scan flops read, and only while scan_en is high
[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_port*.scan_in"]
modes  = ["func"]
reason = "scan data: read by the partitions' scan flops only in shift, and scan_en is held low in the functional mode"

# AHB-Lite to core bridge (specification, configuration bridge): a
# four-phase handshake with a two-stage synchronizer on each flag
[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg.request", "u_cfg.acknowledge", "u_cfg.irq_core"]
reason = "handshake flags and the interrupt level, each through a two-stage synchronizer (gre_sync); each changes only after the other side's flag"

[[crossing]]
scheme = "reset"
from   = ["u_front_reset.stage2"]
reason = "the core side's synchronized reset reaches the AHB side only through the two-stage synchronizer u_cfg.u_core_reset_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg.bundle_index", "u_cfg.bundle_wdata", "u_cfg.bundle_write"]
reason = "the access bundle is loaded before the request rises and held until the synchronized acknowledge; the core side reads it only on the synchronized request's edge"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg.core_read_data"]
reason = "the core side's reply is loaded before the acknowledge rises and held until the next request; the AHB side reads it only once the synchronized acknowledge is seen"
