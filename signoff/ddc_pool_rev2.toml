include = "signoff/ddc_pool.limits.toml"
name = "ddc_pool-rev2"
design = "build/rev2/design.json"
patience = 3

# Revision 2 is release 1.2's database changed in metal only: the patched
# sources in build/rev2/src, their synthesis by the unchanged script, and the
# ECO on spare cells of release 1.2's final database
# -D stage=patch judges the patched database before its routing
[vars]
synth = "build/rev2/flow/synth/ddc_pool.v"
stage = "final"

[files]
synth = "$synth"
odb = "build/rev2/eco/$stage/ddc_pool.odb"
gds = "build/rev2/eco/final/ddc_pool.gds"

[platform]
lef = ["build/kit/lef/sg13g2_tech.lef", "build/kit/lef/sg13g2_stdcell.lef"]

[frozen]
start = "build/flow/final/ddc_pool.odb"
keep = ["base_layers", "pins", "pin_order", "outline", "ports"]
reason = "revision 2 is a metal-only change of release 1.2: every cell, filler and pin of the base layers stays where release 1.2 placed it, and the block keeps its outline, ports and pin order for the chip"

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

# release 1.2's power goal, held by the change
[[goal]]
figure = "power_mw"
max = 41.0

# metal only: no cell added, removed or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
