# Turaco-RTE sign-off configuration
include = "signoff/turaco_rte.limits.toml"
design = "design.json"

# Release 2.0 is a full respin from the RTL by the main flow, on the release 1.2
# floorplan: the same outline, pins, pin order and macro places.
[files]
synth = "build/synth/turaco_rte.v"
def = "build/orfs/results/asap7/turaco_rte/base/6_final.def"
gds = "build/orfs/results/asap7/turaco_rte/base/6_final.gds"

# The top takes release 2.0 in place of 1.2 without change. The start is the
# release 1.2 final layout, rebuilt from a snapshot of its commit (which builds
# 1.1 and 1.0 from theirs) and held to the committed SHA-256 of its final DEF.
# Cells, places and wires are new, so only the block's boundary is kept, with
# nothing excepted.
[frozen]
start = "build/release_1_2/build/orfs/results/asap7/turaco_rte/mark_eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.0 is a power respin of the inside of the block; the top keeps the release 1.2 outline, ports, pin places and pin order"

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
# that pdn.tcl lays (two pairs in each 23.04 um band period). SRAM power: the
# specification's macro_mw.
[power]
sources.VDD = [
    ["M7", 20.216, 10.0], ["M7", 20.216, 30.0], ["M7", 20.216, 50.0], ["M7", 20.216, 70.0], ["M7", 20.216, 90.0], ["M7", 20.216, 110.0], ["M7", 20.216, 130.0], ["M7", 20.216, 150.0],
    ["M7", 27.216, 10.0], ["M7", 27.216, 30.0], ["M7", 27.216, 50.0], ["M7", 27.216, 70.0], ["M7", 27.216, 90.0], ["M7", 27.216, 110.0], ["M7", 27.216, 130.0], ["M7", 27.216, 150.0],
    ["M7", 43.256, 10.0], ["M7", 43.256, 30.0], ["M7", 43.256, 50.0], ["M7", 43.256, 70.0], ["M7", 43.256, 90.0], ["M7", 43.256, 110.0], ["M7", 43.256, 130.0], ["M7", 43.256, 150.0],
    ["M7", 50.256, 10.0], ["M7", 50.256, 30.0], ["M7", 50.256, 50.0], ["M7", 50.256, 70.0], ["M7", 50.256, 90.0], ["M7", 50.256, 110.0], ["M7", 50.256, 130.0], ["M7", 50.256, 150.0],
    ["M7", 66.296, 10.0], ["M7", 66.296, 30.0], ["M7", 66.296, 50.0], ["M7", 66.296, 70.0], ["M7", 66.296, 90.0], ["M7", 66.296, 110.0], ["M7", 66.296, 130.0], ["M7", 66.296, 150.0],
    ["M7", 73.296, 10.0], ["M7", 73.296, 30.0], ["M7", 73.296, 50.0], ["M7", 73.296, 70.0], ["M7", 73.296, 90.0], ["M7", 73.296, 110.0], ["M7", 73.296, 130.0], ["M7", 73.296, 150.0],
    ["M7", 89.336, 10.0], ["M7", 89.336, 30.0], ["M7", 89.336, 50.0], ["M7", 89.336, 70.0], ["M7", 89.336, 90.0], ["M7", 89.336, 110.0], ["M7", 89.336, 130.0], ["M7", 89.336, 150.0],
    ["M7", 96.336, 10.0], ["M7", 96.336, 30.0], ["M7", 96.336, 50.0], ["M7", 96.336, 70.0], ["M7", 96.336, 90.0], ["M7", 96.336, 110.0], ["M7", 96.336, 130.0], ["M7", 96.336, 150.0],
    ["M7", 112.376, 10.0], ["M7", 112.376, 30.0], ["M7", 112.376, 50.0], ["M7", 112.376, 70.0], ["M7", 112.376, 90.0], ["M7", 112.376, 110.0], ["M7", 112.376, 130.0], ["M7", 112.376, 150.0],
    ["M7", 119.376, 10.0], ["M7", 119.376, 30.0], ["M7", 119.376, 50.0], ["M7", 119.376, 70.0], ["M7", 119.376, 90.0], ["M7", 119.376, 110.0], ["M7", 119.376, 130.0], ["M7", 119.376, 150.0],
    ["M7", 135.416, 10.0], ["M7", 135.416, 30.0], ["M7", 135.416, 50.0], ["M7", 135.416, 70.0], ["M7", 135.416, 90.0], ["M7", 135.416, 110.0], ["M7", 135.416, 130.0], ["M7", 135.416, 150.0],
    ["M7", 142.416, 10.0], ["M7", 142.416, 30.0], ["M7", 142.416, 50.0], ["M7", 142.416, 70.0], ["M7", 142.416, 90.0], ["M7", 142.416, 110.0], ["M7", 142.416, 130.0], ["M7", 142.416, 150.0],
    ["M7", 158.456, 10.0], ["M7", 158.456, 30.0], ["M7", 158.456, 50.0], ["M7", 158.456, 70.0], ["M7", 158.456, 90.0], ["M7", 158.456, 110.0], ["M7", 158.456, 130.0], ["M7", 158.456, 150.0],
    ["M7", 165.456, 10.0], ["M7", 165.456, 30.0], ["M7", 165.456, 50.0], ["M7", 165.456, 70.0], ["M7", 165.456, 90.0], ["M7", 165.456, 110.0], ["M7", 165.456, 130.0], ["M7", 165.456, 150.0],
]
sources.VSS = [
    ["M7", 16.672, 10.0], ["M7", 16.672, 30.0], ["M7", 16.672, 50.0], ["M7", 16.672, 70.0], ["M7", 16.672, 90.0], ["M7", 16.672, 110.0], ["M7", 16.672, 130.0], ["M7", 16.672, 150.0],
    ["M7", 23.672, 10.0], ["M7", 23.672, 30.0], ["M7", 23.672, 50.0], ["M7", 23.672, 70.0], ["M7", 23.672, 90.0], ["M7", 23.672, 110.0], ["M7", 23.672, 130.0], ["M7", 23.672, 150.0],
    ["M7", 39.712, 10.0], ["M7", 39.712, 30.0], ["M7", 39.712, 50.0], ["M7", 39.712, 70.0], ["M7", 39.712, 90.0], ["M7", 39.712, 110.0], ["M7", 39.712, 130.0], ["M7", 39.712, 150.0],
    ["M7", 46.712, 10.0], ["M7", 46.712, 30.0], ["M7", 46.712, 50.0], ["M7", 46.712, 70.0], ["M7", 46.712, 90.0], ["M7", 46.712, 110.0], ["M7", 46.712, 130.0], ["M7", 46.712, 150.0],
    ["M7", 62.752, 10.0], ["M7", 62.752, 30.0], ["M7", 62.752, 50.0], ["M7", 62.752, 70.0], ["M7", 62.752, 90.0], ["M7", 62.752, 110.0], ["M7", 62.752, 130.0], ["M7", 62.752, 150.0],
    ["M7", 69.752, 10.0], ["M7", 69.752, 30.0], ["M7", 69.752, 50.0], ["M7", 69.752, 70.0], ["M7", 69.752, 90.0], ["M7", 69.752, 110.0], ["M7", 69.752, 130.0], ["M7", 69.752, 150.0],
    ["M7", 85.792, 10.0], ["M7", 85.792, 30.0], ["M7", 85.792, 50.0], ["M7", 85.792, 70.0], ["M7", 85.792, 90.0], ["M7", 85.792, 110.0], ["M7", 85.792, 130.0], ["M7", 85.792, 150.0],
    ["M7", 92.792, 10.0], ["M7", 92.792, 30.0], ["M7", 92.792, 50.0], ["M7", 92.792, 70.0], ["M7", 92.792, 90.0], ["M7", 92.792, 110.0], ["M7", 92.792, 130.0], ["M7", 92.792, 150.0],
    ["M7", 108.832, 10.0], ["M7", 108.832, 30.0], ["M7", 108.832, 50.0], ["M7", 108.832, 70.0], ["M7", 108.832, 90.0], ["M7", 108.832, 110.0], ["M7", 108.832, 130.0], ["M7", 108.832, 150.0],
    ["M7", 115.832, 10.0], ["M7", 115.832, 30.0], ["M7", 115.832, 50.0], ["M7", 115.832, 70.0], ["M7", 115.832, 90.0], ["M7", 115.832, 110.0], ["M7", 115.832, 130.0], ["M7", 115.832, 150.0],
    ["M7", 131.872, 10.0], ["M7", 131.872, 30.0], ["M7", 131.872, 50.0], ["M7", 131.872, 70.0], ["M7", 131.872, 90.0], ["M7", 131.872, 110.0], ["M7", 131.872, 130.0], ["M7", 131.872, 150.0],
    ["M7", 138.872, 10.0], ["M7", 138.872, 30.0], ["M7", 138.872, 50.0], ["M7", 138.872, 70.0], ["M7", 138.872, 90.0], ["M7", 138.872, 110.0], ["M7", 138.872, 130.0], ["M7", 138.872, 150.0],
    ["M7", 154.912, 10.0], ["M7", 154.912, 30.0], ["M7", 154.912, 50.0], ["M7", 154.912, 70.0], ["M7", 154.912, 90.0], ["M7", 154.912, 110.0], ["M7", 154.912, 130.0], ["M7", 154.912, 150.0],
    ["M7", 161.912, 10.0], ["M7", 161.912, 30.0], ["M7", 161.912, 50.0], ["M7", 161.912, 70.0], ["M7", 161.912, 90.0], ["M7", 161.912, 110.0], ["M7", 161.912, 130.0], ["M7", 161.912, 150.0],
]

# power on the locked workload, at TT: the memory clock gates' goal, and the
# logic's share of it (the gates' own power included)
[[goal]]
figure = "power_mw"
max = 65.0

[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 19.0
