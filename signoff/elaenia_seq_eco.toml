include = ["signoff/elaenia_seq_eco.limits.toml", "signoff/elaenia_seq_eco.except.toml", "signoff/bumps_$bump_map.toml",
  "signoff/power_run_$power_run.toml", "signoff/power_corner_$power_corner.toml"]

design = "design.json"

# make signoff runs the sign-off beside other jobs of the build, so every tool
# gets twice its usual time.
patience = 2

# The chip's bump map, centred on the block unless -D bump_map names another
# of the signoff/bumps_*.toml maps, which 'make bump_maps' writes. Power is
# read from the workload run at TT unless -D power_run or -D power_corner
# names another of the signoff/power_*.toml files.
[vars]
bump_map = "centred"
power_run = "workload"
power_corner = "TT"

# The ECO layout under the late kit release, started from the frozen routed
# database. Its except list is written by make eco.
[files]
synth = "build/synth/elaenia_seq.v"
def = "build/eco/eco.def"
gds = "build/eco/eco.gds"

# Each locked corner takes the Liberty files and extraction rules of the
# updated kit, which make eco writes.
[[corner]]
name = "SS"
lib = [
  "build/eco/asap7/lib/NLDM/asap7sc7p5t_AO_*VT_SS_nldm_211120.lib.gz",
  "build/eco/asap7/lib/NLDM/asap7sc7p5t_INVBUF_*VT_SS_nldm_220122.lib.gz",
  "build/eco/asap7/lib/NLDM/asap7sc7p5t_OA_*VT_SS_nldm_211120.lib.gz",
  "build/eco/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_SS_nldm_220123.lib",
  "build/eco/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_*VT_SS_nldm_211120.lib.gz",
]
rcx = "build/eco/asap7/rcx_patterns.rules"

[[corner]]
name = "TT"
lib = [
  "build/eco/asap7/lib/NLDM/asap7sc7p5t_AO_*VT_TT_nldm_211120.lib.gz",
  "build/eco/asap7/lib/NLDM/asap7sc7p5t_INVBUF_*VT_TT_nldm_220122.lib.gz",
  "build/eco/asap7/lib/NLDM/asap7sc7p5t_OA_*VT_TT_nldm_211120.lib.gz",
  "build/eco/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_TT_nldm_220123.lib",
  "build/eco/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_*VT_TT_nldm_211120.lib.gz",
]
rcx = "build/eco/asap7/rcx_patterns.rules"

[[corner]]
name = "FF"
lib = [
  "build/eco/asap7/lib/NLDM/asap7sc7p5t_AO_*VT_FF_nldm_211120.lib.gz",
  "build/eco/asap7/lib/NLDM/asap7sc7p5t_INVBUF_*VT_FF_nldm_220122.lib.gz",
  "build/eco/asap7/lib/NLDM/asap7sc7p5t_OA_*VT_FF_nldm_211120.lib.gz",
  "build/eco/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_FF_nldm_220123.lib",
  "build/eco/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_*VT_FF_nldm_211120.lib.gz",
]
rcx = "build/eco/asap7/rcx_patterns.rules"

[frozen]
start = "build/pnr/final.def"
# logic and netlist cannot hold: each banned cell is rebuilt from other cells,
# and every cell that it fed now reads a new driver. equiv proves the function.
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the late kit release bans cells that the frozen layout holds, and only those and what the new wire capacitance breaks may change"

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted after the floorplan"

# the requirement's 14 cycles for every step without back-pressure, worst over all runs
[[goal]]
figure = "bench_max_latency_cycles"
max = 14

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "APB addresses are word aligned and no register is wider than 8 bits, so these bits are ignored as the interface states"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1"]
modes = ["func"]
reason = "the core reset is an outside pin, synchronized by two flops on clk"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
to = ["u_apb_reset_sync.stage1"]
modes = ["func"]
reason = "the APB reset is an outside pin, synchronized by two flops on apb_pclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.acknowledge", "u_regs.active_state", "u_regs.idle_status", "u_regs.reset_status", "u_regs.sticky", "u_regs.enable_echo"]
reason = "snapshot acknowledge toggle, ACTIVE, IDLE, CORE_RESET, the sticky error bits and the echo of the synchronized ENABLE: single bits from the core into the APB side, each through seq_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ctrl_enable", "u_regs.snapshot_request"]
reason = "CTRL.ENABLE and the snapshot request toggle: single bits from the APB side into the core, each through seq_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.snapshot_bank"]
to = ["u_regs.response_data"]
reason = "the counter snapshot bank is held stable from the acknowledge until the next request, and the APB side reads it only through a gate driven by the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_regs.held_format", "u_regs.held_min_match", "u_regs.held_prop_delay"]
reason = "the held configuration words change only while ENABLE is clear and the echo of the core's synchronized ENABLE is low, through an APB reset too, and the core samples them only at a capture, while its synchronized ENABLE is high; a change that waits for an LZ4 block's end is applied from the core's own copy taken at that capture"

# The abstract and the timing models are committed, and make handoff writes
# them again from the ECO database.
[[rebuilt]]
committed = "views/elaenia_seq.lef"
built = "build/handoff/elaenia_seq.lef"

[[rebuilt]]
committed = "views/elaenia_seq_*.lib"
built = "build/handoff/elaenia_seq_*.lib"
