include = ["signoff/ptc_top.limits.toml", "signoff/ptc_top.sources.toml"]
design = "design.json"
# the top is about 57,000 cells and six hardened slices: every tool gets three times its default time
patience = 3

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[power]
workload = "test=workload"

[[coverage.exclude]]
module = "ptc_hdrcache"
text = ["default: begin"]
reason = "the header cache state register holds one of its eight state codes from reset on, so no input reaches a default branch"

# implementation views, hardened slice, modes and timing
[files]
synth = "build/ptc_top/1_synth.v"
odb = "build/ptc_top/6_final.odb"
gds = "build/ptc_top/6_final.gds"

[[macro]]
name = "ptc_slice"
lef = "build/ptc_slice/views/ptc_slice.lef"
gds = "build/ptc_slice/views/ptc_slice.gds"
lib = { slow = "build/ptc_slice/views/ptc_slice_slow.lib", typical = "build/ptc_slice/views/ptc_slice_typ.lib", fast = "build/ptc_slice/views/ptc_slice_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/ptc_top.func.sdc"]

[[mode]]
name = "codec_off"
sdc = ["constraints/ptc_top.func.sdc", "constraints/ptc_top.codec_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ptc_top.shift.sdc"]

[[timing.port]]
name = "clk_*"
modes = ["func", "codec_off"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_*"                    # asynchronous resets, bounded by a maximum delay in their own domain
modes = ["func", "codec_off"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "test_mode"
modes = ["func", "codec_off"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"                   # core chains keep a fifth of the period outside shift; the ring chain has its own entry
modes = ["func", "codec_off"]
input_ns = [0.0, 0.19]
output_ns = [0.0, 0.19]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"                        # the tester holds every port for a fifth of the shift period
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after synthesis and stitched in placement"

[[crossing]]
scheme = "synchroniser"
from = ["config_ack", "config_request", "reload_request", "status_ack", "status_request"]
reason = "four-phase requests and acknowledges of the configuration and status handshakes, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.rst_n"]
reason = "the core's reset copy into the ring, through a two-flop synchronizer, so that the ring's status shows the core reset"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_rst_core.meta_n", "u_rst_core.sync_n"]
reason = "core reset, asserted asynchronously into its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_rst_ring.meta_n", "u_rst_ring.sync_n"]
reason = "ring reset, asserted asynchronously into its reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["config_hold"]
to = ["clamp_enable", "codec_enable", "data_base_next", "header_base_next", "slice_reset", "stream_enable"]
reason = "held configuration word, loaded into the core copy only on a synchronized rising request"

[[crossing]]
scheme = "qualified"
from = ["status_snapshot"]
to = ["u_ring.level_q", "u_ring.status_view"]
reason = "held status snapshot, loaded into the ring only on a synchronized request"

[[allow]]
what = "constant_output"
names = ["axi*_awaddr[0]", "axi*_awaddr[1]", "axi*_awaddr[2]", "axi*_awaddr[3]", "axi*_awaddr[4]", "axi*_awaddr[5]",
         "axi*_awlen[2]", "axi*_awlen[3]", "axi*_awlen[4]", "axi*_awlen[5]", "axi*_awlen[6]", "axi*_awlen[7]",
         "axi*_awsize", "axi*_awburst"]
reason = "bursts start on 64-byte lines and hold at most four beats, AWSIZE and AWBURST are fixed"
