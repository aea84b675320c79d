# ----------------------------------------------------------------------
# pssch.toml    Sign-off configuration of the pssch block
# ----------------------------------------------------------------------

include  = ["signoff/pssch.limits.toml", "signoff/pssch_sources.toml"]
design   = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/pssch/base/1_2_yosys.v"
odb   = "build/flow/final.odb"
gds   = "build/flow/final.gds"

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/constraints/pssch_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/pssch_shift.sdc"]

# The specification gives the scan pins no functional budget. The top
# holds them still in functional mode, and the functional SDC gives them
# the core edges' 0.36 ns so that no port is left untimed.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.36]
output_ns = [0.0, 0.36]

# ----------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------

# Toggle handshakes of the row and configuration crossings, and the
# requests, answers and pending flags of the crossing reset
[[crossing]]
scheme = "synchroniser"
from   = ["u_row_cdc.send_toggle", "u_row_cdc.receive_toggle",
          "u_cfg_cdc.send_toggle", "u_cfg_cdc.receive_toggle",
          "u_cdc_reset.core_request", "u_cdc_reset.fe_request",
          "u_cdc_reset.fe_answer", "u_cdc_reset.core_answer",
          "u_cdc_reset.core_pending", "u_cdc_reset.fe_pending"]
reason = "toggle and level handshakes, each into a two-stage synchronizer"

# Held words, loaded by a clock gate whose enable follows the
# synchronized request toggle
[[crossing]]
scheme = "qualified"
from   = ["u_row_cdc.send_word"]
to     = ["u_row_cdc.out_data", "u_row_cdc.out_subframe"]
reason = "the measurement row is held from its toggle until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_cdc.send_word"]
to     = ["u_cfg_cdc.fe_config"]
reason = "the configuration word is held from its toggle until the acknowledge returns"

# Asynchronous reset inputs. In test modes scan_mode hands both resets
# to the tester past the synchronizers.
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset.stage1", "u_core_reset.stage2"]
modes  = ["func"]
reason = "asynchronous assert, release through the core_clk reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["fe_rst_n"]
to     = ["u_fe_reset.stage1", "u_fe_reset.stage2"]
modes  = ["func"]
reason = "asynchronous assert, release through the fe_clk reset synchronizer"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

[[allow]]
what   = "unread_input"
names  = ["crc_tdata[12]", "crc_tdata[13]", "crc_tdata[14]", "crc_tdata[15]"]
reason = "reserved bits of the CRC result word (interface specification, section 5.5)"

# One DLLx1 holds the shift data for half a cycle where a chain passes
# from fe_clk to core_clk
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "scan lockup latch between the fe_clk and core_clk parts of a chain"
