# the data transition limit that the constraints set (specification, Transition limits)
[timing]
max_slew_ns = 0.5

# macros
[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# scan added by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# register port crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_regport.pending", "u_regs.request_ack"]
reason = "request and acknowledge of the register port handshake, each into a two-flop pnc_sync"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stable"]
reason = "the core reset reaches the reg_clk side only as the clear of the reset synchroniser u_regport.u_core_reset_sync and as the input of the two-flop u_regport.u_core_seen_sync; the acknowledge that it clears crosses through u_regport.u_ack_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regport.tag", "u_regport.hold_write", "u_regport.hold_addr", "u_regport.hold_wdata"]
to = ["u_regs.copy_tag", "u_regs.copy_write", "u_regs.copy_addr", "u_regs.copy_wdata"]
reason = "held from the taken request until its acknowledge, and copied by the core only once its synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data", "u_regs.copy_tag"]
to = ["u_regport.rdata_out", "u_regport.pending", "u_regport.ack_out"]
reason = "read data and returned tag are held stable by the handshake, and are taken only while the synchronized acknowledge is high"

# five supply taps a rail on TopMetal2 at the south edge, where the power grid stage places them; power and
# drop are taken over the workload's full-duty stream window, the peak load of the specification
[power]
mode = "func"
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"
sources.VDD = [["TopMetal2", 115.32, 1.00], ["TopMetal2", 415.32, 1.00], ["TopMetal2", 815.32, 1.00], ["TopMetal2", 1115.32, 1.00], ["TopMetal2", 1515.32, 1.00]]
sources.VSS = [["TopMetal2", 265.32, 1.00], ["TopMetal2", 665.32, 1.00], ["TopMetal2", 965.32, 1.00], ["TopMetal2", 1265.32, 1.00], ["TopMetal2", 1665.32, 1.00]]

# written by model/gen_twiddle_rom.py --coverage-exclusions 8
[[coverage.exclude]]
module = "pnc_twiddle_rom"
text = [
    "default: entry",
]
reason = "the twiddle multiplier addresses only exponents n * k with n below a quarter of the block and k up to 3, so the default, which holds every other word, is never read"
