# DECKS
# The die is 2.3 mm2, on which the extra rules would take about an hour.
[decks]
extra_rules = false
# MODES
[[mode]]
name = "func"
sdc = ["constraints/titlis_lac.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/titlis_lac.sdc"]

# PORT BUDGETS
# Shift mode keeps the functional budgets, and the tester gets a fifth of the period at
# each end of the chains in both modes.
[[timing.port]]
name = ["sample_valid", "sample_data"]
modes = ["shift"]
input_ns = [0.0, 2.9]

[[timing.port]]
name = ["pipe_rx_*", "pipe_tx_*", "pipe_link_*"]
modes = ["shift"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["ctrl_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["trig_out"]
modes = ["shift"]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_pct = [0.0, 20.0]

[[timing.port]]
name = ["scan_in", "scan_out"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the eight chains stitched after global placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_write.write_gray", "u_ring_read.release_gray"]
reason = "Gray block pointers, which move by one code per source clock"

[[crossing]]
scheme = "synchroniser"
from = [
    "u_ring_write.start_toggle",
    "u_ring_read.start_ack_toggle",
    "u_cfg_sync.request",
    "u_cfg_sync.acknowledge",
    "u_status_sync.request",
    "u_status_sync.acknowledge",
]
reason = "request and acknowledge toggles of the start record, configuration write and status record handshakes"

[[crossing]]
scheme = "synchroniser"
from = ["u_bulk_in.all_acked"]
reason = "level that stays high while every block sent has been acknowledged"

[[crossing]]
scheme = "qualified"
from = ["u_ring_write.start_slot", "u_cfg_sync.cfg_addr_s", "u_cfg_sync.cfg_data_s", "u_status_sync.hold"]
reason = "held from before their toggle is raised until it is acknowledged, and read only after the toggle has crossed"

[[crossing]]
scheme = "reset"
from = ["sample_rst_n", "pipe_rst_n"]
modes = ["func"]
reason = "reset pins, asserted asynchronously and released through reset synchronizers; each also sets the partner indication of the other domain"

[[crossing]]
scheme = "reset"
from = ["sample_rst_n", "pipe_rst_n"]
to = ["u_sample_reset.held", "u_sample_reset.meta", "u_pipe_reset.held", "u_pipe_reset.meta"]
modes = ["shift"]
reason = "in shift mode the reset pins reach only their own two-flop synchronizers, whose outputs scan_mode holds inactive"
