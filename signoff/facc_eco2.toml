include = ["signoff/facc_eco2.limits.toml", "signoff/facc.sources.toml"]
design = "$eco/design.json"
patience = 3

# the ECO's build folder, and the released 1.1 layout that it starts from
[vars]
eco = "build/facc_eco2"
base = "build/facc_eco1"

# no logic changes, so the netlist to compare with is the 1.1 patched synthesis
[files]
synth = "$base/synth/facc.v"
def = "$eco/final/facc.def"
gds = "$eco/final/facc.gds"

[frozen]
start = "$base/final/facc.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["spare_*_dff", "spare_*_icg"]
reason = "the spare flops and clock gates are new registers and gates that drive nothing, with their inputs and clock pins tied low"

# the ECO's own targets, written before the run from the spare rule: 134 groups of 13 cells;
# no start cell removed, resized or moved; the 134 tie nets and the 11 start nets whose metal 2
# lies over a spare flop's or clock gate's own metal 2 and makes way
[[goal]]
figure = "cells_added"
max = 1742

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 145

[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]
lib = { slow = "build/macro/fakeregfile_128x64.lib", typical = "build/macro/fakeregfile_128x64.lib", fast = "build/macro/fakeregfile_128x64.lib" }

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "AHB-Lite inputs that the register map does not use: burst and protection are ignored, a transfer starts on htrans[1] alone, and no register has a write field above bit 19"

[[mode]]
name = "func"
sdc = ["constraints/facc.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/facc.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/facc.sdc"]

[[inserted]]
hold = { test_scan_en = 0, test_mode = 0 }
ports = ["test_scan_in*", "test_scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# The idle and quarter runs again, with a check bound to each bank's root clock gate
# that it is closed while the bank has nothing to do. It stays out of the main bench,
# which runs on netlists too and must not reach inside the design.
[[extra_bench]]
top = "facc_tb"
files = ["$eco/src/model/fakeregfile_128x64.sv", "$eco/src/model/facc_model.sv", "$eco/src/tb/facc_ahb_pkg.sv", "$eco/src/tb/facc_stimulus.sv", "$eco/src/tb/facc_tb.sv", "$eco/src/tb/facc_root_gate_check.sv"]
plusargs = ["+test=idle", "+test=quarter"]
timescale = "1ns/1ps"

[power]
mode = "func"
workload = "test=sustained"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# access handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_csr_sync.request", "u_csr_sync.acknowledge"]
reason = "four-phase request and acknowledge of the AHB access, each a level held until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["u_csr_sync.request_addr", "u_csr_sync.request_write", "u_csr_sync.request_wdata"]
to = ["u_csr_sync.access_addr", "u_csr_sync.access_write", "u_csr_sync.access_wdata"]
reason = "held by the fabric from the request until the acknowledge falls, and taken by the core under access_take, which follows the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_csr_sync.response_rdata"]
to = ["u_csr_sync.fabric_rdata"]
reason = "held by the core while the acknowledge is high, and taken by the fabric under the synchronized acknowledge"

# configuration handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_csr_sync.config_request", "u_csr_sync.config_acknowledge"]
reason = "request and acknowledge of the configuration copy, a pair of its own so that a copy never delays an access"

[[crossing]]
scheme = "qualified"
from = ["u_csr_sync.config_held"]
to = ["u_core_regs.force_scale", "u_core_regs.energy_scale", "u_core_regs.port_enable"]
reason = "held configuration word, loaded by the fabric only while its synchronized acknowledge is low and taken by the core under config_take, which follows the synchronized request"

# status levels
[[crossing]]
scheme = "synchroniser"
from = ["u_core_regs.core_busy"]
to = ["u_csr_sync.u_core_busy_sync.first_stage"]
reason = "CORE_BUSY is a level, read by the fabric through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_fabric_reset_sync.second_stage"]
to = ["u_csr_sync.u_fabric_running_sync.first_stage"]
reason = "the fabric-in-reset level, read by the core through a two-flop synchronizer"

# test pin
[[crossing]]
scheme = "synchroniser"
from = ["test_bist_start"]
to = ["u_bist_pin_sync.first_stage"]
reason = "asynchronous BIST start pin, synchronized to clk_core and edge detected after the second stage"

# reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.first_stage", "u_core_reset_sync.second_stage"]
modes = ["func"]
reason = "asynchronous assertion and synchronous release of the core reset"

[[crossing]]
scheme = "reset"
from = ["rst_fabric_n"]
to = ["u_fabric_reset_sync.first_stage", "u_fabric_reset_sync.second_stage"]
modes = ["func"]
reason = "asynchronous assertion and synchronous release of the fabric reset"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_fabric_n"]
modes = ["scan_shift", "scan_capture"]
reason = "test_mode bypasses both reset synchronizers, so the reset pins drive every register directly while scan runs and are held static by the tester"
