# IF partition dbbc_if
include = "signoff/dbbc_if.limits.toml"
design = "designs/dbbc_if.json"

# Synthesised netlist before scan stitching, routed database and its stream
[files]
synth = "build/dbbc_if/1_synth.v"
odb = "build/dbbc_if/6_final.odb"
gds = "build/dbbc_if/6_final.gds"

# Supplies enter over the Metal5 block pins, which the top's TopMetal1 straps cross every 40 um
# along their whole length, so no source points are given

# Functional mode, test controls held at 0
[[mode]]
name = "func"
sdc = ["flow/constraints/dbbc_if_func.sdc", "flow/constraints/dbbc_if_common.sdc"]

# Scan shift, test controls held at 1, 25 MHz
[[mode]]
name = "shift"
sdc = ["flow/constraints/dbbc_if_shift.sdc", "flow/constraints/dbbc_if_common.sdc"]

# Partition budgets, split from one period with the top (derived in the common SDC)
[[timing.port]]
name = "*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Scan flops replace every flop at synthesis; chains are stitched by location after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "full scan: scan flops from synthesis, chains stitched after placement"

# Raw sample reset, released through reset_sync in functional mode
[[crossing]]
scheme = "reset"
from = ["smp_rst_n"]
modes = ["func"]
reason = "asynchronous reset input, released through reset_sync"

# In shift, test_mode bypasses reset_sync and the tester holds the reset inactive
[[crossing]]
scheme = "other"
from = ["smp_rst_n"]
modes = ["shift"]
reason = "reset synchroniser bypassed by test_mode; the reset is static while shifting"
