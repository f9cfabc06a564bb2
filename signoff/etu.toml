include = "signoff/etu.limits.toml"
design = "design.json"
patience = 4

# clk_cfg comes from a divider of clk_core's source with a fixed phase, and
# its pin rises within 20 ps of clk_core's (integration notes, Clocks), so
# transfers between them are timed as synchronous rather than synchronized.
related_clocks = [["clk_cfg", "clk_core"]]

[files]
synth = "build/flow/results/asap7/etu/base/1_2_yosys.v"
odb = "build/flow/results/asap7/etu/base/6_final.odb"
gds = "build/flow/results/asap7/etu/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the project's own script after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "board resets, asserted asynchronously and taken through two-stage synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["test_bist_start"]
reason = "tester pin with no timing relation to clk_core"

# functional ports are held by their registers in shift, and get a scan-clock
# budget only so that no endpoint is unconstrained
[[timing.port]]
name = ["link*", "local_*", "cfg_*", "clk_core", "clk_cfg"]
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
