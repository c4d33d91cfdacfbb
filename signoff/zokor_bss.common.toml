design = "design.json"
# About 30,000 cells, eight SRAMs and a 4 mm2 die: every tool gets three times its usual time.
patience = 3

# Results come from build/ unless -D build=FOLDER names another build folder.
[vars]
build = "build"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
# The flow's run-time copy of the LEF adds antenna gate areas that the kit's LEF lacks,
# and takes the met3 and met4 obstruction along the macro edges from the kit's GDS.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$build/flow/macro/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# SRAM ADDRESS PINS
[[timing.macro_pin]]
name = ["*.ram.memory/addr0*", "*.ram.memory/addr1*"]
reason = "the kit limits the SRAM address pins to 0.04 ns, the edge of the range its view is characterized over; a clkinv_16 pair gives 0.034 ns into 12 fF at ss, but in the turned arrangement most address pins face row-free channels and their drivers stand up to 445 um away, so these pins are held to the SDC design limit here and the project's SRAM pin report holds them to the kit's limit and lists the misses"

# REGISTER CROSSING
# Registers go by the output nets that synthesis keeps. port.ack_sync.d is the core's acknowledge level
# (cross_ack), and port.ack_sync.reset_n is reg_rst_n registered at its pin.
[[crossing]]
scheme = "synchroniser"
from = ["port.cross_request", "port.ack_sync.d"]
reason = "the four-phase request level into core_clk and the acknowledge level back into reg_clk, each through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["port.write", "port.address", "port.wdata", "port.read_hold"]
reason = "held stable while their request or acknowledge crosses, and sampled only after its synchronized level is seen"

[[crossing]]
scheme = "reset"
from = ["port.ack_sync.reset_n"]
modes = ["func", "shift"]
reason = "the registered reg_rst_n reaches core_clk only through its own two-flop reset synchronizer"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces the flops with scan flops and stitches the eight chains after synthesis"
