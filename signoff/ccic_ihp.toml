# Interference canceller, IHP SG13G2 reference synthesis

include = "signoff/ccic_ihp.limits.toml"
design = "designs/ccic_ihp.json"

[files]
synth = "build/ccic_ihp/synth.v"

[[mode]]
name = "func"
sdc = ["constraints/ihp/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ihp/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan belongs to the sky130 layout; this reference keeps the RTL's scan ports, with scan_out tied low."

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
