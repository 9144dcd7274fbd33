# Sign-off settings that both configurations share: signoff/gather.toml
# judges the flow's final database (release 1.0), and signoff/gather_trunk.toml
# the metal-only trunk ECO on it (eco/trunk_eco.py). Each adds its own files.
include = "signoff/gather.limits.toml"
design = "design.json"
related_clocks = [["clk", "aclk"]]
# About 115,000 placed cells: every tool gets four times its usual time.
patience = 4

# The long-life view from make longlife replaces the kit's Liberty at every corner.
[[corner]]
name = "SS"
role = "slow"
rc = "max"
lib = ["build/longlife/lib/asap7sc7p5t_*_SS_*.lib*"]

[[corner]]
name = "TT"
role = "typical"
rc = "nom"
lib = ["build/longlife/lib/asap7sc7p5t_*_TT_*.lib*"]

[[corner]]
name = "FF"
role = "fast"
rc = "min"
lib = ["build/longlife/lib/asap7sc7p5t_*_FF_*.lib*"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
lib = { slow = "build/longlife/lib/fakeram7_64x256.lib", typical = "build/longlife/lib/fakeram7_64x256.lib", fast = "build/longlife/lib/fakeram7_64x256.lib" }
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
lib = { slow = "build/longlife/lib/fakeregfile_128x64.lib", typical = "build/longlife/lib/fakeregfile_128x64.lib", fast = "build/longlife/lib/fakeregfile_128x64.lib" }
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
lib = { slow = "build/longlife/lib/fakeregfile_64x64.lib", typical = "build/longlife/lib/fakeregfile_64x64.lib", fast = "build/longlife/lib/fakeregfile_64x64.lib" }
model = ["tb/macros/fakeregfile_64x64.sv"]

# The unit answers OKAY (2'b00) or SLVERR (2'b10) only.
[[allow]]
what = "constant_output"
names = ["cfg_bresp[0]", "cfg_rresp[0]"]
reason = "responses are OKAY or SLVERR only, so bit 0 of each response is always 0"

# Each reset input enters a two-flop synchronizer of its own domain.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clk_reset_sync.stage_first"]
reason = "asynchronous clk-domain reset into its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["aresetn"]
to = ["u_aclk_reset_sync.stage_first"]
reason = "asynchronous aclk-domain reset into its two-flop synchronizer"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after synthesis; scan_out is tied low in the RTL"

# In functional mode the chains are held (scan_en at 0), but every scan flop
# still checks SI. Half a period of the chain's clock bounds those ports.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Clocks and resets have the same driver as the data inputs.
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# A merge of two lines that differ in a high address bit fetches a line that
# the lines in flight do need, so only the returned data can show it.
[[fault]]
patch = "tests/faults/line_compare_bit40.patch"
fails = "bench"

# A lowest-slot-first return lets a complete line wait without bound.
[[fault]]
patch = "tests/faults/fixed_line_priority.patch"
fails = "bench"

# A tag marked outstanding before the memory controller takes its fetch
# places a repeated response into the next fetch's line.
[[fault]]
patch = "tests/faults/outstanding_at_issue.patch"
fails = "bench"

# The lost cycle shows at LANES 6 only, which sign-off's bench does not build.
[[fault]]
patch = "tests/faults/port_entry_busy.patch"
command = "make lanes-check"
says = "cycles a line, over 8"
