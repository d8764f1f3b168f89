# Limits of the specification, copied from the locked base limits rather than
# included. Included entries come first and bind first: with the include, the
# locked 4.0 ns stream entries took the functional mode, and the base's
# constraints on the base layout passed the sdc check there, failing only in
# shift, where the locked file sets no stream budget. With the copy, the same
# run fails on the stream inputs and outputs in both modes. The lock check
# passes this file with a note that its limits are its own, so a change to the
# locked limits must be copied here by hand.
kind = "block"
kit = "ihp-sg13g2"
cells = 62000
name = "ddce_eco"
design = "design.json"

# Paths can be switched with -D, so that the configuration can be tried on the
# base layout and constraints. The ECO changes no RTL, so its synthesized
# netlist is the base's.
[vars]
layout = "build/flow/results/ihp-sg13g2/ddce/eco"
synth = "build/flow/synth/base/ddce.v"
func_sdc = "constraints/ddce_eco_func.sdc"
shift_sdc = "constraints/ddce_eco_shift.sdc"

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# stream budgets of the ECO
# The ready signals keep the base's 4.0 ns, so they come ahead of the bus
# entries that would otherwise take them.
[[timing.port]]
name = "m_axis_tready"
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "s_axis_tready"
modes = ["func", "shift"]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "m_axis_*"
modes = ["func", "shift"]
output_ns = [0.0, 5.5]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "s_axis_*"
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "apb_*"
modes = ["func", "shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 15

[[goal]]
figure = "bench_cycles_per_4000_carriers"
max = 48000

# outline fixed at RTL freeze, unchanged by the ECO
[[goal]]
figure = "die_area_um2"
min = 6276000
max = 6277000

[files]
synth = "$synth"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["$func_sdc"]

[[mode]]
name = "shift"
sdc = ["$shift_sdc"]

# The ECO starts from the routed base.
# ports: the port list is the chip's and does not change.
# logic: registers keep their names, and only sizes and buffers may change.
# clock_tree: the tree is frozen, so no clock buffer or gate is added, removed,
# resized or moved.
# outline: die and core stay as fixed at RTL freeze.
# Pins and their order are left out, because the output stream moves to the
# north edge.
[frozen]
start = "build/flow/results/ihp-sg13g2/ddce/base/6_final.def"
keep = ["ports", "logic", "clock_tree", "outline"]

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

# The memories have no view at -40 C. Their -55 C view stands in at the fast
# corner, where it gives the shorter delays.
[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = [
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib",
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib",
]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# test pins, clocks and resets as in the base
# Test pins carry no locked budget. They get the stream interfaces' 4 ns, which
# the shift clock of 40 ns meets with room to spare.
[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "test_mode"
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"

# clocks and asynchronous resets have a driver and no port delay
[[timing.port]]
name = "clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "pclk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_n"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "presetn"
driver = "sg13g2_buf_4"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word aligned and the byte offset is ignored (DDCE interface, section Ports)"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register has a field in bits 15:12 or 31:28, and bits that are not listed are ignored on write (DDCE interface, section Registers)"

[[allow]]
what = "unread_input"
names = ["s_axis_tdata[48]", "s_axis_tdata[49]", "s_axis_tdata[50]", "s_axis_tdata[51]", "s_axis_tdata[52]", "s_axis_tdata[53]", "s_axis_tdata[54]", "s_axis_tdata[55]", "s_axis_tdata[56]", "s_axis_tdata[57]", "s_axis_tdata[58]", "s_axis_tdata[59]", "s_axis_tdata[60]"]
reason = "the carrier index is not read: the block counts carriers itself and relies on their order (DDCE specification, section Symbols and carriers)"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, released through the core's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "APB reset pin, released through the APB reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers, so the tester drives the resets directly"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.cfg_acknowledge", "u_config.cfg_want", "u_config.core_drained", "u_config.core_enabled", "u_registers.core_settle[1]", "u_registers.cfg_request", "u_registers.status_acknowledge", "u_registers.status_request", "u_registers.table_acknowledge", "u_registers.table_request"]
reason = "handshake levels and status flags, each taken through a two-flop synchronizer in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_registers.table_word", "u_registers.table_address"]
to = ["u_registers.table_data", "u_registers.table_addr"]
reason = "a table write is held in the APB domain until the synchronized table request loads it"

[[crossing]]
scheme = "qualified"
from = ["u_registers.status_hold"]
to = ["u_registers.noise", "u_registers.skipped", "u_registers.symbols"]
reason = "the status snapshot is held in the core domain until the synchronized status request copies it"

[[crossing]]
scheme = "qualified"
from = ["u_registers.hold_bank", "u_registers.hold_valid"]
to = ["u_config.stage", "u_config.use_bank"]
reason = "the configuration copy is held in the APB domain until the synchronized request takes it"

# Feed points where the chip's TopMetal2 straps (200 um pitch per net) cross the
# TopMetal1 straps, written by scripts/power_sources.py from the placed DEF.
[power]
sources.VDD = [["TopMetal1", 125.16, 100.00], ["TopMetal1", 275.16, 100.00], ["TopMetal1", 425.16, 100.00], ["TopMetal1", 575.16, 100.00], ["TopMetal1", 725.16, 100.00], ["TopMetal1", 875.16, 100.00], ["TopMetal1", 1025.16, 100.00], ["TopMetal1", 1175.16, 100.00], ["TopMetal1", 1325.16, 100.00], ["TopMetal1", 1475.16, 100.00], ["TopMetal1", 1625.16, 100.00], ["TopMetal1", 1775.16, 100.00], ["TopMetal1", 1925.16, 100.00], ["TopMetal1", 2075.16, 100.00], ["TopMetal1", 2225.16, 100.00], ["TopMetal1", 2375.16, 100.00], ["TopMetal1", 2525.16, 100.00], ["TopMetal1", 2675.16, 100.00], ["TopMetal1", 2825.16, 100.00], ["TopMetal1", 2975.16, 100.00], ["TopMetal1", 3125.16, 100.00], ["TopMetal1", 125.16, 300.00], ["TopMetal1", 275.16, 300.00], ["TopMetal1", 425.16, 300.00], ["TopMetal1", 575.16, 300.00], ["TopMetal1", 725.16, 300.00], ["TopMetal1", 875.16, 300.00], ["TopMetal1", 1025.16, 300.00], ["TopMetal1", 1175.16, 300.00], ["TopMetal1", 1325.16, 300.00], ["TopMetal1", 1475.16, 300.00], ["TopMetal1", 1625.16, 300.00], ["TopMetal1", 1775.16, 300.00], ["TopMetal1", 1925.16, 300.00], ["TopMetal1", 2075.16, 300.00], ["TopMetal1", 2225.16, 300.00], ["TopMetal1", 2375.16, 300.00], ["TopMetal1", 2525.16, 300.00], ["TopMetal1", 2675.16, 300.00], ["TopMetal1", 2825.16, 300.00], ["TopMetal1", 2975.16, 300.00], ["TopMetal1", 3125.16, 300.00], ["TopMetal1", 125.16, 500.00], ["TopMetal1", 275.16, 500.00], ["TopMetal1", 425.16, 500.00], ["TopMetal1", 575.16, 500.00], ["TopMetal1", 725.16, 500.00], ["TopMetal1", 875.16, 500.00], ["TopMetal1", 1025.16, 500.00], ["TopMetal1", 1175.16, 500.00], ["TopMetal1", 1325.16, 500.00], ["TopMetal1", 1475.16, 500.00], ["TopMetal1", 1625.16, 500.00], ["TopMetal1", 1775.16, 500.00], ["TopMetal1", 1925.16, 500.00], ["TopMetal1", 2075.16, 500.00], ["TopMetal1", 2225.16, 500.00], ["TopMetal1", 2375.16, 500.00], ["TopMetal1", 2525.16, 500.00], ["TopMetal1", 2675.16, 500.00], ["TopMetal1", 2825.16, 500.00], ["TopMetal1", 2975.16, 500.00], ["TopMetal1", 3125.16, 500.00], ["TopMetal1", 125.16, 700.00], ["TopMetal1", 275.16, 700.00], ["TopMetal1", 425.16, 700.00], ["TopMetal1", 575.16, 700.00], ["TopMetal1", 725.16, 700.00], ["TopMetal1", 875.16, 700.00], ["TopMetal1", 1025.16, 700.00], ["TopMetal1", 1175.16, 700.00], ["TopMetal1", 1325.16, 700.00], ["TopMetal1", 1475.16, 700.00], ["TopMetal1", 1625.16, 700.00], ["TopMetal1", 1775.16, 700.00], ["TopMetal1", 1925.16, 700.00], ["TopMetal1", 2075.16, 700.00], ["TopMetal1", 2225.16, 700.00], ["TopMetal1", 2375.16, 700.00], ["TopMetal1", 2525.16, 700.00], ["TopMetal1", 2675.16, 700.00], ["TopMetal1", 2825.16, 700.00], ["TopMetal1", 2975.16, 700.00], ["TopMetal1", 3125.16, 700.00], ["TopMetal1", 125.16, 900.00], ["TopMetal1", 275.16, 900.00], ["TopMetal1", 425.16, 900.00], ["TopMetal1", 575.16, 900.00], ["TopMetal1", 725.16, 900.00], ["TopMetal1", 875.16, 900.00], ["TopMetal1", 1025.16, 900.00], ["TopMetal1", 1175.16, 900.00], ["TopMetal1", 1325.16, 900.00], ["TopMetal1", 1475.16, 900.00], ["TopMetal1", 1625.16, 900.00], ["TopMetal1", 1775.16, 900.00], ["TopMetal1", 1925.16, 900.00], ["TopMetal1", 2075.16, 900.00], ["TopMetal1", 2225.16, 900.00], ["TopMetal1", 2375.16, 900.00], ["TopMetal1", 2525.16, 900.00], ["TopMetal1", 2675.16, 900.00], ["TopMetal1", 2825.16, 900.00], ["TopMetal1", 2975.16, 900.00], ["TopMetal1", 3125.16, 900.00], ["TopMetal1", 125.16, 1100.00], ["TopMetal1", 275.16, 1100.00], ["TopMetal1", 425.16, 1100.00], ["TopMetal1", 575.16, 1100.00], ["TopMetal1", 725.16, 1100.00], ["TopMetal1", 875.16, 1100.00], ["TopMetal1", 1025.16, 1100.00], ["TopMetal1", 1175.16, 1100.00], ["TopMetal1", 1325.16, 1100.00], ["TopMetal1", 1475.16, 1100.00], ["TopMetal1", 1625.16, 1100.00], ["TopMetal1", 1775.16, 1100.00], ["TopMetal1", 1925.16, 1100.00], ["TopMetal1", 2075.16, 1100.00], ["TopMetal1", 2225.16, 1100.00], ["TopMetal1", 2375.16, 1100.00], ["TopMetal1", 2525.16, 1100.00], ["TopMetal1", 2675.16, 1100.00], ["TopMetal1", 2825.16, 1100.00], ["TopMetal1", 2975.16, 1100.00], ["TopMetal1", 3125.16, 1100.00], ["TopMetal1", 125.16, 1300.00], ["TopMetal1", 275.16, 1300.00], ["TopMetal1", 425.16, 1300.00], ["TopMetal1", 575.16, 1300.00], ["TopMetal1", 725.16, 1300.00], ["TopMetal1", 875.16, 1300.00], ["TopMetal1", 1025.16, 1300.00], ["TopMetal1", 1175.16, 1300.00], ["TopMetal1", 1325.16, 1300.00], ["TopMetal1", 1475.16, 1300.00], ["TopMetal1", 1625.16, 1300.00], ["TopMetal1", 1775.16, 1300.00], ["TopMetal1", 1925.16, 1300.00], ["TopMetal1", 2075.16, 1300.00], ["TopMetal1", 2225.16, 1300.00], ["TopMetal1", 2375.16, 1300.00], ["TopMetal1", 2525.16, 1300.00], ["TopMetal1", 2675.16, 1300.00], ["TopMetal1", 2825.16, 1300.00], ["TopMetal1", 2975.16, 1300.00], ["TopMetal1", 3125.16, 1300.00], ["TopMetal1", 125.16, 1500.00], ["TopMetal1", 275.16, 1500.00], ["TopMetal1", 425.16, 1500.00], ["TopMetal1", 575.16, 1500.00], ["TopMetal1", 725.16, 1500.00], ["TopMetal1", 875.16, 1500.00], ["TopMetal1", 1025.16, 1500.00], ["TopMetal1", 1175.16, 1500.00], ["TopMetal1", 1325.16, 1500.00], ["TopMetal1", 1475.16, 1500.00], ["TopMetal1", 1625.16, 1500.00], ["TopMetal1", 1775.16, 1500.00], ["TopMetal1", 1925.16, 1500.00], ["TopMetal1", 2075.16, 1500.00], ["TopMetal1", 2225.16, 1500.00], ["TopMetal1", 2375.16, 1500.00], ["TopMetal1", 2525.16, 1500.00], ["TopMetal1", 2675.16, 1500.00], ["TopMetal1", 2825.16, 1500.00], ["TopMetal1", 2975.16, 1500.00], ["TopMetal1", 3125.16, 1500.00], ["TopMetal1", 125.16, 1700.00], ["TopMetal1", 275.16, 1700.00], ["TopMetal1", 425.16, 1700.00], ["TopMetal1", 575.16, 1700.00], ["TopMetal1", 725.16, 1700.00], ["TopMetal1", 875.16, 1700.00], ["TopMetal1", 1025.16, 1700.00], ["TopMetal1", 1175.16, 1700.00], ["TopMetal1", 1325.16, 1700.00], ["TopMetal1", 1475.16, 1700.00], ["TopMetal1", 1625.16, 1700.00], ["TopMetal1", 1775.16, 1700.00], ["TopMetal1", 1925.16, 1700.00], ["TopMetal1", 2075.16, 1700.00], ["TopMetal1", 2225.16, 1700.00], ["TopMetal1", 2375.16, 1700.00], ["TopMetal1", 2525.16, 1700.00], ["TopMetal1", 2675.16, 1700.00], ["TopMetal1", 2825.16, 1700.00], ["TopMetal1", 2975.16, 1700.00], ["TopMetal1", 3125.16, 1700.00], ["TopMetal1", 125.16, 1900.00], ["TopMetal1", 275.16, 1900.00], ["TopMetal1", 425.16, 1900.00], ["TopMetal1", 575.16, 1900.00], ["TopMetal1", 725.16, 1900.00], ["TopMetal1", 875.16, 1900.00], ["TopMetal1", 1025.16, 1900.00], ["TopMetal1", 1175.16, 1900.00], ["TopMetal1", 1325.16, 1900.00], ["TopMetal1", 1475.16, 1900.00], ["TopMetal1", 1625.16, 1900.00], ["TopMetal1", 1775.16, 1900.00], ["TopMetal1", 1925.16, 1900.00], ["TopMetal1", 2075.16, 1900.00], ["TopMetal1", 2225.16, 1900.00], ["TopMetal1", 2375.16, 1900.00], ["TopMetal1", 2525.16, 1900.00], ["TopMetal1", 2675.16, 1900.00], ["TopMetal1", 2825.16, 1900.00], ["TopMetal1", 2975.16, 1900.00], ["TopMetal1", 3125.16, 1900.00]]
sources.VSS = [["TopMetal1", 50.16, 200.00], ["TopMetal1", 200.16, 200.00], ["TopMetal1", 350.16, 200.00], ["TopMetal1", 500.16, 200.00], ["TopMetal1", 650.16, 200.00], ["TopMetal1", 800.16, 200.00], ["TopMetal1", 950.16, 200.00], ["TopMetal1", 1100.16, 200.00], ["TopMetal1", 1250.16, 200.00], ["TopMetal1", 1400.16, 200.00], ["TopMetal1", 1550.16, 200.00], ["TopMetal1", 1700.16, 200.00], ["TopMetal1", 1850.16, 200.00], ["TopMetal1", 2000.16, 200.00], ["TopMetal1", 2150.16, 200.00], ["TopMetal1", 2300.16, 200.00], ["TopMetal1", 2450.16, 200.00], ["TopMetal1", 2600.16, 200.00], ["TopMetal1", 2750.16, 200.00], ["TopMetal1", 2900.16, 200.00], ["TopMetal1", 3050.16, 200.00], ["TopMetal1", 50.16, 400.00], ["TopMetal1", 200.16, 400.00], ["TopMetal1", 350.16, 400.00], ["TopMetal1", 500.16, 400.00], ["TopMetal1", 650.16, 400.00], ["TopMetal1", 800.16, 400.00], ["TopMetal1", 950.16, 400.00], ["TopMetal1", 1100.16, 400.00], ["TopMetal1", 1250.16, 400.00], ["TopMetal1", 1400.16, 400.00], ["TopMetal1", 1550.16, 400.00], ["TopMetal1", 1700.16, 400.00], ["TopMetal1", 1850.16, 400.00], ["TopMetal1", 2000.16, 400.00], ["TopMetal1", 2150.16, 400.00], ["TopMetal1", 2300.16, 400.00], ["TopMetal1", 2450.16, 400.00], ["TopMetal1", 2600.16, 400.00], ["TopMetal1", 2750.16, 400.00], ["TopMetal1", 2900.16, 400.00], ["TopMetal1", 3050.16, 400.00], ["TopMetal1", 50.16, 600.00], ["TopMetal1", 200.16, 600.00], ["TopMetal1", 350.16, 600.00], ["TopMetal1", 500.16, 600.00], ["TopMetal1", 650.16, 600.00], ["TopMetal1", 800.16, 600.00], ["TopMetal1", 950.16, 600.00], ["TopMetal1", 1100.16, 600.00], ["TopMetal1", 1250.16, 600.00], ["TopMetal1", 1400.16, 600.00], ["TopMetal1", 1550.16, 600.00], ["TopMetal1", 1700.16, 600.00], ["TopMetal1", 1850.16, 600.00], ["TopMetal1", 2000.16, 600.00], ["TopMetal1", 2150.16, 600.00], ["TopMetal1", 2300.16, 600.00], ["TopMetal1", 2450.16, 600.00], ["TopMetal1", 2600.16, 600.00], ["TopMetal1", 2750.16, 600.00], ["TopMetal1", 2900.16, 600.00], ["TopMetal1", 3050.16, 600.00], ["TopMetal1", 50.16, 800.00], ["TopMetal1", 200.16, 800.00], ["TopMetal1", 350.16, 800.00], ["TopMetal1", 500.16, 800.00], ["TopMetal1", 650.16, 800.00], ["TopMetal1", 800.16, 800.00], ["TopMetal1", 950.16, 800.00], ["TopMetal1", 1100.16, 800.00], ["TopMetal1", 1250.16, 800.00], ["TopMetal1", 1400.16, 800.00], ["TopMetal1", 1550.16, 800.00], ["TopMetal1", 1700.16, 800.00], ["TopMetal1", 1850.16, 800.00], ["TopMetal1", 2000.16, 800.00], ["TopMetal1", 2150.16, 800.00], ["TopMetal1", 2300.16, 800.00], ["TopMetal1", 2450.16, 800.00], ["TopMetal1", 2600.16, 800.00], ["TopMetal1", 2750.16, 800.00], ["TopMetal1", 2900.16, 800.00], ["TopMetal1", 3050.16, 800.00], ["TopMetal1", 50.16, 1000.00], ["TopMetal1", 200.16, 1000.00], ["TopMetal1", 350.16, 1000.00], ["TopMetal1", 500.16, 1000.00], ["TopMetal1", 650.16, 1000.00], ["TopMetal1", 800.16, 1000.00], ["TopMetal1", 950.16, 1000.00], ["TopMetal1", 1100.16, 1000.00], ["TopMetal1", 1250.16, 1000.00], ["TopMetal1", 1400.16, 1000.00], ["TopMetal1", 1550.16, 1000.00], ["TopMetal1", 1700.16, 1000.00], ["TopMetal1", 1850.16, 1000.00], ["TopMetal1", 2000.16, 1000.00], ["TopMetal1", 2150.16, 1000.00], ["TopMetal1", 2300.16, 1000.00], ["TopMetal1", 2450.16, 1000.00], ["TopMetal1", 2600.16, 1000.00], ["TopMetal1", 2750.16, 1000.00], ["TopMetal1", 2900.16, 1000.00], ["TopMetal1", 3050.16, 1000.00], ["TopMetal1", 50.16, 1200.00], ["TopMetal1", 200.16, 1200.00], ["TopMetal1", 350.16, 1200.00], ["TopMetal1", 500.16, 1200.00], ["TopMetal1", 650.16, 1200.00], ["TopMetal1", 800.16, 1200.00], ["TopMetal1", 950.16, 1200.00], ["TopMetal1", 1100.16, 1200.00], ["TopMetal1", 1250.16, 1200.00], ["TopMetal1", 1400.16, 1200.00], ["TopMetal1", 1550.16, 1200.00], ["TopMetal1", 1700.16, 1200.00], ["TopMetal1", 1850.16, 1200.00], ["TopMetal1", 2000.16, 1200.00], ["TopMetal1", 2150.16, 1200.00], ["TopMetal1", 2300.16, 1200.00], ["TopMetal1", 2450.16, 1200.00], ["TopMetal1", 2600.16, 1200.00], ["TopMetal1", 2750.16, 1200.00], ["TopMetal1", 2900.16, 1200.00], ["TopMetal1", 3050.16, 1200.00], ["TopMetal1", 50.16, 1400.00], ["TopMetal1", 200.16, 1400.00], ["TopMetal1", 350.16, 1400.00], ["TopMetal1", 500.16, 1400.00], ["TopMetal1", 650.16, 1400.00], ["TopMetal1", 800.16, 1400.00], ["TopMetal1", 950.16, 1400.00], ["TopMetal1", 1100.16, 1400.00], ["TopMetal1", 1250.16, 1400.00], ["TopMetal1", 1400.16, 1400.00], ["TopMetal1", 1550.16, 1400.00], ["TopMetal1", 1700.16, 1400.00], ["TopMetal1", 1850.16, 1400.00], ["TopMetal1", 2000.16, 1400.00], ["TopMetal1", 2150.16, 1400.00], ["TopMetal1", 2300.16, 1400.00], ["TopMetal1", 2450.16, 1400.00], ["TopMetal1", 2600.16, 1400.00], ["TopMetal1", 2750.16, 1400.00], ["TopMetal1", 2900.16, 1400.00], ["TopMetal1", 3050.16, 1400.00], ["TopMetal1", 50.16, 1600.00], ["TopMetal1", 200.16, 1600.00], ["TopMetal1", 350.16, 1600.00], ["TopMetal1", 500.16, 1600.00], ["TopMetal1", 650.16, 1600.00], ["TopMetal1", 800.16, 1600.00], ["TopMetal1", 950.16, 1600.00], ["TopMetal1", 1100.16, 1600.00], ["TopMetal1", 1250.16, 1600.00], ["TopMetal1", 1400.16, 1600.00], ["TopMetal1", 1550.16, 1600.00], ["TopMetal1", 1700.16, 1600.00], ["TopMetal1", 1850.16, 1600.00], ["TopMetal1", 2000.16, 1600.00], ["TopMetal1", 2150.16, 1600.00], ["TopMetal1", 2300.16, 1600.00], ["TopMetal1", 2450.16, 1600.00], ["TopMetal1", 2600.16, 1600.00], ["TopMetal1", 2750.16, 1600.00], ["TopMetal1", 2900.16, 1600.00], ["TopMetal1", 3050.16, 1600.00], ["TopMetal1", 50.16, 1800.00], ["TopMetal1", 200.16, 1800.00], ["TopMetal1", 350.16, 1800.00], ["TopMetal1", 500.16, 1800.00], ["TopMetal1", 650.16, 1800.00], ["TopMetal1", 800.16, 1800.00], ["TopMetal1", 950.16, 1800.00], ["TopMetal1", 1100.16, 1800.00], ["TopMetal1", 1250.16, 1800.00], ["TopMetal1", 1400.16, 1800.00], ["TopMetal1", 1550.16, 1800.00], ["TopMetal1", 1700.16, 1800.00], ["TopMetal1", 1850.16, 1800.00], ["TopMetal1", 2000.16, 1800.00], ["TopMetal1", 2150.16, 1800.00], ["TopMetal1", 2300.16, 1800.00], ["TopMetal1", 2450.16, 1800.00], ["TopMetal1", 2600.16, 1800.00], ["TopMetal1", 2750.16, 1800.00], ["TopMetal1", 2900.16, 1800.00], ["TopMetal1", 3050.16, 1800.00]]

# The extra rules run on one core and take over an hour on this die. A
# release of over 10,000 cells leaves them out as well.

[decks]
extra_rules = false
