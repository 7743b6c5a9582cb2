# The flow reads this file as it stands, with scan_en and test_mode free, so that
# shift paths get hold repair. func.sdc and shift.sdc set sdc_mode and source it.
if {![info exists ::sdc_mode]} { set ::sdc_mode flow }
if {$::sdc_mode ni {flow func shift}} { error "sdc_mode must be flow, func or shift, not $::sdc_mode" }

# clocks
if {$::sdc_mode eq "shift"} {
    set clk_period 40.0
    set aclk_divide 1
} else {
    set clk_period 6.25
    set aclk_divide 2
}
create_clock -name clk -period $clk_period [get_ports clk]

# aclk is divided from clk in the SoC and arrives in phase with it, so it is declared
# as a clock generated from the clk port and every path between the domains is timed.
create_generated_clock -name aclk -source [get_ports clk] -divide_by $aclk_divide [get_ports aclk]

set_clock_uncertainty -setup 0.19 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# mode
if {$::sdc_mode eq "func"} {
    # functional mode holds scan shift and the test bypasses off
    set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$::sdc_mode eq "shift"} {
    # shift mode holds scan shift and the test bypasses on
    set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set aclk_outside [at_mean_arrival aclk]

# In shift mode the tester drives every port at 40 ns, and each port gets a quarter of
# that period in place of its functional budget.
set shift [expr {$::sdc_mode eq "shift"}]

# sample input, west edge
set sample_inputs [get_ports {rf_valid rf_i[*] rf_q[*]}]
set_input_delay {*}$clk_outside -max [expr {$shift ? 10.0 : 2.5}] $sample_inputs
set_input_delay {*}$clk_outside -min 0.0 $sample_inputs

# ble replay and hits, north edge
set ble_inputs [get_ports {ble_req ble_rp_start ble_rp_ptr[*] ble_rp_ready}]
set ble_outputs [get_ports {ble_gnt ble_rp_valid ble_rp_data[*] ble_rp_err ble_hit_valid ble_hit_lane[*] ble_hit_time[*]}]
set_input_delay {*}$clk_outside -max [expr {$shift ? 10.0 : 3.1}] $ble_inputs
set_input_delay {*}$clk_outside -min 0.0 $ble_inputs
set_output_delay {*}$clk_outside -max [expr {$shift ? 10.0 : 3.1}] $ble_outputs
set_output_delay {*}$clk_outside -min 0.0 $ble_outputs

# antenna switch, north edge
set antenna_outputs [get_ports {ant_sel[*] ant_err}]
set_output_delay {*}$clk_outside -max [expr {$shift ? 10.0 : 3.1}] $antenna_outputs
set_output_delay {*}$clk_outside -min 0.0 $antenna_outputs

# wi-fi replay and detection, east edge
set wifi_inputs [get_ports {wifi_req wifi_rp_start wifi_rp_ptr[*] wifi_rp_ready}]
set wifi_outputs [get_ports {wifi_gnt wifi_rp_valid wifi_rp_data[*] wifi_rp_err wifi_det wifi_ltf wifi_det_time[*]
    wifi_cfo[*] wifi_cfo_valid}]
set_input_delay {*}$clk_outside -max [expr {$shift ? 10.0 : 4.06}] $wifi_inputs
set_input_delay {*}$clk_outside -min 0.0 $wifi_inputs
set_output_delay {*}$clk_outside -max [expr {$shift ? 10.0 : 4.06}] $wifi_outputs
set_output_delay {*}$clk_outside -min 0.0 $wifi_outputs

# register port and interrupt, south edge
set axi_inputs [get_ports {axi_awaddr[*] axi_awvalid axi_wdata[*] axi_wstrb[*] axi_wvalid axi_bready axi_araddr[*]
    axi_arvalid axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bresp[*] axi_bvalid axi_arready axi_rdata[*] axi_rresp[*]
    axi_rvalid irq}]
set_input_delay {*}$aclk_outside -max [expr {$shift ? 10.0 : 6.25}] $axi_inputs
set_input_delay {*}$aclk_outside -min 0.0 $axi_inputs
set_output_delay {*}$aclk_outside -max [expr {$shift ? 10.0 : 6.25}] $axi_outputs
set_output_delay {*}$aclk_outside -min 0.0 $axi_outputs

# scan and test, south edge
# Outside shift mode the scan ports get a small budget, so that repair sees their hold paths.
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$clk_outside -max [expr {$shift ? 10.0 : 1.0}] $test_inputs
set_input_delay {*}$clk_outside -min 0.0 $test_inputs
set_output_delay {*}$clk_outside -max [expr {$shift ? 10.0 : 1.0}] $test_outputs
set_output_delay {*}$clk_outside -min 0.0 $test_outputs

# resets, south edge
# rst_n and aresetn are asynchronous at the pins and enter only their two-flop
# synchronizers and the test bypass, so they are bounded by a maximum delay without hold.
set reset_inputs [get_ports {rst_n aresetn}]
set_max_delay -ignore_clock_latency 6.25 -from $reset_inputs
set_false_path -hold -from $reset_inputs
