# Calabar-ORS sign-off configuration

include = "signoff/calabar_ors.limits.toml"
design = "design.json"

# Give each tool three times its usual time. The flat netlist has about
# 170,000 cells after the tree and repair.
patience = 3

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# macros, with the project's own behavioural models
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["rtl/models/fakeram7_256x34.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

# estimated macro power for the IR analysis, per instance
[power]
macro_mw.fakeram_256x128 = 4.5
macro_mw.fakeram7_256x34 = 2.0
macro_mw.fakeregfile_128x64 = 2.5
macro_mw.fakeregfile_64x64 = 1.5

# Activity is taken from the workload run up to its rate windows, which
# run at the largest quanta and would otherwise move the power figure.
to_ns = "rate_windows_start_ns"

# worst release rate of the workload run's rate windows, each a spread of
# domains that the specification's sustained rate covers
[[goal]]
figure = "bench_rate_permille"
min = 1000

# operating modes and their aged view, one constraint file
[[mode]]
name = "func"
sdc = ["flow/sdc/calabar_ors.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/calabar_ors.sdc"]

[[mode]]
name = "func_aged"
sdc = ["flow/sdc/calabar_ors.sdc"]

[[mode]]
name = "shift_aged"
sdc = ["flow/sdc/calabar_ors.sdc"]

# scan is stitched after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement; the RTL ties scan_out low"

# APB read data bits that only the identification word drives
[[allow]]
what = "constant_output"
names = ["apb_prdata[16]", "apb_prdata[18]", "apb_prdata[19]", "apb_prdata[21]",
         "apb_prdata[23]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[31]"]
reason = "bits 31 to 16 of a read carry only the identification word 4F525301h, whose zero bits are constant"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.table_request_q", "u_config_sync.table_acknowledge_q",
        "u_config_sync.status_request_q", "u_config_sync.status_acknowledge_q"]
reason = "request and acknowledge of the four-phase handshakes that carry the quantum table to clk and the status to pclk"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.table_hold_q", "u_config_sync.status_hold_ready_q", "u_config_sync.status_hold_drop_count_q"]
reason = "hold registers, loaded at the edge that raises the request and unchanged until the acknowledge returns. The request passes two synchroniser stages before the capture, and the constraints bound the data path to one clk period"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.u_sync.stage1_q", "u_core_reset_sync_pclk.u_sync.stage1_q"]
reason = "both edges of the core reset pass a two-stage synchroniser in clk and another in pclk, so the reset acts only while its clock runs"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.u_sync.stage1_q"]
reason = "both edges of the APB reset pass a two-stage synchroniser in pclk, so the reset acts only while pclk runs"

# directed runs of the protocol models' counterexamples, then of the peek,
# lookup and reset races, the idle latency, the one-port rate and fix-ups
# on busy banks. The rate case is the by-hand sweep of tests/rate_sweep.sh
# and stays out, because the workload run's rate windows carry the judged
# rate.
[[extra_bench]]
top = "ors_case_tb"
files = ["tb/ors_ref_model.sv", "tb/ors_case_tb.sv"]
inc = ["tb"]
plusargs = ["+case=commit_wait +seed=1", "+case=link_read +seed=2", "+case=head_stall +seed=3",
            "+case=tail_order +seed=4", "+case=credit_pick +seed=5", "+case=peek_race +seed=6",
            "+case=repick +seed=7", "+case=reset_visit +seed=8", "+case=latency +seed=9",
            "+case=one_port +seed=10", "+case=lookup_window +seed=11", "+case=fixup_busy +seed=12"]

# hand-off views, committed by make views and built again by make handoff_views
[[rebuilt]]
committed = "views/*.lef"
built = "build/handoff/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/handoff/views/*.lib"
