# Far atomic engine: sign-off configuration

include = "signoff/atomic_engine.limits.toml"
design = "design.json"
patience = 4

# the flow's results folder; a trial run elsewhere is judged with -D results=FOLDER
[vars]
results = "build/flow/results/asap7/atomic_engine/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# functional and scan-shift modes from one constraint file
[[mode]]
name = "func"
sdc = ["constraints/atomic_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/atomic_engine.sdc"]

# macros, with the project's own simulation models
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# scan chains are stitched after placement
[[inserted]]
hold = { test_scan_en = 0, test_mode = 0 }
ports = ["test_scan_out*"]
stage = "layout"
reason = "scan flops are swapped after floorplan and chained after global placement"

# resets: asserted at once, released through two-stage synchronizers
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "presetn"]
reason = "in shift the reset synchronizers are bypassed and the pins drive the resets, so that scan controls them"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.sync_stage1_n", "u_core_reset.sync_stage2_n"]
reason = "core reset pin, released through u_core_reset"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.sync_stage1_n", "u_apb_reset.sync_stage2_n"]
reason = "APB reset pin, released through u_apb_reset"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.sync_stage2_n"]
reason = "the synchronized core reset is shown in STATUS through u_core_reset_sync in pclk"

# level handshakes and status bits between pclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_registers.bist_ack", "u_apb_registers.bist_request", "u_apb_registers.core_ack", "u_apb_registers.core_request", "u_apb_registers.ctrl_link_up", "u_apb_registers.ids_moving", "u_apb_registers.status_core"]
reason = "four-phase request and acknowledge of the core register access and the BIST start, CTRL.LINK_UP, the mark of a change to NODE_ID or CORE_BASE and the registered status bits, each through a bit_synchronizer"

# held data, taken on an edge of a synchronized handshake
[[crossing]]
scheme = "qualified"
from = ["u_apb_registers.core_select", "u_apb_registers.core_clear"]
to = ["u_apb_registers.command_select", "u_apb_registers.command_clear"]
reason = "held in pclk from the request until its acknowledge, and taken in clk on the rising edge of the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_registers.holding"]
to = ["u_apb_registers.apb_prdata"]
reason = "loaded in clk before the acknowledge rises and read in pclk once the synchronized acknowledge is seen"

[[crossing]]
scheme = "qualified"
from = ["u_memory_bist.fail"]
to = ["u_apb_registers.fail_status"]
reason = "stable from before BIST done rises until the next start, and taken in pclk on the rising edge of the synchronized done"

# node identifiers, copied into clk
[[crossing]]
scheme = "qualified"
from = ["u_apb_registers.ctrl_node_id", "u_apb_registers.ctrl_core_base"]
to = ["u_apb_registers.node_id", "u_apb_registers.core_base"]
reason = "CTRL.NODE_ID and CTRL.CORE_BASE change only at the end of a pclk cycle in which ids_moving is high, raised a cycle before by the setup of a CTRL write or by an APB reset, and clk loads its copy only while the synchronized ids_moving is low and the receive link is in STOP with the transmit link in STOP or the engine idle"

