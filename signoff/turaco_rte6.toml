# Turaco-RTE6 sign-off configuration
include = "signoff/turaco_rte6.limits.toml"
design = "designs/turaco_rte6.json"

[files]
synth = "build/turaco_rte6/synth/turaco_rte6.v"
def = "build/turaco_rte6/orfs/results/asap7/turaco_rte6/eco/6_final.def"
gds = "build/turaco_rte6/orfs/results/asap7/turaco_rte6/eco/6_final.gds"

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

# coverage: read-data guards that no address reaches
[[coverage.exclude]]
module = "csr"
text = ["if (index[1:0] != 2'd3)", "if (32'(index) < N_SCAT)"]
reason = "the address decode gives SAT_COUNT only indexes 0 to 2 and START only indexes below N_SCAT, so the guards' read-0 arms are never taken; they keep the read data defined for equivalence with the synthesised netlist, which may fill an undefined read differently"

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
from = ["*request_toggle", "*ack_toggle", "*core_ready", "*reg_ready"]
reason = "register port request toggle and reg_clk reset state into core_clk; acknowledge toggle and core reset state into reg_clk"

[[crossing]]
scheme = "qualified"
from = ["*host_we", "*host_addr", "*host_wdata"]
reason = "access fields held from the launch until the acknowledge, taken in core_clk on the request toggle"

[[crossing]]
scheme = "qualified"
from = ["*core_rdata"]
reason = "read data held from the access until the next one, taken in reg_clk on the acknowledge toggle"

