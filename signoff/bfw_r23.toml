include = "signoff/bfw.limits.toml"
# Release 2.3 has release 2.2's function: the locked RTL and testbench with the patches of eco/eco1,
# eco/r21 and eco/r22, which eco/r22/design.json names (make r22-src applies them)
design = "eco/r22/design.json"
patience = 4

# The routed views come from the macro gap ECO's folder, or from another with -D layout=FOLDER
[vars]
layout = "build/r23/eco"

[files]
synth = "build/r22/synth/1_synth.v"
odb = "$layout/11_final.odb"
gds = "$layout/11_final.gds"

# Release 2.3 is held to the targets of the metal-only releases 2.1 and 2.2 on release 2.0's
# routed layout: every cell, fill cell and clock tree sink as it was, the power grid's top metals
# untouched, and no cell changed. It moves four macros to open a gap that the kit's rules need,
# so placement, base layers and cells_moved are missed, and more nets are rerouted than the
# metal-only target allows; signoff/pending lists each with its figure.
[frozen]
start = "build/r2/eco2/11_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["TopMetal1", "TopVia2", "TopMetal2"]
reason = "the releases after 2.0 change its routed layout by ECO, and are held to its masks below Metal1"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 100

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
