include = "signoff/bfw.limits.toml"
# Release 2.0 has release 1.1's function: the locked RTL with eco/eco1/rtl.patch and the locked
# testbench with eco/eco1/tb.patch, which eco/eco1/design.json names (make eco1-src applies them)
design = "eco/eco1/design.json"
patience = 4

# The routed views come from the second round of release 2.0's timing ECO, or from another folder
# with -D layout=FOLDER
[vars]
layout = "build/r2/eco2"

[files]
synth = "build/r2/1_synth.v"
odb = "$layout/11_final.odb"
gds = "$layout/11_final.gds"

# A new base from synthesis that keeps release 1.0's ports, pins, pin order, outline and power
# grid. The start is release 1.0's power-grid stage, which holds all of them with the macros before
# any standard cell is placed; the grid's straps are all that lies on the top metals.
[frozen]
start = "build/flow/6_pdn.odb"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 2.0 is a new base of the same level, and the chip keeps release 1.0's floorplan, pins, supply taps and LEF abstract"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/bfw_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bfw_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bfw_bist.sdc"]

# Scan flops and chains come in after synthesis; functional mode holds the shift enable low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces every flop with its mux-scan twin and stitches eight chains after global placement"

# Power over the iterate phase of the workload run, with the sample bus toggling every cycle
[power]
workload = "test=workload"
from_ns = "iterate_start_ns"
to_ns = "iterate_end_ns"

# Supply taps on the TopMetal2 ring, as the pdn stage places and prints them
sources.VDD = [["TopMetal2", 442.16, 2048.64], ["TopMetal2", 1326.48, 2048.64], ["TopMetal2", 2210.80, 2048.64], ["TopMetal2", 884.32, 7.68], ["TopMetal2", 1768.64, 7.68]]
sources.VSS = [["TopMetal2", 884.32, 2037.64], ["TopMetal2", 1768.64, 2037.64], ["TopMetal2", 442.16, 18.68], ["TopMetal2", 1326.48, 18.68], ["TopMetal2", 2210.80, 18.68]]

# Clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_cfg.u_bundle.request_q", "u_cdc_cfg.u_bundle.acknowledge_q", "u_cdc_stat.u_bundle.request_q", "u_cdc_stat.u_bundle.acknowledge_q"]
reason = "request and acknowledge of the four-phase bundle handshakes, each into a sync_2ff"

[[crossing]]
scheme = "synchroniser"
from = ["mbist_en"]
reason = "asynchronous BIST request pin, synchronized in mbist"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_cfg.u_bundle.held_q*", "u_cdc_stat.u_bundle.held_q*"]
reason = "held bundles, captured only while the synchronized request is high and the acknowledge low, and never reloaded until the acknowledge has returned"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "presetn"]
modes = ["func", "bist"]
reason = "asynchronous resets, released through rst_sync in their own domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers, so scan drives every reset from the pins"

# Inputs that the register map does not use
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]"]
reason = "APB address bits 1 and 0 are ignored, and no register has write bits 15 to 4"
