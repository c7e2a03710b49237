# Blackfish-VPC sign-off, late change (four-sample small-primitive test) as an ECO
include = ["signoff/vpc_eco.limits.toml", "signoff/vpc.power.toml"]
design = "eco/design.json"
patience = 4

# The level that the round started from: lanes2, or lanes2_repair where the
# frozen level took the repair round
[vars]
frozen = "lanes2"

# The patched RTL is synthesized again with the frozen script; the layout is the
# ECO round on the frozen routed database
[files]
synth = "build/flow/results/asap7/vpc/lanes2_eco/1_2_yosys.v"
odb = "build/flow/results/asap7/vpc/lanes2_eco/6_final.odb"
gds = "build/flow/results/asap7/vpc/lanes2_eco/6_final.gds"

# The ECO keeps the frozen die, pins and every placed cell outside the changed units.
# SRAM placement is part of placement.
[frozen]
start = "build/flow/results/asap7/vpc/$frozen/6_final.odb"
keep = ["pins", "pin_order", "outline", "placement"]
except = [
  # Second stage of each small-primitive test, replaced by the four-sample test
  "g_lane[0].u_lane/u_smallprim/*",
  "g_lane[1].u_lane/u_smallprim/*",
  # Write decode, request sequencer and read data of the register block, which now take word 7
  "u_regs/*",
]
reason = "the late change replaces the second stage of both small-primitive tests and adds SAMPLE_POS to the register block, so cells of these three instances are removed, replaced or moved when the new cells are placed beside them; the register crossing only gains its 101 new flops and their logic beside cells that keep their place, and every other start cell keeps its place too"

# Own behavioural models: the kit's fakeregfile models have other ports than its LEF
[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/src/tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/eco/src/tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["build/eco/src/tb/models/fakeregfile_32x46.sv"]

[[mode]]
name = "func"
sdc = ["constraints/vpc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vpc_shift.sdc"]

# Scan ports in the functional mode: chain 7 on the configuration clock, chains 0
# to 6 on the core clock. The chip's scan network drives them at the functional
# period, so they carry budgets like the data ports of their clock.
[[timing.port]]
name = "scan_in[7]"
modes = ["func"]
input_ns = [0.0, 1.5]

[[timing.port]]
name = "scan_out[7]"
modes = ["func"]
output_ns = [0.0, 1.5]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.4]

# Scan ports are wired by the flow after placement; scan_en is held off in functional comparison
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement, and the ECO's new flops join them by location"

# Both resets enter through two-stage synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each synchronized in its own clock"

# Coverage exclusions
[[coverage.exclude]]
module = "vpc_vtx_queue"
text = ["if (pop) begin"]
reason = "pop is count nonzero, and count stays zero from reset: push needs an accepted vertex while count is nonzero or read_valid is high, and only push can make either of them nonzero, so every accepted vertex takes the bypass and push never rises"

[[coverage.exclude]]
module = "vpc_vtx_queue"
text = ["if (read_valid) begin"]
reason = "read_valid is pop delayed by a cycle, and pop never rises from reset because the vertex queue is always bypassed (see the pop entry)"

# Register port crossings into and out of the core, all in u_cfg_cdc
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.ack", "u_cfg_cdc.copy_valid", "u_cfg_cdc.req"]
reason = "four-phase handshake of the register set: req into the core, ack and the copy's valid flag back, each through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.in_reset"]
reason = "the core reset registered in clk, through its own two-stage synchronizer into cfg_clk as core_in_reset, read only by the register block's fetch decision: a core-register read made while the core is in reset answers zero without a fetch. A one-cycle core reset that the synchronizer misses does no harm, since a status copy taken in reset is zero"

# SAMPLE_POS travels in holding_set[212:181], so the 32 new bits cross like the rest of the set
[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.holding_set"]
reason = "held register set with SAMPLE_POS in its top 32 bits, loaded in cfg_clk before req rises and copied in clk only on take, which follows the synchronized req"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.status_ack", "u_cfg_cdc.status_req"]
reason = "four-phase handshake of the status fetch: status_req into the core and status_ack back, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.core_status_hold"]
to = ["u_regs.reg_rdata"]
reason = "core status held in clk in the first core cycle of a fetch and read in cfg_clk only on the edge that ends fetch_done, which follows the synchronized status_ack"

# Registers are 32-bit words, so the byte address bits are not decoded
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "the register port addresses 32-bit words, and reg_addr[1:0] select a byte within one"

# Size of the change: the plan's estimate of about 2,100 cells added, 880 removed
# and 70 resized, with about 50% headroom. The plan also put the nets rerouted at
# about 3,500, with a goal of 5,250; that goal was for a route of only the changed
# nets. The late change now routes every signal net of the level again (see the
# integration notes), so a bound on the nets rerouted would bound nothing and is
# left out. The round still counts the nets that it changed (nets_changed in its
# eco_counts.txt report).
[[goal]]
figure = "cells_added"
max = 3150

[[goal]]
figure = "cells_removed"
max = 1320

[[goal]]
figure = "cells_resized"
max = 105

# Release 1.1 power. The block is placed eight times in the GPU, so its workload
# power is held 21% below release 1.0's 203.8 mW, and the logic's share (all but
# the register files) 10% below its 40.2 mW. Both are judged on the whole workload
# run at TT in mode func, with the limits' 4 mW a register file.
[[goal]]
figure = "power_mw"
max = 160.0

[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 36.0
