include = "signoff/timpani_qlm.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/timpani_qlm.v"
odb = "build/flow/final/timpani_qlm.odb"
gds = "build/flow/final/timpani_qlm.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# run-time copies of the kit views: antenna gate areas added, the 0.04 ns pin slew limit removed
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib = { typical = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lib" }

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = { typical = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lib" }

# every port is driven by a mid-size buffer and loads a short wire into one gate of the neighbour
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# in shift the tester holds and strobes every port on tclk with the north edge's budget
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.8]
output_ns = [0.0, 6.4]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# The kit's SRAM Liberty limits the address and mask pins to a 0.04 ns slew, which no kit cell gives at ss
# over the wire to the macro. The run-time view drops it and the SDC's 1.5 ns limit holds these pins.
[[timing.macro_pin]]
name = ["*.u_macro/addr0[*]", "*.u_macro/addr1[*]", "*.u_macro/wmask0[*]"]
reason = "the kit's 0.04 ns slew limit lies below what any sky130_fd_sc_hd cell drives at ss_100C_1v60; held to the SDC's max_transition"

# scan flops, chains and the test muxes' select are added or used only in test
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after synthesis"


# Status codes run from 0 to 5, so the status field's top bit is never set.
[[allow]]
what = "constant_output"
names = ["pp_dret_data[83]"]
reason = "bit 3 of the return status is 0 for every defined status code"

# Gray pointers, the flush request and acknowledge of each crossing FIFO, and core_ready pass two- or
# three-stage synchronizers on the receiving clock.
[[crossing]]
scheme = "synchroniser"
from = [
  "core_ready",
  "u_enqueue_fifo.handover_pointer_gray",
  "u_enqueue_fifo.read_acknowledge",
  "enqueue_reset_flush",
  "u_enqueue_fifo.u_read_request.acknowledge",
  "u_enqueue_fifo.u_read_response.request",
  "u_enqueue_fifo.u_write_pointer_sync.data_in",
  "u_grant_fifo.g_output_register.g_handover.handover_pointer[4]",
  "u_grant_fifo.g_recover.u_handover_pointer_sync.data_in",
  "u_grant_fifo.read_acknowledge",
  "u_grant_fifo.read_pointer[4]",
  "u_grant_fifo.read_pointer_gray",
  "u_grant_fifo.read_request",
  "u_grant_fifo.u_read_request.acknowledge",
  "u_grant_fifo.u_read_response.request",
  "u_grant_fifo.u_write_pointer_sync.data_in",
  "u_request_fifo.handover_pointer_gray",
  "u_request_fifo.read_acknowledge",
  "request_reset_flush",
  "u_request_fifo.u_read_request.acknowledge",
  "u_request_fifo.u_read_response.request",
  "u_request_fifo.u_write_pointer_sync.data_in",
  "u_return_fifo.handover_pointer_gray",
  "u_return_fifo.read_acknowledge",
  "u_return_fifo.read_request",
  "u_return_fifo.u_read_request.acknowledge",
  "return_reset_flush",
  "u_return_fifo.u_write_pointer_sync.data_in",
]
reason = "Gray-coded FIFO pointers, four-phase flush handshakes and the core's ready state, each through a qlm_sync chain on the receiving clock"

# The lclk and xclk chains end on their own flops, while the SDC bounds every scan_out on mclk in func mode.
# Each of these chains ends on the flop named here, which stays known after reset (scan_fixed_ends in
# flow/config.tcl, used by flow/scan_stitch.tcl).
[[crossing]]
scheme = "other"
from = ["u_enqueue_fifo.u_write_response.wait_count[0]", "u_request_fifo.u_write_response.wait_count[1]", "u_cell_bus.first_valid"]
to = ["scan_out"]
reason = "scan_out is read only while shifting on tclk; in func mode the tester ignores it"

# The FIFO rows stay on the write side and are read through a mux whose select follows the synchronized
# write pointer, so a word is stable for a read-side cycle before it is used. The grant FIFO's first row
# of an epoch changes only at a flush, while its lclk side takes nothing.
[[crossing]]
scheme = "qualified"
from = ["u_enqueue_fifo.g_row[*].row_data", "u_request_fifo.g_row[*].row_data", "u_return_fifo.g_row[*].row_data", "u_grant_fifo.g_row[*].row_data", "u_grant_fifo.row_base"]
reason = "FIFO storage read only behind the synchronized write pointer, and the grant FIFO's row base set only during a flush"

# resets, asserted asynchronously and released through qlm_reset_sync
[[crossing]]
scheme = "reset"
from = ["mrst_n"]
to = ["u_mclk_reset.first_stage", "u_mclk_reset.second_stage", "u_mclk_reset_lclk.first_stage", "u_mclk_reset_lclk.second_stage"]
modes = ["func"]
reason = "mrst_n releases through the reset synchronizers on mclk and lclk"

[[crossing]]
scheme = "reset"
from = ["lrst_n"]
to = ["u_lclk_reset.first_stage", "u_lclk_reset.second_stage"]
modes = ["func"]
reason = "lrst_n releases through the reset synchronizer on lclk"

[[crossing]]
scheme = "reset"
from = ["xrst_n"]
to = ["u_xclk_reset.first_stage", "u_xclk_reset.second_stage"]
modes = ["func"]
reason = "xrst_n releases through the reset synchronizer on xclk"

# In test mode the bypass mux drives each reset tree from its port, which the tester holds while shifting.
[[crossing]]
scheme = "other"
from = ["mrst_n", "lrst_n", "xrst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers; recovery and removal are timed against tclk"

# Feed points where the chip's met5 straps (180 um pitch, VSS halfway between two VDD straps) cross the
# block's met4 straps. Generated by scripts/power_sources.tcl from the placed database of the fixed outline (run R23).
# The die and the macros are fixed by the settings, so the list holds while they stay.
[power]
sources.VDD = [["met4", 46.260, 50.440], ["met4", 101.460, 50.440], ["met4", 156.660, 50.440], ["met4", 211.860, 50.440], ["met4", 267.060, 50.440], ["met4", 322.260, 50.440], ["met4", 377.460, 50.440], ["met4", 432.660, 50.440], ["met4", 487.860, 50.440], ["met4", 543.060, 50.440], ["met4", 598.260, 50.440], ["met4", 653.460, 50.440], ["met4", 708.660, 50.440], ["met4", 763.860, 50.440], ["met4", 819.060, 50.440], ["met4", 874.260, 50.440], ["met4", 929.460, 50.440], ["met4", 984.660, 50.440], ["met4", 1039.860, 50.440], ["met4", 1095.060, 50.440], ["met4", 1150.260, 50.440], ["met4", 1205.460, 50.440], ["met4", 1260.660, 50.440], ["met4", 1315.860, 50.440], ["met4", 1371.060, 50.440], ["met4", 1426.260, 50.440], ["met4", 1481.460, 50.440], ["met4", 1536.660, 50.440], ["met4", 1591.860, 50.440], ["met4", 1647.060, 50.440], ["met4", 1702.260, 50.440], ["met4", 1757.460, 50.440], ["met4", 1812.660, 50.440], ["met4", 1867.860, 50.440], ["met4", 1923.060, 50.440], ["met4", 1978.260, 50.440], ["met4", 2033.460, 50.440], ["met4", 2088.660, 50.440], ["met4", 2143.860, 50.440], ["met4", 2199.060, 50.440], ["met4", 2254.260, 50.440], ["met4", 2309.460, 50.440], ["met4", 2364.660, 50.440], ["met4", 46.260, 230.440], ["met4", 598.260, 230.440], ["met4", 1095.060, 230.440], ["met4", 1150.260, 230.440], ["met4", 1205.460, 230.440], ["met4", 1260.660, 230.440], ["met4", 1315.860, 230.440], ["met4", 1371.060, 230.440], ["met4", 1426.260, 230.440], ["met4", 1481.460, 230.440], ["met4", 1536.660, 230.440], ["met4", 1591.860, 230.440], ["met4", 2309.460, 230.440], ["met4", 2364.660, 230.440], ["met4", 46.260, 410.440], ["met4", 598.260, 410.440], ["met4", 1095.060, 410.440], ["met4", 1150.260, 410.440], ["met4", 1205.460, 410.440], ["met4", 1260.660, 410.440], ["met4", 1315.860, 410.440], ["met4", 1371.060, 410.440], ["met4", 1426.260, 410.440], ["met4", 1481.460, 410.440], ["met4", 1536.660, 410.440], ["met4", 1591.860, 410.440], ["met4", 2309.460, 410.440], ["met4", 2364.660, 410.440], ["met4", 46.260, 590.440], ["met4", 101.460, 590.440], ["met4", 156.660, 590.440], ["met4", 211.860, 590.440], ["met4", 267.060, 590.440], ["met4", 322.260, 590.440], ["met4", 377.460, 590.440], ["met4", 432.660, 590.440], ["met4", 487.860, 590.440], ["met4", 543.060, 590.440], ["met4", 598.260, 590.440], ["met4", 653.460, 590.440], ["met4", 708.660, 590.440], ["met4", 763.860, 590.440], ["met4", 819.060, 590.440], ["met4", 874.260, 590.440], ["met4", 929.460, 590.440], ["met4", 984.660, 590.440], ["met4", 1039.860, 590.440], ["met4", 1095.060, 590.440], ["met4", 1150.260, 590.440], ["met4", 1205.460, 590.440], ["met4", 1260.660, 590.440], ["met4", 1315.860, 590.440], ["met4", 1371.060, 590.440], ["met4", 1426.260, 590.440], ["met4", 1481.460, 590.440], ["met4", 1536.660, 590.440], ["met4", 1591.860, 590.440], ["met4", 2309.460, 590.440], ["met4", 2364.660, 590.440], ["met4", 46.260, 770.440], ["met4", 101.460, 770.440], ["met4", 156.660, 770.440], ["met4", 211.860, 770.440], ["met4", 267.060, 770.440], ["met4", 322.260, 770.440], ["met4", 377.460, 770.440], ["met4", 432.660, 770.440], ["met4", 487.860, 770.440], ["met4", 543.060, 770.440], ["met4", 598.260, 770.440], ["met4", 653.460, 770.440], ["met4", 708.660, 770.440], ["met4", 763.860, 770.440], ["met4", 819.060, 770.440], ["met4", 874.260, 770.440], ["met4", 929.460, 770.440], ["met4", 984.660, 770.440], ["met4", 1039.860, 770.440], ["met4", 1095.060, 770.440], ["met4", 1150.260, 770.440], ["met4", 1205.460, 770.440], ["met4", 1260.660, 770.440], ["met4", 1315.860, 770.440], ["met4", 1371.060, 770.440], ["met4", 1426.260, 770.440], ["met4", 1481.460, 770.440], ["met4", 1536.660, 770.440], ["met4", 1591.860, 770.440], ["met4", 1647.060, 770.440], ["met4", 1702.260, 770.440], ["met4", 1757.460, 770.440], ["met4", 1812.660, 770.440], ["met4", 1867.860, 770.440], ["met4", 1923.060, 770.440], ["met4", 1978.260, 770.440], ["met4", 2033.460, 770.440], ["met4", 2088.660, 770.440], ["met4", 2143.860, 770.440], ["met4", 2199.060, 770.440], ["met4", 2254.260, 770.440], ["met4", 2309.460, 770.440], ["met4", 2364.660, 770.440], ["met4", 46.260, 950.440], ["met4", 101.460, 950.440], ["met4", 156.660, 950.440], ["met4", 211.860, 950.440], ["met4", 267.060, 950.440], ["met4", 322.260, 950.440], ["met4", 377.460, 950.440], ["met4", 432.660, 950.440], ["met4", 487.860, 950.440], ["met4", 543.060, 950.440], ["met4", 598.260, 950.440], ["met4", 653.460, 950.440], ["met4", 708.660, 950.440], ["met4", 763.860, 950.440], ["met4", 819.060, 950.440], ["met4", 874.260, 950.440], ["met4", 929.460, 950.440], ["met4", 984.660, 950.440], ["met4", 1039.860, 950.440], ["met4", 1095.060, 950.440], ["met4", 1150.260, 950.440], ["met4", 1205.460, 950.440], ["met4", 1260.660, 950.440], ["met4", 1315.860, 950.440], ["met4", 1371.060, 950.440], ["met4", 1426.260, 950.440], ["met4", 1481.460, 950.440], ["met4", 1536.660, 950.440], ["met4", 1591.860, 950.440], ["met4", 1647.060, 950.440], ["met4", 1702.260, 950.440], ["met4", 1757.460, 950.440], ["met4", 1812.660, 950.440], ["met4", 1867.860, 950.440], ["met4", 1923.060, 950.440], ["met4", 1978.260, 950.440], ["met4", 2033.460, 950.440], ["met4", 2088.660, 950.440], ["met4", 2143.860, 950.440], ["met4", 2199.060, 950.440], ["met4", 2254.260, 950.440], ["met4", 2309.460, 950.440], ["met4", 2364.660, 950.440], ["met4", 46.260, 1130.440], ["met4", 101.460, 1130.440], ["met4", 156.660, 1130.440], ["met4", 211.860, 1130.440], ["met4", 267.060, 1130.440], ["met4", 322.260, 1130.440], ["met4", 377.460, 1130.440], ["met4", 432.660, 1130.440], ["met4", 487.860, 1130.440], ["met4", 543.060, 1130.440], ["met4", 598.260, 1130.440], ["met4", 653.460, 1130.440], ["met4", 708.660, 1130.440], ["met4", 763.860, 1130.440], ["met4", 819.060, 1130.440], ["met4", 874.260, 1130.440], ["met4", 929.460, 1130.440], ["met4", 984.660, 1130.440], ["met4", 1039.860, 1130.440], ["met4", 1095.060, 1130.440], ["met4", 1150.260, 1130.440], ["met4", 1205.460, 1130.440], ["met4", 1260.660, 1130.440], ["met4", 1315.860, 1130.440], ["met4", 1371.060, 1130.440], ["met4", 1426.260, 1130.440], ["met4", 1481.460, 1130.440], ["met4", 1536.660, 1130.440], ["met4", 1591.860, 1130.440], ["met4", 1647.060, 1130.440], ["met4", 1702.260, 1130.440], ["met4", 1757.460, 1130.440], ["met4", 1812.660, 1130.440], ["met4", 1867.860, 1130.440], ["met4", 1923.060, 1130.440], ["met4", 1978.260, 1130.440], ["met4", 2033.460, 1130.440], ["met4", 2088.660, 1130.440], ["met4", 2143.860, 1130.440], ["met4", 2199.060, 1130.440], ["met4", 2254.260, 1130.440], ["met4", 2309.460, 1130.440], ["met4", 2364.660, 1130.440], ["met4", 46.260, 1310.440], ["met4", 101.460, 1310.440], ["met4", 156.660, 1310.440], ["met4", 211.860, 1310.440], ["met4", 267.060, 1310.440], ["met4", 322.260, 1310.440], ["met4", 377.460, 1310.440], ["met4", 432.660, 1310.440], ["met4", 487.860, 1310.440], ["met4", 543.060, 1310.440], ["met4", 598.260, 1310.440], ["met4", 653.460, 1310.440], ["met4", 708.660, 1310.440], ["met4", 763.860, 1310.440], ["met4", 819.060, 1310.440], ["met4", 874.260, 1310.440], ["met4", 929.460, 1310.440], ["met4", 984.660, 1310.440], ["met4", 1039.860, 1310.440], ["met4", 1095.060, 1310.440], ["met4", 1150.260, 1310.440], ["met4", 1205.460, 1310.440], ["met4", 1260.660, 1310.440], ["met4", 1315.860, 1310.440], ["met4", 1371.060, 1310.440], ["met4", 1426.260, 1310.440], ["met4", 1481.460, 1310.440], ["met4", 1536.660, 1310.440], ["met4", 1591.860, 1310.440], ["met4", 1647.060, 1310.440], ["met4", 1702.260, 1310.440], ["met4", 1757.460, 1310.440], ["met4", 1812.660, 1310.440], ["met4", 1867.860, 1310.440], ["met4", 1923.060, 1310.440], ["met4", 1978.260, 1310.440], ["met4", 2033.460, 1310.440], ["met4", 2088.660, 1310.440], ["met4", 2143.860, 1310.440], ["met4", 2199.060, 1310.440], ["met4", 2254.260, 1310.440], ["met4", 2309.460, 1310.440], ["met4", 2364.660, 1310.440], ["met4", 46.260, 1490.440], ["met4", 101.460, 1490.440], ["met4", 156.660, 1490.440], ["met4", 211.860, 1490.440], ["met4", 267.060, 1490.440], ["met4", 322.260, 1490.440], ["met4", 377.460, 1490.440], ["met4", 432.660, 1490.440], ["met4", 487.860, 1490.440], ["met4", 543.060, 1490.440], ["met4", 598.260, 1490.440], ["met4", 653.460, 1490.440], ["met4", 708.660, 1490.440], ["met4", 763.860, 1490.440], ["met4", 819.060, 1490.440], ["met4", 874.260, 1490.440], ["met4", 929.460, 1490.440], ["met4", 984.660, 1490.440], ["met4", 1039.860, 1490.440], ["met4", 1095.060, 1490.440], ["met4", 1150.260, 1490.440], ["met4", 1205.460, 1490.440], ["met4", 1260.660, 1490.440], ["met4", 1315.860, 1490.440], ["met4", 1371.060, 1490.440], ["met4", 1426.260, 1490.440], ["met4", 1481.460, 1490.440], ["met4", 1536.660, 1490.440], ["met4", 1591.860, 1490.440], ["met4", 1647.060, 1490.440], ["met4", 1702.260, 1490.440], ["met4", 1757.460, 1490.440], ["met4", 1812.660, 1490.440], ["met4", 1867.860, 1490.440], ["met4", 1923.060, 1490.440], ["met4", 1978.260, 1490.440], ["met4", 2033.460, 1490.440], ["met4", 2088.660, 1490.440], ["met4", 2143.860, 1490.440], ["met4", 2199.060, 1490.440], ["met4", 2254.260, 1490.440], ["met4", 2309.460, 1490.440], ["met4", 2364.660, 1490.440], ["met4", 46.260, 1670.440], ["met4", 543.060, 1670.440], ["met4", 598.260, 1670.440], ["met4", 653.460, 1670.440], ["met4", 1150.260, 1670.440], ["met4", 1205.460, 1670.440], ["met4", 1260.660, 1670.440], ["met4", 1702.260, 1670.440], ["met4", 1757.460, 1670.440], ["met4", 1812.660, 1670.440], ["met4", 1867.860, 1670.440], ["met4", 2309.460, 1670.440], ["met4", 2364.660, 1670.440], ["met4", 46.260, 1850.440], ["met4", 543.060, 1850.440], ["met4", 598.260, 1850.440], ["met4", 653.460, 1850.440], ["met4", 1150.260, 1850.440], ["met4", 1205.460, 1850.440], ["met4", 1260.660, 1850.440], ["met4", 1702.260, 1850.440], ["met4", 1757.460, 1850.440], ["met4", 1812.660, 1850.440], ["met4", 1867.860, 1850.440], ["met4", 2309.460, 1850.440], ["met4", 2364.660, 1850.440], ["met4", 46.260, 2030.440], ["met4", 543.060, 2030.440], ["met4", 598.260, 2030.440], ["met4", 653.460, 2030.440], ["met4", 1150.260, 2030.440], ["met4", 1205.460, 2030.440], ["met4", 1260.660, 2030.440], ["met4", 1702.260, 2030.440], ["met4", 1757.460, 2030.440], ["met4", 1812.660, 2030.440], ["met4", 1867.860, 2030.440], ["met4", 2309.460, 2030.440], ["met4", 2364.660, 2030.440], ["met4", 46.260, 2210.440], ["met4", 543.060, 2210.440], ["met4", 598.260, 2210.440], ["met4", 653.460, 2210.440], ["met4", 1150.260, 2210.440], ["met4", 1205.460, 2210.440], ["met4", 1260.660, 2210.440], ["met4", 1702.260, 2210.440], ["met4", 1757.460, 2210.440], ["met4", 1812.660, 2210.440], ["met4", 1867.860, 2210.440], ["met4", 2309.460, 2210.440], ["met4", 2364.660, 2210.440]]
sources.VSS = [["met4", 18.660, 140.440], ["met4", 73.860, 140.440], ["met4", 129.060, 140.440], ["met4", 184.260, 140.440], ["met4", 239.460, 140.440], ["met4", 294.660, 140.440], ["met4", 349.860, 140.440], ["met4", 405.060, 140.440], ["met4", 460.260, 140.440], ["met4", 515.460, 140.440], ["met4", 570.660, 140.440], ["met4", 625.860, 140.440], ["met4", 681.060, 140.440], ["met4", 736.260, 140.440], ["met4", 791.460, 140.440], ["met4", 846.660, 140.440], ["met4", 901.860, 140.440], ["met4", 957.060, 140.440], ["met4", 1012.260, 140.440], ["met4", 1067.460, 140.440], ["met4", 1122.660, 140.440], ["met4", 1177.860, 140.440], ["met4", 1233.060, 140.440], ["met4", 1288.260, 140.440], ["met4", 1343.460, 140.440], ["met4", 1398.660, 140.440], ["met4", 1453.860, 140.440], ["met4", 1509.060, 140.440], ["met4", 1564.260, 140.440], ["met4", 1619.460, 140.440], ["met4", 1674.660, 140.440], ["met4", 1729.860, 140.440], ["met4", 1785.060, 140.440], ["met4", 1840.260, 140.440], ["met4", 1895.460, 140.440], ["met4", 1950.660, 140.440], ["met4", 2005.860, 140.440], ["met4", 2061.060, 140.440], ["met4", 2116.260, 140.440], ["met4", 2171.460, 140.440], ["met4", 2226.660, 140.440], ["met4", 2281.860, 140.440], ["met4", 2337.060, 140.440], ["met4", 18.660, 320.440], ["met4", 570.660, 320.440], ["met4", 1122.660, 320.440], ["met4", 1177.860, 320.440], ["met4", 1233.060, 320.440], ["met4", 1288.260, 320.440], ["met4", 1343.460, 320.440], ["met4", 1398.660, 320.440], ["met4", 1453.860, 320.440], ["met4", 1509.060, 320.440], ["met4", 1564.260, 320.440], ["met4", 1619.460, 320.440], ["met4", 2337.060, 320.440], ["met4", 18.660, 500.440], ["met4", 570.660, 500.440], ["met4", 1122.660, 500.440], ["met4", 1177.860, 500.440], ["met4", 1233.060, 500.440], ["met4", 1288.260, 500.440], ["met4", 1343.460, 500.440], ["met4", 1398.660, 500.440], ["met4", 1453.860, 500.440], ["met4", 1509.060, 500.440], ["met4", 1564.260, 500.440], ["met4", 1619.460, 500.440], ["met4", 2337.060, 500.440], ["met4", 18.660, 680.440], ["met4", 73.860, 680.440], ["met4", 129.060, 680.440], ["met4", 184.260, 680.440], ["met4", 239.460, 680.440], ["met4", 294.660, 680.440], ["met4", 349.860, 680.440], ["met4", 405.060, 680.440], ["met4", 460.260, 680.440], ["met4", 515.460, 680.440], ["met4", 570.660, 680.440], ["met4", 625.860, 680.440], ["met4", 681.060, 680.440], ["met4", 736.260, 680.440], ["met4", 791.460, 680.440], ["met4", 846.660, 680.440], ["met4", 901.860, 680.440], ["met4", 957.060, 680.440], ["met4", 1012.260, 680.440], ["met4", 1067.460, 680.440], ["met4", 1122.660, 680.440], ["met4", 1177.860, 680.440], ["met4", 1233.060, 680.440], ["met4", 1288.260, 680.440], ["met4", 1343.460, 680.440], ["met4", 1398.660, 680.440], ["met4", 1453.860, 680.440], ["met4", 1509.060, 680.440], ["met4", 1564.260, 680.440], ["met4", 1619.460, 680.440], ["met4", 1674.660, 680.440], ["met4", 1729.860, 680.440], ["met4", 1785.060, 680.440], ["met4", 1840.260, 680.440], ["met4", 1895.460, 680.440], ["met4", 1950.660, 680.440], ["met4", 2005.860, 680.440], ["met4", 2061.060, 680.440], ["met4", 2116.260, 680.440], ["met4", 2171.460, 680.440], ["met4", 2226.660, 680.440], ["met4", 2281.860, 680.440], ["met4", 2337.060, 680.440], ["met4", 18.660, 860.440], ["met4", 73.860, 860.440], ["met4", 129.060, 860.440], ["met4", 184.260, 860.440], ["met4", 239.460, 860.440], ["met4", 294.660, 860.440], ["met4", 349.860, 860.440], ["met4", 405.060, 860.440], ["met4", 460.260, 860.440], ["met4", 515.460, 860.440], ["met4", 570.660, 860.440], ["met4", 625.860, 860.440], ["met4", 681.060, 860.440], ["met4", 736.260, 860.440], ["met4", 791.460, 860.440], ["met4", 846.660, 860.440], ["met4", 901.860, 860.440], ["met4", 957.060, 860.440], ["met4", 1012.260, 860.440], ["met4", 1067.460, 860.440], ["met4", 1122.660, 860.440], ["met4", 1177.860, 860.440], ["met4", 1233.060, 860.440], ["met4", 1288.260, 860.440], ["met4", 1343.460, 860.440], ["met4", 1398.660, 860.440], ["met4", 1453.860, 860.440], ["met4", 1509.060, 860.440], ["met4", 1564.260, 860.440], ["met4", 1619.460, 860.440], ["met4", 1674.660, 860.440], ["met4", 1729.860, 860.440], ["met4", 1785.060, 860.440], ["met4", 1840.260, 860.440], ["met4", 1895.460, 860.440], ["met4", 1950.660, 860.440], ["met4", 2005.860, 860.440], ["met4", 2061.060, 860.440], ["met4", 2116.260, 860.440], ["met4", 2171.460, 860.440], ["met4", 2226.660, 860.440], ["met4", 2281.860, 860.440], ["met4", 2337.060, 860.440], ["met4", 18.660, 1040.440], ["met4", 73.860, 1040.440], ["met4", 129.060, 1040.440], ["met4", 184.260, 1040.440], ["met4", 239.460, 1040.440], ["met4", 294.660, 1040.440], ["met4", 349.860, 1040.440], ["met4", 405.060, 1040.440], ["met4", 460.260, 1040.440], ["met4", 515.460, 1040.440], ["met4", 570.660, 1040.440], ["met4", 625.860, 1040.440], ["met4", 681.060, 1040.440], ["met4", 736.260, 1040.440], ["met4", 791.460, 1040.440], ["met4", 846.660, 1040.440], ["met4", 901.860, 1040.440], ["met4", 957.060, 1040.440], ["met4", 1012.260, 1040.440], ["met4", 1067.460, 1040.440], ["met4", 1122.660, 1040.440], ["met4", 1177.860, 1040.440], ["met4", 1233.060, 1040.440], ["met4", 1288.260, 1040.440], ["met4", 1343.460, 1040.440], ["met4", 1398.660, 1040.440], ["met4", 1453.860, 1040.440], ["met4", 1509.060, 1040.440], ["met4", 1564.260, 1040.440], ["met4", 1619.460, 1040.440], ["met4", 1674.660, 1040.440], ["met4", 1729.860, 1040.440], ["met4", 1785.060, 1040.440], ["met4", 1840.260, 1040.440], ["met4", 1895.460, 1040.440], ["met4", 1950.660, 1040.440], ["met4", 2005.860, 1040.440], ["met4", 2061.060, 1040.440], ["met4", 2116.260, 1040.440], ["met4", 2171.460, 1040.440], ["met4", 2226.660, 1040.440], ["met4", 2281.860, 1040.440], ["met4", 2337.060, 1040.440], ["met4", 18.660, 1220.440], ["met4", 73.860, 1220.440], ["met4", 129.060, 1220.440], ["met4", 184.260, 1220.440], ["met4", 239.460, 1220.440], ["met4", 294.660, 1220.440], ["met4", 349.860, 1220.440], ["met4", 405.060, 1220.440], ["met4", 460.260, 1220.440], ["met4", 515.460, 1220.440], ["met4", 570.660, 1220.440], ["met4", 625.860, 1220.440], ["met4", 681.060, 1220.440], ["met4", 736.260, 1220.440], ["met4", 791.460, 1220.440], ["met4", 846.660, 1220.440], ["met4", 901.860, 1220.440], ["met4", 957.060, 1220.440], ["met4", 1012.260, 1220.440], ["met4", 1067.460, 1220.440], ["met4", 1122.660, 1220.440], ["met4", 1177.860, 1220.440], ["met4", 1233.060, 1220.440], ["met4", 1288.260, 1220.440], ["met4", 1343.460, 1220.440], ["met4", 1398.660, 1220.440], ["met4", 1453.860, 1220.440], ["met4", 1509.060, 1220.440], ["met4", 1564.260, 1220.440], ["met4", 1619.460, 1220.440], ["met4", 1674.660, 1220.440], ["met4", 1729.860, 1220.440], ["met4", 1785.060, 1220.440], ["met4", 1840.260, 1220.440], ["met4", 1895.460, 1220.440], ["met4", 1950.660, 1220.440], ["met4", 2005.860, 1220.440], ["met4", 2061.060, 1220.440], ["met4", 2116.260, 1220.440], ["met4", 2171.460, 1220.440], ["met4", 2226.660, 1220.440], ["met4", 2281.860, 1220.440], ["met4", 2337.060, 1220.440], ["met4", 18.660, 1400.440], ["met4", 73.860, 1400.440], ["met4", 129.060, 1400.440], ["met4", 184.260, 1400.440], ["met4", 239.460, 1400.440], ["met4", 294.660, 1400.440], ["met4", 349.860, 1400.440], ["met4", 405.060, 1400.440], ["met4", 460.260, 1400.440], ["met4", 515.460, 1400.440], ["met4", 570.660, 1400.440], ["met4", 625.860, 1400.440], ["met4", 681.060, 1400.440], ["met4", 736.260, 1400.440], ["met4", 791.460, 1400.440], ["met4", 846.660, 1400.440], ["met4", 901.860, 1400.440], ["met4", 957.060, 1400.440], ["met4", 1012.260, 1400.440], ["met4", 1067.460, 1400.440], ["met4", 1122.660, 1400.440], ["met4", 1177.860, 1400.440], ["met4", 1233.060, 1400.440], ["met4", 1288.260, 1400.440], ["met4", 1343.460, 1400.440], ["met4", 1398.660, 1400.440], ["met4", 1453.860, 1400.440], ["met4", 1509.060, 1400.440], ["met4", 1564.260, 1400.440], ["met4", 1619.460, 1400.440], ["met4", 1674.660, 1400.440], ["met4", 1729.860, 1400.440], ["met4", 1785.060, 1400.440], ["met4", 1840.260, 1400.440], ["met4", 1895.460, 1400.440], ["met4", 1950.660, 1400.440], ["met4", 2005.860, 1400.440], ["met4", 2061.060, 1400.440], ["met4", 2116.260, 1400.440], ["met4", 2171.460, 1400.440], ["met4", 2226.660, 1400.440], ["met4", 2281.860, 1400.440], ["met4", 2337.060, 1400.440], ["met4", 18.660, 1580.440], ["met4", 515.460, 1580.440], ["met4", 570.660, 1580.440], ["met4", 625.860, 1580.440], ["met4", 1122.660, 1580.440], ["met4", 1177.860, 1580.440], ["met4", 1233.060, 1580.440], ["met4", 1729.860, 1580.440], ["met4", 1785.060, 1580.440], ["met4", 1840.260, 1580.440], ["met4", 2337.060, 1580.440], ["met4", 18.660, 1760.440], ["met4", 515.460, 1760.440], ["met4", 570.660, 1760.440], ["met4", 625.860, 1760.440], ["met4", 1122.660, 1760.440], ["met4", 1177.860, 1760.440], ["met4", 1233.060, 1760.440], ["met4", 1729.860, 1760.440], ["met4", 1785.060, 1760.440], ["met4", 1840.260, 1760.440], ["met4", 2337.060, 1760.440], ["met4", 18.660, 1940.440], ["met4", 515.460, 1940.440], ["met4", 570.660, 1940.440], ["met4", 625.860, 1940.440], ["met4", 1122.660, 1940.440], ["met4", 1177.860, 1940.440], ["met4", 1233.060, 1940.440], ["met4", 1729.860, 1940.440], ["met4", 1785.060, 1940.440], ["met4", 1840.260, 1940.440], ["met4", 2337.060, 1940.440], ["met4", 18.660, 2120.440], ["met4", 515.460, 2120.440], ["met4", 570.660, 2120.440], ["met4", 625.860, 2120.440], ["met4", 1122.660, 2120.440], ["met4", 1177.860, 2120.440], ["met4", 1233.060, 2120.440], ["met4", 1729.860, 2120.440], ["met4", 1785.060, 2120.440], ["met4", 1840.260, 2120.440], ["met4", 2337.060, 2120.440], ["met4", 18.660, 2300.440], ["met4", 73.860, 2300.440], ["met4", 129.060, 2300.440], ["met4", 184.260, 2300.440], ["met4", 239.460, 2300.440], ["met4", 294.660, 2300.440], ["met4", 349.860, 2300.440], ["met4", 405.060, 2300.440], ["met4", 460.260, 2300.440], ["met4", 515.460, 2300.440], ["met4", 570.660, 2300.440], ["met4", 625.860, 2300.440], ["met4", 681.060, 2300.440], ["met4", 736.260, 2300.440], ["met4", 791.460, 2300.440], ["met4", 846.660, 2300.440], ["met4", 901.860, 2300.440], ["met4", 957.060, 2300.440], ["met4", 1012.260, 2300.440], ["met4", 1067.460, 2300.440], ["met4", 1122.660, 2300.440], ["met4", 1177.860, 2300.440], ["met4", 1233.060, 2300.440], ["met4", 1288.260, 2300.440], ["met4", 1343.460, 2300.440], ["met4", 1398.660, 2300.440], ["met4", 1453.860, 2300.440], ["met4", 1509.060, 2300.440], ["met4", 1564.260, 2300.440], ["met4", 1619.460, 2300.440], ["met4", 1674.660, 2300.440], ["met4", 1729.860, 2300.440], ["met4", 1785.060, 2300.440], ["met4", 1840.260, 2300.440], ["met4", 1895.460, 2300.440], ["met4", 1950.660, 2300.440], ["met4", 2005.860, 2300.440], ["met4", 2061.060, 2300.440], ["met4", 2116.260, 2300.440], ["met4", 2171.460, 2300.440], ["met4", 2226.660, 2300.440], ["met4", 2281.860, 2300.440], ["met4", 2337.060, 2300.440]]
