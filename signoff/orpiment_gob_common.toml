# Modes, corners, ports, macros, scan and crossings of both releases

# Modes and corners
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

# Port drivers and loads, and the budgets in shift mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "m_*"
load_ff = 10

[[timing.port]]
name = "s_iq_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "m_*"
modes = ["shift"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Macros and scan
[[macro]]
name = "fakeram_256x128"

# The kit's register file model has other ports than its LEF, so we use our own.
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched along the clock tree's leaves once the tree is built"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, asynchronous assertion and synchronous release in gob_reset_sync"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "APB reset pin, asynchronous assertion and synchronous release in gob_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers, and the tester holds the reset pins still while it shifts"

# Configuration handshake, APB to core
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.apply_request"]
reason = "four-phase apply request into the two-flop synchronizer of gob_config_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.apply_acknowledge"]
reason = "four-phase apply acknowledge into the two-flop synchronizer of gob_apb_regs"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.hold_group_enable", "u_apb_regs.hold_output_shift"]
reason = "holding register, loaded only while no request is open and copied by the core on the synchronized request"

# Status handshake, core to APB
[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.status_request"]
reason = "four-phase status request into the two-flop synchronizer of gob_apb_regs"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.status_acknowledge"]
reason = "four-phase status acknowledge into the two-flop synchronizer of gob_config_sync"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.status_flags"]
reason = "status send register, held while the status request is up and taken by the APB side on the synchronized request"

# Structure
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the registers are 32-bit words, so the byte offset within a word is ignored"
