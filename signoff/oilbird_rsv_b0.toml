# ======================================================================
# oilbird_rsv_b0.toml
# Sign-off configuration of stepping B0
# ======================================================================

include  = "signoff/oilbird_rsv.limits.toml"
design   = "$tree/design.json"
patience = 4

# The patched copy that make b0-tree builds. eco/eco.mk passes the copy
# in its own BUILD folder with -D tree.
[vars]
tree = "build/b0/tree"

# ----------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------

# The B0 run folder of flow/b0.mk. synth is the patched RTL synthesized
# with A0's script, the reference for equiv.
[files]
synth = "build/oilbird_rsv_b0/synth/oilbird_rsv.synth.v"
odb   = "build/oilbird_rsv_b0/9_final.odb"
gds   = "build/oilbird_rsv_b0/9_final.gds"

# B0 starts from A0's final database and changes signal wires on M1 to M7
# only. The spare flops it takes were clock sinks and chain members in A0
# already, so the clock tree is kept too.
[frozen]
start  = "build/oilbird_rsv/9_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V7", "M8", "V8", "M9", "V9"]
reason = "metal-only respin: the B0 logic comes from A0's spare and tie cells, so no cell is added, moved or resized, and the grid above M7 carries no signal"


# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["$tree/constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["$tree/constraints/scan_shift.sdc"]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["$tree/tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["$tree/tb/models/fakeram7_64x28.sv"]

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

# ----------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------

[[coverage.exclude]]
module = "reset_sync"
text   = ["assign rst_n_out = test_mode ? rst_n_in : stage_second;"]
reason = "test_mode must be 0 in the functional mode, the only mode that the bench drives (Oilbird-RSV interface, section 1.5). The bypass arm is driven by the scan shift simulation of the stitched netlist."

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

