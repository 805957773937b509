include = ["signoff/lecco_fdu.limits.toml", "signoff/$variant.toml", "signoff/power_sources.toml"]
name = "lecco_fdu-$variant"
design = "design.json"
patience = 4

[vars]
variant = "base"
results = "build/lecco_fdu/results/ihp-sg13g2/lecco_fdu"
# The final database is the one after the post-route repair (flow/repair.sh). The repair itself
# reads sign-off's extraction of the routed database, with -D final=5_route.
final = "6_final"

[files]
synth = "$results/$variant/1_2_yosys.v"
odb = "$results/$variant/$final.odb"
gds = "$results/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { LECCO_REVISION = "$variant" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The kit's extra rule decks are left out, as a release run leaves them out over 10,000 cells. On
# run route-3 they ran on one thread each; two took 33 minutes and two others had not ended after
# 42 minutes when the run was stopped. The main decks run in full.
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "reset pin, asynchronous to clk, synchronized by two flops in u_reset_sync"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after floorplan and stitched by placement"

# PORT BUDGETS OUTSIDE THE SPECIFICATION'S STREAM PORTS
# Scan ports keep a quarter of each mode's period for pads and tester skew at chip level.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 1.85]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 1.85]
load_ff = 15

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]
load_ff = 15

# Stream ports during scan shift carry no data, but stay constrained against the test clock.
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_n"
driver = "sg13g2_buf_4"
