# MACROS
# The run-time LEF copies add a gate area to every input pin, which the kit's LEFs lack.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/layout/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/layout/macros/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name = ["*.u_macro/addr0", "*.u_macro/addr1", "*.u_macro/wmask0"]
reason = "The SRAM Liberty limits address and mask slew to 0.04 ns, which no standard cell drives. The constraints hold these pins to the design limit of 0.75 ns. The plan limits every SRAM input to 0.25 ns at every corner: the flow repairs the drivers to it through its run-time Liberty copies, and make signoff fails above it (scripts/sram_slew.py)."

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_dac_n", "rst_reg_n"]
modes = ["func"]
reason = "Each domain reset is asserted asynchronously and released through its own two-flop synchronizer."

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_dac_n", "rst_reg_n"]
modes = ["scan_shift", "scan_capture"]
reason = "In test mode the reset synchronizers are bypassed and the tester drives each reset pin on the test clock, so the resets are timed inputs."

[[crossing]]
scheme = "synchroniser"
from = ["u_out_fifo.write_gray", "u_out_fifo.session"]
reason = "FIFO write pointer in Gray code and the writer's session flag, into clk_dac."

[[crossing]]
scheme = "synchroniser"
from = ["u_out_fifo.read_gray", "u_out_fifo.reader_ready", "u_out_fifo.underflow_flag"]
reason = "FIFO read pointer in Gray code, the reader-ready flag and the underflow flag, into clk_core."

[[crossing]]
scheme = "qualified"
from = ["u_out_fifo.storage"]
reason = "FIFO words are read on clk_dac only at entries that the synchronized write pointer shows as written."

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.request"]
reason = "Register bridge request level, into clk_core."

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.held_we", "u_reg_bridge.held_address", "u_reg_bridge.held_wdata"]
reason = "The access is held on clk_reg from the request's rise until the acknowledge returns, and clk_core reads it only while the synchronized request is high."

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.acknowledge", "u_reg_bridge.core_active"]
reason = "Register bridge acknowledge level and the core-out-of-reset flag, into clk_reg."

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.held_rdata"]
reason = "Read data is held on clk_core before the acknowledge rises, and clk_reg takes it only once the synchronized acknowledge is high."

[[crossing]]
scheme = "synchroniser"
from = ["u_core_regs.capture_run"]
reason = "Capture run flag, into clk_reg, which gates capture reads."

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops and chains are inserted after placement, so the scan ports carry no function before that step."

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "The scan stitcher puts a lockup latch (dlxtn) at every clock-domain change in a chain, so shift data crosses to the later clock on the falling edge."
