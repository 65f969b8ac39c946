# Sign-off configuration of elmali_tcm, the flat block
include = "signoff/elmali_tcm.limits.toml"
design = "design.json"
patience = 3

# The routed block of record is eco, after the first round of the timing
# ECO of make signoff 4 (runs/make-signoff-4.rst); scripts/signoff_chain.sh
# judges each variant with -D variant=NAME, the base for the parasitics that
# the ECO reads.
[vars]
variant = "eco"

[files]
synth = "build/elmali_tcm/results/asap7/elmali_tcm/base/1_2_yosys.v"
odb = "build/elmali_tcm/results/asap7/elmali_tcm/$variant/6_final.odb"
gds = "build/elmali_tcm/results/asap7/elmali_tcm/$variant/6_final.gds"

# Published hand-off views: committed in views/ (written by flow/views.tcl
# through make views from the variant of record) and compared with the ones
# just built, Liberty within 1% or 0.5 ps.
[[rebuilt]]
committed = "views/elmali_tcm.lef"
built = "build/elmali_tcm/views/elmali_tcm.lef"

[[rebuilt]]
committed = "views/elmali_tcm_slow.lib"
built = "build/elmali_tcm/views/elmali_tcm_slow.lib"

[[rebuilt]]
committed = "views/elmali_tcm_fast.lib"
built = "build/elmali_tcm/views/elmali_tcm_fast.lib"

[[mode]]
name = "func"
sdc = ["constraints/elmali_tcm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/elmali_tcm_shift.sdc"]

# Table macros and record FIFOs: kit LEF and Liberty, own behavioural models
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# Command-word bits that no rule reads
[[allow]]
what = "unread_input"
names = [
    "cap_ca0[0]", "cap_ca0[1]", "cap_ca0[2]", "cap_ca0[3]", "cap_ca0[4]", "cap_ca0[5]", "cap_ca0[6]", "cap_ca0[7]",
    "cap_ca0[8]", "cap_ca0[9]", "cap_ca0[11]", "cap_ca0[12]", "cap_ca0[13]", "cap_ca0[24]", "cap_ca0[27]",
    "cap_ca1[0]", "cap_ca1[1]", "cap_ca1[2]", "cap_ca1[3]", "cap_ca1[4]", "cap_ca1[5]", "cap_ca1[6]", "cap_ca1[7]",
    "cap_ca1[8]", "cap_ca1[9]", "cap_ca1[11]", "cap_ca1[12]", "cap_ca1[13]", "cap_ca1[24]", "cap_ca1[27]",
]
reason = "PAR (bit 27), C[2] (bit 24) and the row and column address A13-A11 and A9-A0 take no part in any timing rule; only A10 (auto-precharge) of the address is decoded"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins; each presets and clears the two stages of the reset synchronizers of its own domain, and enters a plain two-flop synchronizer in the other domain"
# Shift mode needs no entry. Sign-off does not search a mode that only
# shifts the chains, and there scan_mode holds the internal resets and the
# port gates off, so the pins reach only the reset synchronizer stages.

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request*"]
reason = "request level of the four-phase handshake into the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_core.acknowledge*"]
reason = "acknowledge level of the four-phase handshake back into the reg domain"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.access_*"]
reason = "address, write flag and write data, held from acceptance until the next request and copied by the core only after the request level has crossed"

[[crossing]]
scheme = "qualified"
from = ["u_reg_core.read_data*"]
reason = "read data, held while the acknowledge level is up and taken by the reg side only once that level has crossed"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains are stitched by the flow after synthesis"

