# ------------------------------------------------------------------------------
# ring_stop_eco.toml : sign-off of the counter-clear fix (release 1.4)
# ------------------------------------------------------------------------------

include  = ["signoff/ring_stop.limits.toml", "signoff/ring_stop.power.toml"]
name     = "ring_stop_eco"
design   = "eco/design.json"
patience = 4

# The specification plans about 47,000 cells, half the locked figure, so the
# size bar is tightened to hold synthesis to 1.5 times 47,000.
[limits]
size_ratio = 0.75

# The patched RTL resynthesized with the base settings, and the fixed layout
[files]
synth = "build/eco/synth/ring_stop.v"
odb   = "build/eco/flow/6_final.odb"
gds   = "build/eco/flow/6_final.gds"

# ------------------------------------------------------------------------------
# Metal-only fix on the rebuilt release 1.3 database
# ------------------------------------------------------------------------------

[frozen]
start  = "build/flow/6_final.odb"
keep   = ["base_layers", "placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["M5", "M6", "M7", "V4", "V5", "V6"]
reason = "the fix rewires spare cells already placed in release 1.3 and remakes only the M1 to M4 and V1 to V3 masks"

# ------------------------------------------------------------------------------
# Seven-layer platform, derived from the kit at build time
# ------------------------------------------------------------------------------

[platform]
lef = [
  "build/platform/asap7_7m/lef/asap7_tech_7m.lef",
  "build/platform/asap7_7m/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "build/platform/asap7_7m/lef/asap7sc7p5t_28_R_1x_220121a.lef",
  "build/platform/asap7_7m/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

[[corner]]
name = "SS"
rcx  = "build/platform/asap7_7m/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx  = "build/platform/asap7_7m/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx  = "build/platform/asap7_7m/rcx_patterns.rules"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.v"]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Scan, added by the flow
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after synthesis; scan_out is tied low in the RTL"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from pclk flops to clk flops"

[[allow]]
what   = "unread_input"
names  = ["apb_penable", "apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]",
          "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]",
          "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]",
          "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]",
          "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]",
          "apb_pwdata[31]"]
reason = "registers are word addressed and no writable field is wider than 8 bits; the bridge starts each access in the setup phase, so penable is not needed"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "both resets are asynchronous pins, asserted and released through two-flop synchronizers"

# APB request into the core
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_bridge.req"]
to     = ["u_regs.u_req_sync.stage_1_q"]
reason = "request level from a bridge flop, held until the acknowledge rises"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.req_write", "u_apb_bridge.req_addr", "u_apb_bridge.req_wdata"]
reason = "request word loaded as the request rises and held until the acknowledge falls; the core reads it only in the cycle after the synchronized request rises"

# Core response into the bridge
[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.ack", "u_regs.core_in_reset"]
to     = ["u_apb_bridge.u_ack_sync.stage_1_q", "u_apb_bridge.u_core_in_reset_sync.stage_1_q"]
reason = "acknowledge level and core reset status, each from a core flop"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.ack_rdata", "u_regs.ack_error"]
reason = "response word loaded in the access cycle and held while the acknowledge is high; the bridge samples it only after the synchronized acknowledge rises"

# ------------------------------------------------------------------------------
# Power, from the sustained workload's steady window
# ------------------------------------------------------------------------------

[power]
workload = "test=workload"
from_ns  = "steady_start_ns"
to_ns    = "steady_end_ns"

# ------------------------------------------------------------------------------
# Hand-off views, committed beside their generators
# ------------------------------------------------------------------------------

[[rebuilt]]
committed = "eco/handoff/ring_stop.lef"
built     = "build/eco/handoff/ring_stop.lef"

[[rebuilt]]
committed = "eco/handoff/ring_stop_*.lib"
built     = "build/eco/handoff/ring_stop_*.lib"

# ------------------------------------------------------------------------------
# Hold margin for flat timing at the chip top
# ------------------------------------------------------------------------------

# Flat timing of the chip reads hold inside a block 4 to 6 ps worse than the
# block alone, so the block keeps 6 ps at every corner in both modes.
[[goal]]
figure = "hold_slack_ns"
min    = 0.006

# ------------------------------------------------------------------------------
# Negative case of the fix
# ------------------------------------------------------------------------------

# The release 1.3 counter rule put back into the patched copy must lose the
# increments that meet a clear.
[[fault]]
name  = "old_counter_rule"
build = "make eco-old-rule"
fails = "bench"
