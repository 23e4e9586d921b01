# ------------------------------------------------------------------
# gnss_acq.toml
# Sign-off configuration of the acquisition engine
# ------------------------------------------------------------------

include = ["signoff/gnss_acq.limits.toml"]
design  = "design.json"
patience = 3

[files]
synth = "build/gnss_acq/synth.v"
def   = "build/gnss_acq/final.def"
gds   = "build/gnss_acq/final.gds"

# Timing modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# Layout decks
# The GDS carries the block's own fill on every layer up to TopMetal1. The
# kit's density rules are not run here: their TopMetal2 rule (TM2.c) needs
# 25% on a layer that the block leaves to the chip, and the deck has no
# other switch. The run record "Run fd1: metal density and fill of the
# block" gives the densities that the rules found with the fill.
[decks]
density = false

# Memories
# The kit's own timing views, which state the read-data load limit of
# 64 fF in pF; the flow platform's copies write it in farads (6.4e-14),
# which reads as zero in a library of pF units.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib  = { slow    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# Scan is added after synthesis
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched by the layout flow"

# Ports without a functional budget in the limits
# hresetn is an AHB-Lite input on hclk and takes the bus budget.
[[timing.port]]
name     = "hresetn"
modes    = ["func"]
input_ns = [0.0, 9.0]

# The scan ports carry no function with scan_en low, and take the budget
# of the other clk ports.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

# ------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------
# Compute reset
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "rst_n is asynchronous and reaches each unit only through its own two-flop reset synchronizer"

# Handshake strobes
[[crossing]]
scheme = "synchroniser"
from   = ["u_host_if.u_host_bus.request", "u_host_if.u_host_bus.reset_flag_n", "u_host_if.u_host_regs.acknowledge", "u_host_if.u_host_regs.busy", "u_host_if.u_host_regs.irq_line"]
reason = "request, acknowledge, busy, compute-reset flag and interrupt are single levels, each through a sync_2ff"

# Held words of a transfer
[[crossing]]
scheme = "qualified"
from   = ["u_host_if.u_host_bus.command_write", "u_host_if.u_host_bus.command_wdata", "u_host_if.u_host_bus.command_addr"]
reason = "the command is held while the request is high and copied in clk only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from   = ["u_host_if.u_host_regs.response_half", "u_host_if.u_host_regs.response_data", "u_host_if.u_host_regs.response_error"]
reason = "the response is held while the acknowledge is high and read in hclk only once the synchronized acknowledge is seen"

# Compute-reset flag
[[crossing]]
scheme = "other"
from   = ["u_reset_sync_host_if.u_sync.stage2"]
to     = ["u_host_if.u_host_bus.reset_flag_n"]
reason = "the synchronized compute reset clears this hclk flag asynchronously so that a reset of one clk cycle is seen; the flag reaches hclk logic only through its own sync_2ff"

# ------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["hburst", "hprot", "htrans[0]"]
reason = "AHB-Lite burst and protection signals are ignored, and a single-transfer slave treats SEQ like NONSEQ"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from hclk flops to clk flops, transparent while hclk is low"
