# Turaco-RTE sign-off configuration
include = "signoff/turaco_rte.limits.toml"
design = "design.json"

[files]
synth = "build/synth/turaco_rte.v"
def = "build/orfs/results/asap7/turaco_rte/base/6_final.def"
gds = "build/orfs/results/asap7/turaco_rte/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/turaco_rte.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/turaco_rte_shift.sdc"]

# macros: the kit's views, the project's simulation models
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

# scan ports in functional mode
# They carry no function there but stay timed, so that shift paths get hold repair.
# Inputs take 10% of the period, since each chain starts on falling-edge flops.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 10.0]
output_pct = [0.0, 40.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after the floorplan, and the chains are stitched after the first global placement; the scan ports stand in the RTL with outputs tied low"

# crossings, by the architecture's clock plan
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous and enters each domain through its own two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["*write_gray"]
reason = "elastic buffer write pointer, Gray coded, into core_clk"

[[crossing]]
scheme = "qualified"
from = ["*entries*"]
reason = "elastic buffer words, read only behind the synchronised write pointer"

[[crossing]]
scheme = "synchroniser"
from = ["*request_toggle", "*ack_toggle", "*core_ready"]
reason = "register port request toggle into core_clk; acknowledge toggle and core reset state into reg_clk"

[[crossing]]
scheme = "qualified"
from = ["*host_we", "*host_addr", "*host_wdata"]
reason = "access fields held from the launch until the acknowledge, taken in core_clk on the request toggle"

[[crossing]]
scheme = "qualified"
from = ["*core_rdata"]
reason = "read data held from the access until the next one, taken in reg_clk on the acknowledge toggle"
