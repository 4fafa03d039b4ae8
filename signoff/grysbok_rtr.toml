# grysbok_rtr sign-off
include = "signoff/grysbok_rtr.limits.toml"
design = "design.json"

[files]
synth = "build/synth/grysbok_rtr.v"
def = "build/pnr/9_final.def"
gds = "build/pnr/9_final.gds"

[[mode]]
name = "func"
sdc = ["sdc/grysbok_rtr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/grysbok_rtr_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"

# Inputs that the specification leaves unread
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "htrans[0] only tells SEQ from NONSEQ, which this slave serves alike; every register field ends at bit 12, so higher write-data bits are reserved"

[[allow]]
what = "unread_input"
names = ["loc_in_flit[112]", "loc_in_flit[113]", "loc_in_flit[114]", "loc_in_flit[115]", "loc_in_flit[116]", "loc_in_flit[117]", "loc_in_flit[118]", "loc_in_flit[119]", "loc_in_flit[120]", "loc_in_flit[121]", "loc_in_flit[122]", "loc_in_flit[123]", "loc_in_flit[124]", "loc_in_flit[125]"]
reason = "the local port writes the flit index and sequence fields of every host flit itself"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "hresetn"]
modes = ["func"]
reason = "asynchronous pins, each into a two-flop synchronizer of its own domain; core_rst_n also into the register block's hclk synchronizer"

# Register block handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_ahb.request", "u_regs.u_core.acknowledge", "u_regs.u_core.event_levels"]
reason = "four-phase request and acknowledge, and the event flags as levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_ahb.hold_kind", "u_regs.u_ahb.hold_config", "u_regs.u_ahb.hold_command"]
to = ["u_regs.u_core.stage_kind", "u_regs.u_core.stage_config", "u_regs.u_core.stage_command"]
reason = "held stable from request to acknowledge; the core loads them on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_core.snapshot"]
to = ["u_regs.u_ahb.status_copy"]
reason = "held stable while the acknowledge is high; the register block loads it on its synchronized acknowledge"

# Power feed, to be placed on the M9 bumps once the outline is frozen
# [power]
# sources.VDD = [["M9", 20.0, 20.0]]
# sources.VSS = [["M9", 40.0, 20.0]]