[power]
mode = "func"
workload = "test=workload"
macro_mw = { fakeregfile_64x64 = 1.2, fakeregfile_128x64 = 1.8 }
# Feed points where the chip's M8 straps are assumed to cross our M7 straps:
# M8 runs east-west with VDD and VSS alternating every 10.8 um (21.6 um per
# net), over each of the eleven M7 straps of each net.
sources.VDD = [
    ["M7", 4.168, 10.8], ["M7", 14.968, 10.8], ["M7", 25.768, 10.8], ["M7", 36.568, 10.8], ["M7", 47.368, 10.8], ["M7", 58.168, 10.8], ["M7", 68.968, 10.8], ["M7", 79.768, 10.8], ["M7", 90.568, 10.8], ["M7", 101.368, 10.8], ["M7", 112.168, 10.8],
    ["M7", 4.168, 32.4], ["M7", 14.968, 32.4], ["M7", 25.768, 32.4], ["M7", 36.568, 32.4], ["M7", 47.368, 32.4], ["M7", 58.168, 32.4], ["M7", 68.968, 32.4], ["M7", 79.768, 32.4], ["M7", 90.568, 32.4], ["M7", 101.368, 32.4], ["M7", 112.168, 32.4],
    ["M7", 4.168, 54.0], ["M7", 14.968, 54.0], ["M7", 25.768, 54.0], ["M7", 36.568, 54.0], ["M7", 47.368, 54.0], ["M7", 58.168, 54.0], ["M7", 68.968, 54.0], ["M7", 79.768, 54.0], ["M7", 90.568, 54.0], ["M7", 101.368, 54.0], ["M7", 112.168, 54.0],
    ["M7", 4.168, 75.6], ["M7", 14.968, 75.6], ["M7", 25.768, 75.6], ["M7", 36.568, 75.6], ["M7", 47.368, 75.6], ["M7", 58.168, 75.6], ["M7", 68.968, 75.6], ["M7", 79.768, 75.6], ["M7", 90.568, 75.6], ["M7", 101.368, 75.6], ["M7", 112.168, 75.6],
    ["M7", 4.168, 97.2], ["M7", 14.968, 97.2], ["M7", 25.768, 97.2], ["M7", 36.568, 97.2], ["M7", 47.368, 97.2], ["M7", 58.168, 97.2], ["M7", 68.968, 97.2], ["M7", 79.768, 97.2], ["M7", 90.568, 97.2], ["M7", 101.368, 97.2], ["M7", 112.168, 97.2],
    ["M7", 4.168, 118.8], ["M7", 14.968, 118.8], ["M7", 25.768, 118.8], ["M7", 36.568, 118.8], ["M7", 47.368, 118.8], ["M7", 58.168, 118.8], ["M7", 68.968, 118.8], ["M7", 79.768, 118.8], ["M7", 90.568, 118.8], ["M7", 101.368, 118.8], ["M7", 112.168, 118.8],
    ["M7", 4.168, 140.4], ["M7", 14.968, 140.4], ["M7", 25.768, 140.4], ["M7", 36.568, 140.4], ["M7", 47.368, 140.4], ["M7", 58.168, 140.4], ["M7", 68.968, 140.4], ["M7", 79.768, 140.4], ["M7", 90.568, 140.4], ["M7", 101.368, 140.4], ["M7", 112.168, 140.4],
    ["M7", 4.168, 162.0], ["M7", 14.968, 162.0], ["M7", 25.768, 162.0], ["M7", 36.568, 162.0], ["M7", 47.368, 162.0], ["M7", 58.168, 162.0], ["M7", 68.968, 162.0], ["M7", 79.768, 162.0], ["M7", 90.568, 162.0], ["M7", 101.368, 162.0], ["M7", 112.168, 162.0],
]
sources.VSS = [
    ["M7", 3.080, 21.6], ["M7", 13.880, 21.6], ["M7", 24.680, 21.6], ["M7", 35.480, 21.6], ["M7", 46.280, 21.6], ["M7", 57.080, 21.6], ["M7", 67.880, 21.6], ["M7", 78.680, 21.6], ["M7", 89.480, 21.6], ["M7", 100.280, 21.6], ["M7", 111.080, 21.6],
    ["M7", 3.080, 43.2], ["M7", 13.880, 43.2], ["M7", 24.680, 43.2], ["M7", 35.480, 43.2], ["M7", 46.280, 43.2], ["M7", 57.080, 43.2], ["M7", 67.880, 43.2], ["M7", 78.680, 43.2], ["M7", 89.480, 43.2], ["M7", 100.280, 43.2], ["M7", 111.080, 43.2],
    ["M7", 3.080, 64.8], ["M7", 13.880, 64.8], ["M7", 24.680, 64.8], ["M7", 35.480, 64.8], ["M7", 46.280, 64.8], ["M7", 57.080, 64.8], ["M7", 67.880, 64.8], ["M7", 78.680, 64.8], ["M7", 89.480, 64.8], ["M7", 100.280, 64.8], ["M7", 111.080, 64.8],
    ["M7", 3.080, 86.4], ["M7", 13.880, 86.4], ["M7", 24.680, 86.4], ["M7", 35.480, 86.4], ["M7", 46.280, 86.4], ["M7", 57.080, 86.4], ["M7", 67.880, 86.4], ["M7", 78.680, 86.4], ["M7", 89.480, 86.4], ["M7", 100.280, 86.4], ["M7", 111.080, 86.4],
    ["M7", 3.080, 108.0], ["M7", 13.880, 108.0], ["M7", 24.680, 108.0], ["M7", 35.480, 108.0], ["M7", 46.280, 108.0], ["M7", 57.080, 108.0], ["M7", 67.880, 108.0], ["M7", 78.680, 108.0], ["M7", 89.480, 108.0], ["M7", 100.280, 108.0], ["M7", 111.080, 108.0],
    ["M7", 3.080, 129.6], ["M7", 13.880, 129.6], ["M7", 24.680, 129.6], ["M7", 35.480, 129.6], ["M7", 46.280, 129.6], ["M7", 57.080, 129.6], ["M7", 67.880, 129.6], ["M7", 78.680, 129.6], ["M7", 89.480, 129.6], ["M7", 100.280, 129.6], ["M7", 111.080, 129.6],
    ["M7", 3.080, 151.2], ["M7", 13.880, 151.2], ["M7", 24.680, 151.2], ["M7", 35.480, 151.2], ["M7", 46.280, 151.2], ["M7", 57.080, 151.2], ["M7", 67.880, 151.2], ["M7", 78.680, 151.2], ["M7", 89.480, 151.2], ["M7", 100.280, 151.2], ["M7", 111.080, 151.2],
    ["M7", 3.080, 172.8], ["M7", 13.880, 172.8], ["M7", 24.680, 172.8], ["M7", 35.480, 172.8], ["M7", 46.280, 172.8], ["M7", 57.080, 172.8], ["M7", 67.880, 172.8], ["M7", 78.680, 172.8], ["M7", 89.480, 172.8], ["M7", 100.280, 172.8], ["M7", 111.080, 172.8],
]

# Port environment, the same at every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Shift mode: every clocked port on scan_clk, 40% of its period each way
[[timing.port]]
name = ["cap_*", "trig_*", "rec_*", "reg_req", "reg_write", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata", "scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Functional mode: the chain ends carry nothing, and are timed with the
# capture ports' budget against their domain clock
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.72]
output_ns = [0.0, 0.72]
