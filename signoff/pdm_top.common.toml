# Top-level sign-off, settings of releases 1.0 and 1.1

patience = 4

[[mode]]
name = "func"
sdc = ["constraints/pdm_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pdm_top_shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, "u_part_0/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops of the end regions are swapped in after the floorplan and stitched into the partitions' chains by location, so the first partition's scan inputs come from the west end region's last scan flops instead of the scan_in pins; the partition reads scan_in only through its flops' SI pins, which its own equivalence shows unread while scan_en is 0, so with scan_en held at 0 those inputs are compared held as well"

# scan lockups between the clock domains of the west end region
[[allow]]
what = "latch"
names = ["scan*_lockup*"]
reason = "lockup latches that scan stitching puts where a chain passes from reg_clk flops to core_clk flops; they carry shift data only"

# resets into their synchronizers
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
to = ["u_core_reset.u_sync.stage", "u_reg_reset.u_sync.stage"]
modes = ["func"]
reason = "outside pins, asynchronous, each into the two-flop synchronizer of its own domain"

# scan-mode reset bypass
[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n"]
to = ["u_core_reset.rst", "u_reg_reset.rst"]
modes = ["func"]
reason = "the scan-mode bypass into each synchronizer's output register; scan_mode is 0 in func, which selects the synchronizer, and the tester drives the pin only in scan mode"

# register port handshake levels
[[crossing]]
scheme = "synchroniser"
from = ["u_csr_frontend.req_level", "u_csr_frontend.u_sync_core_reset.out", "u_reg_block.ack_level", "u_reg_block.core_reset_state"]
reason = "the four-phase request and acknowledge levels and each domain's reset state, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_csr_frontend.reg_reset_state"]
reason = "the reg_clk domain's reset state, which clears the core side of the handshake through a synchronizer"

# held address, data and read data
[[crossing]]
scheme = "qualified"
from = ["u_csr_frontend.held_addr", "u_csr_frontend.held_write", "u_csr_frontend.held_wdata"]
reason = "held from before the request level rises until the acknowledge returns; the core side reads them only after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_block.ack_rdata"]
reason = "loaded in the core_clk edge at which the acknowledge level rises and held until the next access's acknowledge, through a core_clk reset as well, since neither has a core_clk reset; the reg_clk side takes it only on its synchronized acknowledge, at least two reg_clk edges after the level rose"
