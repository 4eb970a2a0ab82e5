# ======================================================================
# oilbird_rsv.toml
# Sign-off configuration of stepping A0
# ======================================================================

include = "signoff/oilbird_rsv.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/oilbird_rsv/synth/oilbird_rsv.synth.v"
odb   = "build/oilbird_rsv/6_final.odb"
gds   = "build/oilbird_rsv/6_final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/scan_shift.sdc"]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched after global placement; the RTL ties scan_out low"

# ----------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------

[[mutants.keep]]
module = "clock_gate"
reason = "synthesis replaces the module by the kit's ICG cell, so its behavioural latch is simulated as written"
