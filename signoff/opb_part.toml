include = "signoff/opb_part.limits.toml"
design = "designs/opb_part.json"

# the build folder and the final stage, which a run on another build or an earlier database names with -D
[vars]
part_build = "build/part"
part_final = "finish"

[files]
synth = "$part_build/synth/opb_part.v"
odb = "$part_build/$part_final/opb_part.odb"
gds = "$part_build/$part_final/opb_part.gds"

[[mode]]
name = "func"
sdc = ["sdc/opb_part/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["sdc/opb_part/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/opb_part/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["sdc/opb_part/capture.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# the table macro is in the top, which the bench around this partition simulates
[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

# the program word's bits 5 to 7 are defined as zero and never decoded
[[allow]]
what = "unread_input"
names = ["bist_program[5]", "bist_program[6]", "bist_program[7]"]
reason = "program bits 5 to 7 are defined as zero (doc/interface.rst, Memory BIST) and the engine decodes none of them"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the functional flops and the chains are stitched after placement"

# port budgets, the top's plus its port buffer and wire
[[timing.port]]
name = ["simd_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.430]

[[timing.port]]
name = ["mc_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# north edge, driven by and driving the top's spine registers
[[timing.port]]
name = ["rst_n", "seq_op_*", "seq_taken", "seq_done", "seq_error", "bist_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

# the run flag, the AND of the top's run register and reset synchronizer placed at the pin
[[timing.port]]
name = ["seq_run"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.200]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]

# static in shift and timed over one shift cycle from a scan clock edge, with 2.5 ns at the top's pin and 1 ns for the
# top's buffers and wire down to the farthest partition
[[timing.port]]
name = ["test_mbist"]
modes = ["shift"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
