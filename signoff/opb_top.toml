include = ["signoff/opb_top.limits.toml", "signoff/opb_top.power.toml"]
design = "design.json"
patience = 4

# the build folder, its final stage and the partition's views, which a run on earlier databases names with -D
[vars]
top_build = "build/top"
top_final = "finish"
part_views = "build/part/views"
part_gds = "build/part/finish/opb_part.gds"

[files]
synth = "$top_build/synth/opb_top.v"
odb = "$top_build/$top_final/opb_top.odb"
gds = "$top_build/$top_final/opb_top.gds"

[[mode]]
name = "func"
sdc = ["sdc/opb_top/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["sdc/opb_top/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/opb_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["sdc/opb_top/capture.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

# the hardened partition; its views are written by the partition's flow
[[macro]]
name = "opb_part"
lef = "$part_views/opb_part.lef"
gds = "$part_gds"
lib = { slow = "$part_views/opb_part_SS.lib", typical = "$part_views/opb_part_TT.lib", fast = "$part_views/opb_part_FF.lib" }

# a BIST engine that keeps the first element's address order for all elements: the mbist_faults run's order test
[[fault]]
patch = "tests/cases/faults/bist_engine_order_kept.patch"
fails = "bench:run/test=mbist_faults"

# lockup latches where a chain crosses forward to the next shift phase
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a DLLx1 lockup latch on the launching phase holds the last bit where a chain crosses to the next phase"

# registers are words, and an access starts from apb_psel alone
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "APB registers are 32-bit words at word-aligned addresses, and the slave starts an access on apb_psel and ends it with apb_pready, so the byte offset and the enable carry nothing it needs (doc/interface.rst, APB)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the functional flops and the chains are stitched after placement"

# scan pins are idle in func and mbist, but the chains' first and last flops still check them; the chip reads scan_out
# only in shift and capture, so there it has a nominal setup budget of 20 ps
[[timing.port]]
name = ["scan_in*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.020]

# clocks, resets and static test pins
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# clk_core and clk_apb reach no register in shift and capture, but an early run counts those behind the clock muxes
[[timing.clock]]
name = ["clk_core", "clk_apb"]
modes = ["shift", "capture"]
uncertainty_ns = [0.008, 0.028]

# In func and mbist the top's chains 2 and 3 end on APB registers (the request address, or the read data, as the
# scan stage's stitch by location picks them), whose outputs reach scan_out[34] and scan_out[35]. Those ports are read
# only in shift and capture, where the registers run on the scan phases.
[[crossing]]
scheme = "other"
modes = ["func", "mbist"]
from = ["*"]
to = ["scan_out"]
reason = "scan_out carries the last register of a top chain, which the scan stage picks by location (APB registers of either domain's side have ended chains), and the chip reads it only in shift and capture"

[[crossing]]
scheme = "synchroniser"
from = ["request", "acknowledge", "core_run", "apb_core_reset"]
reason = "the apb request, the core acknowledge and run flag, and the apb side's view of the core reset each pass a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["request_addr", "request_write", "request_wdata"]
reason = "held by the apb side from the request until the acknowledge, and taken by the core only after it sees the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["acknowledge_rdata", "acknowledge_error"]
reason = "held by the core with the acknowledge, and taken by the apb side only after it sees the synchronized acknowledge"

[[crossing]]
scheme = "reset"
modes = ["func", "mbist"]
from = ["rst_core_n", "rst_apb_n"]
reason = "asserted asynchronously and released through the two-flop reset synchronizers"

# The apb side's reset register (the last stage of u_clocking.u_reset_sync_apb) takes the name of its output net. In
# shift and capture rst_apb_n drives the apb reset and the register is held clear.
[[crossing]]
scheme = "reset"
modes = ["func", "mbist"]
from = ["u_clocking.rst_apb_stage_n"]
reason = "the apb reset clears the core side's request synchronizer, whose input is low during that reset"


[[crossing]]
scheme = "static"
modes = ["shift"]
from = ["test_mbist"]
reason = "test_mbist changes only while the core reset is asserted or the clocks are stopped"
