include = ["signoff/trc_top.limits.toml", "flow/trc_top/bumps.toml"]
design = "designs/trc_top.json"
patience = 4

[files]
synth = "build/trc_top/synth.v"
odb = "build/trc_top/final.odb"
gds = "build/trc_top/final.gds"

[[mode]]
name = "func"
sdc = ["sdc/trc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/trc_top_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["model/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["model/macros/fakeram_256x64.sv"]

# scan flops and chains are added by the flow after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan0_in*", "scan0_out*", "scan1_in*", "scan1_out*", "scan2_in*", "scan2_out*", "scan3_in*", "scan3_out*", "scan_top_in*", "scan_top_out*"]
stage = "layout"
reason = "scan flops replace the flops and are stitched into chains after synthesis"

[power]
mode = "func"
workload = "test=workload"

[[macro]]
name = "trc_slice"
lef = "build/trc_slice/views/trc_slice.lef"
lib = { slow = "build/trc_slice/views/trc_slice_slow.lib", fast = "build/trc_slice/views/trc_slice_fast.lib", typical = "build/trc_slice/views/trc_slice_typical.lib" }
gds = "build/trc_slice/final.gds"
# The slice's functional run, by name: unnamed, the newest run on this GDS is taken, and when
# the slice's shift variant ended last, the top's functional power counted each slice at its
# shift-mode 6.2 mW instead of 32.2 mW (35.4 mW for the top in trc_top-16's first run).
report = "build/signoff/trc_slice/report.json"

# scan ports: a tenth of the core clock's period each way in the functional mode, and a
# fifth of the phase's period in shift mode
[[timing.port]]
name = "scan*"
modes = ["func"]
input_pct = [0, 10]
output_pct = [0, 10]

[[timing.port]]
name = "scan*"
modes = ["shift"]
input_pct = [0, 20]
output_pct = [0, 20]

# functional outputs and the export and register ports in shift mode, on phase 0: a fifth of the period


[[timing.port]]
name = "root*"
modes = ["shift"]
output_pct = [0, 20]

[[timing.port]]
name = "exp*"
modes = ["shift"]
input_pct = [0, 20]
output_pct = [0, 20]

[[timing.port]]
name = "csr*"
modes = ["shift"]
input_pct = [0, 20]
output_pct = [0, 20]

# the byte lanes of the register address
[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "lockup latches of the scan chains: one where the last top chain passes from the register-port tree to the core tree, and one at each slice scan input on that slice's shift phase (specification, section Scan)"

[[allow]]
what = "unread_input"
names = ["csr_addr[0]", "csr_addr[1]"]
reason = "registers are 32 bits wide and addressed by word, so the byte offset is ignored"

# register port crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_register_core.core_ack", "u_register_port.request"]
reason = "the four-phase request and acknowledge each cross through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.address", "u_register_port.write", "u_register_port.write_data"]
reason = "address, direction and write data are held from before the request rises until the acknowledge returns, and the core loads them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_register_core.core_read_data"]
reason = "read data are held from before the acknowledge rises until the request falls, and the register port loads them only on the synchronized acknowledge"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.meta_q"]
reason = "the core reset is asserted asynchronously and synchronized in the clk domain before use"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_port_reset_sync.meta_q"]
reason = "the register-port reset is asserted asynchronously and synchronized in the reg_clk domain before use"

# planted faults of the EXPORT_PEAK register (interface, section Peak FIFO level), each of
# which the testbench must catch

[[fault]]
patch = "tests/cases/faults/restart_from_zero.patch"
build = "true"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/compare_reversed.patch"
build = "true"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/read_includes_current.patch"
build = "true"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/read_one_cycle_old.patch"
build = "true"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/core_reset_kept.patch"
build = "true"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/write_restarts.patch"
build = "true"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/any_read_restarts.patch"
build = "true"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/read_data_bit_3.patch"
build = "true"
fails = "bench"

# planted fault of the event log entry's state bit (interface, section Root flags and the
# event log: the entry carries the logged pair's own root flag), caught by the roots run

[[fault]]
patch = "tests/cases/faults/serve_state_from_lower_pick.patch"
build = "true"
fails = "bench"

# planted faults of the release 2.0 reset distribution and revision number (interface,
# sections Start-up, time and epochs and Resets at the register port)

[[fault]]
patch = "tests/cases/faults/register_core_without_window.patch"
build = "true"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/window_one_edge_early.patch"
build = "true"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/register_core_reset_late.patch"
build = "true"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/revision_bit_inverted.patch"
build = "true"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/pin_group_reset.patch"
build = "true"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/reset_registers_bypassed.patch"
build = "true"
fails = "bench"
