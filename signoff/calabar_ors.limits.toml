# Calabar-ORS limits from the specification

kind = "block"
kit = "asap7"

# planned size of about 50,000 cells, held as a ceiling of twice that
cells = 100000

[limits]
ir_drop_pct = 3

[timing]
max_slew_ns = 0.100

# core clock, 900 MHz in the functional modes and their aged view
[[timing.clock]]
name = "clk"
modes = ["func", "func_aged"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

# core clock during scan shift at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift", "shift_aged"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# APB clock, asynchronous to the core, 100 MHz in every mode
[[timing.clock]]
name = "pclk"
modes = ["func", "func_aged", "shift", "shift_aged"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# any other clock keeps the same uncertainty
[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.030]

# enqueue stream
[[timing.port]]
name = "enq_*"
modes = ["func", "func_aged"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]

# completion stream
[[timing.port]]
name = "cpl_*"
modes = ["func", "func_aged"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# release stream
[[timing.port]]
name = "rel_*"
modes = ["func", "func_aged"]
output_ns = [0.0, 0.450]

# credit stream
[[timing.port]]
name = "crd_*"
modes = ["func", "func_aged"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.450]

# APB3 on pclk
[[timing.port]]
name = "apb_*"
modes = ["func", "func_aged"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# scan ports, and every port in shift, at 40% of the clock period each way
[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# signals on M1 to M7, power on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# sustained release rate of the workload run, releases per 1,000 cycles
[[goal]]
figure = "bench_release_permille"
min = 1000

# idle completion of a head to its release, in core cycles
[[goal]]
figure = "bench_ready_latency_cycles"
max = 20

# die outline fixed at RTL freeze: core 361.26 x 180.63 um (2:1, 52% starting
# utilization), die 369.90 x 184.95 um
[[goal]]
figure = "die_area_um2"
max = 68413.5
