# =================================================================
# dir_bank.toml  bank partition sign-off configuration
# =================================================================

include  = "signoff/dir_bank.limits.toml"
design   = "designs/dir_bank.json"
patience = 2

[files]
synth = "build/dir_bank/results/asap7/dir_bank/base/1_2_yosys.v"
odb   = "build/dir_bank/results/asap7/dir_bank/eco/6_final.odb"
gds   = "build/dir_bank/results/asap7/dir_bank/eco/6_final.gds"

# =================================================================
# Modes
# =================================================================

[[mode]]
name = "func"
sdc  = ["constraints/dir_bank_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dir_bank_shift.sdc"]

# =================================================================
# Ports
# =================================================================

# A response that finds its hub queue empty passes the hub's arbiter in
# the same cycle, so the top takes 850 ps and the bank keeps 228 ps.
[[timing.port]]
name      = "out_rsp_*"
output_ns = [0.0, 0.85]
load_ff   = 35

# The bank's clock pin is driven by the top's trunk, and the credits by
# INVx1 cells on the routed top
[[timing.port]]
name   = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name   = "in_rsp_credit*"
driver = "INVx1_ASAP7_75t_R"

[[timing.port]]
name   = "in_reply_credit"
driver = "INVx1_ASAP7_75t_R"

[[timing.port]]
name    = "scan_out*"
load_ff = 37

# The period less setup uncertainty, 1,078 ps, is split 650 ps to the top
# (launch, spine wire and repeaters) and 428 ps to the bank. Drivers and
# loads are the worst of the eight placements on the routed top.
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 15



# =================================================================
# Macros
# =================================================================

[[macro]]
name = "fakeram_256x64"

[[macro]]
name  = "fakeregfile_64x64"
model = ["views/fakeregfile_64x64.sv"]

# The bank is tested where it stands, in the slice's bench
[[macro]]
name  = "core_pll"
model = ["views/core_pll.sv"]

# =================================================================
# Scan
# =================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement"
