# Ribble-FLP sign-off with the drop counters

include = ["signoff/ribble_flp.limits.toml", "signoff/ribble_flp.sources.toml"]
design = "eco/drop_counters/design.json"

# The constraint audits trace the paths of each of the 1,270 ports of about
# 128,000 placed cells before and after the exceptions, one mode at a time,
# and took more than the 60 minutes of the default time-outs in run s4.
# Alone in run s5, each audit's session took about 69 of the 160 minutes that
# patience 8 gave (the run took 115). A whole run shares the machine with
# them, so the time-outs are now 240 minutes.
patience = 12

# The patched copy's synthesis, against which equivalence proves the
# changed layout, and the layout after the change
[files]
synth = "build/ribble_flp_drops/synth.v"
def = "build/ribble_flp_drops/final.def"
gds = "build/ribble_flp_drops/final.gds"

# Timing modes
[[mode]]
name = "func"
sdc = ["constraints/ribble_flp.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ribble_flp.shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/ribble_flp.bist.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ribble_flp.capture.sdc"]

# Scan capture at the tester's 100 MHz, the clock of the shift, with the
# margins of the other modes
[[timing.clock]]
name = "*"
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Drivers and loads at every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Memory test pins, on core_clk beside the queue ports
[[timing.port]]
name = "bist_start"
input_ns = [0.0, 0.5]

[[timing.port]]
name = "bist_done"
output_ns = [0.0, 0.5]

[[timing.port]]
name = "bist_fail"
output_ns = [0.0, 0.5]

