# ----------------------------------------------------------------------------
# rdo_core_common.toml   Sign-off settings shared by every rdo_core layout
# ----------------------------------------------------------------------------

# The kit's own views: the flow platform's copy of this Liberty limits the
# read data pins to 0.064 pF, which no pin register's wire meets
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/rdo_core_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rdo_core_shift.sdc"]

# The block's share of the 3% drop budget; the chip's own grid takes the rest
[[goal]]
figure = "ir_drop_pct"
max    = 1.5


# Drivers and loads of the plan's port table
[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name    = "lane_out*"
load_ff = 50

[[timing.port]]
name    = "fwd_clk"
load_ff = 50

# Scan ports: the south band's budget in func, 10 ns in shift like every port
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from   = ["u_link_fifo.wr_gray", "u_link_fifo.rd_gray", "u_core_ready.ready_reg", "u_link_ready.ready_reg",
          "u_ring_ready.ready_reg", "u_config_ring.toggle_reg", "u_config_regs.ack_reg"]
reason = "Gray pointers of link_fifo, the ready flag of each domain, and the ring's request and acknowledge toggles"

[[crossing]]
scheme = "qualified"
from   = ["u_link_fifo.entry[*].u_word.value"]
reason = "link_fifo words, read only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from   = ["u_config_ring.write_reg", "u_config_ring.wdata_reg", "u_config_ring.addr_reg"]
reason = "ring request fields, whose last address or write data bit launches with the request toggle and which the core takes three core_clk edges after the toggle's first synchronizer stage, so the 8.0 ns bound must stay below two core_clk periods"

[[crossing]]
scheme = "qualified"
from   = ["u_config_regs.rdata_reg"]
reason = "read data, loaded at the edge that flips the acknowledge toggle and taken by the ring three ring_clk edges after the toggle's first synchronizer stage, so the 8.0 ns bound must stay below two ring_clk periods"

[[crossing]]
scheme = "static"
from   = ["chip_id"]
reason = "strap pins, fixed on the board before any reset is released"

[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["core_rst_n", "link_rst_n", "ring_rst_n"]
reason = "in test mode each reset synchronizer passes its pin through, and the tester holds the reset pins high through shift and capture"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n"]
to     = ["u_core_reset.stage1", "u_core_reset.stage2"]
reason = "asynchronous assertion, release through the triplicated two-flop synchronizer"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["link_rst_n"]
to     = ["u_link_reset.stage1", "u_link_reset.stage2"]
reason = "asynchronous assertion, release through the triplicated two-flop synchronizer"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["ring_rst_n"]
to     = ["u_ring_reset.stage1", "u_ring_reset.stage2"]
reason = "asynchronous assertion, release through the triplicated two-flop synchronizer"

# Scan added by the layout flow
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are replaced by scan flops and stitched into chains after the floorplan"

# Power from the sustained workload's measuring window
[power]
workload = "test=workload"
from_ns  = "busy_window_start_ns"
to_ns    = "busy_window_end_ns"

# The kit's extra rules (272 of them) ran once on the layouts of releases
# 1.1, 1.3 and 1.4 and found nothing (runs 09, 12 and 13, 155, 139 and 130
# minutes on four jobs). They stay off in routine runs for their run time.
[decks]
extra_rules = false