# Bump landings of the die of 379.08 x 189.54 um, each given by the M9 straps
# under it. flow/pdn.tcl generates this block as power_sources.toml in the
# results folder, and it is copied here from the floorplan of 4ddf93c.
# scripts/check_floorplan.py fails when the two differ, so copy it again
# whenever the die changes.
# VDD landings, 20 um squares centred at (12.5, 12.5), (12.5, 112.5), (62.5, 62.5), (62.5, 162.5), (112.5, 12.5), (112.5, 112.5), (162.5, 62.5), (162.5, 162.5), (212.5, 12.5), (212.5, 112.5), (262.5, 62.5), (262.5, 162.5), (312.5, 12.5), (312.5, 112.5), (362.5, 62.5), (362.5, 162.5)
# VSS landings, 20 um squares centred at (12.5, 62.5), (12.5, 162.5), (62.5, 12.5), (62.5, 112.5), (112.5, 62.5), (112.5, 162.5), (162.5, 12.5), (162.5, 112.5), (212.5, 62.5), (212.5, 162.5), (262.5, 12.5), (262.5, 112.5), (312.5, 62.5), (312.5, 162.5), (362.5, 12.5), (362.5, 112.5)
[power]
sources.VDD = [["M9", 5.000, 3.500], ["M9", 5.000, 5.500], ["M9", 5.000, 7.500], ["M9", 5.000, 9.500], ["M9", 5.000, 11.500], ["M9", 5.000, 13.500], ["M9", 5.000, 15.500], ["M9", 5.000, 17.500], ["M9", 5.000, 19.500], ["M9", 5.000, 21.500], ["M9", 11.000, 3.500], ["M9", 11.000, 5.500], ["M9", 11.000, 7.500], ["M9", 11.000, 9.500], ["M9", 11.000, 11.500], ["M9", 11.000, 13.500], ["M9", 11.000, 15.500], ["M9", 11.000, 17.500], ["M9", 11.000, 19.500], ["M9", 11.000, 21.500], ["M9", 17.000, 3.500], ["M9", 17.000, 5.500], ["M9", 17.000, 7.500], ["M9", 17.000, 9.500], ["M9", 17.000, 11.500], ["M9", 17.000, 13.500], ["M9", 17.000, 15.500], ["M9", 17.000, 17.500], ["M9", 17.000, 19.500], ["M9", 17.000, 21.500], ["M9", 5.000, 103.500], ["M9", 5.000, 105.500], ["M9", 5.000, 107.500], ["M9", 5.000, 109.500], ["M9", 5.000, 111.500], ["M9", 5.000, 113.500], ["M9", 5.000, 115.500], ["M9", 5.000, 117.500], ["M9", 5.000, 119.500], ["M9", 5.000, 121.500], ["M9", 11.000, 103.500], ["M9", 11.000, 105.500], ["M9", 11.000, 107.500], ["M9", 11.000, 109.500], ["M9", 11.000, 111.500], ["M9", 11.000, 113.500], ["M9", 11.000, 115.500], ["M9", 11.000, 117.500], ["M9", 11.000, 119.500], ["M9", 11.000, 121.500], ["M9", 17.000, 103.500], ["M9", 17.000, 105.500], ["M9", 17.000, 107.500], ["M9", 17.000, 109.500], ["M9", 17.000, 111.500], ["M9", 17.000, 113.500], ["M9", 17.000, 115.500], ["M9", 17.000, 117.500], ["M9", 17.000, 119.500], ["M9", 17.000, 121.500], ["M9", 59.000, 53.500], ["M9", 59.000, 55.500], ["M9", 59.000, 57.500], ["M9", 59.000, 59.500], ["M9", 59.000, 61.500], ["M9", 59.000, 63.500], ["M9", 59.000, 65.500], ["M9", 59.000, 67.500], ["M9", 59.000, 69.500], ["M9", 59.000, 71.500], ["M9", 65.000, 53.500], ["M9", 65.000, 55.500], ["M9", 65.000, 57.500], ["M9", 65.000, 59.500], ["M9", 65.000, 61.500], ["M9", 65.000, 63.500], ["M9", 65.000, 65.500], ["M9", 65.000, 67.500], ["M9", 65.000, 69.500], ["M9", 65.000, 71.500], ["M9", 71.000, 53.500], ["M9", 71.000, 55.500], ["M9", 71.000, 57.500], ["M9", 71.000, 59.500], ["M9", 71.000, 61.500], ["M9", 71.000, 63.500], ["M9", 71.000, 65.500], ["M9", 71.000, 67.500], ["M9", 71.000, 69.500], ["M9", 71.000, 71.500], ["M9", 59.000, 153.500], ["M9", 59.000, 155.500], ["M9", 59.000, 157.500], ["M9", 59.000, 159.500], ["M9", 59.000, 161.500], ["M9", 59.000, 163.500], ["M9", 59.000, 165.500], ["M9", 59.000, 167.500], ["M9", 59.000, 169.500], ["M9", 59.000, 171.500], ["M9", 65.000, 153.500], ["M9", 65.000, 155.500], ["M9", 65.000, 157.500], ["M9", 65.000, 159.500], ["M9", 65.000, 161.500], ["M9", 65.000, 163.500], ["M9", 65.000, 165.500], ["M9", 65.000, 167.500], ["M9", 65.000, 169.500], ["M9", 65.000, 171.500], ["M9", 71.000, 153.500], ["M9", 71.000, 155.500], ["M9", 71.000, 157.500], ["M9", 71.000, 159.500], ["M9", 71.000, 161.500], ["M9", 71.000, 163.500], ["M9", 71.000, 165.500], ["M9", 71.000, 167.500], ["M9", 71.000, 169.500], ["M9", 71.000, 171.500], ["M9", 107.000, 3.500], ["M9", 107.000, 5.500], ["M9", 107.000, 7.500], ["M9", 107.000, 9.500], ["M9", 107.000, 11.500], ["M9", 107.000, 13.500], ["M9", 107.000, 15.500], ["M9", 107.000, 17.500], ["M9", 107.000, 19.500], ["M9", 107.000, 21.500], ["M9", 113.000, 3.500], ["M9", 113.000, 5.500], ["M9", 113.000, 7.500], ["M9", 113.000, 9.500], ["M9", 113.000, 11.500], ["M9", 113.000, 13.500], ["M9", 113.000, 15.500], ["M9", 113.000, 17.500], ["M9", 113.000, 19.500], ["M9", 113.000, 21.500], ["M9", 119.000, 3.500], ["M9", 119.000, 5.500], ["M9", 119.000, 7.500], ["M9", 119.000, 9.500], ["M9", 119.000, 11.500], ["M9", 119.000, 13.500], ["M9", 119.000, 15.500], ["M9", 119.000, 17.500], ["M9", 119.000, 19.500], ["M9", 119.000, 21.500], ["M9", 107.000, 103.500], ["M9", 107.000, 105.500], ["M9", 107.000, 107.500], ["M9", 107.000, 109.500], ["M9", 107.000, 111.500], ["M9", 107.000, 113.500], ["M9", 107.000, 115.500], ["M9", 107.000, 117.500], ["M9", 107.000, 119.500], ["M9", 107.000, 121.500], ["M9", 113.000, 103.500], ["M9", 113.000, 105.500], ["M9", 113.000, 107.500], ["M9", 113.000, 109.500], ["M9", 113.000, 111.500], ["M9", 113.000, 113.500], ["M9", 113.000, 115.500], ["M9", 113.000, 117.500], ["M9", 113.000, 119.500], ["M9", 113.000, 121.500], ["M9", 119.000, 103.500], ["M9", 119.000, 105.500], ["M9", 119.000, 107.500], ["M9", 119.000, 109.500], ["M9", 119.000, 111.500], ["M9", 119.000, 113.500], ["M9", 119.000, 115.500], ["M9", 119.000, 117.500], ["M9", 119.000, 119.500], ["M9", 119.000, 121.500], ["M9", 155.000, 53.500], ["M9", 155.000, 55.500], ["M9", 155.000, 57.500], ["M9", 155.000, 59.500], ["M9", 155.000, 61.500], ["M9", 155.000, 63.500], ["M9", 155.000, 65.500], ["M9", 155.000, 67.500], ["M9", 155.000, 69.500], ["M9", 155.000, 71.500], ["M9", 161.000, 53.500], ["M9", 161.000, 55.500], ["M9", 161.000, 57.500], ["M9", 161.000, 59.500], ["M9", 161.000, 61.500], ["M9", 161.000, 63.500], ["M9", 161.000, 65.500], ["M9", 161.000, 67.500], ["M9", 161.000, 69.500], ["M9", 161.000, 71.500], ["M9", 167.000, 53.500], ["M9", 167.000, 55.500], ["M9", 167.000, 57.500], ["M9", 167.000, 59.500], ["M9", 167.000, 61.500], ["M9", 167.000, 63.500], ["M9", 167.000, 65.500], ["M9", 167.000, 67.500], ["M9", 167.000, 69.500], ["M9", 167.000, 71.500], ["M9", 155.000, 153.500], ["M9", 155.000, 155.500], ["M9", 155.000, 157.500], ["M9", 155.000, 159.500], ["M9", 155.000, 161.500], ["M9", 155.000, 163.500], ["M9", 155.000, 165.500], ["M9", 155.000, 167.500], ["M9", 155.000, 169.500], ["M9", 155.000, 171.500], ["M9", 161.000, 153.500], ["M9", 161.000, 155.500], ["M9", 161.000, 157.500], ["M9", 161.000, 159.500], ["M9", 161.000, 161.500], ["M9", 161.000, 163.500], ["M9", 161.000, 165.500], ["M9", 161.000, 167.500], ["M9", 161.000, 169.500], ["M9", 161.000, 171.500], ["M9", 167.000, 153.500], ["M9", 167.000, 155.500], ["M9", 167.000, 157.500], ["M9", 167.000, 159.500], ["M9", 167.000, 161.500], ["M9", 167.000, 163.500], ["M9", 167.000, 165.500], ["M9", 167.000, 167.500], ["M9", 167.000, 169.500], ["M9", 167.000, 171.500], ["M9", 209.000, 3.500], ["M9", 209.000, 5.500], ["M9", 209.000, 7.500], ["M9", 209.000, 9.500], ["M9", 209.000, 11.500], ["M9", 209.000, 13.500], ["M9", 209.000, 15.500], ["M9", 209.000, 17.500], ["M9", 209.000, 19.500], ["M9", 209.000, 21.500], ["M9", 215.000, 3.500], ["M9", 215.000, 5.500], ["M9", 215.000, 7.500], ["M9", 215.000, 9.500], ["M9", 215.000, 11.500], ["M9", 215.000, 13.500], ["M9", 215.000, 15.500], ["M9", 215.000, 17.500], ["M9", 215.000, 19.500], ["M9", 215.000, 21.500], ["M9", 221.000, 3.500], ["M9", 221.000, 5.500], ["M9", 221.000, 7.500], ["M9", 221.000, 9.500], ["M9", 221.000, 11.500], ["M9", 221.000, 13.500], ["M9", 221.000, 15.500], ["M9", 221.000, 17.500], ["M9", 221.000, 19.500], ["M9", 221.000, 21.500], ["M9", 209.000, 103.500], ["M9", 209.000, 105.500], ["M9", 209.000, 107.500], ["M9", 209.000, 109.500], ["M9", 209.000, 111.500], ["M9", 209.000, 113.500], ["M9", 209.000, 115.500], ["M9", 209.000, 117.500], ["M9", 209.000, 119.500], ["M9", 209.000, 121.500], ["M9", 215.000, 103.500], ["M9", 215.000, 105.500], ["M9", 215.000, 107.500], ["M9", 215.000, 109.500], ["M9", 215.000, 111.500], ["M9", 215.000, 113.500], ["M9", 215.000, 115.500], ["M9", 215.000, 117.500], ["M9", 215.000, 119.500], ["M9", 215.000, 121.500], ["M9", 221.000, 103.500], ["M9", 221.000, 105.500], ["M9", 221.000, 107.500], ["M9", 221.000, 109.500], ["M9", 221.000, 111.500], ["M9", 221.000, 113.500], ["M9", 221.000, 115.500], ["M9", 221.000, 117.500], ["M9", 221.000, 119.500], ["M9", 221.000, 121.500], ["M9", 257.000, 53.500], ["M9", 257.000, 55.500], ["M9", 257.000, 57.500], ["M9", 257.000, 59.500], ["M9", 257.000, 61.500], ["M9", 257.000, 63.500], ["M9", 257.000, 65.500], ["M9", 257.000, 67.500], ["M9", 257.000, 69.500], ["M9", 257.000, 71.500], ["M9", 263.000, 53.500], ["M9", 263.000, 55.500], ["M9", 263.000, 57.500], ["M9", 263.000, 59.500], ["M9", 263.000, 61.500], ["M9", 263.000, 63.500], ["M9", 263.000, 65.500], ["M9", 263.000, 67.500], ["M9", 263.000, 69.500], ["M9", 263.000, 71.500], ["M9", 269.000, 53.500], ["M9", 269.000, 55.500], ["M9", 269.000, 57.500], ["M9", 269.000, 59.500], ["M9", 269.000, 61.500], ["M9", 269.000, 63.500], ["M9", 269.000, 65.500], ["M9", 269.000, 67.500], ["M9", 269.000, 69.500], ["M9", 269.000, 71.500], ["M9", 257.000, 153.500], ["M9", 257.000, 155.500], ["M9", 257.000, 157.500], ["M9", 257.000, 159.500], ["M9", 257.000, 161.500], ["M9", 257.000, 163.500], ["M9", 257.000, 165.500], ["M9", 257.000, 167.500], ["M9", 257.000, 169.500], ["M9", 257.000, 171.500], ["M9", 263.000, 153.500], ["M9", 263.000, 155.500], ["M9", 263.000, 157.500], ["M9", 263.000, 159.500], ["M9", 263.000, 161.500], ["M9", 263.000, 163.500], ["M9", 263.000, 165.500], ["M9", 263.000, 167.500], ["M9", 263.000, 169.500], ["M9", 263.000, 171.500], ["M9", 269.000, 153.500], ["M9", 269.000, 155.500], ["M9", 269.000, 157.500], ["M9", 269.000, 159.500], ["M9", 269.000, 161.500], ["M9", 269.000, 163.500], ["M9", 269.000, 165.500], ["M9", 269.000, 167.500], ["M9", 269.000, 169.500], ["M9", 269.000, 171.500], ["M9", 305.000, 3.500], ["M9", 305.000, 5.500], ["M9", 305.000, 7.500], ["M9", 305.000, 9.500], ["M9", 305.000, 11.500], ["M9", 305.000, 13.500], ["M9", 305.000, 15.500], ["M9", 305.000, 17.500], ["M9", 305.000, 19.500], ["M9", 305.000, 21.500], ["M9", 311.000, 3.500], ["M9", 311.000, 5.500], ["M9", 311.000, 7.500], ["M9", 311.000, 9.500], ["M9", 311.000, 11.500], ["M9", 311.000, 13.500], ["M9", 311.000, 15.500], ["M9", 311.000, 17.500], ["M9", 311.000, 19.500], ["M9", 311.000, 21.500], ["M9", 317.000, 3.500], ["M9", 317.000, 5.500], ["M9", 317.000, 7.500], ["M9", 317.000, 9.500], ["M9", 317.000, 11.500], ["M9", 317.000, 13.500], ["M9", 317.000, 15.500], ["M9", 317.000, 17.500], ["M9", 317.000, 19.500], ["M9", 317.000, 21.500], ["M9", 305.000, 103.500], ["M9", 305.000, 105.500], ["M9", 305.000, 107.500], ["M9", 305.000, 109.500], ["M9", 305.000, 111.500], ["M9", 305.000, 113.500], ["M9", 305.000, 115.500], ["M9", 305.000, 117.500], ["M9", 305.000, 119.500], ["M9", 305.000, 121.500], ["M9", 311.000, 103.500], ["M9", 311.000, 105.500], ["M9", 311.000, 107.500], ["M9", 311.000, 109.500], ["M9", 311.000, 111.500], ["M9", 311.000, 113.500], ["M9", 311.000, 115.500], ["M9", 311.000, 117.500], ["M9", 311.000, 119.500], ["M9", 311.000, 121.500], ["M9", 317.000, 103.500], ["M9", 317.000, 105.500], ["M9", 317.000, 107.500], ["M9", 317.000, 109.500], ["M9", 317.000, 111.500], ["M9", 317.000, 113.500], ["M9", 317.000, 115.500], ["M9", 317.000, 117.500], ["M9", 317.000, 119.500], ["M9", 317.000, 121.500], ["M9", 359.000, 53.500], ["M9", 359.000, 55.500], ["M9", 359.000, 57.500], ["M9", 359.000, 59.500], ["M9", 359.000, 61.500], ["M9", 359.000, 63.500], ["M9", 359.000, 65.500], ["M9", 359.000, 67.500], ["M9", 359.000, 69.500], ["M9", 359.000, 71.500], ["M9", 365.000, 53.500], ["M9", 365.000, 55.500], ["M9", 365.000, 57.500], ["M9", 365.000, 59.500], ["M9", 365.000, 61.500], ["M9", 365.000, 63.500], ["M9", 365.000, 65.500], ["M9", 365.000, 67.500], ["M9", 365.000, 69.500], ["M9", 365.000, 71.500], ["M9", 371.000, 53.500], ["M9", 371.000, 55.500], ["M9", 371.000, 57.500], ["M9", 371.000, 59.500], ["M9", 371.000, 61.500], ["M9", 371.000, 63.500], ["M9", 371.000, 65.500], ["M9", 371.000, 67.500], ["M9", 371.000, 69.500], ["M9", 371.000, 71.500], ["M9", 359.000, 153.500], ["M9", 359.000, 155.500], ["M9", 359.000, 157.500], ["M9", 359.000, 159.500], ["M9", 359.000, 161.500], ["M9", 359.000, 163.500], ["M9", 359.000, 165.500], ["M9", 359.000, 167.500], ["M9", 359.000, 169.500], ["M9", 359.000, 171.500], ["M9", 365.000, 153.500], ["M9", 365.000, 155.500], ["M9", 365.000, 157.500], ["M9", 365.000, 159.500], ["M9", 365.000, 161.500], ["M9", 365.000, 163.500], ["M9", 365.000, 165.500], ["M9", 365.000, 167.500], ["M9", 365.000, 169.500], ["M9", 365.000, 171.500], ["M9", 371.000, 153.500], ["M9", 371.000, 155.500], ["M9", 371.000, 157.500], ["M9", 371.000, 159.500], ["M9", 371.000, 161.500], ["M9", 371.000, 163.500], ["M9", 371.000, 165.500], ["M9", 371.000, 167.500], ["M9", 371.000, 169.500], ["M9", 371.000, 171.500]]
sources.VSS = [["M9", 8.000, 53.500], ["M9", 8.000, 55.500], ["M9", 8.000, 57.500], ["M9", 8.000, 59.500], ["M9", 8.000, 61.500], ["M9", 8.000, 63.500], ["M9", 8.000, 65.500], ["M9", 8.000, 67.500], ["M9", 8.000, 69.500], ["M9", 8.000, 71.500], ["M9", 14.000, 53.500], ["M9", 14.000, 55.500], ["M9", 14.000, 57.500], ["M9", 14.000, 59.500], ["M9", 14.000, 61.500], ["M9", 14.000, 63.500], ["M9", 14.000, 65.500], ["M9", 14.000, 67.500], ["M9", 14.000, 69.500], ["M9", 14.000, 71.500], ["M9", 20.000, 53.500], ["M9", 20.000, 55.500], ["M9", 20.000, 57.500], ["M9", 20.000, 59.500], ["M9", 20.000, 61.500], ["M9", 20.000, 63.500], ["M9", 20.000, 65.500], ["M9", 20.000, 67.500], ["M9", 20.000, 69.500], ["M9", 20.000, 71.500], ["M9", 8.000, 153.500], ["M9", 8.000, 155.500], ["M9", 8.000, 157.500], ["M9", 8.000, 159.500], ["M9", 8.000, 161.500], ["M9", 8.000, 163.500], ["M9", 8.000, 165.500], ["M9", 8.000, 167.500], ["M9", 8.000, 169.500], ["M9", 8.000, 171.500], ["M9", 14.000, 153.500], ["M9", 14.000, 155.500], ["M9", 14.000, 157.500], ["M9", 14.000, 159.500], ["M9", 14.000, 161.500], ["M9", 14.000, 163.500], ["M9", 14.000, 165.500], ["M9", 14.000, 167.500], ["M9", 14.000, 169.500], ["M9", 14.000, 171.500], ["M9", 20.000, 153.500], ["M9", 20.000, 155.500], ["M9", 20.000, 157.500], ["M9", 20.000, 159.500], ["M9", 20.000, 161.500], ["M9", 20.000, 163.500], ["M9", 20.000, 165.500], ["M9", 20.000, 167.500], ["M9", 20.000, 169.500], ["M9", 20.000, 171.500], ["M9", 56.000, 3.500], ["M9", 56.000, 5.500], ["M9", 56.000, 7.500], ["M9", 56.000, 9.500], ["M9", 56.000, 11.500], ["M9", 56.000, 13.500], ["M9", 56.000, 15.500], ["M9", 56.000, 17.500], ["M9", 56.000, 19.500], ["M9", 56.000, 21.500], ["M9", 62.000, 3.500], ["M9", 62.000, 5.500], ["M9", 62.000, 7.500], ["M9", 62.000, 9.500], ["M9", 62.000, 11.500], ["M9", 62.000, 13.500], ["M9", 62.000, 15.500], ["M9", 62.000, 17.500], ["M9", 62.000, 19.500], ["M9", 62.000, 21.500], ["M9", 68.000, 3.500], ["M9", 68.000, 5.500], ["M9", 68.000, 7.500], ["M9", 68.000, 9.500], ["M9", 68.000, 11.500], ["M9", 68.000, 13.500], ["M9", 68.000, 15.500], ["M9", 68.000, 17.500], ["M9", 68.000, 19.500], ["M9", 68.000, 21.500], ["M9", 56.000, 103.500], ["M9", 56.000, 105.500], ["M9", 56.000, 107.500], ["M9", 56.000, 109.500], ["M9", 56.000, 111.500], ["M9", 56.000, 113.500], ["M9", 56.000, 115.500], ["M9", 56.000, 117.500], ["M9", 56.000, 119.500], ["M9", 56.000, 121.500], ["M9", 62.000, 103.500], ["M9", 62.000, 105.500], ["M9", 62.000, 107.500], ["M9", 62.000, 109.500], ["M9", 62.000, 111.500], ["M9", 62.000, 113.500], ["M9", 62.000, 115.500], ["M9", 62.000, 117.500], ["M9", 62.000, 119.500], ["M9", 62.000, 121.500], ["M9", 68.000, 103.500], ["M9", 68.000, 105.500], ["M9", 68.000, 107.500], ["M9", 68.000, 109.500], ["M9", 68.000, 111.500], ["M9", 68.000, 113.500], ["M9", 68.000, 115.500], ["M9", 68.000, 117.500], ["M9", 68.000, 119.500], ["M9", 68.000, 121.500], ["M9", 104.000, 53.500], ["M9", 104.000, 55.500], ["M9", 104.000, 57.500], ["M9", 104.000, 59.500], ["M9", 104.000, 61.500], ["M9", 104.000, 63.500], ["M9", 104.000, 65.500], ["M9", 104.000, 67.500], ["M9", 104.000, 69.500], ["M9", 104.000, 71.500], ["M9", 110.000, 53.500], ["M9", 110.000, 55.500], ["M9", 110.000, 57.500], ["M9", 110.000, 59.500], ["M9", 110.000, 61.500], ["M9", 110.000, 63.500], ["M9", 110.000, 65.500], ["M9", 110.000, 67.500], ["M9", 110.000, 69.500], ["M9", 110.000, 71.500], ["M9", 116.000, 53.500], ["M9", 116.000, 55.500], ["M9", 116.000, 57.500], ["M9", 116.000, 59.500], ["M9", 116.000, 61.500], ["M9", 116.000, 63.500], ["M9", 116.000, 65.500], ["M9", 116.000, 67.500], ["M9", 116.000, 69.500], ["M9", 116.000, 71.500], ["M9", 104.000, 153.500], ["M9", 104.000, 155.500], ["M9", 104.000, 157.500], ["M9", 104.000, 159.500], ["M9", 104.000, 161.500], ["M9", 104.000, 163.500], ["M9", 104.000, 165.500], ["M9", 104.000, 167.500], ["M9", 104.000, 169.500], ["M9", 104.000, 171.500], ["M9", 110.000, 153.500], ["M9", 110.000, 155.500], ["M9", 110.000, 157.500], ["M9", 110.000, 159.500], ["M9", 110.000, 161.500], ["M9", 110.000, 163.500], ["M9", 110.000, 165.500], ["M9", 110.000, 167.500], ["M9", 110.000, 169.500], ["M9", 110.000, 171.500], ["M9", 116.000, 153.500], ["M9", 116.000, 155.500], ["M9", 116.000, 157.500], ["M9", 116.000, 159.500], ["M9", 116.000, 161.500], ["M9", 116.000, 163.500], ["M9", 116.000, 165.500], ["M9", 116.000, 167.500], ["M9", 116.000, 169.500], ["M9", 116.000, 171.500], ["M9", 158.000, 3.500], ["M9", 158.000, 5.500], ["M9", 158.000, 7.500], ["M9", 158.000, 9.500], ["M9", 158.000, 11.500], ["M9", 158.000, 13.500], ["M9", 158.000, 15.500], ["M9", 158.000, 17.500], ["M9", 158.000, 19.500], ["M9", 158.000, 21.500], ["M9", 164.000, 3.500], ["M9", 164.000, 5.500], ["M9", 164.000, 7.500], ["M9", 164.000, 9.500], ["M9", 164.000, 11.500], ["M9", 164.000, 13.500], ["M9", 164.000, 15.500], ["M9", 164.000, 17.500], ["M9", 164.000, 19.500], ["M9", 164.000, 21.500], ["M9", 170.000, 3.500], ["M9", 170.000, 5.500], ["M9", 170.000, 7.500], ["M9", 170.000, 9.500], ["M9", 170.000, 11.500], ["M9", 170.000, 13.500], ["M9", 170.000, 15.500], ["M9", 170.000, 17.500], ["M9", 170.000, 19.500], ["M9", 170.000, 21.500], ["M9", 158.000, 103.500], ["M9", 158.000, 105.500], ["M9", 158.000, 107.500], ["M9", 158.000, 109.500], ["M9", 158.000, 111.500], ["M9", 158.000, 113.500], ["M9", 158.000, 115.500], ["M9", 158.000, 117.500], ["M9", 158.000, 119.500], ["M9", 158.000, 121.500], ["M9", 164.000, 103.500], ["M9", 164.000, 105.500], ["M9", 164.000, 107.500], ["M9", 164.000, 109.500], ["M9", 164.000, 111.500], ["M9", 164.000, 113.500], ["M9", 164.000, 115.500], ["M9", 164.000, 117.500], ["M9", 164.000, 119.500], ["M9", 164.000, 121.500], ["M9", 170.000, 103.500], ["M9", 170.000, 105.500], ["M9", 170.000, 107.500], ["M9", 170.000, 109.500], ["M9", 170.000, 111.500], ["M9", 170.000, 113.500], ["M9", 170.000, 115.500], ["M9", 170.000, 117.500], ["M9", 170.000, 119.500], ["M9", 170.000, 121.500], ["M9", 206.000, 53.500], ["M9", 206.000, 55.500], ["M9", 206.000, 57.500], ["M9", 206.000, 59.500], ["M9", 206.000, 61.500], ["M9", 206.000, 63.500], ["M9", 206.000, 65.500], ["M9", 206.000, 67.500], ["M9", 206.000, 69.500], ["M9", 206.000, 71.500], ["M9", 212.000, 53.500], ["M9", 212.000, 55.500], ["M9", 212.000, 57.500], ["M9", 212.000, 59.500], ["M9", 212.000, 61.500], ["M9", 212.000, 63.500], ["M9", 212.000, 65.500], ["M9", 212.000, 67.500], ["M9", 212.000, 69.500], ["M9", 212.000, 71.500], ["M9", 218.000, 53.500], ["M9", 218.000, 55.500], ["M9", 218.000, 57.500], ["M9", 218.000, 59.500], ["M9", 218.000, 61.500], ["M9", 218.000, 63.500], ["M9", 218.000, 65.500], ["M9", 218.000, 67.500], ["M9", 218.000, 69.500], ["M9", 218.000, 71.500], ["M9", 206.000, 153.500], ["M9", 206.000, 155.500], ["M9", 206.000, 157.500], ["M9", 206.000, 159.500], ["M9", 206.000, 161.500], ["M9", 206.000, 163.500], ["M9", 206.000, 165.500], ["M9", 206.000, 167.500], ["M9", 206.000, 169.500], ["M9", 206.000, 171.500], ["M9", 212.000, 153.500], ["M9", 212.000, 155.500], ["M9", 212.000, 157.500], ["M9", 212.000, 159.500], ["M9", 212.000, 161.500], ["M9", 212.000, 163.500], ["M9", 212.000, 165.500], ["M9", 212.000, 167.500], ["M9", 212.000, 169.500], ["M9", 212.000, 171.500], ["M9", 218.000, 153.500], ["M9", 218.000, 155.500], ["M9", 218.000, 157.500], ["M9", 218.000, 159.500], ["M9", 218.000, 161.500], ["M9", 218.000, 163.500], ["M9", 218.000, 165.500], ["M9", 218.000, 167.500], ["M9", 218.000, 169.500], ["M9", 218.000, 171.500], ["M9", 254.000, 3.500], ["M9", 254.000, 5.500], ["M9", 254.000, 7.500], ["M9", 254.000, 9.500], ["M9", 254.000, 11.500], ["M9", 254.000, 13.500], ["M9", 254.000, 15.500], ["M9", 254.000, 17.500], ["M9", 254.000, 19.500], ["M9", 254.000, 21.500], ["M9", 260.000, 3.500], ["M9", 260.000, 5.500], ["M9", 260.000, 7.500], ["M9", 260.000, 9.500], ["M9", 260.000, 11.500], ["M9", 260.000, 13.500], ["M9", 260.000, 15.500], ["M9", 260.000, 17.500], ["M9", 260.000, 19.500], ["M9", 260.000, 21.500], ["M9", 266.000, 3.500], ["M9", 266.000, 5.500], ["M9", 266.000, 7.500], ["M9", 266.000, 9.500], ["M9", 266.000, 11.500], ["M9", 266.000, 13.500], ["M9", 266.000, 15.500], ["M9", 266.000, 17.500], ["M9", 266.000, 19.500], ["M9", 266.000, 21.500], ["M9", 254.000, 103.500], ["M9", 254.000, 105.500], ["M9", 254.000, 107.500], ["M9", 254.000, 109.500], ["M9", 254.000, 111.500], ["M9", 254.000, 113.500], ["M9", 254.000, 115.500], ["M9", 254.000, 117.500], ["M9", 254.000, 119.500], ["M9", 254.000, 121.500], ["M9", 260.000, 103.500], ["M9", 260.000, 105.500], ["M9", 260.000, 107.500], ["M9", 260.000, 109.500], ["M9", 260.000, 111.500], ["M9", 260.000, 113.500], ["M9", 260.000, 115.500], ["M9", 260.000, 117.500], ["M9", 260.000, 119.500], ["M9", 260.000, 121.500], ["M9", 266.000, 103.500], ["M9", 266.000, 105.500], ["M9", 266.000, 107.500], ["M9", 266.000, 109.500], ["M9", 266.000, 111.500], ["M9", 266.000, 113.500], ["M9", 266.000, 115.500], ["M9", 266.000, 117.500], ["M9", 266.000, 119.500], ["M9", 266.000, 121.500], ["M9", 308.000, 53.500], ["M9", 308.000, 55.500], ["M9", 308.000, 57.500], ["M9", 308.000, 59.500], ["M9", 308.000, 61.500], ["M9", 308.000, 63.500], ["M9", 308.000, 65.500], ["M9", 308.000, 67.500], ["M9", 308.000, 69.500], ["M9", 308.000, 71.500], ["M9", 314.000, 53.500], ["M9", 314.000, 55.500], ["M9", 314.000, 57.500], ["M9", 314.000, 59.500], ["M9", 314.000, 61.500], ["M9", 314.000, 63.500], ["M9", 314.000, 65.500], ["M9", 314.000, 67.500], ["M9", 314.000, 69.500], ["M9", 314.000, 71.500], ["M9", 320.000, 53.500], ["M9", 320.000, 55.500], ["M9", 320.000, 57.500], ["M9", 320.000, 59.500], ["M9", 320.000, 61.500], ["M9", 320.000, 63.500], ["M9", 320.000, 65.500], ["M9", 320.000, 67.500], ["M9", 320.000, 69.500], ["M9", 320.000, 71.500], ["M9", 308.000, 153.500], ["M9", 308.000, 155.500], ["M9", 308.000, 157.500], ["M9", 308.000, 159.500], ["M9", 308.000, 161.500], ["M9", 308.000, 163.500], ["M9", 308.000, 165.500], ["M9", 308.000, 167.500], ["M9", 308.000, 169.500], ["M9", 308.000, 171.500], ["M9", 314.000, 153.500], ["M9", 314.000, 155.500], ["M9", 314.000, 157.500], ["M9", 314.000, 159.500], ["M9", 314.000, 161.500], ["M9", 314.000, 163.500], ["M9", 314.000, 165.500], ["M9", 314.000, 167.500], ["M9", 314.000, 169.500], ["M9", 314.000, 171.500], ["M9", 320.000, 153.500], ["M9", 320.000, 155.500], ["M9", 320.000, 157.500], ["M9", 320.000, 159.500], ["M9", 320.000, 161.500], ["M9", 320.000, 163.500], ["M9", 320.000, 165.500], ["M9", 320.000, 167.500], ["M9", 320.000, 169.500], ["M9", 320.000, 171.500], ["M9", 356.000, 3.500], ["M9", 356.000, 5.500], ["M9", 356.000, 7.500], ["M9", 356.000, 9.500], ["M9", 356.000, 11.500], ["M9", 356.000, 13.500], ["M9", 356.000, 15.500], ["M9", 356.000, 17.500], ["M9", 356.000, 19.500], ["M9", 356.000, 21.500], ["M9", 362.000, 3.500], ["M9", 362.000, 5.500], ["M9", 362.000, 7.500], ["M9", 362.000, 9.500], ["M9", 362.000, 11.500], ["M9", 362.000, 13.500], ["M9", 362.000, 15.500], ["M9", 362.000, 17.500], ["M9", 362.000, 19.500], ["M9", 362.000, 21.500], ["M9", 368.000, 3.500], ["M9", 368.000, 5.500], ["M9", 368.000, 7.500], ["M9", 368.000, 9.500], ["M9", 368.000, 11.500], ["M9", 368.000, 13.500], ["M9", 368.000, 15.500], ["M9", 368.000, 17.500], ["M9", 368.000, 19.500], ["M9", 368.000, 21.500], ["M9", 356.000, 103.500], ["M9", 356.000, 105.500], ["M9", 356.000, 107.500], ["M9", 356.000, 109.500], ["M9", 356.000, 111.500], ["M9", 356.000, 113.500], ["M9", 356.000, 115.500], ["M9", 356.000, 117.500], ["M9", 356.000, 119.500], ["M9", 356.000, 121.500], ["M9", 362.000, 103.500], ["M9", 362.000, 105.500], ["M9", 362.000, 107.500], ["M9", 362.000, 109.500], ["M9", 362.000, 111.500], ["M9", 362.000, 113.500], ["M9", 362.000, 115.500], ["M9", 362.000, 117.500], ["M9", 362.000, 119.500], ["M9", 362.000, 121.500], ["M9", 368.000, 103.500], ["M9", 368.000, 105.500], ["M9", 368.000, 107.500], ["M9", 368.000, 109.500], ["M9", 368.000, 111.500], ["M9", 368.000, 113.500], ["M9", 368.000, 115.500], ["M9", 368.000, 117.500], ["M9", 368.000, 119.500], ["M9", 368.000, 121.500]]
mode = "func"
workload = "test=workload"
from_ns = "full_load_start_ns"
to_ns = "full_load_end_ns"

