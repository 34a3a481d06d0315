# Topix-MCW, 1.0 GHz grade: the core clock at 1000 ps (flow/grades.mk), built in build/
include = "signoff/topix_mcw.limits.toml"
design = "design.json"
patience = 3

# release 2.4's target: standard-cell power at the sustained workload (the power check at TT) at least
# 10% below release 2.3's in this grade
[[goal]]
figure = "std_cell_power_mw"
value = "clock_power_mw + sequential_power_mw + combinational_power_mw"
max = 23.28

[files]
synth = "build/synth/topix_mcw.v"
def = "build/flow/results/asap7/topix_mcw/base/6_final.def"
gds = "build/flow/results/asap7/topix_mcw/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
lef = "build/platform/asap7/lef/fakeram_256x128.lef"
lib = { typical = "build/platform/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "build/platform/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "build/platform/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
lef = "build/platform/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "build/platform/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and the chains stitched in the layout flow"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "penable", "pwdata[10]", "pwdata[11]", "pwdata[12]", "pwdata[13]", "pwdata[14]", "pwdata[15]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "registers are word-addressed and at most 10 bits wide, and counters clear on any write value; an access starts on psel, and pready rises only in the access phase after the crossing"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.meta_n", "u_core_reset.sync_n"]
reason = "the core reset asserts asynchronously and releases through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_bridge.u_apb_reset.meta_n", "u_apb_bridge.u_apb_reset.sync_n"]
reason = "the APB reset asserts asynchronously and releases through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.bus_req", "u_regs.bus_ack", "u_core_reset.sync_n"]
reason = "four-phase request and acknowledge of the register crossing, and the core reset into the APB clock, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.hold_word", "u_apb_bridge.bus_write", "u_apb_bridge.bus_wdata"]
reason = "held address, data and direction load only while the request, its launch register and the synchronized acknowledge are low, and the request rises from the launch register one pclk edge after the load, which an APB reset arriving at the load holds low; the core reads them after its synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_regs.bus_rdata", "u_regs.bus_err"]
reason = "the core's read data and error are held while the acknowledge is high, and the APB side reads them after its synchronized acknowledge rises"

[power]
workload = "test=workload,seed=1"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

# own checks, each seen to fail on a planted fault
[[fault]]
name = "router_marker"
build = "cp tests/cases/route_drc_one_marker.rpt build/flow/reports/final_drc.rpt"
command = "scripts/check_drc_report.sh build/flow/reports/final_drc.rpt"
says = "routing check: FAIL"

[[fault]]
name = "slvt_netlist"
build = '''sed -i -E 's/^(\s*\w+)_ASAP7_75t_R /\1_ASAP7_75t_SL /' build/flow/results/asap7/topix_mcw/base/6_final.v'''
command = "python3 scripts/vt_share.py build/flow/results/asap7/topix_mcw/base/6_final.v"
says = "vt share: FAIL"
needs = ["build/flow/results/asap7/topix_mcw/base/6_final.v"]

[[fault]]
name = "macro_enable_in_shift"
build = '''sed -i -E '0,/\.we_in\([^)]*\)/s//.we_in(scan_en)/' build/flow/results/asap7/topix_mcw/base/6_final.v'''
command = "make --no-print-directory scan-shift-final KEEP_LAYOUT=1 GRADE=1g0"
says = "scan shift: FAIL"
needs = ["build/flow/results/asap7/topix_mcw/base/6_final.v"]

[[fault]]
name = "signal_wire_on_m8"
build = "make --no-print-directory fault-signal-wire-on-m8 GRADE=1g0"
command = "make --no-print-directory own-final_layout GRADE=1g0"
says = "floorplan check: FAIL at final"
needs = ["build/flow/results/asap7/topix_mcw/base/6_final.odb"]
