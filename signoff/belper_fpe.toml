include = "signoff/belper_fpe.limits.toml"
design = "design.json"
patience = 2

[vars]
variant = "eco"

# OUTLINE
# Frozen with the RTL, from 63% utilisation with scan flops.
[[goal]]
figure = "die_area_um2"
max = 5573940

# LAYOUT
# The signed-off layout is the routed ECO's (make eco); variant=base names the flow's own.
[files]
synth = "build/flow/results/ihp-sg13g2/belper_fpe/$variant/1_2_yosys.v"
def = "build/flow/results/ihp-sg13g2/belper_fpe/$variant/6_final.def"
gds = "build/flow/results/ihp-sg13g2/belper_fpe/$variant/6_final.gds"

# HAND-OFF
# The scan-chain description is committed for integration, and must equal the one that
# make scan writes from the signed-off layout.
[[rebuilt]]
committed = "handoff/belper_fpe.scan.json"
built = "build/flow/results/ihp-sg13g2/belper_fpe/$variant/belper_fpe.scan.json"

# make handoff writes the abstract, the pin order and the timing models into build/handoff.
[[rebuilt]]
committed = "handoff/belper_fpe.lef"
built = "build/handoff/belper_fpe.lef"

[[rebuilt]]
committed = "handoff/belper_fpe.pins"
built = "build/handoff/belper_fpe.pins"

[[rebuilt]]
committed = "handoff/belper_fpe_slow.lib"
built = "build/handoff/belper_fpe_slow.lib"

[[rebuilt]]
committed = "handoff/belper_fpe_fast.lib"
built = "build/handoff/belper_fpe_fast.lib"

# DECKS
# The kit's extra rules run on one core and do not fit a working run at this size; they are
# printed as left out on every run and must be run for release.
[decks]
extra_rules = false

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# MODES
# One SDC serves both modes. It reads SIGNOFF_MODE for the period, the port budgets and the
# case analysis on scan_en.
[[mode]]
name = "func"
sdc = ["constraints/belper_fpe.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/belper_fpe.sdc"]

# RESET
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "rst_n is asynchronous at the pin and releases through the two-flop synchroniser u_rst_sync, which is kept out of the scan chains"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by placement into eight chains, so the synthesized netlist has scan_out tied low and scan_in unread"

# POWER
[power]
workload = "test=workload"
mode = "func"
