# bisha_ksg sign-off, one variant for each power workload (-D workload=shift)
include = ["signoff/bisha_ksg.limits.toml", "signoff/workload_$workload.toml", "signoff/bumps.toml"]
name = "bisha_ksg-$workload"
design = "design.json"

# The shift-mode timing audit at SS is the longest session: every search from an
# input port recomputes the group clocks generated behind the delay lines, about
# 4.5 s a port against 0.6 s in func mode. A copy of that session on the routed
# layout took 33 min for each of its two port surveys, about 70 min in all on one
# thread, over the 60-min time-out. On the gated layout of release 1.1 the same
# session took 96 min in the peak run of r9 and 128 min in the peak run of r10,
# on the same routed layout (times of its command and log files): over the 120
# min of twice the time-outs once, and 71% of the 180 min of three times. Four
# times the time-outs leave 240 min, almost twice the longest time seen.
patience = 4

[vars]
workload = "peak"

# Power in the functional peak, the target of release 1.1 (release 1.0 drew
# 54.4 mW). The shift workload draws about half of it.
[[goal]]
figure = "power_mw"
max = 42.0

# Port-level runs beyond the release 1.0 testbench, which stays unchanged: a kill
# and release of every desk, a BIST that takes capture pulses at its upper
# addresses, and BIST starts met by a core reset while the TAP's request is still
# high. Sign-off counts them in a normal run but not at a release.
[[extra_bench]]
top = "ksg_extra_tb"
files = ["tb/ksg_tb_pkg.sv", "verif/ksg_extra_tb.sv"]
inc = ["tb", "tb/models"]
plusargs = ["+test=desk_flags", "+test=bist_capture", "+test=bist_reset"]

[files]
synth = "build/flow/synth/bisha_ksg.v"
def = "build/flow/route.def"
gds = "build/flow/views/bisha_ksg.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# Macros: the simulation models are our own, and the Liberty is the kit's with
# its switching energy removed (scripts/macro_power_views.py), so that
# power.macro_mw charges each macro its stated figure once.
[[macro]]
name = "fakeram_256x64"
lib = "build/power_views/fakeram_256x64.lib"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x256"
lib = "build/power_views/fakeram7_256x256.lib"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_64x256"
lib = "build/power_views/fakeram7_64x256.lib"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
lib = "build/power_views/fakeregfile_128x64.lib"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and chained after the first placement"

# Reserved fields of the interface specification
[[allow]]
what = "unread_input"
names = ["kill_data[27]", "kill_data[28]", "kill_data[29]", "kill_data[30]", "kill_data[31]",
         "ret_data[13]", "ret_data[14]", "ret_data[15]", "ret_data[29]", "ret_data[30]", "ret_data[31]",
         "ret_data[45]", "ret_data[46]", "ret_data[47]", "ret_data[61]", "ret_data[62]", "ret_data[63]"]
reason = "reserved bits of the kill command (31:27) and of each retire word (15:13), ignored on input"

[[allow]]
what = "constant_output"
names = ["kill_ack_data[30]", "kill_ack_data[31]"]
reason = "reserved bits 31:30 of the acknowledgement, driven as 0"

# Asynchronous pins
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func", "bist"]
reason = "core and ring resets, asynchronous at the pins, each through the two-flop synchronizer of its domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift", "capture"]
reason = "in test modes the reset synchronizers are scan flops, loaded through their chains"

[[crossing]]
scheme = "other"
from = ["tap_trst_n"]
reason = "IEEE 1149.1 reset, asynchronous at the TAP's flops, and synchronized where the BIST controller reads it, where it can only drop a start"

# Ring and core: toggles behind two-flop synchronizers, data held between them
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.acct_request", "u_ring_node.snap_request", "u_ring_reset_sync.u_sync.g_bit[0].u_second"]
reason = "ring-side request toggles and the ring's synchronized reset, each into a synchronizer of the counters"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.acct_index_held", "u_ring_node.acct_value"]
reason = "account index and value, held from the request toggle until the done toggle returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_counters.snap_done", "u_counters.acct_done", "u_counters.core_ready", "u_counters.core_reset"]
reason = "core-side done toggles and status levels, each into a synchronizer of the ring node"

[[crossing]]
scheme = "qualified"
from = ["u_counters.snapshot"]
reason = "counter snapshot, held from its done toggle until the next request"

# TAP and BIST
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_request"]
reason = "BIST start request, one TCK cycle high after an Update-DR of 1 under MBIST_CTRL, into a synchronizer of the BIST controller, which starts on its rising edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.bist_busy", "u_mbist.done", "u_mbist.fail", "u_mbist.fail_any"]
reason = "BIST status bits, held once BIST ends, each into a synchronizer of the TAP"
