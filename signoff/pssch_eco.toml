# ----------------------------------------------------------------------
# pssch_eco.toml    Sign-off configuration of the kit-update ECO
# ----------------------------------------------------------------------

include  = ["signoff/pssch_eco.limits.toml", "signoff/pssch_sources.toml"]
design   = "design.json"
patience = 4

# The ECO changes no logic, so the frozen synthesized netlist stays the
# reference for equivalence
[files]
synth = "build/flow/results/asap7/pssch/base/1_2_yosys.v"
odb   = "build/eco/eco.odb"
gds   = "build/eco/eco.gds"

[vars]
kit = "build/kit"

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

# ----------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------

# The kit update's copies of the Liberty files (banned cells marked
# dont_use) and of the extraction rules (capacitance of M1 to M7 raised
# by 10%). The files are those of the kit's own corners, in the three
# flavours that the layout uses.

[[corner]]
name = "SS"
role = "slow"
rcx  = "$kit/rcx_patterns.rules"
lib  = [
  "$kit/lib/NLDM/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
  "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
  "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib",
  "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz",
]

[[corner]]
name = "TT"
role = "typical"
rcx  = "$kit/rcx_patterns.rules"
lib  = [
  "$kit/lib/NLDM/asap7sc7p5t_AO_LVT_TT_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_OA_LVT_TT_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib",
  "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib",
  "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_AO_SLVT_TT_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_TT_nldm_220122.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_OA_SLVT_TT_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib",
  "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_TT_nldm_211120.lib.gz",
]

[[corner]]
name = "FF"
role = "fast"
rcx  = "$kit/rcx_patterns.rules"
lib  = [
  "$kit/lib/NLDM/asap7sc7p5t_AO_LVT_FF_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_OA_LVT_FF_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib",
  "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_AO_RVT_FF_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_OA_RVT_FF_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib",
  "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_AO_SLVT_FF_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_FF_nldm_220122.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_OA_SLVT_FF_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SEQ_SLVT_FF_nldm_220123.lib",
  "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_FF_nldm_211120.lib.gz",
]

# ----------------------------------------------------------------------
# Frozen design
# ----------------------------------------------------------------------

# The ECO resizes cells, swaps Vt, adds buffers and replaces banned
# cells by cells of the same function, so the logic, the ports and the
# clock tree stay as signed off. Placement and the base layers are not
# kept, because resized cells are legalized again and fill is redone.
# Macros and the power grid are held by eco/check_frozen_layout.tcl.
[frozen]
start = "build/flow/final.odb"
keep  = ["outline", "pins", "pin_order", "ports", "logic", "clock_tree"]
