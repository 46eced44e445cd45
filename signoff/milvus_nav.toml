# =============================================================================
# milvus_nav.toml
# Sign-off configuration of the top level
# =============================================================================

# The bumps' feed points come from the top's floorplan script, and make
# compares the committed copy with every new floorplan's.
include  = ["signoff/milvus_nav.limits.toml", "signoff/milvus_nav_sources.toml"]
design   = "designs/milvus_nav.json"
patience = 3

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/sdc/milvus_nav_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/milvus_nav_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["flow/sdc/milvus_nav_capture.sdc"]

[[mode]]
name = "mbist"
sdc  = ["flow/sdc/milvus_nav_mbist.sdc"]

[[mode]]
name = "tap"
sdc  = ["flow/sdc/milvus_nav_tap.sdc"]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

# The return signal of each link (qc_ready, etf_ready, flag_ready) takes the
# budget of its link.
[[timing.port]]
name      = ["qc_ready"]
output_ns = [0.0, 0.460]

[[timing.port]]
name      = ["etf_ready"]
output_ns = [0.0, 0.510]

[[timing.port]]
name     = ["flag_ready"]
input_ns = [0.0, 0.410]

# The TDO pad's enable takes the budget of tdo.
[[timing.port]]
name      = ["tdo_en"]
output_ns = [0.0, 10.0]

# In shift the links keep their functional budgets.
[[timing.port]]
name     = ["qc_*"]
modes    = ["shift"]
input_ns = [0.0, 0.460]

[[timing.port]]
name     = ["etf_*"]
modes    = ["shift"]
input_ns = [0.0, 0.510]

[[timing.port]]
name      = ["flag_*"]
modes     = ["shift"]
output_ns = [0.0, 0.410]

# The tester shifts at 10 ns. Outside shift scan_in takes the quote link's
# budget, and nothing captures scan_out.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
input_ns  = [0.0, 0.460]
output_ns = [0.0, 0.460]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

# APB request and response
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.request_toggle*", "u_apb.ack_toggle*"]
reason = "request and response toggles, each through its own two-flop synchronizer (u_request_sync, u_ack_sync)"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.held_*", "u_apb.slice_sel*", "u_apb.broadcast*", "u_apb.wdata_hi*", "u_apb.response_data*"]
reason = "request and response words are held from the toggle until the answer, and taken only when the synchronized toggle changes"

# TAP BIST start and status
[[crossing]]
scheme = "synchroniser"
from   = ["u_tap.bist_start*", "u_bist.bist_done*"]
reason = "MBIST start level into clk and BIST done into tck, each through a two-flop synchronizer (u_start_sync, u_done_sync)"

[[crossing]]
scheme = "qualified"
from   = ["u_bist.fail*"]
reason = "fail bits have no reset and load only at the edge that sets done, so they hold through a core reset and a new start, and the TAP takes them only while the synchronized done is high"

# Resets
[[crossing]]
scheme = "other"
from   = ["trst_n"]
to     = ["u_tap.*"]
reason = "IEEE 1149.1 clears the TAP flops straight from TRST* and holds TMS high while it is released, so every TAP flop's next state equals its cleared state"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn", "trst_n", "u_apb.link_rst_n_pclk*"]
modes  = ["func", "mbist", "tap"]
reason = "each reset asserts asynchronously and is released through a reset_sync of its destination clock"

[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn", "trst_n", "u_apb.link_rst_n_pclk*"]
modes  = ["shift", "capture"]
reason = "test_mode passes each reset pin straight through its reset_sync, and the tester holds the resets steady around the shift and capture edges"

# -----------------------------------------------------------------------------
# Scan and power
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["u_slice0.scan_in"]
modes  = ["func", "capture", "mbist", "tap"]
reason = "scan_in[0] to [15] feed only u_slice0's scan_in pins, which inside the slice load only the SI pin of each chain's first flop; SI is selected by scan_en, which these modes hold at 0, so the path carries no data outside shift (Milvus-NAV specification, section 10.1)"

[[allow]]
what   = "unread_input"
names  = [
    "qc_data[82]", "qc_data[83]", "qc_data[84]", "qc_data[85]", "qc_data[86]",
    "qc_data[87]", "qc_data[88]", "qc_data[89]", "qc_data[90]", "qc_data[91]",
    "qc_data[92]", "qc_data[93]", "qc_data[94]", "qc_data[95]", "qc_data[96]",
    "qc_data[97]", "qc_data[98]", "qc_data[99]", "qc_data[100]",
    "qc_data[101]", "qc_data[102]", "qc_data[103]", "qc_data[104]",
    "qc_data[105]", "qc_data[106]", "qc_data[107]", "qc_data[108]",
    "qc_data[109]", "qc_data[110]", "qc_data[111]", "qc_data[112]",
    "qc_data[113]", "qc_data[114]", "qc_data[115]", "qc_data[116]",
    "qc_data[117]", "qc_data[118]", "qc_data[119]", "qc_data[120]",
    "qc_data[121]", "qc_data[122]", "qc_data[123]", "qc_data[124]",
    "qc_data[125]", "qc_data[126]", "qc_data[127]", "etf_data[57]",
    "etf_data[58]", "etf_data[59]", "etf_data[60]", "etf_data[61]",
    "etf_data[62]", "etf_data[63]", "apb_paddr[0]", "apb_paddr[1]"
]
reason = "reserved and ignored bits: quote change word bits 127 to 82 and ETF quote word bits 63 to 57 (specification, sections 2.1 and 2.2), and the APB byte offset, which the map ignores (specification, section 7.2)"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches (DLLx1) sit where a top chain passes from pclk flops to clk flops and at the end of each top chain"

[[inserted]]
hold   = { scan_en = 0 }
ports  = [
    "scan_in[16]", "scan_in[17]", "scan_in[18]", "scan_in[19]", "scan_in[20]", "scan_in[21]", "scan_in[22]", "scan_in[23]",
    "scan_out[16]", "scan_out[17]", "scan_out[18]", "scan_out[19]", "scan_out[20]", "scan_out[21]", "scan_out[22]", "scan_out[23]"
]
stage  = "layout"
reason = "the top's own chains (scan ports 16 to 23) are stitched after placement; the RTL ties scan_out[23:16] low and leaves scan_in[23:16] unread, and wires channels 0 to 15 through the slices"

[power]
mode    = "func"
from_ns = "peak_start_ns"
to_ns   = "peak_end_ns"

[files]
synth = "build/milvus_nav/1_synth.v"
odb   = "build/milvus_nav/6_final.odb"
gds   = "build/milvus_nav/6_final.gds"

# -----------------------------------------------------------------------------
# Hardened slice and memories
# -----------------------------------------------------------------------------

[[macro]]
name = "nav_slice"
lef  = "build/nav_slice/views/nav_slice.lef"
gds  = "build/nav_slice/6_final.gds"
lib  = { slow = "build/nav_slice/views/nav_slice_slow.lib", fast = "build/nav_slice/views/nav_slice_fast.lib", typical = "build/nav_slice/views/nav_slice_typical.lib" }

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]
lib   = "build/kit/power/fakeram_256x64.lib"

[[macro]]
name  = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.v"]
lib   = "build/kit/power/fakeregfile_32x46.lib"

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]
lib   = "build/kit/power/fakeregfile_64x64.lib"
