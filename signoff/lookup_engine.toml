include = "signoff/lookup_engine.limits.toml"
design = "design.json"
# A flat block of about 67,000 cells after the tree: every tool gets three
# times its default time-out.
patience = 3

[limits]
# The locked planned size is twice the statement of work's 48,000 cells, so the
# synthesis bar is tightened to 1.5 x 48,000.
size_ratio = 0.75

[files]
synth = "build/orfs/results/asap7/lookup_engine/base/1_2_yosys.v"
odb = "build/orfs/results/asap7/lookup_engine/base/6_final.odb"
gds = "build/orfs/results/asap7/lookup_engine/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flops are swapped for their scan twins after synthesis and stitched into 16 chains after global placement, which drives scan_out from the last flop of each chain. In functional operation scan_en and test_mode are 0."

# Constant outputs
[[allow]]
what = "constant_output"
names = [
  "rreq_data[0]", "rreq_data[1]", "rreq_data[2]", "rreq_data[3]", "rreq_data[4]", "rreq_data[5]",
  "rreq_data[48]", "rreq_data[49]", "rreq_data[50]", "rreq_data[51]", "rreq_data[52]", "rreq_data[53]",
  "rreq_data[54]", "rreq_data[55]", "rreq_data[56]", "rreq_data[57]", "rreq_data[58]", "rreq_data[59]",
  "rreq_data[60]", "rreq_data[61]", "rreq_data[62]", "rreq_data[63]", "rreq_data[64]", "rreq_data[65]",
  "rreq_data[66]", "rreq_data[67]", "rreq_data[68]", "rreq_data[69]", "rreq_data[73]", "rreq_data[74]",
  "rreq_data[75]", "rreq_data[76]", "rreq_data[77]", "rreq_data[78]", "rreq_data[79]", "rreq_data[99]",
  "rreq_data[100]", "rreq_data[101]", "rreq_data[102]", "rreq_data[103]", "rreq_data[104]", "rreq_data[105]",
  "rreq_data[106]", "rreq_data[107]", "rreq_data[108]", "rreq_data[109]", "rreq_data[110]", "rreq_data[111]",
  "rreq_data[112]", "rreq_data[113]", "rreq_data[114]", "rreq_data[115]", "rreq_data[116]", "rreq_data[117]",
  "rreq_data[118]", "rreq_data[119]", "rreq_data[120]", "rreq_data[121]", "rreq_data[122]", "rreq_data[123]",
  "rreq_data[124]", "rreq_data[125]", "rreq_data[126]", "rreq_data[127]"
]
reason = "Fixed fields of the READ request (doc/interface.rst, READ request): the remote address is 64-byte aligned (bits 5:0) and below 2^48 (bits 63:48), the length is 64, 128, 192 or 256 bytes (bits 69:64 and 79:73 zero), and bits 127:99 are reserved as zero."

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "Each reset pin is asynchronous and is sampled by the two-flop synchronizer of its own domain, behind which the logic is reset synchronously. In shift mode test_mode bypasses the synchronizers, which is why the entry is for the functional mode only."

# Ring to core
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.cfg_req$*", "u_ring_node.snap_req$*"]
reason = "Four-phase request levels of the configuration and counter handshakes, each taken by a two-flop synchronizer in core_config."

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.cfg_data*"]
reason = "The configuration is held while cfg_req is high and is loaded in the core only on the synchronized request."

# Core to ring
[[crossing]]
scheme = "synchroniser"
from = ["u_core_config.cfg_ack$*", "u_core_config.cfg_needed$*", "u_core_config.core_quiet$*", "u_core_config.snap_ack$*"]
reason = "Acknowledge levels of both handshakes, the core's request for a configuration and its reset and quiet period (core_quiet), each taken by a two-flop synchronizer in ring_node."

[[crossing]]
scheme = "qualified"
from = ["u_core_config.snap_data*"]
reason = "The counter snapshot is held while snap_ack is high and is sampled in the ring node only when the synchronized acknowledge says so."
