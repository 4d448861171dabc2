include = "signoff/bluebell_rb_b0.limits.toml"
design = "design.json"
# 146,000 placed instances: each tool gets four times its usual time-out
patience = 4

# the B0 files, written by the ECO on a copy of A0's final database in a0
[vars]
final = "build/flow/b0/final"
a0 = "build/flow/final"

[files]
synth = "build/flow/synth/1_synth.v"
odb = "$final/final.odb"
gds = "$final/final.gds"

# the functional budgets of B0 for the global ring; scan shift is the same as in A0
[[mode]]
name = "func"
sdc = ["constraints/b0_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the ECO starts from A0's final database, and only the eastbound output pins move
[frozen]
start = "$a0/final.odb"
keep = ["clock_tree", "logic", "outline", "pins"]
except = ["gr_eb_out_*"]
reason = "the B0 floorplan takes the 452 eastbound output pins from the east edge to the north-facing edge below the notch"

# the ECO's limit of 2,500 cells added, resized or moved
[[goal]]
figure = "b0_cells_changed"
value = "cells_added + cells_resized + cells_moved"
max = 2500

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the functional flops after placement and the chains are stitched there; functional mode holds the scan enable and test mode at 0"

# clocks, resets, straps and test ports, functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# every port in scan shift, against the 10 ns shift clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# the workload goals again, measured once the filter and the modelled caches are full
[[goal]]
figure = "bench_full_lookups_per_kcycle"
min = 990

[[goal]]
figure = "bench_full_inbound_flits_per_kcycle"
min = 990

[[goal]]
figure = "bench_full_outbound_flits_per_kcycle"
min = 990

# outline at RTL freeze, 364 x 300 um with the notch at 35% by 40%
[[goal]]
figure = "die_width_um"
min = 364.0
max = 364.0

[[goal]]
figure = "die_height_um"
min = 300.0
max = 300.0

# AHB-Lite inputs that the slave ignores
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_haddr[8]", "ahb_haddr[9]", "ahb_haddr[10]", "ahb_haddr[11]",
  "ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]",
  "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]",
  "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]",
  "ahb_haddr[30]", "ahb_haddr[31]"]
reason = "every transfer is a 32-bit word access at ahb_haddr[7:2], and the fabric's ahb_hsel decodes the upper address"

[[allow]]
what = "unread_input"
names = ["ahb_hsize", "ahb_hburst", "ahb_hprot", "ahb_hmastlock", "ahb_htrans[0]"]
reason = "the slave treats every transfer as a single word access and a burst as separate transfers, so it reads only ahb_htrans[1]"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register has a writable bit above bit 26, the top of the bank hash mask"

# clock domain crossings between clk and hclk
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_ring_reset.first_stage", "u_ring_reset.second_stage"]
reason = "the ring reset is asserted asynchronously and released through the two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_ahb_reset.first_stage", "u_ahb_reset.second_stage"]
reason = "the AHB reset is asserted asynchronously and released through the two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.access_request", "u_config_regs.access_acknowledge", "u_config_regs.access_ready"]
reason = "the request, the acknowledge and the ring-ready status each cross through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.access_offset", "u_ahb_slave.access_write", "u_ahb_slave.access_write_data"]
reason = "held in hclk registers while the request is high, and used in the ring domain only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config_regs.access_read_data", "u_config_regs.access_error"]
reason = "held in the ring domain while the acknowledge is high, and loaded by hclk only after the synchronized acknowledge"

[[crossing]]
scheme = "static"
from = ["strap_stop_id"]
reason = "the stop number strap is tied at the chip level and settles before rst_n rises"

# code that only scan reaches
[[coverage.exclude]]
module = "clock_mux"
text = ["test_mode ? test_clk"]
reason = "test_mode is held at 0 in functional mode, so the clock root selects scan_clk only in scan shift, which the scan shift simulation covers"

