# Modes, macros and the listed structures of the block, shared by its own
# sign-off and by the sign-off of a metal-only ECO

[[mode]]
name = "func"
sdc = ["constraints/ussela_pnt_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ussela_pnt_shift.sdc"]

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains and their output gates are stitched after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the core_clk tree into the clock mux tree"

[[allow]]
what = "unread_input"
names = ["csr_wdata[31]"]
reason = "bit 31 of the write data belongs to no writable field (SEED, the widest, holds bits 30:0)"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset pin is sampled by its own two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizers pass the reset pins straight through"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request_level", "u_registers.acknowledge_level"]
reason = "the register handshake's request and acknowledge levels cross as levels through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.request_write", "u_bridge.request_address", "u_bridge.request_wdata", "u_registers.read_data"]
reason = "address, write data, direction and read data are held by the handshake until the far side has sampled them"