# Scan chain ends, idle in func and bist
[[timing.port]]
name = "scan_in*"
modes = ["func", "bist"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_out*"
modes = ["func", "bist"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]

# Functional ports while shifting, with the ring ports on core_clk
[[timing.port]]
name = "beat_*"
modes = ["shift"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "q*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 4.5]

# Ports in the capture cycle. The tester drives and strobes every port at
# the shift clock's rate, so they keep the budgets of shift, counted at the
# 10 ns capture period.
[[timing.port]]
name = "scan_in*"
modes = ["capture"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["capture"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "beat_*"
modes = ["capture"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "q*"
modes = ["capture"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "ring_in_*"
modes = ["capture"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "ring_out_*"
modes = ["capture"]
output_ns = [0.0, 4.5]

# SRAM macros with the project's own models
[[macro]]
name = "fakeram7_128x64"
model = ["macros/flp_sram_fault_pkg.sv", "macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/flp_sram_fault_pkg.sv", "macros/fakeram7_64x256.sv"]

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func", "bist"]
reason = "outside pins, asserted asynchronously and released through flp_reset_sync in u_core_reset and u_ring_reset"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift", "capture"]
reason = "the tester holds both resets high while it shifts and captures; the asynchronous synchronizer stages have no scan flop in the kit and stay off the chains"

# Register ring handshake. In capture the test clock mux puts the ring node
# on core_clk, and the capture mode times these paths in full within that
# clock, but the mux leaves both clocks on the ring node's clock pins, so
# the crossing search sees the same crossings as in func.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request_toggle*"]
to = ["u_config.u_request_sync.stage1*"]
modes = ["func", "bist", "capture"]
reason = "request toggle from the ring node, taken by flp_sync in u_config"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.answer_toggle*"]
to = ["u_ring_node.u_answer_sync.stage1*"]
modes = ["func", "bist", "capture"]
reason = "answer toggle from the core, taken by flp_sync in u_ring_node"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stage4*"]
to = ["u_ring_node.u_core_reset_sync.stage1*"]
modes = ["func", "bist", "capture"]
reason = "the core's synchronous reset, taken by flp_sync in u_ring_node, which clears the request toggle while the core is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.stored_*", "u_ring_node.retracted*"]
modes = ["func", "bist", "capture"]
reason = "request word, held from the toggle's change until the answer; u_config captures it through a clock gate that its synchronized request toggle opens"

[[crossing]]
scheme = "qualified"
from = ["u_config.answer_word*"]
modes = ["func", "bist", "capture"]
reason = "answer word, loaded with the answer toggle and held until the next access; u_ring_node takes it only once its synchronized answer toggle has changed"

# Lockup latch on the last chain
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch between the last core flop and the ring domain on the last scan chain; it holds the core flop's data for half a shift cycle"

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after placement; scan_en drives their SE pins and the clock gates' SE pins"

# Power at full load in functional mode. Each rail's bumps stand 50 um
# apart, VDD in rows at y = 25 + 50j and VSS in rows between them, each fed
# at one point on the nearest M9 strap of its net.
[power]
mode = "func"

# The change is a functional ECO on the final layout of f6: the ports,
# pins, outline, placement and clock tree of f6 stay
[frozen]
start = "build/ribble_flp/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the new flops and clock gates join the clock tree, and the old answer decode's gates that drive nothing after the patch are removed"

# The new flops and their clock gates, then the removed gates as
# flow/eco_place.tcl lists them in build/ribble_flp_drops/eco/removed.txt
except = [
  "u_config.g_drop_counter*", "u_queue_*.hit_held*", "u_queue_*.u_hit_gate.u_icg",
  "_099957_", "_100086_", "_100359_", "_100360_", "_100363_", "_100371_", "_100372_", "_100373_",
  "_100374_", "_100375_", "_100376_", "_100438_", "_100439_", "_100440_", "_100443_", "_100446_",
  "_100447_", "_100448_", "_100471_", "_100480_", "_100563_", "_100572_", "_100581_", "_100590_",
  "_100599_", "_100608_", "_100733_", "_100734_", "_100735_", "_100838_", "_100839_", "_100840_",
  "_100841_", "_100842_", "_100843_", "_100847_", "_100848_", "_100849_", "_100850_", "_102185_",
  "_112413_", "_112423_", "_112433_", "_112445_", "_112455_", "_112465_", "_112475_", "_112576_",
  "_112578_", "_112580_", "_112581_", "_112582_", "_112583_", "_112584_", "_112585_", "_112586_",
  "_112587_", "_112588_", "_112589_", "_112590_", "_112591_", "_112592_", "_112596_", "_112597_",
  "_112598_", "_112599_", "_112600_", "_112601_", "_112602_", "_112603_", "_112604_", "_112605_",
  "_112606_", "_112607_", "_112608_", "_112609_", "_112610_", "_112611_", "_112612_", "_112613_",
  "_112614_", "_112615_", "_112616_", "_112617_", "_113404_", "_117162_", "_117163_", "_117165_",
  "_117166_", "_129623_", "_129624_", "_129772_", "_129774_", "_129779_", "_129833_", "_129962_",
  "_129963_", "_129966_", "_129967_", "_129968_", "_129969_", "_129970_", "_129971_", "_129972_",
  "_129973_", "_129974_", "_129975_", "_129976_", "_129977_", "_129978_", "_129979_", "_129980_",
  "_129983_", "_129984_", "_129986_", "_129987_", "_129990_", "_129991_", "_129994_", "_129995_",
  "_129996_", "_129997_", "_129998_", "_129999_", "_130000_", "_130001_", "_130002_", "_130003_",
  "_130004_", "_130005_", "_130006_", "_130007_", "_130008_", "_130009_", "_130010_", "_130011_",
  "_130012_", "_130013_", "_130014_", "_130015_", "_130016_", "_130017_", "_130018_", "_130019_",
  "_130020_", "_130021_", "_130022_", "_130023_", "_130024_", "_130025_", "_130026_", "_130028_",
  "_130029_", "_130030_", "_130031_", "_130032_", "_130033_", "_130034_", "_130035_", "_130036_",
  "_130037_", "_130038_", "_130039_", "_130041_", "_130042_", "_130043_", "_130044_", "_130045_",
  "_130046_", "_130047_", "_130048_", "_130049_", "_130050_", "_130051_", "_130052_", "_130053_",
  "_130054_", "_130055_", "_130056_", "_130057_", "_130058_", "_130059_", "_130060_", "_130061_",
  "_130062_", "_130124_", "_130279_", "_130280_", "_130282_", "_130283_", "_130284_", "_130285_",
  "_130286_", "_130287_", "_130288_", "_130289_", "_130290_", "_130292_", "_130293_", "_130294_",
  "_130295_", "_130296_", "_130297_", "_130298_", "_130299_", "_130300_", "_130301_", "_130302_",
  "_130303_", "_130304_", "_130305_", "_130306_", "_130307_", "_130308_", "_130309_", "_130311_",
  "_130312_", "_130314_", "_130315_", "_130316_", "_130317_", "_130318_", "_130319_", "_130320_",
  "_130321_", "_130322_", "_130323_", "_130324_", "_130325_", "_130326_", "_130327_", "_130328_",
  "_130329_", "_130330_", "_130331_", "_130332_", "_130333_", "_130334_", "_130335_", "_130336_",
  "_130337_", "_130338_", "_130339_", "_130340_", "_130344_", "_144379_", "_144553_", "_144741_",
  "_144742_", "_144743_", "_144747_", "_144748_", "_144749_", "rebuffer15977", "rebuffer18194", "rebuffer6896",
  "rebuffer7818", "rebuffer7890", "remap18785", "remap18786", "remap19415", "remap19428", "remap19444", "remap19446",
  "remap19454", "remap19455", "remap19490", "remap19491", "remap19492", "remap19493", "remap19494", "remap19497",
  "remap19498", "remap19499", "remap19503", "remap19504", "remap19640", "remap19683", "remap19684", "remap26512",
  "remap26513",
]

# The patch's cones hold 1,467 cells on the patched synthesis (1,379
# gates, 80 flops and 8 clock gates), counted before the first layout run
# by scripts/eco_patch.py against f6's synthesis; the layout may add half
# as many again in buffers and repairs
[[goal]]
figure = "cells_added"
max = 2200

[[goal]]
figure = "cells_moved"
max = 0

# The router also moves neighbouring nets and clock trunks, so the count of
# rerouted nets is recorded without a bound
[[goal]]
figure = "nets_rerouted"

# Release 1.3 replays the change on the new base layout, and bounds its cell
# area and power by the figures predicted before the first layout run
# (specification, "Repair cells and release 1.3"): e5 had 21,736.7 um2 and
# 67.83 mW
[[goal]]
figure = "cell_area_um2"
max = 20800

[[goal]]
figure = "power_mw"
max = 64.7
