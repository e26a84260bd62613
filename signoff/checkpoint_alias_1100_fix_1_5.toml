include = "signoff/checkpoint_alias_1100.limits.toml"
design = "designs/checkpoint_alias_1100_fix_1_5.json"

[files]
synth = "build/eco_1100/fix_1_5/build/synth_1100/checkpoint_alias.v"
def = "build/eco_1100/fix_1_5/eco.def"
gds = "build/eco_1100/fix_1_5/eco.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/signoff_func_1100.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/signoff_shift.sdc"]

# Drivers and loads at every port, clocks included
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Scan ports in func, where scan_en holds them idle: 40% of the chain's clock period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.364]

# Scan ports in shift, 40% of the 10 ns shift period each way
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Functional ports keep their functional budgets in shift
[[timing.port]]
name = "ex_*"
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "mem_*"
modes = ["shift"]
input_ns = [0.0, 0.555]

[[timing.port]]
name = "fwd_*"
modes = ["shift"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "drain_*"
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "fe_*"
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.390]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# Register file macros, with the project's own models
[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps the flops for scan flops and stitches the chains after placement"

# Reset pins
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset pins, each sampled by the two-flop synchronizer of its own domain"

# Crossings from clk_core to pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.cfg_ack*", "spare_2_3_sdfh_0", "u_apb.cfg_unapplied*", "u_apb.trap_held*", "u_apb.trap_overrun*", "u_region.fe_ready*"]
reason = "handshake and status levels of the core, each held until answered and read through a two-flop synchronizer on pclk; the spare flop holds the request to empty the trap record"

[[crossing]]
scheme = "qualified"
from = ["u_apb.record_cause*", "u_apb.record_addr*"]
reason = "the trap record is held in clk_core until pclk acknowledges it, and pclk copies it only after the synchronized held flag"

# Crossings from pclk to clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.cfg_request*", "u_apb.trap_taken*", "u_apb.core_reset_seen*"]
reason = "configuration request, trap-record taken and the answer to the core's request to empty the record, each held until answered and read through a two-flop synchronizer on clk_core"

[[crossing]]
scheme = "qualified"
from = ["u_apb.send_alias_en*", "u_apb.send_seed*"]
reason = "the configuration is held on pclk while its request level or the answer to a clk_core reset crosses, and clk_core takes it only after the synchronized request or answer"

[power]
workload = "test=workload"

# Latency bounds of the requirements, from the bench's attributed traps and loads
[[goal]]
figure = "bench_trap_latency_max_cycles"
max = 4

[[goal]]
figure = "bench_fwd_latency_max_cycles"
max = 5

# Block power on the workload at 1,100 MHz, with the macro clocks gated by their enables
[[goal]]
figure = "power_mw"
max = 73

# Release 1.5 as a metal-only ECO on the released base: the alias table's load term and
# the answer to a clk_core reset, made with cells of three spare modules. The base
# layers, the pins and their order, the outline, the ports and the clock tree stay as the
# base has them, and so does every layer that the patch did not need. M1 is not listed,
# because a new via on a pin counts here as an M1 change even inside the pin's shape; the
# project's wiring check holds the M1 mask.
[frozen]
start = "build/flow_1100/final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["V0", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "a metal-only ECO adds, moves and resizes no cell and keeps every layer that its nets do not need"

# The patch adds, removes, moves and resizes no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Only the nets that the patch touched are routed again
[[goal]]
figure = "nets_rerouted"
max = 39
