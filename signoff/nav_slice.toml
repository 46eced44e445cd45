# =============================================================================
# nav_slice.toml
# Sign-off configuration of the slice partition
# =============================================================================

include = "signoff/nav_slice.limits.toml"
design  = "designs/nav_slice.json"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/sdc/nav_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/nav_slice_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["flow/sdc/nav_slice_capture.sdc"]

[[mode]]
name = "mbist"
sdc  = ["flow/sdc/nav_slice_mbist.sdc"]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

# Every link port is registered on both sides, and the top takes 55% of the
# core period. The top's launching flops give the link inputs 25 ps of their
# early arrival. Scan ports in shift follow the lockup latch at each chain
# end, which opens on the falling edge.
[[timing.port]]
name      = ["*"]
input_ns  = [0.025, 0.560]
output_ns = [0.0, 0.560]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name     = ["scan_in*"]
modes    = ["shift"]
input_ns = [0.0, 6.0]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["shift"]
output_ns = [0.0, 4.0]

# -----------------------------------------------------------------------------
# Scan and power
# -----------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "each scan chain ends in a DLLx1 lockup latch, open while clk is low, so that the next chain's first flop takes the bit half a period later"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the slice's reset is synchronous and its clock gates take scan_en, so no slice logic reads test_mode; the port keeps the slice interface that the top drives"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched after placement; the RTL ties scan_out low and leaves scan_in unread"

[power]
mode    = "func"
from_ns = "peak_start_ns"
to_ns   = "peak_end_ns"

[files]
synth = "build/nav_slice/1_synth.v"
odb   = "build/nav_slice/6_final.odb"
gds   = "build/nav_slice/6_final.gds"

# -----------------------------------------------------------------------------
# Memories
# -----------------------------------------------------------------------------

# Power reads each macro's Liberty without the kit's placeholder clock-pin
# energy and leakage, so that power.macro_mw is the macro's whole power.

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
