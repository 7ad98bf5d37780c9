# =============================================================================
# common.toml: sign-off settings shared by every configuration
# =============================================================================

# -----------------------------------------------------------------------------
# Ports
# -----------------------------------------------------------------------------

# The shift mode keeps the functional budgets. Scan ports take the north
# budget in both modes.
[[timing.port]]
name     = "scan_in*"
input_ns = [0.0, 0.445]

[[timing.port]]
name      = "scan_out*"
output_ns = [0.0, 0.445]

[[timing.port]]
name     = "bus_in*"
modes    = ["shift"]
input_ns = [0.0, 0.311]

[[timing.port]]
name      = "bus_out*"
modes     = ["shift"]
output_ns = [0.0, 0.311]

[[timing.port]]
name      = "out_*"
modes     = ["shift"]
output_ns = [0.0, 0.445]

[[timing.port]]
name     = "ring_in*"
modes    = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name      = "ring_out*"
modes     = ["shift"]
output_ns = [0.0, 4.0]

# An abutted neighbour loads the west and east outputs with its port buffer
# and a few microns of wire. North and south outputs drive chip wiring.
[[timing.port]]
name    = ["bus_out*", "ring_out*"]
load_ff = 2

[[timing.port]]
name    = ["out_*", "scan_out*"]
load_ff = 10

[[timing.port]]
name   = "*"
driver = "BUFx4_ASAP7_75t_L"

# -----------------------------------------------------------------------------
# Register files
# -----------------------------------------------------------------------------

# The kit's models of these masters have other ports than their LEF and
# Liberty, so the project's own models stand in.
[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.sv"]

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asynchronous reset inputs, each asserted and released through its own two-flop synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "the tester holds both resets inactive while the chains shift, and the reset synchronizers stay off the chains"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.commit_req", "u_cdc.commit_ack", "u_cdc.status_req", "u_cdc.status_ack"]
reason = "four-phase request and acknowledgement levels of the commit and status handshakes"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.*", "u_cdc.snapshot_*"]
reason = "shadow words and the status snapshot stay still while the handshake that loads them on the other side is high"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after the first global placement"

# -----------------------------------------------------------------------------
# Coverage
# -----------------------------------------------------------------------------

[[coverage.exclude]]
module = "fft_twiddle"
text   = ["default: {w_re, w_im}"]
reason = "the twiddle exponents n3 (k1 + 2 k2) reach 45 of 64 steps at most, so the fourth quadrant is never addressed"
