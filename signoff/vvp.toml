# -----------------------------------------------------------------------------
# vvp.toml : sign-off configuration of the flat block vvp
# -----------------------------------------------------------------------------

include = "signoff/vvp.limits.toml"
design  = "design.json"

[vars]
flow_dir  = "build/flow"
window    = "turnaround"
power_run = "test=workload"

[files]
synth = "$flow_dir/1_synth.v"
def   = "$flow_dir/final.def"
gds   = "$flow_dir/final.gds"

# -- Modes --------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

# -- Port budgets beyond the specification's ----------------------------------

# Every port takes the specification's driver and load in every mode.
[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 20

# The streams and the ring keep their functional budgets in both test modes.
[[timing.port]]
name      = "s_axis_*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 3.75]
output_ns = [0.0, 3.75]

[[timing.port]]
name      = "m_axis_*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name      = "ring_*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Test ports take 40% of their clock period in either mode.
[[timing.port]]
name       = "scan_*"
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name      = "test_mode"
input_pct = [0, 40]

# -- Macros -------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# -- Scan ---------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and the eight chains are inserted and stitched in the layout flow"

# -- Crossings ----------------------------------------------------------------

# Test modes come first, since their entry leaves out the main mode.
[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_ring_n"]
modes  = ["shift", "capture"]
reason = "test_mode bypasses both reset synchronizers, so the tester drives every reset pin directly and holds the resets inactive while the chains shift and while either clock captures"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_ring_n"]
modes  = ["func"]
reason = "each reset is asserted asynchronously and released through a two-stage reset synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.u_node.config_request", "u_ring.u_node.status_acknowledge",
          "u_ring.u_core.config_acknowledge", "u_ring.u_core.status_request",
          "u_ring.u_core.core_running"]
reason = "request and acknowledge of the configuration and status handshakes, and the core's running flag, each through sync_2ff"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.u_node.config_law", "u_ring.u_node.config_final",
          "u_ring.u_node.config_address", "u_ring.u_node.config_data",
          "u_ring.u_core.status_data"]
reason = "held configuration and status fields, stable from request to acknowledge and taken under the synchronized request"

# -- Committed views ----------------------------------------------------------

# The abstract, the timing model of every corner and mode and the constraints
# of every mode are committed in views/, and equal those that make views
# builds from the layout in flow_dir.
[[rebuilt]]
committed = "views/vvp.lef"
built     = "$flow_dir/views/vvp.lef"

[[rebuilt]]
committed = "views/vvp_*.lib"
built     = "$flow_dir/views/vvp_*.lib"

[[rebuilt]]
committed = "views/vvp_*.sdc"
built     = "$flow_dir/views/vvp_*.sdc"

# -- Coverage exclusions ------------------------------------------------------

[[coverage.exclude]]
module = "vvp_proj"
text   = ["default: begin"]
reason = "state is only ever loaded with the nine named codes, so no input reaches the default of the engine state decode"

[[coverage.exclude]]
module = "vvp_ring_core"
text   = ["default: ;"]
reason = "the ring node starts a register transfer only for addresses 0 to 3 (its replay uses 0 to 2), so the core's register decode never sees another address"

# -- Structure ----------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["s_axis_tdata[16]", "s_axis_tdata[17]", "s_axis_tdata[18]", "s_axis_tdata[19]", "s_axis_tdata[20]", "s_axis_tdata[21]", "s_axis_tdata[22]", "s_axis_tdata[23]", "s_axis_tdata[32]", "s_axis_tdata[33]", "s_axis_tdata[34]", "s_axis_tdata[35]", "s_axis_tdata[36]", "s_axis_tdata[37]", "s_axis_tdata[38]", "s_axis_tdata[39]", "s_axis_tdata[48]", "s_axis_tdata[49]", "s_axis_tdata[50]", "s_axis_tdata[51]", "s_axis_tdata[52]", "s_axis_tdata[53]", "s_axis_tdata[54]", "s_axis_tdata[55]"]
reason = "the amplitude is the upper byte of each 16-bit sample, so the lower bytes of lanes 1 to 3 carry no function; lane 0's lower byte holds the header's encoder position"

