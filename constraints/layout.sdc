# Topix-MCW constraints of the layout flow: the functional mode with scan_en free
source constraints/func.sdc

# The layout flow times scan_en as data, so that the shift paths and the enable's own tree are
# built and repaired too; the sign-off modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]

# scan_en changes only while the chains shift at 10 ns and stands still in functional mode, so
# its paths get ten core cycles instead of one.
set_multicycle_path 10 -setup -from [get_ports scan_en]
# The hold check stays at the launch edge.
set_multicycle_path 9 -hold -from [get_ports scan_en]

# Margins at the core ports (ps), in the layout flow and synthesis only. The hand-off views' check
# of the port budgets (scripts/check_budgets.py, run by make views) counts an outside budget for
# setup from the latest register with the late derate, and for hold from the earliest with the
# early derate, with no credit for the common clock path, where these constraints and sign-off
# count from the mean arrival. On the first layouts of release 2.1 that check read 61 to 67 ps less
# input setup, 31 to 38 ps less output setup (1.2 GHz grade) and 16 to 18 ps less input hold
# (1.0 GHz grade) than the flow's slack at the same ports, so the flow keeps about that much more
# setup there, and 9 ps more input hold, which with the repairs' own hold margins (10 ps after the
# clock tree; after routing 14 ps in the landscape layouts and 16 ps in the portrait derivative,
# flow/config.mk and flow/grades.mk) covers the 18 ps.
# Sign-off and the views check still count the budgets of the specification (constraints/func.sdc).
set port_setup_in  70
set port_setup_out 40
set port_hold_in   9
foreach {ports budget} [list $ingress_in 400 $request_in 450 $discard_in 450 [get_ports desc_credit] 450] {
  set_input_delay {*}$core_clock -max [expr {$budget + $port_setup_in}] $ports
  set_input_delay {*}$core_clock -min [expr {-$port_hold_in}] $ports
}
foreach {ports budget} [list [get_ports in_ready] 400 [get_ports req_credit*] 450 [get_ports clr_ready] 450 \
                             $descriptor_out 450 $read_out 550] {
  set_output_delay {*}$core_clock -max [expr {$budget + $port_setup_out}] $ports
}

# The APB inputs keep 5 ps more hold: sign-off read their hold at FF 2.4 ps under the flow's (pwdata
# into the bridge's held data, +7.6 ps against the flow's +10), where their setup has nanoseconds.
set_input_delay {*}$apb_clock -min -5 $apb_in
