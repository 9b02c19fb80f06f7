include = ["signoff/chiloe_fmx.limits.toml", "signoff/power_sources.toml", "signoff/chiloe_fmx_eco3.frozen.toml"]
name = "chiloe_fmx_eco3"
design = "build/eco3/src/design.json"

[files]
synth = "build/eco3/synth/chiloe_fmx.v"
def = "build/eco3/finish/chiloe_fmx.def"
gds = "build/eco3/finish/chiloe_fmx.gds"

# the revision is a change in the metal layers of eco2's final layout, the stepping that it follows
[frozen]
start = "build/eco2/finish/chiloe_fmx.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
# the change reroutes nets on Metal1 to Metal5 and their vias; the Metal5 straps are compared by make's supply check
layers = ["TopVia1", "TopMetal1"]
reason = "eco3 adds no register, so its generated exceptions file lists no cell; a spare flop that a later patch took would join a clock leaf of eco2's layout and be listed there"

# the revision's own targets
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved + cells_resized + cells_removed"
max = 0

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# macros
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after the first global placement, so scan_in drives nothing and scan_out is tied low in the rtl"

# apb crossing, clk_line to pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_access.acknowledge", "u_regs.line_alive", "u_regs.u_bank.irq_level"]
reason = "handshake acknowledge, line-domain alive flag and interrupt level, each through a two-stage sync_bit"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_access.read_data"]
reason = "read data is held until the acknowledge rises and is taken only after its synchronizer"

# apb crossing, pclk to clk_line
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_apb.request", "u_regs.u_apb.apb_alive"]
reason = "handshake request and apb-domain alive flag, each through a two-stage sync_bit"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_apb.hold_address", "u_regs.u_apb.hold_write", "u_regs.u_apb.hold_data"]
reason = "address, direction and write data are held from the request until the acknowledge and are taken only after the request synchronizer"

# resets and asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_line_n", "presetn"]
modes = ["func"]
reason = "asserted asynchronously and released through reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_line_n", "presetn"]
modes = ["shift"]
reason = "under scan_mode each domain reset is taken from its pin, held inactive by the tester during shift"

# structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch that ends the clk_line part of scan chain 7 ahead of its pclk registers"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word-aligned, and the interface specification ignores address bits 1 and 0"

# the supply feed points, generated from the frozen floorplan
[[rebuilt]]
committed = "signoff/power_sources.toml"
built = "build/chiloe_fmx/floorplan/power_sources.toml"

# the exceptions of the frozen table, generated from the spares that the eco stage used
[[rebuilt]]
committed = "signoff/chiloe_fmx_eco3.frozen.toml"
built = "build/eco3/route/frozen.toml"
