include = "signoff/hpt_lane.limits.toml"
design = "designs/hpt_lane.json"

[files]
synth = "build/hpt_lane/synth.v"
odb = "build/hpt_lane/final.odb"
gds = "build/hpt_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hpt_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hpt_lane_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

# the top's memories, for the bench in which the partition is tested where it stands
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.v"]

# port budgets of the partition, derived from the top's: one top register stage in the north channel,
# the south-strip register under the output pins, and the lane inputs through the south strip
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["lane_data*"]
modes = ["func"]
input_ns = [1.45, 1.55]

[[timing.port]]
name = ["align_*", "ev_*", "reg_*"]
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

[[timing.port]]
name = ["core_rst_n"]        # from a top register beside the pin, through one inverter
modes = ["func"]
input_ns = [0.0, 0.25]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 0.30]

# scan ports in the functional mode: nothing is strobed there, and 10% of the period keeps them constrained
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0.0, 10.0]
output_pct = [0.0, 10.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones at the floorplan, and the chains are stitched after global placement; the clock gates that synthesis infers from register enables open on test_mode, which the RTL's enables do not see, so the comparison holds the functional mode's test_mode = 0"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["lane_rst_n"]
reason = "the PHY's lane reset, asynchronous, into the lane-domain reset synchronizer"

[[crossing]]
scheme = "static"
from = ["lane_id"]
reason = "the lane number, tied off at the top and never switched in operation"

[[crossing]]
scheme = "synchroniser"
from = ["u_elastic.write_gray", "u_elastic.write_binary"]
to = ["u_elastic.u_write_gray_sync.stage_q"]
reason = "elastic-buffer write pointer, Gray coded; its top bit is the binary count's own top bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_elastic.read_gray", "u_elastic.read_binary"]
to = ["u_elastic.u_read_gray_sync.stage_q"]
reason = "elastic-buffer read pointer, Gray coded; its top bit is the binary count's own top bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_elastic.hold_request_q", "u_elastic.lane_hold_q", "u_elastic.lane_reset_flag_q"]
reason = "reset handshake between the buffer's two sides: request, acknowledge and lane reset are levels held for many cycles"

[[crossing]]
scheme = "synchroniser"
from = ["u_elastic.lane_overflow_q", "u_framer.word_valid"]
reason = "overflow flag and in-frame status of the lane side, levels read by the core side"

[[crossing]]
scheme = "synchroniser"
from = ["u_framer.preset_request_q", "u_framer.preset_seen_q"]
reason = "framer preset request and its acknowledge, levels held until answered"

[[crossing]]
scheme = "qualified"
from = ["u_elastic.storage_q"]
reason = "buffer words, read by the core side only once the synchronized write pointer shows them written"
