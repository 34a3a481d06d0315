# Topix-MCW functional mode (times in ps, loads in fF)

# core clock
# The period is the speed grade's: 1000 ps for 1.0 GHz, 833 ps for 1.2 GHz (flow/grades.mk, and the
# sign-off configuration of each grade). Nothing else in the constraints differs between the grades.
if {![info exists ::env(CORE_PERIOD_PS)] || ![string is double -strict $::env(CORE_PERIOD_PS)]} {
  error "CORE_PERIOD_PS, the core clock period of the speed grade in ps, is not set"
}
create_clock -name clk -period $::env(CORE_PERIOD_PS) [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# mode
# The chains are idle and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers are in use.
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# typical-only macros
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# outside drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# ingress, west
set ingress_in [get_ports in_* -filter "direction == input"]
set_input_delay {*}$core_clock -max 400 $ingress_in
set_input_delay {*}$core_clock -min 0 $ingress_in
set_output_delay {*}$core_clock -max 400 [get_ports in_ready]
set_output_delay {*}$core_clock -min 0 [get_ports in_ready]

# packet requests, north
set request_in [get_ports req_* -filter "direction == input"]
set_input_delay {*}$core_clock -max 450 $request_in
set_input_delay {*}$core_clock -min 0 $request_in
set_output_delay {*}$core_clock -max 450 [get_ports req_credit*]
set_output_delay {*}$core_clock -min 0 [get_ports req_credit*]

# discards, north
set discard_in [get_ports clr_* -filter "direction == input"]
set_input_delay {*}$core_clock -max 450 $discard_in
set_input_delay {*}$core_clock -min 0 $discard_in
set_output_delay {*}$core_clock -max 450 [get_ports clr_ready]
set_output_delay {*}$core_clock -min 0 [get_ports clr_ready]

# descriptors, north
set descriptor_out [get_ports desc_* -filter "direction == output"]
set_output_delay {*}$core_clock -max 450 $descriptor_out
set_output_delay {*}$core_clock -min 0 $descriptor_out
set_input_delay {*}$core_clock -max 450 [get_ports desc_credit]
set_input_delay {*}$core_clock -min 0 [get_ports desc_credit]

# read data, east
set read_out [get_ports rd_*]
set_output_delay {*}$core_clock -max 550 $read_out
set_output_delay {*}$core_clock -min 0 $read_out

# APB, south
set apb_in [get_ports {paddr* psel penable pwrite pwdata*}]
set_input_delay {*}$apb_clock -max 4000 $apb_in
set_input_delay {*}$apb_clock -min 0 $apb_in
set apb_out [get_ports {prdata* pready pslverr}]
set_output_delay {*}$apb_clock -max 4000 $apb_out
set_output_delay {*}$apb_clock -min 0 $apb_out

# test, south; chain 11 holds the pclk flops
set core_test_in [get_ports scan_en]
set core_test_out {}
for {set chain 0} {$chain < 11} {incr chain} {
  lappend core_test_in [get_ports "scan_in\[$chain\]"]
  lappend core_test_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_clock -max 500 $core_test_in
set_input_delay {*}$core_clock -min 0 $core_test_in
set_output_delay {*}$core_clock -max 500 $core_test_out
set_output_delay {*}$core_clock -min 0 $core_test_out
set_input_delay {*}$apb_clock -max 500 [get_ports {scan_in[11]}]
set_input_delay {*}$apb_clock -min 0 [get_ports {scan_in[11]}]
set_output_delay {*}$apb_clock -max 500 [get_ports {scan_out[11]}]
set_output_delay {*}$apb_clock -min 0 [get_ports {scan_out[11]}]

# resets
# Both resets assert asynchronously and release through a synchronizer of their own clock, so
# their paths into the synchronizers' clear pins are held to the crossing bound.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}] -to [all_registers -async_pins]
# The bypass for test_mode also joins the resets to data pins, which keep the same bound.
# Paths from the resets to outputs are left untimed here. They run through the synchronizers'
# clear arcs and the resets' gating of in_ready, clr_ready, req_credit, desc_valid and rd_valid
# (core reset) and of pready and pslverr (APB reset), which hold those outputs low from the
# assertion on, at any phase of the clocks, as the interface's Resets section states; an
# asynchronous assertion has no clock edge to be timed against. The release reaches the same
# outputs from the synchronizers' second stage on its clock, and those paths are timed as register
# paths. Shift mode times the paths through the test_mode bypass.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}] -to [all_registers -data_pins]
# An asynchronous assertion has no hold requirement.
set_false_path -hold -from [get_ports {rst_n presetn}]

# clock crossings
# The core samples the APB request through a synchronizer and takes the held address and data
# only after it, so these paths need a bound, not a setup check against pclk. The bound is 1000 ps
# in both speed grades, not the core period: the core samples the held word no earlier than three
# core periods after the request reaches its synchronizer (the two synchronizer stages and the access
# register come first), so at 833 ps the word has 2.5 ns. 1000 ps is within the specification's
# longest bound.
set_max_delay 1000 -ignore_clock_latency -from [all_registers -clock pclk] -to [get_clocks clk]
# The APB side samples the acknowledge through a synchronizer and the held read data after it.
set_max_delay 1000 -ignore_clock_latency -from [all_registers -clock clk] -to [get_clocks pclk]
# Crossing words are held stable while the other side reads them, so hold is not checked.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# The same holds from the core to the APB side.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
