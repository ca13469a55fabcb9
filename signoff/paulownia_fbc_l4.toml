include = "signoff/paulownia_fbc_l4.limits.toml"
design = "design_l4.json"

# The layout judged: the final one, or with -D layout=3_place the placed
# one that CI builds
[vars]
layout = "6_final"

[files]
synth = "build/flow/results/asap7/paulownia_fbc/l4/1_2_yosys.v"
odb = "build/flow/results/asap7/paulownia_fbc/l4/$layout.odb"
gds = "build/flow/results/asap7/paulownia_fbc/l4/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Both macros take their views from the run-time kit, whose Liberty has the
# placeholder internal power removed. The kit's own Verilog models have the
# wrong ports (64x64) or OR new data into the old word (256x64).
[[macro]]
name = "fakeregfile_64x64"
lef = "build/kit/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "build/kit/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["rtl/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x64"
lef = "build/kit/asap7/lef/fakeram_256x64.lef"
lib = { typical = "build/kit/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["rtl/models/fakeram_256x64.v"]

# Port drive and load, derived in doc/integration.rst
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# A header is at most 64 bytes, so bit 7 of every header byte is 0. The
# queue keeps the frame end flag in bit 63 of each stored word, and the
# output register drives m_hdr_tdata[63] with 0 in its place.
[[allow]]
what = "constant_output"
names = ["m_hdr_tdata[63]"]
reason = "bit 7 of the eighth header byte; headers are at most 64"

# The control slave answers only OKAY (00) and SLVERR (10)
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "OKAY and SLVERR both have bit 0 clear; EXOKAY and DECERR are never sent"

# A context that ends a tile must start the next one at its very next turn
# (DR-2), and the workload run's exact cycle counts must show a lost turn
[[fault]]
patch = "tests/faults/next_slot_late.patch"
fails = "bench"
