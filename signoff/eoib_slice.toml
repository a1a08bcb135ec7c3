# ----------------------------------------------------------------------------
# eoib_slice.toml  Sign-off configuration of the EoIB slice
# ----------------------------------------------------------------------------
include = "signoff/eoib_slice.limits.toml"
design  = "design.json"

[files]
synth = "build/eoib_slice/synth/1_synth.v"
odb   = "build/eoib_slice/final/eoib_slice.odb"
gds   = "build/eoib_slice/final/eoib_slice.gds"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/eoib_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/eoib_slice_shift.sdc"]

# ============================================================================
# Macros
# ============================================================================
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# ============================================================================
# Structure
# ============================================================================
[[allow]]
what   = "unread_input"
names  = ["eth_rx_tkeep", "ib_rx_tkeep"]
reason = "Both ingress tkeep buses are ignored. Frame and packet lengths come from eth_rx_tuser and the LRH PktLen."

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "Scan flops and chains are stitched after placement. The RTL ties scan_out low and leaves scan_in unread."

# ============================================================================
# Crossings
# ============================================================================
[[crossing]]
scheme = "synchroniser"
from   = ["u_timebase.ref_toggle"]
reason = "Aging toggle from ref_clk, two-flop synchronizer in sync_bit"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ref_rst_n"]
modes  = ["func"]
reason = "Asynchronous assertion, release through the two stages of reset_sync"

[[crossing]]
scheme = "other"
from   = ["rst_n", "ref_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so each reset pin drives the timed stage of its reset_sync as a plain input"

# ============================================================================
# Power
# ============================================================================
[power]
mode = "func"
