include = "signoff/ddc_pool.limits.toml"
design = "design.json"
patience = 3

# -D synth=... proves the final netlist against another synthesized netlist
# (release 1.1's, from make r11-synth), and -D stage=... judges an earlier
# stage's database while the flow is tuned
[vars]
synth = "build/flow/synth/ddc_pool.v"
stage = "final"

[files]
synth = "$synth"
odb = "build/flow/$stage/ddc_pool.odb"
gds = "build/flow/final/ddc_pool.gds"

# The database is built on the run-time copy of the technology LEF, which
# adds the CLOCK_TRUNK rule of the clock trunks.
[platform]
lef = ["build/kit/lef/sg13g2_tech.lef", "build/kit/lef/sg13g2_stdcell.lef"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "registers are 32-bit words, so address bits 1:0 are ignored, and a transfer starts in its setup phase on PSEL, with PREADY raised no earlier than the access phase"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted after synthesis, and the RTL ties scan_out low"

# The spare cells (spare_*) need no entry: their inputs are tied and their
# outputs open, so structure finds no undriven pin or unread input among them,
# and equiv and rtl compare only registers that an output or a macro can see.

# crossings between apb_clk and dsp_clk

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request_reg", "u_apb_regs.acknowledge_reg", "dsp_ready_reg"]
reason = "four-phase request and acknowledge of the register crossing, and the dsp_clk domain's ready flag, each into a two-flop sync_cell"

[[crossing]]
scheme = "qualified"
from = ["reg_write_reg", "reg_addr[*]_reg", "reg_wdata[*]_reg"]
reason = "held in apb_clk from the request's rise until the acknowledge falls, and captured in dsp_clk on the pulse made from the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["reg_rdata[*]_reg", "reg_error_reg"]
reason = "held in dsp_clk from the acknowledge's rise until the next request, and captured in apb_clk when the synchronized acknowledge completes the transfer"

[[crossing]]
scheme = "other"
from = ["dsp_rst_n"]
to = ["u_apb_regs.request_reg"]
modes = ["func"]
reason = "the raw dsp_clk reset also clears the apb_clk end of the request, so a transfer cut by that reset ends with PSLVERR. The same reset holds the ready synchronizer's output low for two apb_clk edges after release, so the request's next state equals its reset value while the reset is released"

[[crossing]]
scheme = "reset"
from = ["dsp_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "each reset is released through a two-flop reset_sync of its own domain; the raw dsp_clk reset also clears the ready and acknowledge synchronizers on the apb_clk side, whose first stages take a foreign signal anyway"

# release 1.2: 20% below release 1.1's 51.27 mW on the same workload, period
# and corner
[[goal]]
figure = "power_mw"
max = 41.0
