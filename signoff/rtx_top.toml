include = "signoff/rtx_top.limits.toml"
design = "designs/rtx_top.json"

[vars]
group = "base"

[files]
synth = "build/rtx_top/base/results/1_2_yosys.v"
odb = "build/rtx_top/base/results/6_final.odb"
gds = "build/rtx_top/base/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rtx_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtx_top.sdc"]

# Scan ports in the functional modes, and every port in shift, where the SDC keeps the
# functional budgets and gives scan half the shift period.
[[timing.port]]
name = ["scan_*"]
modes = ["*func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

[[timing.port]]
name = ["scan_*", "reg_*"]
modes = ["*shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["qm_*"]
modes = ["*shift"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

[[timing.port]]
name = ["lg*"]
modes = ["*shift"]
input_ns = [0.0, 0.422]
output_ns = [0.0, 0.422]

[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "rtx_link_group"
lef = "build/rtx_link_group/$group/views/rtx_link_group.lef"
gds = "build/rtx_link_group/$group/results/6_final.gds"
lib = { slow = "build/rtx_link_group/$group/views/rtx_link_group_slow.lib", typical = "build/rtx_link_group/$group/views/rtx_link_group_typical.lib", fast = "build/rtx_link_group/$group/views/rtx_link_group_fast.lib" }

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronised for assertion and release in its own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "in shift the first stage of each reset synchroniser is a scan flop whose mux also takes the chain; the pin still reaches that stage alone"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs*request_level*"]
reason = "request level of the register port's four-phase handshake, into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs*acknowledge_level*"]
reason = "acknowledge level of the register port's four-phase handshake, back into reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_regs*hold_write*", "u_regs*hold_address*", "u_regs*hold_write_data*"]
reason = "access held on the reg_clk side from capture until the acknowledge returns; the core side reads it only once the synchronised request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regs*read_hold*"]
reason = "read data held on the core_clk side until the request falls; the reg_clk side takes it only once the synchronised acknowledge is seen"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop after floorplan and stitches the top's own chains 16 to 19 after global placement; the RTL ties those scan outputs low"
