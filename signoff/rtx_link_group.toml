include = "signoff/rtx_link_group.limits.toml"
design = "designs/rtx_link_group.json"

[files]
synth = "build/rtx_link_group/base/results/1_2_yosys.v"
odb = "build/rtx_link_group/base/results/6_final.odb"
gds = "build/rtx_link_group/base/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rtx_link_group.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtx_link_group.sdc"]

# The partition's own port budgets, derived in its constraints from the revised top's budgets.
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["scan_*"]
modes = ["*shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram7_256x32"

[[allow]]
what = "unread_input"
names = ["lg_rx_data[0]", "lg_rx_data[1]", "lg_rx_data[2]", "lg_rx_data[3]", "lg_rx_data[4]", "lg_rx_data[5]", "lg_rx_data[6]", "lg_rx_data[7]", "lg_rx_data[8]", "lg_rx_data[9]", "lg_rx_data[10]", "lg_rx_data[11]"]
reason = "bits 11 to 0 of a link cell are unused by every kind and ignored on receipt"

[[allow]]
what = "constant_output"
names = ["lg_tx_data[0]", "lg_tx_data[1]", "lg_tx_data[2]", "lg_tx_data[3]", "lg_tx_data[4]", "lg_tx_data[5]", "lg_tx_data[6]", "lg_tx_data[7]", "lg_tx_data[8]", "lg_tx_data[9]", "lg_tx_data[10]", "lg_tx_data[11]"]
reason = "bits 11 to 0 of a link cell are unused by every kind and sent as 0"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop after floorplan and stitches the chains after global placement; the RTL leaves scan_in open and ties scan_out low"
