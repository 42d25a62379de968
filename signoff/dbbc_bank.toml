# Channel bank top dbbc_bank
include = "signoff/dbbc_bank.limits.toml"
design = "designs/dbbc_bank.json"
patience = 4

[files]
synth = "build/dbbc_bank/1_synth.v"
odb = "build/dbbc_bank/6_final.odb"
gds = "build/dbbc_bank/6_final.gds"

# Functional mode, test controls held at 0
[[mode]]
name = "func"
sdc = ["flow/constraints/dbbc_bank_func.sdc", "flow/constraints/dbbc_bank_common.sdc"]

# Scan shift, test controls held at 1, both clocks at 25 MHz
[[mode]]
name = "shift"
sdc = ["flow/constraints/dbbc_bank_shift.sdc", "flow/constraints/dbbc_bank_common.sdc"]

# Scan ports, registered at the top like the functional ports
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.75]

# In shift the functional ports keep their budgets, now of a 40 ns period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.75]

# Port drivers and loads, plan values
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# Channel block SRAM
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# IF partition, hardened once and placed four times
[[macro]]
name = "dbbc_if"
lef = "build/dbbc_if/dbbc_if.lef"
gds = "build/dbbc_if/6_final.gds"
lib = { slow = "build/dbbc_if/dbbc_if_slow.lib", typical = "build/dbbc_if/dbbc_if_typ.lib", fast = "build/dbbc_if/dbbc_if_fast.lib" }
report = "build/signoff/dbbc_if/report.json"

# Scan flops replace every flop at synthesis; chains are stitched by location after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "full scan: scan flops from synthesis, chains stitched after placement"

# Raw resets, each released through its own reset_sync in functional mode
[[crossing]]
scheme = "reset"
from = ["smp_rst_n", "lnk_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, released through reset_sync"

# In shift, test_mode bypasses the reset synchronisers and the tester holds the resets inactive
[[crossing]]
scheme = "other"
from = ["smp_rst_n", "lnk_rst_n"]
modes = ["shift"]
reason = "reset synchronisers bypassed by test_mode; the resets are static while shifting"

# Configuration FIFO pointers cross in Gray code through two-flop synchronisers
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_link.u_fifo.write_gray", "u_cfg_link.u_fifo.read_gray"]
reason = "Gray-coded FIFO pointers"

# FIFO words are read only once the synchronised write pointer shows them
[[crossing]]
scheme = "qualified"
from = ["u_cfg_link.u_fifo.storage"]
reason = "FIFO storage, read behind the synchronised write pointer"
