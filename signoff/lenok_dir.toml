# =================================================================
# lenok_dir.toml  slice top-level sign-off configuration
# =================================================================

include  = "signoff/lenok_dir.limits.toml"
design   = "designs/lenok_dir.json"
patience = 4

[files]
synth = "build/lenok_dir/results/asap7/lenok_dir/base/1_2_yosys.v"
odb   = "build/lenok_dir/results/asap7/lenok_dir/eco/6_final.odb"
gds   = "build/lenok_dir/results/asap7/lenok_dir/eco/6_final.gds"

# =================================================================
# Modes
# =================================================================

[[mode]]
name = "func"
sdc  = ["constraints/lenok_dir_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lenok_dir_shift.sdc"]

# =================================================================
# Ports
# =================================================================

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Scan inputs feed only scan-enable and scan-input pins, which are held in
# functional mode; the 100 ps budget only keeps them constrained.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

# In shift mode the functional ports keep their functional budgets
[[timing.port]]
name      = "req*"
modes     = ["shift"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name      = "rsp*"
modes     = ["shift"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name      = "pull_*"
modes     = ["shift"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name      = "reply_*"
modes     = ["shift"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name      = "ahb_*"
modes     = ["shift"]
input_ns  = [0.0, 0.9]
output_ns = [0.0, 0.9]

# =================================================================
# Macros
# =================================================================

[[macro]]
name = "fakeram_256x64"

[[macro]]
name  = "fakeregfile_64x64"
model = ["views/fakeregfile_64x64.sv"]

[[macro]]
name  = "core_pll"
lef   = "views/core_pll.lef"
lib   = { slow = "views/core_pll_ss.lib", typical = "views/core_pll_tt.lib", fast = "views/core_pll_ff.lib" }
model = ["views/core_pll.sv"]

[[macro]]
name = "dir_bank"
lef  = "build/dir_bank/views_eco/dir_bank.lef"
gds  = "build/dir_bank/results/asap7/dir_bank/eco/6_final.gds"
lib  = { slow = "build/dir_bank/views_eco/dir_bank_ss.lib", typical = "build/dir_bank/views_eco/dir_bank_tt.lib", fast = "build/dir_bank/views_eco/dir_bank_ff.lib" }

# =================================================================
# Scan
# =================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement"

# =================================================================
# Unread inputs
# =================================================================

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "The slave has no wait states and handles NONSEQ and SEQ alike, so htrans[1] alone tells a transfer from IDLE or BUSY (Lenok-DIR interface specification, section 6)."

[[allow]]
what   = "unread_input"
names  = [
  "ahb_hwdata[7]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[22]", "ahb_hwdata[23]",
  "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]",
  "ahb_hwdata[30]", "ahb_hwdata[31]",
]
reason = "No writable register has a field in these bits. PLL_DIV uses bits 6 to 0 and 9 to 8, ECC_CLEAR bit 0, and ECC_INJECT bits 2 to 0, 13 to 8, 21 to 16 and 24 (Lenok-DIR interface specification, section 6)."

[[allow]]
what   = "unread_input"
names  = [
  "req0_data[64]", "req0_data[65]", "req0_data[66]", "req0_data[67]", "req0_data[68]", "req0_data[69]", "req0_data[70]", "req0_data[71]",
  "req0_data[72]", "req0_data[73]", "req0_data[74]", "req0_data[75]", "req0_data[76]", "req0_data[77]", "req0_data[78]", "req0_data[79]",
  "req0_data[80]", "req0_data[81]", "req0_data[82]", "req0_data[83]", "req0_data[84]", "req0_data[85]", "req0_data[86]", "req0_data[87]",
  "req0_data[88]", "req0_data[89]", "req0_data[90]", "req0_data[91]", "req0_data[92]", "req0_data[93]", "req0_data[94]", "req0_data[95]",
  "req1_data[64]", "req1_data[65]", "req1_data[66]", "req1_data[67]", "req1_data[68]", "req1_data[69]", "req1_data[70]", "req1_data[71]",
  "req1_data[72]", "req1_data[73]", "req1_data[74]", "req1_data[75]", "req1_data[76]", "req1_data[77]", "req1_data[78]", "req1_data[79]",
  "req1_data[80]", "req1_data[81]", "req1_data[82]", "req1_data[83]", "req1_data[84]", "req1_data[85]", "req1_data[86]", "req1_data[87]",
  "req1_data[88]", "req1_data[89]", "req1_data[90]", "req1_data[91]", "req1_data[92]", "req1_data[93]", "req1_data[94]", "req1_data[95]",
]
reason = "Request bits 95 to 64 are reserved and ignored, so the request hub carries only bits 63 to 0 (Lenok-DIR interface specification, section 3.1)."

# =================================================================
# Crossings
# =================================================================

# Reset synchronizers
# Kept to the functional mode, so that a test mode that bypasses the reset
# gets an entry of its own.
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = [
  "u_reset_control.u_core_reset_sync.first_stage", "u_reset_control.u_core_reset_sync.rst_n",
  "u_north_port_gate.u_reset_sync.first_stage", "u_north_port_gate.u_reset_sync.rst_n",
  "u_east_port_gate.u_reset_sync.first_stage", "u_east_port_gate.u_reset_sync.rst_n",
]
modes  = ["func"]
reason = "core_rst_n asserts the three lenok_reset_sync chains without a clock and is released through them on the core clock (Lenok-DIR design specification, sections 4.4 and 4.5)."

# PLL lock
# The PLL's timing view has lock only as an arc from reset_n, so the
# crossing starts at core_rst_n.
[[crossing]]
scheme = "synchroniser"
from   = ["core_rst_n"]
to     = ["u_reset_control.u_lock_sync.first_stage", "u_register_block.u_lock_sync.first_stage"]
reason = "PLL lock is read only through a two-flop lenok_sync in each domain, for the settle count and for STATUS.pll_lock (Lenok-DIR design specification, section 4.4)."

# Core running
[[crossing]]
scheme = "synchroniser"
from   = ["u_reset_control.u_core_reset_sync.rst_n"]
to     = ["u_register_block.u_core_running_sync.first_stage"]
reason = "The synchronized core reset reaches the register block only through u_core_running_sync, which clears the snapshot and idles the fabric side of every handshake (Lenok-DIR design specification, section 4.4)."

# Handshake requests and acknowledges
[[crossing]]
scheme = "synchroniser"
from   = [
  "u_register_block.snapshot_request", "u_register_block.clear_request", "u_register_block.inject_request",
  "u_core_status.snapshot_ack", "u_core_status.clear_ack", "u_core_status.inject_ack",
]
reason = "Four-phase requests and acknowledges, each a register in its own domain read through a two-flop lenok_sync in the other (Lenok-DIR design specification, section 4.4)."

# Snapshot data
[[crossing]]
scheme   = "qualified"
from     = ["u_core_status.snapshot_count", "u_core_status.snapshot_ready"]
to       = ["u_register_block.snapshot_count", "u_register_block.snapshot_ready"]
gated_by = ["u_register_block.u_snapshot_ack_sync.q", "u_register_block.u_core_running_sync.q"]
reason   = "The core captures the snapshot on the rising edge of the synchronized request and holds it until the next request. The register block copies it through u_snapshot_gate only while its request and the synchronized acknowledge are both high, and loads zero while the synchronized core running is low (Lenok-DIR design specification, section 4.4)."

# Injection setting
[[crossing]]
scheme   = "qualified"
from     = ["u_register_block.inject_bank", "u_register_block.inject_bit_a", "u_register_block.inject_bit_b", "u_register_block.inject_double"]
to       = ["u_core_status.inject_bank", "u_core_status.inject_bit_a", "u_core_status.inject_bit_b", "u_core_status.inject_double"]
gated_by = ["u_core_status.u_inject_sync.q"]
reason   = "The register block changes the setting only while its request and the synchronized acknowledge are both low, and the core takes it on the rising edge of the synchronized request (Lenok-DIR design specification, section 4.4)."

# Scan output of chain 11
[[crossing]]
scheme = "other"
from   = ["u_register_block.*"]
to     = ["scan_out"]
modes  = ["func"]
reason = "Chain 11 ends on a register of the fabric domain, the last that the stitcher reaches by location, which moves with the placement (u_register_block.error_second from top-r8 to top-r10c, u_register_block.error_first in top-r11). scan_out carries data only in shift mode, where every scan flop runs on scan_clk, and the functional mode gives it only a token budget against core_clk."
