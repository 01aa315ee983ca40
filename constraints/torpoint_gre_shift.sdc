# ============================================================================
# torpoint_gre_shift.sdc   Top-level constraints, scan shift mode
# ============================================================================
# Times in ps, capacitance in fF. The file may be read twice, as the
# functional one.

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
# The tester drives scan_clk on every clock port. It is declared once for
# each port, with one waveform, so that each port's budget counts from the
# tree of its own port, as in the functional mode: scan_clk on core_clk,
# scan_clk_hclk on hclk and scan_clk_port_N on port_clk_N. The clocks are
# not grouped, so every path between them is timed as a path of one clock.
# With one clock name on every port, the budgets of the hclk and MAC ports
# counted from the mean arrival of the core tree, 180 ps later than the hclk
# registers' at the fast corner (run r23).
set scan_period 10000.0

create_clock -name scan_clk      -period $scan_period [get_ports core_clk]
create_clock -name scan_clk_hclk -period $scan_period [get_ports hclk]
for {set plane 0} {$plane < 8} {incr plane} {
    create_clock -name scan_clk_port_$plane -period $scan_period [get_ports port_clk_$plane]
}

set scan_clocks [get_clocks {scan_clk scan_clk_hclk scan_clk_port_*}]
set_clock_uncertainty -setup 100 $scan_clocks
set_clock_uncertainty -hold  10  $scan_clocks

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# The SRAMs have a typical view only, so their delays vary by 10%
set sram_cells [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64 */fakeram_256x128}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells

# ----------------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------------
# The tester holds scan_en and scan_mode high while shifting.
set_case_analysis 1 [get_ports {scan_en scan_mode}]

# ----------------------------------------------------------------------------
# Port loads and drivers
# ----------------------------------------------------------------------------
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Scan and functional ports
# ----------------------------------------------------------------------------
# The chains' ends get half the shift period. The functional ports are not
# observed while shifting; they get the same budget, which keeps every path
# from and to them timed. Each port counts from the clock of its domain:
# chains 6N to 6N+3 and 48 to 55 are on core_clk, 6N+4 and 6N+5 on
# port_clk_N and chain 56 on hclk (interface, scan port).
set scan_outside [expr {0.50 * $scan_period}]

proc shift_budget {clock inputs outputs} {
    set outside [at_mean_arrival $clock]
    if {[llength $inputs]} {
        set_input_delay  {*}$outside -max $::scan_outside $inputs
        set_input_delay  {*}$outside -min 0               $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $::scan_outside $outputs
        set_output_delay {*}$outside -min 0               $outputs
    }
}

set core_scan {}
for {set chain 0} {$chain < 57} {incr chain} {
    if {$chain >= 48 && $chain < 56 || $chain < 48 && $chain % 6 < 4} {
        lappend core_scan $chain
    }
}
set core_scan_in  [get_ports [lmap chain $core_scan {format "scan_in\[%d\]" $chain}]]
set core_scan_out [get_ports [lmap chain $core_scan {format "scan_out\[%d\]" $chain}]]

shift_budget scan_clk \
    [concat [get_ports {cmd_valid cmd_index_addr* cmd_rows* cmd_key* cmd_row_bytes* cmd_tag* dma_req_ready
                        dma_rsp_valid dma_rsp_data* host_ready}] $core_scan_in] \
    [concat [get_ports {cmd_ready dma_req_valid dma_req_addr* dma_rsp_ready host_valid host_data* host_last
                        host_bytes* host_end host_error host_tag*}] $core_scan_out]
shift_budget scan_clk_hclk \
    [get_ports {cfg_hsel cfg_haddr* cfg_htrans* cfg_hwrite cfg_hsize* cfg_hwdata* cfg_hready scan_in[56]}] \
    [get_ports {cfg_hreadyout cfg_hrdata* cfg_hresp cfg_irq scan_out[56]}]
for {set plane 0} {$plane < 8} {incr plane} {
    set first [expr {6 * $plane + 4}]
    set second [expr {6 * $plane + 5}]
    shift_budget scan_clk_port_$plane \
        [get_ports "mac${plane}_rx_* mac${plane}_tx_ready scan_in\[$first\] scan_in\[$second\]"] \
        [get_ports "mac${plane}_tx_valid mac${plane}_tx_data* mac${plane}_tx_last scan_out\[$first\] scan_out\[$second\]"]
}

# ----------------------------------------------------------------------------
# Raw resets
# ----------------------------------------------------------------------------
# scan_mode holds every domain out of reset, but the raw resets still reach
# their synchronizers, asynchronously. The functional bounds stay.
set_max_delay 853.333 -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay 2500.0  -ignore_clock_latency -from [get_ports hresetn]
set_max_delay 1280.0  -ignore_clock_latency -from [get_ports port_rst_n_*]
set_false_path -hold -from [get_ports {core_rst_n hresetn port_rst_n_*}]

# ----------------------------------------------------------------------------
# Crossings between the hclk and core clock trees
# ----------------------------------------------------------------------------
# The configuration slave's crossings run between scan_clk_hclk and
# scan_clk, which are timed together here. They keep their functional
# bounds, and their hold is not checked: the trees' insertion delays
# differ, and no crossing carries shift data. The held access and the read
# data are bounded to the registers of the other clock only; the shift
# paths through them enter SI pins and keep their hold check.
# Request flag and held access into the core side
set request_stage [get_pins *u_request_sync.stage1*/D]
set access_bundle [get_pins -filter is_register_clock *bundle_*/*]
set_max_delay 853.333 -ignore_clock_latency -to $request_stage
set_false_path -hold -to $request_stage
set_max_delay 853.333 -ignore_clock_latency -from $access_bundle -to [get_clocks scan_clk]
set_false_path -hold -from $access_bundle -to [get_clocks scan_clk]

# Acknowledge, core reset and interrupt flags and read data into the hclk side
set hclk_stages [get_pins {*u_acknowledge_sync.stage1*/D *u_core_reset_sync.stage1*/D *u_irq_sync.stage1*/D}]
set read_data   [get_pins -filter is_register_clock *core_read_data*/*]
set_max_delay 2500.0 -ignore_clock_latency -to $hclk_stages
set_false_path -hold -to $hclk_stages
set_max_delay 2500.0 -ignore_clock_latency -from $read_data -to [get_clocks scan_clk_hclk]
set_false_path -hold -from $read_data -to [get_clocks scan_clk_hclk]
