# The bump plan is written by the tile's power grid stage, which checks that it matches
include = ["signoff/afft_tile.limits.toml", "signoff/afft_tile.bumps.toml"]
design = "designs/afft_tile.json"
patience = 8

[files]
synth = "build/afft_tile/synth/1_synth.v"
odb = "build/afft_tile/final.odb"
gds = "build/afft_tile/final.gds"

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[mode]]
name = "func"
sdc = ["constraints/afft_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/afft_tile.shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "afft_coset"
lef = "build/afft_coset/views/afft_coset.lef"
gds = "build/afft_coset/final.gds"
lib = { slow = "build/afft_coset/views/afft_coset_slow.lib", fast = "build/afft_coset/views/afft_coset_fast.lib", typical = "build/afft_coset/views/afft_coset_typical.lib" }

[[macro]]
name = "thermal_voltage_sensor"
lef = "views/thermal_voltage_sensor.lef"
lib = { slow = "views/thermal_voltage_sensor_ss.lib", typical = "views/thermal_voltage_sensor_tt.lib", fast = "views/thermal_voltage_sensor_ff.lib" }
model = ["models/thermal_voltage_sensor_model.sv"]

# Every other port: scan chain ends and test controls, with the drivers and loads of all ports
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched on the placed database; the RTL ties scan_out low"

# Registers that synthesis moved: the points list of the comparison with the
# RTL shows the Taylor unit's sequencer and select registers renamed, merged
# and re-encoded across its hierarchy (the sequencer's request_high, for one,
# is named after its parent's net in the RTL and after the sequencer in the
# netlist), so they have no partner by name. The comparison of what they feed
# rests on the random runs.
[[retimed]]
registers = ["u_taylor.request_*", "u_taylor.u_sequencer.entry*", "u_taylor.u_sequencer.column_base*",
  "u_taylor.u_stream.select_*", "u_taylor.u_group.sum_index*", "u_taylor.u_group.delay_index*"]
reason = "synthesis renames, merges and re-encodes the Taylor unit's sequencer and select registers across its hierarchy, so they have no partner by name"

# CLOCK AND RESET CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_core.capture_n"]
modes = ["func"]
reason = "the core reset port enters its own synchronizer, which synchronizes assertion and release"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_reset_apb.capture_n"]
modes = ["func"]
reason = "the APB reset port enters its own synchronizer, which synchronizes assertion and release"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req"]
gated_by = ["u_reset_core.reset_q_n"]
reason = "APB request level, sampled by the core through a two-flop synchronizer that the core's synchronized reset clears"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.ack", "u_control.accept_rows", "u_control.status_errors", "u_control.status_idle", "u_reset_core.reset_q_n"]
reason = "acknowledge, status bits and the core reset tree, each through its own two-flop synchronizer into pclk"

[[crossing]]
scheme = "qualified"
from = ["u_apb.req_kind", "u_apb.req_word", "u_apb.req_twiddle"]
reason = "access kind and data held by the APB side from the request until the acknowledge returns, used by the core only after its request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_control.ack_ok"]
to = ["u_apb.pslverr"]
reason = "access result held by the core with its acknowledge, used by the APB side only after its acknowledge synchronizer"

# The partitions count in the tile's power and IR drop with their own run's
# workload power. Sign-off takes a hardened block's power from its own run
# only once that run passes.
[power]
macro_mw.afft_coset = 84.2