# B0 keeps A0's grid and bumps, so the feed points are A0's, written by
# scripts/bump_sources.py and held to the straps by its --check option
[power]
workload = "test=workload"
sources.VDD = [
    ["M9",  13.16,   8.00],
    ["M9",  55.16,   8.00],
    ["M9",  91.16,   8.00],
    ["M9",  97.16,   8.00],
    ["M9", 133.16,   8.00],
    ["M9", 175.16,   8.00],
    ["M9", 211.16,   8.00],
    ["M9", 217.16,   8.00],
    ["M9", 253.16,   8.00],
    ["M9",  13.16,  10.00],
    ["M9",  19.16,  10.00],
    ["M9",  49.16,  10.00],
    ["M9",  55.16,  10.00],
    ["M9",  91.16,  10.00],
    ["M9",  97.16,  10.00],
    ["M9", 133.16,  10.00],
    ["M9", 139.16,  10.00],
    ["M9", 169.16,  10.00],
    ["M9", 175.16,  10.00],
    ["M9", 211.16,  10.00],
    ["M9", 217.16,  10.00],
    ["M9", 253.16,  10.00],
    ["M9", 259.16,  10.00],
    ["M9",  13.16,  12.00],
    ["M9",  19.16,  12.00],
    ["M9",  49.16,  12.00],
    ["M9",  55.16,  12.00],
    ["M9",  91.16,  12.00],
    ["M9",  97.16,  12.00],
    ["M9", 133.16,  12.00],
    ["M9", 139.16,  12.00],
    ["M9", 169.16,  12.00],
    ["M9", 175.16,  12.00],
    ["M9", 211.16,  12.00],
    ["M9", 217.16,  12.00],
    ["M9", 253.16,  12.00],
    ["M9", 259.16,  12.00],
    ["M9",   7.16,  14.00],
    ["M9",  13.16,  14.00],
    ["M9",  19.16,  14.00],
    ["M9",  49.16,  14.00],
    ["M9",  55.16,  14.00],
    ["M9",  91.16,  14.00],
    ["M9",  97.16,  14.00],
    ["M9", 127.16,  14.00],
    ["M9", 133.16,  14.00],
    ["M9", 139.16,  14.00],
    ["M9", 169.16,  14.00],
    ["M9", 175.16,  14.00],
    ["M9", 211.16,  14.00],
    ["M9", 217.16,  14.00],
    ["M9", 247.16,  14.00],
    ["M9", 253.16,  14.00],
    ["M9", 259.16,  14.00],
    ["M9",  13.16,  16.00],
    ["M9",  19.16,  16.00],
    ["M9",  49.16,  16.00],
    ["M9",  55.16,  16.00],
    ["M9",  91.16,  16.00],
    ["M9",  97.16,  16.00],
    ["M9", 133.16,  16.00],
    ["M9", 139.16,  16.00],
    ["M9", 169.16,  16.00],
    ["M9", 175.16,  16.00],
    ["M9", 211.16,  16.00],
    ["M9", 217.16,  16.00],
    ["M9", 253.16,  16.00],
    ["M9", 259.16,  16.00],
    ["M9",  13.16,  18.00],
    ["M9",  19.16,  18.00],
    ["M9",  49.16,  18.00],
    ["M9",  55.16,  18.00],
    ["M9",  91.16,  18.00],
    ["M9",  97.16,  18.00],
    ["M9", 133.16,  18.00],
    ["M9", 139.16,  18.00],
    ["M9", 169.16,  18.00],
    ["M9", 175.16,  18.00],
    ["M9", 211.16,  18.00],
    ["M9", 217.16,  18.00],
    ["M9", 253.16,  18.00],
    ["M9", 259.16,  18.00],
    ["M9",  13.16,  20.00],
    ["M9",  55.16,  20.00],
    ["M9",  91.16,  20.00],
    ["M9",  97.16,  20.00],
    ["M9", 133.16,  20.00],
    ["M9", 175.16,  20.00],
    ["M9", 211.16,  20.00],
    ["M9", 217.16,  20.00],
    ["M9", 253.16,  20.00],
    ["M9",  13.16,  48.00],
    ["M9",  55.16,  48.00],
    ["M9",  91.16,  48.00],
    ["M9",  97.16,  48.00],
    ["M9", 133.16,  48.00],
    ["M9", 175.16,  48.00],
    ["M9", 211.16,  48.00],
    ["M9", 217.16,  48.00],
    ["M9", 253.16,  48.00],
    ["M9",  13.16,  50.00],
    ["M9",  19.16,  50.00],
    ["M9",  49.16,  50.00],
    ["M9",  55.16,  50.00],
    ["M9",  91.16,  50.00],
    ["M9",  97.16,  50.00],
    ["M9", 133.16,  50.00],
    ["M9", 139.16,  50.00],
    ["M9", 169.16,  50.00],
    ["M9", 175.16,  50.00],
    ["M9", 211.16,  50.00],
    ["M9", 217.16,  50.00],
    ["M9", 253.16,  50.00],
    ["M9", 259.16,  50.00],
    ["M9",  13.16,  52.00],
    ["M9",  19.16,  52.00],
    ["M9",  49.16,  52.00],
    ["M9",  55.16,  52.00],
    ["M9",  91.16,  52.00],
    ["M9",  97.16,  52.00],
    ["M9", 133.16,  52.00],
    ["M9", 139.16,  52.00],
    ["M9", 169.16,  52.00],
    ["M9", 175.16,  52.00],
    ["M9", 211.16,  52.00],
    ["M9", 217.16,  52.00],
    ["M9", 253.16,  52.00],
    ["M9", 259.16,  52.00],
    ["M9",   7.16,  54.00],
    ["M9",  13.16,  54.00],
    ["M9",  19.16,  54.00],
    ["M9",  49.16,  54.00],
    ["M9",  55.16,  54.00],
    ["M9",  91.16,  54.00],
    ["M9",  97.16,  54.00],
    ["M9", 127.16,  54.00],
    ["M9", 133.16,  54.00],
    ["M9", 139.16,  54.00],
    ["M9", 169.16,  54.00],
    ["M9", 175.16,  54.00],
    ["M9", 211.16,  54.00],
    ["M9", 217.16,  54.00],
    ["M9", 247.16,  54.00],
    ["M9", 253.16,  54.00],
    ["M9", 259.16,  54.00],
    ["M9",  13.16,  56.00],
    ["M9",  19.16,  56.00],
    ["M9",  49.16,  56.00],
    ["M9",  55.16,  56.00],
    ["M9",  91.16,  56.00],
    ["M9",  97.16,  56.00],
    ["M9", 133.16,  56.00],
    ["M9", 139.16,  56.00],
    ["M9", 169.16,  56.00],
    ["M9", 175.16,  56.00],
    ["M9", 211.16,  56.00],
    ["M9", 217.16,  56.00],
    ["M9", 253.16,  56.00],
    ["M9", 259.16,  56.00],
    ["M9",  13.16,  58.00],
    ["M9",  19.16,  58.00],
    ["M9",  49.16,  58.00],
    ["M9",  55.16,  58.00],
    ["M9",  91.16,  58.00],
    ["M9",  97.16,  58.00],
    ["M9", 133.16,  58.00],
    ["M9", 139.16,  58.00],
    ["M9", 169.16,  58.00],
    ["M9", 175.16,  58.00],
    ["M9", 211.16,  58.00],
    ["M9", 217.16,  58.00],
    ["M9", 253.16,  58.00],
    ["M9", 259.16,  58.00],
    ["M9",  13.16,  60.00],
    ["M9",  55.16,  60.00],
    ["M9",  91.16,  60.00],
    ["M9",  97.16,  60.00],
    ["M9", 133.16,  60.00],
    ["M9", 175.16,  60.00],
    ["M9", 211.16,  60.00],
    ["M9", 217.16,  60.00],
    ["M9", 253.16,  60.00],
    ["M9",  13.16,  88.00],
    ["M9",  55.16,  88.00],
    ["M9",  91.16,  88.00],
    ["M9",  97.16,  88.00],
    ["M9", 133.16,  88.00],
    ["M9", 175.16,  88.00],
    ["M9", 211.16,  88.00],
    ["M9", 217.16,  88.00],
    ["M9", 253.16,  88.00],
    ["M9",  13.16,  90.00],
    ["M9",  19.16,  90.00],
    ["M9",  49.16,  90.00],
    ["M9",  55.16,  90.00],
    ["M9",  91.16,  90.00],
    ["M9",  97.16,  90.00],
    ["M9", 133.16,  90.00],
    ["M9", 139.16,  90.00],
    ["M9", 169.16,  90.00],
    ["M9", 175.16,  90.00],
    ["M9", 211.16,  90.00],
    ["M9", 217.16,  90.00],
    ["M9", 253.16,  90.00],
    ["M9", 259.16,  90.00],
    ["M9",  13.16,  92.00],
    ["M9",  19.16,  92.00],
    ["M9",  49.16,  92.00],
    ["M9",  55.16,  92.00],
    ["M9",  91.16,  92.00],
    ["M9",  97.16,  92.00],
    ["M9", 133.16,  92.00],
    ["M9", 139.16,  92.00],
    ["M9", 169.16,  92.00],
    ["M9", 175.16,  92.00],
    ["M9", 211.16,  92.00],
    ["M9", 217.16,  92.00],
    ["M9", 253.16,  92.00],
    ["M9", 259.16,  92.00],
    ["M9",   7.16,  94.00],
    ["M9",  13.16,  94.00],
    ["M9",  19.16,  94.00],
    ["M9",  49.16,  94.00],
    ["M9",  55.16,  94.00],
    ["M9",  91.16,  94.00],
    ["M9",  97.16,  94.00],
    ["M9", 127.16,  94.00],
    ["M9", 133.16,  94.00],
    ["M9", 139.16,  94.00],
    ["M9", 169.16,  94.00],
    ["M9", 175.16,  94.00],
    ["M9", 211.16,  94.00],
    ["M9", 217.16,  94.00],
    ["M9", 247.16,  94.00],
    ["M9", 253.16,  94.00],
    ["M9", 259.16,  94.00],
    ["M9",  13.16,  96.00],
    ["M9",  19.16,  96.00],
    ["M9",  49.16,  96.00],
    ["M9",  55.16,  96.00],
    ["M9",  91.16,  96.00],
    ["M9",  97.16,  96.00],
    ["M9", 133.16,  96.00],
    ["M9", 139.16,  96.00],
    ["M9", 169.16,  96.00],
    ["M9", 175.16,  96.00],
    ["M9", 211.16,  96.00],
    ["M9", 217.16,  96.00],
    ["M9", 253.16,  96.00],
    ["M9", 259.16,  96.00],
    ["M9",  13.16,  98.00],
    ["M9",  19.16,  98.00],
    ["M9",  49.16,  98.00],
    ["M9",  55.16,  98.00],
    ["M9",  91.16,  98.00],
    ["M9",  97.16,  98.00],
    ["M9", 133.16,  98.00],
    ["M9", 139.16,  98.00],
    ["M9", 169.16,  98.00],
    ["M9", 175.16,  98.00],
    ["M9", 211.16,  98.00],
    ["M9", 217.16,  98.00],
    ["M9", 253.16,  98.00],
    ["M9", 259.16,  98.00],
    ["M9",  13.16, 100.00],
    ["M9",  55.16, 100.00],
    ["M9",  91.16, 100.00],
    ["M9",  97.16, 100.00],
    ["M9", 133.16, 100.00],
    ["M9", 175.16, 100.00],
    ["M9", 211.16, 100.00],
    ["M9", 217.16, 100.00],
    ["M9", 253.16, 100.00],
    ["M9",  13.16, 128.00],
    ["M9",  55.16, 128.00],
    ["M9",  91.16, 128.00],
    ["M9",  97.16, 128.00],
    ["M9", 133.16, 128.00],
    ["M9", 175.16, 128.00],
    ["M9", 211.16, 128.00],
    ["M9", 217.16, 128.00],
    ["M9", 253.16, 128.00],
    ["M9",  13.16, 130.00],
    ["M9",  19.16, 130.00],
    ["M9",  49.16, 130.00],
    ["M9",  55.16, 130.00],
    ["M9",  91.16, 130.00],
    ["M9",  97.16, 130.00],
    ["M9", 133.16, 130.00],
    ["M9", 139.16, 130.00],
    ["M9", 169.16, 130.00],
    ["M9", 175.16, 130.00],
    ["M9", 211.16, 130.00],
    ["M9", 217.16, 130.00],
    ["M9", 253.16, 130.00],
    ["M9", 259.16, 130.00],
    ["M9",  13.16, 132.00],
    ["M9",  19.16, 132.00],
    ["M9",  49.16, 132.00],
    ["M9",  55.16, 132.00],
    ["M9",  91.16, 132.00],
    ["M9",  97.16, 132.00],
    ["M9", 133.16, 132.00],
    ["M9", 139.16, 132.00],
    ["M9", 169.16, 132.00],
    ["M9", 175.16, 132.00],
    ["M9", 211.16, 132.00],
    ["M9", 217.16, 132.00],
    ["M9", 253.16, 132.00],
    ["M9", 259.16, 132.00],
    ["M9",   7.16, 134.00],
    ["M9",  13.16, 134.00],
    ["M9",  19.16, 134.00],
    ["M9",  49.16, 134.00],
    ["M9",  55.16, 134.00],
    ["M9",  91.16, 134.00],
    ["M9",  97.16, 134.00],
    ["M9", 127.16, 134.00],
    ["M9", 133.16, 134.00],
    ["M9", 139.16, 134.00],
    ["M9", 169.16, 134.00],
    ["M9", 175.16, 134.00],
    ["M9", 211.16, 134.00],
    ["M9", 217.16, 134.00],
    ["M9", 247.16, 134.00],
    ["M9", 253.16, 134.00],
    ["M9", 259.16, 134.00],
]
sources.VSS = [
    ["M9",  34.16,  28.00],
    ["M9",  76.16,  28.00],
    ["M9", 112.16,  28.00],
    ["M9", 154.16,  28.00],
    ["M9", 196.16,  28.00],
    ["M9", 232.16,  28.00],
    ["M9",  34.16,  30.00],
    ["M9",  70.16,  30.00],
    ["M9",  76.16,  30.00],
    ["M9", 112.16,  30.00],
    ["M9", 118.16,  30.00],
    ["M9", 154.16,  30.00],
    ["M9", 190.16,  30.00],
    ["M9", 196.16,  30.00],
    ["M9", 232.16,  30.00],
    ["M9", 238.16,  30.00],
    ["M9",  28.16,  32.00],
    ["M9",  34.16,  32.00],
    ["M9",  40.16,  32.00],
    ["M9",  70.16,  32.00],
    ["M9",  76.16,  32.00],
    ["M9", 112.16,  32.00],
    ["M9", 118.16,  32.00],
    ["M9", 148.16,  32.00],
    ["M9", 154.16,  32.00],
    ["M9", 160.16,  32.00],
    ["M9", 190.16,  32.00],
    ["M9", 196.16,  32.00],
    ["M9", 232.16,  32.00],
    ["M9", 238.16,  32.00],
    ["M9",  28.16,  34.00],
    ["M9",  34.16,  34.00],
    ["M9",  40.16,  34.00],
    ["M9",  70.16,  34.00],
    ["M9",  76.16,  34.00],
    ["M9", 112.16,  34.00],
    ["M9", 118.16,  34.00],
    ["M9", 148.16,  34.00],
    ["M9", 154.16,  34.00],
    ["M9", 160.16,  34.00],
    ["M9", 190.16,  34.00],
    ["M9", 196.16,  34.00],
    ["M9", 232.16,  34.00],
    ["M9", 238.16,  34.00],
    ["M9",  28.16,  36.00],
    ["M9",  34.16,  36.00],
    ["M9",  40.16,  36.00],
    ["M9",  70.16,  36.00],
    ["M9",  76.16,  36.00],
    ["M9", 112.16,  36.00],
    ["M9", 118.16,  36.00],
    ["M9", 148.16,  36.00],
    ["M9", 154.16,  36.00],
    ["M9", 160.16,  36.00],
    ["M9", 190.16,  36.00],
    ["M9", 196.16,  36.00],
    ["M9", 232.16,  36.00],
    ["M9", 238.16,  36.00],
    ["M9",  34.16,  38.00],
    ["M9",  70.16,  38.00],
    ["M9",  76.16,  38.00],
    ["M9", 112.16,  38.00],
    ["M9", 118.16,  38.00],
    ["M9", 154.16,  38.00],
    ["M9", 190.16,  38.00],
    ["M9", 196.16,  38.00],
    ["M9", 232.16,  38.00],
    ["M9", 238.16,  38.00],
    ["M9",  34.16,  40.00],
    ["M9",  76.16,  40.00],
    ["M9", 112.16,  40.00],
    ["M9", 154.16,  40.00],
    ["M9", 196.16,  40.00],
    ["M9", 232.16,  40.00],
    ["M9",  34.16,  68.00],
    ["M9",  76.16,  68.00],
    ["M9", 112.16,  68.00],
    ["M9", 154.16,  68.00],
    ["M9", 196.16,  68.00],
    ["M9", 232.16,  68.00],
    ["M9",  34.16,  70.00],
    ["M9",  70.16,  70.00],
    ["M9",  76.16,  70.00],
    ["M9", 112.16,  70.00],
    ["M9", 118.16,  70.00],
    ["M9", 154.16,  70.00],
    ["M9", 190.16,  70.00],
    ["M9", 196.16,  70.00],
    ["M9", 232.16,  70.00],
    ["M9", 238.16,  70.00],
    ["M9",  28.16,  72.00],
    ["M9",  34.16,  72.00],
    ["M9",  40.16,  72.00],
    ["M9",  70.16,  72.00],
    ["M9",  76.16,  72.00],
    ["M9", 112.16,  72.00],
    ["M9", 118.16,  72.00],
    ["M9", 148.16,  72.00],
    ["M9", 154.16,  72.00],
    ["M9", 160.16,  72.00],
    ["M9", 190.16,  72.00],
    ["M9", 196.16,  72.00],
    ["M9", 232.16,  72.00],
    ["M9", 238.16,  72.00],
    ["M9",  28.16,  74.00],
    ["M9",  34.16,  74.00],
    ["M9",  40.16,  74.00],
    ["M9",  70.16,  74.00],
    ["M9",  76.16,  74.00],
    ["M9", 112.16,  74.00],
    ["M9", 118.16,  74.00],
    ["M9", 148.16,  74.00],
    ["M9", 154.16,  74.00],
    ["M9", 160.16,  74.00],
    ["M9", 190.16,  74.00],
    ["M9", 196.16,  74.00],
    ["M9", 232.16,  74.00],
    ["M9", 238.16,  74.00],
    ["M9",  28.16,  76.00],
    ["M9",  34.16,  76.00],
    ["M9",  40.16,  76.00],
    ["M9",  70.16,  76.00],
    ["M9",  76.16,  76.00],
    ["M9", 112.16,  76.00],
    ["M9", 118.16,  76.00],
    ["M9", 148.16,  76.00],
    ["M9", 154.16,  76.00],
    ["M9", 160.16,  76.00],
    ["M9", 190.16,  76.00],
    ["M9", 196.16,  76.00],
    ["M9", 232.16,  76.00],
    ["M9", 238.16,  76.00],
    ["M9",  34.16,  78.00],
    ["M9",  70.16,  78.00],
    ["M9",  76.16,  78.00],
    ["M9", 112.16,  78.00],
    ["M9", 118.16,  78.00],
    ["M9", 154.16,  78.00],
    ["M9", 190.16,  78.00],
    ["M9", 196.16,  78.00],
    ["M9", 232.16,  78.00],
    ["M9", 238.16,  78.00],
    ["M9",  34.16,  80.00],
    ["M9",  76.16,  80.00],
    ["M9", 112.16,  80.00],
    ["M9", 154.16,  80.00],
    ["M9", 196.16,  80.00],
    ["M9", 232.16,  80.00],
    ["M9",  34.16, 108.00],
    ["M9",  76.16, 108.00],
    ["M9", 112.16, 108.00],
    ["M9", 154.16, 108.00],
    ["M9", 196.16, 108.00],
    ["M9", 232.16, 108.00],
    ["M9",  34.16, 110.00],
    ["M9",  70.16, 110.00],
    ["M9",  76.16, 110.00],
    ["M9", 112.16, 110.00],
    ["M9", 118.16, 110.00],
    ["M9", 154.16, 110.00],
    ["M9", 190.16, 110.00],
    ["M9", 196.16, 110.00],
    ["M9", 232.16, 110.00],
    ["M9", 238.16, 110.00],
    ["M9",  28.16, 112.00],
    ["M9",  34.16, 112.00],
    ["M9",  40.16, 112.00],
    ["M9",  70.16, 112.00],
    ["M9",  76.16, 112.00],
    ["M9", 112.16, 112.00],
    ["M9", 118.16, 112.00],
    ["M9", 148.16, 112.00],
    ["M9", 154.16, 112.00],
    ["M9", 160.16, 112.00],
    ["M9", 190.16, 112.00],
    ["M9", 196.16, 112.00],
    ["M9", 232.16, 112.00],
    ["M9", 238.16, 112.00],
    ["M9",  28.16, 114.00],
    ["M9",  34.16, 114.00],
    ["M9",  40.16, 114.00],
    ["M9",  70.16, 114.00],
    ["M9",  76.16, 114.00],
    ["M9", 112.16, 114.00],
    ["M9", 118.16, 114.00],
    ["M9", 148.16, 114.00],
    ["M9", 154.16, 114.00],
    ["M9", 160.16, 114.00],
    ["M9", 190.16, 114.00],
    ["M9", 196.16, 114.00],
    ["M9", 232.16, 114.00],
    ["M9", 238.16, 114.00],
    ["M9",  28.16, 116.00],
    ["M9",  34.16, 116.00],
    ["M9",  40.16, 116.00],
    ["M9",  70.16, 116.00],
    ["M9",  76.16, 116.00],
    ["M9", 112.16, 116.00],
    ["M9", 118.16, 116.00],
    ["M9", 148.16, 116.00],
    ["M9", 154.16, 116.00],
    ["M9", 160.16, 116.00],
    ["M9", 190.16, 116.00],
    ["M9", 196.16, 116.00],
    ["M9", 232.16, 116.00],
    ["M9", 238.16, 116.00],
    ["M9",  34.16, 118.00],
    ["M9",  70.16, 118.00],
    ["M9",  76.16, 118.00],
    ["M9", 112.16, 118.00],
    ["M9", 118.16, 118.00],
    ["M9", 154.16, 118.00],
    ["M9", 190.16, 118.00],
    ["M9", 196.16, 118.00],
    ["M9", 232.16, 118.00],
    ["M9", 238.16, 118.00],
    ["M9",  34.16, 120.00],
    ["M9",  76.16, 120.00],
    ["M9", 112.16, 120.00],
    ["M9", 154.16, 120.00],
    ["M9", 196.16, 120.00],
    ["M9", 232.16, 120.00],
]

