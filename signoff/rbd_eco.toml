# ECO of the frozen block: the change of eco/config_copy.patch on its routed database
name = "rbd"
include = ["signoff/rbd.limits.toml", "signoff/rbd.sources.toml"]
design = "build/eco/design.json"

# ECO build folder, -D flow=FOLDER for another run
[vars]
flow = "build/eco/flow"

# own overwrite models of the SRAM macros
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# functional and scan shift modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan chains stitched after global placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the 16 scan chains are stitched by location after global placement (flow/scan_stitch.tcl); the RTL ties scan_out low and leaves scan_in unread"

# lockup latches where a chain changes clock domain
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a DLLx1 lockup latch on the launching register's clock where a scan chain passes from one clock domain to the other"

# outputs fixed by the interface
[[allow]]
what = "constant_output"
names = ["ahb_hresp", "bnd_tdata[44]", "bnd_tdata[45]", "bnd_tdata[46]", "bnd_tdata[47]", "bnd_tdata[48]", "bnd_tdata[49]", "bnd_tdata[50]", "bnd_tdata[51]", "bnd_tdata[52]", "bnd_tdata[53]", "bnd_tdata[54]", "bnd_tdata[55]", "bnd_tdata[56]", "bnd_tdata[57]", "bnd_tdata[58]", "bnd_tdata[59]", "bnd_tdata[60]", "bnd_tdata[61]", "bnd_tdata[62]", "bnd_tdata[63]"]
reason = "every transfer completes with OKAY, and bits 63 to 44 of the boundary beat are reserved as 0 (interface, boundary beat)"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "only bit 1 of HTRANS separates NONSEQ and SEQ from IDLE and BUSY, and the register file treats IDLE and BUSY alike"

# resets from the pins through the two-stage synchronizers
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.release_meta", "u_core_reset.release_sync"]
modes = ["func"]
reason = "asynchronous assertion, release through two flip-flops cleared by the pin"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
to = ["u_fabric_reset.release_meta", "u_fabric_reset.release_sync"]
modes = ["func"]
reason = "asynchronous assertion, release through two flip-flops cleared by the pin"

# handshake requests, acknowledges and reset status
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.config_request", "u_cdc.config_acknowledge", "u_cdc.core_config_valid", "u_cdc.result_request", "u_cdc.result_acknowledge", "u_cdc.core_active", "u_cdc.fabric_active"]
reason = "four-phase request and acknowledge of the configuration and result transfers, and each side's reset status, each through rbd_sync"

# data held stable while its request crosses
[[crossing]]
scheme = "qualified"
from = ["u_cdc.config_hold"]
to = ["u_cdc.core_config"]
reason = "the fabric holding set stays unchanged from the rising request until the acknowledge returns; the core copies it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.send_data"]
to = ["u_cdc.result_data"]
reason = "the core result word stays unchanged from the rising request until the acknowledge returns; the fabric copies it on the synchronized request"

[files]
synth = "build/eco/synth/rbd.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

# what the ECO leaves as the frozen block had it
[frozen]
start = "build/flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the ECO adds the gates of the configuration-copy hold on disp_tready and the timing edits of its round, and keeps the block's ports, pin shapes and outline for the chip's floorplan"
