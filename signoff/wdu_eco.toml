include = "signoff/wdu.limits.toml"
design = "design.json"

[vars]
layout = "build/eco/final"

[files]
synth = "build/wdu/synth/wdu.v"
def = "$layout.def"
gds = "$layout.gds"

# the kit update: no banned cell in any Liberty, and capacitance raised on M1 to M7
[[corner]]
name = "SS"
lib = ["build/eco/kit/lib/asap7sc7p5t_*_SS_nldm_*"]
rcx = "build/eco/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
lib = ["build/eco/kit/lib/asap7sc7p5t_*_TT_nldm_*"]
rcx = "build/eco/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
lib = ["build/eco/kit/lib/asap7sc7p5t_*_FF_nldm_*"]
rcx = "build/eco/kit/rcx_patterns.rules"

# the frozen routed database as its DEF, since sign-off's reader takes an older database schema
[frozen]
start = "build/wdu/final.def"
keep = ["logic", "pins", "outline"]
reason = "the ECO only replaces banned cells, resizes and buffers on the signed-off layout"

# instances moved or removed, over the frozen logic cells (placed cells less those added, plus those removed)
[[goal]]
figure = "moved_share"
value = "(cells_moved + cells_removed) / (placed_cells - cells_added + cells_removed)"
max = 0.05


# release 1.1 against release 1.0's layout: fewer placed cells and less cell area (40,223 cells, 5,813.7 um2),
# setup at least 25 ps at SS and hold met at FF
[[goal]]
figure = "placed_cells"
max = 40222

[[goal]]
figure = "cell_area_um2"
max = 5813.7

# release 1.3: the macros clocked only in the cycles that access them (release 1.2: 80.49 mW at 1.1 GHz,
# 80.84 mW after the ECO, of which the macros 68.1 mW)
[[goal]]
figure = "power_mw"
max = 69.0

[[goal]]
figure = "macro_power_mw"
max = 57.0

[[goal]]
figure = "setup_slack_ns"
min = 0.025

[[goal]]
figure = "hold_slack_ns"
min = 0.0

[[mode]]
name = "func"
sdc = ["constraints/wdu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wdu_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/macros/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after the floorplan"

# macro clocks against accesses, and scan shifts that must neither clock nor write a macro; monitors bound
# into each macro model and into the top judge the macro pins. Verilator stops at the first $error unless given an error limit,
# and the run then ends on its verdict line.
[[extra_bench]]
top = "wdu_macro_clock_tb"
files = ["model/wdu_model.sv", "tb/wdu_macro_monitor.sv", "tb/wdu_macro_clock_tb.sv"]
plusargs = ["+test=idle +seed=1 +verilator+error+limit+10000", "+test=shift +seed=2 +verilator+error+limit+10000",
  "+test=registers +seed=3 +verilator+error+limit+10000", "+test=shift +seed=4 +verilator+error+limit+10000"]

[power]
workload = "test=workload,seed=1"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word aligned, and only CTRL bit 0 and the three STATUS error bits take write data"

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync_clk.stage1_q"]
modes = ["func"]
reason = "asynchronous reset input, synchronized to clk on assertion and release"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_rst_sync_pclk.stage1_q"]
modes = ["func"]
reason = "asynchronous reset input, synchronized to pclk on assertion and release"

[[crossing]]
scheme = "synchroniser"
from = ["presetn"]
to = ["u_regs.u_presetn_sync.stage1_q"]
reason = "presetn sampled on clk by a two-flop synchronizer, which holds the clk domain's ENABLE at 0 while the pclk domain is in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.control_request", "u_regs.control_ack", "u_regs.status_request", "u_regs.status_ack"]
reason = "request and acknowledge of the two four-phase handshakes between clk and pclk"

[[crossing]]
scheme = "qualified"
from = ["u_regs.control_send"]
to = ["u_regs.enable"]
reason = "control set held while the request is raised, captured on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.status_held"]
to = ["u_regs.status_copy", "u_regs.fill_error", "u_regs.read_error", "u_regs.release_error"]
reason = "status snapshot held while the request is raised, used only on the synchronized request"