# ----------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["counter.count_gray[*]_reg", "counter.count_valid_reg"]
reason = "timestamp Gray count and its valid flag, each bit through a two-flop bit_sync into gpu_clk; the capture takes the count only while the synchronized flag is set"

[[crossing]]
scheme = "reset"
from   = ["gpu_rst_n", "ref_rst_n"]
modes  = ["func"]
reason = "asynchronous resets, released through reset_sync in each domain"

[[crossing]]
scheme = "other"
from   = ["gpu_rst_n", "ref_rst_n"]
modes  = ["scan_shift"]
reason = "test_mode bypasses the reset synchronizers in shift, and the resets are held inactive by the tester"

[[crossing]]
scheme = "static"
from   = ["scan_en", "test_mode"]
reason = "mode pins, constant in each sign-off mode"

# ----------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["cmd_data[40]", "cmd_data[41]", "cmd_data[42]", "cmd_data[43]",
          "cmd_data[44]", "cmd_data[45]", "cmd_data[46]", "cmd_data[47]",
          "cmd_data[52]", "cmd_data[53]", "cmd_data[54]", "cmd_data[55]",
          "cmd_data[56]", "cmd_data[57]", "cmd_data[58]", "cmd_data[59]"]
reason = "no command packet names these bits (interface, section 2), so the decoder ignores them"

[[allow]]
what   = "constant_output"
names  = ["axi_awburst", "axi_awcache", "axi_awprot", "axi_awqos", "axi_awsize", "axi_wstrb"]
reason = "fixed AXI write attributes: INCR bursts of full 32-byte beats with every strobe set (interface, section 1.4, constant outputs)"
