# Topix-MCW: the specification's limits for the block topix_mcw

kind = "block"
kit = "asap7"

# planned size is about 50,000 cells; this is a ceiling of twice that
cells = 100000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeregfile_128x64 = 1.0
macro_mw.fakeregfile_64x64 = 1.0

[timing]
max_delay_ns = 1.0

# clocks, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# clocks, scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# ingress, west edge (adjacent pipe)
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# requests, north edge (egress scheduler, one tile away)
[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# discard clears, north edge (egress ports)
[[timing.port]]
name = ["clr_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# descriptors, north edge (queue manager)
[[timing.port]]
name = ["desc_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# read data, east edge (crossbar at mid-die)
[[timing.port]]
name = ["rd_*"]
modes = ["func"]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# APB, south edge
[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# test ports in functional mode, where a chain ends on a functional flop
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# every port in scan shift (tester)
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# clocks, resets and test ports in functional mode
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# sustained workload: one cell written and one read per cycle
[[goal]]
figure = "bench_write_cells_per_cycle"
min = 1.0

[[goal]]
figure = "bench_read_cells_per_cycle"
min = 1.0

# read request at the port to data on the egress bus, without contention
[[goal]]
figure = "bench_read_latency_cycles"
max = 6

# outline fixed at RTL freeze: 52% starting utilization at 1.4:1 east-west,
# die 239.382 x 172.260 um around a core of 235.062 x 167.940 um
[[goal]]
figure = "die_area_um2"
max = 41236.0
