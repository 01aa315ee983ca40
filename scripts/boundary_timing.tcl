# ============================================================================
# boundary_timing.tcl   Clock arrival and hold at the partition boundaries
# ============================================================================
# Run in sta at one corner, with the top's final netlist and SPEF.
# Given BOUNDARY_BLOCK_SPEF, the partition's netlist is read flat into every
# instance; without it the partition is its timing view in BOUNDARY_LIBS.
# Prints one line a figure, times in ps.

proc figure { args } {
  puts "figure [join $args \t]"
}

proc ps { seconds } {
  if { $seconds eq "" || $seconds eq "INF" } {
    return $seconds
  }
  return [format %.1f [expr { $seconds / 1e-12 }]]
}

# Pin properties come in the constraints' time unit
proc arrival { pin } {
  return [ps [sta::time_ui_sta [get_property $pin arrival_max_rise]]]
}

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------
foreach lib $::env(BOUNDARY_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(BOUNDARY_NETLISTS) {
  read_verilog $netlist
}
link_design torpoint_gre

set flat [expr { [info exists ::env(BOUNDARY_BLOCK_SPEF)] && $::env(BOUNDARY_BLOCK_SPEF) ne "" }]
set partitions [get_cells -filter "ref_name == gre_port"]

read_spef $::env(BOUNDARY_TOP_SPEF)
if { $flat } {
  foreach partition $partitions {
    read_spef -path [get_full_name $partition] $::env(BOUNDARY_BLOCK_SPEF)
  }
}

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------
# Exceptions are held back until the clock arrivals are read, as in the
# flat timing check
source [file join [file dirname [info script]] sdc_capture.tcl]
hold_exceptions

set ::clock_tree_built 1
read_sdc $::env(BOUNDARY_SDC)
set_propagated_clock [all_clocks]

# The partition's own crossing bounds, which the top's constraints leave out
if { $flat } {
  foreach partition $partitions {
    set name [get_full_name $partition]
    set plane [string range $name end end]
    foreach { from to } [list core_clk port_clk_$plane port_clk_$plane core_clk] {
      set_max_delay $::env(BOUNDARY_CROSSING) -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
      set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
    }
  }
}

# ------------------------------------------------------------------
# Clock arrival at the partition pins
# ------------------------------------------------------------------
# Late rising arrival at the pin, and in a flat session at the first cells
# inside the partition
foreach partition $partitions {
  set name [get_full_name $partition]
  foreach clock_pin { core_clk port_clk } {
    set pin [get_pins $name/$clock_pin]
    figure pin $name/$clock_pin [arrival $pin]
    if { $flat } {
      foreach load [get_pins -quiet -of_objects [get_nets $name/$clock_pin] -filter "direction == input"] {
        figure root $name/$clock_pin [get_full_name $load] [arrival $load]
      }
    }
  }
}

if { !$flat } {
  exit
}

# Register nearest the mean arrival, which the port budgets count from
foreach clock [concat core_clk hclk [lmap partition $partitions { string cat port_clk_ [string range [get_full_name $partition] end end] }]] {
  set reference [lindex [at_mean_arrival $clock] end]
  figure reference $clock [get_full_name $reference] [arrival $reference]
}

apply_exceptions

# ------------------------------------------------------------------
# Worst slack by boundary
# ------------------------------------------------------------------
proc worst { check label args } {
  set side [expr { $check eq "setup" ? "max" : "min" }]
  set worst ""
  foreach path [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    if { $worst eq "" || [$path slack] < [$worst slack] } {
      set worst $path
    }
  }
  if { $worst eq "" } {
    figure $check $label none
    return
  }
  figure $check $label [ps [$worst slack]] [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]
}

set mac_inputs    [get_ports {mac*_rx_* mac*_tx_ready}]
set mac_outputs   [get_ports {mac*_tx_valid mac*_tx_data* mac*_tx_last}]
set core_inputs   [get_ports {cmd_valid cmd_index_addr* cmd_rows* cmd_key* cmd_row_bytes* cmd_tag* dma_req_ready dma_rsp_valid dma_rsp_data* host_ready}]
set core_outputs  [get_ports {cmd_ready dma_req_valid dma_req_addr* dma_rsp_ready host_valid host_data* host_last host_bytes* host_end host_error host_tag*}]
set cfg_inputs    [get_ports {cfg_hsel cfg_haddr* cfg_htrans* cfg_hwrite cfg_hsize* cfg_hwdata* cfg_hready}]
set cfg_outputs   [get_ports {cfg_hreadyout cfg_hrdata* cfg_hresp cfg_irq}]
set part_in_core  [get_pins {u_port*/req_* u_port*/beat_grant} -filter "direction == input"]
set part_out_core [get_pins {u_port*/req_ready u_port*/beat_* u_port*/stat_*} -filter "direction == output"]
set part_in_mac   [get_pins {u_port*/mac_rx_* u_port*/mac_tx_ready}]
set part_out_mac  [get_pins {u_port*/mac_tx_valid u_port*/mac_tx_data* u_port*/mac_tx_last}]

foreach { label range } [list \
    top_in_core   [list -from $core_inputs] \
    top_out_core  [list -to $core_outputs] \
    top_in_cfg    [list -from $cfg_inputs] \
    top_out_cfg   [list -to $cfg_outputs] \
    part_in_mac   [list -from $mac_inputs -through $part_in_mac] \
    part_out_mac  [list -through $part_out_mac -to $mac_outputs] \
    part_in_core  [list -through $part_in_core] \
    part_out_core [list -through $part_out_core] \
    all           {} ] {
  worst hold $label {*}$range
}
worst setup part_in_mac -from $mac_inputs -through $part_in_mac
worst setup part_out_mac -through $part_out_mac -to $mac_outputs

foreach partition $partitions {
  set name [get_full_name $partition]
  worst hold ${name}_in_core -through [get_pins "$name/req_* $name/beat_grant" -filter "direction == input"]
  worst hold ${name}_out_core -through [get_pins "$name/req_ready $name/beat_* $name/stat_*" -filter "direction == output"]
}
