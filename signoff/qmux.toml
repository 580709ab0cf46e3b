# Quetzal-MUX sign-off configuration

include = "signoff/qmux.limits.toml"
design = "design.json"

# About 55,000 cells flat with ten macros
patience = 4

# The back end's variant: route, unless a run names another with
# -D variant=NAME
[vars]
variant = "route"

[files]
synth = "build/flow/results/asap7/qmux/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/qmux/$variant/6_final.odb"
gds = "build/flow/results/asap7/qmux/$variant/6_final.gds"

# Modes
# The functional mode bounds the scan crossings between the clocks
# (constraints/qmux_scan.sdc), as the flow does: without it, the timer pairs
# core_clk and cfg_clk edges on the chain 0 crossings, which only shift.
[[mode]]
name = "func"
sdc = ["constraints/qmux_func.sdc", "constraints/qmux_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qmux_shift.sdc"]

# Memories
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, read only by two-flop synchronizers (cfg_rst_n by one in each clock)"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync.bridge_reset_request*", "u_reset_sync.bridge_core_done*"]
reason = "the bridge reset request enters core_clk, and the core half's answer returns to cfg_clk, each through two flops"

# Register bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_bridge.request_flag*", "u_cfg_bridge.ack_flag*"]
reason = "four-phase handshake flags, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_bridge.reg_we*", "u_cfg_bridge.reg_addr*", "u_cfg_bridge.reg_wdata*", "u_cfg_bridge.read_hold*"]
reason = "the handshake holds them, so the request fields are read only after the request flag is synchronized and the read data is loaded only after the acknowledge flag is synchronized"

# Inputs that the specification ignores
[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "registers are 32 bits wide at byte addresses, so the two low address bits are ignored"

[[allow]]
what = "unread_input"
names = [
    "grant_desc[59]", "grant_desc[60]", "grant_desc[61]", "grant_desc[62]", "grant_desc[63]", "grant_desc[64]",
    "grant_desc[65]", "grant_desc[66]", "grant_desc[67]", "grant_desc[68]", "grant_desc[69]", "grant_desc[70]",
    "grant_desc[71]", "grant_desc[72]", "grant_desc[73]", "grant_desc[74]", "grant_desc[75]", "grant_desc[76]",
    "grant_desc[77]", "grant_desc[78]", "grant_desc[79]", "grant_desc[80]", "grant_desc[81]", "grant_desc[82]",
    "grant_desc[83]", "grant_desc[84]", "grant_desc[85]", "grant_desc[86]", "grant_desc[87]", "grant_desc[88]",
    "grant_desc[89]", "grant_desc[90]", "grant_desc[91]", "grant_desc[92]", "grant_desc[93]", "grant_desc[94]",
    "grant_desc[95]", "grant_desc[96]", "grant_desc[97]", "grant_desc[98]", "grant_desc[99]", "grant_desc[100]",
    "grant_desc[101]", "grant_desc[102]", "grant_desc[103]", "grant_desc[104]", "grant_desc[105]", "grant_desc[106]",
    "grant_desc[107]", "grant_desc[108]", "grant_desc[109]", "grant_desc[110]", "grant_desc[111]", "grant_desc[112]",
    "grant_desc[113]", "grant_desc[114]", "grant_desc[115]", "grant_desc[116]", "grant_desc[117]", "grant_desc[118]",
    "grant_desc[119]", "grant_desc[120]", "grant_desc[121]", "grant_desc[122]", "grant_desc[123]", "grant_desc[124]",
    "grant_desc[125]", "grant_desc[126]", "grant_desc[127]"
]
reason = "descriptor bits 59 to 127 are reserved and ignored"

# Scan
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where scan chain 0 passes from its cfg_clk flops back to core_clk flops; it is transparent while cfg_clk is low and holds the shifted bit for the core_clk edge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after synthesis and the chains are stitched after global placement"