# ports that the final netlist ties or leaves unread, field by field as the interface specification gives them
[[allow]]
what = "unread_input"
names = ["apb_pstrb[3]"]
reason = "no register has a writable field in byte 3, so its strobe selects nothing"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[15]", "apb_pwdata[1]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[2]", "apb_pwdata[30]", "apb_pwdata[31]", "apb_pwdata[3]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]"]
reason = "bits that no register holds as a writable field, so a write to them has no effect"

[[allow]]
what = "unread_input"
names = ["mesh_dat_in_flit[0]", "mesh_dat_in_flit[10]", "mesh_dat_in_flit[11]", "mesh_dat_in_flit[12]", "mesh_dat_in_flit[13]", "mesh_dat_in_flit[14]", "mesh_dat_in_flit[15]", "mesh_dat_in_flit[16]", "mesh_dat_in_flit[17]", "mesh_dat_in_flit[1]", "mesh_dat_in_flit[26]", "mesh_dat_in_flit[27]", "mesh_dat_in_flit[28]", "mesh_dat_in_flit[29]", "mesh_dat_in_flit[2]", "mesh_dat_in_flit[30]", "mesh_dat_in_flit[31]", "mesh_dat_in_flit[32]", "mesh_dat_in_flit[345]", "mesh_dat_in_flit[346]", "mesh_dat_in_flit[347]", "mesh_dat_in_flit[348]", "mesh_dat_in_flit[349]", "mesh_dat_in_flit[350]", "mesh_dat_in_flit[351]", "mesh_dat_in_flit[352]", "mesh_dat_in_flit[353]", "mesh_dat_in_flit[354]", "mesh_dat_in_flit[355]", "mesh_dat_in_flit[356]", "mesh_dat_in_flit[357]", "mesh_dat_in_flit[358]", "mesh_dat_in_flit[359]", "mesh_dat_in_flit[36]", "mesh_dat_in_flit[37]", "mesh_dat_in_flit[38]", "mesh_dat_in_flit[39]", "mesh_dat_in_flit[3]", "mesh_dat_in_flit[40]", "mesh_dat_in_flit[41]", "mesh_dat_in_flit[42]", "mesh_dat_in_flit[43]", "mesh_dat_in_flit[44]", "mesh_dat_in_flit[45]", "mesh_dat_in_flit[46]", "mesh_dat_in_flit[47]", "mesh_dat_in_flit[48]", "mesh_dat_in_flit[49]", "mesh_dat_in_flit[4]", "mesh_dat_in_flit[50]", "mesh_dat_in_flit[51]", "mesh_dat_in_flit[52]", "mesh_dat_in_flit[53]", "mesh_dat_in_flit[54]", "mesh_dat_in_flit[56]", "mesh_dat_in_flit[5]", "mesh_dat_in_flit[6]", "mesh_dat_in_flit[7]", "mesh_dat_in_flit[8]", "mesh_dat_in_flit[9]"]
reason = "bits of DAT in fields that the interface specification marks as ignored on input, QoS, TgtID and SrcID among them"

