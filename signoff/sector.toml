include = "signoff/sector.limits.toml"
design = "designs/sector.json"

[files]
synth = "build/sector/synth.v"
def = "build/sector/final.def"
gds = "build/sector/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
# the kit's views: the place-and-route platform's copy states its output capacitance limit in farads
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
# the kit's views: the place-and-route platform's copy states its output capacitance limit in farads
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[mode]]
name = "func"
sdc = ["flow/sdc/sector.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/sector.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/sdc/sector.sdc"]

# port budgets: the top's 2.9 ns on the strip links plus 0.4 ns of top-level wire to the south edge,
# and 4.4 ns of the 7.132 ns between registers on either side for every other port
[[timing.port]]
name = ["strip_u_valid", "strip_u_data*", "strip_v_valid", "strip_v_data*", "strip_u_ready", "strip_v_ready"]
modes = ["func", "bist"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "scan*"
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = "*"
modes = ["func", "bist"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]

[[timing.port]]
name = "clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20.0

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the partition has no reset synchronizer or test mux of its own; scan_mode serves the top level's reset bypass and stays a partition port so that every level has the same test ports"

[[allow]]
what = "unread_input"
names = ["strip_v_data[26]", "strip_v_data[27]"]
reason = "bits 27 and 26 carry nothing in any strip word; only configuration data uses them, and the v link forwards no configuration"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# the bench's bist_fault run, with a read data bit of one SRAM at a time forced by binds into the macros; the
# bench itself may not reach inside the design, and gate simulation does not run this bench
[[extra_bench]]
top = "sector_fault_tb"
files = ["model/sector_model_pkg.sv", "tb/stuck_bit_pkg.sv", "tb/sector_tb.sv", "tb/stuck_bit.sv",
         "tb/sector_fault_tb.sv"]
plusargs = ["+test=bist_fault"]

[power]
workload = "test=workload"
