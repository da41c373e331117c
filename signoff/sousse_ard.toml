# Sousse-ARD sign-off configuration

include = "signoff/sousse_ard.limits.toml"
design = "design.json"
# The 24-step utterance at gate level gave no verdict within the default 20 minutes (run 08)
patience = 3

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# Modes, one SDC with a section for each

[[mode]]
name = "func"
sdc = ["constraints/sousse_ard.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/sousse_ard.sdc"]
vars = { SDC_MODE = "shift" }

# SRAM macros with the project's behavioural models

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# Scan added after placement

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after placement; scan_out is tied low in the RTL"

# Resets and the APB crossing

[[crossing]]
scheme = "other"
from = ["rst_n", "apb_presetn"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers while the chains shift"

[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
modes = ["func"]
reason = "outside pins, asserted asynchronously and released by their own synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.req_q_reg", "apb_rst_reg"]
reason = "APB request and APB reset state into the core domain, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack_reg", "rst_reg", "u_regs.irq_reg"]
reason = "acknowledge, core reset state and interrupt into the APB domain, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.req_write_reg", "u_bridge.req_addr*", "u_bridge.req_wdata*"]
reason = "request held by the bridge from before req rises until after ack is seen; the core samples it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata*"]
reason = "read data held by the core from ack until the next accepted request; the bridge samples it on the synchronized acknowledge"

# Constant AXI address and length bits

[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]", "axi_araddr[6]", "axi_arlen[0]", "axi_arlen[1]", "axi_arlen[2]", "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]"]
reason = "every burst starts on a 128-byte embedding row or a 256-byte weight block and is 8 or 16 beats long, so these bits are always 0 or 1; the ports keep the full AXI4 widths for the interconnect"

# APB byte-address bits below the word

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words; the interface document (Ports, apb_paddr) states that address bits 1 and 0 are ignored"

# Scan ports in the functional mode, which the specification leaves without a budget
# In func the chains do not shift (scan_en = 0), so scan_in and scan_out carry no functional data; the SDC still
# times them against the mean clock arrival, with the AXI budget of 470 ps for the core-domain chains and the APB
# budget of 2.2 ns for the APB-domain chain. One entry holds the tighter figure for all sixteen.

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.470]
