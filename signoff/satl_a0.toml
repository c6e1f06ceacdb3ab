# ============================================================================
# satl_a0.toml : sign-off configuration, revision A0
# ============================================================================

include = ["signoff/satl_a0.limits.toml", "signoff/satl_a0.power.toml"]
design  = "design.json"

# ----------------------------------------------------------------------------
# Build outputs
# ----------------------------------------------------------------------------

# CI judges the placed database early by naming it on the command line.
[files]
synth = "build/a0/1_synth.v"
odb   = "build/a0/11_final.odb"
gds   = "build/a0/11_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/satl_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/satl_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------

# The scan ports have no budget in the specification. They are timed against
# their chain's clock in both modes.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 8.0]
output_ns = [0.0, 8.0]

# Shift keeps the functional budgets on the functional ports, so that every
# path into and out of the block stays timed at 25 MHz.
[[timing.port]]
name      = "usb_*"
modes     = ["shift"]
input_ns  = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[timing.port]]
name      = "sata*"
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name      = "mcu_*"
modes     = ["shift"]
input_ns  = [0.0, 7.5]
output_ns = [0.0, 7.5]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[timing.macro_pin]]
name   = ["u_*.u_sram/A_DOUT*"]
reason = "the SRAM views give the output capacitance limit in farads against a picofarad unit, so it reads as zero; the SDC's limit holds these pins instead"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flip-flops are replaced by scan flip-flops after the floorplan and stitched into chains after global placement"

# ----------------------------------------------------------------------------
# Channel crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_mcu.u_rx_fifo.write_gray", "u_mcu.u_rx_fifo.read_gray",
          "u_mcu.u_tx_fifo.write_gray", "u_mcu.u_tx_fifo.read_gray"]
reason = "Gray-coded FIFO pointers, which change one bit for each word"

[[crossing]]
scheme = "synchroniser"
from   = ["u_mcu.core_request", "u_mcu.core_ack", "u_mcu.mcu_request", "u_mcu.mcu_ack"]
reason = "reset handshake levels, each held until the other domain acknowledges it"

[[crossing]]
scheme = "qualified"
from   = ["u_mcu.u_rx_fifo.storage*", "u_mcu.u_tx_fifo.storage*"]
reason = "FIFO words, loaded into the read register only behind the synchronized write pointer"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "mcu_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, released through their reset synchronizers"

# ----------------------------------------------------------------------------
# Goals beyond the specification's
# ----------------------------------------------------------------------------

# Every workload seed at 600 MB/s, not only the run that gives the figure
[[goal]]
figure = "bench_min_sata_min_mbps"
min    = 600

# ----------------------------------------------------------------------------
# Hand-off views, committed from make views
# ----------------------------------------------------------------------------

[[rebuilt]]
committed = "views/a0/satl.lef"
built     = "build/a0/views/satl.lef"

[[rebuilt]]
committed = "views/a0/satl_*.lib"
built     = "build/a0/views/satl_*.lib"

[[rebuilt]]
committed = "views/a0/satl_pins.csv"
built     = "build/a0/views/satl_pins.csv"
