# shift mode keeps the functional port budgets
[[timing.port]]
name = "xb_credit*"
modes = ["shift"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "xb_*"
modes = ["shift"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = "eg_*"
modes = ["shift"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0, 45]
output_pct = [0, 45]

# drivers and loads, the egress abutting the PCS
[[timing.port]]
name = "eg_*"
load_ff = 2

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# the kit's simulation view of the bank ORs each write into the old word, and the descriptor macro has only a stub
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

# apb handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request_toggle*", "u_apb.acknowledge_toggle*"]
reason = "request and acknowledge toggles of the APB handshake, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_address*", "u_apb.request_data*", "u_apb.request_write*", "u_apb.response_error*", "u_apb.response_data*"]
reason = "held from before the toggle is sent until it is acknowledged, and captured on the synchronized toggle"

# resets
[[crossing]]
scheme = "synchroniser"
from = ["u_reset.crossing_hold*"]
reason = "the APB reset, held a pclk cycle past the last clear of the request toggle, clears the core end of the handshake through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous pins, each released through a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers, and the pins are held inactive while the chains shift"


# the registers are word-aligned and at most 20 bits wide
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "address bits 1 and 0 are ignored, and no writable register is wider than 16 bits"