# -- Power --------------------------------------------------------------------

# Peak power is the heavier of the workload's two windows and the memory
# test. The whole run measures the turnaround, which makes ten macro accesses
# in each pair of cycles against eight in acquisition; a run with
# -D window=acquire measures acquisition. The memory test runs in the law
# table run and accesses all fifteen macros in every cycle, so it is measured
# with -D window=memtest -D power_run=test=law_valid. The grid check takes the
# heaviest of the three.
[power]
workload = "${power_run}"
from_ns  = "${window}_from_ns"
to_ns    = "${window}_to_ns"

# -- Planted memory faults ----------------------------------------------------

# Each fault simulates one macro kind from a copy of the kit's model with one
# faulty cell, address, cell pair or bit-write mask in a single instance,
# which the memory test in the law table run must flag. The mask faults sit
# in an odd class (bit i, i mod 4 = 1 or 3) and an even class of each kind.
[[fault]]
name  = "slab_stuck_at_0"
patch = "tests/cases/model_512x64.patch"
build = "python3 tests/cases/plant_memory_fault.py --macro 512x64 --instance u_lane2.u_slab1. stuck --address 0x123 --bit 9 --value 0"
fails = "bench:run/test=law_valid"

[[fault]]
name  = "end_view_address"
patch = "tests/cases/model_512x64.patch"
build = "python3 tests/cases/plant_memory_fault.py --macro 512x64 --instance u_proj.u_end1. address --address 0x0c5 --to 0x1c5"
fails = "bench:run/test=law_valid"

[[fault]]
name  = "top_view_coupling"
patch = "tests/cases/model_512x64.patch"
build = "python3 tests/cases/plant_memory_fault.py --macro 512x64 --instance u_proj.u_top2. coupling --aggressor 0x040 --aggressor-bit 3 --rising 1 --victim 0x1f0 --victim-bit 61 --value 1"
fails = "bench:run/test=law_valid"

[[fault]]
name  = "law_table_stuck_at_1"
patch = "tests/cases/model_64x64.patch"
build = "python3 tests/cases/plant_memory_fault.py --macro 64x64 --instance u_seq.u_law. stuck --address 0x2a --bit 0 --value 1"
fails = "bench:run/test=law_valid"

[[fault]]
name  = "law_table_address"
patch = "tests/cases/model_64x64.patch"
build = "python3 tests/cases/plant_memory_fault.py --macro 64x64 --instance u_seq.u_law. address --address 0x05 --to 0x25"
fails = "bench:run/test=law_valid"

[[fault]]
name  = "law_table_coupling"
patch = "tests/cases/model_64x64.patch"
build = "python3 tests/cases/plant_memory_fault.py --macro 64x64 --instance u_seq.u_law. coupling --aggressor 0x30 --aggressor-bit 17 --rising 0 --victim 0x0b --victim-bit 40 --value 1"
fails = "bench:run/test=law_valid"

[[fault]]
name  = "slab_mask_odd_class"
patch = "tests/cases/model_512x64.patch"
build = "python3 tests/cases/plant_memory_fault.py --macro 512x64 --instance u_lane1.u_slab0. mask --address 0x0a6 --bit 29"
fails = "bench:run/test=law_valid"

[[fault]]
name  = "slab_mask_even_class"
patch = "tests/cases/model_512x64.patch"
build = "python3 tests/cases/plant_memory_fault.py --macro 512x64 --instance u_lane1.u_slab0. mask --address 0x151 --bit 46"
fails = "bench:run/test=law_valid"

[[fault]]
name  = "law_table_mask_odd_class"
patch = "tests/cases/model_64x64.patch"
build = "python3 tests/cases/plant_memory_fault.py --macro 64x64 --instance u_seq.u_law. mask --address 0x13 --bit 7"
fails = "bench:run/test=law_valid"

[[fault]]
name  = "law_table_mask_even_class"
patch = "tests/cases/model_64x64.patch"
build = "python3 tests/cases/plant_memory_fault.py --macro 64x64 --instance u_seq.u_law. mask --address 0x3c --bit 32"
fails = "bench:run/test=law_valid"
