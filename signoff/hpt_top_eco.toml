include = ["signoff/hpt_top.limits.toml", "signoff/hpt_top_sources.toml", "signoff/hpt_top_eco_frozen.toml"]
# release 1.1: block error counting, an ECO on the released top. The design is the patched copy of the sources,
# and the frozen table, generated from the ECO's netlist, keeps the released top's final database but for the patch
design = "build/eco/hpt_top.json"

[files]
synth = "build/eco/synth.v"
odb = "build/eco/final.odb"
gds = "build/eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hpt_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hpt_top_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "hpt_lane"
lef = "build/hpt_lane/hpt_lane.lef"
gds = "build/hpt_lane/final.gds"
lib = { slow = "build/hpt_lane/hpt_lane_slow.lib", typical = "build/hpt_lane/hpt_lane_typical.lib", fast = "build/hpt_lane/hpt_lane_fast.lib" }

# scan ports in the functional mode: nothing is strobed there, and 10% of the period keeps them constrained
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0.0, 10.0]
output_pct = [0.0, 10.0]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan flops replace the plain ones at the floorplan, its chains are stitched after global placement, and the partitions' chains are brought out to their ports; the clock gates that synthesis infers from register enables open on test_mode, which the RTL's enables do not see, so the comparison holds the functional mode's test_mode = 0"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "ring_rst_n"]
reason = "the chip's core and ring resets, asynchronous, each into its reset synchronizer"

[[crossing]]
scheme = "other"
from = ["lane_rst_n*"]
reason = "each lane reset goes straight to its partition, whose own reset synchronizer is judged at the partition"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request_q"]
reason = "ring request level, held until the core side acknowledges it"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_fabric.acknowledge_q", "u_register_fabric.core_ready_q"]
reason = "acknowledge and core-ready levels back to the ring node"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_address_q", "u_ring_node.request_wdata_q", "u_ring_node.request_write_q"]
reason = "request fields, held from the request level until the acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_register_fabric.answer_rdata_q", "u_register_fabric.answer_busy_q"]
reason = "answer fields, held from the acknowledge until the ring node takes them"

# mutants drawn in the logic that release 1.1 changes
[[mutants.keep]]
module = "synchronizer"
reason = "release 1.1 changes the monitor banks and the register fabric alone; this module is that of release 1.0.1, whose sign-off drew its mutants"

[[mutants.keep]]
module = "hpt_lane"
reason = "release 1.1 changes the monitor banks and the register fabric alone; this module is that of release 1.0.1, whose sign-off drew its mutants"

[[mutants.keep]]
module = "alignment_control"
reason = "release 1.1 changes the monitor banks and the register fabric alone; this module is that of release 1.0.1, whose sign-off drew its mutants"

[[mutants.keep]]
module = "alignment_pipeline"
reason = "release 1.1 changes the monitor banks and the register fabric alone; this module is that of release 1.0.1, whose sign-off drew its mutants"

[[mutants.keep]]
module = "output_stage"
reason = "release 1.1 changes the monitor banks and the register fabric alone; this module is that of release 1.0.1, whose sign-off drew its mutants"

[[mutants.keep]]
module = "path_monitor"
reason = "release 1.1 only carries BLOCK_COUNT through this module to its banks; its logic is that of release 1.0.1, whose sign-off drew its mutants"

[[mutants.keep]]
module = "reset_control"
reason = "release 1.1 changes the monitor banks and the register fabric alone; this module is that of release 1.0.1, whose sign-off drew its mutants"

[[mutants.keep]]
module = "ring_node"
reason = "release 1.1 changes the monitor banks and the register fabric alone; this module is that of release 1.0.1, whose sign-off drew its mutants"

# ECO bounds, derived in the plan (section Block error counting)
[[goal]]
figure = "cells_added"        # 1,525 cells in the copied cones and 2 registers, and up to 73 repair buffers
max = 1600

[[goal]]
figure = "cells_removed"      # 1,046 released gates that only the old cones used
max = 1100

[[goal]]
figure = "nets_rerouted"      # every signal and clock net of the top, 23,436 in the router's count
max = 23500
