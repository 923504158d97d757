# emory_ide sign-off configuration
# The 850 MHz grade, built from the patched copy of the sources into release
# 1.1's outline and pins (build/flow).

include = "signoff/emory_ide.limits.toml"
design = "build/patched/design.json"
patience = 3

[vars]
flow = "build/flow"

[files]
synth = "build/syn/emory_ide.v"
def = "$flow/final.def"
gds = "$flow/final.gds"

# Pins as release 1.1's: the floorplan copies them from flow/pins.def
[frozen]
start = "build/flow/2_floorplan.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the block drops into release 1.2's place on the chip: the floorplan takes every pin from release 1.1's layout, and later stages move none"

[[mode]]
name = "func"
sdc = ["constraints/emory_ide_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/emory_ide_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# both resets are outside pins, asserted asynchronously and released through reset_sync
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, released through two-stage synchronizers"

# register crossing: request and acknowledge are synchronized, address and data are held
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.creq*", "u_ahb_regs.cnote*", "u_core_regs.cack*", "u_core_rst_sync.rst_n_out*"]
reason = "four-phase request and acknowledge, a write's notice raised one fab edge ahead of its request or with it, and the core reset seen from the fab side"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.caddr*", "u_ahb_regs.cwrite*", "u_ahb_regs.cwdata*", "u_core_regs.crdata*", "u_core_regs.cerror*"]
reason = "each side loads these without a reset term, from registers or the counter SRAM's output, on the edge that raises its request or acknowledge or earlier (the address and direction also on the edge that raises a write's notice), and holds them until the other side's handshake signal has fallen; the fab side never loads them from a port; the other side reads them only while it sees the request, notice or acknowledge through its synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after placement"

# reserved record bits are zero by the record format
[[allow]]
what = "constant_output"
names = ["err_record[64]", "err_record[65]", "err_record[66]", "err_record[67]", "err_record[68]", "err_record[69]", "err_record[70]", "err_record[71]", "err_record[72]", "err_record[73]", "err_record[74]", "err_record[75]", "err_record[76]", "err_record[77]", "err_record[78]", "err_record[79]", "err_record[80]", "err_record[81]", "err_record[82]", "err_record[83]", "err_record[84]", "err_record[85]"]
reason = "bits [85:64] of an error record are reserved and zero"

# the slave treats SEQ like NONSEQ
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "only HTRANS[1] matters: every SEQ or NONSEQ transfer is single and decoded alike"
