include = "signoff/pnc.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

# the data transition limit that the constraints set (specification, Transition limits)
[timing]
max_slew_ns = 0.5

# modes
[[mode]]
name = "func"
sdc = ["constraints/pnc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pnc_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/pnc_bist.sdc"]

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
reason = "the core reset reaches the reg_clk side only through u_regport.u_core_ready_sync"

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
sources.VDD = [["TopMetal2", 115.32, 1.00], ["TopMetal2", 415.32, 1.00], ["TopMetal2", 815.32, 1.00], ["TopMetal2", 1115.32, 1.00], ["TopMetal2", 1415.32, 1.00]]
sources.VSS = [["TopMetal2", 265.32, 1.00], ["TopMetal2", 665.32, 1.00], ["TopMetal2", 965.32, 1.00], ["TopMetal2", 1265.32, 1.00], ["TopMetal2", 1665.32, 1.00]]

# The bench allows twelve runs, and the hold-off run took the place of the drain run, whose stream stop
# and last block every other stream run also checks. It still counts for coverage and mutants here.
[[extra_bench]]
top = "pnc_tb"
files = ["tb/pnc_tb.sv"]
plusargs = ["+test=drain"]

# written by model/gen_twiddle_rom.py --coverage-exclusions 8
[[coverage.exclude]]
module = "pnc_twiddle_rom"
text = [
    "8'd65: entry",
    "8'd67: entry",
    "8'd71: entry",
    "8'd73: entry",
    "8'd77: entry",
    "8'd79: entry",
    "8'd83: entry",
    "8'd85: entry",
    "8'd89: entry",
    "8'd91: entry",
    "8'd95: entry",
    "8'd97: entry",
    "8'd101: entry",
    "8'd103: entry",
    "8'd107: entry",
    "8'd109: entry",
    "8'd113: entry",
    "8'd115: entry",
    "8'd119: entry",
    "8'd121: entry",
    "8'd125: entry",
    "8'd127: entry",
    "8'd128: entry",
    "8'd130: entry",
    "8'd131: entry",
    "8'd133: entry",
    "8'd134: entry",
    "8'd136: entry",
    "8'd137: entry",
    "8'd139: entry",
    "8'd140: entry",
    "8'd142: entry",
    "8'd143: entry",
    "8'd145: entry",
    "8'd146: entry",
    "8'd148: entry",
    "8'd149: entry",
    "8'd151: entry",
    "8'd152: entry",
    "8'd154: entry",
    "8'd155: entry",
    "8'd157: entry",
    "8'd158: entry",
    "8'd160: entry",
    "8'd161: entry",
    "8'd163: entry",
    "8'd164: entry",
    "8'd166: entry",
    "8'd167: entry",
    "8'd169: entry",
    "8'd170: entry",
    "8'd172: entry",
    "8'd173: entry",
    "8'd175: entry",
    "8'd176: entry",
    "8'd178: entry",
    "8'd179: entry",
    "8'd181: entry",
    "8'd182: entry",
    "8'd184: entry",
    "8'd185: entry",
    "8'd187: entry",
    "8'd188: entry",
    "8'd190: entry",
    "8'd191: entry",
    "6'd17: entry",
    "6'd19: entry",
    "6'd23: entry",
    "6'd25: entry",
    "6'd29: entry",
    "6'd31: entry",
    "6'd32: entry",
    "6'd34: entry",
    "6'd35: entry",
    "6'd37: entry",
    "6'd38: entry",
    "6'd40: entry",
    "6'd41: entry",
    "6'd43: entry",
    "6'd44: entry",
    "6'd46: entry",
    "6'd47: entry",
    "4'd5: entry",
    "4'd7: entry",
    "4'd8: entry",
    "4'd10: entry",
    "4'd11: entry",
    "default: entry",
]
reason = "the twiddle multiplier addresses only exponents n * k with n below a quarter of the block and k up to 3, so these words and the default are never read"
