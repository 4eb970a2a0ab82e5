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

# [power] sources.VDD and sources.VSS, the bump points of A0's
# configuration, since B0 keeps its grid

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

[power]
workload = "test=workload"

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