# supply feed points where the chip's M8 straps cross the block's M7 straps
[power]
# feed points, generated by scripts/feed_points.py from the power grid of 2_4_pdn.odb, which B0 keeps
sources.VDD = [
  ["M7", 13.080, 10.0], ["M7", 13.080, 50.0], ["M7", 13.080, 90.0], ["M7", 13.080, 130.0],
  ["M7", 13.080, 170.0], ["M7", 13.080, 210.0], ["M7", 13.080, 250.0], ["M7", 13.080, 290.0],
  ["M7", 33.080, 10.0], ["M7", 33.080, 50.0], ["M7", 33.080, 90.0], ["M7", 33.080, 130.0],
  ["M7", 33.080, 170.0], ["M7", 33.080, 210.0], ["M7", 33.080, 250.0], ["M7", 33.080, 290.0],
  ["M7", 53.080, 10.0], ["M7", 53.080, 50.0], ["M7", 53.080, 90.0], ["M7", 53.080, 130.0],
  ["M7", 53.080, 170.0], ["M7", 53.080, 210.0], ["M7", 53.080, 250.0], ["M7", 53.080, 290.0],
  ["M7", 73.080, 10.0], ["M7", 73.080, 50.0], ["M7", 73.080, 90.0], ["M7", 73.080, 130.0],
  ["M7", 73.080, 170.0], ["M7", 73.080, 210.0], ["M7", 73.080, 250.0], ["M7", 73.080, 290.0],
  ["M7", 93.080, 10.0], ["M7", 93.080, 50.0], ["M7", 93.080, 90.0], ["M7", 93.080, 130.0],
  ["M7", 93.080, 170.0], ["M7", 93.080, 210.0], ["M7", 93.080, 250.0], ["M7", 93.080, 290.0],
  ["M7", 113.080, 10.0], ["M7", 113.080, 50.0], ["M7", 113.080, 90.0], ["M7", 113.080, 130.0],
  ["M7", 113.080, 170.0], ["M7", 113.080, 210.0], ["M7", 113.080, 250.0], ["M7", 113.080, 290.0],
  ["M7", 133.080, 10.0], ["M7", 133.080, 50.0], ["M7", 133.080, 90.0], ["M7", 133.080, 130.0],
  ["M7", 133.080, 170.0], ["M7", 133.080, 210.0], ["M7", 133.080, 250.0], ["M7", 133.080, 290.0],
  ["M7", 153.080, 10.0], ["M7", 153.080, 50.0], ["M7", 153.080, 90.0], ["M7", 153.080, 130.0],
  ["M7", 153.080, 170.0], ["M7", 153.080, 210.0], ["M7", 153.080, 250.0], ["M7", 153.080, 290.0],
  ["M7", 173.080, 10.0], ["M7", 173.080, 50.0], ["M7", 173.080, 90.0], ["M7", 173.080, 130.0],
  ["M7", 173.080, 170.0], ["M7", 173.080, 210.0], ["M7", 173.080, 250.0], ["M7", 173.080, 290.0],
  ["M7", 193.080, 10.0], ["M7", 193.080, 50.0], ["M7", 193.080, 90.0], ["M7", 193.080, 130.0],
  ["M7", 193.080, 170.0], ["M7", 193.080, 210.0], ["M7", 193.080, 250.0], ["M7", 193.080, 290.0],
  ["M7", 213.080, 10.0], ["M7", 213.080, 50.0], ["M7", 213.080, 90.0], ["M7", 213.080, 130.0],
  ["M7", 213.080, 170.0], ["M7", 213.080, 210.0], ["M7", 213.080, 250.0], ["M7", 213.080, 290.0],
  ["M7", 233.080, 10.0], ["M7", 233.080, 50.0], ["M7", 233.080, 90.0], ["M7", 233.080, 130.0],
  ["M7", 233.080, 170.0], ["M7", 233.080, 210.0], ["M7", 233.080, 250.0], ["M7", 233.080, 290.0],
  ["M7", 253.080, 10.0], ["M7", 253.080, 50.0], ["M7", 253.080, 90.0], ["M7", 253.080, 130.0],
  ["M7", 253.080, 170.0], ["M7", 273.080, 10.0], ["M7", 273.080, 50.0], ["M7", 273.080, 90.0],
  ["M7", 273.080, 130.0], ["M7", 273.080, 170.0], ["M7", 293.080, 10.0], ["M7", 293.080, 50.0],
  ["M7", 293.080, 90.0], ["M7", 293.080, 130.0], ["M7", 293.080, 170.0], ["M7", 313.080, 10.0],
  ["M7", 313.080, 50.0], ["M7", 313.080, 90.0], ["M7", 313.080, 130.0], ["M7", 313.080, 170.0],
  ["M7", 333.080, 10.0], ["M7", 333.080, 50.0], ["M7", 333.080, 90.0], ["M7", 333.080, 130.0],
  ["M7", 333.080, 170.0], ["M7", 353.080, 10.0], ["M7", 353.080, 50.0], ["M7", 353.080, 90.0],
  ["M7", 353.080, 130.0], ["M7", 353.080, 170.0],
]
sources.VSS = [
  ["M7", 3.080, 30.0], ["M7", 3.080, 70.0], ["M7", 3.080, 110.0], ["M7", 3.080, 150.0],
  ["M7", 3.080, 190.0], ["M7", 3.080, 230.0], ["M7", 3.080, 270.0], ["M7", 23.080, 30.0],
  ["M7", 23.080, 70.0], ["M7", 23.080, 110.0], ["M7", 23.080, 150.0], ["M7", 23.080, 190.0],
  ["M7", 23.080, 230.0], ["M7", 23.080, 270.0], ["M7", 43.080, 30.0], ["M7", 43.080, 70.0],
  ["M7", 43.080, 110.0], ["M7", 43.080, 150.0], ["M7", 43.080, 190.0], ["M7", 43.080, 230.0],
  ["M7", 43.080, 270.0], ["M7", 63.080, 30.0], ["M7", 63.080, 70.0], ["M7", 63.080, 110.0],
  ["M7", 63.080, 150.0], ["M7", 63.080, 190.0], ["M7", 63.080, 230.0], ["M7", 63.080, 270.0],
  ["M7", 83.080, 30.0], ["M7", 83.080, 70.0], ["M7", 83.080, 110.0], ["M7", 83.080, 150.0],
  ["M7", 83.080, 190.0], ["M7", 83.080, 230.0], ["M7", 83.080, 270.0], ["M7", 103.080, 30.0],
  ["M7", 103.080, 70.0], ["M7", 103.080, 110.0], ["M7", 103.080, 150.0], ["M7", 103.080, 190.0],
  ["M7", 103.080, 230.0], ["M7", 103.080, 270.0], ["M7", 123.080, 30.0], ["M7", 123.080, 70.0],
  ["M7", 123.080, 110.0], ["M7", 123.080, 150.0], ["M7", 123.080, 190.0], ["M7", 123.080, 230.0],
  ["M7", 123.080, 270.0], ["M7", 143.080, 30.0], ["M7", 143.080, 70.0], ["M7", 143.080, 110.0],
  ["M7", 143.080, 150.0], ["M7", 143.080, 190.0], ["M7", 143.080, 230.0], ["M7", 143.080, 270.0],
  ["M7", 163.080, 30.0], ["M7", 163.080, 70.0], ["M7", 163.080, 110.0], ["M7", 163.080, 150.0],
  ["M7", 163.080, 190.0], ["M7", 163.080, 230.0], ["M7", 163.080, 270.0], ["M7", 183.080, 30.0],
  ["M7", 183.080, 70.0], ["M7", 183.080, 110.0], ["M7", 183.080, 150.0], ["M7", 183.080, 190.0],
  ["M7", 183.080, 230.0], ["M7", 183.080, 270.0], ["M7", 203.080, 30.0], ["M7", 203.080, 70.0],
  ["M7", 203.080, 110.0], ["M7", 203.080, 150.0], ["M7", 203.080, 190.0], ["M7", 203.080, 230.0],
  ["M7", 203.080, 270.0], ["M7", 223.080, 30.0], ["M7", 223.080, 70.0], ["M7", 223.080, 110.0],
  ["M7", 223.080, 150.0], ["M7", 223.080, 190.0], ["M7", 223.080, 230.0], ["M7", 223.080, 270.0],
  ["M7", 243.080, 30.0], ["M7", 243.080, 70.0], ["M7", 243.080, 110.0], ["M7", 243.080, 150.0],
  ["M7", 263.080, 30.0], ["M7", 263.080, 70.0], ["M7", 263.080, 110.0], ["M7", 263.080, 150.0],
  ["M7", 283.080, 30.0], ["M7", 283.080, 70.0], ["M7", 283.080, 110.0], ["M7", 283.080, 150.0],
  ["M7", 303.080, 30.0], ["M7", 303.080, 70.0], ["M7", 303.080, 110.0], ["M7", 303.080, 150.0],
  ["M7", 323.080, 30.0], ["M7", 323.080, 70.0], ["M7", 323.080, 110.0], ["M7", 323.080, 150.0],
  ["M7", 343.080, 30.0], ["M7", 343.080, 70.0], ["M7", 343.080, 110.0], ["M7", 343.080, 150.0],
]
