include = "signoff/evb_part.limits.toml"
# Every tool's time-out three times the default. It was raised for the mutant
# check's proof of mutant 17 (a wake term stuck at 1, equivalent), which ended
# undecided beside the other checks (mutants-only runs on 75ef044), but that
# proof's CPU limit does not follow it: 20 s with patience 3 and with 5
# (run r25). The proof took 10.6 to 14.5 s of CPU in r25's passing runs and
# more than 20 s in three runs on an otherwise idle machine, so the
# partition's runs are made with nothing else beside them, and CI leaves this
# check out (Makefile).
patience = 3
design = "designs/evb_part.json"

[files]
synth = "build/evb_part/synth/evb_part.v"
def = "build/evb_part/final/evb_part.def"
gds = "build/evb_part/final/evb_part.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/evb_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/evb_part_shift.sdc"]

# partition port budgets, one set for all four copies (see the budget record)
[[timing.port]]
name = ["link_*"]
input_ns = [0.0, 3.5]
driver = "sg13g2_buf_2"

[[timing.port]]
name = ["strm_*", "cfg_*", "stat_*"]
input_pct = [0, 60]
output_pct = [0, 60]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = ["scan_in*"]
input_ns = [0.0, 5.5]
driver = "sg13g2_buf_2"

[[timing.port]]
name = ["scan_*", "test_*"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "constant_output"
names = ["strm_data[0]", "strm_data[1]", "strm_data[2]", "strm_data[3]"]
reason = "the stream item has 60 bits and the port 64; the interface fixes bits 3:0 at 0"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the configuration bus is 32 bits wide for the top's registers, and the widest partition register, a link offset, takes bits 19:0"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset pin, released through the partition's two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizer in scan shift, so the pin drives the flops directly"