# IR drop, fed where the top's M8 straps (20 um pitch) would cross the block's
# M7 supply pins: a point every 20 um along each M7 strap, at the strap centres
# that the grid hook lays (two pairs in each 23.04 um band period), as for
# turaco_rte. SRAM power: the specification's macro_mw. The lists are generated
# by scripts/feed_points.py from flow/turaco_rte6.mk.
[power]
sources.VDD = [
    ["M7", 6.224, 10.0], ["M7", 6.224, 30.0], ["M7", 6.224, 50.0], ["M7", 6.224, 70.0], ["M7", 6.224, 90.0], ["M7", 6.224, 110.0], ["M7", 6.224, 130.0], ["M7", 6.224, 150.0], ["M7", 6.224, 170.0],
    ["M7", 13.224, 10.0], ["M7", 13.224, 30.0], ["M7", 13.224, 50.0], ["M7", 13.224, 70.0], ["M7", 13.224, 90.0], ["M7", 13.224, 110.0], ["M7", 13.224, 130.0], ["M7", 13.224, 150.0], ["M7", 13.224, 170.0],
    ["M7", 29.264, 10.0], ["M7", 29.264, 30.0], ["M7", 29.264, 50.0], ["M7", 29.264, 70.0], ["M7", 29.264, 90.0], ["M7", 29.264, 110.0], ["M7", 29.264, 130.0], ["M7", 29.264, 150.0], ["M7", 29.264, 170.0],
    ["M7", 36.264, 10.0], ["M7", 36.264, 30.0], ["M7", 36.264, 50.0], ["M7", 36.264, 70.0], ["M7", 36.264, 90.0], ["M7", 36.264, 110.0], ["M7", 36.264, 130.0], ["M7", 36.264, 150.0], ["M7", 36.264, 170.0],
    ["M7", 52.304, 10.0], ["M7", 52.304, 30.0], ["M7", 52.304, 50.0], ["M7", 52.304, 70.0], ["M7", 52.304, 90.0], ["M7", 52.304, 110.0], ["M7", 52.304, 130.0], ["M7", 52.304, 150.0], ["M7", 52.304, 170.0],
    ["M7", 59.304, 10.0], ["M7", 59.304, 30.0], ["M7", 59.304, 50.0], ["M7", 59.304, 70.0], ["M7", 59.304, 90.0], ["M7", 59.304, 110.0], ["M7", 59.304, 130.0], ["M7", 59.304, 150.0], ["M7", 59.304, 170.0],
    ["M7", 75.344, 10.0], ["M7", 75.344, 30.0], ["M7", 75.344, 50.0], ["M7", 75.344, 70.0], ["M7", 75.344, 90.0], ["M7", 75.344, 110.0], ["M7", 75.344, 130.0], ["M7", 75.344, 150.0], ["M7", 75.344, 170.0],
    ["M7", 82.344, 10.0], ["M7", 82.344, 30.0], ["M7", 82.344, 50.0], ["M7", 82.344, 70.0], ["M7", 82.344, 90.0], ["M7", 82.344, 110.0], ["M7", 82.344, 130.0], ["M7", 82.344, 150.0], ["M7", 82.344, 170.0],
    ["M7", 98.384, 10.0], ["M7", 98.384, 30.0], ["M7", 98.384, 50.0], ["M7", 98.384, 70.0], ["M7", 98.384, 90.0], ["M7", 98.384, 110.0], ["M7", 98.384, 130.0], ["M7", 98.384, 150.0], ["M7", 98.384, 170.0],
    ["M7", 105.384, 10.0], ["M7", 105.384, 30.0], ["M7", 105.384, 50.0], ["M7", 105.384, 70.0], ["M7", 105.384, 90.0], ["M7", 105.384, 110.0], ["M7", 105.384, 130.0], ["M7", 105.384, 150.0], ["M7", 105.384, 170.0],
    ["M7", 121.424, 10.0], ["M7", 121.424, 30.0], ["M7", 121.424, 50.0], ["M7", 121.424, 70.0], ["M7", 121.424, 90.0], ["M7", 121.424, 110.0], ["M7", 121.424, 130.0], ["M7", 121.424, 150.0], ["M7", 121.424, 170.0],
    ["M7", 128.424, 10.0], ["M7", 128.424, 30.0], ["M7", 128.424, 50.0], ["M7", 128.424, 70.0], ["M7", 128.424, 90.0], ["M7", 128.424, 110.0], ["M7", 128.424, 130.0], ["M7", 128.424, 150.0], ["M7", 128.424, 170.0],
    ["M7", 144.464, 10.0], ["M7", 144.464, 30.0], ["M7", 144.464, 50.0], ["M7", 144.464, 70.0], ["M7", 144.464, 90.0], ["M7", 144.464, 110.0], ["M7", 144.464, 130.0], ["M7", 144.464, 150.0], ["M7", 144.464, 170.0],
    ["M7", 151.464, 10.0], ["M7", 151.464, 30.0], ["M7", 151.464, 50.0], ["M7", 151.464, 70.0], ["M7", 151.464, 90.0], ["M7", 151.464, 110.0], ["M7", 151.464, 130.0], ["M7", 151.464, 150.0], ["M7", 151.464, 170.0],
    ["M7", 167.504, 10.0], ["M7", 167.504, 30.0], ["M7", 167.504, 50.0], ["M7", 167.504, 70.0], ["M7", 167.504, 90.0], ["M7", 167.504, 110.0], ["M7", 167.504, 130.0], ["M7", 167.504, 150.0], ["M7", 167.504, 170.0],
    ["M7", 174.504, 10.0], ["M7", 174.504, 30.0], ["M7", 174.504, 50.0], ["M7", 174.504, 70.0], ["M7", 174.504, 90.0], ["M7", 174.504, 110.0], ["M7", 174.504, 130.0], ["M7", 174.504, 150.0], ["M7", 174.504, 170.0],
]
sources.VSS = [
    ["M7", 2.680, 10.0], ["M7", 2.680, 30.0], ["M7", 2.680, 50.0], ["M7", 2.680, 70.0], ["M7", 2.680, 90.0], ["M7", 2.680, 110.0], ["M7", 2.680, 130.0], ["M7", 2.680, 150.0], ["M7", 2.680, 170.0],
    ["M7", 9.680, 10.0], ["M7", 9.680, 30.0], ["M7", 9.680, 50.0], ["M7", 9.680, 70.0], ["M7", 9.680, 90.0], ["M7", 9.680, 110.0], ["M7", 9.680, 130.0], ["M7", 9.680, 150.0], ["M7", 9.680, 170.0],
    ["M7", 25.720, 10.0], ["M7", 25.720, 30.0], ["M7", 25.720, 50.0], ["M7", 25.720, 70.0], ["M7", 25.720, 90.0], ["M7", 25.720, 110.0], ["M7", 25.720, 130.0], ["M7", 25.720, 150.0], ["M7", 25.720, 170.0],
    ["M7", 32.720, 10.0], ["M7", 32.720, 30.0], ["M7", 32.720, 50.0], ["M7", 32.720, 70.0], ["M7", 32.720, 90.0], ["M7", 32.720, 110.0], ["M7", 32.720, 130.0], ["M7", 32.720, 150.0], ["M7", 32.720, 170.0],
    ["M7", 48.760, 10.0], ["M7", 48.760, 30.0], ["M7", 48.760, 50.0], ["M7", 48.760, 70.0], ["M7", 48.760, 90.0], ["M7", 48.760, 110.0], ["M7", 48.760, 130.0], ["M7", 48.760, 150.0], ["M7", 48.760, 170.0],
    ["M7", 55.760, 10.0], ["M7", 55.760, 30.0], ["M7", 55.760, 50.0], ["M7", 55.760, 70.0], ["M7", 55.760, 90.0], ["M7", 55.760, 110.0], ["M7", 55.760, 130.0], ["M7", 55.760, 150.0], ["M7", 55.760, 170.0],
    ["M7", 71.800, 10.0], ["M7", 71.800, 30.0], ["M7", 71.800, 50.0], ["M7", 71.800, 70.0], ["M7", 71.800, 90.0], ["M7", 71.800, 110.0], ["M7", 71.800, 130.0], ["M7", 71.800, 150.0], ["M7", 71.800, 170.0],
    ["M7", 78.800, 10.0], ["M7", 78.800, 30.0], ["M7", 78.800, 50.0], ["M7", 78.800, 70.0], ["M7", 78.800, 90.0], ["M7", 78.800, 110.0], ["M7", 78.800, 130.0], ["M7", 78.800, 150.0], ["M7", 78.800, 170.0],
    ["M7", 94.840, 10.0], ["M7", 94.840, 30.0], ["M7", 94.840, 50.0], ["M7", 94.840, 70.0], ["M7", 94.840, 90.0], ["M7", 94.840, 110.0], ["M7", 94.840, 130.0], ["M7", 94.840, 150.0], ["M7", 94.840, 170.0],
    ["M7", 101.840, 10.0], ["M7", 101.840, 30.0], ["M7", 101.840, 50.0], ["M7", 101.840, 70.0], ["M7", 101.840, 90.0], ["M7", 101.840, 110.0], ["M7", 101.840, 130.0], ["M7", 101.840, 150.0], ["M7", 101.840, 170.0],
    ["M7", 117.880, 10.0], ["M7", 117.880, 30.0], ["M7", 117.880, 50.0], ["M7", 117.880, 70.0], ["M7", 117.880, 90.0], ["M7", 117.880, 110.0], ["M7", 117.880, 130.0], ["M7", 117.880, 150.0], ["M7", 117.880, 170.0],
    ["M7", 124.880, 10.0], ["M7", 124.880, 30.0], ["M7", 124.880, 50.0], ["M7", 124.880, 70.0], ["M7", 124.880, 90.0], ["M7", 124.880, 110.0], ["M7", 124.880, 130.0], ["M7", 124.880, 150.0], ["M7", 124.880, 170.0],
    ["M7", 140.920, 10.0], ["M7", 140.920, 30.0], ["M7", 140.920, 50.0], ["M7", 140.920, 70.0], ["M7", 140.920, 90.0], ["M7", 140.920, 110.0], ["M7", 140.920, 130.0], ["M7", 140.920, 150.0], ["M7", 140.920, 170.0],
    ["M7", 147.920, 10.0], ["M7", 147.920, 30.0], ["M7", 147.920, 50.0], ["M7", 147.920, 70.0], ["M7", 147.920, 90.0], ["M7", 147.920, 110.0], ["M7", 147.920, 130.0], ["M7", 147.920, 150.0], ["M7", 147.920, 170.0],
    ["M7", 163.960, 10.0], ["M7", 163.960, 30.0], ["M7", 163.960, 50.0], ["M7", 163.960, 70.0], ["M7", 163.960, 90.0], ["M7", 163.960, 110.0], ["M7", 163.960, 130.0], ["M7", 163.960, 150.0], ["M7", 163.960, 170.0],
    ["M7", 170.960, 10.0], ["M7", 170.960, 30.0], ["M7", 170.960, 50.0], ["M7", 170.960, 70.0], ["M7", 170.960, 90.0], ["M7", 170.960, 110.0], ["M7", 170.960, 130.0], ["M7", 170.960, 150.0], ["M7", 170.960, 170.0],
]
