# MODES
[[mode]]
name = "func"
sdc = ["constraints/galium_vdsp8_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/galium_vdsp8_shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# TEST PORT BUDGETS
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 2.9]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 2.9]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["m_axis_tuser[3]"]
reason = "the band number runs from 0 to THREADS - 1 = 7, so the top bit of the 4-bit band field is always 0 at THREADS = 8"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops before the power grid and the nine chains are stitched after global placement"

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["shift"]
reason = "in scan shift the reset synchronizers are bypassed and the tester drives both resets from the pins"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its own reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["cross_request"]
reason = "the register-port request enters clk_core through sync_2ff"

[[crossing]]
scheme = "synchroniser"
from = ["cross_acknowledge", "core_irq", "core_reset_registered"]
reason = "the acknowledge, the interrupt level and the core reset state enter clk_cfg through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["cross_address", "cross_write", "cross_write_data"]
reason = "held by the cfg side for the whole transfer and copied by the core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["cross_read_data"]
reason = "loaded with the acknowledge's rise and held, through a core reset too, until the synchronized request falls, which the cfg side lets happen only after it has loaded cfg_rdata"
