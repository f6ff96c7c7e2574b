# Top of the 1.20 GHz grade over six fast lanes, built on the updated kit
# from synthesis on, in the release 1.2 outline and floorplan.
include = ["signoff/prm_top.limits.toml", "signoff/prm_top.power.toml"]
name = "prm_top-fast"
design = "designs/prm_top_fast.json"

[[mode]]
name = "func"
sdc = ["constraints/fast/prm_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fast/prm_top_shift.sdc"]

# scan and shift-mode budgets, which the specification's limits leave open
[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.2]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.38]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "apb_p*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.38]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched after the first global placement, in the lanes and in the top"

# the committed feed points are the ones the power grid script writes
[[rebuilt]]
committed = "signoff/prm_top.power.toml"
built = "build/fast/top/power_sources.toml"

# APB addresses are word addresses, so the byte offset is never decoded
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "bits 1:0 of the byte address are ignored, as the interface defines"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.cfg_req", "u_cfg_cdc.cfg_ack", "u_cfg_cdc.cfg_loaded", "u_cfg_cdc.status_req", "u_cfg_cdc.status_ack", "u_apb_reset_sync.rst_out_n"]
reason = "four-phase request and acknowledge of the configuration transfer and the status snapshot, the core's loaded flag, and the APB domain's reset as the core side sees it, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.meta_n", "u_core_reset_sync.rst_out_n"]
reason = "outside pin, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_apb_reset_sync.meta_n", "u_apb_reset_sync.rst_out_n"]
reason = "outside pin, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.committed_cfg"]
to = ["u_cfg_cdc.held_cfg"]
reason = "the committed set is held still from the request until the acknowledge, the core captures it under the synchronized request, and keeps it only if the request is still high three periods later"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.core_status"]
to = ["u_cfg_cdc.apb_status"]
reason = "the counts' snapshot is held still under the status handshake, and the APB side captures it under the synchronized acknowledge"

[files]
synth = "build/fast/synth_top/prm_top.v"
def = "build/fast/top/final.def"
gds = "build/fast/top/final.gds"

[[macro]]
name = "prm_lane"
lef = "build/fast/lane/prm_lane.lef"
gds = "build/fast/lane/final.gds"
lib = { slow = "build/fast/lane/prm_lane_SS.lib", typical = "build/fast/lane/prm_lane_TT.lib", fast = "build/fast/lane/prm_lane_FF.lib" }

# updated kit
# The grade never reads the withdrawn cells, and the updated Liberty fails
# any that appears in its netlists.
[[corner]]
name = "SS"
role = "slow"
lib = ["build/kit_update/lib/asap7sc7p5t_*_SS_nldm_*.lib*"]
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
lib = ["build/kit_update/lib/asap7sc7p5t_*_TT_nldm_*.lib*"]
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
lib = ["build/kit_update/lib/asap7sc7p5t_*_FF_nldm_*.lib*"]
rcx = "build/kit_update/rcx_patterns.rules"

# 1.20 GHz
[[goal]]
figure = "period_ns"
max = 0.833

# energy per cycle of release 1.2 (159.93 mW at 1060 MHz), scaled to 1200 MHz
[[goal]]
figure = "power_mw"
max = 181.0
