# ============================================================================
# ferrara_cce.toml           Sign-off configuration of ferrara_cce
# ============================================================================

include = "signoff/ferrara_cce.limits.toml"
design  = "design.json"

# The final block is the routed one after the ECO stage (flow variant eco).
# The placed database stands in for it in continuous integration.
[vars]
results = "build/flow/results/asap7/ferrara_cce/base"
final   = "build/flow/results/asap7/ferrara_cce/eco"
odb     = "build/flow/results/asap7/ferrara_cce/eco/6_final.odb"

[files]
synth = "$results/1_2_yosys.v"
odb   = "$odb"
gds   = "$final/6_final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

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
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "apb_presetn"]
modes  = ["func"]
reason = "asynchronous resets, each sampled by a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_ctrl/load_request*", "u_core_ctrl/commit_ack*", "u_core_ctrl/clear_ack*",
          "u_core_ctrl/drop_ack*", "u_core_ctrl/core_ready*", "u_regs/load_ack*",
          "u_regs/commit_request*", "u_regs/apb_clear_request*", "u_regs/drop_request*"]
reason = "four-phase level handshakes through cce_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_regs/reg_*", "u_regs/apb_clear_flow*", "u_core_ctrl/drop_count*"]
reason = "held stable by the sender while the handshake that qualifies them is active"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops, chains and lockup latches are inserted after floorplan and global placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from one clock to the other"

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "APB addresses are word addresses, so the byte offset is ignored"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "test=workload"
