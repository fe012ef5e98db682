# ============================================================================
# txlin_eco1.toml       Sign-off of release 1.1, the held knot slope ECO
# ============================================================================

include = ["signoff/txlin.limits.toml", "signoff/power_sources.toml", "signoff/txlin_eco1_frozen.toml"]
design  = "eco/design.json"

[files]
synth = "build/eco1/synth/txlin.v"
odb   = "build/eco1/final/txlin.odb"
gds   = "build/eco1/final/txlin.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/txlin_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/txlin_shift.sdc"]

# ----------------------------------------------------------------------------
# Knot memory
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_32x46"
model = ["tb/fakeregfile_32x46.sv"]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_mon_n", "rst_ring_n"]
modes  = ["func"]
reason = "each reset port enters its own domain through a two-stage txlin_reset_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_hs_*.request_reg", "u_hs_*.acknowledge_reg", "u_engine.table_ready_reg"]
reason = "request and acknowledge of each four-phase txlin_handshake, and table ready into the core, pass a two-stage txlin_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_hs_*.hold_data[*]_reg"]
reason = "the held word of a txlin_handshake is stable from request to acknowledge, and the receiver loads it only while its synchronized request is high"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops become SDFH and SDFL after linking and the chains are stitched after global placement; the RTL ties scan_out low and leaves scan_in unread"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*", "scan_branch_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain passes between clock domains or between the gated and free core branches"

[[allow]]
what   = "unread_input"
names  = ["mon_temp[0]", "mon_temp[1]", "mon_temp[2]", "mon_temp[3]", "mon_temp[4]", "mon_temp[5]"]
reason = "the temperature index is mon_temp[9:6], so the six low bits of the code are not used"

# ----------------------------------------------------------------------------
# Ports outside the specification's budgets
# ----------------------------------------------------------------------------

# Clocks, resets and scan control in both modes, the scan ports in func and
# the functional ports in shift get the limits' driver and the smaller load.
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5

# ----------------------------------------------------------------------------
# Targets of release 1.1
# ----------------------------------------------------------------------------

# The route of the changed nets moves no other wire: every rerouted net is
# one whose pins the patch changed (369, eco1_patch stage, among them the
# nine clk_ring leaves that take the new flops) or a net swept with its
# gates (93).
[[goal]]
figure = "nets_rerouted"
max    = 462

[[goal]]
figure = "cells_moved"
max    = 0

# 165 copied gates and 11 registers, no hold buffer; 93 swept gates. The
# check does not count filler.
[[goal]]
figure = "cells_added"
max    = 176

[[goal]]
figure = "cells_removed"
max    = 93
