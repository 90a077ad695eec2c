kind = "block"
kit = "asap7"
cells = 47000

[limits]
derate_percent = 5

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[timing]
max_delay_ns = 1.255

[[timing.clock]]
name = "clk"
period_ns = 1.255
uncertainty_ns = [0.01, 0.025]

[[timing.clock]]
name = "dbg_clk"
period_ns = 0.695
uncertainty_ns = [0.01, 0.025]

[[timing.port]]
name = "*"
input_pct = [5, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[crossing]]
scheme = "reset"
from = ["rst_n", "dbg_rst_n"]
reason = "asynchronous resets, each released through its own reset synchronizer"

[[crossing]]
scheme = "static"
from = ["debug_mode"]
reason = "strap that changes only while both clocks are stopped"

[[crossing]]
scheme = "synchroniser"
from = ["u_debug/halt_request*", "u_pipeline/halted*"]
reason = "halt request and halted status are levels held for many cycles"
