include = "signoff/soest_tex.limits.toml"
design = "designs/soest_tex.json"

[files]
synth = "build/soest_tex/synth.v"
def = "build/soest_tex/final.def"
gds = "build/soest_tex/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
# the kit's views: the place-and-route platform's copy states its output capacitance limit in farads
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
# the kit's views: the place-and-route platform's copy states its output capacitance limit in farads
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
# the kit's views: the place-and-route platform's copy states its output capacitance limit in farads
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "sector"
lef = "build/sector/views/sector.lef"
gds = "build/sector/final.gds"
lib = { slow = "build/sector/views/sector_slow.lib", typical = "build/sector/views/sector_typ.lib", fast = "build/sector/views/sector_fast.lib" }
report = "build/signoff/sector/report.json"

[[mode]]
name = "func"
sdc = ["flow/sdc/soest_tex.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/soest_tex.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/sdc/soest_tex.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# the bench's bist_fault run, with a read data bit of one SRAM at a time forced by binds into the macros; the
# bench itself may not reach inside the design, and gate simulation does not run this bench
[[extra_bench]]
top = "soest_tex_fault_tb"
files = ["model/sector_model_pkg.sv", "model/tex_model_pkg.sv", "tb/tex_stim_pkg.sv", "tb/stuck_bit_pkg.sv",
         "tb/soest_tex_tb.sv", "tb/stuck_bit.sv", "tb/soest_tex_fault_tb.sv"]
plusargs = ["+test=bist_fault"]

[power]
workload = "test=workload"
# the ring's feed taps on TopMetal2, as flow/soest_tex/settings.tcl records them: three on the north side, three in the
# channels on the south side
sources.VDD = [["TopMetal2", 598.61, 2186.16], ["TopMetal2", 1716.14, 2186.16], ["TopMetal2", 2833.67, 2186.16],
               ["TopMetal2", 1089.12, 17.58], ["TopMetal2", 2153.28, 17.58], ["TopMetal2", 3217.44, 17.58]]
sources.VSS = [["TopMetal2", 598.61, 2171.16], ["TopMetal2", 1716.14, 2171.16], ["TopMetal2", 2833.67, 2171.16],
               ["TopMetal2", 1089.12, 32.58], ["TopMetal2", 2153.28, 32.58], ["TopMetal2", 3217.44, 32.58]]

# crossings between clk, trk_clk and jtag_tck, and the asynchronous resets
[[crossing]]
scheme = "synchroniser"
from = ["u_track_rx.u_fifo.write_gray", "u_track_rx.u_fifo.read_gray", "u_track_rx.u_fifo.write_reset", "u_track_rx.u_fifo.write_ack", "u_track_rx.u_fifo.read_request", "u_track_rx.u_fifo.read_running", "u_top_mbist.traffic_hold"]
reason = "track FIFO: Gray-coded pointers, the reset flush request and acknowledge, and the BIST hold of the track port, each through two or three stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_jtag_tap.request", "u_jtag_tap.snapshot_request", "u_jtag_tap.snapshot_ack", "u_jtag_tap.renewal", "u_jtag_tap.u_renewal_sync.stage[1]"]
reason = "TAP: the BIST request level, the snapshot request and acknowledge toggles, and the snapshot renewal by rst_n with its return, each through two stages"

[[crossing]]
scheme = "qualified"
from = ["u_track_rx.u_fifo.g_entry[*].value"]
to = ["u_track_rx.u_fifo.out_data"]
reason = "FIFO words are written a write-pointer step before the Gray pointer that makes them visible, and read only below the synchronized pointer"

[[crossing]]
scheme = "qualified"
from = ["u_jtag_tap.mbist_snapshot", "u_jtag_tap.status_snapshot"]
to = ["u_jtag_tap.dr_shift"]
reason = "snapshots load only between the TAP's request toggle and the clk side's acknowledge, which rst_n does not reset, and Capture-DR takes them only once the synchronized acknowledge matches the request and no renewal by rst_n is pending"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["g_sector_reset[*].u_sector_reset.stage", "u_core_reset.stage"]
modes = ["func", "bist"]
reason = "core reset, asserted asynchronously and released through two stages"

[[crossing]]
scheme = "reset"
from = ["trk_rst_n"]
to = ["u_track_reset.stage"]
modes = ["func", "bist"]
reason = "track-port reset, asserted asynchronously and released through two stages"

[[crossing]]
scheme = "reset"
from = ["rst_n", "trk_rst_n"]
to = ["u_packet_reset.stage"]
modes = ["func", "bist"]
reason = "packet framing reset, asserted asynchronously when rst_n and trk_rst_n are both low and released through two stages on clk"

[[crossing]]
scheme = "reset"
from = ["jtag_trst_n"]
to = ["u_jtag_tap.u_tck_reset.stage"]
reason = "TAP reset, asserted asynchronously and released through two stages on jtag_tck"

# the kit's extra rules run single-threaded for over an hour on a die this size; a release leaves them out above 10,000 cells as well
[decks]
extra_rules = false
