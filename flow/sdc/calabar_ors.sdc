# Calabar-ORS constraints (ps, fF)

# mode
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift func_aged shift_aged}} {
    error "calabar_ors.sdc: unknown SIGNOFF_MODE '$mode'"
}
set shift [string match shift* $mode]
set aged [string match *_aged $mode]

# clocks
set clk_period [expr {$shift ? 10000.0 : 1111.0}]
set pclk_period 10000.0
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test mode
# Hold scan_en at 0 in the functional modes, which time only the functional
# paths. Leave it free in the shift modes: OpenSTA passes no clock edge
# through a clock gate whose SE is held at 1, so a held scan_en would leave
# every register behind a gate untimed. Free, it times shift and capture
# paths together at the shift period.
if {!$shift} {
    set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
# Leave the inputs undriven when a block timing model is written, because
# write_timing_model would add the driving cell's delay to every arc, the
# clock ports' included. The hand-off scripts set ::timing_model_view.
if {!([info exists ::timing_model_view] && $::timing_model_view)} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# on-chip variation and aging
set cell_late 1.05
set macro_late 1.10
if {$aged} {
    set cell_late [expr {1.05 * 1.06}]
    set macro_late [expr {1.10 * 1.06}]
}
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay $cell_late
# Derate the SRAMs by 10% each way, because they have only a typical view.
set macros [get_lib_cells {*/fakeram_256x128 */fakeram7_256x34 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late -cell_delay $macro_late $macros

# transition limits
set_max_transition 100 [current_design]
set_max_transition -data_path 100 [all_clocks]
set_max_transition -clock_path 60 [all_clocks]

# port budgets
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set pclk_edge [at_mean_arrival pclk]

# Apply a budget to ports, as the latest arrival with an earliest of zero.
# In the shift modes every port gets 40% of its clock's period instead.
proc port_budget {direction edge budget ports args} {
    upvar shift shift
    set clock [lindex $edge [expr {[lsearch $edge -clock] + 1}]]
    if {$shift} {
        set budget [expr {0.4 * [get_property [get_clocks $clock] period]}]
    }
    set_${direction}_delay {*}$edge {*}$args -max $budget $ports
    set_${direction}_delay {*}$edge {*}$args -min 0 $ports
}

# clk: enqueue stream
port_budget input $clk_edge 400 [get_ports {enq_valid enq_domain[*] enq_tag[*]}]
port_budget output $clk_edge 450 [get_ports enq_ready]

# clk: completion stream
port_budget input $clk_edge 450 [get_ports {cpl_valid cpl_tag[*] cpl_domain[*] cpl_handle[*] cpl_length[*]}]
port_budget output $clk_edge 450 [get_ports cpl_ready]

# clk: release stream
port_budget output $clk_edge 450 [get_ports {rel_valid rel_port[*] rel_domain[*] rel_tag[*] rel_handle[*] rel_length[*]}]

# clk: credit stream
port_budget input $clk_edge 500 [get_ports {crd_valid crd_port[*] crd_count[*]}]
port_budget output $clk_edge 450 [get_ports crd_ready]

# clk: scan chains 0 to 6 and the shift enable
set scan_clk_budget [expr {0.4 * $clk_period}]
port_budget input $clk_edge $scan_clk_budget [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_en}]
port_budget output $clk_edge $scan_clk_budget [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# pclk: APB
port_budget input $pclk_edge 4000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
port_budget output $pclk_edge 4000 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# pclk: scan chain 7 and the shift enable
set scan_pclk_budget [expr {0.4 * $pclk_period}]
port_budget input $pclk_edge $scan_pclk_budget [get_ports {scan_in[7]}]
port_budget input $pclk_edge $scan_pclk_budget [get_ports {scan_en}] -add_delay
port_budget output $pclk_edge $scan_pclk_budget [get_ports {scan_out[7]}]

# crossings between clk and pclk
# Bound the configuration and status handshakes to one clk period each way.
# Every word is held until its two-flop synchronizer acknowledges it, so
# this bound keeps the skew between the request and its data well under one
# destination cycle.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Drop hold between the clocks, which have no phase relation; the bound above stays.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# asynchronous resets
# rst_n and presetn are asynchronous at the pins and enter each domain only
# through a reset synchronizer. They get the 40% budget of any port, so
# that the synchronizers' first stages are timed, under the bounds below.
port_budget input $clk_edge [expr {0.4 * $clk_period}] [get_ports rst_n]
port_budget input $pclk_edge [expr {0.4 * $pclk_period}] [get_ports presetn]
# Bound each reset pin to one period of the clock that first synchronizes it.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_max_delay $pclk_period -ignore_clock_latency -from [get_ports presetn]
# Drop hold from the reset pins, whose edges no clock launches.
set_false_path -hold -from [get_ports {rst_n presetn}]
