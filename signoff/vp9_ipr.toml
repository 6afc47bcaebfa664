# ============================================================================
# vp9_ipr.toml : vp9_ipr sign-off configuration
# ============================================================================

include  = "signoff/vp9_ipr.limits.toml"
design   = "design.json"

# About 170,000 cells with four macros: every tool gets three times its
# default time-out.
patience = 3

[files]
synth = "build/flow/results/asap7/vp9_ipr/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/vp9_ipr/base/6_final.odb"
gds   = "build/flow/results/asap7/vp9_ipr/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets in the modes that the specification's limits leave open
# ----------------------------------------------------------------------------

# The chains are timed in func as well (R13 of the design review): chain 0
# on cfg_clk at 5 ns, chains 1 to 7 on clk at the coefficient stream's
# 490 ps. scan_en is held at 0 in func and has no budget there.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.490]
output_ns = [0.0, 0.490]

# In shift mode the functional ports keep their functional budgets, so the
# shift-mode SDC needs no second set of numbers.
[[timing.port]]
name      = "coef_*"
modes     = ["shift"]
input_ns  = [0.0, 0.490]
output_ns = [0.0, 0.490]

[[timing.port]]
name      = "inter_*"
modes     = ["shift"]
input_ns  = [0.0, 0.360]
output_ns = [0.0, 0.360]

[[timing.port]]
name      = "pix_*"
modes     = ["shift"]
input_ns  = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name      = "cfg_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# ----------------------------------------------------------------------------
# Bench goals that the specification's limits leave open
# ----------------------------------------------------------------------------

# Intervals between consecutive intra 32x32 transform blocks of the workload:
# 256 cycles, or 260 where a block reads edge pixels of the one before.
[[goal]]
figure = "bench_intra32_cycles"
max    = 256

[[goal]]
figure = "bench_intra32_chain_cycles"
max    = 260

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The workload run ends with stalled traffic for the 4x4 latency checks, so
# power is taken up to the end of the workload case alone.
[power]
to_ns = "workload_end_ns"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps in scan flip-flops and stitches the eight chains after placement; scan_en is 0 in functional mode"

# ----------------------------------------------------------------------------
# Netlist structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["cfg_wdata[2]", "cfg_wdata[3]", "cfg_wdata[4]", "cfg_wdata[5]", "cfg_wdata[6]",
          "cfg_wdata[7]", "cfg_wdata[8]", "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]",
          "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]",
          "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]",
          "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]",
          "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "CTRL is the only writable register and holds bits 0 (ENABLE) and 1 (ERROR_CLEAR); the other write data bits are ignored"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

# Both modes: shift mode leaves scan_en free, and the search takes it as 0,
# so the reset pins reach their synchronizers there as in func.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "shift"]
reason = "core reset pin, asynchronous, feeds only the three-stage core reset synchronizer and the CORE_RESET status synchronizer on cfg_clk, which has no reset so that it follows the pin through a configuration reset"

[[crossing]]
scheme = "reset"
from   = ["cfg_rst_n"]
modes  = ["func", "shift"]
reason = "configuration reset pin, asynchronous, feeds only the three-stage configuration reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg.enable", "u_cfg.error_clear"]
reason = "CTRL.ENABLE and CTRL.ERROR_CLEAR cross to clk as levels through two-flip-flop synchronizers without reset, so a core reset leaves them at the register file's level"

[[crossing]]
scheme = "synchroniser"
from   = ["u_status_xfer.req", "u_status_xfer.ack"]
reason = "request and acknowledge of the four-phase status handshake, each through a two-flip-flop synchronizer without reset, so a reset of the receiving domain leaves it at the sending domain's level"

[[crossing]]
scheme = "qualified"
from   = ["u_status_xfer.held"]
reason = "status word held in the clk domain while the handshake request is high, and taken on cfg_clk only after the synchronized acknowledge"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The abstract and the timing views at SS and FF are committed; make handoff
# builds them again from the final database.
[[rebuilt]]
committed = "views/vp9_ipr.lef"
built     = "build/handoff/vp9_ipr.lef"

[[rebuilt]]
committed = "views/vp9_ipr_*.lib"
built     = "build/handoff/vp9_ipr_*.lib"
