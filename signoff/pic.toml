include = "signoff/pic.limits.toml"
design = "design.json"

[files]
synth = "build/pic/synth/pic.v"
def = "build/pic/place/placed.def"

[[mode]]
name = "func"
sdc = ["constraints/pic_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pic_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched after global placement"

# shift mode keeps the functional budgets on the functional ports, and times the scan ports
[[timing.port]]
name = ["fe_valid", "fe_data*"]
modes = ["shift"]
input_ns = [0.0, 14.6]

[[timing.port]]
name = "est_*"
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

[[timing.port]]
name = "sym_*"
modes = ["shift"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 4.7]
output_ns = [0.0, 4.7]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "fe_rst_n"]
modes = ["func"]
reason = "outside pins, each released through a two-flop reset synchronizer of the clock it resets; fe_rst_n also asserts the core's hold flag at once"

[[crossing]]
scheme = "synchroniser"
from = ["u_sample_writer.ptr_gray"]
reason = "chip pointer in Gray code, of which only the top four bits cross, one bit changing at a time"

[[crossing]]
scheme = "qualified"
from = ["u_sample_writer.frame_chip"]
reason = "frame window index, sampled only while the synchronized pointer is 32 to 95 chips into a window, where it has been still for 32 chips"

[[crossing]]
scheme = "other"
from = ["rst_n", "fe_rst_n"]
modes = ["shift"]
reason = "in scan shift the reset synchronizers pass the pins straight through"
