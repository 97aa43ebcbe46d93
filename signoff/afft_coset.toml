include = "signoff/afft_coset.limits.toml"
design = "designs/afft_coset.json"
patience = 4

[files]
synth = "build/afft_coset/synth/1_synth.v"
odb = "build/afft_coset/final.odb"
gds = "build/afft_coset/final.gds"

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[mode]]
name = "func"
sdc = ["constraints/afft_coset.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/afft_coset.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# Configuration ports: the routed tile drives them at most 247 ps after the partition's mean register arrival
# (tile run T5 with partition run P7, worst of the four copies), so their outside delay is 300 ps, with 53 ps for
# the tile's tree and placement to move. The 550 ps of the entry below left no room in the partition for the hold
# delay that the tile's early launch asks for (-43 ps at the fast corner), and setup missed by 21.5 ps (run P8).
[[timing.port]]
name = ["cfg_*"]
input_ns = [0.0, 0.30]

# Partition budgets: every functional port is registered on both sides, so each side gets part of the period
[[timing.port]]
name = ["bc_*", "res_*", "coset_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

# Every other port: scan chain ends and the reset, with the drivers and loads of all ports
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition takes rst_n already synchronized, so test_mode has no reset bypass to steer; the port keeps the tile and partition test interfaces alike"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched on the placed database; the RTL ties scan_out low"

# Partition bench: malformed broadcasts and long credit stalls, which the tile never produces
[[extra_bench]]
top = "afft_coset_tb"
files = ["tb/afft_coset_tb.sv"]
plusargs = ["+test=malformed +seed=1", "+test=stall +seed=2"]
