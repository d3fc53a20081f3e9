include = ["signoff/cowlitz_asr_rf64.limits.toml", "signoff/power_sources_rf64.toml"]
design = "rf64/design.json"
patience = 3

[vars]
flow = "build/rf64/flow"

[files]
synth = "$flow/synth/cowlitz_asr.v"
def = "$flow/final/cowlitz_asr.def"
gds = "$flow/final/cowlitz_asr.gds"

# the derivative keeps the base's ports and the edge and order of its pins:
# compared with the committed release 1.4 layout, on its own outline
[frozen]
start = "$flow/next_start/cowlitz_asr.odb"
keep = ["ports", "pin_order"]
reason = "the derivative is laid out afresh on its own outline; its ports and pin order are the base's"

# the speed grade: clk at 1.2 GHz (833.3 ps) or faster, and one 64-byte beat
# a cycle in and out on the full-rate workload, which is 76.92 GB/s at the
# 832 ps that timing signs off and the bench runs at; 76.8 GB/s is one beat
# a cycle at 1.2 GHz
[[goal]]
figure = "period_ns"
max = 0.8333

[[goal]]
figure = "bench_clk_period_ns"
max = 0.8333

[[goal]]
figure = "bench_ingress_gbps"
min = 76.8

[[goal]]
figure = "bench_egress_gbps"
min = 76.8

# power in the workload's full-rate window within 1.05 times the base's in
# the same window and release: 1.05 x 109.379 mW (release 1.7, sign-off run
# signoff_29) is 114.848 mW, rounded down
[[goal]]
figure = "power_mw"
max = 114.84

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added after the floorplan and after global placement"

# scan port budgets, which the locked limits leave to the specification:
# 40% of the clk period in each mode (332.8 ps at 832 ps), with the shift
# clock at 5 ns
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3328]
output_ns = [0.0, 0.3328]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches keep half a cycle of hold where a chain crosses between clock-gate branches"

# ports that the function does not read or drive
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the resets are synchronous and their synchronizers are scan flops, so scan controls the domain resets through the chains and the block needs no test-mode bypass"

[[allow]]
what = "unread_input"
names = ["s_axi_awsize", "s_axi_awburst", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_awaddr[2]", "s_axi_awaddr[3]", "s_axi_awaddr[4]", "s_axi_awaddr[5]", "m_axi_bid", "apb_paddr[0]", "apb_paddr[1]"]
reason = "only 64-byte INCR bursts aligned to a beat are legal, the memory answers on one ID, and APB words are 32-bit aligned"

[[allow]]
what = "constant_output"
names = ["m_axi_awid", "m_axi_awsize", "m_axi_awburst", "m_axi_awcache", "m_axi_awprot", "m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]", "m_axi_awaddr[5]", "sc_req_addr[0]", "sc_req_addr[1]", "sc_req_addr[2]", "sc_req_addr[3]", "sc_req_addr[4]", "sc_req_addr[5]", "st_addr[0]", "st_addr[1]", "st_addr[2]", "st_addr[3]", "st_addr[4]", "st_addr[5]"]
reason = "the memory master uses one ID and 64-byte INCR beats with fixed attributes, and every beat address is 64-byte aligned"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "reset ports, synchronized on assertion and release in their own domains"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.request*"]
to = ["u_descriptor_table.u_request_sync*"]
reason = "APB request level into the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_descriptor_table.acknowledge*", "u_descriptor_table.core_ready*"]
to = ["u_apb_slave.u_core_sync*"]
reason = "core acknowledge and core-ready levels into the APB domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.base*", "u_apb_slave.limit*", "u_apb_slave.request_*"]
to = ["u_descriptor_table.*"]
reason = "staging descriptor, held stable while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_descriptor_table.readback_*"]
to = ["u_apb_slave.*"]
reason = "readback data, held until the request falls, sampled after the synchronized acknowledge"

# shift mode leaves scan_en free, so the scan flops' functional inputs are
# live in it; the ports below carry no input delay there
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "reset ports in shift mode, each into its own synchronizer's first stage as in func"

[[crossing]]
scheme = "static"
from = ["s_axi_*", "m_axi_*", "sc_*", "st_*", "cm_*", "apb_*"]
modes = ["shift"]
reason = "functional inputs in test: the tester holds them through shift and capture, and the shift constraints bound them to one shift period"

[power]
mode = "func"
workload = "test=workload,seed=1"

# committed hand-off views, equal to the ones make views builds from this layout
[[rebuilt]]
committed = "views/rf64/cowlitz_asr.lef"
built = "$flow/views/cowlitz_asr.lef"

[[rebuilt]]
committed = "views/rf64/cowlitz_asr.v.gz"
built = "$flow/views/cowlitz_asr.v.gz"

[[rebuilt]]
committed = "views/rf64/cowlitz_asr_func.sdc"
built = "$flow/views/cowlitz_asr_func.sdc"

[[rebuilt]]
committed = "views/rf64/cowlitz_asr_shift.sdc"
built = "$flow/views/cowlitz_asr_shift.sdc"

[[rebuilt]]
committed = "views/rf64/cowlitz_asr_func_ss.lib"
built = "$flow/views/cowlitz_asr_func_ss.lib"

[[rebuilt]]
committed = "views/rf64/cowlitz_asr_func_tt.lib"
built = "$flow/views/cowlitz_asr_func_tt.lib"

[[rebuilt]]
committed = "views/rf64/cowlitz_asr_func_ff.lib"
built = "$flow/views/cowlitz_asr_func_ff.lib"

[[rebuilt]]
committed = "views/rf64/cowlitz_asr_shift_ss.lib"
built = "$flow/views/cowlitz_asr_shift_ss.lib"

[[rebuilt]]
committed = "views/rf64/cowlitz_asr_shift_ff.lib"
built = "$flow/views/cowlitz_asr_shift_ff.lib"

# project faults, each seen to fail its test; the base's RTL files carry the
# planted fault into the derivative's patched copy
[[fault]]
patch = "tests/faults/mutant_28_falling_edge.patch"
command = "make DESIGN=rf64 edge_check"
says = "g_tracker[1].u_ack_tracker.g_entry[15].bytes_q changed at"

[[fault]]
patch = "tests/faults/entry_error_falling_edge.patch"
command = "make DESIGN=rf64 edge_check"
says = "g_entry[7].entry_error changed at"

[[fault]]
patch = "tests/faults/sweep_fixed_60.patch"
command = "make DESIGN=rf64 bench_sim"
says = "the reset sweep ends before the commit"

[[fault]]
patch = "tests/faults/clk_low_one_step.patch"
command = "make DESIGN=rf64 bench_sim"
says = "after its last edge, not 0.416000"
