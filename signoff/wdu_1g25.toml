include = "signoff/wdu.limits.toml"
design = "design.json"

[vars]
build = "build/wdu_1g25"

[files]
synth = "$build/synth/wdu.v"
def = "$build/final.def"
gds = "$build/final.gds"

# the 1.25 GHz grade: clk at 800 ps, met at SS and FF
[[goal]]
figure = "period_ns"
max = 0.800

[[goal]]
figure = "setup_slack_ns"
min = 0.0

[[goal]]
figure = "hold_slack_ns"
min = 0.0

# release 1.3: the macros clocked only in the cycles that access them (release 1.2: 81.90 mW, 82.27 mW after
# the ECO, of which the macros 69.0 mW)
[[goal]]
figure = "power_mw"
max = 70.5

[[goal]]
figure = "macro_power_mw"
max = 58.0

[[mode]]
name = "func"
sdc = ["constraints/wdu_func.sdc"]
vars = { CLK_PERIOD_PS = "800" }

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

# the workload runs clk at the grade's period
# macro clocks against accesses, and scan shifts that must neither clock nor write a macro; monitors bound
# into each macro model and into the top judge the macro pins. Verilator stops at the first $error unless given an error limit,
# and the run then ends on its verdict line.
[[extra_bench]]
top = "wdu_macro_clock_tb"
files = ["model/wdu_model.sv", "tb/wdu_macro_monitor.sv", "tb/wdu_macro_clock_tb.sv"]
plusargs = ["+test=idle +seed=1 +verilator+error+limit+10000", "+test=shift +seed=2 +verilator+error+limit+10000",
  "+test=registers +seed=3 +verilator+error+limit+10000", "+test=shift +seed=4 +verilator+error+limit+10000"]

[power]
workload = "test=workload,seed=1 +period_ns=0.8"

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

# faults of this design, each planted in a copy of the project and its build
[[fault]]
name = "control_send_gate_open"
patch = "tests/cases/control_send_gate_open.patch"
command = "make macro-clock-bench GRADE=1g25"
says = "CONTROL SEND FAIL"

[[fault]]
name = "tile_macro_gate_bypassed"
patch = "tests/cases/tile_macro_gate_bypassed.patch"
command = "make macro-clock-bench GRADE=1g25"
says = "MACRO CLOCK FAIL"

[[fault]]
name = "macro_gate_bypassed_in_layout"
build = "make plant-layout PLANT=tests/cases/macro_gate_bypassed.tcl GRADE=1g25"
command = "make clock-targets GRADE=1g25"
says = "has no clock gate at its clock pin"
needs = ["build/wdu_1g25/results/asap7/wdu/base/6_final.odb", "build/wdu_1g25/results/asap7/wdu/base/6_final.spef"]

[[fault]]
name = "spare_group_deleted"
build = "make plant-layout PLANT=tests/cases/spare_group_deleted.tcl GRADE=1g25"
command = "make spare-report GRADE=1g25"
says = "is missing"
needs = ["build/wdu_1g25/results/asap7/wdu/base/6_final.odb"]

[[fault]]
name = "spare_resized"
build = "make plant-layout PLANT=tests/cases/spare_resized.tcl GRADE=1g25"
command = "make spare-report GRADE=1g25"
says = "the mix gives"
needs = ["build/wdu_1g25/results/asap7/wdu/base/6_final.odb"]
