# ----------------------------------------------------------------------------
# eoib_slice_eco1.toml  Sign-off configuration of the station-move ECO
# ----------------------------------------------------------------------------
include = ["signoff/eoib_slice_eco1.limits.toml", "signoff/eoib_slice.sources.toml"]
design  = "eco/design_eco1.json"

# The reference of equivalence is the release's synthesis with the layout's
# gate patch at its taps (make eco1_reference). Against the resynthesis of
# the patched RTL, 354 ICRC and alignment registers stayed undecided, also
# at three times the time-out, because ABC maps that datapath afresh there.
# The rtl check compares the layout with the patched RTL itself.
[files]
synth = "build/eoib_slice_eco1/synth/1_synth_reference.v"
odb   = "build/eoib_slice_eco1/final/eoib_slice.odb"
gds   = "build/eoib_slice_eco1/final/eoib_slice.gds"

# ============================================================================
# Frozen against the release
# ============================================================================
[frozen]
start  = "build/eoib_slice/final/eoib_slice.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_mgmt.station_moves*", "u_table_engine.event_station_moves*"]
reason = "The 34 registers of the counter and its event are new sinks of the register clock tree."

# ============================================================================
# Goals of the ECO
# ============================================================================
# Cells: the patch's 215 cells, and at most half as many again for tap, scan,
# repair and hold buffers (82 in the trial on the finish database).
[[goal]]
figure = "cells_added"
max    = 322

# Nets: the 411 nets whose pins the patch changes, and as many again for
# neighbours whose wires the router moves while it routes them.
[[goal]]
figure = "nets_rerouted"
max    = 822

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

# ============================================================================
# Power
# ============================================================================
[power]
mode = "func"

# ============================================================================
# Coverage
# ============================================================================
[[coverage.exclude]]
module = "table_engine"
text   = ["op_kind = (op_entry[71:56] == 16'd0) ? KIND_DELETE : KIND_WRITE"]
reason = "mgmt issues a TABLE_WRITE whose LID is 0 as a delete, so the engine never decodes a write with LID 0."

[[coverage.exclude]]
module = "table_engine"
text   = ["if (head_kind == KIND_BAD) begin"]
reason = "mgmt answers unknown opcodes and a TABLE_READ of a way at or above WAYS with status 2 itself and never issues them, so no operation of kind KIND_BAD enters the queue."

# The outline at RTL freeze (die area at most 62,361 um2) is a goal of the
# locked limits file.