[[allow]]
what = "unread_input"
names = ["mesh_rsp_in_flit[0]", "mesh_rsp_in_flit[10]", "mesh_rsp_in_flit[11]", "mesh_rsp_in_flit[12]", "mesh_rsp_in_flit[13]", "mesh_rsp_in_flit[14]", "mesh_rsp_in_flit[15]", "mesh_rsp_in_flit[16]", "mesh_rsp_in_flit[17]", "mesh_rsp_in_flit[1]", "mesh_rsp_in_flit[24]", "mesh_rsp_in_flit[25]", "mesh_rsp_in_flit[2]", "mesh_rsp_in_flit[30]", "mesh_rsp_in_flit[31]", "mesh_rsp_in_flit[32]", "mesh_rsp_in_flit[33]", "mesh_rsp_in_flit[34]", "mesh_rsp_in_flit[35]", "mesh_rsp_in_flit[36]", "mesh_rsp_in_flit[37]", "mesh_rsp_in_flit[38]", "mesh_rsp_in_flit[39]", "mesh_rsp_in_flit[3]", "mesh_rsp_in_flit[40]", "mesh_rsp_in_flit[41]", "mesh_rsp_in_flit[42]", "mesh_rsp_in_flit[43]", "mesh_rsp_in_flit[44]", "mesh_rsp_in_flit[45]", "mesh_rsp_in_flit[46]", "mesh_rsp_in_flit[47]", "mesh_rsp_in_flit[48]", "mesh_rsp_in_flit[49]", "mesh_rsp_in_flit[4]", "mesh_rsp_in_flit[50]", "mesh_rsp_in_flit[51]", "mesh_rsp_in_flit[52]", "mesh_rsp_in_flit[53]", "mesh_rsp_in_flit[54]", "mesh_rsp_in_flit[55]", "mesh_rsp_in_flit[56]", "mesh_rsp_in_flit[57]", "mesh_rsp_in_flit[58]", "mesh_rsp_in_flit[59]", "mesh_rsp_in_flit[5]", "mesh_rsp_in_flit[60]", "mesh_rsp_in_flit[61]", "mesh_rsp_in_flit[62]", "mesh_rsp_in_flit[63]", "mesh_rsp_in_flit[6]", "mesh_rsp_in_flit[7]", "mesh_rsp_in_flit[8]", "mesh_rsp_in_flit[9]"]
reason = "bits of RSP in fields that the interface specification marks as ignored on input, QoS, TgtID and SrcID among them"

[[allow]]
what = "unread_input"
names = ["tag_handoff[122]", "tag_handoff[123]", "tag_handoff[124]", "tag_handoff[125]", "tag_handoff[126]", "tag_handoff[127]"]
reason = "the directory state (123:122) is recorded and not used, so synthesis removes it; bits 127:124 are reserved"
