# Interference canceller, sky130 block

include = "signoff/ccic.limits.toml"
design = "designs/ccic.json"

[files]
synth = "build/ccic/synth.v"
odb = "build/ccic/final.odb"
gds = "build/ccic/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sky130/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sky130/shift.sdc"]

# Antenna gate area added to every input, in the flow's run-time copy
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/ccic/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name = [
  "u_state_bank.u_ram.g_macro*.u_macro/addr0*",
  "u_state_bank.u_ram.g_macro*.u_macro/wmask0*",
  "u_state_bank.u_ram.g_macro*.u_macro/addr1*",
]
reason = "The SRAM's Liberty limits these pins to 0.04 ns of transition, which no sky130hd cell meets at ss (buf_16 gives about 50 ps). The SDC's limit of 0.75 ns holds them; the mask and port-1 pins are tied."

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops and the eight chains are inserted after global placement; the RTL ties scan_out low."

# Reset pins, each sampled by a two-flop synchroniser in every domain that
# reads it: its own, and the other clock's for the crossings (ring_rst_n on
# clk, rst_n on ring_clk). In shift the pins are held inactive and the
# synchronisers of their own domains are bypassed.
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "Reset pins, asserted and released through a two-flop synchroniser in each domain"

[[crossing]]
scheme = "synchroniser"
from = [
  "u_config_cdc.request",
  "u_config_cdc.acknowledge",
  "u_config_cdc.want*",
  "u_status_cdc.request",
  "u_status_cdc.acknowledge",
]
reason = "Request, acknowledge and want levels of the configuration and status handshakes, each through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_config_cdc.payload", "u_status_cdc.payload"]
reason = "Held from request to acknowledge and taken only under the synchronised request"

# Feed points at the west and east ends of every met5 strap, where the block
# meets its neighbours. The east points follow the die width.
[power]
sources.VDD = [
  ["met5", 4.0, 126.75], ["met5", 4.0, 282.95], ["met5", 4.0, 439.15], ["met5", 4.0, 595.35],
  ["met5", 4.0, 751.55], ["met5", 4.0, 907.75], ["met5", 4.0, 1063.95],
  ["met5", 5694.94, 126.75], ["met5", 5694.94, 282.95], ["met5", 5694.94, 439.15], ["met5", 5694.94, 595.35],
  ["met5", 5694.94, 751.55], ["met5", 5694.94, 907.75], ["met5", 5694.94, 1063.95],
]
sources.VSS = [
  ["met5", 4.0, 48.65], ["met5", 4.0, 204.85], ["met5", 4.0, 361.05], ["met5", 4.0, 517.25],
  ["met5", 4.0, 673.45], ["met5", 4.0, 829.65], ["met5", 4.0, 985.85],
  ["met5", 5694.94, 48.65], ["met5", 5694.94, 204.85], ["met5", 5694.94, 361.05], ["met5", 5694.94, 517.25],
  ["met5", 5694.94, 673.45], ["met5", 5694.94, 829.65], ["met5", 5694.94, 985.85],
]
